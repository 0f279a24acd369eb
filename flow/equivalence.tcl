# Netlists for the equivalence check

source flow/settings.tcl
set out $::env(EQUIVALENCE_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(EQUIVALENCE_DEF)
set block [ord::get_db_block]

# Write the layout's netlist as it is
write_verilog $out/placed.v

# Put in a fault for the failing case
# The first two-input AND in name order becomes an OR of the same size.
if {[info exists ::env(EQUIVALENCE_FAULT)] && $::env(EQUIVALENCE_FAULT) ne ""} {
    set gates [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_R"} { dict set gates [$inst getName] $inst }
    }
    set gate [dict get $gates [lindex [lsort [dict keys $gates]] 0]]
    $gate swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
    puts "equivalence: [$gate getName] changed from AND2x2 to OR2x2, output [[[$gate findITerm Y] getNet] getName]"
}

# Write the compared copy without cells that hold no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/compared.v

# Drop the scan outputs from the copy
# Functional mode holds scan_en low, where the chains carry nothing that the RTL has, so these outputs are left
# out on both sides. Removing the port terminals from the database leaves the port in the written netlist, so the
# text is edited instead.
set file [open $out/compared.v]
set text [read $file]
close $file
set edits [regsub {,\n\s*scan_out\)} $text ")" text]
incr edits [regsub {\n\s*scan_out,} $text "" text]
incr edits [regsub {\n\s*output\s+(\[\d+:\d+\]\s*)?scan_out;} $text "\n wire \\1scan_out;" text]
if {$edits != 2} { error "equivalence: scan_out not found as a port in $out/compared.v" }
set file [open $out/compared.v w]
puts -nonewline $file $text
close $file
puts "equivalence: netlists written to $out, [llength [$block getInsts]] cells in the layout"
