# Scan shift mode

# Scan enable
# Shift holds scan_en high, which selects the scan input of every flop and opens the root clock gates.
set_case_analysis 1 [get_ports scan_en]

# Tester clocks
create_clock -name core_clk -period 10000 [get_ports clk]

# The tester drives ctrl_clk from the same source as clk during shift, so it is declared as an undivided generated
# clock of clk and chains that cross between the domains are timed as synchronous paths.
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 1 [get_ports ctrl_clk]

source constraints/common.sdc

# Tester budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set control [at_mean_arrival ctrl_clk]

set core_in [get_ports -filter "direction == input" {scan_* req_* rsp_* m_axi_*}]
set core_out [get_ports -filter "direction == output" {scan_* req_* rsp_* m_axi_*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

set control_in [get_ports -filter "direction == input" s_axil_*]
set control_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$control -max 4000 $control_in
set_input_delay {*}$control -min 0 $control_in
set_output_delay {*}$control -max 4000 $control_out
set_output_delay {*}$control -min 0 $control_out
