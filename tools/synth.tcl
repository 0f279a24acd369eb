# Synthesis

source flow/settings.tcl
set out [lindex $argv 0]
file mkdir $out

set_thread_count $threads

# Read the slow corner, macros last
read_liberty -dont_use $dont_use $synth_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# Keep every register of the source
# Sign-off pairs registers by name with the RTL, and equivalence needs the same polarity for the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build the request queue from flops
# A queue of 32 entries of about 660 bits each is the largest depth the plan allows.
set_memory_limit 32768

# Read the source
set sources [lsearch -all -inline -not [split [string trim [read [open $build/sources.f]]] "\n"] {}]
read_rtl -top $design {*}$sources
link_design $design
read_sdc -read_dir /opt/signoff $design_sdc

synthesize -stages $out/stages

write_netlist $out/$design.v
report_design_area
report_cell_usage -flat > $out/cells.txt
report_checks -group_path_count 5 > $out/timing.txt
