#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

DOMAINS = 32
TILES = 8
FIFOS = 16
WINDOW_SLOTS = 64
REQUEST = 16
SUBWINDOW = 400


def figures(log):
    values = {}
    for line in log.read_text().splitlines():
        match = re.match(r"FIGURE (\S+) (-?\d+)$", line)
        if match:
            values[match.group(1)] = int(match.group(2))
    return values


def read_samples(path, start, end):
    cycles = []
    passes = []
    before = None
    for line in path.read_text().splitlines():
        field = line.split()
        time = float(field[1])
        if field[0] == "C" and time < start:
            before = int(field[2])
        if not start <= time < end:
            continue
        if field[0] == "C":
            numbers = [int(value) for value in field[2:8]]
            rest = [int(value) for value in field[10:]]
            cycles.append({
                "time": time,
                "completions": numbers[0],
                "request": numbers[1],
                "grant": numbers[2],
                "refused": numbers[3],
                "released": numbers[4:6],
                "link_ready": int(field[8], 16),
                "presented": int(field[9], 16),
                "occupancy": rest[:DOMAINS],
                "queue": rest[DOMAINS:DOMAINS + TILES],
                "merge": rest[DOMAINS + TILES:DOMAINS + TILES + FIFOS],
                "cluster": rest[DOMAINS + TILES + FIFOS:DOMAINS + TILES + FIFOS + TILES],
                "cluster_ready": rest[DOMAINS + TILES + FIFOS + TILES:],
            })
        else:
            passes.append({
                "time": time,
                "tile": int(field[2]),
                "domain": int(field[3]),
                "head_mod8": int(field[4]),
                "run": int(field[5]),
                "room": int(field[6]),
            })
    return cycles, passes, before


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


def measure(cycles, passes, before):
    """Figures of one stretch of cycles. before is the completion count of the cycle ahead of it."""
    count = len(cycles)
    figures = {"cycles": count}
    figures["completions_per_kcycle"] = 1000.0 * (cycles[-1]["completions"] - before) / count

    # allocator
    occupancy = [sample["occupancy"] for sample in cycles]
    domain_means = [mean(row[d] for row in occupancy) for d in range(DOMAINS)]
    figures["window_occupancy_mean"] = mean(domain_means)
    figures["window_occupancy_domain_min"] = min(domain_means)
    figures["window_occupancy_domain_max"] = max(domain_means)
    figures["window_full_pct"] = 100.0 * mean(value >= WINDOW_SLOTS for row in occupancy for value in row)
    figures["window_no_room_for_16_pct"] = 100.0 * mean(value > WINDOW_SLOTS - REQUEST for row in occupancy for value in row)
    figures["window_full_domain_max_cycles"] = max(sum(row[d] >= WINDOW_SLOTS for row in occupancy) for d in range(DOMAINS))
    figures["refusals"] = sum(sample["refused"] >= 0 for sample in cycles)
    figures["domains_never_outstanding"] = sum(max(row[d] for row in occupancy) == 0 for d in range(DOMAINS))

    for t in range(TILES):
        figures[f"tile{t}_desc_queue_mean"] = mean(sample["queue"][t] for sample in cycles)
        figures[f"tile{t}_desc_queue_max"] = max(sample["queue"][t] for sample in cycles)
        figures[f"tile{t}_merge_buffer_mean"] = mean(sample["merge"][8 * port + t] for sample in cycles for port in range(2))
        figures[f"tile{t}_merge_buffer_max"] = max(sample["merge"][8 * port + t] for sample in cycles for port in range(2))

    # load balancer
    figures["requests_per_cycle"] = mean(sample["request"] for sample in cycles)
    figures["no_eligible_domain_pct"] = 100.0 * mean(sample["request"] == 0 for sample in cycles)
    figures["grants_per_cycle"] = mean(sample["grant"] for sample in cycles)
    figures["cluster_queue_mean"] = mean(value for sample in cycles for value in sample["cluster"])
    figures["cluster_queue_empty_pct"] = 100.0 * mean(value == 0 for sample in cycles for value in sample["cluster"])
    figures["cluster_ready_mean"] = mean(value for sample in cycles for value in sample["cluster_ready"])
    figures["cluster_idle_pct"] = 100.0 * mean(not sample["presented"] >> c & 1 for sample in cycles for c in range(TILES))

    # lanes
    runs = [item["run"] for item in passes]
    figures["lane_starts_per_cycle"] = len(passes) / count
    figures["lane_starts_no_run_pct"] = 100.0 * mean(run == 0 for run in runs)
    figures["lane_starts_no_run_no_room_pct"] = 100.0 * mean(item["run"] == 0 and not item["room"] for item in passes)
    figures["lane_run_mean"] = mean(run for run in runs if run > 0)
    figures["lane_runs_of_8_pct"] = 100.0 * mean(run == 8 for run in runs if run > 0)

    # descriptor queues
    tile_means = [mean(sample["queue"][t] for sample in cycles) for t in range(TILES)]
    figures["desc_queue_mean"] = mean(tile_means)
    figures["desc_queue_tile_mean_max"] = max(tile_means)
    figures["desc_queue_max"] = max(max(sample["queue"]) for sample in cycles)
    figures["desc_queue_no_room_pct"] = 100.0 * mean(value > 8 for sample in cycles for value in sample["queue"])

    # merge buffers
    figures["merge_buffer_mean"] = mean(value for sample in cycles for value in sample["merge"])
    figures["merge_buffer_max"] = max(max(sample["merge"]) for sample in cycles)
    figures["merge_buffer_full_pct"] = 100.0 * mean(value >= 8 for sample in cycles for value in sample["merge"])
    figures["merge_link_held_pct"] = 100.0 * mean(not sample["link_ready"] >> t & 1 for sample in cycles for t in range(TILES))

    # egress ports
    for port in range(2):
        released = [sample["released"][port] for sample in cycles]
        figures[f"port{port}_descriptors_per_cycle"] = mean(value > 0 for value in released)
        figures[f"port{port}_numbers_per_descriptor"] = mean(value for value in released if value > 0)
        figures[f"port{port}_numbers_per_cycle"] = mean(released)

    # head against the dealt blocks
    for offset in range(8):
        figures[f"head_mod8_{offset}_pct"] = 100.0 * mean(item["head_mod8"] == offset for item in passes)
        figures[f"head_mod8_{offset}_run_mean"] = mean(item["run"] for item in passes if item["head_mod8"] == offset)
    return figures


def run_figures(log, samples):
    bench = figures(log)
    start = bench["steady_start_ns"]
    end = bench["steady_end_ns"]
    # The bench prints the window's bounds in whole ns, so its first and last cycle are found only to
    # within one cycle.
    cycles, passes, before = read_samples(samples, start - 0.5, end - 0.5)
    result = {"whole": measure(cycles, passes, before)}
    for index in range(round(len(cycles) / SUBWINDOW)):
        part = cycles[index * SUBWINDOW:(index + 1) * SUBWINDOW]
        if index > 0:
            before = cycles[index * SUBWINDOW - 1]["completions"]
        result[f"w{index + 1}"] = measure(part, [item for item in passes
                                                 if part[0]["time"] <= item["time"] <= part[-1]["time"]], before)
    domains = [[sample["occupancy"][d] for sample in cycles] for d in range(DOMAINS)]
    per_domain = []
    for d in range(DOMAINS):
        per_domain.append({
            "domain": d,
            "occupancy_mean": mean(domains[d]),
            "full_cycles": sum(value >= WINDOW_SLOTS for value in domains[d]),
            "no_room_for_16_cycles": sum(value > WINDOW_SLOTS - REQUEST for value in domains[d]),
            "refusals": sum(sample["refused"] == d for sample in cycles),
        })
    return bench, result, per_domain


def fmt(value):
    if isinstance(value, float):
        return f"{value:.3f}" if abs(value) < 10 else f"{value:.1f}"
    return str(value)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, type=Path, help="folder of BALANCER_SEED.log and .txt")
    parser.add_argument("--balancers", nargs="+", default=["workload", "whole_runs"])
    parser.add_argument("--seeds", nargs="+", type=int, default=list(range(1, 13)))
    parser.add_argument("--rates-only", action="store_true", help="the rate table alone, from the logs")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # RATE TABLE
    rates = {}
    for balancer in args.balancers:
        for seed in args.seeds:
            log = args.runs / f"{balancer}_{seed}.log"
            rates[balancer, seed] = figures(log).get("completions_after_traffic_per_kcycle") if log.exists() else None
    with open(args.out / "rates.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["seed"] + args.balancers)
        for seed in args.seeds:
            writer.writerow([seed] + [rates[balancer, seed] for balancer in args.balancers])
    print("completions_after_traffic_per_kcycle, +test=workload_apart")
    rows = [[str(seed)] + [fmt(rates[balancer, seed]) for balancer in args.balancers] for seed in args.seeds]
    print(table(["seed"] + args.balancers, rows))
    if args.rates_only:
        return 0 if all(value is not None for value in rates.values()) else 2

    # PROBE FIGURES
    runs = {}
    for balancer in args.balancers:
        for seed in args.seeds:
            log = args.runs / f"{balancer}_{seed}.log"
            samples = args.runs / f"{balancer}_{seed}.txt"
            if not (log.exists() and samples.exists()):
                print(f"missing run {balancer} seed {seed}", file=sys.stderr)
                return 2
            runs[balancer, seed] = run_figures(log, samples)

    with open(args.out / "figures.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["balancer", "seed", "window", "figure", "value"])
        for (balancer, seed), (_, result, _) in runs.items():
            for window, values in result.items():
                for name, value in values.items():
                    writer.writerow([balancer, seed, window, name, fmt(value)])
    with open(args.out / "domains.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["balancer", "seed", "domain", "occupancy_mean", "full_cycles", "no_room_for_16_cycles",
                         "refusals"])
        for (balancer, seed), (_, _, per_domain) in runs.items():
            for item in per_domain:
                writer.writerow([balancer, seed] + [fmt(value) for value in item.values()])

    # The worst seed is the one with the lowest rate in the measure window.
    names = list(runs[args.balancers[0], args.seeds[0]][1]["whole"])
    for balancer in args.balancers:
        whole = {seed: runs[balancer, seed][1]["whole"] for seed in args.seeds}
        worst = min(args.seeds, key=lambda seed: whole[seed]["completions_per_kcycle"])
        print(f"\n{balancer}: measure window, mean of seeds {args.seeds[0]} to {args.seeds[-1]} and the worst seed ({worst})")
        rows = [[name, fmt(mean(whole[seed][name] for seed in args.seeds)), fmt(whole[worst][name])]
                for name in names if not name.startswith(("head_mod8", "tile"))]
        print(table(["figure", "mean", f"seed {worst}"], rows))

        print(f"\n{balancer}: head mod 8 at lane starts, mean of seeds")
        rows = [[str(offset), fmt(mean(whole[seed][f"head_mod8_{offset}_pct"] for seed in args.seeds)),
                 fmt(mean(whole[seed][f"head_mod8_{offset}_run_mean"] for seed in args.seeds))] for offset in range(8)]
        print(table(["head mod 8", "starts %", "run mean"], rows))

        print(f"\n{balancer}: descriptor queue and merge buffers by tile, mean of seeds (max: highest of seeds)")
        rows = []
        for t in range(TILES):
            rows.append([str(t), fmt(mean(whole[seed][f"tile{t}_desc_queue_mean"] for seed in args.seeds)),
                         str(max(whole[seed][f"tile{t}_desc_queue_max"] for seed in args.seeds)),
                         fmt(mean(whole[seed][f"tile{t}_merge_buffer_mean"] for seed in args.seeds)),
                         str(max(whole[seed][f"tile{t}_merge_buffer_max"] for seed in args.seeds))])
        print(table(["tile", "queue mean", "queue max", "merge mean", "merge max"], rows))

        print(f"\n{balancer}: allocator by domain, mean of seeds (worst: highest of seeds)")
        rows = []
        for d in range(DOMAINS):
            items = [runs[balancer, seed][2][d] for seed in args.seeds]
            rows.append([str(d), fmt(mean(item["occupancy_mean"] for item in items)),
                         fmt(mean(item["full_cycles"] for item in items)), str(max(item["full_cycles"] for item in items)),
                         fmt(mean(item["no_room_for_16_cycles"] for item in items)),
                         str(sum(item["refusals"] for item in items))])
        print(table(["domain", "occupancy", "full cycles", "worst", "no room for 16", "refusals (all seeds)"], rows))

        windows = [key for key in runs[balancer, args.seeds[0]][1] if key != "whole"]
        print(f"\n{balancer}: successive windows of {SUBWINDOW} cycles, mean of seeds")
        chosen = ["completions_per_kcycle", "requests_per_cycle", "no_eligible_domain_pct", "window_occupancy_mean",
                  "window_full_pct", "refusals", "cluster_idle_pct", "cluster_ready_mean", "lane_starts_no_run_pct", "lane_run_mean",
                  "desc_queue_mean", "desc_queue_max", "merge_buffer_mean", "merge_buffer_full_pct",
                  "port0_descriptors_per_cycle", "port1_descriptors_per_cycle"]
        rows = [[name] + [fmt(mean(runs[balancer, seed][1][window][name] for seed in args.seeds)) for window in windows]
                for name in chosen]
        print(table(["figure"] + windows, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
