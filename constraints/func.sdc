# Functional mode: the flow's constraints with scan held off
source constraints/parula_fgu.sdc

# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
