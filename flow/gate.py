#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Items that a row of the pending list may hold open, by the sign-off check that covers them
PENDING_CHECK = {"router_drc": "routing", "setup_wns_ps": "slack", "hold_wns_ps": "slack"}


def read_report(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        values[match.group(1)] = float(match.group(2))
    return values


def sdc_warnings(log):
    text = log.read_text()
    begin = text.find("GATE SDC BEGIN")
    end = text.find("GATE SDC END")
    if begin < 0 or end < begin:
        raise ValueError(f"{log}: the constraints' markers are missing")
    return [line for line in text[begin:end].splitlines()
            if re.search(r"\b(WARNING|ERROR)\b|^Warning", line) and re.search(r"not found|no match|matches no|ignored", line)]


def router_violations(level_dir):
    # The ECO stage routes again only when it has edits, so its log is read first.
    for log in (level_dir / "eco" / "eco.log", level_dir / "route" / "route.log"):
        counts = re.findall(r"Number of violations = (\d+)", log.read_text()) if log.exists() else []
        if counts:
            return int(counts[-1]), log
    raise ValueError(f"no router log with a violation count under {level_dir}")


def pending_keys(path):
    keys = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(re.fullmatch(key.replace("*", ".*"), f"{level}:{check}") or key.startswith(f"{level}:{check}:")
               for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--gate-dir", help="the reports' folder, build/LEVEL/gate by default")
    args = parser.parse_args()

    level_dir = Path(args.build) / args.level
    gate_dir = Path(args.gate_dir) if args.gate_dir else level_dir / "gate"
    try:
        figures = {}
        warnings = []
        for corner in ("SS", "FF"):
            figures.update(read_report(gate_dir / f"gate_{corner}.rpt"))
            warnings += sdc_warnings(gate_dir / f"gate_{corner}.log")
        figures["sdc_warnings"] = len(warnings)
        figures["router_drc"], drc_log = router_violations(level_dir)
        keys = pending_keys(Path(args.pending))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2

    for needed in ("unconstrained_endpoints", "setup_wns_ps", "hold_wns_ps", "illegal_macros",
                   "unconnected_supply_pins", "unrouted_nets"):
        if needed not in figures:
            print(f"FAIL: the gate reports give no {needed}")
            return 2

    for line in warnings:
        print(f"constraints: {line.strip()}")
    print(f"router log: {drc_log}")

    misses = []
    for name, value in figures.items():
        bad = value < 0 if name.endswith("_wns_ps") else (value > 0 and name not in ("macros", "unread_inputs", "exception_endpoints"))
        state = "pass"
        if bad:
            check = PENDING_CHECK.get(name)
            if check and listed(keys, args.level, check):
                state = f"open, listed as {args.level}:{check}"
            else:
                state = "FAIL"
                misses.append(name)
        print(f"FIGURE {args.level}_{name} {value:g} {state}")

    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
