#!/usr/bin/env python3
import argparse
import re
import sys

MAX_HOP = 5
MAX_LAP = 44


def main():
    parser = argparse.ArgumentParser(description="Token hop and lap from the hop testbench's log")
    parser.add_argument("log")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    print(f"token hop: {args.run}")
    print(f"  log: {args.log}")
    try:
        with open(args.log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL: cannot read {args.log}: {error.strerror}")
        return 2

    simulator = re.search(r"^simulator exit (\d+)$", text, flags=re.M)
    if not simulator or simulator.group(1) != "0":
        print("\n".join("  | " + line for line in text.splitlines()[-15:]))
        print("FAIL: the simulator did not end cleanly")
        return 2

    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, flags=re.M))
    complete = re.search(r"^HOP RUN COMPLETE(?: WITH (\d+) ERRORS)?$", text, flags=re.M)
    needed = ["idle_hop_cycles", "release_hop_cycles", "token_hop_cycles", "token_lap_cycles"]
    if not complete or any(name not in figures for name in needed):
        print("\n".join("  | " + line for line in text.splitlines()[-15:]))
        print("FAIL: the testbench did not finish, so nothing was measured")
        return 2

    for line in re.findall(r"^(?:.* pass of beat .*|token lap .*|HOP ERROR.*)$", text, flags=re.M):
        print("  " + line)
    hop = int(figures["token_hop_cycles"])
    lap = int(figures["token_lap_cycles"])
    print()
    print(f"FIGURE token_hop_cycles {hop}")
    print(f"FIGURE token_lap_cycles {lap}")
    status = 0
    if complete.group(1):
        print(f"FAIL: the testbench found {complete.group(1)} errors")
        status = 1
    if hop > MAX_HOP:
        print(f"FAIL: a beat takes {hop} cycles through the tile, at most {MAX_HOP} allowed")
        status = 1
    if lap > MAX_LAP or lap == 0:
        print(f"FAIL: a lap takes {lap} cycles, at most {MAX_LAP} allowed")
        status = 1
    if status == 0:
        print(f"PASS: hop {hop} cycles (at most {MAX_HOP}), lap {lap} cycles (at most {MAX_LAP})")
    return status


if __name__ == "__main__":
    sys.exit(main())
