#!/usr/bin/env python3
"""Hold buffers that register endpoints would save if no capture leaf took more than 17 ps at FF."""
import argparse

from hold_data import fail, load_checks, load_table, number, ps

parser = argparse.ArgumentParser()
parser.add_argument("endpoints", help="endpoints from hold_groups.py")
parser.add_argument("ff", help="hold paths at FF, JSON")
arguments = parser.parse_args()

quick_leaf = 17.0
rows = {r["end"]: r for r in load_table(arguments.endpoints, ("end", "scene", "category", "need", "buffers"))}
saved = {}
slow = {}
for check in load_checks(arguments.ff):
    r = rows.get(check["endpoint"].replace("\\", ""))
    if r is None or r["scene"] != "ff" or not r["category"].startswith("reg"):
        continue
    # Leaf from the last buffer's input to the register's clock pin
    points = check.get("target_clock_path", [])
    inputs = [p for p in points if p["pin"].endswith("/A")]
    if not inputs:
        fail(f"{arguments.ff}: no clock buffer on the capture clock path of {r['end']}")
    leaf = (points[-1]["arrival"] - inputs[-1]["arrival"]) * ps
    need = number(r, "need", arguments.endpoints)
    if need <= 0:
        continue
    after = max(0.0, need - 1.05 * max(0.0, leaf - quick_leaf))
    key = r["category"]
    saved[key] = saved.get(key, 0.0) + number(r, "buffers", arguments.endpoints) * (1 - after / need)
    slow[key] = slow.get(key, 0) + (leaf > quick_leaf + 5)
for key in saved:
    print(f"{key}: capture leaves over {quick_leaf + 5:.0f} ps at {slow[key]} endpoints, about {saved[key]:.0f} buffers saved")
