# Read-back of the abstract and timing models

source flow/settings.tcl
set_thread_count 4
set lef $::env(ABSTRACT_LEF)
set expect $::env(ABSTRACT_EXPECT)
set work $::env(ABSTRACT_WORK)
set corners $::env(ABSTRACT_CORNERS)
set views $build/views
file mkdir $work
set faults {}

# Ports of the final netlist, bit by bit
source scripts/views_top.tcl
set top $work/rma_top.v
set directions [write_block_top $views/$design.v $top]
puts "abstract: the netlist has [dict size $directions] port bits"

# Read the abstract as the router reads a macro
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "abstract: $lef holds no $design" }
set die_width [expr {[$master getWidth] / 1000.0}]
set die_height [expr {[$master getHeight] / 1000.0}]
puts "abstract: [$master getType] $die_width x $die_height um"

# Compare the outline with the final layout's die
set handle [open $flow_dir/final.def]
while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $handle
if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType], not BLOCK" }
if {$die_width != ($x1 - $x0) / 1000.0 || $die_height != ($y1 - $y0) / 1000.0} {
    lappend faults "outline $die_width x $die_height um against the die of final.def"
}

# Match the pins against the netlist and sort them by edge and layer
set pins {}
set supplies {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] { dict incr supplies "$name [[$box getTechLayer] getName]" }
        }
        continue
    }
    dict set pins $name 1
    if {![dict exists $directions $name]} { lappend faults "pin $name is no port of the netlist"; continue }
    set direction [string tolower [$term getIoType]]
    if {$direction ne [dict get $directions $name]} { lappend faults "pin $name is $direction in the abstract" }
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set edge [expr {[$box yMin] == 0 ? "south" : [$box yMax] == $y1 - $y0 ? "north" :
                [$box xMin] == 0 ? "west" : [$box xMax] == $x1 - $x0 ? "east" : "inside"}]
            if {$edge eq "inside"} { lappend faults "pin $name off the outline" }
            dict incr edges "$edge $layer"
        }
    }
}
foreach name [dict keys $directions] {
    if {![dict exists $pins $name]} { lappend faults "port $name has no pin in the abstract" }
}
foreach supply {VDD VSS} {
    if {![llength [dict filter $supplies key "$supply *"]]} { lappend faults "no $supply pin" }
}
dict for {key count} $edges { puts "abstract: pins on [lindex $key 0] edge, [lindex $key 1]: $count" }
dict for {key count} $supplies { puts "abstract: supply $key: $count shapes" }

# Read every corner's model and link the block into a top with the same ports
define_corners {*}$corners
foreach corner $corners { read_liberty -corner $corner $views/${design}_$corner.lib }
read_verilog $top
link_design rma_top
set cell [get_lib_cells */$design]
foreach name [dict keys $directions] {
    set port [get_lib_pins -quiet "*/$design/$name"]
    if {![llength $port]} { lappend faults "port $name has no pin in the model"; continue }
}
set timed [llength [get_pins -of_objects [get_cells u_block]]]
puts "abstract: models of $corners read, [llength $cell] cells, u_block linked with $timed pins"
if {$timed != [dict size $directions]} { lappend faults "u_block has $timed pins for [dict size $directions] ports" }

# Judge
foreach fault [lrange $faults 0 19] { puts "abstract: fault: $fault" }
if {$expect eq "fail"} {
    if {![llength $faults]} { error "abstract: the bad abstract $lef passed" }
    puts "abstract: the bad abstract failed as it must ([llength $faults] faults)"
} elseif {[llength $faults]} {
    error "abstract: [llength $faults] faults in $lef"
} else {
    puts "abstract: PASS, $lef and the models of $corners agree with the netlist"
}
