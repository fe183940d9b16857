# Flow constraints: the functional constraints with scan_en free
# Read by placement, the clock tree and routing only. With the enable free,
# repair_design buffers scan_en like any other net, and hold repair sees the
# shift paths (Q to SI) beside the functional ones in one pass. Sign-off reads
# func.sdc and shift.sdc, which hold scan_en by case analysis.
source constraints/parula_fgu.sdc

# scan_en is constant in functional operation and while the chains shift, and
# the tester changes it only between shift and capture at the 10 ns shift
# clock. Its tree to 4,500 pins gets that period as a bound instead of the
# core clock's, which would only draw setup repair into it. Its hold has no
# check in either mode.
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
