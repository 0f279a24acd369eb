# Pins by edge
# The pins stand where release 1.2 placed them, so that a block built from a later netlist keeps its pins.
# Release 1.2's pin placer put the transport ports on the west edge (M4, M6), host memory on the east edge
# (M4, M6), configuration on the north edge east of the descriptor row (M5, M7), and clocks, resets and scan
# on the south edge west of the register files (M5, M7), each in the order of its port registers.
# scripts/pin_map.py wrote flow/pins.txt from that layout.
set tech [ord::get_db_tech]
set handle [open flow/pins.txt]
set placed 0
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} { error "pins: unparsed line '$line' in flow/pins.txt" }
    lassign $line name layer x0 y0 x1 y1
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "pins: $name of the pin map is no port of the netlist" }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $pin setPlacementStatus PLACED
    incr placed
}
close $handle

# Stop on a signal port that the map leaves out
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && ![llength [$term getBPins]]} {
        error "pins: [$term getName] has no place in flow/pins.txt"
    }
}
puts "pins: $placed pins placed from flow/pins.txt"
