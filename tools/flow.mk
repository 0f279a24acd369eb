# Tool commands of the flow

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route, which runs the flow's OpenROAD scripts
LAYOUT = laypnr -exit -no_splash

# Gate-level simulation of a netlist: a file list, the top module and plusargs
SIMULATE_NETLIST = tools/netlist_sim.sh
