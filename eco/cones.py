"""Copy the fan-in cones of changed registers from a new netlist into a routed design.

The new netlist is the patched RTL synthesized with the release's settings, so its
registers carry the names of the routed design's registers. Its gates and nets carry
names of their own, so every gate of a changed register's cone is copied, back to
registers and ports, and those leaves are found in the routed netlist by register
name. The result is a list of edits for the layout's ECO script.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE")
BUFFER = re.compile(r"^(BUFx|HB)")
CLOCK_PINS = {"CLK"}


def read_directions(lef_paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate-level module: instances with their pin connections, and ports."""

    def __init__(self, path, directions):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.master = {}
        self.drivers = {}
        self.loads = {}
        for match in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text):
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = unescape(name)
                bits = [name] if high is None else [
                    "%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        body = text[text.find(";") + 1:]
        cell = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S)
        for match in cell.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            if master not in directions:
                raise SystemExit("cones: no LEF macro %s for %s" % (master, name))
            name = unescape(name)
            connections = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", pins):
                pin, net = pin_match.groups()
                net = unescape(net)
                if net:
                    connections[pin] = net
            self.instances[name] = connections
            self.master[name] = master
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit("cones: net %s has two drivers" % net)
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.master[name]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--changed", required=True, help="file of register patterns whose next state changed")
    parser.add_argument("--prefix", default="eco_", help="prefix of new instance and net names")
    parser.add_argument("--out", required=True, help="edit list for the layout")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    # CHANGED REGISTERS
    # Registers that the routed design lacks are new. Existing ones change only where
    # the list names them, and the equivalence check of the result catches one left out.
    patterns = []
    for line in Path(args.changed).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    registers = [name for name in new.instances if new.sequential(name)]
    added = [name for name in registers if name not in routed.instances]
    changed = []
    for pattern in patterns:
        matches = [name for name in registers if fnmatch.fnmatchcase(name, pattern) and name in routed.instances]
        if not matches:
            raise SystemExit("cones: pattern %s matches no register of both netlists" % pattern)
        changed.extend(matches)
    missing = [name for name in routed.instances if routed.sequential(name) and name not in new.instances
               and SEQUENTIAL.match(routed.master[name]) and not name.startswith(("clkgate", "CTS", "clkbuf"))]

    edits = []
    cells = {}
    new_nets = {}
    leaf_nets = {}

    def buffer_depth(net):
        """Buffers between a net of the routed design and the cell that starts its tree."""
        depth = 0
        while net in routed.drivers and BUFFER.match(routed.master[routed.drivers[net][0]]):
            net = routed.instances[routed.drivers[net][0]].get("A")
            depth += 1
        return depth

    def sibling_net(net, load_master):
        """The routed net at a register pin that the new netlist puts on this net too.

        A new clock gate takes the sibling's net nearest the start of its tree, because the
        gate drives its flops without a buffer of its own. Any other cell takes the net that
        most of its siblings share.
        """
        nets = []
        for load, pin in new.loads.get(net, []):
            if load in routed.instances and new.sequential(load) and pin in routed.instances[load]:
                nets.append(routed.instances[load][pin])
        if not nets:
            return None
        if load_master.startswith("ICG"):
            return min(sorted(set(nets)), key=buffer_depth)
        return max(sorted(set(nets)), key=nets.count)

    def copy_net(net, load_master):
        """The routed design's net for a net of the new netlist, copying its cone if needed."""
        if net in leaf_nets:
            return leaf_nets[net]
        if net in new_nets:
            return new_nets[net]
        if net in new.inputs:
            found = sibling_net(net, load_master) or net
            if found == net and net not in routed.inputs:
                raise SystemExit("cones: input %s is not a port of the routed design" % net)
            leaf_nets[net] = found
            return found
        if net not in new.drivers:
            raise SystemExit("cones: net %s has no driver in the new netlist" % net)
        driver, pin = new.drivers[net]
        if new.sequential(driver) and driver in routed.instances and driver not in added:
            routed_net = routed.instances[driver].get(pin)
            if routed_net is None:
                raise SystemExit("cones: %s/%s is unconnected in the routed design" % (driver, pin))
            leaf_nets[net] = routed_net
            return routed_net
        # Synthesis sized its buffers for the loads of the whole netlist. A copied cone
        # takes the buffer's input instead, and the layout buffers what it needs.
        if BUFFER.match(new.master[driver]):
            found = copy_net(new.instances[driver]["A"], load_master)
            leaf_nets[net] = found
            return found
        name = args.prefix + net
        new_nets[net] = name
        if driver not in cells:
            copy_cell(driver)
        return name

    def copy_cell(instance):
        master = new.master[instance]
        cell_name = instance if instance in added else args.prefix + instance.replace("\\", "")
        cells[instance] = cell_name
        edits.append(("cell", cell_name, master))
        for pin, net in sorted(new.instances[instance].items()):
            if directions[master].get(pin) == "OUTPUT":
                edits.append(("connect", cell_name, pin, args.prefix + net))
                new_nets[net] = args.prefix + net
        for pin, net in sorted(new.instances[instance].items()):
            if directions[master].get(pin) == "OUTPUT":
                continue
            if pin in CLOCK_PINS:
                edits.append(("connect", cell_name, pin, clock_net(net, master)))
            else:
                edits.append(("connect", cell_name, pin, copy_net(net, master)))

    def clock_net(net, load_master):
        driver = new.drivers.get(net, (None, None))[0]
        if driver in added:
            if driver not in cells:
                copy_cell(driver)
            return args.prefix + net
        found = sibling_net(net, load_master)
        if found is None:
            raise SystemExit("cones: no register of the routed design shares the clock net %s" % net)
        return found

    # CONES
    for register in added:
        if register not in cells:
            copy_cell(register)
    for register in changed:
        master = new.master[register]
        for pin, net in sorted(new.instances[register].items()):
            if directions[master].get(pin) == "OUTPUT" or pin in CLOCK_PINS:
                continue
            edits.append(("reconnect", register, pin, copy_net(net, master)))

    with open(args.out, "w") as out:
        out.write("# Edits from %s into %s\n" % (args.new, args.routed))
        for edit in edits:
            out.write(" ".join(edit) + "\n")
    gates = sum(1 for edit in edits if edit[0] == "cell") - len(added)
    print("cones: %d new registers, %d changed registers, %d copied gates, %d nets"
          % (len(added), len(changed), gates, len(new_nets)))
    for name in added:
        print("new register %s (%s)" % (name, new.master[name]))
    for name in changed:
        print("changed register %s" % name)
    if missing:
        print("cones: %d registers of the routed design are not in the new netlist, such as %s"
              % (len(missing), missing[0]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
