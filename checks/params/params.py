#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import CheckError, describe  # noqa: E402


def walk(node, found):
    if isinstance(node, dict):
        found(node)
        for value in node.values():
            if isinstance(value, (dict, list)):
                walk(value, found)
    elif isinstance(node, list):
        for item in node:
            walk(item, found)


def parameters(module):
    values = {}

    def take(node):
        if node.get("type") == "VAR" and node.get("varType") == "GPARAM":
            constants = node.get("valuep") or []
            if len(constants) != 1 or constants[0].get("type") != "CONST":
                raise ValueError(f"{module['name']}: parameter {node['name']} has no constant value")
            values[node["name"]] = constants[0]["name"]

    walk(module, take)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="what was elaborated, for the report")
    parser.add_argument("--top", required=True, help="tree of the top, elaborated at its defaults")
    parser.add_argument("--tile", required=True, help="tree of ord_tile alone")
    args = parser.parse_args()

    print(f"Tile parameters: {args.run}")
    try:
        print(f"  top: {describe(args.top)}")
        print(f"  tile: {describe(args.tile)}")
        top = json.load(open(args.top))
        alone = json.load(open(args.tile))
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2

    modules = {module["addr"]: module for module in top.get("modulesp", [])}
    tops = [module for module in modules.values() if module.get("name") == "paonia_ord"]
    tiles_alone = [module for module in alone.get("modulesp", []) if module.get("name") == "ord_tile"]
    if len(tops) != 1 or len(tiles_alone) != 1:
        print("FAIL: the trees do not hold paonia_ord and ord_tile once each")
        return 2
    try:
        defaults = parameters(tiles_alone[0])
    except ValueError as error:
        print(f"FAIL: {error}")
        return 2

    cells = []
    walk(tops[0], lambda node: cells.append(node)
         if node.get("type") == "CELL" and node.get("origName", "").startswith("u_tile") else None)
    names = sorted(cell["origName"] for cell in cells)
    if names != [f"u_tile{n}" for n in range(8)]:
        print(f"FAIL: the top holds the tiles {names}, not u_tile0 to u_tile7")
        return 2

    print("ord_tile defaults: " + ", ".join(f"{name} = {value}" for name, value in sorted(defaults.items())))
    status = 0
    differing = 0
    for cell in sorted(cells, key=lambda cell: cell["origName"]):
        module = modules.get(cell.get("modp"))
        if module is None:
            print(f"FAIL: {cell['origName']} names no module of the tree")
            return 2
        try:
            values = parameters(module)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 2
        differs = {name: value for name, value in values.items() if defaults.get(name) != value}
        if module["name"] != "ord_tile" or differs or set(values) != set(defaults):
            status = 1
            differing += 1
            shown = ", ".join(f"{name} = {value}" for name, value in sorted(values.items()))
            print(f"FAIL: {cell['origName']} is {module['name']} with {shown}")
        else:
            print(f"{cell['origName']}: ord_tile at its defaults")
    print(f"FIGURE tiles_off_defaults {differing}")
    if status == 0:
        print("PASS: every tile of the top is ord_tile at its own defaults")
    return status


if __name__ == "__main__":
    sys.exit(main())
