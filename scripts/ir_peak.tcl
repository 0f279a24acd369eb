# Static IR drop at a multiple of peak power

source scripts/open_layout.tcl
read_layout $::env(IR_DEF)
puts "ir_peak: [time_typical $::env(IR_SPEF)]"

# Peak activity
# Without the workload's activity, every input toggles on half of the cycles and every clock gate stays open.
if {$::env(IR_ACTIVITY) ne ""} {
    tee -variable annotation [list read_saif -scope rma_tb/dut $::env(IR_ACTIVITY)]
    regexp {Annotated (\d+) pin} $annotation -> annotated
    set pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
    puts "ir_peak: workload activity on $annotated of $pins pins"
    if {$annotated < 0.95 * $pins} {
        error "the activity does not fit this layout"
    }
} else {
    set_power_activity -input -activity 0.5
    set_power_activity -pins [get_pins -hierarchical */ENA] -activity 0 -duty 1.0
    puts "ir_peak: estimated activity"
}

# Instance power
set scene [sta::cmd_scene]
set power {}
foreach cell [get_cells *] {
    dict set power [get_full_name $cell] [lindex [sta::instance_power $cell $scene] 3]
}

# Spread clock gate power
# Before the clock tree is built, a gate drives its registers directly and its power would stand at one point.
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set sinks [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    if {![llength $sinks]} continue
    set switching [lindex [sta::instance_power $gate $scene] 1]
    set share [expr {$switching / [llength $sinks]}]
    set name [get_full_name $gate]
    dict set power $name [expr {[dict get $power $name] - $switching}]
    foreach sink $sinks {
        set name [get_full_name $sink]
        dict set power $name [expr {[dict get $power $name] + $share}]
    }
}

# Macro power
set cell_total 0.0
foreach {name watts} $power { set cell_total [expr {$cell_total + $watts}] }
set macro_total 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $::env(IR_MACRO_MW) $master]} {
        set name [get_full_name $cell]
        set watts [expr {[dict get $::env(IR_MACRO_MW) $master] * 1e-3}]
        set cell_total [expr {$cell_total - [dict get $power $name]}]
        dict set power $name $watts
        set macro_total [expr {$macro_total + $watts}]
    }
}
puts [format "ir_peak: peak %.2f mW of cells and %.2f mW of macros, scaled by %s" \
    [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] $::env(IR_SCALE)]

dict for {name watts} $power {
    set_pdnsim_inst_power -inst $name -power [expr {$watts * $::env(IR_SCALE)}]
}

# M8 and M9 resistance
# The kit leaves both layers without resistance, and sign-off takes the same value.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Analyze each rail
set results [open $::env(IR_OUT)/rails.txt w]
puts $results [format "cells_mw %.4f\nmacros_mw %.4f" [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}]]
foreach net {VDD VSS} {
    set voltage [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $voltage
    tee -variable text [list analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc \
        -voltage_file $::env(IR_OUT)/$net.voltage.csv]
    puts $results "rail $net\n$text"
}
close $results
puts "ir_peak: rails written to $::env(IR_OUT)/rails.txt"
