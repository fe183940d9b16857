#!/usr/bin/env python3
"""Why each hold endpoint needs buffers now, against the same endpoint in release 1.1."""
import argparse
import collections

from hold_data import load_table, number, release_timing, target

parser = argparse.ArgumentParser()
parser.add_argument("endpoints", help="endpoints from hold_groups.py")
parser.add_argument("release", help="release 1.1 report prefix: PREFIX.hold_ff.json and PREFIX.hold_ss.json")
arguments = parser.parse_args()

old = release_timing(arguments.release)
rows = load_table(arguments.endpoints, ("end", "start", "scene", "category", "slack", "need", "data", "skew", "buffers"))
for r in rows:
    for field in ("slack", "need", "data", "skew", "buffers"):
        r[field] = number(r, field, arguments.endpoints)

counts = collections.defaultdict(collections.Counter)
sums = collections.defaultdict(lambda: collections.defaultdict(float))
for r in rows:
    before = old.get(r["end"], {}).get(r["scene"])
    group = r["category"]
    if before is None:
        verdict = "not timed in 1.1"
    else:
        # Slack now with release 1.1's data delay, or with its skew
        with_old_data = r["slack"] + (before["data"] - r["data"])
        with_old_skew = r["slack"] + (r["skew"] - before["skew"])
        if before["slack"] < target:
            verdict = "held in 1.1 too"
        elif with_old_data >= target and with_old_skew < target:
            verdict = "data shorter"
        elif with_old_skew >= target and with_old_data < target:
            verdict = "skew larger"
        elif with_old_skew >= target and with_old_data >= target:
            verdict = "either alone"
        else:
            verdict = "both together"
        total = sums[group]
        total["ends"] += 1
        total["data_change"] += r["data"] - before["data"]
        total["skew_change"] += r["skew"] - before["skew"]
        total["data_old"] += before["data"]
        total["skew_old"] += before["skew"]
        total["slack_old"] += before["slack"]
        total["removed"] += before["removed"]
        total["start_same"] += before["start"] == r["start"]
    counts[group][verdict] += 1
    counts[group][verdict + " buffers"] += r["buffers"]
    counts["all"][verdict] += 1
    counts["all"][verdict + " buffers"] += r["buffers"]

verdicts = ["held in 1.1 too", "data shorter", "skew larger", "either alone", "both together", "not timed in 1.1"]
print("endpoints (buffers) by what made them hold endpoints, at the binding scene")
print(f"{'category':<14}" + "".join(f"{v:>20}" for v in verdicts))
for group in sorted(counts, key=lambda g: -sum(counts[g][v] for v in verdicts)):
    print(f"{group:<14}" + "".join(f"{counts[group][v]:>8d} ({counts[group][v + ' buffers']:6.0f})   " for v in verdicts))

print("\nmeans at the binding scene, 1.1 with its hold buffers taken out, against now")
print(f"{'category':<14} {'ends':>5} {'slack11':>8} {'data11':>7} {'ddata':>6} {'skew11':>7} {'dskew':>6} {'hold11':>7} {'same start':>10}")
for group, total in sorted(sums.items(), key=lambda item: -item[1]["ends"]):
    n = total["ends"]
    print(f"{group:<14} {n:5.0f} {total['slack_old'] / n:8.1f} {total['data_old'] / n:7.1f} "
          f"{total['data_change'] / n:6.1f} {total['skew_old'] / n:7.1f} {total['skew_change'] / n:6.1f} "
          f"{total['removed'] / n:7.1f} {total['start_same'] / n:10.2f}")
