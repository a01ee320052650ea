#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import CheckError, describe, open_text, read_design, read_lef_pins  # noqa: E402

TILES = 8
EXTRA_SHIFTS = 64
READS = 16
KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PORT_BIT = re.compile(r"^(\w+)(?:\[(\d+)\])?$")

# Clock of each chain, as the flow stitches them
TILE_CLOCKS = {0: "clk_core", 1: "clk_ring"}
TOP_CLOCKS = {**{chain: "clk_core" for chain in range(9)}, 9: "clk_ring"}
CLOCKS = ("clk_core", "clk_ring")

# Both clocks run at the shift mode's 100 MHz. The ring clock is set off by
# 5.5 ns so that none of its edges falls on an edge or a scan_in change of the core clock.
PERIOD_NS = 10.0
RING_OFFSET_NS = 5.5


class Chain:
    """One chain as the netlist wires it, from scan_in to scan_out."""

    def __init__(self, index, clock):
        self.index = index
        self.clock = clock
        self.flops = []  # (scope, instance) from scan_in to scan_out
        self.outputs = []  # the output pin of each flop
        self.shown = []  # inversions from scan_in to each flop's output, modulo 2
        self.route = []  # own flops and tile chains, as the lists name them
        self.tiles = []
        self.buffers = 0
        self.inverters = 0
        self.inversions = 0
        self.broken = None


# INPUTS
def read_chain_file(path):
    chains = {}
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    if not chains:
        raise CheckError(f"{path}: no chains listed")
    ordered = {}
    for index, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            raise CheckError(f"{path}: chain {index} does not list positions 0 to {len(entries) - 1} once each")
        ordered[index] = [instance for _, instance in entries]
    return ordered


def netlist_module(path):
    with open_text(path) as text:
        for line in text:
            match = re.match(r"\s*module\s+\\?(\S+?)\s*[(;]", line)
            if match:
                return match.group(1)
    raise CheckError(f"{path}: no module")


def read_ports(path, module):
    """Direction and width of every port of the module."""
    ports = {}
    with open_text(path) as text:
        inside = False
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+\\?{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
    for required in ("clk_core", "clk_ring", "scan_en", "scan_in", "scan_out"):
        if required not in ports:
            raise CheckError(f"{path}: {module} has no port {required}")
    return ports


def port_bits(ports, direction):
    bits = set()
    for name, (port_direction, width) in ports.items():
        if port_direction == direction:
            bits |= {name} if width == 1 else {f"{name}[{bit}]" for bit in range(width)}
    return bits


# TRACE
class Wiring:
    """The scan paths of one level's netlist, traced from each scan_in to its scan_out.

    At the top, a chain enters a tile copy at its scan_in[k] pin and goes on
    from its scan_out[k] pin, through the tile's own traced chain k.
    """

    def __init__(self, path, lef_pins, clocks, tile=None):
        self.path = path
        self.module = netlist_module(path)
        self.ports = read_ports(path, self.module)
        self.design = read_design(path, self.module)
        self.tile = tile
        self.drivers = {}
        self.loads = {}
        self.pin_nets = {}
        self.outputs = {}
        self.clock_roots = {}
        self.visited = {}
        self.faults = []

        for net, pins in self.design.nets.items():
            for instance, pin in pins:
                direction = self.direction(instance, pin, lef_pins)
                self.pin_nets[(instance, pin)] = net
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                    self.outputs.setdefault(instance, []).append((pin, net))
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((instance, pin))
        self.inputs = {self.design.net(bit) for bit in port_bits(self.ports, "input")}
        self.scan_outs = {}
        for bit in range(self.ports["scan_out"][1]):
            self.scan_outs[self.design.net(self.port_name("scan_out", bit))] = bit

        self.chains = {}
        for index in range(self.ports["scan_in"][1]):
            if index not in clocks:
                raise CheckError(f"{path}: scan_in[{index}] has no chain of the {self.level_name()}")
            self.chains[index] = self.trace(index, clocks[index])
        self.find_unchained()

    def level_name(self):
        return "top" if self.tile else "tile"

    def port_name(self, port, bit):
        return f"{port}[{bit}]" if self.ports[port][1] > 1 else port

    def direction(self, instance, pin, lef_pins):
        cell = self.design.cells.get(instance)
        if cell is None:
            raise CheckError(f"{self.path}: a net names the unknown instance {instance}")
        if self.tile and cell == self.tile.module:
            port = PORT_BIT.match(pin)
            if not port or port.group(1) not in self.tile.ports:
                raise CheckError(f"{self.path}: {instance} has no port {pin}")
            return self.tile.ports[port.group(1)][0].upper()
        if cell not in lef_pins:
            raise CheckError(f"{self.path}: no LEF macro for {cell} ({instance})")
        return lef_pins[cell].get(pin)

    def clock_of(self, net):
        """The port that a clock net comes from, through buffers, inverters and clock gates."""
        path = []
        root = None
        while root is None:
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            if net in self.inputs:
                root = net
                break
            if net in path or len(path) > 1000:
                root = "a loop"
                break
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                root = f"undriven net {net}"
                break
            instance, pin = driver
            cell = self.design.cells[instance]
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.pin_nets.get((instance, "CLK"))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_nets.get((instance, "A"))
            else:
                root = f"{instance} ({cell})"
            if net is None and root is None:
                root = f"{instance} with its input open"
        for seen in path:
            self.clock_roots[seen] = root
        return root

    def scan_ends(self, net):
        """Scan inputs, tile scan inputs and scan outputs that a net reaches through buffers and inverters.

        Each end comes with the inversions, buffers and inverters on its way.
        Functional loads of the net are left aside.
        """
        ends = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, buffers, inverters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outs:
                ends.append((("port", self.scan_outs[net]), buffers, inverters))
            for instance, pin in self.loads.get(net, ()):
                cell = self.design.cells[instance]
                if self.tile and cell == self.tile.module:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        ends.append((("tile", (instance, int(match.group(1)))), buffers, inverters))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    ends.append((("flop", instance), buffers, inverters))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    inverting = INVERTER.match(cell) is not None
                    for _, output in self.outputs.get(instance, ()):
                        stack.append((output, buffers + (not inverting), inverters + inverting))
        return sorted(ends, key=lambda end: str(end[0]))

    def trace(self, index, clock):
        chain = Chain(index, clock)
        start = self.port_name("scan_in", index)
        net = self.design.net(start)
        where = start
        inversions = 0
        while True:
            ends = self.scan_ends(net)
            if not ends:
                return self.broken(chain, f"ends on no port after {where}")
            if len(ends) > 1:
                reached = ", ".join(self.end_name(end) for end, _, _ in ends[:4])
                return self.broken(chain, f"branches after {where} to {reached}")
            (kind, name), buffers, inverters = ends[0]
            chain.buffers += buffers
            chain.inverters += inverters
            inversions += inverters
            if kind == "port":
                if name != index:
                    return self.broken(chain, f"ends on scan_out[{name}] after {where}")
                chain.inversions = inversions
                return chain

            if kind == "flop":
                if ("", name) in self.visited:
                    return self.broken(chain, f"reaches {name} a second time after {where}, "
                                              f"first in chain {self.visited[('', name)]}")
                self.visited[("", name)] = index
                flop_clock = self.clock_of(self.pin_nets.get((name, "CLK")))
                if flop_clock != clock:
                    return self.broken(chain, f"reaches {name} after {where}, clocked by {flop_clock}")
                outputs = self.outputs.get(name, [])
                if len(outputs) != 1:
                    return self.broken(chain, f"ends at {name}, which drives {len(outputs)} nets")
                pin, net = outputs[0]
                inversions += pin.startswith("QN")
                chain.flops.append(("", name))
                chain.outputs.append(pin)
                chain.shown.append(inversions & 1)
                chain.route.append(name)
                where = name
                continue

            instance, inner = name
            segment = self.tile.chains.get(inner)
            if segment is None or segment.broken:
                return self.broken(chain, f"enters {instance} at scan_in[{inner}], whose chain is broken")
            if (instance, inner) in self.visited:
                return self.broken(chain, f"enters {instance} at scan_in[{inner}] a second time after {where}, "
                                          f"first in chain {self.visited[(instance, inner)]}")
            self.visited[(instance, inner)] = index
            tile_clock = self.clock_of(self.pin_nets.get((instance, segment.clock)))
            if tile_clock != clock:
                return self.broken(chain, f"enters {instance} at scan_in[{inner}] after {where}, "
                                          f"its chain clocked by {tile_clock}")
            for (scope, flop), pin, shown in zip(segment.flops, segment.outputs, segment.shown):
                chain.flops.append((instance + ("." + scope if scope else ""), flop))
                chain.outputs.append(pin)
                chain.shown.append((inversions + shown) & 1)
            inversions += segment.inversions
            chain.buffers += segment.buffers
            chain.inverters += segment.inverters
            chain.route.append(f"{instance} chain {inner}")
            chain.tiles.append(instance)
            where = f"{instance}.scan_out[{inner}]"
            net = self.pin_nets.get((instance, f"scan_out[{inner}]"))
            if net is None:
                return self.broken(chain, f"ends at {where}, which is open")

    def end_name(self, end):
        kind, name = end
        if kind == "port":
            return f"scan_out[{name}]"
        if kind == "tile":
            return f"{name[0]}.scan_in[{name[1]}]"
        return name

    def broken(self, chain, where):
        chain.broken = where
        self.faults.append(f"chain {chain.index} {where}")
        return chain

    def find_unchained(self):
        if any(chain.broken for chain in self.chains.values()):
            return
        left = sorted(name for name, cell in self.design.cells.items()
                      if SCAN_FLOP.match(cell) and ("", name) not in self.visited)
        self.faults += [f"scan flop in no chain: {name}" for name in left[:10]]
        if len(left) > 10:
            self.faults.append(f"and {len(left) - 10} more scan flops in no chain")
        if not self.tile:
            return
        for instance, cell in sorted(self.design.cells.items()):
            if cell != self.tile.module:
                continue
            for inner, segment in self.tile.chains.items():
                if (instance, inner) not in self.visited:
                    self.faults.append(f"tile chain in no chain: {instance} chain {inner}, {len(segment.flops)} flops")

    def compare(self, expected, label):
        """Adds a fault for each chain whose traced order differs from the expected one."""
        for index in sorted(set(expected) - set(self.chains)):
            self.faults.append(f"chain {index} is in the {label} but has no scan_in port")
        for index, chain in self.chains.items():
            if chain.broken:
                continue
            listed = expected.get(index, [])
            if chain.route == listed:
                continue
            positions = [position for position in range(max(len(listed), len(chain.route)))
                         if position >= len(listed) or position >= len(chain.route)
                         or listed[position] != chain.route[position]]
            first = positions[0]
            traced = chain.route[first] if first < len(chain.route) else "the chain's end"
            named = listed[first] if first < len(listed) else "the list's end"
            self.faults.append(f"chain {index} differs from the {label} at position {first}: traced {traced}, "
                               f"{label} {named} ({len(positions)} of {len(listed)} positions differ)")

    def broken_chains(self):
        return [chain for chain in self.chains.values() if chain.broken]


class Level:
    """The chains that one level must shift, flop by flop, and what its netlists hold."""

    def __init__(self, name, tile, top=None):
        self.name = name
        self.wiring = top or tile
        self.module = self.wiring.module
        self.ports = self.wiring.ports
        self.chains = self.wiring.chains
        self.netlists = [tile.path] + ([top.path] if top else [])
        self.cells = set(tile.design.cells.values()) | (set(top.design.cells.values()) if top else set())
        self.cells.discard(tile.module)

    def clocked(self, clock):
        return [chain for chain in self.chains.values() if chain.clock == clock]

    def shifts(self, clock):
        lengths = [len(chain.flops) for chain in self.clocked(clock)]
        return max(lengths) + EXTRA_SHIFTS if lengths else 0

    def pattern(self, chain):
        """Bits shifted into a chain, the first one first.

        Every 16-bit window of a maximal-length sequence is unique. Every
        other bit is inverted against the inversion at each stage, so that
        no two flops of a chain hold the same bits over the last 16 shifts.
        """
        state = (0x5A5A + 0x2F1D * (chain.index + 1)) & 0xFFFF or 1
        bits = []
        for shift in range(self.shifts(chain.clock)):
            bits.append((state & 1) ^ (shift & 1))
            feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (feedback << 15)
        return bits


def read_lists(args):
    lists = {"tile": read_chain_file(args.tile[1])}
    if args.top:
        lists["top"] = read_chain_file(args.top[1])
    return lists


def trace_levels(args, names):
    """Traces the tile, and the top through it, and compares both with the chain lists.

    The top's list holds its own flops only. Chains 0 to 7 of the top must
    run through chain 0 of tile 0 to 7 and nothing else, and chain 9 through
    chain 1 of every tile in ring order before the top's own ring flops.
    """
    lef_pins = read_lef_pins(args.lef)
    lists = read_lists(args)
    tile = Wiring(args.tile[0], lef_pins, TILE_CLOCKS)
    tile.compare(lists["tile"], "list")
    levels = {"tile": Level("tile", tile)}
    if "top" not in names:
        return levels

    top = Wiring(args.top[0], lef_pins, TOP_CLOCKS, tile)
    tiles = sorted(name for name, cell in top.design.cells.items() if cell == tile.module)
    if tiles != [f"u_tile{copy}" for copy in range(TILES)]:
        raise CheckError(f"{args.top[0]}: tile instances {tiles}, u_tile0 to u_tile{TILES - 1} expected")
    listed = lists["top"]
    if sorted(listed) != [8, 9]:
        raise CheckError(f"{args.top[1]}: chains {sorted(listed)} listed, 8 and 9 expected")
    expected = {copy: [f"u_tile{copy} chain 0"] for copy in range(TILES)}
    expected[8] = listed[8]
    expected[9] = [f"u_tile{copy} chain 1" for copy in range(TILES)] + listed[9]
    top.compare(expected, "list")
    levels["top"] = Level("top", tile, top)
    return levels


def print_trace(level):
    wiring = level.wiring
    print(f"{level.name} ({level.module}) as wired in {wiring.path}")
    print(f"  {'chain':>5} {'clock':<9} {'flops':>6} {'own':>6} {'tiles':>5} {'buffers':>7} {'inverters':>9} "
          f"{'inversions':>10}  route")
    for chain in level.chains.values():
        own = sum(1 for scope, _ in chain.flops if not scope)
        if chain.broken:
            route = "broken"
        elif chain.tiles:
            route = " ".join(chain.tiles) + (" and own flops" if own else "")
        else:
            route = "own flops"
        inversions = "-" if chain.broken else str(chain.inversions)
        print(f"  {chain.index:>5} {chain.clock:<9} {len(chain.flops):>6} {own:>6} {len(chain.tiles):>5} "
              f"{chain.buffers:>7} {chain.inverters:>9} {inversions:>10}  {route}")
    for fault in wiring.faults:
        print("  " + fault)
    print(f"FIGURE scan_{level.name}_traced_flops {sum(len(chain.flops) for chain in level.chains.values())}")
    print(f"FIGURE scan_{level.name}_trace_faults {len(wiring.faults)}")
    print()


# BENCH
def flop_reference(scope, instance, pin):
    return "dut." + (scope + "." if scope else "") + "\\" + instance + " ." + pin


def read_kit_ports(models):
    ports = {}
    for name in KIT_FILES:
        with open_text(os.path.join(models, name)) as text:
            source = text.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", source, flags=re.M | re.S):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), flags=re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            names = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            ports[match.group(1)] = [(port, directions.get(port, "inout")) for port in names]
    return ports


def write_cells(level, models, path):
    """The kit models its regular threshold cells only, so the others wrap them."""
    ports = read_kit_ports(models)
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(level.cells):
        match = KIT_CELL.match(cell)
        if not match or match.group(2) == "R":
            continue
        regular = match.group(1) + "_ASAP7_75t_R"
        if regular not in ports:
            raise CheckError(f"no kit model for {cell} ({regular})")
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports[regular])});")
        lines += [f"  {direction} {port};" for port, direction in ports[regular]]
        pins = ", ".join(f".{port}({port})" for port, _ in ports[regular])
        lines += [f"  {regular} model ({pins});", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_bench(level, path):
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append(f"  localparam int CoreShifts = {level.shifts('clk_core')};")
    lines.append(f"  localparam int RingShifts = {level.shifts('clk_ring')};")
    lines.append(f"  localparam int Reads = {READS};")
    lines.append(f"  localparam real Period = {PERIOD_NS};")
    lines.append("")

    # Shift mode holds scan_en high. Resets are held released and every other input low.
    lines.append("  // DESIGN UNDER TEST")
    for port, (direction, width) in level.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{port};")
        elif port == "scan_en" or port.startswith("rst_"):
            lines.append(f"  logic {vector}{port} = '1;")
        else:
            lines.append(f"  logic {vector}{port} = '0;")
    lines.append("")
    lines.append(f"  {level.module} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in level.ports))
    lines.append("  );")
    lines.append("")

    lines.append("  // PATTERNS AND RESULTS")
    for chain in level.chains.values():
        bits = level.pattern(chain)
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam logic [{len(bits) - 1}:0] Pattern{chain.index} = {len(bits)}'b{value};")
        lines.append(f"  logic [{len(bits)}:1] stream{chain.index};")
        lines.append(f"  logic [{max(len(chain.flops), 1) - 1}:0] flops{chain.index};")
    lines.append("")

    for clock in CLOCKS:
        chains = level.clocked(clock)
        lines.append(f"  // {clock.upper()} SHIFT")
        lines.append(f"  task automatic read_{clock}(input int shift);")
        for chain in chains:
            for position, (flop, pin) in enumerate(zip(chain.flops, chain.outputs)):
                lines.append(f"    flops{chain.index}[{position}] = {flop_reference(*flop, pin)};")
            lines.append(f'    $display("SCAN FLOPS {chain.index} %0d %b", shift, flops{chain.index});')
        lines.append("  endtask")
        lines.append("")
        lines.append(f"  task automatic shift_{clock}(input int first, input int last, input bit read);")
        lines.append("    for (int shift = first; shift <= last; shift++) begin")
        lines += [f"      scan_in[{chain.index}] = Pattern{chain.index}[shift - 1];" for chain in chains]
        lines.append(f"      #(Period / 4) {clock} = 1;")
        lines.append("      #(Period / 4);")
        lines += [f"      stream{chain.index}[shift] = scan_out[{chain.index}];" for chain in chains]
        lines.append(f"      if (read) read_{clock}(shift);")
        lines.append(f"      #(Period / 4) {clock} = 0;")
        lines.append("      #(Period / 4);")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    # Both clocks shift together up to the last reads of each. The core
    # chains are then read while the ring clock stands, and the ring chains
    # while the core clock stands, so that a flop on the other clock shows.
    lines.append("  // SEQUENCE")
    lines.append("  initial begin")
    lines.append("    fork")
    lines.append("      shift_clk_core(1, CoreShifts - Reads, 0);")
    lines.append(f"      begin #{RING_OFFSET_NS}; shift_clk_ring(1, RingShifts - Reads, 0); end")
    lines.append("    join")
    lines.append("    shift_clk_core(CoreShifts - Reads + 1, CoreShifts, 1);")
    lines.append("    shift_clk_ring(RingShifts - Reads + 1, RingShifts, 1);")
    for chain in level.chains.values():
        lines.append(f'    $display("SCAN STREAM {chain.index} %b", stream{chain.index});')
    lines.append('    $display("SCAN DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def bench(args):
    level = trace_levels(args, ["tile", args.level])[args.level]
    print_trace(level)
    broken = level.wiring.broken_chains()
    if broken:
        print(f"FAIL: no bench for the {level.name}, since chain {broken[0].index} {broken[0].broken}")
        return 1
    for clock in CLOCKS:
        if not level.clocked(clock):
            raise CheckError(f"the {level.name} has no chain on {clock}")
    os.makedirs(args.out, exist_ok=True)
    write_cells(level, args.models, os.path.join(args.out, "cells.v"))
    write_bench(level, os.path.join(args.out, "scan_tb.sv"))

    # The project's clock gate model follows the kit's sequential cells, so that it stands.
    files = [os.path.join(args.models, name) for name in KIT_FILES]
    files += [args.clock_gate, os.path.join(args.out, "cells.v")]
    files += level.netlists + [os.path.join(args.out, "scan_tb.sv")]
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")
    print(f"scan bench of the {level.name}: {len(level.chains)} chains, "
          f"{sum(len(chain.flops) for chain in level.chains.values())} flops, "
          f"{level.shifts('clk_core')} core and {level.shifts('clk_ring')} ring shifts")
    return 0


# JUDGEMENT
def read_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    simulator = re.search(r"^simulator exit (\d+)$", text, flags=re.M)
    if not simulator or simulator.group(1) != "0":
        tail = "\n".join("  | " + line for line in text.splitlines()[-15:])
        raise CheckError(f"the simulator did not end cleanly\n{tail}")
    if not re.search(r"^SCAN DONE$", text, flags=re.M):
        raise CheckError("the bench did not finish, so nothing was measured")
    streams = {}
    for index, bits in re.findall(r"^SCAN STREAM (\d+) ([01xz]+)$", text, flags=re.M | re.I):
        streams[int(index)] = bits.lower()[::-1]
    reads = {}
    for index, shift, bits in re.findall(r"^SCAN FLOPS (\d+) (\d+) ([01xz]+)$", text, flags=re.M | re.I):
        reads.setdefault(int(index), {})[int(shift)] = bits.lower()[::-1]
    return streams, reads


def judge_chain(level, chain, streams, reads):
    length = len(chain.flops)
    bits = level.pattern(chain)
    shifts = len(bits)
    stream = streams.get(chain.index)
    chain_reads = reads.get(chain.index, {})
    read_shifts = list(range(shifts - READS + 1, shifts + 1))
    if stream is None or len(stream) != shifts or sorted(chain_reads) != read_shifts \
            or any(len(flops) != max(length, 1) for flops in chain_reads.values()):
        raise CheckError(f"chain {chain.index}: results missing or cut short in the log")

    # After shift s the output shows the bit shifted in at s - length + 1,
    # inverted once for each flop and inverter passed. Before that it must be unknown.
    known = [shift for shift, bit in enumerate(stream, 1) if bit in "01"]
    measured = known[0] if known else None
    wrong_out = 0
    for shift in range(1, shifts + 1):
        seen = stream[shift - 1]
        if shift < length:
            wrong_out += seen in "01"
        else:
            wrong_out += seen != str(bits[shift - length] ^ (chain.inversions & 1))

    # After shift s the flop at position p shows the bit shifted in at s - p,
    # inverted as often as the trace counts up to its output.
    signatures = set()
    wrong_flops = []
    for position in range(length):
        expected = "".join(str(bits[shift - position - 1] ^ chain.shown[position]) for shift in read_shifts)
        signatures.add(expected)
        if "".join(chain_reads[shift][position] for shift in read_shifts) != expected:
            wrong_flops.append(position)
    if len(signatures) != length:
        raise CheckError(f"chain {chain.index}: the patterns leave flops that cannot be told apart")
    return measured, shifts - length + 1, wrong_out, wrong_flops


def flop_name(scope, instance):
    return (scope + "." if scope else "") + instance


def judge_level(level, log):
    """Prints the level's shift table and figures, and returns its mismatches."""
    print(f"{level.name} ({level.module}) shifted, log {log}")
    streams, reads = read_log(log)
    print(f"  {'chain':>5} {'clock':<9} {'flops':>6} {'length':>6} {'out bits':>8} {'wrong':>5} {'flops wrong':>11}")
    mismatches = 0
    flops = 0
    notes = []
    for chain in level.chains.values():
        measured, compared, wrong_out, wrong_flops = judge_chain(level, chain, streams, reads)
        length = len(chain.flops)
        flops += length
        mismatches += len(wrong_flops) + (measured != length) + (wrong_out > 0)
        shown = "none" if measured is None else str(measured)
        print(f"  {chain.index:>5} {chain.clock:<9} {length:>6} {shown:>6} {compared:>8} {wrong_out:>5} "
              f"{len(wrong_flops):>11}")
        notes += [f"chain {chain.index} position {position}: {flop_name(*chain.flops[position])}"
                  for position in wrong_flops[:5]]
    for note in notes:
        print("  " + note)
    print(f"FIGURE scan_{level.name}_chains {len(level.chains)}")
    print(f"FIGURE scan_{level.name}_flops {flops}")
    print(f"FIGURE scan_{level.name}_mismatches {mismatches}")
    print()
    return mismatches


def print_inputs(args):
    inputs = [("tile netlist", args.tile[0]), ("tile chain list", args.tile[1])]
    if args.top:
        inputs += [("top netlist", args.top[0]), ("top chain list", args.top[1])]
    inputs += [("kit LEF", path) for path in args.lef]
    for label, path in inputs:
        print(f"  {label}: {describe(path)}")


def trace(args):
    print(f"scan trace: {args.run}")
    names = ["tile", "top"] if args.top else ["tile"]
    try:
        print_inputs(args)
        print()
        levels = trace_levels(args, names)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2
    for name in names:
        print_trace(levels[name])
    faulty = [name for name in names if levels[name].wiring.faults]
    if faulty:
        print(f"FAIL: the chains of the {' and the '.join(faulty)} are not wired as listed")
        return 1
    total = sum(len(level.chains) for level in levels.values())
    print(f"PASS: all {total} chains wired from scan_in to scan_out as listed, at {' and '.join(names)} level")
    return 0


def judge(args):
    print(f"scan shift: {args.run}")
    names = ["tile", "top"] if args.top else ["tile"]
    try:
        print_inputs(args)
        print()
        levels = trace_levels(args, names)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2
    for name in names:
        print_trace(levels[name])
    print("  A chain's length is the number of shifts until its scan output first carries a known bit.")
    print()

    unwired = [name for name in names if levels[name].wiring.faults]
    unshifted = []
    failed = []
    for name in names:
        level = levels[name]
        broken = level.wiring.broken_chains()
        if broken:
            print(f"{name} not shifted, since chain {broken[0].index} {broken[0].broken}")
            print()
            continue
        try:
            if judge_level(level, os.path.join(args.out, name, "sim.log")):
                unshifted.append(name)
        except CheckError as error:
            print(f"  {error}")
            print()
            failed.append(name)
    if failed:
        print(f"FAIL: the {' and the '.join(failed)} could not be checked")
        return 2
    if unwired or unshifted:
        reasons = [f"the chains of the {name} are not wired as listed" for name in unwired]
        reasons += [f"the chains of the {name} do not shift as traced" for name in unshifted]
        print(f"FAIL: {', and '.join(reasons)}")
        return 1
    total = sum(len(level.chains) for level in levels.values())
    print(f"PASS: all {total} chains wired as listed and shifting as traced, flop by flop, "
          f"at {' and '.join(names)} level")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of the routed netlists: trace, bench and judgement")
    parser.add_argument("step", choices=["trace", "bench", "judge"])
    parser.add_argument("--tile", nargs=2, metavar=("NETLIST", "CHAINS"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("NETLIST", "CHAINS"))
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's LEFs, for pin directions")
    parser.add_argument("--level", choices=["tile", "top"], default="tile", help="bench: the level to write")
    parser.add_argument("--models", help="bench: folder of the kit's cell models")
    parser.add_argument("--clock-gate", help="bench: the project's clock gate model")
    parser.add_argument("--out", help="judge and bench: folder of the bench, one below it per level")
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    if args.step == "trace":
        return trace(args)
    if not args.out:
        parser.error("the bench and the judgement need --out")
    if args.step == "bench":
        if args.level == "top" and not args.top:
            parser.error("the top's bench needs --top")
        if not args.models or not args.clock_gate:
            parser.error("the bench needs --models and --clock-gate")
        args.out = os.path.join(args.out, args.level)
        try:
            return bench(args)
        except CheckError as error:
            print(f"FAIL: {error}")
            return 2
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
