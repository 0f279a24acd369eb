# Tool commands of the flow

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route, which runs the flow's OpenROAD scripts
LAYOUT = laypnr -exit -no_splash

# Gate-level simulation of a netlist: a file list, the top module and plusargs
SIMULATE_NETLIST = tools/netlist_sim.sh

# RTL simulation in four states: a file list, the top modules, a seed and plusargs
SIMULATE_RTL = tools/rtl_sim.sh

# Netlist simulation with activity: a file list, the top modules, the scope, a start in ns, the SAIF and plusargs
SIMULATE_ACTIVITY = tools/activity_sim.sh

# Equivalence of a netlist with the RTL: the netlist and a work folder, with --expect-difference for a bad netlist
CHECK_EQUIVALENCE = tools/equivalence.sh

# Patch logic onto spare cell types: a source, the top, the netlist, a file of Liberty paths, a seed and the cells
PATCH_SYNTH = tools/patch_synth.sh
