#!/usr/bin/env python3
"""Shared clock path of launch and capture at the FF hold endpoints, and where their skew builds up."""
import argparse
import collections

from hold_data import load_checks, load_table, number, ps

parser = argparse.ArgumentParser()
parser.add_argument("endpoints", help="endpoints from hold_groups.py")
parser.add_argument("ff", help="hold paths at FF, JSON")
arguments = parser.parse_args()

rows = {r["end"]: r for r in load_table(arguments.endpoints, ("end", "scene", "category", "start_unit", "end_unit",
                                                               "launch_branch", "capture_branch", "buffers"))}

groups = collections.defaultdict(lambda: collections.defaultdict(float))
for check in load_checks(arguments.ff):
    end = check["endpoint"].replace("\\", "")
    r = rows.get(end)
    if r is None or r["scene"] != "ff":
        continue
    # Buffer outputs and the clock port along each clock path
    launch = [p for p in check.get("source_clock_path", []) if p["pin"].endswith("/Y") or "/" not in p["pin"]]
    capture = [p for p in check.get("target_clock_path", []) if p["pin"].endswith("/Y") or "/" not in p["pin"]]
    if not launch:
        continue
    common = 0
    while common < min(len(launch), len(capture)) and launch[common]["instance"] == capture[common]["instance"]:
        common += 1
    same_leaf = common == len(launch) == len(capture)
    split = launch[common - 1]["arrival"] * ps if common else 0.0
    key = (r["category"], r["start_unit"], r["end_unit"], r["launch_branch"], r["capture_branch"])
    group = groups[key]
    group["ends"] += 1
    group["buffers"] += number(r, "buffers", arguments.endpoints)
    group["same_leaf"] += same_leaf
    group["split"] += split
    group["launch_after_split"] += check["source_clock_path"][-1]["arrival"] * ps - split
    group["capture_after_split"] += check["target_clock_path"][-1]["arrival"] * ps - split
    group["launch_stages"] += len(launch) - common
    group["capture_stages"] += len(capture) - common
    group["launch_leaf"] += (launch[-1]["arrival"] - launch[-2]["arrival"]) * ps if len(launch) > 1 else 0
    group["capture_leaf"] += (capture[-1]["arrival"] - capture[-2]["arrival"]) * ps if len(capture) > 1 else 0

print(f"{'buffers':>7} {'ends':>5} {'same':>5} {'split':>6} {'l_after':>7} {'c_after':>7} {'l_st':>5} {'c_st':>5} "
      f"{'l_leaf':>6} {'c_leaf':>6}  group")
for key, g in sorted(groups.items(), key=lambda item: -item[1]["buffers"])[:25]:
    n = g["ends"]
    print(f"{g['buffers']:7.0f} {n:5.0f} {g['same_leaf']:5.0f} {g['split'] / n:6.1f} {g['launch_after_split'] / n:7.1f} "
          f"{g['capture_after_split'] / n:7.1f} {g['launch_stages'] / n:5.1f} {g['capture_stages'] / n:5.1f} "
          f"{g['launch_leaf'] / n:6.1f} {g['capture_leaf'] / n:6.1f}  {key}")
