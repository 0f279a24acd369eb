# Spare cells
# Groups of spare cells stand on a regular grid over the core, in the rows that the macros, their halos and the
# pin channels leave free, so that a later change in metal alone finds gates, a register and delay cells near any
# logic. Each group is one run of cells in one row, with a tie cell that holds every input of the group low.
# The cells are placed FIRM and marked dont_touch, with their tie nets, so that placement, repair, the clock
# tree and the fillers neither move, resize nor remove them. Beside each bit of the revision byte of ID the
# stage adds a tie cell of the other value, which detailed placement puts next to it.

source flow/open.tcl
open_stage 3_grid
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Plan of the grid
# The pitch is the specification's: 10.8 um, 200 sites across and 40 rows up.
set pitch_sites 200
set pitch_rows 40
set search_um 6.0
set search_rows 6
# Halo of the macros, as the floorplan's
set macro_halo_um 1.08

# The group, from flow/spare_group.txt
set group {}
set tie_master ""
set handle [open flow/spare_group.txt]
foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    lassign $line cell count
    if {![string is integer -strict $count]} { error "spares: unparsed line '$line' in flow/spare_group.txt" }
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "spares: no cell ${cell}_ASAP7_75t_R" }
    if {[string match TIELO* $cell]} {
        set tie_master $master
    } elseif {[string match TIEHI* $cell]} {
        lappend group [list tie_high $master]
    } else {
        for {set k 0} {$k < $count} {incr k} { lappend group [list ${cell}_$k $master] }
    }
}
close $handle
if {$tie_master eq "" || ![llength $group]} { error "spares: the group needs a tie-low cell and spares" }
set group [concat [list [list tie $tie_master]] $group]
set group_width 0
foreach entry $group { incr group_width [[lindex $entry 1] getWidth] }

# Where no group may stand: macros with their halos, and every placement blockage, which covers the pin channels
set keep_out {}
set halo [expr {round($macro_halo_um * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows, with the cells that already stand in them (taps and end cells)
# Rows are cut where macros stand, so one line of rows may hold several segments.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set site_width [lindex $rows 0 4]
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
set row_lines [dict create]
foreach row $rows { dict lappend row_lines [lindex $row 0] $row }
set line_ys [lsort -integer [dict keys $row_lines]]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

# A free run of the group's width in a row, nearest x, or {} when the row has none within the search
proc free_run {row x} {
    global taken keep_out group_width search_um dbu
    lassign $row y row_x0 row_x1 orient site row_y1
    set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set start [expr {$row_x0 + round(double($x - $group_width / 2 - $row_x0) / $site) * $site}]
    set reach [expr {round($search_um * $dbu / $site)}]
    for {set step 0} {$step <= $reach} {incr step} {
        foreach sign {1 -1} {
            set x0 [expr {$start + $sign * $step * $site}]
            set x1 [expr {$x0 + $group_width}]
            if {$x0 < $row_x0 || $x1 > $row_x1} continue
            if {[overlaps $x0 $y $x1 $row_y1 $keep_out]} continue
            set clash 0
            foreach interval $intervals {
                lassign $interval ix0 ix1
                if {$x0 < $ix1 && $ix0 < $x1} { set clash 1; break }
            }
            if {!$clash} { return $x0 }
        }
    }
    return {}
}

# Place the groups
set core [$block getCoreArea]
set pitch_x [expr {$pitch_sites * $site_width}]
set pitch_y [expr {$pitch_rows * $row_height}]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch_x)}]
set lines [expr {int(([$core yMax] - [$core yMin]) / $pitch_y)}]
set margin_x [expr {(([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch_x) / 2}]
set margin_y [expr {(([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch_y) / 2}]
set placed {}
set skipped {}
set index 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $margin_x + $column * $pitch_x}]
        set y [expr {[$core yMin] + $margin_y + $line * $pitch_y}]
        # Rows nearest the point first, up to six rows away
        set found {}
        set offsets 0
        for {set k 1} {$k <= $search_rows} {incr k} { lappend offsets $k -$k }
        foreach offset $offsets {
            set near [expr {round(double($y - [lindex $line_ys 0]) / $row_height) + $offset}]
            if {$near < 0 || $near >= [llength $line_ys]} continue
            foreach row [dict get $row_lines [lindex $line_ys $near]] {
                set x0 [free_run $row $x]
                if {$x0 ne ""} { set found [list $row $x0]; break }
            }
            if {[llength $found]} break
        }
        set point [format "%.2f %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {![llength $found]} {
            lappend skipped $point
            continue
        }
        lassign $found row x0
        lassign $row row_y row_x0 row_x1 orient
        set name [format "spare_g%02d_%02d" $line $column]
        set low [odb::dbNet_create $block ${name}_low]
        $low setSigType SIGNAL
        set x $x0
        foreach entry $group {
            lassign $entry suffix master
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && $suffix eq "tie")} {
                    $iterm connect $low
                }
            }
            $inst setDoNotTouch 1
            set x [expr {$x + [$master getWidth]}]
            dict lappend taken $row_y [list $x0 $x]
        }
        $low setDoNotTouch 1
        lappend placed [list $name $point [format "%.3f %.3f" [expr {double($x0) / $dbu}] [expr {double($row_y) / $dbu}]]]
        incr index
    }
}

# Revision ties of the other value
# Each bit of the revision byte has its own tie cell behind the revision wrapper. Its partner of the other value
# has its output open until a metal change moves the bit's net onto it.
set revision 0
foreach inst [$block getInsts] {
    if {![string match ${hierarchy}u_csr.u_revision.g_bit*u_tie [$inst getName]]} continue
    if {![regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} { error "spares: no bit in [$inst getName]" }
    set other [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
    set partner [odb::dbInst_create $block [$db findMaster $other] spare_revision_$bit]
    $partner setDoNotTouch 1
    $inst setDoNotTouch 1
    [[lindex [$inst getITerms] 0] getNet] setDoNotTouch 1
    incr revision
}
if {$revision != 8} { error "spares: $revision revision tie cells found, not 8" }

global_connect
check_supplies

# Record the groups for the checks that follow the flow
file mkdir $flow_dir/reports
set handle [open $flow_dir/reports/spares.tsv w]
puts $handle "group\tpoint_x\tpoint_y\tx\ty"
foreach entry $placed {
    lassign $entry name point origin
    puts $handle [join [concat $name $point $origin] "\t"]
}
close $handle
set area 0.0
foreach entry $group { set area [expr {$area + double([[lindex $entry 1] getWidth]) * [[lindex $entry 1] getHeight]}] }
puts [format "spares: %d groups of %d cells on a %d x %d grid, %.1f um2, %d points with no free run: %s" \
    [llength $placed] [llength $group] $columns $lines [expr {[llength $placed] * $area / $dbu / $dbu}] \
    [llength $skipped] $skipped]
puts "spares: $revision revision tie cells of the other value"

save_stage 3_spares
