# Timing and electrical ECO

source flow/open.tcl
open_stage_corners 10_hold
set ::clock_tree_built 1
read_sdc constraints/rma_engine.sdc

# Time the layout after the hold pass at both corners
read_spef build/flow/parasitics/10_hold.spef
report_timing_summary eco_before
write_timing_reports eco_before
set before [eco_figures]

# Repair setup, hold, slew and capacitance on the extracted wires
# Each round extracts, repairs, legalizes the changed cells and routes them again. Hold is repaired with 2 ps in
# hand, because the flow's extraction reads up to 1.5 ps more hold slack at FF than sign-off's does.
remove_fillers
free_delay_cells
source tools/eco_repair.tcl
repair_routed 0 2
check_placement -verbose

# Downsize cells on paths with setup slack above the floor
# The floor and the exclusion of the SRAM paths, whose slow-corner delays rest on typical views, are derived in
# the specification (Setup floor for downsizing).
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]]
set macro_cells {}
foreach cell [concat \
    [get_fanin -to [get_pins -quiet $macro_pins -filter "direction == input"] -only_cells -flat] \
    [get_fanout -from [get_pins -quiet $macro_pins -filter "direction == output"] -only_cells -flat]] {
    if {[get_full_name $cell] ne ""} { lappend macro_cells $cell }
}
set_dont_touch $macro_cells
puts "eco: [llength $macro_cells] cells on SRAM paths held out of the downsizing"
time_routed 10_repair
set recover_before [eco_figures]
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 50
detailed_placement
global_route -end_incremental
detailed_route -output_drc build/flow/reports/recover_drc.rpt -verbose 1
unset_dont_touch $macro_cells
check_placement -verbose
time_routed 10_recover
write_eco_report $recover_before [eco_figures] build/flow/reports/eco_recover.rpt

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

# Time the final layout and compare
time_routed 10_eco
report_timing_summary eco_after
write_timing_reports final
write_eco_report $before [eco_figures] build/flow/reports/eco.rpt
