# Hand-off views of one corner

source flow/settings.tcl
set_thread_count 4
set corner $::env(VIEW_CORNER)
set out $build/views
set work $build/views_work
file mkdir $out $work

# Read the final layout at this corner
# Each corner runs in a session of its own, because with several corners loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the level above.
read_db $flow_dir/final.odb
foreach lib [corner_libs $corner] { read_liberty $lib }
puts "views: read the final layout with the $corner libraries"

# Write the model constraints without the input drivers
# The timing model would otherwise count each port's driver, the clock ports' too, into every arc of the view.
# scan_en stays free as in the flow, so the scan ports keep their arcs.
# The design's other constraint files are taken in where they are sourced, and the common ones go last.
proc model_text {file} {
    set text {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string match "set_driving_cell*" $line]} continue
        if {[string match "source constraints/common.sdc" $line]} continue
        if {[regexp {^source (constraints/\S+)$} $line -> included]} {
            append text [model_text $included]
            continue
        }
        append text $line "\n"
    }
    close $handle
    return $text
}
set text [model_text $design_sdc][model_text constraints/common.sdc]
set model_sdc $work/${design}_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $text
close $handle

# Extract the routed wires, or read the layout's own parasitics
# Extraction alone leaves the timer without wires, so the result goes through a SPEF file in both cases.
set spef $out/${design}_$corner.spef
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    file copy -force $::env(VIEW_SPEF) $spef
    puts "views: parasitics from $::env(VIEW_SPEF)"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    puts "views: extracted parasitics into $spef"
}
read_spef $spef

# Time the block on the model constraints
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "views: wrote $out/${design}_$corner.lib"

# Write the abstract once
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "views: wrote $out/$design.lef"
}
