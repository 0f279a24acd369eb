# Port budgets, functional mode

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set control [at_mean_arrival ctrl_clk]

# Transport streams
set transport_in [get_ports -filter "direction == input" {req_* rsp_*}]
set transport_out [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay {*}$core -max 400 $transport_in
set_input_delay {*}$core -min 0 $transport_in
set_output_delay {*}$core -max 400 $transport_out
set_output_delay {*}$core -min 0 $transport_out

# Host memory
set host_in [get_ports -filter "direction == input" m_axi_*]
set host_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 500 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 500 $host_out
set_output_delay {*}$core -min 0 $host_out

# Configuration
set config_in [get_ports -filter "direction == input" s_axil_*]
set config_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$control -max 1000 $config_in
set_input_delay {*}$control -min 0 $config_in
set_output_delay {*}$control -max 1000 $config_out
set_output_delay {*}$control -min 0 $config_out

# Scan ports
# Nothing drives or samples the scan ports in functional operation, so they take a nominal 100 ps at the core
# clock. scan_en is left free here, so the flow also times and repairs the shift paths at the core clock, and
# the 100 ps leaves most of the cycle to the scan enable tree. The sign-off modes hold scan_en by case analysis.
set scan_ports_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 100 $scan_ports_in
set_input_delay {*}$core -min 0 $scan_ports_in
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
