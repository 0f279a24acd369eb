# Global routing

source flow/open.tcl
open_stage_corners 7_cts
set ::clock_tree_built 1
read_sdc $design_sdc
set_wire_rc -clock -layer M5

# Keep M5 off the pin edge of each 128x64 register file
# Its M4 supply bars start 48 nm from the pins, so a via dropped onto a pin needs an M4 patch that reaches a bar.
# With M5 blocked over the pin edge, the router enters the pins on M4 from the channel instead.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - 60}] [$box yMin] [expr {[$box xMin] + 100}] [$box yMax]
}

# Route the signals on M2 to M7
# M8 and M9 carry only the power mesh. M2 and M3 lose part of their capacity to the cell pins and the rails' vias.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
file mkdir $flow_dir/reports
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

# Repair against the routed wires
estimate_parasitics -global_routing
report_timing_summary global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# Hold is repaired only where it fails. The tree stage left every end 3 ps in hand on placement estimates, and
# padding the ends that now meet narrowly would add a second cell to most of them, while the routed stage
# repairs what extraction still finds.
time_inputs_at_fast_mean
free_delay_cells
keep_port_buffers 0
repair_timing -hold -hold_margin -0.5
keep_port_buffers 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt

global_connect
check_supplies
check_constrained
estimate_parasitics -global_routing
report_timing_summary global_route_repair
write_timing_reports groute
write_path_classes groute
save_stage 8_groute
