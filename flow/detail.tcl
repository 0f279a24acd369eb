# Detailed placement

source flow/open.tcl
open_stage 5_repair

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constrained

# Write the placed timing
estimate_parasitics -placement
report_timing_summary detailed_placement
file mkdir build/flow/reports
foreach clock {core_clk ctrl_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -format full_clock_expanded > build/flow/reports/$clock.setup.rpt
    report_checks -path_delay max -path_group $clock -group_path_count 50 -format end > build/flow/reports/$clock.ends.rpt
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/flow/reports/hold.rpt
report_tns -digits 1 > build/flow/reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/reports/electrical.rpt
write_path_classes placed

save_stage 6_dplace
