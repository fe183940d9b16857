include = "signoff/parula_fgu.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder (make BUILD=...)
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

# Functional ports while the chains shift: 612 ps for the particle, field and
# brick ports, 750 ps for AXI4-Lite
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

# AXI4-Lite register file
# Every register holds one writable bit (CONTROL.enable, COMMAND.clear) in
# byte lane 0, and the slave answers only OKAY (00) or SLVERR (10).
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit above bit 0, so the other data bits and byte strobes are read by nothing"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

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

# Deliberate test bugs: each holds one handshake output high for one cycle
# into its reset, which the bench run reset_ports must catch
[[fault]]
patch = "tests/faults/reset_held_field_out_valid.patch"
fails = "bench:run/test=reset_ports"

[[fault]]
patch = "tests/faults/reset_held_part_in_ready.patch"
fails = "bench:run/test=reset_ports"

[[fault]]
patch = "tests/faults/reset_held_brick_in_ready.patch"
fails = "bench:run/test=reset_ports"

[[fault]]
patch = "tests/faults/reset_held_awready.patch"
fails = "bench:run/test=reset_ports"

[[fault]]
patch = "tests/faults/reset_held_wready.patch"
fails = "bench:run/test=reset_ports"

[[fault]]
patch = "tests/faults/reset_held_arready.patch"
fails = "bench:run/test=reset_ports"

[[fault]]
patch = "tests/faults/reset_held_bvalid.patch"
fails = "bench:run/test=reset_ports"

[[fault]]
patch = "tests/faults/reset_held_rvalid.patch"
fails = "bench:run/test=reset_ports"
