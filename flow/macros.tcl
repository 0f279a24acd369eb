# Macro rows

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macro_halo 1.08

# Find macros by master, in name order
proc macros_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

# Snap across to the site and track grid
proc snap {value step rounding} {
    set units [expr {($value - $::core_x0) / $step}]
    set units [expr {$rounding eq "ceil" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
    expr {$step * $units + $::core_x0}
}

# Keep global placement out of a pin channel
# Soft blockages leave the channel to the pin escapes, while repair may still put hold buffers there.
proc keep_channel_free {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    $blockage setSoft
}

# Descriptor row along the north edge
# The four banks stand in the middle of the north edge, each with its pins toward a channel on its west side.
set descriptors [macros_of fakeram_256x128]
set descriptor_channel 9.072
set row_width 0.0
foreach inst $descriptors {
    set row_width [expr {$row_width + $descriptor_channel + [[$inst getMaster] getWidth] / double($dbu)}]
}
set x [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] $step_x floor]
set descriptor_row_x0 $x
foreach inst $descriptors {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [snap [expr {$x + $descriptor_channel}] $step_x ceil]
    set y [expr {$core_y1 - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    keep_channel_free [expr {$x - $descriptor_channel + $macro_halo}] $y [expr {$x - $macro_halo}] $core_y1
    set x [expr {$x + $width}]
}
set descriptor_row_x1 $x

# Register file row along the south edge
# The context file stands westmost, nearest the reply path, and the tag and counter files run east to the edge.
# The context files are found by name, since a design may hold more than one of them.
set register_masters [macros_of {fakeregfile_128x64 fakeregfile_64x64}]
set contexts [lmap inst $register_masters { expr {[string match $hierarchy$context_file [$inst getName]] ? $inst : [continue]} }]
if {![llength $contexts]} { error "macros: no context file matches $hierarchy$context_file" }
set register_files [concat $contexts [lmap inst $register_masters { expr {$inst in $contexts ? [continue] : $inst} }]]
set register_channel 7.128
set x $core_x1
foreach inst [lreverse $register_files] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [snap [expr {$x - $width}] $step_x floor]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0 -exact
    keep_channel_free [expr {$x - $register_channel + $macro_halo}] $core_y0 [expr {$x - $macro_halo}] [expr {$core_y0 + $height}]
    set x [expr {$x - $register_channel}]
}
set register_row_x0 $x

foreach inst [concat $descriptors $register_files] { $inst setPlacementStatus FIRM }
check_macros {R0 MY}
puts [format "macros: descriptor row %.2f to %.2f um, register row %.2f to %.2f um" \
    $descriptor_row_x0 $descriptor_row_x1 $register_row_x0 $core_x1]
