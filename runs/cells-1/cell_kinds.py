#!/usr/bin/env python3
"""Cells of run full-10 by kind, from 1_synth.v to 6_final.odb (instance tables written by run.sh)."""
import re
from collections import Counter, defaultdict
import netlist

STAGES = ["2_floorplan", "2_scan", "3_slices", "3_place", "4_cts", "5_route", "5_eco", "5_post", "5_repair", "6_final"]
library = netlist.Library()


def read(stage):
    cells = {}
    for line in open(f"data/{stage}.tsv"):
        name, master, kind, area, source = line.rstrip("\n").split("\t")
        if name != "instance":
            cells[name] = (master, kind)
    return cells


def family(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def drive(master):
    return re.sub(r"x[\dp]+f?$", "", family(master))


synth = {line.split("\t")[0]: line.split("\t")[1] for line in open("data/1_synth_units.tsv")}
stages = {stage: read(stage) for stage in STAGES}
final = stages["6_final"]

# Kind of an instance
PREFIXES = [
    ("clkbuf", "clock tree buffers (CTS)"),
    ("clkload", "clock tree dummy loads (CTS)"),
    ("delaybuf", "clock tree delay buffers (CTS latency)"),
    ("sram_clock_buffer", "SRAM early clock branch"),
    ("axi_clk_delay", "axi_clk insertion delay"),
    ("gate_delay", "clock gate delay buffers"),
    ("skew_delay", "register skew buffers"),
    ("clock_leaf", "clock leaf buffers (post-route)"),
    ("hold", "hold buffers"),
    ("port_hold", "input hold buffers (repair stage)"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("gain", "fanout (gain) buffers"),
    ("fanout", "fanout repair buffers"),
    ("place", "timing-driven placement buffers"),
    ("rebuffer", "setup repair buffers"),
    ("split", "setup repair buffers"),
    ("clone", "setup repair clones"),
    ("load", "electrical repair buffers"),
    ("wire", "long-wire buffers"),
    ("long_net", "long-net buffers (repair stage)"),
    ("TAP_", "tap cells"),
    ("PHY_", "end caps"),
    ("FILLER", "fill"),
]


def kind_of(name, master, kind):
    if name in synth:
        if master.startswith("fakeram"):
            return "SRAM macros"
        if kind.startswith("CORE_TIE"):
            return "tie cells (synthesis)"
        if master.startswith("SDFH"):
            return "scan flops (SDFH)"
        if master.startswith("ICG"):
            return "clock gates (RTL wrappers)"
        if master in library.sequential:
            return "reset synchronizer flops"
        return "synthesized logic"
    if kind.startswith("CORE_TIE"):
        return "tie cells (repair_tie_fanout)"
    for prefix, label in PREFIXES:
        if name.startswith(prefix):
            return "decap" if master.startswith("DECAP") else label
    return "other: " + name


# Counts per stage
print("Instances by stage (macros left out)")
print(f"{'stage':12} {'logic':>7} {'taps':>6} {'fill':>7} {'total':>7}  {'logic_area':>10}")
for stage, cells in stages.items():
    logic = [m for m, k in cells.values() if k in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")]
    taps = sum(k == "CORE_WELLTAP" for m, k in cells.values())
    fill = sum(k == "CORE_SPACER" for m, k in cells.values())
    area = sum(library.area[m] for m in logic)
    print(f"{stage:12} {len(logic):7d} {taps:6d} {fill:7d} {len(logic) + taps + fill:7d}  {area:10.1f}")

# Kinds in the final layout, with the stage where each first shows
first = {}
for stage in STAGES:
    for name in stages[stage]:
        first.setdefault(name, stage)
count, area, seen = Counter(), defaultdict(float), defaultdict(Counter)
lef_area = {}
for line in open("data/6_final.tsv"):
    fields = line.split("\t")
    lef_area[fields[1]] = fields[3]
area_lef = defaultdict(float)
kinds = open("data/final_kinds.tsv", "w")
for name, (master, kind) in final.items():
    label = kind_of(name, master, kind)
    kinds.write(f"{name}\t{label}\n")
    area_lef[label] += float(lef_area[master])
    count[label] += 1
    area[label] += library.area.get(master, 0.0)
    seen[label][first.get(name, "1_synth") if name not in synth else "1_synth"] += 1
print("\nKinds in 6_final.odb: count, Liberty area, LEF area (um2), stage of insertion")
for label in sorted(count, key=lambda k: -count[k]):
    stages_text = " ".join(f"{s}:{c}" for s, c in sorted(seen[label].items()))
    print(f"{label:40} {count[label]:7d} {area[label]:9.1f} {area_lef[label]:9.1f}  {stages_text}")
kinds.close()

# Synthesized cells removed in the flow
removed = Counter(family(m) for n, m in synth.items() if n not in final)
removed_area = sum(library.area[m] for n, m in synth.items() if n not in final)
print(f"\nSynthesized cells removed: {sum(removed.values())} ({removed_area:.1f} um2) {dict(removed)}")

# Synthesized cells whose master changed
changes = Counter()
for name, master in synth.items():
    if name not in final or master.startswith("fakeram"):
        continue
    now = final[name][0]
    if now == master:
        changes["unchanged"] += 1
    elif now.startswith("SDFH") and master.startswith("DFF"):
        changes["scan swap"] += 1
    elif family(now) == family(master):
        changes["threshold swap only"] += 1
    elif drive(now) == drive(master) and now.rsplit("_", 1)[1] == master.rsplit("_", 1)[1]:
        changes["resized only"] += 1
    elif drive(now) == drive(master):
        changes["resized and threshold swap"] += 1
    else:
        changes["other function"] += 1
print("Synthesized cells in 6_final.odb by master change:", dict(changes))

# Master changes between consecutive stages, all cells
previous = stages["2_scan"]
for stage in STAGES[3:]:
    cells = stages[stage]
    vt = size = 0
    for name, (master, _) in cells.items():
        if name in previous and previous[name][0] != master:
            if family(master) == family(previous[name][0]):
                vt += 1
            else:
                size += 1
    added = sum(1 for n, (m, k) in cells.items() if n not in previous and k != "CORE_SPACER")
    gone = sum(1 for n, (m, k) in previous.items() if n not in cells and k != "CORE_SPACER")
    print(f"{stage:10} added {added:6d} removed {gone:6d} threshold swaps {vt:5d} resized {size:5d}")
    previous = cells

# Threshold mix of the sign-off count
vt = Counter(m.rsplit("_", 1)[1] for m, k in final.values() if k in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"))
print("Threshold mix of 6_final.odb:", dict(vt))
