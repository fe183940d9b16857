#!/usr/bin/env python3
"""Cells of a run full-10 netlist by top-level unit (default 1_synth.v), SS Liberty areas."""
import sys
from collections import Counter, defaultdict
import netlist
import units

stage = sys.argv[1] if len(sys.argv) > 1 else "1_synth"

library = netlist.Library()
design = netlist.Netlist(f"{netlist.BUILD}/{stage}.v", library)
unit, how = units.assign(design)

count, area, registers, methods = Counter(), defaultdict(float), Counter(), defaultdict(Counter)
for name, (master, _) in design.cells.items():
    if master.startswith("fakeram"):
        continue
    count[unit[name]] += 1
    area[unit[name]] += library.area[master]
    methods[unit[name]][how[name]] += 1
    if design.is_register(name):
        registers[unit[name]] += 1

with open(f"data/{stage}_units.tsv", "w") as table:
    for name, (master, _) in sorted(design.cells.items()):
        table.write(f"{name}\t{master}\t{unit[name]}\t{how[name]}\n")

print(f"{'unit':18} {'cells':>7} {'area_um2':>9} {'flops':>6}  named/wire/load/driver/none")
for name in sorted(count, key=lambda u: -count[u]):
    m = methods[name]
    print(f"{name:18} {count[name]:7d} {area[name]:9.1f} {registers[name]:6d}  "
          f"{m['named']}/{m['wire name']}/{m['load cone']}/{m['driver cone']}/{m['none']}")
print(f"{'total':18} {sum(count.values()):7d} {sum(area.values()):9.1f} {sum(registers.values()):6d}")
