# Read-back of a hand-off SDC in a fresh timing session

source flow/settings.tcl
set sdc $::env(SDC_CHECK_FILE)
set corner $::env(SDC_CHECK_CORNER)
set expect $::env(SDC_CHECK_EXPECT)
set faults {}

# Read the final netlist with the kit's and the macros' Liberty and the parasitics
foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $design
read_spef $::env(SDC_CHECK_SPEF)
puts "sdc check: read the final netlist and parasitics at $corner"

# Read the constraints, where any message is a fault
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts [join [lrange [split [string trimright $text] \n] 0 39] \n]
if {$stopped} { lappend faults "read_sdc stopped: $message" }
foreach line [split $text \n] {
    if {[string trim $line] ne ""} { lappend faults "read_sdc: $line" }
}

# Look for gaps in the constraints
# ctrl_clk is divided outside the block, so no path leads from clk to its pin and its generated clock is
# always reported. An input port that drives nothing (bit 0 of BRESP and RRESP) is listed as an unconstrained
# endpoint once its delay takes a reference pin, though it starts no path. Both are expected.
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
puts [join [lrange [split [string trimright $text] \n] 0 39] \n]
set group ""
set spares [dict create]
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {generated clock ctrl_clk\M.*\mcore_clk} $line]} continue
    if {![string is space [string index $line 0]]} {
        set group $line
        continue
    }
    set name [string trim $line]
    # A spare flop is unclocked, with its inputs tied, until a metal change uses it
    if {[string match spare_* $name]} {
        dict incr spares $group
        continue
    }
    set port [get_ports -quiet $name]
    set net [get_nets -quiet $name]
    if {[llength $port] && [llength $net] && [get_property $port direction] eq "input" &&
        [llength [get_pins -quiet -of_objects $net]] == 0} {
        puts "sdc check: $name drives nothing and is left out"
        continue
    }
    lappend faults "check_setup: $group $name"
}
foreach line [split $text \n] {
    if {[regexp {^\S} $line] && ![regexp {generated clock ctrl_clk\M.*\mcore_clk|unconstrained endpoint} $line]} {
        if {[dict exists $spares $line] && [regexp {There are (\d+) } $line -> count] && $count == [dict get $spares $line]} {
            puts "sdc check: $count spare flops unclocked, as they stand until a metal change"
            continue
        }
        lappend faults "check_setup: $line"
    }
}
sta::redirect_string_begin
report_checks -unconstrained -path_delay min_max -format end
set text [sta::redirect_string_end]
if {[regexp -nocase {unconstrained} $text]} { lappend faults "report_checks lists unconstrained paths" }
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Judge
foreach fault [lrange $faults 0 19] { puts "sdc check: fault: $fault" }
if {$expect eq "fail"} {
    if {![llength $faults]} { error "sdc check: the bad constraints $sdc passed" }
    puts "sdc check: the bad constraints failed as they must ([llength $faults] faults)"
} elseif {[llength $faults]} {
    error "sdc check: [llength $faults] faults in $sdc"
} else {
    puts "sdc check: PASS, $sdc reads cleanly at $corner and constrains every endpoint"
}
