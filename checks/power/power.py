#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys

MAX_IDLE = 0.15
MAX_TWO_TILES = 0.40
POINTS = ("workload", "idle", "two_tiles")


class TableError(Exception):
    pass


def read_rows(paths):
    rows = []
    for path in paths:
        try:
            with open(path, newline="") as handle:
                rows.extend(csv.DictReader(handle))
        except OSError as error:
            raise TableError(f"cannot read {path}: {error.strerror}")
    return rows


def number(row, key):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise TableError(f"row {row.get('level')} {row.get('point')} {row.get('scope')}: no number in {key}")


def totals(rows, tiles):
    points = {}
    for point in POINTS:
        tile_rows = [row for row in rows if row["point"] == point and row["level"] == "ord_tile"]
        top_rows = [row for row in rows if row["point"] == point and row["level"] == "paonia_ord"]
        scopes = {row["scope"] for row in tile_rows}
        if len(tile_rows) != tiles or len(scopes) != tiles:
            raise TableError(f"{point}: {len(tile_rows)} tile rows over {len(scopes)} scopes, {tiles} needed")
        if len(top_rows) != 1:
            raise TableError(f"{point}: {len(top_rows)} top rows, 1 needed")
        for row in tile_rows + top_rows:
            if int(number(row, "annotated_pins")) == 0:
                raise TableError(f"{point} {row['scope']}: no pin annotated from the dump")
        top = top_rows[0]
        top_own = number(top, "total_w") - number(top, "macro_w")
        tile_powers = [number(row, "total_w") for row in tile_rows]
        points[point] = {
            "tiles": sum(tile_powers),
            "tile_max": max(tile_powers),
            "tile_min": min(tile_powers),
            "top": top_own,
            "total": top_own + sum(tile_powers),
            "annotated": sum(int(number(row, "annotated_pins")) for row in tile_rows + top_rows),
            "unannotated": sum(int(number(row, "unannotated_pins")) for row in tile_rows + top_rows),
        }
    return points


def main():
    parser = argparse.ArgumentParser(description="Power of the block at the three load points")
    parser.add_argument("--table", nargs="+", required=True, help="rows from the power script")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--mapping", nargs="*", default=[], help="mapping summaries of the dumps, POINT=FILE")
    parser.add_argument("--report", help="results table to write")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    print(f"power at three load points: {args.run}")
    for path in args.table:
        print(f"  table: {path}")
    try:
        points = totals(read_rows(args.table), args.tiles)
        if points["workload"]["total"] <= 0:
            raise TableError("the workload draws no power")
    except TableError as error:
        print(f"FAIL: {error}")
        return 2

    windows = {}
    for item in args.mapping:
        point, _, path = item.partition("=")
        try:
            with open(path) as handle:
                mapping = json.load(handle)
            windows[point] = mapping["window_ns"]
            for line in mapping["inputs"]:
                print(f"  {point}: {line}")
        except (OSError, KeyError, ValueError):
            print(f"FAIL: cannot read the window from {path}")
            return 2

    full = points["workload"]["total"]
    lines = [
        f"{'point':<10} {'window (ns)':>14} {'top own (mW)':>13} {'8 tiles (mW)':>13} {'tile min-max (mW)':>18}"
        f" {'total (mW)':>11} {'of workload':>12} {'pins annotated':>15}",
    ]
    for point in POINTS:
        values = points[point]
        window = "-".join(str(edge) for edge in windows.get(point, [])) or "-"
        lines.append(
            f"{point:<10} {window:>14} {1e3 * values['top']:>13.3f} {1e3 * values['tiles']:>13.3f}"
            f" {1e3 * values['tile_min']:>8.3f}-{1e3 * values['tile_max']:<9.3f}"
            f" {1e3 * values['total']:>11.3f} {100 * values['total'] / full:>11.1f}%"
            f" {values['annotated']:>15}")
    lines.append("")
    lines.append("Standard-cell power at TT from the DEFs read, with placement parasitics. The dump of the RTL")
    lines.append("annotates flop outputs, clock-gate outputs and ports only, and the rest is propagated.")
    lines.append(f"Pins left to propagation at the workload: {points['workload']['unannotated']}.")
    print()
    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"table written to {args.report}")

    idle = points["idle"]["total"] / full
    two_tiles = points["two_tiles"]["total"] / full
    print()
    print(f"FIGURE power_idle_pct_of_workload {100 * idle:.1f}")
    print(f"FIGURE power_two_tiles_pct_of_workload {100 * two_tiles:.1f}")
    status = 0
    if idle > MAX_IDLE:
        print(f"FAIL: idle power is {100 * idle:.1f}% of full load, at most {100 * MAX_IDLE:.0f}% allowed")
        status = 1
    if two_tiles > MAX_TWO_TILES:
        print(f"FAIL: two-tile power is {100 * two_tiles:.1f}% of full load, at most {100 * MAX_TWO_TILES:.0f}% allowed")
        status = 1
    if status == 0:
        print(f"PASS: idle {100 * idle:.1f}% (at most {100 * MAX_IDLE:.0f}%), two tiles {100 * two_tiles:.1f}%"
              f" (at most {100 * MAX_TWO_TILES:.0f}%) of full load")
    return status


if __name__ == "__main__":
    sys.exit(main())
