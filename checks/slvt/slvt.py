#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import CheckError, describe, read_design  # noqa: E402

MAX_SLVT = 0.28
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Taps, fillers and decaps carry no logic, and counting them would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count_level(design):
    cells = 0
    slvt = 0
    by_cell = {}
    for cell in design.cells.values():
        match = KIT_CELL.search(cell)
        if not match or PHYSICAL.match(cell):
            continue
        cells += 1
        if match.group(1) == "SL":
            slvt += 1
            by_cell[cell] = by_cell.get(cell, 0) + 1
    return cells, slvt, by_cell


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells")
    parser.add_argument("--tile", required=True, help="DEF or netlist of ord_tile")
    parser.add_argument("--top", required=True, help="DEF or netlist of paonia_ord")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    print(f"SLVT share: {args.run}")
    try:
        rows = []
        for level, path, copies in (("ord_tile", args.tile, args.tiles), ("paonia_ord", args.top, 1)):
            print(f"  {level}: {describe(path)}")
            design = read_design(path, level, with_nets=False)
            cells, slvt, by_cell = count_level(design)
            if cells == 0:
                raise CheckError(f"{path}: no cells of the kit found")
            rows.append((level, copies, cells, slvt, by_cell))
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2

    print()
    print(f"{'level':<24} {'copies':>6} {'cells':>8} {'SLVT':>8} {'share':>8}")
    total_cells = 0
    total_slvt = 0
    worst = 0.0
    for level, copies, cells, slvt, _ in rows:
        share = slvt / cells
        worst = max(worst, share)
        total_cells += copies * cells
        total_slvt += copies * slvt
        print(f"{level:<24} {copies:>6} {cells:>8} {slvt:>8} {100 * share:>7.1f}%")
    whole = total_slvt / total_cells
    print(f"{'block':<24} {'':>6} {total_cells:>8} {total_slvt:>8} {100 * whole:>7.1f}%")
    print("Tap, filler and decap cells and the tile instances are not counted.")
    for level, _, _, _, by_cell in rows:
        common = sorted(by_cell.items(), key=lambda item: -item[1])[:5]
        if common:
            print(f"  {level}: " + ", ".join(f"{count} {cell}" for cell, count in common))
    print()
    print(f"FIGURE slvt_cells_pct {100 * whole:.1f}")
    print(f"FIGURE slvt_cells_worst_level_pct {100 * worst:.1f}")
    if worst > MAX_SLVT:
        print(f"FAIL: a level has {100 * worst:.1f}% SLVT cells, at most {100 * MAX_SLVT:.0f}% allowed")
        return 1
    print(f"PASS: at most {100 * MAX_SLVT:.0f}% SLVT cells at every level and in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
