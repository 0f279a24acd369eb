# Routed repair rounds

# Repair, legalize, route and extract in rounds
# The router's own routed repair extracts every net exactly with the flow's rules, so each round reads the same
# parasitics as the routed stage, and a round that makes timing worse is taken back.
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin 2 \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
    -route_args [list -output_drc build/flow/reports/eco_drc.rpt -verbose 1]
