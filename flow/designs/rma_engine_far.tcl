# Far-memory derivative layout settings

# Instance names
# The engine stands under the derivative's top as u_engine.
set hierarchy u_engine.
set context_file u_get_return.u_contexts.u_macro

# Outline
# The core was sized from the derivative's first netlist (18,367 um2 of cells and macros) over 0.52, at 1.45 times
# as tall as wide: the width rounded up to 0.432 um (sites and M5 tracks), the height to the nearest 2.16 um (rows
# and M4 tracks). Pins and bumps follow the outline, so it is fixed here rather than taken from each synthesis.
set core_width 156.384
set core_height 226.800

# Macros of the netlist by master
# The context file is a 128x64 register file here, so every register file has the same master.
set macro_plan {fakeram_256x128 4 fakeregfile_128x64 7}

# Pins from the pin placer
set pin_map ""

# Spare groups that the grid over the core holds
set spare_groups 192
