#!/usr/bin/env python3
"""Cells of run full-10 that cannot change a register, macro or port."""
import re
import sys
from collections import Counter, defaultdict
import netlist

path = sys.argv[1] if len(sys.argv) > 1 else netlist.BUILD + "/1_synth.v"
library = netlist.Library()
design = netlist.Netlist(path, library)
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Dead: no path to a register, clock gate, macro or output port
live = set()
pending = [n for n in design.cells if design.is_boundary(n)]
pending += [design.driver[n][0] for n in design.port_loads if n in design.driver]
while pending:
    name = pending.pop()
    if name in live:
        continue
    live.add(name)
    for net in design.pin_nets(name, "input"):
        if net in design.driver:
            pending.append(design.driver[net][0])
dead = {n for n, (m, _) in design.cells.items() if n not in live and not physical.match(m)}
# CTS dummy loads have no output by design
dummy = {n for n in dead if not design.pin_nets(n, "output")}
dead -= dummy
unloaded = {n for n in dead if all(not design.loads.get(net) and net not in design.port_loads
                                   for net in design.pin_nets(n, "output"))}

# Constant: three-valued simulation from the tie cells
value = {}
changed = True
while changed:
    changed = False
    for name, (master, connections) in design.cells.items():
        if design.is_boundary(name):
            continue
        inputs = {pin: value.get(design.net(nets[0])) for pin, nets in connections.items()
                  if library.direction[master].get(pin) == "input"}
        for pin in library.outputs(master):
            net = design.net(connections[pin][0]) if pin in connections else None
            if net is None or net in value:
                continue
            result = library.evaluate(master, pin, inputs)
            if result is not None:
                value[net] = result
                changed = True
constant = {n for n in design.cells if not design.is_boundary(n) and design.pin_nets(n, "output")
            and all(net in value for net in design.pin_nets(n, "output"))}
tie = {n for n in constant if design.master(n).startswith("TIE")}

# Instance of the kept prefix wires at the end of each dead cone
def instance_of(net_names):
    found = set()
    for alias in net_names:
        match = re.match(r"(.*)\.(group_generate|group_propagate)\[", alias)
        if match:
            found.add(match.group(1))
        elif not re.match(r"_\d+_$", alias):
            found.add(re.sub(r"\[\d+\]$", "", alias))
    return found

owner = {}
for name in dead:
    seen, pending, found = set(), [name], set()
    while pending:
        cell = pending.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for net in design.pin_nets(cell, "output"):
            loads = [load for load, _ in design.loads.get(net, ())]
            if not loads:
                found |= instance_of([net, *design.names.get(net, ())])
            pending += [load for load in loads if load in dead]
    owner[name] = ",".join(sorted(found)) or "(no name)"

area = lambda cells: sum(library.area[design.master(n)] for n in cells)
print(f"netlist {path}")
print(f"cells {len(design.cells)}")
print(f"clock tree dummy loads {len(dummy)} area {area(dummy):.2f} um2, left out below")
print(f"dead cells {len(dead)} area {area(dead):.2f} um2, of which {len(unloaded)} drive no load")
print(f"constant-output cells {len(constant)} area {area(constant):.2f} um2 ({len(tie)} tie cells), "
      f"dead among them {len(constant & dead)}")
print("dead cells by the kept wires they reach:")
for group, cells in sorted(Counter(owner.values()).items()):
    members = [n for n in dead if owner[n] == group]
    print(f"  {group:44} {cells:6d} {area(members):8.2f} um2")
print("dead cells by unit and kind of kept wire (all, unloaded, area):")
families = defaultdict(list)
for name in dead:
    group = owner[name].split(",")[0]
    unit = group.split(".")[0]
    adder = "prefix adders" if group != "(no name)" and re.search(r"u_(increment|adder|subtract|accumulate|square_adder)|numerator_add", group) else "other"
    families[f"{unit} {adder}"].append(name)
for family, members in sorted(families.items()):
    print(f"  {family:34} {len(members):6d} {len([n for n in members if n in unloaded]):6d} {area(members):8.2f} um2")
print("dead cell masters:", ", ".join(f"{m}:{c}" for m, c in Counter(
    re.sub(r"_ASAP7_75t_\w+", "", design.master(n)) for n in dead).most_common()))

with open(f"data/dead_{path.split('/')[-1].split('.')[0]}.tsv", "w") as table:
    for name in sorted(dead):
        table.write(f"{name}\t{design.master(name)}\t{owner[name]}\t{'unloaded' if name in unloaded else 'feeds dead'}\n")
