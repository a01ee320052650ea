#!/usr/bin/env python3
import argparse
import re
import sys

DIGEST = re.compile(r"^PORT DIGEST ([0-9a-f]{16})$")


def read_run(path):
    digest = None
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = DIGEST.match(line)
            if match:
                digest = match.group(1)
            elif line == "BENCH PASS":
                passed = True
    return digest, passed


def main():
    parser = argparse.ArgumentParser(description="Compare bench runs with the region gates at work and open")
    parser.add_argument("--run", default="")
    parser.add_argument("pairs", nargs="+", help="NAME=GATED_LOG,OPEN_LOG")
    args = parser.parse_args()

    print(f"region and root gates open against at work: {args.run}")
    status = 0
    differing = 0
    width = max(len(pair.partition("=")[0]) for pair in args.pairs)
    for pair in args.pairs:
        name, _, logs = pair.partition("=")
        paths = logs.split(",")
        if not name or len(paths) != 2:
            print(f"FAIL: cannot parse '{pair}'")
            return 2
        results = []
        for path in paths:
            try:
                results.append(read_run(path))
            except OSError as error:
                print(f"FAIL: cannot read {path}: {error.strerror}")
                return 2
        for path, (digest, passed) in zip(paths, results):
            if digest is None:
                print(f"FAIL: {name}: the run stopped before its end, with no port digest, in {path}")
                status = 1
            elif not passed:
                print(f"FAIL: {name}: the bench did not pass in {path}")
                status = 1
        gated, opened = results[0][0], results[1][0]
        same = gated is not None and gated == opened
        print(f"  {name:<{width}} gated {gated}  open {opened}  {'same' if same else 'DIFFERENT'}")
        if not same:
            differing += 1
            status = 1
    print(f"FIGURE regions_open_runs_differing {differing}")
    if status == 0:
        print(f"PASS: {len(args.pairs)} runs show the same ports, cycle by cycle, with every region and root gate open")
    else:
        print("FAIL: opening the region gates changed what a run shows at the ports, or a run failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
