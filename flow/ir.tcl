# Static IR drop at placement

source flow/open.tcl
read_db $flow_dir/6_dplace.odb

# Time the typical corner, where sign-off counts power
foreach lib [corner_libs TT] { read_liberty $lib }
read_constraints $design_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Peak workload activity
# Back-to-back 64-byte puts carry random payload on every port each cycle, and every root clock gate stays open.
set_power_activity -input -activity 0.5
set_power_activity -pins [get_pins -hierarchical */ENA] -activity 0 -duty 1.0
file mkdir $flow_dir/ir
report_power > $flow_dir/ir/power.rpt
report_power

# Spread each clock gate's power over the cells it clocks
# Before the clock tree is built a gate drives its registers directly, and its power would stand at one point of
# a rail. The tree's buffers will draw that power next to the registers, so it is shared out among them.
set scene [sta::cmd_scene]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set sinks [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] -filter "direction == input"] {
        $pin instance
    }]
    if {![llength $sinks]} continue
    lassign [sta::instance_power $gate $scene] internal switching leakage total
    set share [expr {$switching / [llength $sinks]}]
    set_pdnsim_inst_power -inst [get_full_name $gate] -power [expr {$internal + $leakage}]
    foreach sink $sinks {
        set_pdnsim_inst_power -inst [get_full_name $sink] -power [expr {[lindex [sta::instance_power $sink $scene] 3] + $share}]
    }
}

# Macro power, as the specification counts it
set macro_mw {fakeram_256x128 3.0 fakeregfile_128x64 1.5 fakeregfile_64x64 1.0}
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
}
set cell_total [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
puts [format "ir: power %.1f mW of cells and %.1f mW of macros" $cell_total $macro_total]

# M8 and M9 resistance
# The platform leaves the two top layers without resistance, so the extraction rules' values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Feed each net at its bumps
# Each bump is a source over its pad, so it feeds the M9 strap points under the pad.
set supply 0.7
set sources {}
set map [open $flow_dir/bumps.csv]
while {[gets $map line] >= 0} {
    if {![regexp {^B} $line]} continue
    lassign [split $line ,] name net x y pad
    dict lappend sources $net "$x, $y, $pad, [expr {$net eq "VDD" ? $supply : 0.0}]"
}
close $map

set summary [open $flow_dir/ir/summary.txt w]
puts $summary [format "cells_mw %.2f\nmacros_mw %.2f\nsupply_v %.2f" $cell_total $macro_total $supply]
foreach net {VDD VSS} {
    set vsrc $flow_dir/ir/$net.vsrc
    set file [open $vsrc w]
    puts $file [join [dict get $sources $net] "\n"]
    close $file
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    tee -variable text [list analyze_power_grid -net $net -vsrc $vsrc -voltage_file $flow_dir/ir/$net.voltage.csv]
    puts $summary "$net [string trim $text]"
}
close $summary
