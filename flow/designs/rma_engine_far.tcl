# Far-memory derivative layout settings

# Instance names
# The engine stands under the derivative's top as u_engine.
set hierarchy u_engine.
set context_file u_get_return.u_contexts.g_bank*.u_macro

# Outline
# The core was sized from the derivative's first netlist (18,367 um2 of cells and macros) over 0.52, at 1.45 times
# as tall as wide: the width rounded up to 0.432 um (sites and M5 tracks), the height to the nearest 2.16 um (rows
# and M4 tracks). Pins and bumps follow the outline, so it is fixed here rather than taken from each synthesis.
set core_width 156.384
set core_height 226.800

# Macros of the netlist by master
# The 128 contexts take two 64x64 register files, which stand westmost in the register-file row.
set macro_plan {fakeram_256x128 4 fakeregfile_128x64 6 fakeregfile_64x64 2}

# Pins from the pin placer, by data flow
# Requests enter the north half of the west edge beside the window check, and replies leave its south half
# beside the context file, so that get_return stands in the south-west alone. On the east, B and R enter above
# the register-file row, whose macros block M1 to M4 up to about 37 um, and AW, W and AR leave above them.
set pin_map ""
set pin_ranges {
    {req_*}                        left:115.6-229.0
    {rsp_*}                        left:2.2-115.6
    {m_axi_b* m_axi_r*}            right:38.0-95.0
    {m_axi_aw* m_axi_w* m_axi_ar*} right:95.0-229.0
}

# Spare groups that the grid over the core holds
set spare_groups 189

# Slew limit of the ECO stage
# Sign-off read 322 ps against the limit of 320 ps on two R port data pins that the flow held under it (first
# record run of release 3.0), so the ECO repairs slew to 310 ps (the constraints count in ps).
set eco_max_transition 310
