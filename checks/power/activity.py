#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import CheckError, describe, open_text, plain_name, read_lef_pins  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
SUFFIX = re.compile(r"\$.*$")
INDEX = re.compile(r"^(.*?)((?:\[\d+\])*)$")


# RTL DUMP
class Var:
    def __init__(self, code, width, msb, lsb):
        self.code = code
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def position(self, bit):
        """Character position of a bit in a value change, most significant first."""
        if self.msb >= self.lsb:
            if not self.lsb <= bit <= self.msb:
                return None
            return self.msb - bit
        if not self.msb <= bit <= self.lsb:
            return None
        return bit - self.msb


class Scope:
    def __init__(self):
        self.children = {}
        self.vars = {}


def read_header(handle):
    root = Scope()
    stack = [root]
    timescale = None
    words = []
    for line in handle:
        words.extend(line.split())
        if not words or words[-1] != "$end":
            if words and words[0] == "$enddefinitions":
                break
            continue
        keyword = words[0]
        if keyword == "$scope":
            child = stack[-1].children.setdefault(words[2], Scope())
            stack.append(child)
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6:
                match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                if match:
                    msb = int(match.group(1))
                    lsb = int(match.group(2)) if match.group(2) else msb
            stack[-1].vars[name] = Var(code, width, msb, lsb)
        elif keyword == "$timescale":
            timescale = "".join(words[1:-1])
        elif keyword == "$enddefinitions":
            break
        words = []
    if timescale not in ("1ps", "1ns", "100fs", "10ps", "1fs"):
        raise CheckError(f"timescale {timescale} is not read")
    return root, timescale


def find_scope(root, path):
    scope = root
    for name in path.split("."):
        if name not in scope.children:
            raise CheckError(f"no scope {name} on the way to {path} in the dump")
        scope = scope.children[name]
    return scope


def find_bit(scope, reference):
    """The var and bit position of one register bit, as synthesis names it (a.b[2].c[5])."""
    parts = reference.split(".")
    while len(parts) > 1 and parts[0] in scope.children:
        scope = scope.children[parts[0]]
        parts = parts[1:]
    name = ".".join(parts)
    match = INDEX.match(name)
    base, indices = match.group(1), re.findall(r"\[(\d+)\]", match.group(2))
    candidates = []
    if not indices:
        candidates.append((base, 0, True))
    else:
        candidates.append((base + "".join(f"[{i}]" for i in indices[:-1]), int(indices[-1]), False))
        candidates.append((name, 0, True))
    for var_name, bit, scalar in candidates:
        var = scope.vars.get(var_name)
        if var is None:
            continue
        if scalar and var.width == 1:
            return var, 0
        position = var.position(bit) if not scalar else None
        if position is not None:
            return var, position
    return None


# LAYOUT
def read_level(path):
    cells = {}
    pins = []
    section = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[plain_name(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-" and "SPECIAL" not in words:
                pins.append(plain_name(words[1]))
    if not cells:
        raise CheckError(f"{path}: no components")
    return cells, pins


def map_level(level_scope, cells, pins, lef_pins):
    """Sources in the dump for every flop output, clock gate output and port of one level."""
    sources = []
    missing = []
    flops = 0
    gates = 0
    for instance, cell in sorted(cells.items()):
        if FLOP.match(cell):
            flops += 1
            cell_pins = lef_pins.get(cell, {})
            output, invert = ("QN", True) if "QN" in cell_pins else ("Q", False)
            found = find_bit(level_scope, SUFFIX.sub("", instance))
            if found is None:
                missing.append(instance)
                continue
            sources.append((f"{instance}/{output}", found[0], found[1], invert))
        elif GATE.match(cell):
            gates += 1
            scope = level_scope
            try:
                for name in instance.split("."):
                    scope = scope.children[name]
            except KeyError:
                missing.append(instance)
                continue
            var = scope.vars.get("GCLK")
            if var is None:
                missing.append(instance)
                continue
            sources.append((f"{instance}/GCLK", var, 0, False))
    ports = 0
    for pin in pins:
        found = find_bit(level_scope, pin)
        if found is None:
            missing.append(pin)
            continue
        ports += 1
        sources.append((pin, found[0], found[1], False))
    return sources, missing, {"flops": flops, "gates": gates, "ports": len(pins), "ports_found": ports}


# WINDOWED DUMP
def identifier(number):
    text = ""
    number += 1
    while number:
        number, digit = divmod(number - 1, 94)
        text += chr(33 + digit)
    return text


def write_window(vcd_path, out_path, levels, start, end, timescale):
    # One output var per netlist pin, each a single bit, named as the pin's path in its level.
    by_code = {}
    outputs = []
    for scope_path, sources in levels:
        for pin, var, position, invert in sources:
            index = len(outputs)
            outputs.append((scope_path, pin, invert))
            by_code.setdefault(var.code, []).append((position, index, var.width))

    value = ["x"] * len(outputs)
    last_written = [None] * len(outputs)

    def apply(code, text):
        for position, index, width in by_code[code]:
            if len(text) < width:
                fill = text[0] if text[0] in "xXzZ" else "0"
                text = fill * (width - len(text)) + text
            bit = text[position].lower()
            if bit == "z":
                bit = "x"
            if outputs[index][2] and bit in "01":
                bit = "1" if bit == "0" else "0"
            value[index] = bit

    with open_text(vcd_path) as handle, open(out_path, "w") as out:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        out.write(f"$timescale {timescale} $end\n")
        tree = {}
        for index, (scope_path, pin, _) in enumerate(outputs):
            tree.setdefault(scope_path, []).append(index)
        for scope_path in sorted(tree):
            names = scope_path.split("/")
            for name in names:
                out.write(f"$scope module {name} $end\n")
            for index in tree[scope_path]:
                out.write(f"$var wire 1 {identifier(index)} {outputs[index][1]} $end\n")
            for _ in names:
                out.write("$upscope $end\n")
        out.write("$enddefinitions $end\n")

        time = 0
        started = False
        changes = 0
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if not started and time >= start:
                    started = True
                    out.write(f"#{start}\n$dumpvars\n")
                    for index, bit in enumerate(value):
                        out.write(f"{bit}{identifier(index)}\n")
                        last_written[index] = bit
                    out.write("$end\n")
                if time > end:
                    break
                if started and time > start:
                    out.write(line)
                continue
            if head in "01xXzZ":
                code = line[1:].strip()
                if code in by_code:
                    apply(code, line[0])
            elif head in "bB":
                text, code = line[1:].split()
                if code in by_code:
                    apply(code, text)
            else:
                continue
            if started and code in by_code:
                for _, index, _ in by_code[code]:
                    if value[index] != last_written[index]:
                        out.write(f"{value[index]}{identifier(index)}\n")
                        last_written[index] = value[index]
                        changes += 1
        if not started or time < end:
            raise CheckError(f"the dump ends at {time} before the window {start} to {end}")
        out.write(f"#{end}\n")
    return changes


def main():
    parser = argparse.ArgumentParser(description="Cut the steady window from an RTL dump and name it as the netlist")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="bench log with the steady window")
    parser.add_argument("--window", default="steady", help="name of the window in the log's FIGURE lines")
    parser.add_argument("--dut", default="paonia_ord_power.bench.dut")
    parser.add_argument("--tile", required=True, help="placed DEF of ord_tile")
    parser.add_argument("--top", required=True, help="placed DEF of paonia_ord")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        with open_text(args.log) as handle:
            log = handle.read()
        bounds = dict(re.findall(rf"^FIGURE {re.escape(args.window)}_(start|end)_ns (\d+)$", log, flags=re.M))
        if len(bounds) != 2:
            raise CheckError(f"{args.log}: no window {args.window}")
        window = {"steady_start_ns": bounds["start"], "steady_end_ns": bounds["end"]}
        if not re.search(r"^BENCH PASS$", log, flags=re.M):
            raise CheckError(f"{args.log}: the bench did not pass")

        lef_pins = read_lef_pins(args.lef)
        with open_text(args.vcd) as handle:
            root, timescale = read_header(handle)
        scale = {"1fs": 1e-6, "100fs": 1e-4, "1ps": 1e-3, "10ps": 1e-2, "1ns": 1.0}[timescale]
        start = round(int(window["steady_start_ns"]) / scale)
        end = round(int(window["steady_end_ns"]) / scale)

        dut = find_scope(root, args.dut)
        dut_path = args.dut.replace(".", "/")
        levels = []
        summary = {"window": args.window, "window_ns": [int(window["steady_start_ns"]), int(window["steady_end_ns"])],
                   "levels": {},
                   "inputs": [describe(path) for path in (args.log, args.tile, args.top)]}
        tile_cells, tile_pins = read_level(args.tile)
        for tile in range(args.tiles):
            name = f"u_tile{tile}"
            if name not in dut.children:
                raise CheckError(f"no scope {name} under {args.dut}")
            sources, missing, counts = map_level(dut.children[name], tile_cells, tile_pins, lef_pins)
            levels.append((f"{dut_path}/{name}", sources))
            summary["levels"][name] = dict(counts, mapped=len(sources), missing=len(missing), examples=missing[:5])
        top_cells, top_pins = read_level(args.top)
        sources, missing, counts = map_level(dut, top_cells, top_pins, lef_pins)
        levels.append((dut_path, sources))
        summary["levels"]["top"] = dict(counts, mapped=len(sources), missing=len(missing), examples=missing[:5])

        changes = write_window(args.vcd, args.out, levels, start, end, timescale)
        summary["changes"] = changes
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2

    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    for line in summary["inputs"]:
        print(f"  input: {line}")
    print(f"window {args.window} {summary['window_ns'][0]} to {summary['window_ns'][1]} ns, {changes} changes written to {args.out}")
    for name, counts in summary["levels"].items():
        print(f"  {name}: {counts['flops']} flops, {counts['gates']} clock gates, {counts['ports']} ports;"
              f" {counts['mapped']} pins mapped, {counts['missing']} not found {counts['examples']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
