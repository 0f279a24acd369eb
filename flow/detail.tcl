# Detailed placement

source flow/open.tcl
open_stage 5_repair

detailed_placement
optimize_mirroring
check_placement -verbose

# Fix the revision tie cells and their partners where they now stand, as the spares are fixed
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${hierarchy}u_csr.u_revision.g_bit*u_tie [$inst getName]] || [string match spare_revision_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
if {$fixed != 16} { error "detail: $fixed revision tie cells fixed, not 16" }

global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constrained

# Write the placed timing
estimate_parasitics -placement
report_timing_summary detailed_placement
file mkdir $flow_dir/reports
foreach clock {core_clk ctrl_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -format full_clock_expanded > $flow_dir/reports/$clock.setup.rpt
    report_checks -path_delay max -path_group $clock -group_path_count 50 -format end > $flow_dir/reports/$clock.ends.rpt
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $flow_dir/reports/hold.rpt
report_tns -digits 1 > $flow_dir/reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/electrical.rpt
write_path_classes placed

save_stage 6_dplace
