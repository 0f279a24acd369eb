# Final hold at the fast corner alone

source flow/open.tcl
open_stage_fast 10_eco
set ::clock_tree_built 1
read_sdc $design_sdc

# Time the final layout as sign-off times its fast corner
# The ECO stage repairs at both corners, where the inputs read up to 5.1 ps less hold slack than in a session
# of the fast corner alone, so the final hold is read here.
read_spef $flow_dir/parasitics/10_eco.spef
report_timing_summary final_fast
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $flow_dir/reports/final_fast.hold.rpt
