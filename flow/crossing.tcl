# Paths between the core and control clocks

source flow/open.tcl
set side $::env(CROSSING_SIDE)

# Open setup at the slow corner and hold at the fast corner alone
if {$side eq "setup"} {
    open_stage_corners final
    set corner_option {-corner slow}
    set delay max
} else {
    open_stage_fast final
    set corner_option {}
    set delay min
}
set ::clock_tree_built 1
read_sdc $design_sdc
read_spef $flow_dir/parasitics/final.spef

# Write the worst register paths of each direction
# The scan inputs are left out, since scan_en holds every chain still in func, and in shift both clocks come
# from one source in phase.
set handle [open $::env(CROSSING_OUT) w]
foreach {launch capture} {core_clk ctrl_clk ctrl_clk core_clk} {
    set data_pins {}
    foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
        if {[get_property $pin lib_pin_name] ni {SI SE}} { lappend data_pins $pin }
    }
    set ends [find_timing_paths -from [all_registers -clock [get_clocks $launch]] -to $data_pins \
        -path_delay $delay {*}$corner_option -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    puts "crossing: $side from $launch to $capture, [llength $ends] paths"
    foreach path_end $ends {
        puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.2f" $side $launch $capture \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            [get_property $path_end slack]]
    }
}
close $handle
puts "crossing: wrote $::env(CROSSING_OUT)"
