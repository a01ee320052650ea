#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from activity import find_scope, read_header  # noqa: E402
from toggles import group  # noqa: E402

DUT = "paonia_ord_power.bench.dut"
LANES = 8
BANKS = 4
SLOTS = 64
FLOP_PIN = re.compile(r"^(.*)\$_[A-Z0-9_]+_/QN?$")


# WINDOW FILE
class Window:
    """Value changes of the tile copies of one window file, and the core clock's edges."""

    def __init__(self, path, tiles, period_ps):
        with open(path) as handle:
            root, timescale = read_header(handle)
        if timescale != "1ps":
            sys.exit(f"FAIL: {path}: timescale {timescale}, 1ps expected")
        dut = find_scope(root, DUT)
        self.names = {}
        for tile in tiles:
            scope = dut.children[f"u_tile{tile}"]
            self.names[tile] = {name: var.code for name, var in scope.vars.items()}
        wanted = {code for names in self.names.values() for code in names.values()}

        self.changes = collections.defaultdict(list)
        times = []
        with open(path) as handle:
            for line in handle:
                if line.startswith("$enddefinitions"):
                    break
            time = None
            for line in handle:
                head = line[0]
                if head == "#":
                    time = int(line[1:])
                    times.append(time)
                elif head in "01xz":
                    code = line[1:].strip()
                    if code in wanted:
                        self.changes[code].append((time, head))
        self.start, self.end = times[0], times[-1]

        # The core edge is the phase at which the token gate of copy 0 rises.
        gate = self.changes[self.names[tiles[0]]["u_gate_token.u_icg/GCLK"]]
        phases = collections.Counter((time - self.start) % period_ps for time, value in gate if value == "1")
        phase = phases.most_common(1)[0][0]
        first = self.start + phase if phase else self.start + period_ps
        self.edges = list(range(first, self.end, period_ps))

    def code(self, tile, name):
        return self.names[tile][name]

    def toggles(self, code):
        return sum(1 for time, _ in self.changes[code] if time > self.start)

    def rises(self, code):
        count = 0
        last = None
        for time, value in self.changes[code]:
            if time > self.start and last == "0" and value == "1":
                count += 1
            last = value
        return count

    def sample(self, code, invert=False):
        """Value after each core edge, as 0 or 1 (x reads as 0)."""
        values = []
        changes = self.changes[code]
        index = 0
        value = 0
        for edge in self.edges:
            while index < len(changes) and changes[index][0] <= edge:
                value = 1 if changes[index][1] == "1" else 0
                index += 1
            values.append(value ^ invert)
        return values

    def word(self, tile, base, width, suffix):
        """Per-cycle integer of a register or port, from its bits."""
        cycles = len(self.edges)
        words = [0] * cycles
        for bit in range(width):
            name = f"{base}[{bit}]{suffix}"
            if name not in self.names[tile]:
                continue
            for cycle, value in enumerate(self.sample(self.code(tile, name), name.endswith("/QN"))):
                if value:
                    words[cycle] |= 1 << bit
        return words

    def bit(self, tile, name):
        """Per-cycle value of one pin, a flop's read as its Q."""
        return self.sample(self.code(tile, name), name.endswith("/QN"))


def flop(name):
    match = FLOP_PIN.match(name)
    return match.group(1) if match else None


def ones(value):
    return bin(value).count("1")


# PARTS
def read_parts(path):
    """The tile's part patterns from parts.tcl, in order."""
    with open(path) as handle:
        text = handle.read()
    block = re.search(r'level eq "ord_tile"\}\s*\{\s*set parts \{(.*?)\n\s*\}', text, flags=re.S)
    if not block:
        sys.exit(f"FAIL: no tile parts in {path}")
    return [(part, re.compile(pattern)) for part, pattern in re.findall(r"(\w+)\s+\{(.*?)\}\s*$", block.group(1), flags=re.M)]


def read_directions(def_path):
    directions = {}
    section = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                section = True
                continue
            if section and words[:2] == ["END", "PINS"]:
                break
            if section and words[0] == "-":
                name = words[1].replace("\\", "")
            if section and "DIRECTION" in words:
                directions[name] = words[words.index("DIRECTION") + 1]
    return directions


def part_of(parts, name):
    for part, pattern in parts:
        if pattern.search(name):
            return part
    return "other"


def classify(parts, directions, name):
    """Part of a pin of the window file, as parts.tcl would place its driver."""
    if name.endswith("/GCLK"):
        return "clock gates"
    base = flop(name)
    if base is not None:
        return part_of(parts, base)
    if name.startswith("clk_"):
        return None
    if directions.get(name) == "OUTPUT":
        return "output ports"
    return part_of(parts, "in:" + name)


# ONE POINT
def measure(window, tile, lap_cycles, parts, directions, clusters):
    names = window.names[tile]
    cycles = len(window.edges)
    laps = cycles / lap_cycles
    figures = collections.OrderedDict()

    def put(key, value):
        figures[key] = value

    put("cycles", cycles)
    put("laps", laps)
    put("laps per kilocycle", 1000 * laps / cycles)

    # toggles by part and by register
    by_part = collections.Counter()
    by_group = collections.Counter()
    for name, code in names.items():
        part = classify(parts, directions, name)
        if part is None:
            continue
        count = window.toggles(code)
        by_part[part] += count
        by_group[group(flop(name) or name)] += count
    for part in sorted(by_part):
        put(f"toggles, {part}", by_part[part])

    # passes and completions
    valid = window.bit(tile, "tok_in_valid")
    cpl_valid = window.bit(tile, "cpl_valid")
    cpl_ready = window.bit(tile, "cpl_ready")
    put("beats entering", sum(valid))
    put("completions taken", sum(1 for v, r in zip(cpl_valid, cpl_ready) if v and r))

    hop = window.word(tile, "hop", 6, "$_SDFF_PP0_/QN")
    hop_read = [(h >> 1) & 1 for h in hop]
    hop_write = [(h >> 3) & 1 for h in hop]
    select = window.word(tile, "s1_select", 4, "$_SDFF_PP0_/QN")
    s1_beat = window.word(tile, "s1_beat", 2, "$_SDFF_PP0_/QN")

    # banks
    slots = [[window.word(tile, f"g_bank[{bank}].u_bank.g_window[{lane}].window_q", SLOTS, "$_SDFF_PP0_/QN")
              for lane in range(LANES)] for bank in range(BANKS)]
    sets = clears = 0
    for bank in range(BANKS):
        for lane in range(LANES):
            series = slots[bank][lane]
            for before, after in zip(series, series[1:]):
                sets += ones(after & ~before)
                clears += ones(before & ~after)
    put("slots set", sets)
    put("slots cleared", clears)
    windows = [series for bank in slots for series in bank]
    put("mean set slots in the tile", sum(ones(value) for series in windows for value in series) / cycles)
    put("mean occupied windows of 32", sum(1 for series in windows for value in series if value) / cycles)
    put("beats with their bank busy", sum(1 for c in range(cycles) if hop_read[c] and select[c]))

    # S1 as loaded, and as four banks of one beat each would load it
    s1_head = window.word(tile, "s1_head", 96, "$_SDFF_PP0_/QN")
    loaded = [(s1_beat[c], s1_head[c]) for c in range(cycles) if hop_read[c]]
    last_of_beat = {}
    s1_bits = banked_bits = 0
    for index, (beat_now, head_now) in enumerate(loaded):
        if index:
            s1_bits += ones(head_now ^ loaded[index - 1][1])
        if beat_now in last_of_beat:
            banked_bits += ones(head_now ^ last_of_beat[beat_now])
        last_of_beat[beat_now] = head_now
    put("S1 head bits changed at loads", s1_bits)
    put("same, with one bank a beat", banked_bits)

    # lanes
    starts = starts_run = run_total = loads = loads_unmatched = starts_unmatched = 0
    idle_elsewhere = 0
    hop_bits = collections.Counter()
    hop_pulses = collections.Counter()
    head_toggles = head_load_changed = aligned = 0
    window_toggles_working = window_toggles_idle = 0
    slots_toggles_working = slots_toggles_idle = 0
    mask_toggles = 0
    runs = collections.Counter()
    for lane in range(LANES):
        prefix = f"g_lane[{lane}].u_lane."
        active = window.bit(tile, prefix + "active$_SDFF_PP0_/QN")
        run = window.word(tile, prefix + "run_s3", 4, "$_SDFF_PP0_/QN")
        run_mask = window.word(tile, prefix + "run_mask_s3", 8, "$_SDFF_PP0_/QN")
        head = window.word(tile, prefix + "head_q", 12, "$_SDFF_PP0_/QN")
        load = window.bit(tile, prefix + "u_gate_head.u_icg/GCLK")
        lane_starts = [c for c in range(1, cycles) if active[c] and not active[c - 1]]
        lane_loads = [c for c in range(1, cycles) if load[c]]
        starts += len(lane_starts)
        loads += len(lane_loads)
        start_set = set(lane_starts)
        loads_unmatched += sum(1 for c in lane_loads if c + 1 not in start_set and c + 1 < cycles)
        load_set = set(lane_loads)
        starts_unmatched += sum(1 for c in lane_starts if c - 1 not in load_set and c > 1)
        head_load_changed += sum(1 for c in lane_loads if head[c] != head[c - 1])
        aligned += sum(1 for c in lane_loads if head[c] % 8 == 0)
        head_toggles += sum(ones(a ^ b) for a, b in zip(head, head[1:]))

        # Each start's hop runs from its S2 load to the edge after its output cycle. The lane's
        # S2 to S5 registers and gates are counted by the run that the hop carried.
        stage_bits = [0] * cycles
        for base, width in (("slots_s2", 8), ("run_s3", 4), ("run_mask_s3", 8), ("head_s5", 12)):
            series = window.word(tile, prefix + base, width, "$_SDFF_PP0_/QN")
            for c in range(1, cycles):
                stage_bits[c] += ones(series[c] ^ series[c - 1])
        for base in ("active", "parity_s5"):
            series = window.bit(tile, prefix + base + "$_SDFF_PP0_/QN")
            for c in range(1, cycles):
                stage_bits[c] += series[c] ^ series[c - 1]
        pulses = [0] * cycles
        for stage in ("s2", "s3", "s5"):
            series = window.bit(tile, prefix + f"u_gate_{stage}.u_icg/GCLK")
            for c in range(cycles):
                pulses[c] += series[c]
        for first in lane_starts:
            last = first
            while last + 1 < cycles and active[last]:
                last += 1
            writes = [run[c] for c in range(first, last) if hop_write[c]]
            label = "run 0" if writes and writes[0] == 0 else "run > 0"
            hop_bits[label] += sum(stage_bits[first:last + 1])
            hop_pulses[label] += sum(pulses[first - 1:last + 1])
        for c in range(cycles):
            if hop_write[c] and active[c]:
                runs[run[c]] += 1
                run_total += run[c]
                starts_run += run[c] > 0
                if run[c] == 0 and (head[c] >> 3) % clusters != tile:
                    idle_elsewhere += 1

        # The lane's window mux and rotator, evaluated per cycle from the registers that feed
        # them. A lane counts as working from its S1 cycle to its output cycle.
        working = [0] * cycles
        for c in range(cycles):
            if active[c] or (c + 1 < cycles and active[c + 1] and not active[c]):
                working[c] = 1
        previous_window = previous_slots = previous_mask = None
        for c in range(cycles):
            mux = 0
            for bank in range(BANKS):
                if (select[c] >> bank) & 1:
                    mux |= slots[bank][lane][c]
            offset = head[c] & (SLOTS - 1)
            twice = mux | (mux << SLOTS)
            head_slots = (twice >> offset) & 0xFF
            placed = run_mask[c] << offset
            mask = ((placed | (placed >> SLOTS)) & ((1 << SLOTS) - 1)) if (hop_write[c] and active[c]
                                                                            and run_mask[c] & 1) else 0
            if previous_window is not None:
                change = ones(mux ^ previous_window)
                slot_change = ones(head_slots ^ previous_slots)
                if working[c]:
                    window_toggles_working += change
                    slots_toggles_working += slot_change
                else:
                    window_toggles_idle += change
                    slots_toggles_idle += slot_change
                mask_toggles += ones(mask ^ previous_mask)
            previous_window, previous_slots, previous_mask = mux, head_slots, mask
    put("lane starts", starts)
    put("lane starts with a run", starts_run)
    put("lane starts with run 0", starts - starts_run)
    put("run-0 starts, head in a block of another cluster", idle_elsewhere)
    put("head-copy loads", loads)
    put("head-copy loads that changed the copy", head_load_changed)
    put("head-copy loads of a head on a block of 8", aligned)
    put("head-copy loads without a start", loads_unmatched)
    put("lane starts without a load", starts_unmatched)
    put("head-copy bit toggles", head_toggles)
    for label in ("run > 0", "run 0"):
        put(f"S2 to S5 register toggles, hops with {label}", hop_bits[label])
        put(f"S2 to S5 gate pulses, hops with {label}", hop_pulses[label])
    put("sum of runs", run_total)
    for size in range(9):
        put(f"starts with run {size}", runs[size])
    put("lane window mux toggles, working lanes", window_toggles_working)
    put("lane window mux toggles, idle lanes", window_toggles_idle)
    put("rotator output toggles, working lanes", slots_toggles_working)
    put("rotator output toggles, idle lanes", slots_toggles_idle)
    put("clear mask toggles", mask_toggles)

    # token hop
    for label in ("s1_select", "s1_head", "tok_in_head", "tok_out_head", "g_lane.u_lane.slots_s2"):
        put(f"{label} toggles", by_group[label])
    put("kept heads, loads", sum(window.rises(code) for name, code in names.items()
                                 if name.startswith("u_cpl_in.g_kept[") and name.endswith("u_gate.u_icg/GCLK")))
    put("kept heads, bit toggles", by_group["u_cpl_in.g_kept.g_lane.kept_q"])
    put("window_q toggles", by_group["g_bank.u_bank.g_window.window_q"])
    put("run registers toggles", by_group["g_lane.u_lane.run_s3"] + by_group["g_lane.u_lane.run_mask_s3"])
    put("head_s5 toggles", by_group["g_lane.u_lane.head_s5"])

    # gate duty
    gates = collections.defaultdict(list)
    for name, code in names.items():
        if not name.endswith("/GCLK"):
            continue
        label = re.sub(r"\[\d+\]", "[]", name[:-len(".u_icg/GCLK")])
        gates[label].append(window.rises(code) / cycles)
    for label in sorted(gates):
        put(f"gate duty, {label}", sum(gates[label]) / len(gates[label]))

    return figures


def tile_runs(window, tile):
    """Sum of the lanes' runs in one tile copy over the window."""
    hop = window.word(tile, "hop", 6, "$_SDFF_PP0_/QN")
    total = 0
    for lane in range(LANES):
        prefix = f"g_lane[{lane}].u_lane."
        active = window.bit(tile, prefix + "active$_SDFF_PP0_/QN")
        run = window.word(tile, prefix + "run_s3", 4, "$_SDFF_PP0_/QN")
        total += sum(run[c] for c in range(len(hop)) if (hop[c] >> 3) & 1 and active[c])
    return total


def read_log(path):
    with open(path) as handle:
        text = handle.read()
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, flags=re.M))
    figures["test"] = re.search(r"^test (\S+)", text, flags=re.M).group(1)
    period = float(re.search(r"core period ([0-9.]+) ns", text).group(1))
    return figures, round(period * 1000)


def read_power(paths, tile):
    """Power of one tile copy in mW: by part (parts.tcl), by clock class (power.tcl) and of S1 (s1_fanout.tcl)."""
    power = collections.defaultdict(collections.OrderedDict)
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if not row["scope"].endswith(f"u_tile{tile}"):
                    continue
                point = power[row["point"]]
                if "s1_registers_mw" in row:
                    point["power, S1 registers"] = float(row["s1_registers_mw"])
                    point["power, S1 fan-out to the token output"] = float(row["s1_fanout_to_ports_mw"])
                    if "s1_fanout_to_head_read_mw" in row:
                        point["power, S1 fan-out to the completion head read"] = float(row["s1_fanout_to_head_read_mw"])
                    point["power, S1 fan-out, the rest"] = float(row["s1_fanout_rest_mw"])
                elif "part" in row:
                    point[f"power, {row['part']}, registers"] = 1e3 * float(row["registers_w"])
                    point[f"power, {row['part']}, logic"] = 1e3 * float(row["logic_w"])
                else:
                    value = float(row["dynamic_w"]) + float(row["leakage_w"])
                    point.setdefault("power, tile copy", 0.0)
                    point[f"power, class {row['class']}"] = 1e3 * value
                    point["power, tile copy"] = point.get("power, tile copy", 0.0) + 1e3 * value
    return power


# SUMMARY
def part_power(name):
    return lambda f: f[f"power, {name}, registers"] + f[f"power, {name}, logic"]


def clock_power(f):
    return sum(f[f"power, class {name}"] for name in ("clock_above_gates", "clock_between", "clock_leaf", "clock_ring"))


def per_lap(key):
    return lambda f: f[key] / f["laps"]


SUMMARY = (
    ("tile copy", "mW", lambda f: f["power, tile copy"]),
    ("token hop (ports, S1, hop, parity)", "mW", part_power("token")),
    ("core reset, its share", "mW", part_power("reset")),
    ("lanes", "mW", part_power("lanes")),
    ("completion path", "mW", part_power("completion")),
    ("banks", "mW", part_power("banks")),
    ("descriptor queue", "mW", part_power("queue")),
    ("registers and ring node", "mW", part_power("registers")),
    ("clock network", "mW", clock_power),
    ("leakage", "mW", lambda f: f["power, class leakage"]),
    ("laps per kilocycle", "", lambda f: f["laps per kilocycle"]),
    ("completions taken", "per lap", per_lap("completions taken")),
    ("heads' advance, all copies", "per lap", per_lap("sum of runs, all tiles")),
    ("runs released by this copy", "per lap", per_lap("sum of runs")),
    ("slots set", "per lap", per_lap("slots set")),
    ("slots cleared", "per lap", per_lap("slots cleared")),
    ("set slots held", "mean", lambda f: f["mean set slots in the tile"]),
    ("lane starts", "per lap", per_lap("lane starts")),
    ("lane starts with run 0", "per lap", per_lap("starts with run 0")),
    ("head-copy loads", "per lap", per_lap("head-copy loads")),
    ("head-copy bits changed", "per lap", per_lap("head-copy bit toggles")),
    ("S1 head bits changed", "per lap", per_lap("s1_head toggles")),
    ("token output head bits changed", "per lap", per_lap("tok_out_head toggles")),
    ("window mux bits of idle lanes", "per lap", per_lap("lane window mux toggles, idle lanes")),
    ("rotator output bits", "per lap", lambda f: (f["rotator output toggles, working lanes"]
                                                   + f["rotator output toggles, idle lanes"]) / f["laps"]),
    ("clear mask bits", "per lap", per_lap("clear mask toggles")),
    ("run register bits", "per lap", per_lap("run registers toggles")),
    ("S5 head bits", "per lap", per_lap("head_s5 toggles")),
    ("kept-head bits", "per lap", per_lap("kept heads, bit toggles")),
    ("toggles, token hop", "per lap", per_lap("toggles, token")),
    ("toggles, lanes", "per lap", per_lap("toggles, lanes")),
    ("toggles, completion path", "per lap", per_lap("toggles, completion")),
    ("toggles, banks", "per lap", per_lap("toggles, banks")),
    ("toggles, descriptor queue", "per lap", per_lap("toggles, queue")),
    ("toggles, registers and ring node", "per lap", per_lap("toggles, registers")),
    ("toggles, output ports", "per lap", per_lap("toggles, output ports")),
    ("toggles, clock gate outputs", "per lap", per_lap("toggles, clock gates")),
    ("duty, lanes gate", "of cycles", lambda f: f["gate duty, u_gate_lanes"]),
    ("duty, lane S2 gates", "of cycles", lambda f: f["gate duty, g_lane[].u_lane.u_gate_s2"]),
    ("duty, head-copy gates", "of cycles", lambda f: f["gate duty, g_lane[].u_lane.u_gate_head"]),
    ("duty, queue gate", "of cycles", lambda f: f["gate duty, u_gate_queue"]),
    ("duty, bank gates", "of cycles", lambda f: f["gate duty, g_bank_gate[].u_gate"]),
    ("duty, token gate", "of cycles", lambda f: f["gate duty, u_gate_token"]),
    ("duty, S1 gate", "of cycles", lambda f: f["gate duty, u_gate_s1"]),
    ("duty, root gate", "of cycles", lambda f: f["gate duty, u_gate_root"]),
)


def write_summary(path, columns):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "unit"] + list(columns))
        for label, unit, value in SUMMARY:
            row = []
            for figures in columns.values():
                try:
                    row.append(f"{value(figures):.4g}")
                except KeyError:
                    row.append("")
            writer.writerow([label, unit] + row)


def main():
    parser = argparse.ArgumentParser(description="Activity of one tile copy at several load points, side by side")
    parser.add_argument("--point", action="append", required=True, help="NAME=FOLDER with window.vcd and bench.log")
    parser.add_argument("--tile", type=int, default=0)
    parser.add_argument("--parts-tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "parts.tcl"))
    parser.add_argument("--tile-def", required=True, help="the tile DEF, for the port directions")
    parser.add_argument("--power", action="append", default=[],
                        help="a power table of the points: parts.tcl, s1_fanout.tcl or the power check's classes")
    parser.add_argument("--out", required=True, help="CSV of the figures")
    parser.add_argument("--summary", help="CSV of the main figures, for the power report")
    args = parser.parse_args()

    parts = read_parts(args.parts_tcl)
    directions = read_directions(args.tile_def)
    power = read_power(args.power, args.tile)
    points = []
    columns = collections.OrderedDict()
    for item in args.point:
        name, _, folder = item.partition("=")
        log, period = read_log(os.path.join(folder, "bench.log"))
        lap_cycles = int(log["token_lap_cycles"])
        window = Window(os.path.join(folder, "window.vcd"), list(range(8)), period)
        clusters = 2 if log["test"] == "two_tiles" else 8
        figures = measure(window, args.tile, lap_cycles, parts, directions, clusters)
        figures["token lap, cycles"] = lap_cycles
        every = [tile_runs(window, tile) for tile in range(8)]
        figures["sum of runs, all tiles"] = sum(every)
        for tile in range(8):
            figures[f"sum of runs, tile {tile}"] = every[tile]
        figures.update(power.get(name, {}))
        columns[name] = figures
        points.append(name)
        print(f"{name}: {len(window.edges)} cycles from {window.edges[0]} ps", file=sys.stderr)

    keys = []
    for figures in columns.values():
        for key in figures:
            if key not in keys:
                keys.append(key)
    units = (("power", "mW"), ("gate duty", "of cycles"), ("mean ", ""), ("cycles", ""), ("laps", ""),
             ("token lap", ""))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "unit"] + points)
        for key in keys:
            unit = next((unit for start, unit in units if key.startswith(start)), "per lap")
            per_lap = unit == "per lap"
            row = []
            for name in points:
                value = columns[name].get(key)
                if value is None:
                    row.append("")
                    continue
                if per_lap:
                    value = value / columns[name]["laps"]
                row.append(f"{value:.4g}" if isinstance(value, float) or per_lap else str(value))
            writer.writerow([key, unit] + row)
    if args.summary:
        write_summary(args.summary, columns)
    with open(args.summary or args.out) as handle:
        sys.stdout.write(handle.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
