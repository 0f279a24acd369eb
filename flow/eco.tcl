# Setup and electrical ECO

source flow/open.tcl
open_stage_corners 10_hold
set ::clock_tree_built 1
read_sdc $design_sdc

# Repair slew to a tighter limit where the design asks for it
# Sign-off's extraction can read a slew a few picoseconds above the flow's on a long net that the flow left just
# under its limit, so such a design keeps a margin below the cells' 320 ps here.
if {[info exists eco_max_transition]} { set_max_transition $eco_max_transition [current_design] }

# Time the layout after the hold pass at both corners
read_spef $flow_dir/parasitics/10_hold.spef
time_inputs_at_fast_mean
report_timing_summary eco_before
write_timing_reports eco_before
set before [eco_figures]

# Repair setup, hold, slew and capacitance on the extracted wires
# Each round extracts, repairs, legalizes the changed cells and routes them again. Setup is repaired to the
# floor of 25 ps that the specification derives (Setup floor for downsizing), and hold to the margin of the
# fast-corner pass before.
remove_fillers
free_delay_cells
source tools/eco_repair.tcl
set setup_floor 25
set hold_margin 8.5
repair_routed $setup_floor $hold_margin
check_placement -verbose

# Downsize cells on paths with setup slack well above the floor
# Each cell whose worst path at the slow corner keeps 40 ps over the floor of 25 ps takes the next smaller drive
# of its family, in the same threshold flavor. The SRAM paths, whose slow-corner delays rest on typical views,
# the hold cells, the port buffers and the clock network keep their cells, as the specification derives (Setup
# floor for downsizing). The repair that follows restores the floor on any path that the change took below it.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]]
set kept [dict create]
foreach cell [concat \
    [get_fanin -to [get_pins -quiet $macro_pins -filter "direction == input"] -only_cells -flat] \
    [get_fanout -from [get_pins -quiet $macro_pins -filter "direction == output"] -only_cells -flat]] {
    dict set kept [get_full_name $cell] 1
}

# Keep the control and error-log logic at its repaired sizes
# A metal change there loads the nets that it taps, and its paths lost 30 to 40 ps to the downsizing on a
# trial layout, to 51 ps, so the cells around the csr and csr_core registers keep the margin.
set control [get_cells -quiet [list ${hierarchy}u_csr.*\$_DFF* ${hierarchy}u_csr_core.*\$_DFF*]]
set control_count 0
foreach cell [concat \
    [get_fanin -to [get_pins -quiet -of_objects $control -filter "direction == input"] -only_cells -flat -levels 12] \
    [get_fanout -from [get_pins -quiet -of_objects $control -filter "direction == output"] -only_cells -flat -levels 12]] {
    if {![dict exists $kept [get_full_name $cell]]} { incr control_count }
    dict set kept [get_full_name $cell] 1
}
puts "eco: [llength $control] control and error-log registers, $control_count cells around them kept"
if {![llength $control]} { error "eco: no csr or csr_core register found" }
set families [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)f?_(ASAP7_75t_(?:SL|L|R))$} $name -> base size flavor]} continue
        if {[llength [lsearch -all -inline [lmap pattern $dont_use { string match $pattern $name }] 1]]} continue
        set size [string map {p .} $size]
        if {[string index $size 0] eq "."} { set size 0$size }
        dict lappend families "$base $flavor" [list $size $name]
    }
}
time_routed 10_repair
set recover_before [eco_figures]
set changes {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $kept $name] || [regexp {^(hold|input|output|clkbuf|clkload|scan_|spare_)} $name]} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)f?_(ASAP7_75t_(?:SL|L|R))$} $master -> base size flavor]} continue
    if {![dict exists $families "$base $flavor"]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1 || [sta::is_clock [lindex $outputs 0]]} continue
    set slack [get_property $outputs slack_max]
    if {$slack eq "INF" || $slack < $setup_floor + 40} continue
    set size [string map {p .} $size]
    if {[string index $size 0] eq "."} { set size 0$size }
    set smaller ""
    foreach entry [lsort -real -index 0 [dict get $families "$base $flavor"]] {
        if {[lindex $entry 0] < $size} { set smaller [lindex $entry 1] }
    }
    if {$smaller ne ""} { lappend changes $cell $smaller }
}
global_route -start_incremental
foreach {cell smaller} $changes { replace_cell $cell $smaller }
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/recover_drc.rpt -verbose 1
check_placement -verbose
time_routed 10_recover
puts "eco: [expr {[llength $changes] / 2}] cells downsized, [dict size $kept] on SRAM paths kept"
write_eco_report $recover_before [eco_figures] $flow_dir/reports/eco_recover.rpt

# Repair what the downsizing left short of the floors, slew or capacitance
repair_routed $setup_floor $hold_margin
check_placement -verbose

# Fill the rows again
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
check_constrained

# Write the final layout and netlist
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 10_eco
file copy -force $flow_dir/10_eco.def $flow_dir/final.def
file copy -force $flow_dir/10_eco.odb $flow_dir/final.odb
write_verilog $flow_dir/final.v

# Time the final layout and compare
time_routed 10_eco
file copy -force $flow_dir/parasitics/10_eco.spef $flow_dir/parasitics/final.spef
report_timing_summary eco_after
write_timing_reports final
write_path_classes final
write_eco_report $before [eco_figures] $flow_dir/reports/eco.rpt
