#!/usr/bin/env python3
"""Largest hold groups, the endpoints behind the SRAM and moved port leaves, and the brick port estimate."""
import argparse
import collections

from hold_data import load_checks, load_table, number, release_timing

parser = argparse.ArgumentParser()
parser.add_argument("endpoints", help="endpoints from hold_groups.py")
parser.add_argument("ff", help="hold paths at FF, JSON")
parser.add_argument("--release", help="release 1.1 report prefix: PREFIX.hold_ff.json and PREFIX.hold_ss.json")
arguments = parser.parse_args()

numeric = ("buffers", "need", "data", "skew", "nominal_skew")
rows = load_table(arguments.endpoints, ("end", "scene", "category", "start_unit", "end_unit", "launch_branch",
                                        "capture_branch") + numeric)
for r in rows:
    for field in numeric:
        r[field] = number(r, field, arguments.endpoints)
old = release_timing(arguments.release) if arguments.release else {}

groups = collections.defaultdict(list)
for r in rows:
    groups[(r["category"], r["start_unit"], r["end_unit"], r["launch_branch"], r["capture_branch"])].append(r)
print(f"{'buffers':>7} {'ends':>5} {'need':>5} {'data':>5} {'data11':>6} {'skew':>5} {'skew11':>6} {'nominal':>7}  group")
for key, members in sorted(groups.items(), key=lambda item: -sum(r["buffers"] for r in item[1]))[:12]:
    n = len(members)
    mean = lambda field: sum(r[field] for r in members) / n
    before = [old[r["end"]][r["scene"]] for r in members if r["scene"] in old.get(r["end"], {})]
    data11 = f"{sum(b['data'] for b in before) / len(before):6.1f}" if before else f"{'-':>6}"
    skew11 = f"{sum(b['skew'] for b in before) / len(before):6.1f}" if before else f"{'-':>6}"
    print(f"{sum(r['buffers'] for r in members):7.0f} {n:5d} {mean('need'):5.1f} {mean('data'):5.1f} "
          f"{data11} {mean('skew'):5.1f} {skew11} {mean('nominal_skew'):7.1f}  {key}")

# Endpoints with an SRAM clock buffer or a moved port leaf in either clock path
paths = {}
for check in load_checks(arguments.ff):
    names = [p["instance"] for p in check.get("source_clock_path", []) + check.get("target_clock_path", [])]
    paths[check["endpoint"].replace("\\", "")] = names
sram = [r for r in rows if any(name.startswith("sram_clock_buffer") for name in paths.get(r["end"], []))]
print(f"\nendpoints with an SRAM clock buffer in either clock path: {len(sram)}, "
      f"buffers {sum(r['buffers'] for r in sram):.0f}")
moved = [r for r in rows if "moved_leaf" in r["launch_branch"] + r["capture_branch"]]
print(f"endpoints with a moved port leaf in either clock path: {len(moved)}, "
      f"buffers {sum(r['buffers'] for r in moved):.0f}")

# Brick port registers brought to the aim of the port step, 10 ps ahead of
# the mean at SS (about 6 ps at FF), or to the mean
for aim in (-6.0, 0.0):
    saved = 0.0
    for r in rows:
        if r["category"] != "in:brick_in":
            continue
        after = max(0.0, r["need"] - 1.05 * (r["nominal_skew"] - aim))
        saved += r["buffers"] * (1 - after / r["need"])
    print(f"brick port registers at {aim:+.0f} ps nominal at FF: about {saved:.0f} of their buffers saved")
