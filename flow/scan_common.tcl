# Scan chain procedures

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

# Find the clock port of each scan flop
proc clock_ports {tag flops} {
    set block [ord::get_db_block]
    set clock_of [dict create]
    set roots [dict create]
    set unclocked {}
    foreach inst $flops {
        set clock_net [[$inst findITerm CLK] getNet]
        if {![dict exists $roots $clock_net]} {
            dict set roots $clock_net [expr {$clock_net eq "NULL" ? "" : [source_of $clock_net]}]
        }
        set root [dict get $roots $clock_net]
        if {[llength $root] != 1 || [$block findBTerm $root] eq "NULL"} { lappend unclocked [$inst getName] }
        dict set clock_of $inst $root
    }
    if {[llength $unclocked]} {
        error "$tag: [llength $unclocked] scan flops without a clock port, first [lrange $unclocked 0 4]"
    }
    return $clock_of
}

# Pair each reset synchronizer's first stage with its second
# The first stage samples the reset pin. Its chain successor is the stage it feeds, so the first stage drives
# nothing but the second and never ends a chain.
proc synchronizer_pairs {tag flops reset_ports} {
    set second_stage [dict create]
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
            error "$tag: reset synchronizer [$inst getName] feeds [llength $followers] flops, not one"
        }
        dict set second_stage $inst [lindex $followers 0]
        puts "$tag: reset synchronizer [$inst getName] then [[lindex $followers 0] getName]"
    }
    return $second_stage
}

# Find the scan flops, their clocks and the reset synchronizers
# The results go into the globals flops, clock_of, second_stage and in_pair, which the walks below read.
proc find_scan_flops {tag} {
    upvar #0 flops flops clock_of clock_of second_stage second_stage in_pair in_pair
    # Spare flops stay off the chains until a metal change uses one
    set flops [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : ""}
    }] {}]
    set clock_of [clock_ports $tag $flops]
    set second_stage [synchronizer_pairs $tag $flops {rst_n ctrl_rst_n}]
    set in_pair [dict create]
    foreach second [dict values $second_stage] { dict set in_pair $second 1 }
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

# Centre of an instance in um
proc centre_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Cumulative flop counts that cut a total into near-equal parts
proc ends_of {total parts} {
    set ends {}
    for {set index 1} {$index <= $parts} {incr index} {
        lappend ends [expr {round(double($total) * $index / $parts)}]
    }
    return $ends
}

# Share sorted units out into regions that end at given flop counts
# The unit in which a count falls is cut, its flops taken in the order that key gives, each synchronizer pair as
# one, and builder makes units of the two pieces. A region can therefore end one flop late.
proc split_units {units ends key builder} {
    set regions {}
    set region {}
    set done 0
    foreach unit $units {
        set members [lindex $unit 2]
        while {[llength $regions] < [llength $ends] - 1 &&
               $done + [llength $members] > [lindex $ends [llength $regions]]} {
            set items {}
            foreach inst $members {
                if {[dict exists $::in_pair $inst]} continue
                set item [list $inst]
                if {[dict exists $::second_stage $inst]} { lappend item [dict get $::second_stage $inst] }
                lappend items [list [{*}$key $inst] $item]
            }
            set taken {}
            set members {}
            foreach entry [lsort -real -index 0 $items] {
                if {$done < [lindex $ends [llength $regions]]} {
                    lappend taken {*}[lindex $entry 1]
                    incr done [llength [lindex $entry 1]]
                } else {
                    lappend members {*}[lindex $entry 1]
                }
            }
            if {[llength $taken]} { lappend region [{*}$builder $taken] }
            lappend regions $region
            set region {}
            set unit ""
        }
        if {[llength $members]} {
            lappend region [expr {$unit eq "" ? [{*}$builder $members] : $unit}]
            incr done [llength $members]
        }
    }
    lappend regions $region
    return $regions
}

# Share units out into chains, numbered from west to east
# Each clock other than the largest gets chains of its own, filled up with the nearest units of the largest
# clock, so the chains stay balanced at the cost of one lockup latch each. The rest of the largest clock is cut
# into strips across the core. A chain is returned as its parts by clock, each walked as a snake. The smaller
# clock's walk runs backwards to end in the west, where the walk of the filling units begins.
proc chain_regions {tag units chain_count builder} {
    # Sort the clocks by flop count
    set by_clock [dict create]
    foreach unit $units { dict lappend by_clock [lindex $unit 3] $unit }
    set clocks [lsort -command [list apply {{by_clock a b} {
        expr {[flop_count [dict get $by_clock $b]] - [flop_count [dict get $by_clock $a]]}
    }} $by_clock] [dict keys $by_clock]]
    set main_clock [lindex $clocks 0]
    set main_units [dict get $by_clock $main_clock]
    set chain_length [expr {double([flop_count $units]) / $chain_count}]
    set across {apply {{inst} { lindex [centre_of $inst] 0 }}}

    # Fill the chains of each smaller clock with the nearest units of the largest
    set groups {}
    foreach clock [lrange $clocks 1 end] {
        set own [dict get $by_clock $clock]
        set own_chains [expr {int(ceil([flop_count $own] / $chain_length))}]
        set fill [expr {round($own_chains * $chain_length) - [flop_count $own]}]
        set xs [lsort -real [lmap unit $own { lindex $unit 0 }]]
        set ys [lsort -real [lmap unit $own { lindex $unit 1 }]]
        set x0 [lindex $xs [expr {[llength $xs] / 2}]]
        set y0 [lindex $ys [expr {[llength $ys] / 2}]]
        set nearness [list apply {{x0 y0 inst} {
            lassign [centre_of $inst] x y
            expr {hypot($x - $x0, $y - $y0)}
        }} $x0 $y0]
        set main_units [lmap entry [lsort -real -index 0 [lmap unit $main_units {
            list [expr {hypot([lindex $unit 0] - $x0, [lindex $unit 1] - $y0)}] $unit
        }]] { lindex $entry 1 }]
        lassign [split_units $main_units [list $fill [flop_count $main_units]] $nearness $builder] filler main_units
        set region [lsort -real -index 0 [concat $own $filler]]
        foreach part [split_units $region [ends_of [flop_count $region] $own_chains] $across $builder] {
            lappend groups [list [lreverse [snake [lsearch -all -inline -index 3 -exact $part $clock]]] \
                [snake [lsearch -all -inline -index 3 -exact $part $main_clock]]]
        }
        puts "$tag: $clock has [flop_count $own] flops in $own_chains chain, filled with [flop_count $filler] flops of $main_clock"
    }

    # Cut the rest into strips across the core
    set strips [expr {$chain_count - [llength $groups]}]
    set main_units [lsort -real -index 0 $main_units]
    foreach strip [split_units $main_units [ends_of [flop_count $main_units] $strips] $across $builder] {
        lappend groups [list [snake $strip]]
    }

    # Number the chains from west to east
    set groups [lmap group $groups {
        set x 0.0
        set units_of_group [concat {*}$group]
        foreach unit $units_of_group { set x [expr {$x + [lindex $unit 0]}] }
        list [expr {$x / max(1, [llength $units_of_group])}] $group
    }]
    lmap entry [lsort -real -index 0 $groups] { lindex $entry 1 }
}

# Create a cell beside another, to be legalized with the rest
proc add_cell {master name beside} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [$beside getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Hold the data of the last flop of a clock for half a cycle in a lockup latch
# The latch is clocked by the launching flop's clock net and returns the net that it drives.
proc add_lockup {chain previous previous_net} {
    set block [ord::get_db_block]
    set latch [add_cell [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain $previous]
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    [$latch findITerm D] connect $previous_net
    set net [odb::dbNet_create $block scan_lockup_q_$chain]
    [$latch findITerm Q] connect $net

    # Keep repair from sizing or removing the latch
    $latch setDoNotTouch 1
    return $net
}

# Stop on a scan flop left out or a chain of uneven length
# Rounding leaves each chain within one flop of the mean, and a synchronizer pair at a cut can add one more.
proc check_chains {tag flops stitched lengths} {
    set left [lsearch -all -inline -not [lmap inst $flops {
        expr {[dict exists $stitched $inst] ? "" : [$inst getName]}
    }] {}]
    if {[llength $left]} {
        error "$tag: [llength $left] scan flops left unstitched, first [lrange $left 0 4]"
    }
    set mean [expr {double([llength $flops]) / [llength $lengths]}]
    set sorted [lsort -integer $lengths]
    if {[lindex $sorted 0] < floor($mean) - 1 || [lindex $sorted end] > ceil($mean) + 1} {
        error "$tag: chains of [lindex $sorted 0] to [lindex $sorted end] flops, uneven around a mean of $mean"
    }
}

# Check that every scan enable reaches scan_en
# Placement has already built a buffer tree on scan_en for its fanout limit, and repair keeps it within the
# design rules, so stitching leaves the scan enables on the nets they have.
proc check_scan_enable {tag flop_total} {
    set block [ord::get_db_block]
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
        error "$tag: scan_en reaches $reached of $enables scan enables"
    }
    puts "$tag: scan_en reaches $reached scan enables through $buffers buffers in $levels levels, fanout at most $widest"
}
