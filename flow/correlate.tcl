# Endpoint slacks for correlation

source flow/open.tcl
set stage $::env(CORRELATE_STAGE)
set out $::env(CORRELATE_OUT)
open_stage_corners $stage
set ::clock_tree_built 1
read_sdc constraints/rma_engine.sdc
read_spef -corner slow build/flow/parasitics/$stage.spef
read_spef -corner fast build/flow/parasitics/$stage.spef

# Write one line for a path end
proc write_end {handle side corner path_end} {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    puts $handle [format "%s\t%s\t%s\t%s\t%.2f" $side $corner $end $start [get_property $path_end slack]]
}

# Write the worst endpoints of each side
set handle [open $out w]
foreach {side delay corner} {setup max slow hold min fast} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 -endpoint_path_count 1 \
        -sort_by_slack]
    foreach path_end $ends { write_end $handle $side $corner $path_end }
    puts "correlate: $side at $corner, [llength $ends] endpoints"
}

# Write the endpoints named by the other timer
if {[info exists ::env(CORRELATE_PINS)]} {
    set pins [open $::env(CORRELATE_PINS)]
    foreach line [split [string trim [read $pins]] "\n"] {
        lassign [split $line "\t"] side pin
        set delay [expr {$side eq "setup" ? "max" : "min"}]
        set corner [expr {$side eq "setup" ? "slow" : "fast"}]
        set path_end [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $pin] -endpoint_path_count 1]
        if {[llength $path_end] != 1} { error "correlate: no $side path to $pin" }
        write_end $handle $side $corner [lindex $path_end 0]
    }
    close $pins
}
close $handle
puts "correlate: wrote $out"
