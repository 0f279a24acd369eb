# Engine layout settings

# Instance names
# The engine is the top, so its instances carry no prefix.
set hierarchy ""
set context_file u_get_return.u_contexts.u_macro

# Outline of release 1.2
# The core was sized from the release 1.1 netlist (17,822 um2 of cells and macros) over 0.52, at 1.45 times as
# tall as wide: the width rounded up to 0.432 um (sites and M5 tracks), the height to the nearest 2.16 um (rows
# and M4 tracks). Pins and bumps follow the outline, so it is fixed here rather than taken from each synthesis.
set core_width 153.792
set core_height 222.480

# Macros of the netlist by master
set macro_plan {fakeram_256x128 4 fakeregfile_128x64 6 fakeregfile_64x64 1}

# Pins from release 1.2's map
# scripts/pin_map.py wrote the map from that layout, so a block built from a later netlist keeps its pins.
set pin_map flow/pins.txt

# Spare groups that the grid over the core holds
set spare_groups 189
