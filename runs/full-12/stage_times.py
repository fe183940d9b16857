#!/usr/bin/env python3
"""Run time of each flow stage, from the times at which its log was last written."""
import os
import sys

STAGES = ["synth", "floorplan", "scan_swap", "pdn", "slices", "place", "cts", "route", "eco",
          "post_route", "post_repair", "final", "views"]

if len(sys.argv) != 2:
    sys.exit("usage: stage_times.py BUILD_FLOW")
build = sys.argv[1]
start_file = os.path.join(build, "lib", ".done")
if not os.path.exists(start_file):
    sys.exit(f"{start_file} not found")
previous = os.path.getmtime(start_file)
total = 0.0
for stage in STAGES:
    log = os.path.join(build, "logs", stage + ".log")
    if not os.path.exists(log):
        sys.exit(f"{log} not found")
    end = os.path.getmtime(log)
    minutes = (end - previous) / 60
    if minutes < 0:
        sys.exit(f"{log} was written before the stage ahead of it")
    total += minutes
    print(f"{stage:12} {minutes:6.1f} min")
    previous = end
print(f"{'total':12} {total:6.1f} min")
