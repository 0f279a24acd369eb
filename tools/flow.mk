# Tool commands of the flow

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route, which runs the flow's OpenROAD scripts
LAYOUT = laypnr -exit -no_splash
