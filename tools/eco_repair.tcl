# Routed repair rounds

# Repair, legalize, route and extract in rounds
# The router's own routed repair extracts every net exactly with the flow's rules, so each round reads the same
# parasitics as the routed stage, and a round that makes timing worse is taken back. Its hold repair would also
# pad ends that already meet the margin, which is derived with the correlation to sign-off in it, so only the
# ends under the margin are repaired.
proc repair_routed {setup_margin hold_margin} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
        -route_args [list -output_drc $::flow_dir/reports/eco_drc.rpt -verbose 1]
}
