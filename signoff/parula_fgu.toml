include = "signoff/parula_fgu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Budgets of the ports that the specification budgets in the other mode only
# Scan ports at functional speed: half the period outside, the AXI chain on axi_clk
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 0.94]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 0.94]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Functional ports while the chains shift keep their functional budgets
[[timing.port]]
name = "part_in_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "field_out_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "brick_in_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the same synchronizers, which stay out of the scan chains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement; functional mode holds scan_en low"
