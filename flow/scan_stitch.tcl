# Scan chain stitching

source flow/open.tcl
source flow/scan_common.tcl
read_db build/flow/4_gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Find the flops, their clocks and the reset synchronizers
set flops [scan_flops]
set clock_of [clock_ports stitch $flops]
set flop_total [llength $flops]
set second_stage [synchronizer_pairs stitch $flops {rst_n ctrl_rst_n}]
set in_pair [dict create]
foreach second [dict values $second_stage] { dict set in_pair $second 1 }

# Build placement units, a synchronizer pair being one
set units {}
foreach inst $flops {
    if {[dict exists $in_pair $inst]} continue
    set members [list $inst]
    if {[dict exists $second_stage $inst]} { lappend members [dict get $second_stage $inst] }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend units [list $x $y $members [dict get $clock_of $inst]]
}

# Give each clock other than the largest chains of its own
# The chains of a smaller clock are filled up with the nearest flops of the largest one, so the chains stay
# balanced at the cost of one lockup latch each. The smaller clock's walk runs backwards to end in the west,
# where the walk of the filling flops begins.
set by_clock [dict create]
foreach unit $units { dict lappend by_clock [lindex $unit 3] $unit }
set clocks [lsort -command {apply {{a b} {
    expr {[flop_count [dict get $::by_clock $b]] - [flop_count [dict get $::by_clock $a]]}
}}} [dict keys $by_clock]]
set main_clock [lindex $clocks 0]
set main_units [dict get $by_clock $main_clock]
set chain_length [expr {double($flop_total) / $chain_count}]
set groups {}
foreach clock [lrange $clocks 1 end] {
    set own [dict get $by_clock $clock]
    set own_chains [expr {int(ceil([flop_count $own] / $chain_length))}]
    set fill [expr {round($own_chains * $chain_length) - [flop_count $own]}]
    set xs [lsort -real [lmap unit $own { lindex $unit 0 }]]
    set ys [lsort -real [lmap unit $own { lindex $unit 1 }]]
    set x0 [lindex $xs [expr {[llength $xs] / 2}]]
    set y0 [lindex $ys [expr {[llength $ys] / 2}]]
    set main_units [lsort -real -index 4 [lmap unit $main_units {
        lappend unit [expr {hypot([lindex $unit 0] - $x0, [lindex $unit 1] - $y0)}]
    }]]
    set taken 0
    set split 0
    while {$taken < $fill} {
        incr taken [llength [lindex $main_units $split 2]]
        incr split
    }
    set filler [lmap unit [lrange $main_units 0 [expr {$split - 1}]] { lrange $unit 0 3 }]
    set main_units [lmap unit [lrange $main_units $split end] { lrange $unit 0 3 }]
    foreach region [cut [lsort -real -index 0 [concat $own $filler]] $own_chains] {
        set own_part [lsearch -all -inline -index 3 -exact $region $clock]
        set main_part [lsearch -all -inline -index 3 -exact $region $main_clock]
        lappend groups [concat [lreverse [snake $own_part]] [snake $main_part]]
    }
    puts "stitch: $clock has [flop_count $own] flops in $own_chains chain, filled with $taken flops of $main_clock"
}

# Split the rest into strips across the core, each a chain
foreach strip [cut [lsort -real -index 0 $main_units] [expr {$chain_count - [llength $groups]}]] {
    lappend groups [snake $strip]
}

# Number the chains from west to east
set groups [lsort -real -index 0 [lmap group $groups {
    set x 0.0
    foreach unit $group { set x [expr {$x + [lindex $unit 0]}] }
    list [expr {$x / max(1, [llength $group])}] $group
}]]

# Remove the constant drivers of the scan outputs
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out_net [$block findNet "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        set loaded 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set loaded 1 }
        }
        if {!$loaded} { odb::dbInst_destroy $inst }
    }
}

# Stitch each chain from scan_in to scan_out
set stitched [dict create]
set lockups 0
set lengths {}
set link 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous_net [$block findNet "scan_in\[$chain\]"]
    set previous ""
    set length 0
    set wire 0
    foreach unit [lindex $groups $chain 1] {
        foreach inst [lindex $unit 2] {
            if {$previous ne ""} {
                lassign [$previous getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            }

            # Pass to another clock through a lockup latch
            set clock [dict get $clock_of $inst]
            if {$previous ne "" && $clock ne [dict get $clock_of $previous]} {
                set previous_net [add_lockup $chain $previous $previous_net]
                incr lockups
                puts "stitch: chain $chain lockup latch from [dict get $clock_of $previous] to $clock"
            }

            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $previous_net
            set previous_net [[$inst findITerm QN] getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block scan_link_[incr link]]
                [$inst findITerm QN] connect $previous_net
            }
            dict set stitched $inst $chain
            set previous $inst
            incr length
        }
    }

    # Move the last flop's output and loads onto the scan_out net
    # A net that already drives another port keeps it and reaches scan_out through a buffer.
    set out_net [$block findNet "scan_out\[$chain\]"]
    if {[llength [$previous_net getBTerms]]} {
        set buffer [add_cell $buffer_master scan_out_buffer_$chain $previous]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $out_net
    } else {
        foreach iterm [$previous_net getITerms] {
            $iterm disconnect
            $iterm connect $out_net
        }
        odb::dbNet_destroy $previous_net
    }
    lappend lengths $length
    lassign [[lindex $groups $chain 1 0 2 0] getLocation] x0 y0
    lassign [$previous getLocation] x1 y1
    puts [format "stitch: chain %2d %5d flops, %5.0f um between flops, from (%.0f, %.0f) to (%.0f, %.0f) um" \
        $chain $length $wire [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}

# Check the chains and the scan enables
check_chains stitch $flops $stitched $lengths
set sorted [lsort -integer $lengths]
puts "stitch: $flop_total flops in $chain_count chains, [lindex $sorted 0] to [lindex $sorted end] long, $lockups lockup latches"
check_scan_enable stitch $flop_total

global_connect
check_supplies
save_stage 4_stitch
