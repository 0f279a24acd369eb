# Connections for the power breakdown

set odb [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : "build/flow/final.odb"}]
set out [expr {[info exists ::env(POWER_NETLIST)] ? $::env(POWER_NETLIST) : "build/power/connections.tsv"}]
read_db $odb

# Write one line for each connected signal pin
file mkdir [file dirname $out]
set file [open $out w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        set direction [expr {[$term isOutputSignal] ? "out" : "in"}]
        puts $file [join [list $name $master [[$term getMTerm] getName] $direction [$net getName]] \t]
        incr count
    }
}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    puts $file [join [list [$port getName] PORT [$port getName] [string tolower [$port getIoType]] [[$port getNet] getName]] \t]
}
close $file
puts "power netlist: $count pins of $odb in $out"
