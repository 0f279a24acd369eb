# Clock tree

source flow/open.tcl
open_stage_corners 6_dplace
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock nets
# The tree builder would put the macros on a tree of their own, clocked well ahead of the registers that they
# talk to. Their pins go back onto the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        lappend macro_clocks [list $term [$term getNet]]
        $term disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Build the trees
# Clock wires run on M5 and above, so they are estimated with M5's resistance, not the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 50

# Clock cells and the leaf nets below a clock net
proc is_clock_buffer {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc leaf_nets {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[is_clock_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks > 0} { lappend leaves $net }
    }
    return $leaves
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc pin_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give each SRAM a clock buffer of its own at the level of the leaf buffers
# The buffer takes its input from the net that drives the leaf buffer nearest the macro, in the macro's own gated
# branch, so the macro is clocked with the registers around it. It stands in the pin channel, west of the pins.
set macro_pins [dict create]
foreach entry $macro_clocks {
    lassign $entry term net
    dict lappend macro_pins [$term getInst] $term
    dict set macro_nets [$term getInst] $net
}
dict for {macro terms} $macro_pins {
    lassign [pin_centre [lindex $terms 0]] x y
    set best ""
    set best_distance 1e30
    foreach leaf [leaf_nets [dict get $macro_nets $macro]] {
        set driver [driver_of $leaf]
        if {$driver eq "" || ![is_clock_buffer $driver]} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set pins {}
    foreach term $terms {
        $term connect $parent
        lappend pins [get_pins [$macro getName]/[[$term getMTerm] getName]]
    }
    set name [string map {. _ \\ "" [ _ ] _} [$macro getName]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
    puts [format "cts: %s clocked from %s, %.1f um from its leaf buffer" [$macro getName] [$parent getName] \
        [expr {$best_distance / double($dbu)}]]
}

# Pad each functional input once, behind its port buffer
# An input's hold budget counts from the registers' mean clock arrival with a minimum delay of 0, so at FF
# every input that goes straight to registers misses hold by about 30 ps (the clock's derates, the hold
# uncertainty and the flop's hold time, against a port buffer and a short wire). Hold repair pads each
# endpoint on its own, which gives an input that feeds two registers two delay cells. Here one delay cell
# per input, beside the registers, drives all loads of the port buffer, and grows one size at a time until
# the worst of them meets the margin at FF. An input whose setup slack at SS is under setup_room is left to
# hold repair, and a size that brings setup under half of setup_room is taken back. The delay cells are named
# hold_port*, so the hold cell count takes them in.
proc pin_slack {name kind} {
    get_property [get_pins $name] $kind
}

proc pad_input_ports {margin setup_room} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set padded {}
    set no_room 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || ![regexp {^(req|rsp|m_axi|s_axil)_} [$port getName]]} continue
        if {[$port getNet] eq "NULL"} continue
        set buffer ""
        foreach term [[$port getNet] getITerms] {
            if {[regexp {^input[0-9]+$} [[$term getInst] getName]]} { set buffer [$term getInst] }
        }
        if {$buffer eq ""} continue
        set out "[$buffer getName]/Y"
        if {[pin_slack $out slack_min] >= $margin} continue
        if {[pin_slack $out slack_max] < $setup_room} {
            incr no_room
            continue
        }
        set net [[$buffer findITerm Y] getNet]
        set x 0
        set y 0
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            lassign [[$term getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
        set count [llength $loads]
        set location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
        set cell [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $loads -location $location \
            -buffer_name hold_port -net_name hold_port_net]
        lappend padded [list $out [get_full_name $cell]]
    }
    estimate_parasitics -placement
    set open $padded
    for {set size 1} {$size < [llength $sizes] && [llength $open]} {incr size} {
        set next {}
        foreach entry $open {
            lassign $entry out cell
            if {[pin_slack $out slack_min] >= $margin} continue
            replace_cell $cell [lindex $sizes $size]
            if {[pin_slack $out slack_max] < $setup_room / 2.0} {
                replace_cell $cell [lindex $sizes [expr {$size - 1}]]
                continue
            }
            lappend next $entry
        }
        set open $next
    }
    set short 0
    foreach entry $padded {
        if {[pin_slack [lindex $entry 0] slack_min] < $margin} { incr short }
    }
    puts [format "hold: %d inputs padded once, %d of them still under %.1f ps at FF, %d left to repair for setup" \
        [llength $padded] $short $margin $no_room]
}

# Time against the built tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $design_sdc
estimate_parasitics -placement

# Clock each SRAM ahead of the registers
# The macro inputs ask for 50 ps of hold, and the counter banks' read data starts the worst setup paths, while
# the paths into the macros have over 200 ps to spare. Each macro buffer therefore moves up its branch, one
# level at a time, until the macro's clock pins lead the registers' mean arrival by macro_lead at the slow
# corner. The buffer stays beside the macro.
proc late_arrival {pin corner} {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> time]} {
        error "cts: no rising arrival at [get_full_name $pin]: $text"
    }
    return $time
}

set macro_lead 40.0
set register_mean [mean_clock_arrival core_clk slow]
set macro_taps [dict create]
dict for {macro terms} $macro_pins {
    set buffer [driver_of [[lindex $terms 0] getNet]]
    set pin [get_pins [$macro getName]/[[[lindex $terms 0] getMTerm] getName]]
    set levels 0
    while {1} {
        set lead [expr {$register_mean - [late_arrival $pin slow]}]
        if {$lead >= $macro_lead} break
        set tap [[$buffer findITerm A] getNet]
        set driver [driver_of $tap]
        if {$driver eq "" || ![is_clock_buffer $driver]} break
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$driver findITerm A] getNet]
        estimate_parasitics -placement
        incr levels
    }
    if {$levels > 0} {
        dict lappend macro_taps [[$buffer findITerm A] getNet] [get_pins [$buffer getName]/A]
    }
}

# Drive the way to the macros from one buffer beside each tap
# Without it the long wires to the macros load the upper net and delay every register below it.
set count 0
dict for {tap loads} $macro_taps {
    lassign [[driver_of $tap] getLocation] tap_x tap_y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads \
        -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
        -buffer_name clkbuf_macro_tap_$count -net_name clknet_macro_tap_$count
    incr count
}
estimate_parasitics -placement
dict for {macro terms} $macro_pins {
    set pin [get_pins [$macro getName]/[[[lindex $terms 0] getMTerm] getName]]
    puts [format "cts: %s leads the registers by %.1f ps" [$macro getName] \
        [expr {[mean_clock_arrival core_clk slow] - [late_arrival $pin slow]}]]
}

# Delay the control clock to the core clock's mean arrival
# Paths between the two clocks are single-cycle, and the control tree is much smaller, so buffers between the
# ctrl_clk port and its tree bring its registers to the core registers' mean arrival at the slow corner.
set port [[$block findBTerm ctrl_clk] getBBox]
set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival ctrl_clk slow]}]
set added 0
while {$gap > 12.0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets ctrl_clk] \
        -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 2.0 + $added}]] \
        -buffer_name clkbuf_ctrl_delay -net_name clknet_ctrl_delay
    incr added
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival ctrl_clk slow]}]
    puts [format "cts: %d control clock delay buffers, %.1f ps behind the core clock" $added $gap]
}

# Stitch the scan chains again by clock leaf
# Hold repair then sees the new links.
source flow/scan_restitch.tcl

report_timing_summary clock_tree

# Write the tree figures by clock and by gated branch
# Each register is counted under the clock gate right above it, or under the free-running trunk.
proc branch_of_sinks {} {
    set branch [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gate [string map {\\ ""} [regsub {\.u_icg$} [$inst getName] ""]]
        foreach leaf [leaf_nets [[$inst findITerm GCLK] getNet]] {
            foreach term [$leaf getITerms] {
                if {![$term isInputSignal]} continue
                dict set branch [string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"] $gate
            }
        }
    }
    return $branch
}

proc report_tree {} {
    set branch [branch_of_sinks]
    foreach clock {core_clk ctrl_clk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set groups [dict create]
            dict for {pin time} $pins {
                set name [get_full_name $pin]
                set key [expr {[dict exists $branch $name] ? [dict get $branch $name] : "$clock trunk"}]
                dict lappend groups $key $time
            }
            puts [format "%s at %s: mean arrival %.1f ps" $clock $corner [::clock_arrival::mean $pins]]
            dict for {key times} $groups {
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts [format "  %-64s %6d registers, arrival %.1f to %.1f ps, mean %.1f ps" $key [llength $times] \
                    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
            }
        }
    }
    foreach corner {slow fast} {
        report_clock_skew -setup -corner $corner -digits 1
        report_clock_skew -hold -corner $corner -digits 1
    }
}
file mkdir $flow_dir/reports
tee -file $flow_dir/reports/clock_tree.rpt report_tree

# Repair setup, then hold at both corners
# Hold is repaired to a small margin here, since routing adds delay to most short paths, and the routed
# stages repair what remains on extracted wires.
time_inputs_at_fast_mean
repair_design
repair_timing -setup -setup_margin 10
free_delay_cells
# The inputs are padded to 13 ps on placement estimates: routing took up to 6 ps from them, and the routed
# stage repairs each end under 8.5 ps with a second cell (run 24: 1,381 hold cells with 8 ps, 1,286 with 13).
pad_input_ports 13.0 90.0
keep_port_buffers 0
repair_timing -hold -hold_margin 3
keep_port_buffers 1
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constrained
estimate_parasitics -placement
report_timing_summary repair_after_tree
write_timing_reports cts
write_path_classes cts
save_stage 7_cts
