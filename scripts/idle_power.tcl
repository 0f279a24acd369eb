# Standard-cell power of the bench runs

source scripts/open_layout.tcl
read_layout $::env(POWER_DEF)

# Netlist for simulation
if {[info exists ::env(POWER_NETLIST)]} {
    write_verilog $::env(POWER_NETLIST)
    puts "idle_power: netlist written to $::env(POWER_NETLIST)"
    exit 0
}
puts "idle_power: [time_typical $::env(POWER_SPEF)]"

# Power of each run
foreach {run saif} $::env(POWER_RUNS) {
    tee -variable annotation [list read_saif -scope rma_tb/dut $saif]
    regexp {Annotated (\d+) pin} $annotation -> pins
    puts "idle_power: $run activity on $pins pins"
    report_power -digits 4 > $::env(POWER_OUT)/$run.power.rpt
    puts "idle_power: $run power written to $::env(POWER_OUT)/$run.power.rpt"
}
