#!/usr/bin/env python3
import argparse
import os
import re

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

# A bump pad is about 16 um across, so each bump feeds its strap at points
# 2 um apart over 14 um of its length.
PAD_REACH_UM = 7.0
POINT_STEP_UM = 2.0


def bump_pitch():
    for line in open(os.path.join(FLOW_DIR, "paonia_ord", "settings.tcl")):
        match = re.match(r"\s*set bump_pitch (\S+)", line)
        if match:
            return float(match.group(1))
    raise SystemExit("bump_pitch is not set in flow/paonia_ord/settings.tcl")


def read_straps(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    straps = {}
    special = re.search(r"^SPECIALNETS.*?;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for block in re.split(r";\s*\n", special):
        net = re.match(r"\s*- (\S+)", block)
        if not net:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 == x1:
                straps.setdefault(net.group(1), []).append((int(x0), int(y0), int(y1), int(width)))
    return dbu, straps


def main():
    parser = argparse.ArgumentParser(description="Writes the bumps of the top as feed points on its M9 straps.")
    parser.add_argument("grid_def", help="the top's DEF with its power grid")
    parser.add_argument("output")
    args = parser.parse_args()

    dbu, straps = read_straps(args.grid_def)
    pitch = round(bump_pitch() * dbu)

    # Each M9 pair of a VDD and a VSS strap marks a bump column. Rows are
    # centred on the straps' length, as many as fit with an M8 pair as wide
    # as the M9 pairs, as the power grid script places them.
    columns = []
    for vdd_x in sorted({s[0] for s in straps["VDD"]}):
        vss_x = min((s[0] for s in straps["VSS"]), key=lambda x: abs(x - vdd_x))
        columns.append((vdd_x + vss_x) // 2)
    span = abs(vdd_x - vss_x) + straps["VDD"][0][3]
    low = min(s[1] for s in straps["VDD"])
    high = max(s[2] for s in straps["VDD"])
    count = (high - low - span) // pitch + 1
    first_row = (low + high - (count - 1) * pitch) // 2
    rows = [first_row + row * pitch for row in range(count)]

    # VDD and VSS bumps alternate along both axes.
    points = {"VDD": [], "VSS": []}
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            near = [s for s in straps[net] if s[1] <= y <= s[2]]
            if not near:
                raise SystemExit("no %s strap on M9 under the bump at %.3f, %.3f um" % (net, x / dbu, y / dbu))
            strap_x, bottom, top, _ = min(near, key=lambda s: abs(s[0] - x))
            if abs(strap_x - x) > PAD_REACH_UM * dbu:
                raise SystemExit("the %s strap at %.3f um lies outside the bump at %.3f um" % (net, strap_x / dbu, x / dbu))
            steps = int(PAD_REACH_UM // POINT_STEP_UM)
            for step in range(-steps, steps + 1):
                point_y = y + round(step * POINT_STEP_UM * dbu)
                if bottom <= point_y <= top:
                    points[net].append((strap_x / dbu, point_y / dbu))

    with open(args.output, "w") as file:
        file.write("# Written by flow/power_sources.py from the top's power grid: %d x %d bumps at %.0f um.\n"
                   % (len(columns), len(rows), pitch / dbu))
        file.write("[power.sources]\n")
        for net in ("VDD", "VSS"):
            file.write("%s = [\n" % net)
            for x, y in points[net]:
                file.write('  ["M9", %.3f, %.3f],\n' % (x, y))
            file.write("]\n")
    print("%s: %d VDD and %d VSS feed points" % (args.output, len(points["VDD"]), len(points["VSS"])))


if __name__ == "__main__":
    main()
