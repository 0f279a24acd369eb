# Worst path of each class on the final layout

source flow/open.tcl
open_stage final
set ::clock_tree_built 1
read_sdc $design_sdc
read_spef $flow_dir/parasitics/final.spef
file mkdir $flow_dir/reports
write_path_classes final_slow
