# Top with the block's ports

# Write a top that holds one block of the design with every port of the netlist tied to a port of its own name,
# and return the direction of each port bit.
proc write_block_top {netlist top} {
    set handle [open $netlist]
    set ports {}
    set declarations {}
    set directions {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} continue
        lappend declarations $line
        lappend ports $name
        if {$high eq ""} {
            dict set directions $name $direction
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} { dict set directions "$name\[$bit\]" $direction }
        }
    }
    close $handle
    set handle [open $top w]
    puts $handle "module rma_top ([join $ports {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $::design u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
    puts $handle "endmodule"
    close $handle
    return $directions
}
