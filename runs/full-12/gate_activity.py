#!/usr/bin/env python3
"""Share of register clock edges that each clock gate passes on the sign-off workload."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: gate_activity.py ACTIVITY_TCL CTS_LOG")
activity_path, cts_log = sys.argv[1:]

# Toggle rates from the sign-off activity
activity = {}
line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(activity_path) as handle:
    for line in handle:
        match = line_pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
if not activity:
    sys.exit(f"{activity_path}: no activity lines")

# Registers below each clock net, from the clock tree builder's log
sinks = {}
with open(cts_log) as handle:
    for line in handle:
        match = re.search(r'Clock net "(.*)" (?:for registers )?has (\d+) sinks', line)
        if match:
            sinks[match.group(1).replace("\\", "")] = int(match.group(2))
if "clk_regs" not in sinks:
    sys.exit(f"{cts_log}: no sink count for clk_regs")

gates = sorted({name.rsplit(".u_icg.", 1)[0] for name in activity if ".u_icg." in name})
if len(gates) == 0:
    sys.exit("no clock gates in the activity")

print(f"{'clock gate':48} {'registers':>9} {'passed':>7} {'edges off':>9}")
total_registers = 0
total_off = 0.0
for gate in gates:
    clock = activity.get(gate + ".u_icg.CLK")
    gated = activity.get(gate + ".u_icg.GCLK")
    if clock is None or gated is None or clock == 0:
        sys.exit(f"{gate}: no clock or gated clock activity")
    scope, cell = gate.rsplit(".", 1)
    net = scope + "." + cell.replace("u_cg_", "clk_")
    if net not in sinks:
        sys.exit(f"{gate}: no sink count for {net}")
    passed = gated / clock
    registers = sinks[net]
    total_registers += registers
    total_off += registers * (1 - passed)
    print(f"{gate:48} {registers:9d} {passed:7.3f} {registers * (1 - passed):9.1f}")

ungated = sinks["clk_regs"] + sinks.get("axi_clk_regs", 0)
all_registers = total_registers + ungated
print(f"{'registers behind gates':48} {total_registers:9d}")
print(f"{'registers on the ungated trees':48} {ungated:9d}")
print(f"share of all register clock edges gated off: {total_off / all_registers:.3f}")
print(f"share of gated registers' edges gated off: {total_off / total_registers:.3f}")
