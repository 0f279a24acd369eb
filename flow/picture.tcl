# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Leave the supply wiring out, so that cells, macros and pins show
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

save_image -resolution 0.5 $::env(PICTURE_PNG)
