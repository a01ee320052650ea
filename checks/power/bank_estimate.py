#!/usr/bin/env python3
import argparse
import csv
import sys

# Copies of each kind at each point, and the copy whose figures stand for them
POINTS = {
    "idle_after_traffic": (("idle", 8, 0),),
    "two_tiles": (("busy", 2, 0), ("idle", 6, 7)),
    "workload": (("busy", 4, 0), ("busy", 4, 7)),
}


def read_figures(path):
    with open(path) as handle:
        rows = list(csv.reader(handle))
    points = rows[0][2:]
    figures = {}
    for row in rows[1:]:
        for point, text in zip(points, row[2:]):
            if text:
                figures[(row[0], point)] = float(text)
    return figures


def read_s1(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            tile = int(row["scope"].rsplit("u_tile", 1)[1])
            power[(row["point"], tile)] = {key: float(value) for key, value in row.items()
                                           if key.endswith("_mw")}
    return power


def main():
    parser = argparse.ArgumentParser(description="Saving of two candidate changes, scaled from measured activity")
    parser.add_argument("--tile0", required=True, help="busy_compare.py figures of copy 0")
    parser.add_argument("--tile7", required=True, help="busy_compare.py figures of copy 7")
    parser.add_argument("--s1", required=True, help="s1_fanout.tcl table with the idle point")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = {0: read_figures(args.tile0), 7: read_figures(args.tile7)}
    s1 = read_s1(args.s1)

    # S1 banked by beat, S1 kept for the output
    # The fan-out that moves to the banks scales with the bits the banks would change. The
    # banks' clock pins take S1's clock-only power (same loads a lap), their data part scales
    # like the fan-out, and their D pins follow the port like the lanes' 104 head-copy flops,
    # which are not clocked after traffic.
    d_pins = 4 * (figures[0][("power, lanes, registers", "idle_after_traffic")])
    rows = []
    for point, kinds in POINTS.items():
        block = 0.0
        for kind, copies, tile in kinds:
            measured = s1[(point, tile)]
            clock = s1[("idle", tile)]["s1_registers_mw"]
            changed = figures[tile][("S1 head bits changed at loads", point)]
            banked = figures[tile][("same, with one bank a beat", point)]
            share = banked / changed if changed else 0.0
            saving = (measured["s1_fanout_rest_mw"] * (1 - share) - clock
                      - (measured["s1_registers_mw"] - clock) * share - d_pins)
            block += copies * saving
            rows.append(["S1 banked by beat", point, f"{kind} copy (as copy {tile})", copies,
                         f"{measured['s1_fanout_rest_mw']:.4f}", f"{share:.3f}", f"{clock:.4f}",
                         f"{d_pins:.4f}", f"{saving:.4f}"])
        rows.append(["S1 banked by beat", point, "block", 8, "", "", "", "", f"{block:.4f}"])

    # Lanes start only on a set head slot
    # The lanes' register and logic power of a busy copy is cut by the run-0 hops' share of the
    # S2 to S5 register toggles. The head copies and rotators stay, so this is an upper bound.
    for point in ("idle_after_traffic", "two_tiles"):
        block = 0.0
        for kind, copies, tile in POINTS[point]:
            toggles_zero = figures[tile].get(("S2 to S5 register toggles, hops with run 0", point), 0.0)
            toggles_run = figures[tile].get(("S2 to S5 register toggles, hops with run > 0", point), 0.0)
            total = toggles_zero + toggles_run
            share = toggles_zero / total if total else 0.0
            lanes = (figures[tile].get(("power, lanes, registers", point), 0.0)
                     + figures[tile].get(("power, lanes, logic", point), 0.0))
            saving = share * lanes
            block += copies * saving
            rows.append(["lanes start on the head slot", point, f"{kind} copy (as copy {tile})", copies,
                         f"{lanes:.4f}", f"{share:.3f}", "", "", f"{saving:.4f}"])
        rows.append(["lanes start on the head slot", point, "block", 8, "", "", "", "", f"{block:.4f}"])

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["change", "point", "copies", "count", "power_scaled_mw", "share", "bank_clock_mw",
                         "bank_d_pins_mw", "saving_mw"])
        writer.writerows(rows)
    with open(args.out) as handle:
        sys.stdout.write(handle.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
