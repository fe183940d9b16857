#!/usr/bin/env python3
"""Inserted buffers of a layout by the net class they serve, with area and workload power."""
import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FANOUT_BINS = [1, 2, 4, 8, 16, 32, 64, 128, 256]

KINDS = [
    ("gain", "gain"),
    ("place", "place"),
    ("fanout", "fanout"),
    ("rebuffer", "setup"),
    ("split", "setup"),
    ("hold", "hold"),
    ("load_slew", "load_slew"),
    ("wire", "wire"),
    ("input", "port"),
    ("output", "port"),
    ("clkbuf", "clock"),
    ("clkload", "clock"),
]

BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE_MASTER = re.compile(r"^ICG")
SKIP_PINS = {"CLK", "SE", "SI"}


def fail(message):
    print(f"buffer_classes: error: {message}", file=sys.stderr)
    sys.exit(2)


def prefix_of(name):
    for prefix, kind in KINDS:
        if re.match(prefix + r"\d", name):
            return prefix
    return None


def kind_of(name):
    return dict(KINDS).get(prefix_of(name))


def unit_of_name(name):
    first = re.split(r"[.\[$]", name, maxsplit=1)[0]
    return first if first.startswith("u_") else None


def register_group(name):
    """Register name without bit index and Yosys cell suffix (u_xy_stage.accumulate_x)."""
    return re.sub(r"(\[\d+\])*(\$.*)?$", "", name)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [c for c in columns if c not in header]
        if missing:
            fail(f"{path} lacks column {', '.join(missing)} (header: {' '.join(header)})")
        index = [header.index(c) for c in columns]
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, header has {len(header)}")
            rows.append([fields[i] for i in index])
    return rows


# Arguments and inputs
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("build", help="build folder holding STAGE.odb, or an .odb file")
parser.add_argument("--stage", default="6_final", help="database in the build folder (default 6_final)")
parser.add_argument("--power", help="sign-off power table instances.tsv of the same layout")
parser.add_argument("--out", required=True, help="folder for the dump and the tables")
parser.add_argument("--timing", action="store_true", help="also read setup slack at SS (Liberty, SPEF and constraints)")
parser.add_argument("--reuse-dump", action="store_true", help="read OUT/dump again instead of the database")
parser.add_argument("--kinds", default="gain,place",
                    help="comma list of kinds or name prefixes from KINDS to classify (default gain,place)")
arguments = parser.parse_args()

# Kinds asked for, each a kind of KINDS or one of its name prefixes
wanted = {}
for asked in arguments.kinds.split(","):
    asked = asked.strip()
    prefixes = [prefix for prefix, kind in KINDS if asked in (prefix, kind)]
    if not prefixes:
        parser.error(f"unknown kind {asked!r}, known: {', '.join(sorted({k for p, k in KINDS} | {p for p, k in KINDS}))}")
    for prefix in prefixes:
        wanted.setdefault(prefix, asked)
kinds = list(dict.fromkeys(wanted.values()))


def title(kind):
    prefixes = [prefix for prefix, asked in wanted.items() if asked == kind]
    return f"{kind}*" if prefixes == [kind] else f"{kind} ({', '.join(p + '*' for p in prefixes)})"


def joined(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


database = arguments.build if arguments.build.endswith(".odb") else os.path.join(arguments.build, arguments.stage + ".odb")
if not arguments.reuse_dump and not os.path.isfile(database):
    fail(f"database {database} not found")
if arguments.power:
    read_table(arguments.power, POWER_COLUMNS)
dump = os.path.join(arguments.out, "dump")
os.makedirs(dump, exist_ok=True)

# Connectivity dump
if not arguments.reuse_dump:
    environment = dict(os.environ, DATABASE=os.path.abspath(database), DUMP_DIR=os.path.abspath(dump))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", os.path.join(HERE, "dump_connectivity.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or "Dump:" not in result.stdout:
        fail(f"openroad dump of {database} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    print(result.stdout.strip().splitlines()[-1])

# Slack dump, from the repository root where the constraints source each other
if arguments.timing and not arguments.reuse_dump:
    build = os.path.dirname(os.path.abspath(database))
    root = os.path.dirname(os.path.dirname(HERE))
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, and the timing session needs the platform files")
    if not os.path.isdir(os.path.join(build, "lib")):
        fail(f"{build}/lib not found, and the timing session needs the build's Liberty files")
    environment = dict(os.environ, BUILD_DIR=build, LIB_DIR=os.path.join(build, "lib"), THREADS="2",
                       SDC="constraints/func.sdc", STAGE=os.path.basename(database)[:-4], DUMP_DIR=os.path.abspath(dump),
                       BUFFER_PREFIXES="|".join(wanted))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", os.path.join(HERE, "buffer_slack.tcl")],
                            env=environment, cwd=root, capture_output=True, text=True)
    if result.returncode != 0 or "Slack:" not in result.stdout:
        fail(f"openroad timing of {database} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    print(result.stdout.strip().splitlines()[-1])

master, cell_class, area, place = {}, {}, {}, {}
for name, cell, kind, size, x, y in read_table(os.path.join(dump, "cells.tsv"),
                                                ["instance", "master", "class", "area_um2", "x_um", "y_um"]):
    master[name], cell_class[name], area[name] = cell, kind, float(size)
    place[name] = (float(x), float(y))

driver, loads = {}, defaultdict(list)
inputs, outputs = defaultdict(dict), defaultdict(list)
for net, name, pin, role in read_table(os.path.join(dump, "pins.tsv"), ["net", "instance", "pin", "role"]):
    if role == "driver":
        driver[net] = (name, pin)
        if name != "PORT":
            outputs[name].append(net)
    else:
        loads[net].append((name, pin))
        if name != "PORT":
            inputs[name][pin] = net

power = {}
if arguments.power:
    for name, cell, internal, switching, leakage, total in read_table(arguments.power, POWER_COLUMNS):
        try:
            power[name] = (float(internal) * 1e3, float(switching) * 1e3)
        except ValueError:
            fail(f"{arguments.power}: power of {name} is not a number")


slack = {}
if arguments.timing:
    for name, value, slew in read_table(os.path.join(dump, "slack.tsv"), ["instance", "slack_ps", "slew_ps"]):
        slack[name] = (float(value), float(slew))


def is_buffer(name):
    return name != "PORT" and bool(BUFFER_MASTER.match(master[name])) and len(inputs[name]) == 1


def is_register(name):
    return name in master and bool(REGISTER_MASTER.match(master[name]))


def is_boundary(name):
    return is_register(name) or bool(GATE_MASTER.match(master[name])) or cell_class[name].startswith("BLOCK")


# Unit of every cell, by the rule of runs/cells-1 (units.py)
# Registers, clock gates and macros keep the unit of their name. A gate driving a
# net with a hierarchical name takes that unit, any other gate the unit most of
# its nearest loads have, walking back from the boundary inputs.
unit = {}
for name in master:
    if is_boundary(name) and unit_of_name(name):
        unit[name] = unit_of_name(name)
for name in master:
    if name not in unit:
        found = {unit_of_name(net) for net in outputs[name]} - {None}
        if len(found) == 1:
            unit[name] = found.pop()
frontier = set(unit)
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for pin, net in inputs[name].items():
            source = driver.get(net, ("PORT", ""))[0]
            if pin not in SKIP_PINS and source != "PORT" and source not in unit and not is_boundary(source):
                votes[source][unit[name]] += 1
    for name, count in votes.items():
        unit[name] = sorted(count.items(), key=lambda item: (-item[1], item[0]))[0][0]
    frontier = set(votes)


# Root of a buffer: first driver upstream that is not a buffer or inverter
def root_of(name):
    levels, seen = 0, set()
    while True:
        seen.add(name)
        net = next(iter(inputs[name].values()))
        source = driver.get(net)
        levels += 1
        if source is None:
            return ("UNDRIVEN", net), net, levels
        if not is_buffer(source[0]) or source[0] in seen:
            return source, net, levels
        name = source[0]


# Tree of a root net: buffers and the pins beyond them
tree_cache = {}


def tree_of(net):
    if net in tree_cache:
        return tree_cache[net]
    buffers, sinks, pending = [], [], [net]
    while pending:
        current = pending.pop()
        for name, pin in loads[current]:
            if is_buffer(name) and name not in buffers:
                buffers.append(name)
                pending += outputs[name]
            elif not is_buffer(name):
                sinks.append((name, pin))
    tree_cache[net] = (buffers, sinks)
    return buffers, sinks


# Registers reached through logic from the sinks of a tree
# Scan, scan enable and clock pins are not followed, since the scan chains join
# the bits of a register group Q to SI and would show every group as a loop.
def registers_reached(sinks):
    reached, seen = set(), set()
    pending = [name for name, pin in sinks if name != "PORT" and pin not in SKIP_PINS]
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        if is_boundary(name):
            reached.add(name)
            continue
        for net in outputs[name]:
            pending += [load for load, pin in loads[net] if load != "PORT" and pin not in SKIP_PINS]
    return reached


def interface_of(port):
    for prefix in ("scan_en", "scan_in", "brick_in", "part_in", "field_out", "s_axi", "axi_rst_n", "rst_n", "clk", "axi_clk"):
        if port.startswith(prefix):
            return prefix
    return port


def classify(root, root_net, sinks):
    name, pin = root
    if name == "UNDRIVEN":
        return "undriven net", "-"
    if name == "PORT":
        interface = interface_of(pin)
        return ("scan_en tree", "-") if interface == "scan_en" else ("port input " + interface, "-")
    if cell_class[name].startswith("BLOCK"):
        return "SRAM read data", unit_of_name(name) or "-"
    if cell_class[name].startswith("CORE_TIE"):
        return "tie cell", "-"
    if GATE_MASTER.match(master[name]):
        return "clock gate output", unit_of_name(name) or "-"
    if is_register(name):
        owner = unit_of_name(name) or "(top)"
        group = register_group(name)
        if any(register_group(r) == group for r in registers_reached(sinks)):
            return "register feedback loop", owner
        return "register output", owner
    return "logic", unit.get(name, "(top)")


def load_unit(sinks):
    count = Counter(unit.get(name, "port") if name != "PORT" else "port" for name, pin in sinks if pin not in SKIP_PINS)
    return count.most_common(1)[0][0] if count else "-"


def fanout_bin(count):
    for low, high in zip(FANOUT_BINS, FANOUT_BINS[1:]):
        if count < high:
            return f"{low}" if high == low + 1 else f"{low}-{high - 1}"
    return f"{FANOUT_BINS[-1]}+"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def location(term):
    name, pin = term
    return place.get(name) if name not in ("PORT", "UNDRIVEN") else None


# Every buffer of the kinds asked for
rows = []
tree_class = {}
for name in sorted(master):
    kind = wanted.get(prefix_of(name))
    if kind is None or not is_buffer(name):
        continue
    root, root_net, levels = root_of(name)
    buffers, sinks = tree_of(root_net)
    if root_net not in tree_class:
        tree_class[root_net] = classify(root, root_net, sinks) + (load_unit(sinks),)
    label, owner, destination = tree_class[root_net]

    # Loads of this buffer and the net in front of it
    own_loads = [term for net in outputs[name] for term in loads[net]]
    input_net = next(iter(inputs[name].values()))
    series = len(loads[input_net]) == 1 and driver.get(input_net, ("PORT", ""))[0] != "PORT" and is_buffer(driver[input_net][0])
    start = location(root)
    span = max((distance(start, place[s]) for s, p in sinks if s != "PORT"), default=0.0) if start else 0.0
    internal, switching = power.get(name, (0.0, 0.0))
    setup, slew = slack.get(name, (float("nan"), float("nan")))
    rows.append(dict(name=name, kind=kind, master=master[name], area=area[name], label=label, unit=owner,
                     destination=destination, group=register_group(root[0]) if is_register(root[0]) else "-",
                     slack=setup, slew=slew, root=f"{root[0]}/{root[1]}", root_net=root_net, levels=levels, tree_buffers=len(buffers),
                     sinks=len(sinks), own_loads=len(own_loads),
                     buffer_loads=sum(is_buffer(n) for n, p in own_loads), series=series,
                     span=span, internal=internal, switching=switching, in_power=name in power))

if not rows:
    fail(f"no {' or '.join(title(k) for k in kinds)} buffers in {database}")
if power and not any(row["in_power"] for row in rows):
    fail(f"none of the buffers is in {arguments.power}, which belongs to another layout")

# Buffer table
with open(os.path.join(arguments.out, "buffers.tsv"), "w") as table:
    columns = ["name", "kind", "master", "area", "label", "unit", "destination", "group", "root", "root_net", "levels",
               "tree_buffers", "sinks", "own_loads", "buffer_loads", "series", "span", "slack", "slew", "internal",
               "switching"]
    table.write("\t".join(columns) + "\n")
    for row in rows:
        table.write("\t".join(f"{row[c]:.4f}" if isinstance(row[c], float) else str(row[c]) for c in columns) + "\n")


# Tables by class
def class_key(row, with_unit):
    return f"{row['label']} {row['unit']}" if with_unit and row["unit"] != "-" else row["label"]


report = open(os.path.join(arguments.out, "classes.txt"), "w")


def say(text=""):
    print(text)
    report.write(text + "\n")


say(f"database {database}")
say(f"power table {arguments.power or '(none)'}, {sum(r['in_power'] for r in rows)} of {len(rows)} buffers found in it")
for with_unit in (False, True):
    for kind in kinds:
        chosen = [row for row in rows if row["kind"] == kind]
        groups = defaultdict(list)
        for row in chosen:
            groups[class_key(row, with_unit)].append(row)
        say(f"\n{title(kind)} buffers by class{' and unit' if with_unit else ''}")
        say(f"{'class':44} {'count':>6} {'area_um2':>9} {'internal_mW':>11} {'switching_mW':>12} "
            f"{'trees':>6} {'fo1_trees':>9} {'series':>6} {'out_fo1':>7}")
        for key, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            say(f"{key:44} {len(members):6d} {sum(r['area'] for r in members):9.1f} "
                f"{sum(r['internal'] for r in members):11.3f} {sum(r['switching'] for r in members):12.3f} "
                f"{len({r['root_net'] for r in members}):6d} {sum(r['sinks'] == 1 for r in members):9d} "
                f"{sum(r['series'] for r in members):6d} {sum(r['own_loads'] == 1 for r in members):7d}")
        say(f"{'total':44} {len(chosen):6d} {sum(r['area'] for r in chosen):9.1f} "
            f"{sum(r['internal'] for r in chosen):11.3f} {sum(r['switching'] for r in chosen):12.3f}")

# Fanout of the root net trees, all kinds together
say("\nRoot net trees by class and number of loads (sinks beyond the buffers)")
bins = [fanout_bin(b) for b in FANOUT_BINS]
say(f"{'class':44} {'trees':>6} " + " ".join(f"{b:>7}" for b in bins) + f" {'median':>6} {'max':>5}")
trees = defaultdict(dict)
for row in rows:
    trees[row["label"]][row["root_net"]] = row["sinks"]
for label, sizes in sorted(trees.items(), key=lambda item: -len(item[1])):
    count = Counter(fanout_bin(s) for s in sizes.values())
    ordered = sorted(sizes.values())
    say(f"{label:44} {len(sizes):6d} " + " ".join(f"{count.get(b, 0):7d}" for b in bins)
        + f" {ordered[len(ordered) // 2]:6d} {ordered[-1]:5d}")
say(f"\nBuffers ({joined([title(k) for k in kinds])}) by the number of loads of their root net tree")
say(f"{'class':44} {'buffers':>7} " + " ".join(f"{b:>7}" for b in bins))
for label in sorted(trees, key=lambda l: -len(trees[l])):
    count = Counter(fanout_bin(r["sinks"]) for r in rows if r["label"] == label)
    say(f"{label:44} {sum(count.values()):7d} " + " ".join(f"{count.get(b, 0):7d}" for b in bins))

# Trees with one load: buffers only carry a wire
say("\nTrees with a single load: span from root to load (um) and buffers on them")
single = [r for r in rows if r["sinks"] == 1]
spans = Counter()
for row in single:
    spans["<10" if row["span"] < 10 else "10-30" if row["span"] < 30 else "30-60" if row["span"] < 60 else "60+"] += 1
say(f"buffers {len(single)}, area {sum(r['area'] for r in single):.1f} um2, "
    f"internal {sum(r['internal'] for r in single):.3f} mW, switching {sum(r['switching'] for r in single):.3f} mW, "
    f"by span {dict(sorted(spans.items()))}")

# Register groups with the most buffers
say(f"\nRegister groups with the most {joined([title(k) for k in kinds])} buffers")
widths = {kind: max(5, len(kind)) for kind in kinds}
say(f"{'register group':36} {'class':24} {'loads in':14} " + " ".join(f"{k:>{widths[k]}}" for k in kinds)
    + f" {'area_um2':>8} {'trees':>5} {'median_loads':>12} {'mW':>6}")
groups = defaultdict(list)
for row in rows:
    if row["group"] != "-":
        groups[row["group"]].append(row)
for group, members in sorted(groups.items(), key=lambda item: -len(item[1]))[:25]:
    sizes = sorted({r["root_net"]: r["sinks"] for r in members}.values())
    destination = Counter(r["destination"] for r in members).most_common(1)[0][0]
    say(f"{group:36} {members[0]['label']:24} {destination:14} "
        + " ".join(f"{sum(r['kind'] == k for r in members):{widths[k]}d}" for k in kinds)
        + f" {sum(r['area'] for r in members):8.1f} {len(sizes):5d} "
        f"{sizes[len(sizes) // 2]:12d} {sum(r['internal'] + r['switching'] for r in members):6.3f}")

# Setup slack at the buffer output
if slack:
    edges = [25, 100, 250]
    names = ["<25", "25-100", "100-250", "250+", "none"]
    say("\nSetup slack at the buffer output, SS (ps), buffers by class")
    say(f"{'kind and class':44} {'buffers':>7} " + " ".join(f"{n:>7}" for n in names) + f" {'median':>7}")
    for kind in kinds:
        labels = Counter(r["label"] for r in rows if r["kind"] == kind)
        for label in sorted(labels, key=lambda l: -labels[l]):
            values = [r["slack"] for r in rows if r["kind"] == kind and r["label"] == label]
            count = Counter("none" if v != v or v > 1e6 else names[sum(v >= e for e in edges)] for v in values)
            timed = sorted(v for v in values if v == v and v <= 1e6)
            median = f"{timed[len(timed) // 2]:7.0f}" if timed else f"{'-':>7}"
            say(f"{kind + ' ' + label:44} {len(values):7d} " + " ".join(f"{count.get(n, 0):7d}" for n in names) + f" {median}")

# Buffers that timing and slew do not call for
# A root tree of at most 7 loads is within what a flop or gate drives, and
# 250 ps of slack at SS covers a removed buffer several times over.
if slack:
    say("\nBuffers with slack of 250 ps or more and at most 7 loads on the root tree, and buffers in series")
    say(f"{'kind and class':44} {'buffers':>7} {'area_um2':>8} {'mW':>6} {'series':>6} {'series_250':>10}")
    for kind in kinds:
        labels = Counter(r["label"] for r in rows if r["kind"] == kind)
        for label in sorted(labels, key=lambda l: -labels[l]):
            members = [r for r in rows if r["kind"] == kind and r["label"] == label]
            relaxed = [r for r in members if r["slack"] >= 250 and r["sinks"] <= 7]
            series = [r for r in members if r["series"]]
            say(f"{kind + ' ' + label:44} {len(relaxed):7d} {sum(r['area'] for r in relaxed):8.1f} "
                f"{sum(r['internal'] + r['switching'] for r in relaxed):6.3f} {len(series):6d} "
                f"{sum(r['slack'] >= 250 for r in series):10d}")

# Other inserted buffers, counted only
other = Counter(kind_of(name) for name in master if prefix_of(name) not in (None, *wanted))
say("\nOther inserted buffers (not classified): " + ", ".join(f"{k} {v}" for k, v in sorted(other.items())))
report.close()
