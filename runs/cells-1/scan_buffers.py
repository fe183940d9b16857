#!/usr/bin/env python3
"""Buffers of run full-10 (6_final.v) on the scan enable tree and on scan and data hold paths."""
import re
from collections import Counter
import netlist

library = netlist.Library()
design = netlist.Netlist(netlist.BUILD + "/6_final.v", library)
buffer = re.compile(r"^BUFx")

# Scan enable tree: buffers reached from the port through buffers only
tree, pending = set(), [design.net("scan_en")]
while pending:
    net = pending.pop()
    for load, pin in design.loads.get(net, ()):
        if buffer.match(design.master(load)) and load not in tree:
            tree.add(load)
            pending += design.pin_nets(load, "output")
prefixes = Counter(re.sub(r"\d+$", "", n) for n in tree)
ends = Counter(pin for n in tree for net in design.pin_nets(n, "output")
               for load, pin in design.loads.get(net, ()) if not buffer.match(design.master(load)))
area = sum(library.area[design.master(n)] for n in tree)
print(f"scan_en tree: {len(tree)} buffers, {area:.1f} um2, {dict(prefixes)}, end pins {dict(ends)}")


# Hold buffers by the pins that their chain ends on
def end_pins(name):
    found, pending, seen = Counter(), [name], set()
    while pending:
        cell = pending.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for net in design.pin_nets(cell, "output"):
            if net in design.port_loads:
                found["port"] += 1
            for load, pin in design.loads.get(net, ()):
                if load.startswith("hold"):
                    pending.append(load)
                else:
                    found["SI" if pin == "SI" else ("D" if pin == "D" else "logic or other")] += 1
    return found


hold = [n for n in design.cells if n.startswith("hold")]
kinds = Counter()
for name in hold:
    pins = end_pins(name)
    kinds["scan path (SI)" if set(pins) == {"SI"} else "data path" if "SI" not in pins else "both"] += 1
print(f"hold buffers: {len(hold)}, {dict(kinds)}")
