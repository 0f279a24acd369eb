# Scan chain stitching

source flow/open.tcl
source flow/scan_common.tcl
read_db $flow_dir/4_gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Find the flops, their clocks and the reset synchronizers
find_scan_flops stitch
set flop_total [llength $flops]

# Build placement units, a synchronizer pair being one
proc flop_unit {members} {
    list {*}[centre_of [lindex $members 0]] $members [dict get $::clock_of [lindex $members 0]]
}

set units {}
foreach inst $flops {
    if {[dict exists $in_pair $inst]} continue
    set members [list $inst]
    if {[dict exists $second_stage $inst]} { lappend members [dict get $second_stage $inst] }
    lappend units [flop_unit $members]
}

# Share the units out into chains
set groups [lmap group [chain_regions stitch $units $chain_count flop_unit] { concat {*}$group }]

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
    foreach unit [lindex $groups $chain] {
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
    lassign [[lindex $groups $chain 0 2 0] getLocation] x0 y0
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
