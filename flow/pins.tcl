# Pins by edge

set ports [lmap term [$block getBTerms] { $term getName }]
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns { lappend found {*}[lsearch -all -inline -glob $::ports $pattern] }
    return $found
}

# Transport on the west, host memory on the east
set_io_pin_constraint -pin_names [ports_like {req_* rsp_*}] -region left:*
set_io_pin_constraint -pin_names [ports_like {m_axi_*}] -region right:*

# Configuration on the north edge east of the descriptor row
set_io_pin_constraint -pin_names [ports_like {s_axil_* irq}] \
    -region [format "top:%.3f-%.3f" [expr {$descriptor_row_x1 + $macro_halo}] $core_x1]

# Clocks, resets and scan on the south edge west of the register files
set_io_pin_constraint -pin_names [ports_like {clk ctrl_clk rst_n ctrl_rst_n scan_*}] \
    -region [format "bottom:%.3f-%.3f" $core_x0 $register_row_x0]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
