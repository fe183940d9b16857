#!/usr/bin/env python3
"""Sign-off figures of two runs side by side, from each run's report.json."""
import json
import sys

FIGURES = [
    ("synth_cells", "synthesized cells", "{:,.0f}"),
    ("placed_cells", "sign-off cells", "{:,.0f}"),
    ("cell_area_um2", "cell area (um2)", "{:,.1f}"),
    ("utilisation_pct", "utilization (%)", "{:.1f}"),
    ("setup_slack_ns", "setup slack (ps)", "{:+.1f}", 1000),
    ("hold_slack_func_SS_ns", "hold slack SS (ps)", "{:+.1f}", 1000),
    ("hold_slack_func_FF_ns", "hold slack FF (ps)", "{:+.1f}", 1000),
    ("port_skew_ns", "port register skew SS (ps)", "{:.1f}", 1000),
    ("clock_skew_ns", "clock skew (ps)", "{:.1f}", 1000),
    ("clock_slew_ps", "clock pin slew TT (ps)", "{:.1f}"),
    ("clock_latency_ns", "clk mean arrival SS (ps)", "{:.1f}", 1000),
    ("wire_length_um", "wire length (mm)", "{:.1f}", 0.001),
    ("vias", "vias", "{:,.0f}"),
    ("combinational_power_mw", "combinational power (mW)", "{:.3f}"),
    ("sequential_power_mw", "register power (mW)", "{:.3f}"),
    ("clock_power_mw", "clock power (mW)", "{:.3f}"),
    ("leakage_power_mw", "leakage (mW)", "{:.3f}"),
    ("macro_power_mw", "SRAM power (mW)", "{:.2f}"),
    ("power_mw", "total power (mW)", "{:.2f}"),
    ("ir_drop_pct", "IR drop (%)", "{:.2f}"),
    ("bench_latency_cycles", "latency (cycles)", "{:.0f}"),
    ("bench_particle_interval_cycles", "particle interval (cycles)", "{:.0f}"),
]

if len(sys.argv) != 5:
    sys.exit("usage: compare_figures.py NAME_A REPORT_A NAME_B REPORT_B")
names = sys.argv[1::2]
reports = []
for path in sys.argv[2::2]:
    with open(path) as handle:
        figures = json.load(handle).get("figures")
    if not figures:
        sys.exit(f"{path}: no figures")
    reports.append(figures)

print(f"{'figure':30} {names[0]:>12} {names[1]:>12} {'change':>8}")
for entry in FIGURES:
    key, label, form = entry[:3]
    scale = entry[3] if len(entry) > 3 else 1
    values = []
    for path, figures in zip(sys.argv[2::2], reports):
        if key not in figures:
            sys.exit(f"{path}: no figure {key}")
        values.append(figures[key] * scale)
    change = f"{100 * (values[1] - values[0]) / values[0]:+.1f}%" if values[0] else ""
    print(f"{label:30} {form.format(values[0]):>12} {form.format(values[1]):>12} {change:>8}")

logic = [sum(figures[key] for key in ("combinational_power_mw", "sequential_power_mw", "clock_power_mw"))
         for figures in reports]
print(f"{'logic, register, clock (mW)':30} {logic[0]:12.3f} {logic[1]:12.3f} {100 * (logic[1] - logic[0]) / logic[0]:+7.1f}%")
