#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import CheckError, describe, read_design, read_lef_pins  # noqa: E402

MIN_GATED = 0.90
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
GATE = re.compile(r"^ICG")


def count_level(design, lef_pins):
    drivers = {}
    pin_nets = {}
    unknown = set()
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance is None:
                continue
            cell = design.cells.get(instance)
            if cell is None:
                raise CheckError(f"{design.path}: net {net} names unknown instance {instance}")
            directions = lef_pins.get(cell)
            if directions is None:
                unknown.add(cell)
                continue
            pin_nets[(instance, pin)] = net
            if directions.get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)

    flops = [name for name, cell in design.cells.items() if FLOP.match(cell)]
    if unknown & {design.cells[name] for name in flops}:
        raise CheckError(f"{design.path}: flop cells missing from the LEF: {sorted(unknown)}")
    gated = 0
    ungated = {}
    for flop in flops:
        net = pin_nets.get((flop, "CLK"))
        if net is None:
            raise CheckError(f"{design.path}: flop {flop} has no clock net")
        source = "undriven"
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                source = f"port {net}" if net in design.nets else "undriven"
                break
            instance, pin = driver
            cell = design.cells[instance]
            if GATE.match(cell) and pin == "GCLK":
                source = "gate"
                break
            if BUFFER.match(cell):
                net = pin_nets.get((instance, "A"))
                continue
            source = f"{cell} {instance}"
            break
        if source == "gate":
            gated += 1
        else:
            key = re.sub(r"\[\d+\]", "[]", source)
            ungated[key] = ungated.get(key, 0) + 1
    return len(flops), gated, ungated


def main():
    parser = argparse.ArgumentParser(description="Share of flops clocked through a clock gate")
    parser.add_argument("--tile", required=True, help="netlist or DEF of ord_tile")
    parser.add_argument("--top", required=True, help="netlist or DEF of paonia_ord")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", default="", help="name of the run, for the output")
    args = parser.parse_args()

    print(f"gated flops: {args.run}")
    try:
        lef_pins = read_lef_pins(args.lef)
        rows = []
        for level, path, copies in (("ord_tile", args.tile, args.tiles), ("paonia_ord", args.top, 1)):
            print(f"  {level}: {describe(path)}")
            design = read_design(path, level)
            flops, gated, ungated = count_level(design, lef_pins)
            if flops == 0:
                raise CheckError(f"{path}: no flops found")
            rows.append((level, copies, flops, gated, ungated))
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2

    print()
    print(f"{'level':<24} {'copies':>6} {'flops':>8} {'gated':>8} {'share':>8}")
    total_flops = 0
    total_gated = 0
    worst = 1.0
    for level, copies, flops, gated, ungated in rows:
        share = gated / flops
        worst = min(worst, share)
        total_flops += copies * flops
        total_gated += copies * gated
        print(f"{level:<24} {copies:>6} {flops:>8} {gated:>8} {100 * share:>7.1f}%")
    whole = total_gated / total_flops
    print(f"{'block':<24} {'':>6} {total_flops:>8} {total_gated:>8} {100 * whole:>7.1f}%")
    print()
    for level, _, _, _, ungated in rows:
        for source, count in sorted(ungated.items(), key=lambda item: -item[1])[:8]:
            print(f"  {level}: {count} flops clocked from {source}")
    print()
    print(f"FIGURE gated_flops_pct {100 * whole:.1f}")
    print(f"FIGURE gated_flops_worst_level_pct {100 * worst:.1f}")
    if worst < MIN_GATED:
        print(f"FAIL: a level has {100 * worst:.1f}% of its flops gated, {100 * MIN_GATED:.0f}% required")
        return 1
    print(f"PASS: at least {100 * MIN_GATED:.0f}% of flops gated at every level and in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
