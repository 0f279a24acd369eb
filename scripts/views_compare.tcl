# Port timing of the block, flat or through its timing model

source flow/settings.tcl
set_thread_count 4
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set work $::env(COMPARE_WORK)
set views $::env(COMPARE_VIEWS)
file mkdir $work

# Read the routed block flat with the views' parasitics
if {$side eq "flat"} {
    read_db $flow_dir/final.odb
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_spef $views/${design}_$corner.spef
}

# Read the block as one cell of its timing model under a top with the same ports
if {$side eq "model"} {
    source scripts/views_top.tcl
    set top $work/rma_top.v
    write_block_top $views/$design.v $top
    read_lef $tech_lef
    read_lef $views/$design.lef
    read_liberty $views/${design}_$::env(COMPARE_MODEL_CORNER).lib
    read_verilog $top
    link_design rma_top
}
puts "compare: read the $side block at $corner"

# Time every port from the edges at the clock ports
# Clock uncertainty is left out on both sides, because the model leaves it to the level above.
set handle [open constraints/common.sdc]
set common [read $handle]
close $handle
set sdc $work/boundary_$side.sdc
set handle [open $sdc w]
set core_period [core_period_ps]
set control_period [expr {2 * $core_period}]
puts $handle "create_clock -name core_clk -period $core_period \[get_ports clk\]"
puts $handle {create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_ports ctrl_clk]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
set core_in [get_ports -filter "direction == input" {req_* rsp_* m_axi_* scan_in* scan_en}]
set core_out [get_ports -filter "direction == output" {req_* rsp_* m_axi_* scan_out*}]
set control_in [get_ports -filter "direction == input" s_axil_*]
set control_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay 0 -clock core_clk $core_in
set_output_delay 0 -clock core_clk $core_out
set_input_delay 0 -clock ctrl_clk $control_in
set_output_delay 0 -clock ctrl_clk $control_out}

# Take the block's derates and reset bounds flat, and the derates on the model's cell
# The model's setup and hold tables hold the block's derates, but its clock latency and clock-to-output
# arcs are written without them, so the level above derates the cell as any other.
if {$side eq "flat"} {
    foreach line [split $common \n] {
        if {[regexp {^set_(driving_cell|load|clock_uncertainty)} $line]} continue
        puts $handle $line
    }
} else {
    if {![regexp {set_timing_derate -early ([\d.]+) -cell_delay -net_delay\n} $common -> early] ||
        ![regexp {set_timing_derate -late ([\d.]+) -cell_delay -net_delay\n} $common -> late]} {
        error "compare: no cell derates in constraints/common.sdc"
    }
    puts $handle "set_timing_derate -early $early -cell_delay \[get_cells u_block\]"
    puts $handle "set_timing_derate -late $late -cell_delay \[get_cells u_block\]"
}
close $handle
read_sdc $sdc

# Write the slacks of every data port
set out [open $work/ports_${side}_$corner.csv w]
puts $out "port,direction,clock,period,setup_slack,hold_slack"
foreach {clock period group} [list core_clk $core_period core_in core_clk $core_period core_out \
    ctrl_clk $control_period control_in ctrl_clk $control_period control_out] {
    foreach port [get_ports [set $group]] {
        puts $out [join [list [get_full_name $port] [get_property $port direction] $clock $period \
            [get_property $port slack_max] [get_property $port slack_min]] ,]
    }
}
close $out
puts "compare: wrote $work/ports_${side}_$corner.csv"
