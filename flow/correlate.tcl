# Endpoint slacks for correlation

source flow/open.tcl
set stage $::env(CORRELATE_STAGE)
set side $::env(CORRELATE_SIDE)

# Open setup at both corners and hold at the fast corner alone, as the ECO stage repairs them
if {$side eq "setup"} {
    open_stage_corners $stage
    set corner_option {-corner slow}
} else {
    open_stage_fast $stage
    set corner_option {}
}
set ::clock_tree_built 1
read_sdc $design_sdc
read_spef $flow_dir/parasitics/$stage.spef
set delay [expr {$side eq "setup" ? "max" : "min"}]

# Write one line for a path end
proc write_end {handle side path_end} {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    puts $handle [format "%s\t%s\t%s\t%.2f" $side $end $start [get_property $path_end slack]]
}

# Write the worst endpoints
set handle [open $::env(CORRELATE_OUT) w]
set ends [find_timing_paths -path_delay $delay {*}$corner_option -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack]
foreach path_end $ends { write_end $handle $side $path_end }
puts "correlate: $side, [llength $ends] endpoints"

# Write the endpoints named by sign-off
set pins [open $::env(CORRELATE_PINS)]
foreach line [split [string trim [read $pins]] "\n"] {
    lassign [split $line "\t"] pin_side pin
    if {$pin_side ne $side} continue
    set path_end [find_timing_paths -path_delay $delay {*}$corner_option -to [get_pins $pin] -endpoint_path_count 1]
    if {[llength $path_end] != 1} { error "correlate: no $side path to $pin" }
    write_end $handle $side [lindex $path_end 0]
}
close $pins
close $handle
puts "correlate: wrote $::env(CORRELATE_OUT)"
