# Functional mode

# Scan enable
# Functional operation holds scan_en low, which selects the data input of every scan flop and leaves the root clock
# gates to their enables.
set_case_analysis 0 [get_ports scan_en]
