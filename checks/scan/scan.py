#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import CheckError, describe, open_text, read_design  # noqa: E402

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

# Clock of each tile chain, as the flow stitches them
TILE_CLOCKS = {0: "clk_core", 1: "clk_ring"}
CLOCKS = ("clk_core", "clk_ring")

# Both clocks run at the shift mode's 100 MHz. The ring clock is set off by
# 5.5 ns so that none of its edges falls on an edge or a scan_in change of the core clock.
PERIOD_NS = 10.0
RING_OFFSET_NS = 5.5


class Chain:
    def __init__(self, index, clock):
        self.index = index
        self.clock = clock
        self.flops = []  # (scope, instance) from scan_in to scan_out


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


class Level:
    """The chains that one level must shift, flop by flop, and what its netlists hold."""

    def __init__(self, name, tile_files, top_files=None):
        self.name = name
        self.inputs = [("tile netlist", tile_files[0]), ("tile chain list", tile_files[1])]
        self.missing = []
        self.unlisted = []
        self.chains = {}
        tile_module = netlist_module(tile_files[0])
        tile_design = read_design(tile_files[0], tile_module, with_nets=False)
        tile_listed = read_chain_file(tile_files[1])
        self.cells = set(tile_design.cells.values())

        if name == "tile":
            self.netlists = [tile_files[0]]
            self.module = tile_module
            self.ports = read_ports(tile_files[0], tile_module)
            for index, instances in tile_listed.items():
                if index not in TILE_CLOCKS:
                    raise CheckError(f"{tile_files[1]}: chain {index} is no chain of the tile")
                self.chains[index] = Chain(index, TILE_CLOCKS[index])
                self.chains[index].flops = [("", instance) for instance in instances]
            self.compare(tile_design, tile_listed, "")
            return

        self.inputs += [("top netlist", top_files[0]), ("top chain list", top_files[1])]
        self.netlists = [tile_files[0], top_files[0]]
        self.module = netlist_module(top_files[0])
        self.ports = read_ports(top_files[0], self.module)
        design = read_design(top_files[0], self.module, with_nets=False)
        listed = read_chain_file(top_files[1])
        self.cells |= set(design.cells.values())
        tiles = sorted(name for name, cell in design.cells.items() if cell == tile_module)
        if tiles != [f"u_tile{tile}" for tile in range(TILES)]:
            raise CheckError(f"{top_files[0]}: tile instances {tiles}, u_tile0 to u_tile{TILES - 1} expected")
        if sorted(tile_listed) != [0, 1] or sorted(listed) != [8, 9]:
            raise CheckError("the tile's list must hold chains 0 and 1, and the top's list chains 8 and 9")

        # Chains 0 to 7 of the top are the tiles' core chains on ports of
        # their own. Chain 8 holds the top's own core flops. Chain 9 runs from
        # scan_in[9] through the tiles' ring chains in ring order and on
        # through the top's own ring flops.
        for tile in range(TILES):
            self.chains[tile] = Chain(tile, "clk_core")
            self.chains[tile].flops = [(f"u_tile{tile}", instance) for instance in tile_listed[0]]
            self.compare(tile_design, tile_listed, f"u_tile{tile}")
        self.chains[8] = Chain(8, "clk_core")
        self.chains[8].flops = [("", instance) for instance in listed[8]]
        ring = self.chains[9] = Chain(9, "clk_ring")
        for tile in range(TILES):
            ring.flops += [(f"u_tile{tile}", instance) for instance in tile_listed[1]]
        ring.flops += [("", instance) for instance in listed[9]]
        self.compare(design, listed, "")

    def compare(self, design, listed, scope):
        """Flops that a list names and the netlist lacks, and scan flops that no list names."""
        flops = {name for name, cell in design.cells.items() if cell.startswith("SDF")}
        named = {instance for instances in listed.values() for instance in instances}
        self.missing += [(scope, name) for name in sorted(named - flops)]
        self.unlisted += [(scope, name) for name in sorted(flops - named)]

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


def read_levels(args, levels):
    built = {}
    for name in levels:
        built[name] = Level(name, args.tile, args.top if name == "top" else None)
    return built


# BENCH
def flop_reference(scope, instance):
    return "dut." + (scope + "." if scope else "") + "\\" + instance + " .QN"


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
    missing = set(level.missing)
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
            for position, flop in enumerate(chain.flops):
                reference = "'z" if flop in missing else flop_reference(*flop)
                lines.append(f"    flops{chain.index}[{position}] = {reference};")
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
    level = read_levels(args, [args.level])[args.level]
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
    # inverted once for each flop passed. Before that it must be unknown.
    known = [shift for shift, bit in enumerate(stream, 1) if bit in "01"]
    measured = known[0] if known else None
    wrong_out = 0
    for shift in range(1, shifts + 1):
        seen = stream[shift - 1]
        if shift < length:
            wrong_out += seen in "01"
        else:
            wrong_out += seen != str(bits[shift - length] ^ (length & 1))

    # After shift s the flop at position p shows on QN the bit shifted in at
    # s - p, inverted p + 1 times.
    signatures = set()
    wrong_flops = []
    for position in range(length):
        expected = "".join(str(bits[shift - position - 1] ^ ((position + 1) & 1)) for shift in read_shifts)
        signatures.add(expected)
        if "".join(chain_reads[shift][position] for shift in read_shifts) != expected:
            wrong_flops.append(position)
    if len(signatures) != length:
        raise CheckError(f"chain {chain.index}: the patterns leave flops that cannot be told apart")
    return measured, shifts - length + 1, wrong_out, wrong_flops


def flop_name(scope, instance):
    return (scope + "." if scope else "") + instance


def judge_level(level, log):
    """Prints the level's table and figures, and returns its mismatches."""
    print(f"{level.name} ({level.module}), log {log}")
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
    notes += [f"listed but not in the netlist: {flop_name(*flop)}" for flop in level.missing[:10]]
    notes += [f"scan flop in no chain: {flop_name(*flop)}" for flop in level.unlisted[:10]]
    mismatches += len(level.unlisted)
    for note in notes:
        print("  " + note)
    print(f"FIGURE scan_{level.name}_chains {len(level.chains)}")
    print(f"FIGURE scan_{level.name}_flops {flops}")
    print(f"FIGURE scan_{level.name}_mismatches {mismatches}")
    print()
    return mismatches


def judge(args):
    print(f"scan shift: {args.run}")
    names = ["tile", "top"] if args.top else ["tile"]
    try:
        levels = read_levels(args, names)
        for label, path in levels[names[-1]].inputs:
            print(f"  {label}: {describe(path)}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2
    print("  A chain's length is the number of shifts until its scan output first carries a known bit.")
    print()

    missed = []
    failed = []
    for name in names:
        try:
            if judge_level(levels[name], os.path.join(args.out, name, "sim.log")):
                missed.append(name)
        except CheckError as error:
            print(f"  {error}")
            print()
            failed.append(name)
    if failed:
        print(f"FAIL: the {' and the '.join(failed)} could not be checked")
        return 2
    if missed:
        print(f"FAIL: chains of the {' and the '.join(missed)} do not shift as listed")
        return 1
    total = sum(len(level.chains) for level in levels.values())
    print(f"PASS: all {total} chains shift as listed, flop by flop, at {' and '.join(names)} level")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift of the routed netlists, bench and judgement")
    parser.add_argument("step", choices=["bench", "judge"])
    parser.add_argument("--tile", nargs=2, metavar=("NETLIST", "CHAINS"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("NETLIST", "CHAINS"))
    parser.add_argument("--level", choices=["tile", "top"], default="tile", help="bench: the level to write")
    parser.add_argument("--models", help="bench: folder of the kit's cell models")
    parser.add_argument("--clock-gate", help="bench: the project's clock gate model")
    parser.add_argument("--out", required=True, help="folder of the bench, one below it per level")
    parser.add_argument("--run", default="")
    args = parser.parse_args()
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
