#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def count(path, skip):
    """Toggles of every pin of a window file after its initial values, and the pin's level and name."""
    names = {}
    scope = []
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                words = line.split()
                names[words[3]] = ("/".join(scope[skip:]), words[4])
            elif line.startswith("$enddefinitions"):
                break
        started = False
        for line in handle:
            if line[0] == "#":
                started = True
            elif started and line[0] in "01xz":
                counts[line[1:].strip()] += 1
    if not names:
        sys.exit(f"FAIL: {path} declares no pins")
    return names, counts


def group(pin):
    """A register's bits and a port's bits count together, under one name with the indices taken out."""
    base = re.sub(r"\[\d+\]", "", pin.split("$")[0])
    return base.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Toggles of two activity windows, grouped by register or port")
    parser.add_argument("--first", required=True, help="NAME=window.vcd")
    parser.add_argument("--second", required=True, help="NAME=window.vcd")
    parser.add_argument("--skip", type=int, default=3, help="scopes above the design under test")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    totals = {}
    labels = []
    for item in (args.first, args.second):
        label, _, path = item.partition("=")
        labels.append(label)
        names, counts = count(path, args.skip)
        grouped = collections.Counter()
        for code, toggles in counts.items():
            scope, pin = names[code]
            grouped[("tile" if "u_tile" in scope else "top", group(pin))] += toggles
        totals[label] = grouped
    first, second = (totals[label] for label in labels)
    keys = sorted(set(first) | set(second), key=lambda key: (-(second[key] - first[key]), key))
    print(f"{'level':<6} {'register or port':<56} {labels[0]:>12} {labels[1]:>12}")
    for key in keys[:args.rows]:
        print(f"{key[0]:<6} {key[1]:<56} {first[key]:>12} {second[key]:>12}")
    same = sum(1 for key in keys if first[key] == second[key])
    print(f"{same} of {len(keys)} groups toggle equally often in both windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
