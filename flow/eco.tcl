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
