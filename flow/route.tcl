# Detailed routing

source flow/open.tcl
open_stage_corners 8_groute
set ::clock_tree_built 1
read_sdc $design_sdc

# Route again from the saved placement
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1

# Fill every row in both threshold flavors, keeping the taps
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Save ahead of extraction, which drops the router's patches
save_stage 9_droute

# Time on the extracted wires
time_routed 9_droute
report_timing_summary detailed_route
write_timing_reports route
