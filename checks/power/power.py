#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys

MAX_IDLE = 0.15
MAX_TWO_TILES = 0.40
POINTS = ("workload", "workload_apart", "idle", "idle_after_traffic", "two_tiles")
FULL_LOAD_POINTS = ("workload", "workload_apart")
IDLE_POINTS = ("idle", "idle_after_traffic")
CLASSES = (
    ("clock_trunk", "clock trunk, port to tile pins"),
    ("clock_above_gates", "clock tree above the first gates"),
    ("clock_between", "clock gates and tree between gates"),
    ("clock_leaf", "leaf clock gates and their trees"),
    ("clock_ring", "clk_ring network"),
    ("register", "registers"),
    ("logic", "combinational logic"),
    ("leakage", "leakage"),
)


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


def read_parts(paths):
    parts = {}
    for row in read_rows(paths):
        key = (row["level"], row["point"], row["scope"])
        value = number(row, "dynamic_w") + number(row, "leakage_w")
        parts.setdefault(key, {})[row["class"]] = value
    return parts


def breakdown(parts, points, busy_tile, idle_tile):
    """Table of the top's own power and of single tile copies by class, in mW and as a share of full load."""
    full = points["workload"]["total"]
    columns = []
    for point in POINTS:
        columns.append((f"top {point}", ("paonia_ord", point, None)))
    columns.append(("tile workload", ("ord_tile", "workload", busy_tile)))
    columns.append(("tile workload_apart", ("ord_tile", "workload_apart", busy_tile)))
    columns.append(("tile idle", ("ord_tile", "idle", busy_tile)))
    columns.append(("tile idle after traffic", ("ord_tile", "idle_after_traffic", busy_tile)))
    columns.append(("busy tile two_tiles", ("ord_tile", "two_tiles", busy_tile)))
    columns.append(("idle tile two_tiles", ("ord_tile", "two_tiles", idle_tile)))
    found = []
    for title, (level, point, tile) in columns:
        match = [value for (row_level, row_point, scope), value in parts.items()
                 if row_level == level and row_point == point and (tile is None or scope.endswith(f"/u_tile{tile}"))]
        if len(match) != 1:
            raise TableError(f"breakdown: {len(match)} rows for {title}, 1 needed")
        for name, _ in CLASSES:
            if name not in match[0]:
                raise TableError(f"breakdown: no {name} row for {title}")
        found.append((title, match[0]))
    lines = [f"{'class':<40}" + "".join(f" {title:>24}" for title, _ in found)]
    for name, text in CLASSES + (("total", "total"),):
        cells = []
        for _, values in found:
            value = sum(values.values()) if name == "total" else values[name]
            cells.append(f"{1e3 * value:>9.3f} {100 * value / full:>5.2f} % ")
        lines.append(f"{text:<40}" + "".join(f" {cell:>24}" for cell in cells))
    lines.append("")
    lines.append(f"mW and share of the block's full-load power ({1e3 * full:.3f} mW); tile {busy_tile} is busy"
                 f" at two_tiles and tile {idle_tile} idle.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of the block at its load points")
    parser.add_argument("--table", nargs="+", required=True, help="rows from the power script")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--mapping", nargs="*", default=[], help="mapping summaries of the dumps, POINT=FILE")
    parser.add_argument("--report", help="results table to write")
    parser.add_argument("--run", default="")
    parser.add_argument("--parts", nargs="*", default=[], help="power by class of cell from the power script")
    parser.add_argument("--busy-tile", type=int, default=0)
    parser.add_argument("--idle-tile", type=int, default=7)
    args = parser.parse_args()

    print(f"power at the load points: {args.run}")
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
    missing = [point for point in POINTS if args.mapping and point not in windows]
    if missing:
        print(f"FAIL: no mapping summary for {', '.join(missing)}")
        return 2

    full = points["workload"]["total"]
    lines = [
        f"{'point':<18} {'window (ns)':>14} {'top own (mW)':>13} {'8 tiles (mW)':>13} {'tile min-max (mW)':>18}"
        f" {'total (mW)':>11} {'of workload':>12} {'pins annotated':>15}",
    ]
    for point in POINTS:
        values = points[point]
        window = "-".join(str(edge) for edge in windows.get(point, [])) or "-"
        lines.append(
            f"{point:<18} {window:>14} {1e3 * values['top']:>13.3f} {1e3 * values['tiles']:>13.3f}"
            f" {1e3 * values['tile_min']:>8.3f}-{1e3 * values['tile_max']:<9.3f}"
            f" {1e3 * values['total']:>11.3f} {100 * values['total'] / full:>11.1f}%"
            f" {values['annotated']:>15}")
    lines.append("")
    lines.append("Standard-cell power at TT from the DEFs read, with the routed SPEF of each level. The dump of the RTL")
    lines.append("annotates flop outputs, clock-gate outputs and ports only, and the rest is propagated.")
    lines.append(f"Pins left to propagation at the workload: {points['workload']['unannotated']}.")
    lines.append("Every ratio is taken to the workload from reset, the lower of the two full-load draws.")
    if args.parts:
        try:
            lines.append("")
            lines.extend(breakdown(read_parts(args.parts), points, args.busy_tile, args.idle_tile))
        except TableError as error:
            print(f"FAIL: {error}")
            return 2
    print()
    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"table written to {args.report}")

    # The target holds whatever traffic came before, so the higher idle point is judged.
    idle_points = {point: points[point]["total"] / full for point in IDLE_POINTS}
    idle_point = max(IDLE_POINTS, key=lambda point: idle_points[point])
    idle = idle_points[idle_point]
    two_tiles = points["two_tiles"]["total"] / full
    print()
    for point in FULL_LOAD_POINTS:
        print(f"FIGURE power_{point}_mw {1e3 * points[point]['total']:.3f}")
        print(f"FIGURE power_{point}_tile_min_mw {1e3 * points[point]['tile_min']:.3f}")
        print(f"FIGURE power_{point}_tile_max_mw {1e3 * points[point]['tile_max']:.3f}")
    print(f"FIGURE power_workload_apart_pct_of_workload {100 * points['workload_apart']['total'] / full:.1f}")
    print(f"FIGURE power_idle_after_reset_pct_of_workload {100 * idle_points['idle']:.1f}")
    print(f"FIGURE power_idle_after_traffic_pct_of_workload {100 * idle_points['idle_after_traffic']:.1f}")
    print(f"FIGURE power_idle_pct_of_workload {100 * idle:.1f}")
    print(f"FIGURE power_two_tiles_pct_of_workload {100 * two_tiles:.1f}")
    if points["workload_apart"]["total"] < full:
        print("note: the workload from heads apart drew less than the workload from reset, so the ratios are not"
              " taken to the lower full load")
    status = 0
    if idle > MAX_IDLE:
        print(f"FAIL: idle power is {100 * idle:.1f}% of full load at {idle_point}, at most {100 * MAX_IDLE:.0f}%"
              f" allowed")
        status = 1
    if two_tiles > MAX_TWO_TILES:
        print(f"FAIL: two-tile power is {100 * two_tiles:.1f}% of full load, at most {100 * MAX_TWO_TILES:.0f}% allowed")
        status = 1
    if status == 0:
        print(f"PASS: idle {100 * idle:.1f}% at {idle_point} (at most {100 * MAX_IDLE:.0f}%), two tiles {100 * two_tiles:.1f}%"
              f" (at most {100 * MAX_TWO_TILES:.0f}%) of full load")
    return status


if __name__ == "__main__":
    sys.exit(main())
