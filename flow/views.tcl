# Hand-off views

source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set out build/views
file mkdir $out

# Read the final layout at one corner
# Each corner runs in a session of its own, because with several corners loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the level above.
read_db build/flow/10_eco.odb
foreach lib [corner_libs $corner] { read_liberty $lib }

# Read the constraints without the input drivers
# The timing model would otherwise count the driver of each port into every arc of the view.
set text {}
foreach file {constraints/rma_engine.sdc constraints/common.sdc constraints/func.sdc} {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string match "set_driving_cell*" $line]} continue
        if {[string match "source constraints/common.sdc" $line]} continue
        append text $line "\n"
    }
    close $handle
}
set view_sdc $out/rma_engine_views.sdc
set handle [open $view_sdc w]
puts $handle $text
close $handle
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Extract parasitics from the routed wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rma_engine_$corner.spef

# Write the timing model
write_timing_model $out/rma_engine_$corner.lib

# Write the abstract, netlist and constraints once
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/rma_engine.lef
    write_verilog $out/rma_engine.v
    foreach file {rma_engine.sdc common.sdc func.sdc shift.sdc} {
        file copy -force constraints/$file $out/$file
    }
}
puts "views: wrote the $corner views in $out"
