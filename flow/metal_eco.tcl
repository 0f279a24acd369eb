# Metal-only change
# The base release's routed layout takes the change of the new RTL on its spare cells. No cell is added, removed,
# moved or resized: spare inputs leave their tie nets for the patch's nets, the pins that the patch drives change
# their net, and only the nets whose pins changed are routed again.

source flow/open.tcl
set out $flow_dir
file mkdir $out/reports $out/parasitics

# Read the base at both corners
define_corners slow fast
read_db $::env(METAL_BASE)
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_constraints $design_sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $design_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# Time the base on its own extraction, so that the change can keep away from tight paths
read_spef -corner slow $::env(METAL_BASE_SPEF)
read_spef -corner fast $::env(METAL_BASE_SPEF)
report_timing_summary base

set handle [open $::env(METAL_PATCH)]
set patch [string trim [read $handle]]
close $handle
if {[dict get $patch check] ne "pass"} { error "metal: the patch did not pass its own check" }

# Find an instance or net by the netlist's name, whose brackets the database holds escaped
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "metal: no instance $name in the base" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "metal: no net $name in the base" }
    return $net
}
proc find_pin {name} {
    set slash [string last / $name]
    set term [[find_inst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    if {$term eq "NULL"} { error "metal: no pin $name in the base" }
    return $term
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc um {value} { expr {$value / double($::dbu)} }

# Free spares by master
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_\d+_} [$inst getName]] || [string match *_tie [$inst getName]]} continue
    dict lappend free [[$inst getMaster] getName] $inst
}

# Take the free spare of a master nearest a point
proc take_spare {master point} {
    global free
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "metal: no free spare $master left" }
    lassign $point x y
    set best ""
    set distance 1e30
    foreach inst [dict get $free $master] {
        lassign [centre $inst] sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$d < $distance} { set best $inst; set distance $d }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return [list $best $distance]
}

# Nets whose pins change, routed again at the end
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Move a pin onto a net, with dont_touch lifted from the cell and both nets for the move
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set kept [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
    foreach other [list $old $net] {
        if {$other ne "NULL"} { lappend kept $other [$other isDoNotTouch]; $other setDoNotTouch 0 }
    }
    touch $old
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
    foreach {object flag} $kept { $object setDoNotTouch $flag }
}

# Nets of the patch
set patch_nets [dict create]
proc patch_net {id} {
    global patch_nets block
    if {![dict exists $patch_nets $id]} {
        set net [odb::dbNet_create $block eco_$id]
        $net setSigType SIGNAL
        dict set patch_nets $id $net
    }
    dict get $patch_nets $id
}
proc resolve {ref spare} {
    switch -glob -- $ref {
        old:* { return [find_net [string range $ref 4 end]] }
        patch:* { return [patch_net [string range $ref 6 end]] }
        const0 {
            regexp {^(spare_g\d+_\d+)_} [$spare getName] -> group
            return [find_net ${group}_low]
        }
        default { error "metal: reference $ref not understood" }
    }
}

global_route -start_incremental

# Revision bits
foreach move [dict get $patch revision] {
    set from [find_pin [dict get $move from]]
    set to [find_pin [dict get $move to]]
    set net [$from getNet]
    if {[$net getName] ne [dict get $move net] && [$net getName] ne [string map {[ \\[ ] \\]} [dict get $move net]]} {
        error "metal: [dict get $move from] drives [$net getName], not [dict get $move net]"
    }
    set kept [$from getInst]
    $kept setDoNotTouch 0
    $net setDoNotTouch 0
    touch $net
    $from disconnect
    $kept setDoNotTouch 1
    move_pin $to $net
    $net setDoNotTouch 1
    puts "metal: revision bit [dict get $move bit] now from [dict get $move to]"
}

# Place each patch cell on the nearest free spare of its master
# A cell's point is the mean of the layout cells whose nets it reads or drives, with the spares already taken
# for its patch neighbours, so the patch stays together.
set used {}
set where [dict create]
set items {}
foreach flop [dict get $patch flops] { lappend items [dict merge $flop [list id [string range [dict get $flop qn] 6 end] kind flop]] }
foreach gate [dict get $patch gates] { lappend items [dict merge $gate [list id [string range [dict get $gate output] 6 end] kind gate]] }
foreach item $items {
    set points [lmap name [dict get $item near] { centre [find_inst $name] }]
    if {![llength $points]} { error "metal: patch cell [dict get $item id] has no neighbour in the layout" }
    set x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
    lassign [take_spare [dict get $item cell] [list $x $y]] spare distance
    dict set where [dict get $item id] [centre $spare]
    dict set item spare $spare
    dict set item spare_name [$spare getName]
    dict set item distance [um $distance]
    lappend used $item
    puts [format "metal: %s %s on %s, %.1f um from its point" [dict get $item cell] [dict get $item id] [$spare getName] [um $distance]]
}

# Connect the gates
foreach item $used {
    if {[dict get $item kind] ne "gate"} continue
    set spare [dict get $item spare]
    dict for {pin ref} [dict get $item inputs] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "metal: [$spare getName] has no pin $pin" }
        move_pin $iterm [resolve $ref $spare]
    }
    set output [lindex [lmap term [$spare getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    move_pin $output [resolve [dict get $item output] $spare]
}

# Scan chains of the base, by walking back from each scan output
proc scan_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return $driver }
        if {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match DLL* $master]} {
            set net [[$driver findITerm D] getNet]
        } else {
            return ""
        }
    }
    return ""
}
set chain_of [dict create]
set chain_length [dict create]
foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} continue
    set count 0
    set flop [scan_driver [$port getNet]]
    while {$flop ne ""} {
        dict set chain_of $flop [$port getName]
        incr count
        set flop [scan_driver [[$flop findITerm SI] getNet]]
    }
    dict set chain_length [$port getName] $count
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]

# Root of a clock pin's net, through buffers and inverters, with the clock gates on the way
proc clock_root {net} {
    set gates {}
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [list [$port getName] $gates] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq ""} { return [list "" $gates] }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [string map {\\ ""} [regsub {\.u_icg$} [$driver getName] ""]]
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
        } else {
            return [list "" $gates]
        }
    }
    return [list "" $gates]
}

# Connect the flops
# The clock pin joins the nearest leaf net with the same root and clock gates as the new register's clock. The
# flop goes into the nearest link of a chain of the shortest length whose next flop has the same clock root,
# gated or not, since the gates are open in shift: its scan input takes the link's scan net, the next flop's
# scan input takes the flop's output, and its scan enable the next flop's.
set link_slack 150
set registers [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]
set stitched {}
foreach item $used {
    if {[dict get $item kind] ne "flop"} continue
    set spare [dict get $item spare]
    lassign [centre $spare] sx sy
    set clock [dict get $item clock]
    set wanted_gates [lmap gate [dict get $clock clock_gates] { string map {\\ ""} [regsub {\.u_icg$} $gate ""] }]
    set by_distance [lsort -real -index 1 [lmap inst $registers {
        lassign [centre $inst] x y
        list $inst [expr {abs($x - $sx) + abs($y - $sy)}]
    }]]
    set leaf ""
    set link ""
    set roots [dict create]
    foreach entry $by_distance {
        set inst [lindex $entry 0]
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $roots $net]} { dict set roots $net [clock_root $net] }
        lassign [dict get $roots $net] root gates
        if {$root ne [dict get $clock port]} continue
        if {$leaf eq "" && $gates eq $wanted_gates} { set leaf $net }
        if {$link eq "" && [dict exists $chain_of $inst] && [dict get $chain_length [dict get $chain_of $inst]] == $shortest} {
            # The flop before the link drives the spare's scan input too, so it must have setup slack to spare
            set before [scan_driver [[$inst findITerm SI] getNet]]
            if {$before ne "" && [[$inst findITerm SI] getNet] eq [[$before findITerm QN] getNet]} {
                set slack [get_property [get_pins [string map {[ \[ ] \]} [$before getName]]/QN] slack_max]
                if {$slack ne "INF" && $slack >= $link_slack} { set link $inst }
            }
        }
        if {$leaf ne "" && $link ne ""} break
    }
    if {$leaf eq ""} { error "metal: no leaf of [dict get $clock port] with gates {$wanted_gates} near [$spare getName]" }
    if {$link eq ""} { error "metal: no link of a $shortest-cell chain on [dict get $clock port] near [$spare getName]" }
    set output [resolve [dict get $item qn] $spare]
    move_pin [$spare findITerm D] [resolve [dict get $item d] $spare]
    move_pin [$spare findITerm CLK] $leaf
    move_pin [$spare findITerm SE] [[$link findITerm SE] getNet]
    move_pin [$spare findITerm SI] [[$link findITerm SI] getNet]
    move_pin [$spare findITerm QN] $output
    move_pin [$link findITerm SI] $output
    dict set chain_length [dict get $chain_of $link] [expr {$shortest + 1}]

    # Give the flop the new register's name, which equivalence pairs it by; no mask holds a name
    set spare_name [$spare getName]
    if {![$spare rename [dict get $item name]]} { error "metal: [$spare getName] cannot take the name [dict get $item name]" }
    puts "metal: $spare_name renamed [$spare getName]"
    lappend stitched [list [$spare getName] [dict get $chain_of $link] [$link getName] [$leaf getName]]
    puts "metal: [$spare getName] clocked from [$leaf getName], on [dict get $chain_of $link] ahead of [$link getName]"
}

# Rewire the pins that the patch drives
foreach rewire [dict get $patch rewires] {
    set iterm [find_pin [dict get $rewire pin]]
    move_pin $iterm [resolve [dict get $rewire to] [$iterm getInst]]
    puts "metal: [dict get $rewire pin] now on [dict get $rewire to]"
}

# Repeat long patch nets
# A spare cell drives weakly, so the loads of a patch net that lie more than 30 um from its driver move onto a
# spare buffer beside the driver.
set repeated 0
foreach id [dict keys $patch_nets] {
    set net [dict get $patch_nets $id]
    set driver ""
    set far {}
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} { error "metal: patch net [$net getName] has no driver" }
    lassign [centre [$driver getInst]] dx dy
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [centre [$term getInst]] x y
        if {abs($x - $dx) + abs($y - $dy) > 30 * $dbu} { lappend far $term }
    }
    if {![llength $far]} continue
    lassign [take_spare BUFx2_ASAP7_75t_R [list $dx $dy]] buffer distance
    set branch [odb::dbNet_create $block [$net getName]_far]
    $branch setSigType SIGNAL
    move_pin [$buffer findITerm A] $net
    move_pin [$buffer findITerm Y] $branch
    foreach term $far { move_pin $term $branch }
    lappend used [dict create id [$net getName]_far cell BUFx2_ASAP7_75t_R kind repeater spare $buffer \
        spare_name [$buffer getName] distance [um $distance]]
    incr repeated
    puts [format "metal: %d loads of %s moved onto repeater %s, %.1f um from the driver" [llength $far] [$net getName] \
        [$buffer getName] [um $distance]]
}

# Route the touched nets again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/metal_drc.rpt -verbose 1
check_placement -verbose
check_supplies
if {[llength [$block getInsts]] != $cells_before} { error "metal: the cell count changed" }

# Write the layout
write_db $out/11_metal.odb
write_def $out/11_metal.def
file copy -force $out/11_metal.odb $out/final.odb
file copy -force $out/11_metal.def $out/final.def
write_verilog $out/final.v
set handle [open $out/reports/metal_spares.tsv w]
puts $handle "patch\tcell\tspare\tx_um\ty_um\tfrom_point_um\tname"
foreach item $used {
    lassign [centre [dict get $item spare]] x y
    puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%.1f\t%s" [dict get $item id] [dict get $item cell] \
        [dict get $item spare_name] [um $x] [um $y] [dict get $item distance] [[dict get $item spare] getName]]
}
close $handle
set handle [open $out/reports/metal_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
puts "metal: [llength $used] spares used, [llength [dict get $patch revision]] revision bits moved, [dict size $touched] nets routed again"
foreach entry $stitched { puts "metal: chain link [join $entry { }]" }

# Time the changed layout
time_routed 11_metal
file copy -force $out/parasitics/11_metal.spef $out/parasitics/final.spef
report_timing_summary metal
write_timing_reports metal

# Stop on a floor that the change breaks
# Setup at SS must keep the base release's floor as sign-off reads it, and the flow reads a few picoseconds below
# sign-off, so the stage stops under the flow's figure that flow/metal.mk gives for the base and leaves the
# floor to sign-off. Hold at FF keeps the sign-off floor of 2.9 ps, and no pin may exceed its slew or
# capacitance limit.
set figures [eco_figures]
puts "metal: $figures"
if {[dict get $figures setup_ps] < $::env(METAL_SETUP_FLOOR) || [dict get $figures hold_ps] < 2.9 || [dict get $figures slew] ||
    [dict get $figures capacitance]} {
    error "metal: the change breaks a floor"
}
