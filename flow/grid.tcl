# Power grid

source flow/open.tcl
read_db $flow_dir/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 reach sparse M7 straps through stacked vias, which leaves M3 to M6 to the signals between
# the straps. The dense, wide M8 and M9 mesh spreads the bump current.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Spread the M7 straps evenly between a pair at each edge
# Port buffers line the west and east edges, where a rail would otherwise run most of a pitch to a strap of its
# net, so each edge gets a strap of each net within 1.5 um. The regular straps fill the span between the edge
# pairs at close to 10.8 um for each net.
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set span [expr {$core_width - 2.7 - 3.0 - 0.288}]
set sets [expr {round($span / 10.8 + 0.5)}]
set m7_pitch [expr {0.002 * round($span / ($sets - 0.5) / 0.002)}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing [expr {$m7_pitch / 2 - 0.288}] -pitch $m7_pitch -offset 2.7 -number_of_straps $sets
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.6 -pitch 20 -offset 0.3 -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.6 -pitch 20 -offset [expr {$core_width - 1.476}] -number_of_straps 1

# Put a pair of M7 straps beside the east side of each macro
# The core straps stop at a macro's halo, so the rows beside it would reach a strap of each net only after most
# of a pitch, and port buffers crowd the corner east of the descriptor row. The west side is left to the pin
# escapes, and a macro at the east edge already has the edge pair.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set offset [expr {[[$inst getBBox] xMax] / double($dbu) - $core_x0 + 1.38}]
    if {$offset < $core_width - 3.0} {
        add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.6 -pitch 20 -offset $offset -number_of_straps 1
    }
}

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}

# The cut pitch keeps the V8 arrays apart by the kit's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Coarse M5 straps cross the macros' M4 supply bars, and M6 and M7 straps over each macro carry its current to
# the mesh. A register file is narrower than the core's M7 pitch, so it gets straps of both nets of its own.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M7 M8}

# The cut pitch keeps the V6 arrays apart by the kit's spacing.
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check the bump map against the die
set die [$block getDieArea]
set bumps {}
set map [open $flow_dir/bumps.csv]
while {[gets $map line] >= 0} {
    if {[regexp {^# die ([0-9.]+) x ([0-9.]+) um} $line -> width height]} {
        if {abs($width - [$die dx] / double($dbu)) > 0.001 || abs($height - [$die dy] / double($dbu)) > 0.001} {
            error "grid: $flow_dir/bumps.csv is for a die of $width x $height um; write it again with flow/bumps.py"
        }
    }
    if {[regexp {^B} $line]} { lappend bumps [split $line ,] }
}
close $map

# Check that every bump lands on M9 straps of its own net
foreach bump $bumps {
    lassign $bump name net x y pad
    set half [expr {$pad / 2.0}]
    set landed 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box xMin] < ($x + $half) * $dbu && [$box xMax] > ($x - $half) * $dbu &&
                [$box yMin] < ($y + $half) * $dbu && [$box yMax] > ($y - $half) * $dbu} { incr landed }
        }
    }
    if {!$landed} { error "grid: bump $name of $net lands on no $net strap" }
}
puts "grid: [llength $bumps] bumps land on M9 straps of their nets"

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_grid
