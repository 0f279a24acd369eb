# Hold ECO at the fast corner

source flow/open.tcl
open_stage_fast 9_droute
set ::clock_tree_built 1
read_sdc $design_sdc

# Time the routed layout at the fast corner alone
# With one corner loaded, each port budget counts from the register nearest that corner's mean arrival, as in
# sign-off's own session of the corner. With both corners loaded it counts from one register for both, whose
# fast arrival can lie 5 ps from the fast mean, so the two-corner stage reads the inputs' hold that far from
# sign-off.
read_spef $flow_dir/parasitics/9_droute.spef
report_timing_summary eco_hold_before
set before [eco_figures]

# Repair hold on the extracted wires
# The margin of 8.5 ps keeps sign-off's hold at FF at the release floor of 2.9 ps, since the flow's extraction
# read up to 5.4 ps more hold slack than sign-off's on the input paths of the release 1.2 layout (run 15).
remove_fillers
free_delay_cells
source tools/eco_repair.tcl
set hold_margin 8.5
repair_routed 0 $hold_margin
check_placement -verbose

# Fill the rows again
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Save ahead of extraction and compare
save_stage 10_hold
time_routed 10_hold
report_timing_summary eco_hold_after
write_eco_report $before [eco_figures] $flow_dir/reports/eco_hold.rpt
