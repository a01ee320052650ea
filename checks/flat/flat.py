#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import CheckError, describe  # noqa: E402

MAX_INSERTION_PS = 650.0
MAX_SKEW_PS = 120.0
JUDGED_CLOCK = "clk_core"
CLOCKS = ("clk_core", "clk_ring")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"


def only(pattern, text, what, log):
    found = re.findall(pattern, text, flags=re.M)
    if len(found) != 1:
        raise CheckError(f"{log}: {len(found)} lines of {what}, one expected")
    return found[0]


# SESSION LOGS
def read_session(mode, corner, log):
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {log}: {error.strerror}")
    timer = re.search(r"^timer exit (\d+) after (\d+) s$", text, flags=re.M)
    if not timer or timer.group(1) != "0" or "\nflat timing finished\n" not in text:
        tail = [line for line in text.splitlines() if "STA-1212" not in line][-12:]
        print("\n".join("  | " + line for line in tail))
        code = timer.group(1) if timer else "missing"
        raise CheckError(f"the {mode} session at {corner} did not finish (timer exit {code}; 124 is the time-out)")
    errors = re.findall(r"^\[ERROR .*$|^Error: .*$", text, flags=re.M)
    if errors:
        raise CheckError(f"{log}: {errors[0]}")

    bare = int(only(r"^loaded nets without parasitics: (\d+)$", text, "nets without parasitics", log))
    partial = re.findall(r"^Found (\d+) partially unannotated drivers\.$", text, flags=re.M)
    if bare or not partial or int(partial[-1]):
        raise CheckError(f"{log}: the SPEF leaves {bare} loaded nets and {partial[-1] if partial else '?'} "
                         "drivers in part without parasitics")
    return {
        "setup_wns": float(only(rf"^worst slack max {NUMBER}$", text, "setup WNS", log)),
        "setup_tns": float(only(rf"^tns max {NUMBER}$", text, "setup TNS", log)),
        "hold_wns": float(only(rf"^worst slack min {NUMBER}$", text, "hold WNS", log)),
        "hold_tns": float(only(rf"^tns min {NUMBER}$", text, "hold TNS", log)),
        "register_setup_wns": float(only(rf"^register slack max {NUMBER}$", text, "register setup WNS", log)),
        "register_hold_wns": float(only(rf"^register slack min {NUMBER}$", text, "register hold WNS", log)),
        "unconstrained": int(only(r"^unconstrained endpoints: (\d+)$", text, "unconstrained endpoints", log)),
        "path_delay_only": int(only(r"^endpoints timed by a path delay alone: (\d+)$", text,
                                    "endpoints timed by a path delay alone", log)),
        "arrival_rows": re.findall(r"^arrival rows: (\d+)$", text, flags=re.M),
        "registers": re.findall(r"^edge-triggered registers: (\d+)$", text, flags=re.M),
        "seconds": int(timer.group(2)),
    }


# CLOCK ARRIVALS
def read_arrivals(path):
    arrivals = {clock: [] for clock in CLOCKS}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for row in rows:
        try:
            late = float(row["late_ps"])
            float(row["early_ps"])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: no rising-edge arrival read for {row.get('pin')} of {row.get('clock')}")
        if row["clock"] not in arrivals:
            raise CheckError(f"{path}: unknown clock {row['clock']}")
        arrivals[row["clock"]].append((late, row["pin"]))
    for clock, pins in arrivals.items():
        if not pins:
            raise CheckError(f"{path}: no flop clocked by {clock}")
    return arrivals, len(rows)


def level_of(pin):
    match = re.match(r"(u_tile\d+)/", pin)
    return match.group(1) if match else "paonia_ord"


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock insertion across the hierarchy")
    parser.add_argument("--run", default="")
    parser.add_argument("--session", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "LOG"))
    parser.add_argument("--arrivals", nargs=2, action="append", default=[], metavar=("CORNER", "TSV"))
    parser.add_argument("--input", nargs="+", default=[])
    args = parser.parse_args()

    print(f"flat timing: {args.run}")
    if not args.session or not args.arrivals:
        print("FAIL: no session or no clock arrivals given")
        return 2
    try:
        for path in args.input:
            print(f"  input: {describe(path)}")
        for mode, corner, log in args.session:
            print(f"  {mode} {corner}: {describe(log)}")
        sessions = [(mode, corner, read_session(mode, corner, log)) for mode, corner, log in args.session]
        for corner, path in args.arrivals:
            print(f"  func {corner} arrivals: {describe(path)}")
        clocks = [(corner, *read_arrivals(path)) for corner, path in args.arrivals]
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2

    # SLACK
    print()
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
          f"{'reg setup':>10} {'reg hold':>10} {'unconstrained':>13} {'path delay':>10} {'run (s)':>8}")
    for mode, corner, result in sessions:
        print(f"{mode:<6} {corner:<6} {result['setup_wns']:>10.2f} {result['setup_tns']:>10.2f} "
              f"{result['hold_wns']:>10.2f} {result['hold_tns']:>10.2f} {result['register_setup_wns']:>10.2f} "
              f"{result['register_hold_wns']:>10.2f} {result['unconstrained']:>13} {result['path_delay_only']:>10}"
              f" {result['seconds']:>8}")
    print("Slacks in ps over every endpoint of the top and of the eight tile copies, 5 % OCV, propagated clocks.")
    print("Only the register-to-register slacks (reg setup, reg hold) are judged. The port budgets are judged in each")
    print("level's own run, because their reference register moves once the tiles' registers are timed with the top's.")
    print("Endpoints that only a set_max_delay times (path delay) are counted apart from unconstrained ones, which")
    print("must be none.")

    # INSERTION AND SKEW
    print()
    print(f"{'clock':<9} {'corner':<6} {'flops':>6} {'earliest':>9} {'latest':>9} {'skew':>7}  latest flop")
    summary = {}
    for corner, arrivals, rows in clocks:
        for clock in CLOCKS:
            pins = sorted(arrivals[clock])
            earliest, latest = pins[0], pins[-1]
            summary[(clock, corner)] = (latest[0], latest[0] - earliest[0])
            print(f"{clock:<9} {corner:<6} {len(pins):>6} {earliest[0]:>9.1f} {latest[0]:>9.1f} "
                  f"{latest[0] - earliest[0]:>7.1f}  {latest[1]}")
        session = next((result for mode, other, result in sessions if mode == "func" and other == corner), None)
        if session and session["registers"] and int(session["registers"][0]) != rows:
            print(f"  note: {int(session['registers'][0]) - rows} of {session['registers'][0]} flops at {corner} "
                  "are clocked by neither clock and are left out")
    print("Late arrivals in ps of the rising edge at the flops' clock pins from the clock ports, with the 5 % late "
          "derate, so skew is taken on one derate. Clock gates are not counted as flops.")

    print()
    print(f"{JUDGED_CLOCK} arrival by level (ps, late):")
    for corner, arrivals, _ in clocks:
        levels = {}
        for late, pin in arrivals[JUDGED_CLOCK]:
            levels.setdefault(level_of(pin), []).append(late)
        line = ", ".join(f"{name} {min(values):.0f}-{max(values):.0f}" for name, values in sorted(levels.items()))
        print(f"  {corner}: {line}")

    # FIGURES
    print()
    for mode, corner, result in sessions:
        for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "register_setup_wns", "register_hold_wns"):
            print(f"FIGURE flat_{name}_{mode}_{corner}_ps {result[name]:.2f}")
        print(f"FIGURE flat_unconstrained_endpoints_{mode}_{corner} {result['unconstrained']}")
        print(f"FIGURE flat_path_delay_endpoints_{mode}_{corner} {result['path_delay_only']}")
    for (clock, corner), (insertion, skew) in summary.items():
        print(f"FIGURE flat_{clock}_insertion_{corner}_ps {insertion:.1f}")
        print(f"FIGURE flat_{clock}_skew_{corner}_ps {skew:.1f}")

    # VERDICT
    misses = []
    for mode, corner, result in sessions:
        if result["register_setup_wns"] < 0:
            misses.append(f"register setup slack {result['register_setup_wns']:.2f} ps in {mode} at {corner}")
        if result["register_hold_wns"] < 0:
            misses.append(f"register hold slack {result['register_hold_wns']:.2f} ps in {mode} at {corner}")
        if result["unconstrained"]:
            misses.append(f"{result['unconstrained']} unconstrained endpoints in {mode} at {corner}")
    for (clock, corner), (insertion, skew) in summary.items():
        if clock != JUDGED_CLOCK:
            continue
        if insertion > MAX_INSERTION_PS:
            misses.append(f"{clock} insertion {insertion:.1f} ps at {corner}, at most {MAX_INSERTION_PS:.0f} allowed")
        if skew > MAX_SKEW_PS:
            misses.append(f"{clock} skew {skew:.1f} ps at {corner}, at most {MAX_SKEW_PS:.0f} allowed")
    timed = ", ".join(f"{mode} {corner}" for mode, corner, _ in sessions)
    if misses:
        for miss in misses:
            print(f"FAIL: {miss}")
        return 1
    print(f"PASS: no negative register-to-register slack ({timed}), {JUDGED_CLOCK} insertion at most {MAX_INSERTION_PS:.0f} ps "
          f"and skew at most {MAX_SKEW_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
