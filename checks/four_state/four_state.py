#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Unknown control outputs after reset, from the four-state run's log")
    parser.add_argument("log")
    parser.add_argument("--run", default="")
    parser.add_argument("--min-cycles", type=int, default=300)
    parser.add_argument("--smoke", action="store_true",
                        help="a two-state run, which shows only that the testbench builds and finishes")
    args = parser.parse_args()

    print(f"four-state reset: {args.run}")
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
    needed = ["four_state_checked_core_cycles", "four_state_unknown_at_start", "four_state_unknown_samples"]
    if "FOUR STATE RUN COMPLETE" not in text or any(name not in figures for name in needed):
        print("\n".join("  | " + line for line in text.splitlines()[-15:]))
        print("FAIL: the simulation did not finish, so nothing was checked")
        return 2

    if args.smoke:
        print(f"PASS: the testbench ran to its end in two states ({figures['four_state_checked_core_cycles']} clk_core cycles)")
        return 0

    for line in re.findall(r"^(?:both resets .*|\d+ of \d+ control .*|clk_\w+ outputs checked .*|checked .*|UNKNOWN .*)$",
                           text, flags=re.M):
        print("  " + line)
    cycles = int(figures["four_state_checked_core_cycles"])
    at_start = int(figures["four_state_unknown_at_start"])
    unknown = int(figures["four_state_unknown_samples"])
    print()
    print(f"FIGURE four_state_unknown_samples {unknown}")
    print(f"FIGURE four_state_checked_core_cycles {cycles}")
    if at_start == 0:
        print("FAIL: no control output was unknown at the start, so the run did not start from X")
        return 2
    if cycles < args.min_cycles:
        print(f"FAIL: only {cycles} clk_core cycles were checked, {args.min_cycles} needed")
        return 2
    if unknown:
        print(f"FAIL: {unknown} samples of control outputs were unknown after the ready rise time")
        return 1
    print(f"PASS: no control output unknown in {cycles} clk_core cycles after the ready rise time")
    return 0


if __name__ == "__main__":
    sys.exit(main())
