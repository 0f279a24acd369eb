# Timing and electrical ECO

source flow/open.tcl
open_stage_corners 9_droute
set ::clock_tree_built 1
read_sdc constraints/rma_engine.sdc

# Read sign-off's parasitics of this layout, or extract them where it has none yet
# Sign-off's files count only when they are newer than the routed stage, since they describe the layout that it read.
set parasitics build/signoff/rma_engine/parasitics
set routed [file mtime build/flow/9_droute.odb]
if {[file exists $parasitics/SS.spef] && [file exists $parasitics/FF.spef] &&
    [file mtime $parasitics/SS.spef] > $routed && [file mtime $parasitics/FF.spef] > $routed} {
    read_spef -corner slow $parasitics/SS.spef
    read_spef -corner fast $parasitics/FF.spef
    puts "eco: parasitics from sign-off"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    puts "eco: parasitics extracted here"
}
report_timing_summary eco_start
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/reports/eco_start.electrical.rpt

# Repair on the routed database
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc build/flow/reports/eco_drc.rpt -verbose 1

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies
check_constrained

# Write the final layout and netlist
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 10_eco
file copy -force build/flow/10_eco.def build/flow/final.def
write_verilog build/flow/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_timing_summary eco_end
write_timing_reports final
