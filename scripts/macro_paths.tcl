# SRAM path slacks

source flow/open.tcl
open_stage_corners final
set ::clock_tree_built 1
read_sdc $design_sdc
read_spef -corner slow $flow_dir/parasitics/final.spef
read_spef -corner fast $flow_dir/parasitics/final.spef

# Return the worst slack of some paths in ps
proc worst {args} {
    set path_ends [find_timing_paths {*}$args -endpoint_path_count 1 -group_path_count 1]
    if {[llength $path_ends] == 0} { error "macro paths: no path for $args" }
    format %.1f [get_property [lindex $path_ends 0] slack]
}

# Count the hold cells in front of a macro
# A hold cell is an instance that the repair named hold*, or a delay cell, on the net into an input pin.
proc hold_cells {inst} {
    set count 0
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        foreach other [[$term getNet] getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            if {[string match hold* [$driver getName]] || [string match HB* [[$driver getMaster] getName]]} {
                incr count
            }
        }
    }
    return $count
}

# Write one line for each macro
set out $flow_dir/reports/macro_paths.rpt
set handle [open $out w]
puts $handle [format "%-52s %9s %9s %9s %9s %6s" macro in_setup out_setup in_hold lead_ps hold_cells]
set register_mean [mean_clock_arrival core_clk slow]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set cell [get_cells $name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clock [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0]
    tee -variable text -quiet [list report_arrival -scene slow -digits 3 $clock]
    regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival
    puts $handle [format "%-52s %9s %9s %9s %9.1f %6d" [string map {\\ ""} $name] \
        [worst -to $inputs -path_delay max -corner slow] [worst -from $outputs -path_delay max -corner slow] \
        [worst -to $inputs -path_delay min -corner fast] [expr {$register_mean - $arrival}] [hold_cells $inst]]
}
close $handle
puts "macro paths: wrote $out"
puts [exec cat $out]
