# Floorplan

source flow/open.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth/$design.v
link_design $design
read_constraints $design_sdc
check_constrained
source $platform/setRC.tcl

# Measure the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Outline rule for this netlist
# The core is the synthesized cells and macros over 0.52, at 1.45 times as tall as wide: the width rounded up to
# 0.432 um (sites and M5 tracks), the height to the nearest 2.16 um (rows and M4 tracks). The outline itself is
# fixed in the design's settings, because pins and bumps are placed on it, and this line shows where a new
# synthesis would put it.
set step_x 0.432
set rule_width [expr {$step_x * ceil(sqrt($cell_area / 0.52 / 1.45) / $step_x - 1e-6)}]
set rule_height [expr {2.16 * round(1.45 * $rule_width / 2.16)}]
puts [format "floorplan: the outline rule gives a core of %.3f x %.3f um for this netlist" $rule_width $rule_height]

set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells and macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# Tap and end cells
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
