# Timing repair

source flow/open.tcl
open_stage 4_stitch
estimate_parasitics -placement

# Buffer every port that switches
buffer_ports

# Keep the port buffers from later repairs
# A repair can remove a port buffer to save a stage and leave the port meeting logic directly (m_axi_rvalid on a
# trial layout), which sign-off fails. The scan ports' buffers stay free, since the clock tree stage stitches
# the chains again through them.
puts "repair: [keep_port_buffers 1] port buffers kept"

repair_design
repair_timing -setup

global_connect
check_supplies
estimate_parasitics -placement
report_timing_summary repair
save_stage 5_repair
