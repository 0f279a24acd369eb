# Worst path of each class on the final layout

source flow/open.tcl
open_stage final
set ::clock_tree_built 1
read_sdc constraints/rma_engine.sdc
read_spef build/flow/parasitics/final.spef
file mkdir build/flow/reports
write_path_classes final_slow
