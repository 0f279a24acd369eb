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

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db build/flow/$stage.odb
    write_def build/flow/$stage.def
}
