# Layout for power analysis

source flow/settings.tcl
source flow/checks.tcl
set_thread_count 4

proc read_layout {def} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lef $::macro_lefs { read_lef $lef }
    read_def $def
}

# Typical corner, functional mode
# Sign-off counts power at the typical corner.
proc time_typical {spef} {
    foreach lib [corner_libs TT] { read_liberty $lib }
    read_constraints [list $::design_sdc constraints/func.sdc]
    source $::platform/setRC.tcl
    if {$spef ne ""} {
        read_spef $spef
        return "parasitics from $spef"
    }
    estimate_parasitics -placement
    return "wires estimated from placement"
}
