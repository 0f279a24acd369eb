# Pins by edge
# Transport ports stand on the west edge (M4, M6), host memory on the east edge (M4, M6), configuration on the
# north edge east of the descriptor row (M5, M7), and clocks, resets and scan on the south edge west of the
# register files (M5, M7). A design with a pin map keeps the pins of the layout that the map was written from
# (scripts/pin_map.py). A design without one gets them from the pin placer, in the order of its port registers.
set tech [ord::get_db_tech]

if {$pin_map ne ""} {
    set handle [open $pin_map]
    set placed 0
    foreach line [split [read $handle] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 6} { error "pins: unparsed line '$line' in $pin_map" }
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
            error "pins: [$term getName] has no place in $pin_map"
        }
    }
    puts "pins: $placed pins placed from $pin_map"
    return
}

# Ports by name pattern
set ports [lmap term [$block getBTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]} }]
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns { lappend found {*}[lsearch -all -inline -glob $::ports $pattern] }
    return $found
}

# Transport on the west, host memory on the east
# A design may give each group of ports a range of its edge, so that each unit stands by its pins.
if {[info exists pin_ranges]} {
    foreach {patterns region} $pin_ranges {
        set_io_pin_constraint -pin_names [ports_like $patterns] -region $region
    }
} else {
    set_io_pin_constraint -pin_names [ports_like {req_* rsp_*}] -region left:*
    set_io_pin_constraint -pin_names [ports_like {m_axi_*}] -region right:*
}

# Configuration on the north edge east of the descriptor row
set_io_pin_constraint -pin_names [ports_like {s_axil_* irq}] \
    -region [format "top:%.3f-%.3f" [expr {$descriptor_row_x1 + $macro_halo}] $core_x1]

# Clocks, resets and scan on the south edge west of the register files
set_io_pin_constraint -pin_names [ports_like {clk ctrl_clk rst_n ctrl_rst_n scan_*}] \
    -region [format "bottom:%.3f-%.3f" $core_x0 $register_row_x0]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Stop on a port that the regions leave out
set unplaced [lmap term [$block getBTerms] {
    expr {[$term getSigType] in {POWER GROUND} || [llength [$term getBPins]] ? [continue] : [$term getName]}
}]
if {[llength $unplaced]} { error "pins: [llength $unplaced] ports without a pin, first [lrange $unplaced 0 4]" }
puts "pins: [llength $ports] pins placed by edge"
