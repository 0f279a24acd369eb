# Scan chain stitching

source flow/open.tcl
read_db build/flow/4_gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set reset_ports {rst_n ctrl_rst_n}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Buffers and inverters
proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Trace a net back through buffers, and through clock gates for clocks
proc source_of {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $driver
        }
        if {$net eq "NULL"} { return "" }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Collect the scan flops with their clock
set flops {}
set clock_of [dict create]
set clock_roots [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_roots $clock_net]} {
        dict set clock_roots $clock_net [expr {$clock_net eq "NULL" ? "" : [source_of $clock_net]}]
    }
    set root [dict get $clock_roots $clock_net]
    if {[llength $root] != 1 || [$block findBTerm $root] eq "NULL"} { lappend unclocked [$inst getName] }
    dict set clock_of $inst $root
}
if {[llength $unclocked]} {
    error "stitch: [llength $unclocked] scan flops without a clock port, first [lrange $unclocked 0 4]"
}
set flop_total [llength $flops]

# Pair each reset synchronizer's first stage with its second
# The first stage samples the reset pin. Its chain successor is the stage it feeds, so the first stage drives
# nothing but the second and never ends a chain.
set second_stage [dict create]
set in_pair [dict create]
foreach inst $flops {
    if {[source_of [[$inst findITerm D] getNet]] ni $reset_ports} continue
    set followers {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend followers $load
            }
        }
    }
    if {[llength $followers] != 1} {
        error "stitch: reset synchronizer [$inst getName] feeds [llength $followers] flops, not one"
    }
    dict set second_stage $inst [lindex $followers 0]
    dict set in_pair [lindex $followers 0] 1
    puts "stitch: reset synchronizer [$inst getName] then [[lindex $followers 0] getName]"
}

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

proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 2]] }
    return $count
}

# Cut units into consecutive groups of near-equal flop count
proc cut {units groups} {
    set total [flop_count $units]
    set result {}
    set group {}
    set done 0
    set index 1
    foreach unit $units {
        lappend group $unit
        incr done [llength [lindex $unit 2]]
        if {$index < $groups && $done >= round(double($total) * $index / $groups)} {
            lappend result $group
            set group {}
            incr index
        }
    }
    lappend result $group
    return $result
}

# Order units by a snake walk over columns about 3 um wide
# An even number of columns makes the walk start and end on the south side of its region, near the scan ports.
proc snake {units} {
    if {[llength $units] == 0} { return {} }
    set units [lsort -real -index 0 $units]
    set width [expr {[lindex $units end 0] - [lindex $units 0 0]}]
    set columns [expr {max(2, 2 * round($width / 6.0))}]
    set columns [expr {min($columns, [llength $units])}]
    set order {}
    set direction -decreasing
    foreach column [cut $units $columns] {
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real -index 1 $direction $column]
    }
    return $order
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

# Create a cell beside another, to be legalized with the rest
proc add_cell {master name beside} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [$beside getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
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
            set clock [dict get $clock_of $inst]

            # Hold the data of the last flop of a clock for half a cycle in a lockup latch
            if {$previous ne "" && $clock ne [dict get $clock_of $previous]} {
                set latch [add_cell $lockup_master scan_lockup_$chain $previous]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $previous_net
                set previous_net [odb::dbNet_create $block scan_lockup_q_$chain]
                [$latch findITerm Q] connect $previous_net

                # Keep repair from sizing or removing the latch
                $latch setDoNotTouch 1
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

# Stop on a scan flop left out
set left [lsearch -all -inline -not [lmap inst $flops {
    expr {[dict exists $stitched $inst] ? "" : [$inst getName]}
}] {}]
if {[llength $left]} {
    error "stitch: [llength $left] scan flops left unstitched, first [lrange $left 0 4]"
}
set sorted [lsort -integer $lengths]
puts "stitch: $flop_total flops in $chain_count chains, [lindex $sorted 0] to [lindex $sorted end] long, $lockups lockup latches"

# Check that every scan enable reaches scan_en
# Placement has already built a buffer tree on scan_en for its fanout limit, and repair keeps it within the
# design rules, so stitching leaves the scan enables on the nets they have.
set levels 0
set buffers 0
set widest 0
set reached 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend next [[$inst findITerm Y] getNet]
                incr buffers
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next]} { incr levels }
    set nets $next
}
set enables [expr {$flop_total + [llength [lsearch -all [lmap inst [$block getInsts] {
    string match ICG* [[$inst getMaster] getName]
}] 1]]}]
if {$reached != $enables} {
    error "stitch: scan_en reaches $reached of $enables scan enables"
}
puts "stitch: scan_en reaches $reached scan enables through $buffers buffers in $levels levels, fanout at most $widest"

global_connect
check_supplies
save_stage 4_stitch
