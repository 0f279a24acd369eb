# Timing repair

source flow/open.tcl
open_stage 4_stitch
estimate_parasitics -placement

# Buffer every port that switches
buffer_ports

repair_design
repair_timing -setup

global_connect
check_supplies
estimate_parasitics -placement
report_timing_summary repair
save_stage 5_repair
