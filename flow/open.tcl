# Stage prologue

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# Read a saved stage for timing at the slow corner
proc open_stage {stage} {
    read_db build/flow/$stage.odb
    foreach lib $::slow_libs { read_liberty $lib }
    read_constraints constraints/rma_engine.sdc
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
    read_db build/flow/$stage.odb
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_constraints constraints/rma_engine.sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Read a saved stage for timing at the fast corner alone
proc open_stage_fast {stage} {
    read_db build/flow/$stage.odb
    foreach lib $::fast_libs { read_liberty $lib }
    read_constraints constraints/rma_engine.sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db build/flow/$stage.odb
    write_def build/flow/$stage.def
}

# Time a routed stage on its extracted wires
# The extraction reaches the timer only through a SPEF file, which is kept beside the stage. Every corner reads
# the same file, since the kit has one set of extraction rules.
proc time_routed {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    file mkdir build/flow/parasitics
    write_spef build/flow/parasitics/$name.spef
    read_spef build/flow/parasitics/$name.spef
}
