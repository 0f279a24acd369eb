# Global placement

source flow/open.tcl
open_stage 3_grid

global_placement -timing_driven -routability_driven -density 0.70

# Connect the supplies of the cells that placement added
global_connect
check_supplies
check_constrained

estimate_parasitics -placement
report_timing_summary global_placement
save_stage 4_gplace
