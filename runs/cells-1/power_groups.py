#!/usr/bin/env python3
"""Sign-off power of run full-10 (power/instances.tsv) by group, kind and unit."""
import os
import re
import sys
from collections import defaultdict

COMMAND = os.environ["SIGNOFF_OUT"]
MACRO_MW = 3.5
instances = sys.argv[1] if len(sys.argv) > 1 else COMMAND + "/power/instances.tsv"

groups = {}
for line in open(COMMAND + "/power/clocks.log"):
    if line.startswith("GROUP "):
        _, group, name = line.split(maxsplit=2)
        groups.setdefault(name.strip(), group)

units = {}
for line in open("data/6_final_units.tsv"):
    name, master, unit, how = line.rstrip("\n").split("\t")
    units[name] = unit

kinds = {}
for line in open("data/final_kinds.tsv"):
    name, kind = line.rstrip("\n").split("\t")
    kinds[name] = kind


def add(table, key, values):
    row = table.setdefault(key, [0.0, 0.0, 0.0, 0])
    for i in range(3):
        row[i] += values[i]
    row[3] += 1


by_group, by_unit, by_kind = {}, {}, {}
for number, line in enumerate(open(instances)):
    if number == 0:
        continue
    name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
    values = [float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3]
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    if master.startswith("fakeram"):
        group = "macro"
    else:
        group = groups.get(name, "combinational")
    add(by_group, group, values)
    add(by_kind, kinds.get(name, "?"), values)
    if group == "combinational":
        add(by_unit, units.get(name, "?"), values)
    elif group == "sequential":
        add(by_unit, units.get(name, "?") + " (registers)", values)


def show(title, table):
    print(f"\n{title}")
    print(f"{'':40} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total_mW':>9}")
    rows = sorted(table.items(), key=lambda item: -sum(item[1][:3]))
    for key, (internal, switching, leakage, count) in rows:
        print(f"{key:40} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {internal + switching + leakage:9.3f}")
    total = [sum(row[i] for row in table.values()) for i in range(4)]
    print(f"{'sum':40} {total[3]:6d} {total[0]:9.3f} {total[1]:9.3f} {total[2]:8.4f} {sum(total[:3]):9.3f}")


print(f"instances {instances}")
show("By sign-off group (clock before sequential, as in its clocks.log)", by_group)
macros = by_group["macro"][3]
print(f"macro_mw added by the configuration: {macros} x {MACRO_MW} = {macros * MACRO_MW:.2f} mW")
show("By kind", by_kind)
print("\nRegisters and logic by unit (clock network and macros left out)")
print(f"{'unit':16} {'cells':>6} {'registers':>9} {'logic':>8} {'leakage':>8} {'total_mW':>9}")
names = sorted({key.replace(" (registers)", "") for key in by_unit},
               key=lambda u: -sum(sum(by_unit.get(k, [0, 0, 0, 0])[:3]) for k in (u, u + " (registers)")))
for name in names:
    logic = by_unit.get(name, [0.0, 0.0, 0.0, 0])
    registers = by_unit.get(name + " (registers)", [0.0, 0.0, 0.0, 0])
    print(f"{name:16} {logic[3] + registers[3]:6d} {sum(registers[:3]):9.3f} {sum(logic[:3]):8.3f} "
          f"{logic[2] + registers[2]:8.4f} {sum(logic[:3]) + sum(registers[:3]):9.3f}")

# Cells that reach no register, macro or port (dead_cells.py on 6_final.v)
dead = {}
for line in open("data/dead_6_final.tsv"):
    name, master, owner, state = line.rstrip("\n").split("\t")
    dead[name] = "u_field_out round incrementers" if owner.startswith("u_field_out.u_round") else "other"
totals = defaultdict(lambda: [0.0, 0])
for number, line in enumerate(open(instances)):
    name = line.split("\t")[0]
    if number and name in dead:
        totals[dead[name]][0] += float(line.rstrip("\n").split("\t")[5]) * 1e3
        totals[dead[name]][1] += 1
for group, (power, count) in sorted(totals.items()):
    print(f"dead cells, {group}: {count} cells, {power:.4f} mW")
