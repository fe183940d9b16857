#!/usr/bin/env python3
"""Hold endpoints grouped by cause, with the hold buffers that serve each."""
import argparse
import collections
import re

from hold_data import buffer_delay, fail, load_checks, load_table, number, ps, read_text, target

parser = argparse.ArgumentParser()
parser.add_argument("prefix", help="report prefix: PREFIX.hold_ff.json and PREFIX.hold_ss.json in, "
                    "PREFIX.hold_endpoints.tsv out")
parser.add_argument("buffers", help="hold buffers from hold_buffers.tcl")
parser.add_argument("log", help="log of the clock tree stage")
parser.add_argument("--release", help="release 1.1's endpoints, as this script wrote them")
arguments = parser.parse_args()

# Leaves that the port step moved up the tree
moved_leaves = set()
for line in read_text(arguments.log).splitlines():
    match = re.match(r"Port: leaf (\S+) .* moved$", line.strip())
    if match:
        moved_leaves.add(match.group(1).replace("clknet_", "clkbuf_"))


def unit_of(name):
    if "/" not in name:
        for interface in ("brick_in", "part_in", "field_out", "s_axi", "scan_in", "scan_en"):
            if name.startswith(interface):
                return "port:" + interface
        return "port:" + name
    return name.replace("\\", "").split("/")[0].split(".")[0]


def branch_of(clock, points):
    names = [point["instance"] for point in points if point["instance"]]
    label = "axi" if clock == "axi_clk" else "clk"
    if any(name.startswith("sram_clock_buffer") for name in names):
        return label + ":sram"
    gates = [name for name in names if ".u_icg" in name or "u_cg" in name]
    label += ":gated" if gates else ":ungated"
    if any(name.startswith("skew_delay") for name in names):
        label += "+skew_delay"
    if any(name.startswith("gate_delay") for name in names):
        label += "+gate_delay"
    if any(name in moved_leaves for name in names):
        label += "+moved_leaf"
    return label


def gate_of(points):
    for point in points:
        if ".u_icg" in point["instance"]:
            return point["instance"].replace(".u_icg", "")
    return ""


def pin_kind(pin, cell):
    if "/" not in pin:
        return "port"
    name = pin.split("/")[-1]
    if cell.startswith("fakeram"):
        return "sram:" + name.split("[")[0]
    return {"D": "D", "SI": "SI", "SE": "SE"}.get(name, name)


def category(r):
    if r["start_kind"] == "port":
        return "in:" + r["start_unit"].split(":")[1]
    if r["end_kind"] == "port":
        return "out"
    if r["end_kind"] == "SI":
        return "reg SI"
    if r["end_kind"] == "D":
        return "reg D"
    return "reg " + r["end_kind"]


# The part of the need that a zero skew would leave, and the part that skew adds
def mechanism(r):
    short = max(0.0, min(r["need"], target - r["zero_skew"]))
    return short, r["need"] - short


def split_buffers(r):
    share = r["short_need"] / r["need"] if r["need"] > 0 else 0.0
    r["short_buffers"] = r["buffers"] * share
    r["skew_buffers"] = r["buffers"] - r["short_buffers"]


# Endpoints at each scene
endpoints = {}
for scene in ("ff", "ss"):
    for check in load_checks(f"{arguments.prefix}.hold_{scene}.json"):
        start = check["startpoint"].replace("\\", "")
        end = check["endpoint"].replace("\\", "")
        launch_points = check.get("source_clock_path", [])
        capture_points = check.get("target_clock_path", [])
        source = check["source_path"]
        launch = (launch_points[-1] if launch_points else source[0])["arrival"] * ps
        capture = capture_points[-1]["arrival"] * ps if capture_points else 0.0
        arrival = check["data_arrival_time"] * ps
        crpr = check.get("crpr", 0.0) * ps
        margin = check.get("margin", 0.0) * ps
        slack = check["slack"] * ps
        required = check["required_time"] * ps
        uncertainty = required - capture - crpr - margin
        data = arrival - launch
        skew = capture + crpr - launch
        # Skew without the 5% derates of late capture and early launch
        nominal = capture / 1.05 - launch / 0.95
        cells = [p["instance"] for p in source if p["instance"]]
        start_inst = source[0]["instance"]
        end_inst = source[-1]["instance"]
        inner = sorted({c for c in cells if c not in (start_inst, end_inst)})
        zero_skew = data - uncertainty - margin
        need = target - slack
        if zero_skew >= target:
            cause = "skew"
        elif skew <= 0:
            cause = "short"
        else:
            cause = "mixed"
        record = dict(
            scene=scene, start=start, end=end, slack=slack, launch=launch, capture=capture,
            data=data, skew=skew, nominal_skew=nominal, crpr=crpr, margin=margin,
            uncertainty=uncertainty, cells=len(inner), need=need, cause=cause, zero_skew=zero_skew,
            end_kind=pin_kind(end, source[-1]["cell"] if end_inst else ""),
            start_kind=pin_kind(start, source[0]["cell"] if start_inst else ""),
            start_unit=unit_of(start), end_unit=unit_of(end),
            launch_branch=branch_of(check["source_clock"], launch_points) if launch_points else "port",
            capture_branch=branch_of(check["target_clock"], capture_points),
            launch_gate=gate_of(launch_points), capture_gate=gate_of(capture_points),
            inner=" ".join(inner),
            pins=[p["pin"].replace("\\", "") for p in source])
        endpoints.setdefault(end, {})[scene] = record

# Binding scene, the one that needs more buffers
rows = []
for end, scenes in endpoints.items():
    best = dict(max(scenes.values(), key=lambda r: r["need"] / buffer_delay[r["scene"]]))
    best["scenes"] = "+".join(sorted(scenes))
    best["category"] = category(best)
    best["short_need"], best["skew_need"] = mechanism(best)
    rows.append(best)
by_end = {r["end"]: r for r in rows}

# Hold buffers to endpoints
# A buffer whose loads are no endpoint is shared among the endpoints whose
# data paths pass through its loads.
through = collections.defaultdict(set)
for r in rows:
    for pin in r["pins"]:
        through[pin].add(r["end"])
served = collections.defaultdict(float)
unmatched = []
buffer_text = read_text(arguments.buffers)
if not buffer_text.endswith("\n"):
    fail(f"{arguments.buffers} is truncated (no newline at its end)")
for line_number, line in enumerate(buffer_text.rstrip("\n").split("\n"), 1):
    fields = line.split("\t")
    if len(fields) != 4 or not fields[0].startswith("hold"):
        fail(f"{arguments.buffers} line {line_number} is not a hold buffer with its cell, source and loads")
    name, cell, source, loads = fields
    loads = [load.replace("\\", "") for load in loads.split()]
    hits = [load for load in loads if load in by_end]
    if not hits:
        found = set()
        for load in loads:
            found |= through.get(load, set())
        hits = sorted(found)
    if not hits:
        unmatched.append((name, source, loads[:3]))
        continue
    for hit in hits:
        served[hit] += 1.0 / len(hits)
for r in rows:
    r["buffers"] = served.get(r["end"], 0.0)
    split_buffers(r)

# Release 1.1 endpoints, with the same categories
old_rows = []
if arguments.release:
    numeric = ("slack", "need", "data", "launch", "capture", "skew", "nominal_skew", "crpr", "margin", "uncertainty",
               "cells", "buffers")
    for r in load_table(arguments.release, ("end", "scene", "start_kind", "end_kind", "start_unit", "cause")
                        + numeric):
        for field in numeric:
            r[field] = number(r, field, arguments.release)
        r["zero_skew"] = r["data"] - r["uncertainty"] - r["margin"]
        r["category"] = category(r)
        r["short_need"], r["skew_need"] = mechanism(r)
        split_buffers(r)
        old_rows.append(r)
old_by_end = {r["end"]: r for r in old_rows}
for r in rows:
    r["age"] = "carried" if r["end"] in old_by_end else "new"

print(f"moved port leaves found in the log: {len(moved_leaves)}")
print(f"endpoints within {target:.0f} ps: {len(rows)} "
      f"(ff {sum('ff' in r['scenes'] for r in rows)}, ss {sum('ss' in r['scenes'] for r in rows)}, "
      f"both {sum(r['scenes'] == 'ff+ss' for r in rows)}), below 0 ps: {sum(r['slack'] < 0 for r in rows)}")
print(f"buffers matched {sum(served.values()):.0f}, unmatched {len(unmatched)}")
for item in unmatched[:10]:
    print("  unmatched", *item)
if old_rows:
    print(f"release 1.1: {len(old_rows)} endpoints, {sum(r['buffers'] for r in old_rows):.0f} buffers; "
          f"carried {sum(r['age'] == 'carried' for r in rows)}, new {sum(r['age'] == 'new' for r in rows)}, "
          f"gone {sum(1 for r in old_rows if r['end'] not in by_end)}")


def table(title, key, limit=40, source=None):
    source = rows if source is None else source
    groups = collections.defaultdict(list)
    for r in source:
        groups[key(r)].append(r)
    print(f"\n{title}")
    print(f"{'buffers':>8} {'short':>6} {'skewb':>6} {'ends':>5} {'<0':>4} {'worst':>7} {'need':>6} {'data':>6} "
          f"{'skew':>6} {'nominal':>7} {'cells':>5} {'ff':>4} {'ss':>4}  group")
    ranked = sorted(groups.items(), key=lambda item: (-sum(r["buffers"] for r in item[1]), -len(item[1])))
    for group, members in ranked[:limit]:
        n = len(members)
        mean = lambda field: sum(r[field] for r in members) / n
        print(f"{sum(r['buffers'] for r in members):8.0f} {sum(r['short_buffers'] for r in members):6.0f} "
              f"{sum(r['skew_buffers'] for r in members):6.0f} {n:5d} "
              f"{sum(r['slack'] < 0 for r in members):4d} {min(r['slack'] for r in members):7.1f} {mean('need'):6.1f} "
              f"{mean('data'):6.1f} {mean('skew'):6.1f} {mean('nominal_skew'):7.1f} {mean('cells'):5.1f} "
              f"{sum(r['scene'] == 'ff' for r in members):4d} {sum(r['scene'] == 'ss' for r in members):4d}  {group}")


registers = [r for r in rows if r["category"].startswith("reg")]
table("by category", lambda r: r["category"])
if old_rows:
    table("release 1.1 by category", lambda r: r["category"], source=old_rows)
table("by category and mechanism", lambda r: (r["category"], r["cause"]))
if old_rows:
    table("release 1.1 by category and mechanism", lambda r: (r["category"], r["cause"]), source=old_rows)
    table("by category and age", lambda r: (r["category"], r["age"]))
table("by binding scene", lambda r: (r["scene"], r["scenes"]))
table("register D paths by unit pair and clock branch",
      lambda r: (r["start_unit"], r["end_unit"], r["launch_branch"], r["capture_branch"]), 30,
      [r for r in rows if r["category"] == "reg D"])
table("register SI paths by clock branch", lambda r: (r["launch_branch"], r["capture_branch"]), 20,
      [r for r in rows if r["category"] == "reg SI"])
table("register SI paths by unit pair", lambda r: (r["start_unit"], r["end_unit"]), 20,
      [r for r in rows if r["category"] == "reg SI"])
table("register paths by capture branch", lambda r: (r["category"], r["capture_branch"]), 20, registers)
table("register paths by launch branch", lambda r: (r["category"], r["launch_branch"]), 20, registers)
table("input paths by port group and capture branch", lambda r: (r["category"], r["capture_branch"]), 20,
      [r for r in rows if r["category"].startswith("in:")])
table("all by unit pair and clock branch",
      lambda r: (r["start_unit"], r["end_unit"], r["end_kind"], r["launch_branch"], r["capture_branch"]), 15)
table("register paths by data path cells", lambda r: (r["category"], min(r["cells"], 3)), 20, registers)

# Endpoints in both: what moved
if old_rows:
    print("\ncarried endpoints, release 1.1 against now (means)")
    print(f"{'ends':>5} {'need11':>7} {'need':>6} {'data11':>7} {'data':>6} {'skew11':>7} {'skew':>6} "
          f"{'cells11':>7} {'cells':>5}  category")
    carried = collections.defaultdict(list)
    for r in rows:
        if r["age"] == "carried":
            carried[r["category"]].append((old_by_end[r["end"]], r))
    for group, pairs in sorted(carried.items(), key=lambda item: -len(item[1])):
        n = len(pairs)
        mean = lambda index, field: sum(pair[index][field] for pair in pairs) / n
        print(f"{n:5d} {mean(0, 'need'):7.1f} {mean(1, 'need'):6.1f} {mean(0, 'data'):7.1f} {mean(1, 'data'):6.1f} "
              f"{mean(0, 'skew'):7.1f} {mean(1, 'skew'):6.1f} {mean(0, 'cells'):7.1f} {mean(1, 'cells'):5.1f}  {group}")

with open(f"{arguments.prefix}.hold_endpoints.tsv", "w") as out:
    fields = ["end", "start", "scene", "scenes", "slack", "need", "data", "launch", "capture", "skew", "nominal_skew",
              "crpr", "margin", "uncertainty", "cells", "cause", "category", "age", "start_kind", "end_kind",
              "start_unit", "end_unit", "launch_branch", "capture_branch", "launch_gate", "capture_gate",
              "buffers", "short_buffers", "skew_buffers", "inner"]
    out.write("\t".join(fields) + "\n")
    for r in sorted(rows, key=lambda r: r["slack"]):
        out.write("\t".join(f"{r[f]:.1f}" if isinstance(r[f], float) else str(r[f]) for f in fields) + "\n")
