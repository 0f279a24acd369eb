# Scan re-stitch by clock leaf

source flow/scan_common.tcl
set block [ord::get_db_block]
set chain_count 16

# Find the flops, their clocks and the reset synchronizers
find_scan_flops restitch
set flop_total [llength $flops]

# Note each flop's place, leaf net and clock arrival at the fast corner
set pin_arrival [dict create]
foreach clock {core_clk ctrl_clk} {
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] fast] {
        dict set pin_arrival [string map {\\ ""} [get_full_name $pin]] $time
    }
}
set position [dict create]
set leaf_of [dict create]
set arrival [dict create]
foreach inst $flops {
    dict set position $inst [centre_of $inst]
    dict set leaf_of $inst [[[$inst findITerm CLK] getNet] getName]
    set pin "[string map {\\ ""} [$inst getName]]/CLK"
    if {![dict exists $pin_arrival $pin]} { error "restitch: no clock arrival at $pin" }
    dict set arrival $inst [dict get $pin_arrival $pin]
}

# Find the flop in front of a scan input, through buffers, inverters and lockup latches
proc scan_predecessor {inst} {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match DLL* $master]} {
            set net [[$driver findITerm D] getNet]
        } else {
            return [expr {[string match SDFH* $master] ? $driver : ""}]
        }
    }
    return ""
}

# Count the links between leaves, those to a later leaf, and the scan wire between flops
proc chain_figures {flops} {
    set cross 0
    set later 0
    set wire 0.0
    foreach inst $flops {
        set previous [scan_predecessor $inst]
        if {$previous eq ""} continue
        lassign [dict get $::position $previous] x0 y0
        lassign [dict get $::position $inst] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        if {[dict get $::leaf_of $previous] eq [dict get $::leaf_of $inst]} continue
        incr cross
        if {[dict get $::clock_of $previous] eq [dict get $::clock_of $inst] &&
            [dict get $::arrival $inst] > [dict get $::arrival $previous]} {
            incr later
        }
    }
    list $cross $later $wire
}

lassign [chain_figures $flops] cross later wire
puts [format "restitch: before, %d cross-leaf links, %d of them to a later leaf, %.0f um of scan wire between flops" \
    $cross $later $wire]

# Group the flops by leaf
# A synchronizer whose stages sit on two leaves joins the leaves into one unit, so that both stay whole and the
# second stage still follows the first. The first stage's leaf then leads.
set joined [dict create]
set leading [dict create]
dict for {first second} $second_stage {
    set leaf [dict get $leaf_of $first]
    if {[dict get $leaf_of $second] eq $leaf} continue
    dict set joined [dict get $leaf_of $second] $leaf
    dict set leading $leaf 1
}
set members [dict create]
foreach inst $flops {
    set leaf [dict get $leaf_of $inst]
    if {[dict exists $joined $leaf]} { set leaf [dict get $joined $leaf] }
    dict lappend members $leaf $inst
}
dict for {first second} $second_stage {
    if {[lsearch -exact [dict get $members [dict get $leaf_of $first]] $second] < 0} {
        error "restitch: [$first getName] and [$second getName] fall into different units"
    }
}
puts "restitch: $flop_total flops on [llength [lsort -unique [dict values $leaf_of]]] leaves"

# Make a unit of flops at their mean place and clock arrival
proc make_unit {members} {
    set x 0.0
    set y 0.0
    set time 0.0
    foreach inst $members {
        lassign [dict get $::position $inst] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
        set time [expr {$time + [dict get $::arrival $inst]}]
    }
    set count [llength $members]
    list [expr {$x / $count}] [expr {$y / $count}] $members [dict get $::clock_of [lindex $members 0]] \
        [expr {$time / $count}]
}

set units {}
dict for {leaf flops_of_leaf} $members {
    lappend units [make_unit $flops_of_leaf]
}

# Share the units out into chains
set groups [chain_regions restitch $units $chain_count make_unit]

# Find the port buffers of each chain
# Repair has buffered every port, so a chain starts at the output of its scan_in buffer and ends at the input of
# its scan_out buffer.
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head ""
    foreach term [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
        if {[$term isInputSignal] && [is_buffer [$term getInst]]} { set head [$term getInst] }
    }
    set tail ""
    foreach term [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$term isOutputSignal] && [is_buffer [$term getInst]]} { set tail [$term getInst] }
    }
    if {$head eq "" || $tail eq ""} { error "restitch: chain $chain has no buffer at its scan_in or scan_out port" }
    lappend heads $head
    lappend tails $tail
}

# Cost of a link between two points {x y arrival}
# A capturing leaf clocked after its launching leaf at the fast corner risks hold, so each ps of that lateness
# costs as much as 10 um of scan wire. At this weight the scan wire stays within 1% of the location stitch's.
proc link_cost {from to} {
    lassign $from x0 y0 time0
    lassign $to x1 y1 time1
    set cost [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$time0 ne "" && $time1 ne "" && $time1 > $time0} {
        set cost [expr {$cost + 10.0 * ($time1 - $time0)}]
    }
    return $cost
}

# Walk runs of units backwards where that lowers the cost
# A run walked the other way keeps its inner wire and changes only its two end links, so the walk by location
# keeps its shape while links turn from late to early leaves. Each pass turns the run that gains most.
proc reverse_runs {units start end} {
    while {1} {
        set points [list $start {*}[lmap unit $units { list [lindex $unit 0] [lindex $unit 1] [lindex $unit 4] }] $end]
        set last [expr {[llength $points] - 2}]
        set forward {0.0}
        set backward {0.0}
        for {set index 1} {$index < $last} {incr index} {
            set from [lindex $points $index]
            set to [lindex $points [expr {$index + 1}]]
            lappend forward [expr {[lindex $forward end] + [link_cost $from $to]}]
            lappend backward [expr {[lindex $backward end] + [link_cost $to $from]}]
        }
        set best 0.0
        set best_run ""
        for {set first 1} {$first < $last} {incr first} {
            set before [lindex $points [expr {$first - 1}]]
            set first_point [lindex $points $first]
            set enter [link_cost $before $first_point]
            for {set final [expr {$first + 1}]} {$final <= $last} {incr final} {
                set final_point [lindex $points $final]
                set after [lindex $points [expr {$final + 1}]]
                set gain [expr {$enter + [link_cost $final_point $after] - [link_cost $before $final_point] -
                    [link_cost $first_point $after] + [lindex $forward $final-1] - [lindex $forward $first-1] -
                    [lindex $backward $final-1] + [lindex $backward $first-1]}]
                if {$gain > $best + 1e-6} {
                    set best $gain
                    set best_run [list [expr {$first - 1}] [expr {$final - 1}]]
                }
            }
        }
        if {$best_run eq ""} { return $units }
        lassign $best_run first final
        set units [lreplace $units $first $final {*}[lreverse [lrange $units $first $final]]]
    }
}

# Order the flops of a unit, each time going to the nearest flop left on the same leaf
# A synchronizer's first stage goes last on its leaf, followed by its second stage.
proc walk_unit {members from} {
    set by_leaf [dict create]
    foreach inst $members {
        if {![dict exists $::in_pair $inst]} { dict lappend by_leaf [dict get $::leaf_of $inst] $inst }
    }
    set leaves {}
    foreach leaf [dict keys $by_leaf] {
        if {[dict exists $::leading $leaf]} { set leaves [linsert $leaves 0 $leaf] } else { lappend leaves $leaf }
    }
    set order {}
    foreach leaf $leaves {
        set left {}
        set firsts {}
        foreach inst [dict get $by_leaf $leaf] {
            if {[dict exists $::second_stage $inst]} { lappend firsts $inst } else { lappend left $inst }
        }
        while {[llength $left]} {
            set nearest 0
            set nearest_distance 1e30
            set index 0
            foreach inst $left {
                lassign [dict get $::position $inst] x y
                set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
                if {$distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
                incr index
            }
            set inst [lindex $left $nearest]
            set left [lreplace $left $nearest $nearest]
            lappend order $inst
            set from [dict get $::position $inst]
        }
        foreach inst $firsts {
            set second [dict get $::second_stage $inst]
            lappend order $inst $second
            set from [dict get $::position $second]
        }
    }
    return $order
}

# Order each chain
# The units of each clock are first walked by location as in the first stitch, then runs are turned between
# fixed ends: the port buffers, and the unit on the other side of a clock change.
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set parts [lindex $groups $chain]
    set start [list {*}[centre_of [lindex $heads $chain]] ""]
    set ordered {}
    for {set index 0} {$index < [llength $parts]} {incr index} {
        set next [lindex $parts [expr {$index + 1}] 0]
        set end [list {*}[expr {$next eq "" ? [centre_of [lindex $tails $chain]] : [lrange $next 0 1]}] ""]
        set part [reverse_runs [lindex $parts $index] $start $end]
        lappend ordered {*}$part
        if {[llength $part]} { set start [list {*}[lrange [lindex $part end] 0 1] ""] }
    }
    set from [centre_of [lindex $heads $chain]]
    set order {}
    foreach unit $ordered {
        lappend order {*}[walk_unit [lindex $unit 2] $from]
        set from [dict get $position [lindex $order end]]
    }
    lappend orders $order
}

# Take the scan inputs, scan_out buffers and lockup latches off the old chains
set loose {}
foreach inst $flops {
    set term [$inst findITerm SI]
    lappend loose [[$term getNet] getName]
    $term disconnect
}
foreach buffer $tails {
    set term [$buffer findITerm A]
    lappend loose [[$term getNet] getName]
    $term disconnect
}
set old_lockups [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[string match DLL* [[$inst getMaster] getName]] ? $inst : ""}
}] {}]
foreach latch $old_lockups {
    foreach pin {D Q} { lappend loose [[[$latch findITerm $pin] getNet] getName] }
    $latch setDoNotTouch 0
    odb::dbInst_destroy $latch
}

# Remove the buffers and inverters that drove nothing but old links
# The scan_in buffers stay, since the new chains start at them.
set removed 0
while {[llength $loose]} {
    set loose [lassign $loose name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { set loaded 1 }
    }
    if {$loaded} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    if {![is_buffer $driver] || [$driver isDoNotTouch]} continue
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} continue
    lappend loose [$input getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "restitch: removed $removed buffers and inverters of the old links and [llength $old_lockups] lockup latches"

# Stitch each chain from its scan_in buffer to its scan_out buffer
set stitched [dict create]
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous_net [[[lindex $heads $chain] findITerm Y] getNet]
    set previous ""
    set wire 0.0
    set leaves 1
    foreach inst [lindex $orders $chain] {
        if {$previous ne ""} {
            lassign [dict get $position $previous] x0 y0
            lassign [dict get $position $inst] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            if {[dict get $leaf_of $inst] ne [dict get $leaf_of $previous]} { incr leaves }
        }

        # Pass to another clock through a lockup latch
        set clock [dict get $clock_of $inst]
        if {$previous ne "" && $clock ne [dict get $clock_of $previous]} {
            set previous_net [add_lockup $chain $previous $previous_net]
            incr lockups
            puts "restitch: chain $chain lockup latch from [dict get $clock_of $previous] to $clock"
        }

        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        dict set stitched $inst $chain
        set previous $inst
    }
    [[lindex $tails $chain] findITerm A] connect $previous_net
    lappend lengths [llength [lindex $orders $chain]]
    puts [format "restitch: chain %2d %5d flops, %3d leaf runs, %5.0f um between flops" \
        $chain [lindex $lengths end] $leaves $wire]
}

# Check the chains and the scan enables
check_chains restitch $flops $stitched $lengths
lassign [chain_figures $flops] cross later wire
set sorted [lsort -integer $lengths]
puts [format "restitch: after, %d cross-leaf links, %d of them to a later leaf, %.0f um of scan wire between flops" \
    $cross $later $wire]
puts "restitch: $flop_total flops in $chain_count chains, [lindex $sorted 0] to [lindex $sorted end] long, $lockups lockup latches"
check_scan_enable restitch $flop_total

# Legalize the new latches
if {$lockups > 0} {
    detailed_placement
}
estimate_parasitics -placement
