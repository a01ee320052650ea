#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import CheckError, describe  # noqa: E402

LOAD_MARGIN = 1.25
MAX_RAIL_PCT = 3.0
BUDGET_PCT = {"ord_tile": 0.6, "paonia_ord": 1.8}
RAILS = ("VDD", "VSS")
MEASURED_POINT = "workload"
FULL_LOAD_POINTS = ("workload", "workload_apart")
COLUMNS = ["level", "rail", "measured_pct", "measured_mv", "window_factor", "full_load_factor", "place"]
DROP_ITEM = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+)$")
SOLVER_DROP = re.compile(r"^Worstcase IR drop\s*: ([0-9.eE+-]+) V$", re.M)


def figure(report, name, path):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path}: no figure {name}")


# SIGN-OFF RESULTS
def read_report(level, folder):
    path = os.path.join(folder, "report.json")
    print(f"  {level}: {describe(path)}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if report.get("top") != level:
        raise CheckError(f"{path} is a run of {report.get('top')}, not of {level}")
    changed = []
    for source, digest in (report.get("inputs") or {}).items():
        if source.startswith("build/") and source.endswith(".def") and os.path.exists(source):
            with open(source, "rb") as handle:
                if hashlib.sha256(handle.read()).hexdigest() != digest:
                    changed.append(source)
    if changed:
        print(f"  note: {', '.join(changed)} changed since the {level} run")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status not in ("pass", "fail"):
            raise CheckError(f"{path}: the {name} check did not measure (status {status})")
    return report, path


def read_drops(level, folder, report, path):
    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_ITEM.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: cannot read the item {name}: {item.get('text')}")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), match.group(3))

    # The solver's own log must agree with the report, to three digits.
    for rail in RAILS:
        if rail not in drops:
            raise CheckError(f"{path}: no drop for {rail}")
        log = os.path.join(folder, "ir", f"{rail}.log")
        print(f"  {level} {rail}: {describe(log)}")
        with open(log) as handle:
            found = SOLVER_DROP.findall(handle.read())
        if len(found) != 1:
            raise CheckError(f"{log}: {len(found)} worst-case drops, one expected")
        solver_mv = 1000 * float(found[0])
        if abs(solver_mv - drops[rail][1]) > 0.006 * drops[rail][1] + 0.001:
            raise CheckError(f"{log} gives {solver_mv:.3f} mV and {path} {drops[rail][1]:.3f} mV for {rail}")
    return drops


def window_factor(level, report, path, copy_factor):
    start = figure(report, "bench_steady_start_ns", path)
    end = figure(report, "bench_steady_end_ns", path)
    run = figure(report, "workload_ns", path)
    if not 0 <= start < end:
        raise CheckError(f"{path}: steady window {start:.0f}-{end:.0f} ns")
    window = max(1.0, run / (end - start))
    for item in report["checks"]["power"].get("items", []):
        if item.get("name") == "total":
            print(f"  {level} power: {item.get('text')}")
    print(f"  {level}: power averaged over {run:.0f} ns, steady window {start:.0f}-{end:.0f} ns, "
          f"window factor {window:.3f}, copy factor {copy_factor:.3f}")
    return window


# FULL LOAD
def copy_factor(tables, top_table, design):
    """Worst tile copy's power at the chosen full-load point over the workload power of the copy that the
    tile's sign-off measures, and the point chosen."""
    for path in tables + [top_table]:
        print(f"  power table: {describe(path)}")
    print(f"  tile design: {describe(design)}")
    tiles = {point: {} for point in FULL_LOAD_POINTS}
    top = {}
    try:
        with open(design) as handle:
            copy = json.load(handle)["bench"]["instance"].split(".")[-1]
        for path in tables + [top_table]:
            with open(path, newline="") as handle:
                for row in csv.DictReader(handle):
                    if row["point"] not in FULL_LOAD_POINTS:
                        continue
                    if row["level"] == "ord_tile":
                        tiles[row["point"]][row["scope"].split("/")[-1]] = float(row["total_w"])
                    elif row["level"] == "paonia_ord":
                        top[row["point"]] = float(row["total_w"]) - float(row["macro_w"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the full-load power from {', '.join(tables + [top_table])} and {design}: {error}")
    copies = sorted(tiles[MEASURED_POINT])
    for point in FULL_LOAD_POINTS:
        if not tiles[point]:
            raise CheckError(f"no tile rows for {point}")
        if sorted(tiles[point]) != copies:
            raise CheckError(f"the tile copies at {point} are not those at {MEASURED_POINT}")
        if point not in top:
            raise CheckError(f"{top_table}: no top row for {point}")
    if copy not in tiles[MEASURED_POINT]:
        raise CheckError(f"no {MEASURED_POINT} row for {copy}")

    block = {point: top[point] + sum(tiles[point].values()) for point in FULL_LOAD_POINTS}
    for point in FULL_LOAD_POINTS:
        worst = max(tiles[point], key=tiles[point].get)
        print(f"  {point}: block {1000 * block[point]:.3f} mW, worst copy {worst} ({1000 * tiles[point][worst]:.3f} mW)")
    # Both levels take the point with the higher block total, because their drops add on one rail.
    point = max(FULL_LOAD_POINTS, key=block.get)
    worst = max(tiles[point], key=tiles[point].get)
    print(f"  full load from {point}: sign-off measures {copy} ({1000 * tiles[MEASURED_POINT][copy]:.3f} mW at "
          f"{MEASURED_POINT}), worst copy {worst} ({1000 * tiles[point][worst]:.3f} mW at {point})")
    return tiles[point][worst] / tiles[MEASURED_POINT][copy], point


def read_signoff(tile_dir, top_dir, factor):
    """Rows of the levels that could be read, and what stopped the others."""
    rows = []
    errors = []
    for level, folder in (("ord_tile", tile_dir), ("paonia_ord", top_dir)):
        try:
            report, path = read_report(level, folder)
            drops = read_drops(level, folder, report, path)
            window = window_factor(level, report, path, factor)
        except CheckError as error:
            errors.append(str(error))
            continue
        for rail in RAILS:
            pct, mv, place = drops[rail]
            rows.append({"level": level, "rail": rail, "measured_pct": pct, "measured_mv": mv,
                         "window_factor": window, "full_load_factor": window * factor, "place": place})
    return rows, errors


def read_table(path, factor):
    """The drop table as written, or scaled again by the copy factor from the window factor."""
    print(f"  table: {describe(path)}")
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        for row in rows:
            if factor is None:
                row["full_load_factor"] = float(row["full_load_factor"])
            else:
                row["window_factor"] = float(row["window_factor"])
                row["full_load_factor"] = row["window_factor"] * factor
            for name in ("measured_pct", "measured_mv"):
                row[name] = float(row[name])
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if sorted((row["level"], row["rail"]) for row in rows) != sorted(
            (level, rail) for level in BUDGET_PCT for rail in RAILS):
        raise CheckError(f"{path}: one row is needed for each level and rail")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels at 1.25 times full-load power")
    parser.add_argument("--run", default="")
    parser.add_argument("--tile", help="sign-off output folder of ord_tile")
    parser.add_argument("--top", help="sign-off output folder of paonia_ord")
    parser.add_argument("--copies", nargs="+", help="power tables of the tile copies at both full-load points")
    parser.add_argument("--top-power", help="power table of the top at both full-load points")
    parser.add_argument("--design", help="design file of ord_tile, which names the copy that its bench measures")
    parser.add_argument("--table", help="drop table instead of the sign-off folders, scaled again when --copies is given")
    parser.add_argument("--write", help="where to write the drop table")
    args = parser.parse_args()

    print(f"IR drop at {LOAD_MARGIN} times full-load power: {args.run}")
    errors = []
    point = None
    try:
        scaled = args.copies or args.top_power or args.design
        if scaled and not (args.copies and args.top_power and args.design):
            raise CheckError("give --copies, --top-power and --design together")
        factor = None
        if scaled:
            factor, point = copy_factor(args.copies, args.top_power, args.design)
        if args.table:
            rows = read_table(args.table, factor)
        elif args.tile and args.top and scaled:
            rows, errors = read_signoff(args.tile, args.top, factor)
        else:
            raise CheckError("give --table, or --tile, --top, --copies, --top-power and --design")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2

    if args.write and not errors:
        with open(args.write, "w", newline="") as handle:
            writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        print(f"  drop table written to {args.write}")

    # LEVELS
    print()
    print(f"{'level':<11} {'rail':<5} {'measured':>9} {'(mV)':>6} {'factor':>7} {'full load':>10} {'budget':>7}  worst place")
    sums = {rail: 0.0 for rail in RAILS}
    misses = []
    for row in rows:
        full = row["measured_pct"] * row["full_load_factor"]
        budget = BUDGET_PCT[row["level"]]
        sums[row["rail"]] += full
        row["full_pct"] = full
        print(f"{row['level']:<11} {row['rail']:<5} {row['measured_pct']:>8.3f}% {row['measured_mv']:>6.2f} "
              f"{row['full_load_factor']:>7.3f} {full:>9.3f}% {budget:>6.1f}%  {row['place']}")
        if full > budget:
            misses.append(f"{row['level']} {row['rail']} drops {full:.3f}% at full load, at most {budget}% allowed")
    print("Drops in % of the supply. The factor takes the sign-off run's power to the full-load power of the worst "
          "tile copy, and is an upper bound (no draw outside the steady window).")
    if point:
        print(f"Full load is the point {point}, the higher block total of {', '.join(FULL_LOAD_POINTS)}.")
    if errors:
        print()
        for row in rows:
            print(f"FIGURE ir_drop_{row['level']}_{row['rail']}_full_load_pct {row['full_pct']:.3f}")
        for error in errors:
            print(f"FAIL: {error}")
        return 2

    # RAILS
    print()
    print(f"{'rail':<5} {'full load':>10} {'at 1.25x':>9} {'limit':>7}")
    for rail in RAILS:
        spec = LOAD_MARGIN * sums[rail]
        print(f"{rail:<5} {sums[rail]:>9.3f}% {spec:>8.3f}% {MAX_RAIL_PCT:>6.1f}%")
        if spec > MAX_RAIL_PCT:
            misses.append(f"{rail} drops {spec:.3f}% at {LOAD_MARGIN} times full load, at most {MAX_RAIL_PCT}% allowed")
    print("Tile and top drops add, because the tile's rails hang from the top's grid.")

    print()
    for row in rows:
        print(f"FIGURE ir_drop_{row['level']}_{row['rail']}_full_load_pct {row['full_pct']:.3f}")
    for rail in RAILS:
        print(f"FIGURE ir_drop_{rail}_at_125_pct {LOAD_MARGIN * sums[rail]:.3f}")
    if misses:
        for miss in misses:
            print(f"FAIL: {miss}")
        return 1
    print(f"PASS: tile within {BUDGET_PCT['ord_tile']}% and top within {BUDGET_PCT['paonia_ord']}% on each rail "
          f"at full load, and their sum within {MAX_RAIL_PCT}% at {LOAD_MARGIN} times full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
