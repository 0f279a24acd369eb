# Stage prologue

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# Read a saved stage for timing at the slow corner
proc open_stage {stage} {
    read_db $::flow_dir/$stage.odb
    foreach lib $::slow_libs { read_liberty $lib }
    read_constraints $::design_sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Free the delay cells for hold repair
# The bar on the smallest drive strengths also covers the HB delay cells, and one of them replaces a string of
# buffers on a path that is only too fast.
proc free_delay_cells {} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Read a saved stage for timing at the slow and fast corners
# The macro views are typical only, so both corners read the same copies.
proc open_stage_corners {stage} {
    define_corners slow fast
    read_db $::flow_dir/$stage.odb
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_constraints $::design_sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Read a saved stage for timing at the fast corner alone
proc open_stage_fast {stage} {
    read_db $::flow_dir/$stage.odb
    foreach lib $::fast_libs { read_liberty $lib }
    read_constraints $::design_sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Mark or free the buffers of the functional ports
# Setup repair may remove a port buffer, so they are kept from it. Hold repair only adds and resizes cells, and
# a free input buffer can become the delay itself, where a kept one gets delay cells ahead of it.
proc keep_port_buffers {keep} {
    set count 0
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match scan_* [$port getName]] || [$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
        foreach term [[$port getNet] getITerms] {
            if {[regexp {^(input|output)[0-9]+$} [[$term getInst] getName]]} {
                [$term getInst] setDoNotTouch $keep
                incr count
            }
        }
    }
    return $count
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
}

# Time a routed stage on its extracted wires
# The extraction reaches the timer only through a SPEF file, which is kept beside the stage. Every corner reads
# the same file, since the kit has one set of extraction rules.
proc time_routed {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    file mkdir $::flow_dir/parasitics
    write_spef $::flow_dir/parasitics/$name.spef
    read_spef $::flow_dir/parasitics/$name.spef
}

# Count the inputs' hold budgets from the fast corner's mean arrival
# With both corners loaded, the constraints take one reference register for both, nearest the mean at every
# corner, whose fast arrival can lie 5 ps from the fast mean. Sign-off times each corner alone, from a register
# at that corner's own mean, so the minimum input delays are set again from such a register at the fast corner.
proc time_inputs_at_fast_mean {} {
    set groups [list \
        core_clk [get_ports -filter "direction == input" {req_* rsp_* m_axi_* scan_en scan_in*}] \
        ctrl_clk [get_ports -filter "direction == input" s_axil_*]]
    foreach {clock ports} $groups {
        set arrivals [dict get [::clock_arrival::sinks $clock] fast]
        set mean [::clock_arrival::mean $arrivals]
        set nearest ""
        set distance 1e30
        dict for {pin time} $arrivals {
            if {abs($time - $mean) < $distance} {
                set nearest $pin
                set distance [expr {abs($time - $mean)}]
            }
        }
        set_input_delay -clock $clock -reference_pin $nearest -min 0 $ports
        puts [format "inputs: %s hold budgets from %s, %.2f ps from the fast mean" $clock [get_full_name $nearest] $distance]
    }
}
