# Boundary and variation, every mode

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# SRAM macros
# The macros have a typical view only, so their delays carry 10% either way in place of the 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Reset pins
# rst_n is asynchronous and reaches only the first stage of the core's two-flop synchronizer. It is bound to one
# functional core period from the pin, with no hold check, since the synchronizer settles whatever edge it samples.
# The design's constraints set that period. Shift mode sets none, so it takes the engine's 909 ps unless sign-off
# passes the design's period as a mode variable.
if {![info exists functional_period]} { set functional_period 909 }
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ctrl_rst_n is asynchronous and reaches only the first stage of the control domain's synchronizer. It is bound
# to one control period from the pin, with no hold check, for the same reason.
set_input_delay 0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay [expr {2 * $functional_period}] -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
