Routed layout and first whole sign-off
======================================

This run takes the placed design of run 04 through the new stages (clock tree, global routing, detailed
routing with fill, ECO and the GDS merge) and runs the whole sign-off on the result in both modes. The flow
ran from synthesis to GDS on 8 threads in about three minutes.

.. image:: 05-routed-layout.png

Stage times
-----------

================================  ========
Stage                             Time (s)
================================  ========
Synthesis                         11
Floorplan to scan stitch          17
Repair and detailed placement     11
Clock tree and repair             41
Global routing and repair         16
Detailed routing and fill         20
ECO                               22
GDS merge                         15
================================  ========

Clock tree
----------

A first try hung each SRAM clock pin straight on the nearest leaf net of its branch. That left a descriptor
macro on a leaf net of 101 fF, with 340 ps of slew and 514 ps of insertion, 255 ps after its registers.
Each SRAM now gets its own BUFx6f in its pin channel, driven from the net above the nearest leaf buffer of its
gated branch. The control tree came out 108 ps ahead of the core tree at the slow corner. Four BUFx4
buffers behind the ``ctrl_clk`` port bring it within 10 ps.

::

    core_clk at slow: mean arrival 278.7 ps
      u_clock_reset.u_gate_completion    1787 registers, arrival 276.0 to 318.0 ps, mean 280.0 ps
      u_clock_reset.u_gate_get           3485 registers, arrival 274.9 to 311.9 ps, mean 277.6 ps
      u_clock_reset.u_gate_request       4151 registers, arrival 275.8 to 312.7 ps, mean 280.1 ps
      u_clock_reset.u_gate_memory        8228 registers, arrival 273.9 to 285.1 ps, mean 278.1 ps
      core_clk trunk                       87 registers, arrival 277.4 to 280.1 ps, mean 279.1 ps
    ctrl_clk at slow: mean arrival 269.0 ps
    core_clk at fast: mean arrival 166.0 ps
    ctrl_clk at fast: mean arrival 163.6 ps

==================================================  ==========  ==========
Figure                                              SS          FF
==================================================  ==========  ==========
Insertion delay, core_clk registers (mean)          278.7 ps    166.0 ps
Insertion delay, ctrl_clk registers (mean)          269.0 ps    163.6 ps
Skew between the clocks' means                      9.7 ps      2.4 ps
Spread of the four root gates' branch means         2.5 ps      4.0 ps
Spread of all core_clk register arrivals            44.1 ps     36.7 ps
==================================================  ==========  ==========

Hold repair after the tree added 6,725 buffers, and 1,555 more on the global routes, nearly all on SRAM inputs,
whose views ask for 50 ps of hold. That is within the five buffers for each of the 1,560 SRAM inputs that the
floorplan allows for.

Routing
-------

Global routing ends with 37 gcell edges 40 tracks over the adjusted capacity (M2 at half, M3 at 70%, the rest
at 85%) and none over the real capacity. The tightest place is the pin channel of the register file row, at
106% of what detailed routing can fill, on 1% of the die.

The first detailed route did not close. It left 1,730 violations, all on M4 and M5 at the pin edges of the six
``fakeregfile_128x64`` macros (958 metal spacing and 418 shorts on M4, 270 end-of-line on M4)::

    violation type: Short
        srcs: net:_022223_ net:VSS
        bbox = (76.5120, 2.2080) - (76.5370, 2.2320) on Layer M4

The macro's M4 supply bars start 48 nm east of its signal pins, and a pin is 24 nm square. The router dropped
V4 vias onto the pins and added M4 patches that reached into the bars. ``fakeregfile_64x64``, whose bars start
at 96 nm, had none. An M5 routing obstruction, 0.16 um wide over the pin edge of each 128x64 macro, makes the
router enter those pins on M4 from the channel. The route then closed with no violation, and the ECO's reroute
also ended clean.

Timing
------

==================================  ==============  ==============  ==============
Figure                              Placement (04)  Global route    Sign-off
==================================  ==============  ==============  ==============
Setup WNS, SS                       +52.9 ps        +90.9 ps        +100.6 ps
Setup TNS                           0               0               0
Hold WNS, FF                        +17.9 ps        +12.2 ps        +10.4 ps
Hold WNS, SS                        ideal clocks    ideal clocks    +33.8 ps
Cells (without fill and taps)       80,273          88,594          88,594
Router violations                   not routed      not routed      0
==================================  ==============  ==============  ==============

The placement figures rest on ideal clocks, and the later ones on the built tree.

Sign-off
--------

The whole run on ``final.def`` and ``final.gds`` took 48 minutes, 35 of them in the timing audit of the
exceptions. It ends ``SIGNOFF FAIL`` with 24 checks passed and these failed: ``gatesim``, ``structure``,
``crossings``, ``ir`` and ``record``. Timing passes in both modes at every corner, and so do placement, routing,
DRC, LVS, the grid, clocks, port skew and the electrical limits.

::

    FAIL  structure    6 of 7 items passed, 63 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input":
            m_axi_bresp[0], m_axi_rresp[0]
    FAIL  crossings    1 of 2 items passed, 191 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: ctrl_rst_n (asynchronous) to
            u_clock_reset.u_ctrl_reset.meta_q (core_clk), rst_n (asynchronous) to
            u_clock_reset.u_core_reset.meta_q (core_clk).
    FAIL  gatesim      0 of 24 items passed, 550 s
            fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR [1] reply tag 2617
            offset 0x64fbb8f4f3 status 2 with no R beat to answer
    FAIL  ir           0 of 2 items passed, 1228 s
            fail drop/VDD: 3.5206 % (at most 2.4), 24.6 mV at
            u_completion.g_tag_table[1].u_tags.u_macro (158.404, 19.104)
            fail drop/VSS: 2.4401 % (at most 2.4), 17.1 mV at
            u_completion.g_bank[2].u_counters.u_macro (111.748, 18.72)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rma_engine: run once with --record, and commit it

==============================  ==============  ==========  ==========
Figure                          func            shift       Limit
==============================  ==============  ==========  ==========
Setup slack, SS                 +100.6 ps       +927.5 ps   0
Setup slack, FF                 +286.2 ps       +964.7 ps   0
Hold slack, SS                  +33.8 ps        +33.8 ps    0
Hold slack, FF                  +10.4 ps        +10.4 ps    0
Clock skew                      22.2 ps
Port skew                       8.8 ps                      5% or 30 ps
Clock slew at registers, TT     30.8 ps                     60 ps
Router violations               0
DRC (rules stock blocks keep)   0
Utilisation                     60.4%
Power (workload)                128.7 mW
IR drop, VDD / VSS              3.52% / 2.44%               2.4%
==============================  ==============  ==========  ==========

The IR failure is mostly macro power that the specification does not count. Sign-off reads the kit's macro
Liberty, whose placeholder internal power gives 5.4 mW to each register file and 2.7 mW to each RAM, and then
adds the specification's figures, so the macros draw 71.9 mW where 22.0 are planned. Six register files stand
in the south-east row, which puts 42 mW there, each about 50 um from the nearest bump of one rail. About 1.1
points of the VDD drop lie between the macro and the straps around it. The flow's own copies of the macro
Liberty leave that power out, and sign-off needs the same views for each macro.

A sign-off run of the ir check alone (``--only ir``), with a scratch configuration whose ``[[macro]]`` entries
name the flow's copies of the macro Liberty for every corner, reads 1.17% on VDD and 1.16% on VSS at the same
places. The committed configuration still names the kit's views, so the failure stands until it changes.

The other failures do not come from the layout. Both netlists fail every bench run in its first two cycles,
where reply beats with random tags leave from the start state before the synchronized core reset reaches them.
The two unread response bits and the two reset synchronizers need entries of their own or a change in the RTL.
Each failure stood in ``signoff/pending`` with its figure.

A second whole run, with ``--record``, came after the allow and crossing entries and the bench's rule for the
first reset cycles had landed. In it ``structure``, ``crossings`` and ``gatesim`` fail only on their pending
rows, under which nothing failed any more, and those rows were then removed. The IR drop is the one open item,
and ``runs/signoff.csv`` holds that run's figures (power 128.7 mW with the kit's macro power in it). No whole
run has been made with the pending list as committed.

Own checks
----------

``make signoff`` then ran the own checks on ``final.def`` with sign-off's parasitics, and the scan shift
simulation on the netlist of the ECO stage. All of them pass, and every bad input fails as it must.

===============================  =================================================  ==========
Check                            Result                                             Limit
===============================  =================================================  ==========
Reset, four-state                33,463 samples over 2,499 cycles, none unknown     none
SLVT share                       0.0% of 88,594 cells (LVT 8.8%, RVT 91.2%)         35%
Idle power                       1.2% of full load (0.68 of 57.53 mW)               15%
IR drop at 1.25 times peak       VDD 1.41%, VSS 1.43%                               3%
Scan shift                       16 chains, 21,710 cells, 3 loads, no mismatch      none
===============================  =================================================  ==========

The own IR check counts the macros at the specification's 22.0 mW and reads the workload's activity, and it
stays under half of its limit. That agrees with the diagnosis of sign-off's IR failure above.

Not run or not checked
----------------------

The ECO stage read its own extraction, since sign-off's parasitics did not exist yet, and its repair then ran
on placement estimates after the fill was taken out, where it found nothing to repair. The routed stage's own
extraction read -25.9 ps of hold at a tag table input, which sign-off does not see (+10.4 ps at FF). The
router's DRC and sign-off's DRC deck both pass, but the deck ran on 82 of the 408 windows of the die. The
register file and RAM views are typical only, so every figure on an SRAM path is an estimate.
