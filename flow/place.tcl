# Global placement

source flow/open.tcl
open_stage 3_spares
set block [ord::get_db_block]

global_placement -timing_driven -routability_driven -density 0.70

# Put each revision tie of the other value beside its bit's tie cell; detailed placement makes both legal
set paired 0
foreach inst [$block getInsts] {
    if {![string match ${hierarchy}u_csr.u_revision.g_bit* [$inst getName]]} continue
    if {![regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    set partner [$block findInst spare_revision_$bit]
    if {$partner eq "NULL"} { error "place: no spare_revision_$bit beside [$inst getName]" }
    set box [$inst getBBox]
    $partner setOrient [$inst getOrient]
    $partner setLocation [$box xMax] [$box yMin]
    $partner setPlacementStatus PLACED
    incr paired
}
if {$paired != 8} { error "place: $paired revision bits paired, not 8" }

# Connect the supplies of the cells that placement added
global_connect
check_supplies
check_constrained

estimate_parasitics -placement
report_timing_summary global_placement
save_stage 4_gplace
