# Floorplan and scan check

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc um {value} { expr {$value / $::dbu} }

# Plan figures
set utilization_band {0.51 0.53}
set outline [list [expr {$core_width + 4.32}] [expr {$core_height + 4.32}]]
set macro_halo 1.08
set macro_count $macro_plan
set channel_least {fakeram_256x128 8.5 fakeregfile_128x64 6.5 fakeregfile_64x64 6.5}
set pin_edges {
    req_* {west {M4 M6}} rsp_* {west {M4 M6}}
    m_axi_* {east {M4 M6}}
    s_axil_* {north {M5 M7}} irq {north {M5 M7}}
    clk {south {M5 M7}} ctrl_clk {south {M5 M7}} rst_n {south {M5 M7}} ctrl_rst_n {south {M5 M7}}
    scan_* {south {M5 M7}}
}

# Break the design on purpose
# With CHECK_FAULTS set, one fault of each kind is put in, and the check must then report every one of them.
if {[info exists ::env(CHECK_FAULTS)]} {
    puts "check: putting in faults"
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] {}]
    [lindex $macros 0] setPlacementStatus PLACED
    [lindex $macros 0] setOrient MX
    $block setDieArea [odb::Rect x [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] * 2}]]
    $block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] [expr {[$die yMax] * 2 - [$core yMin]}]]
    set core [$block getCoreArea]
    set target [lindex $macros 1]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            $inst setLocation [[$target getBBox] xMin] [[$target getBBox] yMin]
            break
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match m_axi_* [$bterm getName]]} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    odb::dbBox_destroy $box
                }
                odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 0 [$die yMin] 48 [expr {[$die yMin] + 24}]
            }
            break
        }
    }
    odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] plain_flop_fault
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set data [[$inst findITerm D] getNet]
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $data
            break
        }
    }
    set die [$block getDieArea]
}

# Outline and utilization
puts "check: outline and utilization"
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
if {$aspect < 0.6666 || $aspect > 1.5} { fault [format "die aspect %.3f outside 0.6666 to 1.5" $aspect] }
if {$height < $width} { fault "die is not tall ($width x $height um)" }
if {abs($width - [lindex $outline 0]) > 0.001 || abs($height - [lindex $outline 1]) > 0.001} {
    fault [format "die %.3f x %.3f um is not the frozen outline %.3f x %.3f um" $width $height {*}$outline]
}

# Measure the synthesized area from the netlist
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { dict set masters [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }
}
set synthesized 0.0
set netlist_macros {}
set netlist [open $build/synth/$design.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\S+\s+\($} $line -> cell] && [dict exists $masters $cell]} {
        set synthesized [expr {$synthesized + [dict get $masters $cell]}]
        if {[dict exists $macro_count $cell]} { dict incr netlist_macros $cell }
    }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$synthesized / $core_area}]
lassign $utilization_band utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fault [format "synthesized area %.0f um2 fills %.1f%% of the core, outside %.0f%% to %.0f%%" $synthesized \
        [expr {100 * $utilization}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}
set placed 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set placed [expr {$placed + [um [$box getDX]] * [um [$box getDY]]}]
}
puts [format "check: die %.2f x %.2f um, synthesized %.1f%%, placed %.1f%% of the core" \
    $width $height [expr {100 * $utilization}] [expr {100 * $placed / $core_area}]]

# Bump pads on the die
# A pad that reaches past the die would land on a neighbour's area in the chip's bump array.
puts "check: bumps"
set bump_map [expr {[info exists ::env(CHECK_BUMPS)] ? $::env(CHECK_BUMPS) : "$flow_dir/bumps.csv"}]
set bumps {}
set map [open $bump_map]
while {[gets $map line] >= 0} {
    if {[regexp {^B} $line]} { lappend bumps [split $line ,] }
}
close $map
if {[llength $bumps] == 0} { fault "$bump_map holds no bumps" }
if {[info exists ::env(CHECK_FAULTS)]} { lappend bumps [list B_fault VDD 4.0 13.4 20] }
foreach bump $bumps {
    lassign $bump name net x y pad
    set half [expr {$pad / 2.0}]
    if {$x - $half < [um [$die xMin]] || $x + $half > [um [$die xMax]] ||
        $y - $half < [um [$die yMin]] || $y + $half > [um [$die yMax]]} {
        fault "bump $name pad reaches past the die"
    }
}
puts "check: [llength $bumps] bumps"

# Macros
puts "check: macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set standard {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend standard $inst }
}
# Place every macro of the netlist; a netlist short of the plan is the RTL's miss, and only noted here
dict for {master count} $macro_count {
    set found [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] $master]]
    set listed [expr {[dict exists $netlist_macros $master] ? [dict get $netlist_macros $master] : 0}]
    if {$found != $listed} { fault "$found macros of $master placed, $listed in the netlist" }
    if {$listed != $count} { puts "note: the netlist holds $listed of the $count planned $master" }
}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { fault "$name is turned [$inst getOrient]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fault "$name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }

    # Check the row and the free channel on the pin side
    if {$master eq "fakeram_256x128"} {
        if {[$box yMax] != [$core yMax]} { fault "$name is not on the north edge" }
        if {[um [expr {[$box xMin] - [$core xMin]}]] < [dict get $channel_least $master]} { fault "$name is not clear of the west edge" }
    } elseif {[$box yMin] != [$core yMin]} {
        fault "$name is not on the south edge"
    }
    set channel [dict get $channel_least $master]
    if {[$inst getOrient] eq "R0"} {
        set lane [list [expr {[$box xMin] - round($channel * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set lane [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($channel * $dbu)}] [$box yMax]]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [lindex $lane 2] && [lindex $lane 0] < [$other_box xMax] &&
            [$other_box yMin] < [lindex $lane 3] && [lindex $lane 1] < [$other_box yMax]} {
            fault "$name has under $channel um of channel on its pin side"
        }
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
            [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            fault "$name overlaps [$other getName]"
        }
    }
}

# Descriptor row in the middle of the north edge
set descriptors [lsearch -all -inline -exact -index 1 [lmap inst $macros { list $inst [[$inst getMaster] getName] }] fakeram_256x128]
if {[llength $descriptors]} {
    set low [tcl::mathfunc::min {*}[lmap pair $descriptors { [[lindex $pair 0] getBBox] xMin }]]
    set high [tcl::mathfunc::max {*}[lmap pair $descriptors { [[lindex $pair 0] getBBox] xMax }]]
    set offset [expr {abs(($low + $high) / 2.0 - ([$core xMin] + [$core xMax]) / 2.0) / [$core dx]}]
    if {$offset > 0.1} { fault [format "descriptor row sits %.0f%% of the core width off the middle" [expr {100 * $offset}]] }
}

# Register file row in the east part of the south edge
set register_files [lsearch -all -inline -not -exact -index 1 [lmap inst $macros { list $inst [[$inst getMaster] getName] }] fakeram_256x128]
if {[llength $register_files]} {
    set low [tcl::mathfunc::min {*}[lmap pair $register_files { [[lindex $pair 0] getBBox] xMin }]]
    set high [tcl::mathfunc::max {*}[lmap pair $register_files { [[lindex $pair 0] getBBox] xMax }]]
    if {($low + $high) / 2.0 < ([$core xMin] + [$core xMax]) / 2.0} { fault "register file row is centred in the west half" }
    if {[$core xMax] - $high > round([dict get $channel_least fakeregfile_128x64] * $dbu)} { fault "register file row stops short of the east edge" }
}

# Keep-outs
# A legal placement keeps every cell out of the halos. Global placement has not put cells on rows yet, so there
# only the cell centres are held out of the macros themselves.
puts "check: keep-outs"
set rows {}
foreach row [$block getRows] { dict set rows [lindex [$row getOrigin] 1] 1 }
set legal 1
foreach inst $standard {
    if {[$inst isPlaced] && ![dict exists $rows [lindex [$inst getLocation] 1]]} { set legal 0; break }
}
set halo [expr {$legal ? round($macro_halo * $dbu) : 0}]
set intruders 0
foreach inst $standard {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {!$legal} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set box [odb::Rect x $x $y $x $y]
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            if {[incr intruders] <= 5} { fault "[$inst getName] lies within the halo of [$macro getName]" }
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < [llength $macros]} { fault "$soft soft blockages keep [llength $macros] pin channels" }

# Spare groups
# Every group of flow/spare_group.txt is complete, FIRM, in no halo or pin channel, with every input on its own
# tie net and every output open until a metal change uses it.
puts "check: spares"
set planned_groups $spare_groups
set group_cells {}
set spec [open flow/spare_group.txt]
foreach line [split [read $spec] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    lassign $line cell count
    if {[string match TIELO* $cell]} {
        dict set group_cells tie ${cell}_ASAP7_75t_R
    } elseif {[string match TIEHI* $cell]} {
        dict set group_cells tie_high ${cell}_ASAP7_75t_R
    } else {
        for {set k 0} {$k < $count} {incr k} { dict set group_cells ${cell}_$k ${cell}_ASAP7_75t_R }
    }
}
close $spec
if {[info exists ::env(CHECK_FAULTS)]} {
    set victim [$block findInst spare_g01_01_NAND2x1_0]
    if {$victim ne "NULL"} {
        $victim setPlacementStatus PLACED
        [$victim findITerm A] disconnect
    }
}
# Spares that a metal change has used are listed by the change, and only their place is checked
set used_spares [dict create]
if {[info exists ::env(CHECK_SPARES_USED)]} {
    set list [open $::env(CHECK_SPARES_USED)]
    foreach line [lrange [split [read $list] "\n"] 1 end] {
        if {[llength $line] >= 7} { dict set used_spares [lindex $line 2] [lindex $line 6] }
    }
    close $list
    if {![dict size $used_spares]} { fault "$::env(CHECK_SPARES_USED) lists no spare" }
}
# A used spare flop carries the name of the register that it became, so it is found by that name
set groups [dict create]
foreach inst $standard {
    if {[regexp {^(spare_g\d+_\d+)_(\w+)$} [$inst getName] -> group suffix]} { dict lappend groups $group [list $suffix $inst] }
}
dict for {spare now} $used_spares {
    if {$now eq $spare} continue
    set inst [$block findInst $now]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $now]] }
    if {$inst eq "NULL"} { fault "used spare $spare is not found as $now"; continue }
    regexp {^(spare_g\d+_\d+)_(\w+)$} $spare -> group suffix
    dict lappend groups $group [list $suffix $inst]
    dict set used_spares [$inst getName] $now
}
if {[dict size $groups] < $planned_groups} { fault "[dict size $groups] spare groups, $planned_groups planned" }
set channels [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]} }]
set spare_faults 0
dict for {group members} $groups {
    set found [dict create]
    foreach member $members {
        lassign $member suffix inst
        dict set found $suffix [[$inst getMaster] getName]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fault "$name is [$inst getPlacementStatus], not FIRM"; incr spare_faults }
        set box [$inst getBBox]
        foreach channel $channels {
            if {[$box xMin] < [$channel xMax] && [$channel xMin] < [$box xMax] && [$box yMin] < [$channel yMax] && [$channel yMin] < [$box yMax]} {
                fault "$name stands in a pin channel"
                incr spare_faults
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [dict exists $used_spares $name]} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_low")} {
                fault "$name/[[$iterm getMTerm] getName] is off its tie net ${group}_low"
                incr spare_faults
            }
            if {[$iterm isOutputSignal] && $suffix ne "tie" && $net ne "NULL"} {
                fault "$name/[[$iterm getMTerm] getName] drives [$net getName]"
                incr spare_faults
            }
        }
    }
    set absent [lmap suffix [dict keys $group_cells] { expr {[dict exists $found $suffix] ? [continue] : $suffix} }]
    if {[llength $absent] || [dict size $found] != [dict size $group_cells]} {
        fault "$group holds [dict size $found] cells, not the [dict size $group_cells] of the group"
        incr spare_faults
    }
    dict for {suffix master} $group_cells {
        if {[dict exists $found $suffix] && [dict get $found $suffix] ne $master} { fault "$group $suffix is a [dict get $found $suffix], not a $master" }
    }
}

# Revision ties beside their partners
set revision 0
foreach inst $standard {
    if {![string match ${hierarchy}u_csr.u_revision.g_bit* [$inst getName]]} continue
    if {![regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    incr revision
    set partner [$block findInst spare_revision_$bit]
    if {$partner eq "NULL"} { fault "revision bit $bit has no tie cell of the other value"; continue }
    if {[string range [[$inst getMaster] getName] 0 4] eq [string range [[$partner getMaster] getName] 0 4]} {
        fault "revision bit $bit has two tie cells of one value"
    }
    if {$legal && ([$inst getPlacementStatus] ni {FIRM LOCKED} || [$partner getPlacementStatus] ni {FIRM LOCKED})} {
        fault "revision bit $bit tie cells are not FIRM"
    }
    if {$legal} {
        set distance [expr {abs([[$inst getBBox] xMin] - [[$partner getBBox] xMin]) + abs([[$inst getBBox] yMin] - [[$partner getBBox] yMin])}]
        if {$distance > round(5.0 * $dbu)} { fault [format "revision bit %d lies %.1f um from its partner" $bit [um $distance]] }
    }
}
if {$revision != 8} { fault "$revision revision tie cells, not 8" }
puts "check: [dict size $groups] spare groups, [dict size $used_spares] spares used, $spare_faults spare faults, $revision revision bits"

# Pins by edge and layer
puts "check: pins"
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set plan ""
    dict for {pattern edge} $pin_edges {
        if {[string match $pattern $name]} { set plan $edge; break }
    }
    if {$plan eq ""} { fault "$name has no planned edge"; continue }
    lassign $plan side layers
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                            [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
            if {($edge ne $side || $layer ni $layers) && [incr misplaced] <= 5} {
                fault "$name is on the $edge edge on $layer, planned $side on [join $layers { or }]"
            }
        }
    }
}

# Routing layers
puts "check: routing layers"
foreach script [glob flow/*.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M\d+-(M\d+)} $text] {
        if {[string range $top 1 end] > 7} { fault "$script routes signals up to $top" }
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set level [string range [[$box getTechLayer] getName] 1 end]
            if {!$supply && $level > 7} { fault "signal net [$net getName] has wire on M$level" }
        }
    }
}

# Scan flops and chains
# Lockup latches between the clocks of a chain are the only other sequential cells allowed. A flop whose scan
# input still follows its data input is not on a chain yet.
puts "check: scan"
set flops 0
set lockups 0
set unstitched 0
foreach inst $standard {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    # A spare flop stays off the chains, with its scan input tied, until a metal change uses it
    if {[string match spare_* [$inst getName]] && [[$inst findITerm SI] getNet] ne "NULL" &&
        [string match spare_*_low [[[$inst findITerm SI] getNet] getName]]} continue
    if {[string match scan_lockup_* [$inst getName]] && [string match DLL* [$master getName]]} {
        incr lockups
        continue
    }
    incr flops
    if {![string match SDFH* [$master getName]]} {
        fault "[$inst getName] is a [$master getName], not a scan flop"
        continue
    }
    foreach pin {SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} { fault "[$inst getName]/$pin is open" }
    }
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} { incr unstitched }
}
if {$unstitched && $unstitched < $flops} { fault "$unstitched of $flops scan flops are left off the chains" }
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && !$unstitched && [[$bterm getNet] getITermCount] == 0} {
        fault "[$bterm getName] ends no chain"
    }
}
puts "check: $flops scan flops, [expr {$unstitched ? "none stitched yet" : "all on chains"}], $lockups lockup latches"

# Verdict
if {[info exists ::env(CHECK_FAULTS)]} {
    set wanted {{is turned MX} {die aspect} {outside 51% to 53%} {reaches past the die} {within the halo} {planned east} {not a scan flop} {left off the chains} {not FIRM} {off its tie net}}
    set missed [lmap text $wanted { expr {[lsearch -glob $faults "*$text*"] < 0 ? $text : [continue]} }]
    if {[llength $missed]} {
        puts "check: FAIL, faults put in but not found: [join $missed {, }]"
        exit 1
    }
    puts "check: every fault put in was found"
    exit 0
}
if {[llength $faults]} {
    puts "check: FAIL, [llength $faults] faults"
    exit 1
}
puts "check: PASS"
