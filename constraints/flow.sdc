# Flow constraints: the functional constraints with scan_en free
# Read by placement, the clock tree and routing only. With the enable free,
# repair_design buffers scan_en like any other net, and hold repair sees the
# shift paths (Q to SI) beside the functional ones in one pass. Sign-off reads
# func.sdc and shift.sdc, which hold scan_en by case analysis.
source constraints/parula_fgu.sdc

# scan_en is constant in both sign-off modes, so its own paths have no hold
# check there; here they would only draw delay buffers into its tree.
set_false_path -hold -from [get_ports scan_en]
