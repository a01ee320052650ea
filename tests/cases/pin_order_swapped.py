#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from pin_order import CLUSTERS, section, tile_pins, top_pin

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
PLACE = re.compile(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) \S+")


def header(text):
    return [line for line in text.splitlines()[:40] if line.split(" ", 1)[0] in HEADER_KEYS]


def pin_statements(text, path, names):
    found = {}
    for statement in re.split(r";[ \t]*\n", section(text, "PINS", path)):
        fields = statement.split()
        if len(fields) > 1 and fields[1] in names:
            found[fields[1]] = statement.rstrip() + " ;"
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit("%s: pin %s not found" % (path, missing[0]))
    return [found[name] for name in names]


def excerpt(text, statements, components=()):
    lines = header(text)
    if components:
        lines += ["COMPONENTS %d ;" % len(components), *components, "END COMPONENTS"]
    lines += ["PINS %d ;" % len(statements), *statements, "END PINS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cut the completion pins of the routed top and tile out "
                                     "of their DEFs, with two top pins trading places.")
    parser.add_argument("--top", default="build/paonia_ord/final/paonia_ord.def")
    parser.add_argument("--tile", default="build/ord_tile/final/ord_tile.def")
    parser.add_argument("--swap", nargs=2, default=["cpl5_data[7]", "cpl5_data[8]"])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests/cases/pin_order_swapped"))
    args = parser.parse_args()

    top_text = open(args.top).read()
    names = [top_pin(cluster, name) for cluster in range(CLUSTERS) for name in tile_pins()]
    statements = pin_statements(top_text, args.top, names)
    first, second = (names.index(name) for name in args.swap)
    place_first = PLACE.search(statements[first]).group(0)
    place_second = PLACE.search(statements[second]).group(0)
    statements[first] = statements[first].replace(place_first, place_second)
    statements[second] = statements[second].replace(place_second, place_first)

    components = section(top_text, "COMPONENTS", args.top)
    tiles = [re.search(r"^\s*- u_tile%d [^;]*;" % cluster, components, re.M).group(0) for cluster in range(CLUSTERS)]
    with open(args.out + ".def", "w") as file:
        file.write(excerpt(top_text, statements, tiles))

    tile_text = open(args.tile).read()
    with open(args.out + "_tile.def", "w") as file:
        file.write(excerpt(tile_text, pin_statements(tile_text, args.tile, tile_pins())))


if __name__ == "__main__":
    main()
