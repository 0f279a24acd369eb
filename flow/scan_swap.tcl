# Scan flop swap

source flow/open.tcl
read_db $flow_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Swap each plain flop for its scan twin
# The twins differ in pin count, which swapMaster refuses, so each flop is built again under its own name on the
# nets of D, CLK and QN. Until the chains are stitched by location after global placement, the scan input
# follows the data input, so the flop takes the same value whatever scan_en holds and no pin floats.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $name]} continue
    set twin [$db findMaster [dict get $scan_swap $name]]
    set flop [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [lindex $nets 0]
    incr swapped
}

# Stop on a register left without scan
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] registers without scan, first [lrange $plain 0 4]"
}
puts "scan: $swapped flops swapped to scan flops"

save_stage 2_scan
