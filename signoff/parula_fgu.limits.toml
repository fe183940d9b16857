# Parula-FGU limits from the specification
kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed cells; ceiling at twice that
cells = 100000

# clk and axi_clk come from one source with a fixed phase
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

# M8 and M9 belong to the chip's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The SRAM views carry no power data
[power]
macro_mw.fakeram_256x64 = 3.5

# Clocks by mode
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Functional port budgets
[[timing.port]]
name = "part_in_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "field_out_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "brick_in_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# Scan shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput and latency at ten lanes
[[goal]]
figure = "bench_particle_interval_cycles"
max = 32

[[goal]]
figure = "bench_latency_cycles"
max = 53

# Outline at RTL freeze: 53% starting utilization of the frozen netlist gives
# a 191.4 x 127.4 um die (24,389 um2); 1% is left for the netlist's last fixes
[[goal]]
figure = "die_area_um2"
max = 24650

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53
