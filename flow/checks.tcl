# Flow checks

# Read constraints that must read cleanly
# A constraint that matches nothing is only a warning to the timer, so any warning stops the run.
proc read_constraints {files} {
    foreach file $files {
        tee -variable text -quiet [list read_sdc $file]
        puts -nonewline $text
        if {[regexp -nocase {warning|error} $text]} {
            error "constraints: $file did not read cleanly"
        }
    }
}

# Stop on gaps in the constraints
# An input port that drives nothing is listed as an unconstrained endpoint once its delay takes a reference pin
# behind the clock tree, though it starts no path, so such ports are left out.
proc check_constrained {} {
    tee -variable text -quiet { check_setup -verbose }
    set block [ord::get_db_block]
    set kept {}
    set group {}
    foreach line [concat [split $text \n] {{}}] {
        if {[string trim $line] eq ""} continue
        if {![string is space [string index $line 0]]} {
            if {[llength $group] > 1} { lappend kept {*}$group }
            set group [list $line]
            continue
        }
        # A spare flop is unclocked until a metal change uses it
        if {[string match spare_* [string trim $line]]} continue
        set port [$block findBTerm [string trim $line]]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
        lappend group $line
    }
    if {[llength $group] > 1} { lappend kept {*}$group }
    if {[llength $kept]} {
        puts [join $kept \n]
        error "constraints: unconstrained endpoints, unclocked registers or ports without delay"
    }
    puts "constraints: every endpoint constrained"
}

# Stop on a macro off the plan's rules
proc check_macros {allowed_orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] {}]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} { lappend faults "$name not placed"; continue }
        if {[$inst getOrient] ni $allowed_orientations} { lappend faults "$name turned [$inst getOrient]" }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {, }]"
    }
    puts "macros: [llength $macros] placed legally"
}

# Stop on a supply pin that reaches no net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} { lappend open "[$inst getName]/[[$term getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
    puts "supplies: every supply pin connected"
}

# Print the slack figures of a stage
proc report_timing_summary {stage} {
    puts "timing after $stage:"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_design_area
}

# Write the worst paths and limit violations of a stage
proc write_timing_reports {name} {
    file mkdir $::flow_dir/reports
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::flow_dir/reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::flow_dir/reports/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow_dir/reports/$name.electrical.rpt
}

# Collect the figures that an ECO round changes
proc eco_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set buffers 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match FILLER* $name] || [string match TAPCELL* $name] || [$master isBlock]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match BUF* $name]} { incr buffers }
    }
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
        tee -variable text -quiet [list report_check_types -$check -violators]
        dict set counts $check [regexp -all -line {\(VIOLATED\)} $text]
    }
    list setup_ps [format %.1f [worst_slack -max]] tns_ps [format %.1f [total_negative_slack -max]] \
        hold_ps [format %.1f [worst_slack -min]] \
        slew [dict get $counts max_slew] capacitance [dict get $counts max_capacitance] \
        fanout [dict get $counts max_fanout] cells $cells buffers $buffers area_um2 [format %.0f $area]
}

# Write the figures before and after an ECO
proc write_eco_report {before after file} {
    set handle [open $file w]
    puts $handle [format "%-12s %10s %10s" figure before after]
    dict for {key value} $before {
        puts $handle [format "%-12s %10s %10s" $key $value [dict get $after $key]]
    }
    close $handle
    puts "eco: [string trim [exec cat $file]]"
}

# Report the worst path of each class
# These are the paths that the outline, the macro rows and the clock set: the counter macro read, the forwarding
# loop, the in-flight bits, the tag offer and the tag macro read of completion, the issue stage into get_return and
# its context offer, the error counters and log, the descriptor read into the key and bounds compare and the
# address add, the header into the window probe, the fence sample, the payload beat from the rotator into the
# request queue, the queue's flags back into the request path, the reply build, the burst plan and the rotator, the
# enables of the clock gates, the ports under their budgets, and the paths between the two clocks.
proc write_path_classes {name} {
    set prefix $::hierarchy
    set in {-filter "direction == input"}
    set out {-filter "direction == output"}
    set classes [list \
        counter_read [list -from [get_cells ${prefix}u_completion.g_bank*.u_counters.u_macro] \
            -to [get_cells ${prefix}u_completion.g_bank*.result_word_q*]] \
        forwarding [list -from [get_cells ${prefix}u_completion.g_bank*.result_word_q*] \
            -to [get_cells ${prefix}u_completion.g_bank*.result_word_q*]] \
        in_flight_bits [list -from [get_cells ${prefix}u_completion.g_bank*.u_counters.u_macro] \
            -to [get_cells ${prefix}u_completion.nonzero_q*]] \
        tag_offer [list -to [get_cells ${prefix}u_completion.offer_q*]] \
        tag_read [list -from [get_cells ${prefix}u_completion.g_tag_table*.u_tags.u_macro]] \
        issue_to_return [list -from [get_cells ${prefix}u_mem_master.read_slot_q*] -to [get_cells ${prefix}u_get_return.*]] \
        context_offer [list -to [get_cells ${prefix}u_get_return.offer_id_q*]] \
        error_log [list -to [get_cells ${prefix}u_csr_core.log_q*]] \
        error_counters [list -to [get_cells [list ${prefix}u_csr_core.host_count_q* ${prefix}u_csr_core.check_count_q* ${prefix}u_csr_core.frame_count_q*]]] \
        descriptor_read [list -from [get_cells ${prefix}u_request_path.u_window_check.g_bank*.u_table.u_macro]] \
        descriptor_compare [list -from [get_cells ${prefix}u_request_path.u_window_check.entry_q*]] \
        address_add [list -to [get_cells ${prefix}u_request_path.u_window_check.verdict_address_q*]] \
        window_probe [list -from [get_cells ${prefix}u_request_path.u_rx_parser.*] -to [get_cells ${prefix}u_request_path.u_window_check.*]] \
        fence [list -to [get_cells ${prefix}u_mem_master.fence_ready_q*]] \
        payload_crossing [list -from [get_cells ${prefix}u_request_path.u_payload_align.*] -to [get_cells ${prefix}u_mem_master.*]] \
        burst_plan [list -to [get_cells ${prefix}u_request_path.u_payload_align.c_plan_q*]] \
        rotator [list -from [get_cells ${prefix}u_request_path.u_payload_align.*] -to [get_cells ${prefix}u_request_path.u_payload_align.*]] \
        queue_to_request [list -from [get_cells ${prefix}u_mem_master.*] -to [get_cells ${prefix}u_request_path.*]] \
        reply_build [list -to [get_cells ${prefix}u_get_return.u_reply.out_data_q*]] \
        root_gate_enables [list -to [get_pins ${prefix}u_clock_reset.u_gate_*.u_icg/ENA]] \
        register_gate_enables [list -to [get_pins -hierarchical *gate.u_icg/ENA]] \
        transport_in [list -from [get_ports {*}$in {req_* rsp_*}]] \
        transport_out [list -to [get_ports {*}$out {req_* rsp_*}]] \
        host_in [list -from [get_ports {*}$in m_axi_*]] \
        host_out [list -to [get_ports {*}$out m_axi_*]] \
        config_in [list -from [get_ports {*}$in s_axil_*]] \
        config_out [list -to [get_ports {*}$out {s_axil_* irq}]] \
        control_to_core [list -from [all_registers -clock ctrl_clk] -to [all_registers -clock core_clk]] \
        core_to_control [list -from [all_registers -clock core_clk] -to [all_registers -clock ctrl_clk]]]
    set report [open $::flow_dir/reports/$name.classes.rpt w]
    foreach {class selection} $classes {
        sta::redirect_string_begin
        report_checks -path_delay max {*}$selection -format full_clock_expanded -digits 1
        set text [sta::redirect_string_end]
        if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
            error "path classes: no path in class $class"
        }
        regexp {Startpoint: (\S+)} $text -> from
        regexp {Endpoint: (\S+)} $text -> to
        puts [format "path class %-22s %7.1f ps  %s -> %s" $class $slack $from $to]
        puts $report "=== $class\n$text"
    }
    close $report
}
