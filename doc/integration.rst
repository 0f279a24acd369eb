Integration
===========

``rma_engine`` is a flat hard macro with its own power grid, fed from bumps directly above it. It holds 69,037 placed cells and 11 SRAM macros (run 16). You connect two clocks, two resets, the scan ports and four bus interfaces, and you place the block so that each interface faces its neighbor. The die is 158.112 x 226.800 um (run 16). Ports, registers and the behavior of each reset at the ports are specified in the interface specification. This document gives what you need at the boundary.

`The far-memory derivative`_ gives what differs for ``rma_engine_far``. Every figure names the run that made it. The runs are recorded under ``runs/``. Run 30 is the sign-off run of releases 2.1 and 3.1, the core reset repair in metal on releases 2.0 and 3.0, whose changes for an integrator stand in `Releases 2.1 and 3.1, the core reset repair`_. Run 25 is the sign-off run of release 2.0, the 1.1 GHz grade, whose changes for an integrator stand in `Release 2.0, the 1.1 GHz grade`_, and the sections after it give release 1.4's figures at 1.0 GHz. Run 20 is the sign-off run of release 1.4, run 18 that of release 1.3, run 16 that of release 1.2, run 12 that of release 1.1 and run 08 that of release 1.0. Where a section below names run 16, its figures were not measured again for releases 1.3 and 1.4, whose own figures stand in `Changes since release 1.3`_ and `Changes since release 1.2`_. Figures marked "views check" were measured by ``make views-check`` on the layout of run 16. `Changes since release 1.1`_ lists what an integrator of the earlier release must redo.

The far-memory derivative
-------------------------

``rma_engine_far`` (release 3.0, runs 27 and 28) is the engine with 512 write tags and 128 get contexts, for hosts
whose memory sits 400 to 500 cycles away. It is a hard macro of its own, with its own abstract, views and bump
map, and it can stand on one die beside ``rma_engine``, since its top module has its own name. It runs at the
specification's 1.0 GHz, with the control clock at 2,000 ps, and its port budgets, resets, scan and clocking
rules are those given below for the engine.

Ports and registers that differ from the engine's (interface specification, Far-memory derivative):

============================================  ===========================  ===========================
Item                                          ``rma_engine``               ``rma_engine_far``
============================================  ===========================  ===========================
``m_axi_awid``, ``m_axi_bid``                 8 bits                       9 bits
``m_axi_arid``, ``m_axi_rid``                 6 bits                       7 bits
``ID``                                        0x524D_4103                  0x524D_4602
``CNT_HI`` in-flight count                    bits 24:16                   bits 25:16
``ERR_LOG`` cause, handle, counter, id        30:27, 26:17, 16:8, 7:0      30:28, 27:18, 17:9, 8:0
============================================  ===========================  ===========================

Software tells the blocks apart by ``ID`` bits 15:8 (0x41 or 0x46). The host fabric must accept the wider IDs
and keep up to 512 writes and 128 reads outstanding, with any order of responses.

The die is 160.704 x 231.120 um with the same 2.16 um ring. Its pins follow the data flow (routed layout of run 28):

=====  ===========================================================  =====  ===================  ==============
Edge   Ports                                                        Pins   Layers               Span (um)
=====  ===========================================================  =====  ===================  ==============
West   ``req_``                                                     698    M4 and M6            115.7 to 195.5
West   ``rsp_``                                                     632    M4 and M6            9.5 to 81.6
East   ``m_axi_`` B and R                                           537    M4 and M6            38.0 to 93.3
East   ``m_axi_`` AW, W and AR                                      743    M4 and M6            95.1 to 202.5
North  ``s_axil_``, ``irq``                                         99     M5 (55), M7 (44)     133.2 to 139.3
South  ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, ``scan_``  37     M5 (21), M7 (16)     2.2 to 33.9
=====  ===========================================================  =====  ===================  ==============

Its bump map (``rma_engine_far.bumps.csv``) has 15 bumps, 8 VDD and 7 VSS, at a 50 um pitch in 3 columns at
30.352, 80.352 and 130.352 um and 5 rows at 15.56 to 215.56 um, with VDD at the lower left corner. Its abstract
obstructs every layer over the outline, with the implant layers LVTN, LVTP, RVTN and RVTP, since it has no SLVT
cell.

=================================  ===================================================  ========
Figure                             Value                                                Run
=================================  ===================================================  ========
Peak power, standard cells         38.32 mW, workload activity at TT                    28
Peak power, SRAM macros            23.03 mW, 12 macros at the specification's figures   28
Idle power, standard cells         1.7% of full load (own check)                        28
Own IR check at 1.25 x peak        VDD 1.86% (13.0 mV), VSS 2.60% (18.2 mV) of 0.7 V    28
Sign-off IR check at peak          1.68% (11.8 mV) on the worst rail, limit 2.4%        28
Worst bump at peak                 VDD B2_0 15.8 mA, VSS B3_0 16.4 mA                   28
Mean clock arrival, SS / FF        309.0 / 185.0 ps                                     28
Hold at FF, worst                  +7.3 ps                                              28
=================================  ===================================================  ========

``make views DESIGN=rma_engine_far`` writes the same views as the engine's, named ``rma_engine_far``: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of both modes at 1,000 ps, the bump map, the IR report
at 1.25 times peak and the chain description. ``make views-check DESIGN=rma_engine_far`` reads them back
(run 28).

Releases 2.1 and 3.1, the core reset repair
-------------------------------------------

Release 2.1 of the engine and release 3.1 of the derivative replace releases 2.0 and 3.0. While the core domain is
in reset, every output that the interface specification lists is now low from the third ``clk`` edge after
``rst_n`` falls. ``IRQ_STATUS`` bit 0 shows the cleared log from that edge, and ``irq`` from the next ``ctrl_clk``
edge. The metal revision in ``ID`` moves to 0x03 on the engine (0x524D_4103) and 0x02 on the derivative
(0x524D_4602). Nothing else changes for software.

Each block was changed in metal alone on its released layout. Sign-off's frozen check held every base layer, the
pins, their order, the outline, the ports and M8, M9, V7 and V8 against the base (run 30), and the LEF and bump map
that ``make views`` writes equal those of releases 2.0 and 3.0 byte for byte. Take the new GDS, netlist, SPEF,
Liberty, SDC and chain description. The port budgets, clock arrivals, power and bump currents are those of
releases 2.0 and 3.0 within the figures below, and the tolerance of ``ctrl_clk`` against ``clk`` is given for
each block under `Clocks`_.

=======================================  =============================  =============================  ========
Figure                                   ``rma_engine`` 2.1             ``rma_engine_far`` 3.1         Run
=======================================  =============================  =============================  ========
Setup at SS, worst                       +28.1 ps                       +37.7 ps                       30
Hold at FF, worst                        +5.4 ps, on an input           +7.3 ps                        30
Mean ``clk`` arrival, SS / TT / FF       294.6 / 217.0 / 173.6 ps       308.9 / 229.5 / 185.0 ps       30
Mean ``ctrl_clk`` arrival, SS / FF       295.5 / 178.8 ps               303.9 / 185.2 ps               30
Power at the workload, standard cells    41.22 mW                       38.32 mW                       30
Sign-off IR at peak                      1.72%                          1.68%                          30
Worst bump at peak, VDD / VSS            20.10 / 15.39 mA               15.81 / 16.42 mA               30
=======================================  =============================  =============================  ========

Release 2.0, the 1.1 GHz grade
------------------------------

Release 2.0 is a drop-in replacement for release 1.4 that runs the core clock at 1.1 GHz (909 ps) and the
control clock at 550 MHz (1,818 ps), still divided 2:1 from the core source and synchronous. The function, the
register map and ``ID`` (0x524D_4102) are those of release 1.4, so software needs no change. The abstract and the
bump map are unchanged: the LEF written by ``make views`` from the release 2.0 layout and the bump map equal
release 1.4's byte for byte (MD5 45c5cde1463c89a5802b4dd26d2391de and 08bfcdc110c3a651e8a1dbf61aa7bad5, run 25),
so the pins, their layers and shapes, the outline, the obstructions and the supply bumps stand where they were.
The block has no SLVT cell, and its implant layers are those of release 1.4. Take the new GDS, netlist, SPEF,
Liberty, SDC and chain description.

The port budgets keep their absolute values, so the neighbours' side of each budget is unchanged, while the block
has less time inside:

====================  ============  ==============  ==============================
Ports                 Clock         Delay (max)     Left inside at 909 ps
====================  ============  ==============  ==============================
``req_``, ``rsp_``    ``core_clk``  400 ps          479 ps
``m_axi_``            ``core_clk``  500 ps          379 ps
``s_axil_``, ``irq``  ``ctrl_clk``  1.0 ns          788 ps
====================  ============  ==============  ==============================

The timing views (``rma_engine_SS.lib``, ``_TT`` and ``_FF``) and the constraints of both modes are written for
909 ps, and the resets are bound to one period of their own clock (909 and 1,818 ps). The mean clock arrivals
that the budgets count from are 294.5, 217.0 and 173.6 ps for ``clk`` and 295.6, 221.8 and 178.9 ps for
``ctrl_clk`` at SS, TT and FF (run 25), about 7 ps later at SS than in release 1.4, so the control registers are
clocked 1.1 ps after the core registers' mean at SS and 5.3 ps after it at FF. The block's worst setup is +28.2
ps at SS and its worst hold +5.2 ps at FF, on an ``m_axi_rdata`` input (run 25). Each functional input now has
one delay cell beside its registers, so that inputs' hold is met inside the block with the same minimum input
delay of 0 ps against the mean clock arrival as before; leave the same room in your top-level hold budget.

At the 1.1 GHz workload the standard cells draw 41.22 mW, and 63.25 mW with the SRAMs counted at the
specification's 1.0 GHz figures (run 25). Counted at the clock-scaled figures (3.3, 1.65 and 1.1 mW, 24.2 mW in
all), the peak is about 65.4 mW. The static drop at 1.25 times that peak is 2.73% on VDD and 1.76% on VSS, and
sign-off's drop at peak is 1.72% and 1.38% (run 25). Plan the bumps' current for the higher power: about 10%
more than release 1.4 on each bump; at the workload the worst VDD bump carries 20.10 mA (1.78 times the mean)
and the worst VSS bump 15.39 mA (1.19 times the mean) by ``make bump-currents`` (run 25). Idle power is 1.6% of
full load (run 25).

Clocks
------

============  =======  =======  ==================================================
Port          func     shift    Source
============  =======  =======  ==================================================
``clk``       1.0 GHz  100 MHz  Core clock
``ctrl_clk``  500 MHz  100 MHz  Divided 2:1 from the source of ``clk`` in ``func``
============  =======  =======  ==================================================

In ``func`` the rising edges of ``ctrl_clk`` must coincide with every other rising edge of ``clk`` at the block pins. It does not matter which of the two ``clk`` edges is chosen, because every transfer between the domains is a handshake that acts once whatever the phase. The block's constraints declare ``ctrl_clk`` as a generated clock of ``clk`` divided by two, and paths between the domains are timed as synchronous paths of one core period with the two trees balanced inside the block. Any skew between the two pins therefore comes off the slack of those paths, so you must deliver both clocks from one divider point with matched routes. ``make crossing`` measures how far the two pins may drift apart on each released layout. It takes the worst hold at FF and setup at SS of the register paths between the two clocks in each direction, in the flow on its own extraction, less the most that the flow read over sign-off on the same layout (``make correlate``). A late ``ctrl_clk`` eats the hold of the paths into the control domain and the setup of the paths out of it, and an early one the reverse:

=======================  ==============  ==============  ==============  ==============  ========  =========
Block and release        Hold into       Hold out of     Setup into      Setup out of    Late      Early
                         ``ctrl_clk``    ``ctrl_clk``    ``ctrl_clk``    ``ctrl_clk``    at most   at most
=======================  ==============  ==============  ==============  ==============  ========  =========
``rma_engine`` 2.1       +17.0 ps        +27.3 ps        +37.6 ps        +189.3 ps       17.0 ps   27.3 ps
``rma_engine_far`` 3.1   +23.2 ps        +19.0 ps        +172.4 ps       +170.4 ps       23.2 ps   19.0 ps
=======================  ==============  ==============  ==============  ==============  ========  =========

The slacks already have the flow's excess taken off (3.7 ps of hold on the engine, 3.0 ps on the derivative, none of setup), run 30. Keep the skew between the two pins within your block's figure in each direction, with your own timer's margin on top.

The block's clock trees add the insertion delay below between each clock pin and its registers. The mean arrivals are those that the port budgets count from, and the Liberty views carry the earliest and the latest clock arrival at a register or SRAM as clock tree arcs, without derates (views check). The earliest arrivals are those of the descriptor macros, which are clocked ahead of their registers.

======  ==================  =======================  ==================================
Corner  ``clk`` mean (ps)   ``ctrl_clk`` mean (ps)   ``clk`` earliest to latest (ps)
======  ==================  =======================  ==================================
SS      287.8               289.2                    202.7 to 301.6
TT      211.4               216.4                    154.7 to 222.1
FF      168.7               174.5                    128.0 to 179.3
======  ==================  =======================  ==================================

At the block pins, the rising edges of ``ctrl_clk`` must fall on rising edges of ``clk`` with no offset. Inside, the control tree was padded with buffers behind its port, so that its registers are clocked 1.4 ps after the core registers' mean at SS, 5.0 ps at TT and 5.8 ps at FF on the views' parasitics (views check). Your top-level tree must therefore deliver both pins with the same latency, and clock the neighbors of each interface at about the block's mean arrival, because the budgets below count from there.

In ``shift`` the tester drives ``clk`` and ``ctrl_clk`` from one source at 10 ns, in phase, and the constraints declare ``ctrl_clk`` as an undivided generated clock of ``clk``.

Both clocks must run while their reset is asserted, because every register inside takes its reset synchronously.

Resets
------

==============  ======================  =============================================================
Port            Domain                  Connect
==============  ======================  =============================================================
``rst_n``       Core (``clk``)          Also to the reset of the host fabric behind ``m_axi_``
``ctrl_rst_n``  Control (``ctrl_clk``)  Also to the reset of the AXI4-Lite master driving ``s_axil_``
==============  ======================  =============================================================

Both resets are active low and asynchronous at the pin. Each passes a two-register synchronizer in its own domain, so it takes effect two or three cycles of its clock after the pin falls and ends two or three cycles after the pin rises. Hold a reset low for at least four cycles of its clock with the clock running. The pins are constrained to one period of their own clock from the pin to the first synchronizer stage.

Either reset may be asserted alone, at any time, and the other domain keeps running. No order of release is required. At power-up you can release ``ctrl_rst_n`` and ``rst_n`` in either order or together, and software waits for ``STATUS.ready`` as described below before it uses the core registers. The host fabric behind ``m_axi_`` must be reset with ``rst_n``, as AXI4 requires, so that no response to a transaction from before a core reset arrives after it. The AXI4-Lite master must be reset with ``ctrl_rst_n``.

After a core reset
~~~~~~~~~~~~~~~~~~

The engine clears every descriptor, counter, write tag and get context, which takes 256 cycles after the reset ends. Software must then:

1. poll ``STATUS`` until ``ready`` is 1 (core registers answer SLVERR until then),
2. register every window again, because every descriptor now reads as invalid,
3. read the error counters and counters afresh, because they restart from zero.

The control registers, ``IRQ_ENABLE`` among them, keep their values through a core reset. The transport layer may go on sending the rest of a packet it had started. The engine discards those beats, counts each in ``ERR_FRAME`` and starts again at the next beat with ``first`` set.

After a control reset
~~~~~~~~~~~~~~~~~~~~~

The control registers return to their reset values, so software must write ``IRQ_ENABLE``, ``DESC_INDEX`` and ``CNT_INDEX`` again and restart any descriptor write whose words it had begun. A core access that the core had already taken finishes there, and its answer is discarded. One that it had not yet taken is dropped, so an ``ERR_LOG`` read, a ``CNT_CLEAR`` write or a ``DESC_WORD3`` commit whose handshake completed just before the reset may not have been carried out (the interface specification, Control reset, gives the cycles). Read the state back before you repeat such an access. Traffic on the other interfaces goes on.

Scan
----

============  ===  =====  ==================================
Port          Dir  Width  Use
============  ===  =====  ==================================
``scan_en``   in   1      High in ``shift``, low in ``func``
``scan_in``   in   16     Chain inputs
``scan_out``  out  16     Chain outputs
============  ===  =====  ==================================

The block has two modes. In ``func`` you must hold ``scan_en`` low. In ``shift`` ``scan_en`` is high, every clock gate inside is held open, and the 16 chains shift at 100 MHz with both clocks running. Every register is in a chain. The chain description of the final layout of release 1.4 holds 21,711 cells, 15 chains of 1,357 cells and one of 1,356, and one lockup latch (run 20). The latch is ``scan_lockup_10``, a ``DLLx1_ASAP7_75t_R`` in chain 10 where the chain passes from ``ctrl_clk`` to ``clk``, and it is transparent while its launching clock is low. One load takes 1,357 shift cycles, 13.6 us at 100 MHz. Scan ports have 4.0 ns input and output budgets against the 10 ns shift clock.

The cells are SDFH flops, which invert from the scan input into their state. The chain description lists, for every chain, the ordered cells with the inversions before each, as the tester flow needs them to translate cell data into shift data. The scan guide describes its format. The shift simulation loaded and unloaded every chain of the final netlist through the hand-off copy of the description without a mismatch, and failed on every cell with a corrupted copy (views check).

Outline and pins
----------------

The outline is the die, 158.112 x 226.800 um, with the origin at its lower left corner. Every signal pin is a 0.024 um wide shape on the outline, on the layers below. The span is the stretch of the edge that the pins take, in um from the origin along the edge (routed layout of run 16).

=====  ===========================================================  =====  ===================  ==============
Edge   Ports                                                        Pins   Layers               Span (um)
=====  ===========================================================  =====  ===================  ==============
West   ``req_``, ``rsp_`` (transport layer)                         1,330  M4 (766), M6 (564)   12.8 to 193.3
East   ``m_axi_`` (host memory)                                     1,276  M4 (736), M6 (540)   0.8 to 225.9
North  ``s_axil_``, ``irq`` (configuration)                         99     M5 (56), M7 (43)     131.9 to 138.1
South  ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, ``scan_``  37     M5 (24), M7 (13)     2.2 to 46.9
=====  ===========================================================  =====  ===================  ==============

The abstract blocks every layer from M1 to M9 over the whole outline, so no layer is left free above the block and the top level must not route over it. Signals reach the pins from outside the outline on the pin's own layer. The block keeps 2.16 um between its outline and its core on every side, so it can abut its neighbors' keep-outs without a halo of its own.

Port budgets
------------

Every port is registered inside the block. The block is timed with these conditions at its boundary, counted from the mean clock arrival at the registers (see Clocks):

====================  ============  ===========  ===========
Ports                 Clock         Delay (max)  Delay (min)
====================  ============  ===========  ===========
``req_``, ``rsp_``    ``clk``       400 ps       0 ps
``m_axi_``            ``clk``       500 ps       0 ps
``s_axil_``, ``irq``  ``ctrl_clk``  1.0 ns       0 ps
All (``shift``)       10 ns         4.0 ns       0 ps
====================  ============  ===========  ===========

The budgets assume that every input is driven by ``BUFx4_ASAP7_75t_R`` and that every output drives 10 fF. Both resets are bound to one period of their own clock from the pin, with no hold check. The neighbor on each edge must meet the other side of these budgets. The transport neighbor sits next to the west edge, and the host interface is reached across the die.

A minimum delay of 0 ps means that data launched by a neighbor must not change before the block's mean register arrival. Seen from the clock pin, the inputs ask for hold times of 203 to 249 ps at SS and 132 to 145 ps at FF (views check, worst port of each interface), so the neighbors must be clocked late by about the block's insertion delay, which a balanced top-level tree does. The block repairs hold on these paths to +8.5 ps at FF on its own extraction, so sign-off reads at least +2.9 ps on them (the block's worst hold, +5.6 ps at FF in run 16, is on an input path). Leave room for that margin in your top-level hold budget.

Power and bumps
---------------

The supply nets are ``VDD`` and ``VSS``. The block routes signals on M2 to M7 and uses M8 and M9 for power only. Its supply pins are 29 VDD and 30 VSS straps on M9, 1.6 um wide, alternating at 5.2 um and running the height of the core. VDD and VSS bumps alternate at a 50 um pitch in both directions, centered on the outline, each with a 20 um pad on the M9 straps of its net and every pad on the die. The bump map (``rma_engine.bumps.csv``) gives the 15 bumps, 8 VDD and 7 VSS in 3 columns and 5 rows, with their centers in um from the block's origin: columns at 29.056, 79.056 and 129.056 um, rows at 13.4, 63.4, 113.4, 163.4 and 213.4 um, and VDD at the lower left corner (run 16). The chip's bump array must therefore line up with these sites over the block.

The block is designed for a static drop of at most 3% per rail at 1.25 times peak power, measured from the bump to every cell. This is the whole limit at block level, so any drop in the package or in the bumps themselves must be budgeted above it.

===============================  ===================================================  ===================
Figure                           Value                                                Run
===============================  ===================================================  ===================
Peak power, standard cells       37.0 mW, workload activity at TT                     run 16
Peak power, SRAM macros          22.0 mW, the specification's fixed figures           run 16
Idle power, standard cells       0.65 mW, 1.7% of 38.0 mW at full load (own check)    run 16
Own IR check at 1.25 x peak      VDD 2.54% (17.8 mV), VSS 1.60% (11.2 mV) of 0.7 V    run 16
Sign-off IR check at peak        1.76% (12.3 mV) on the worst rail, limit 2.4%        run 16
===============================  ===================================================  ===================

The own checks read the flow's final extraction, whose capacitance is about 20% above sign-off's, so their standard-cell power is 38.0 mW against sign-off's 37.0 mW. The IR report of the views, on the views' typical parasitics and the workload's activity, gives the same 2.54% on VDD and 1.60% on VSS (views check). Without the workload's activity it fails rather than estimate it: the vectorless estimate, 145 mW of cells, read 3.31% on VDD (release run, run 16).

Changes since release 1.3
-------------------------

Release 1.4 changes the block in metal alone, on the release 1.3 layout. Every base layer (the wells, the
threshold implants, the gates, the active area and the contacts V0), the placement of every cell, the pins, the
outline and the power grid on M8 and M9 with its vias V7 and V8 are unchanged, so a chip that carries release 1.3
takes release 1.4 by a change of the masks M1 to M7 and V1 to V6 alone. The abstract (LEF), the footprint, the
pins and the bump map are unchanged: the LEF of the views and the bump map equal release 1.3's, and release
1.2's, byte for byte (run 20). Take the new GDS, netlist, SPEF and Liberty.

For software, ``ID`` reads 0x524D_4102 (revision 0x02), and ``IRQ_STATUS`` bit 1 is the log overflow flag:
it is set when an error entry is dropped because the log is full and cleared by an ``ERR_LOG`` read that returns
the empty entry. ``irq`` is unchanged. The interface specification gives its behaviour across resets and where a
read and a new entry meet in one cycle.

The chain of ``scan_out[3]`` grows from 1,356 to 1,357 cells with the flag's flop, so take the new chain
description (``rma_engine.stil``) for the tester.

The timing models change only where the touched nets do. The mean clock arrivals that the budgets count from are
those of release 1.3 to 0.1 ps (287.6, 212.2 and 169.8 ps for ``clk`` and 296.1, 222.0 and 179.3 ps for
``ctrl_clk`` at SS, TT and FF), and the earliest to latest ``clk`` arrivals are 198.2 to 302.9 ps at SS, 152.4 to
223.9 ps at TT and 126.6 to 179.8 ps at FF. The block's worst setup is +53.8 ps at SS, on the path into the error
counters, and its worst hold +6.8 ps at FF, as in release 1.3 (run 20).

Changes since release 1.2
-------------------------

Release 1.3 has the function, ports and constraints of release 1.2 in the same footprint, with spare cells in
the base layers for later changes in metal alone and the revision of ``ID`` (0x01) from tie cells. The abstract,
the pins and the bump map are those of release 1.2: the LEF of the views equals release 1.2's byte for byte (run 18). Take the new GDS, netlist, SPEF and
Liberty, and note the following.

* The block holds 189 groups of 18 spare cells (3,402 cells, 341.7 um2) and eight tie cells beside the revision
  bits. They are tied and draw leakage alone.
* The timing models carry new clock arrivals. The core mean is 287.6, 212.2 and 169.8 ps at SS, TT and FF, and
  the control tree arrives 8.5 ps (SS), 9.8 ps (TT) and 9.5 ps (FF) after it on the views' parasitics, against
  1.4 to 5.8 ps before. Sign-off reads the control registers 7.3 ps after the core mean at SS and 8.8 ps at FF.
* The block's worst hold is +6.8 ps at FF, on an SRAM input, and its worst setup +54.4 ps at SS (run 18).
* The static drop inside the block is 2.59% at 1.25 times peak on VDD (2.54% before).
* ``ID`` reads 0x524D_4101 as before. Its low byte is the metal revision, which a later change in metal alone
  raises.

Changes since release 1.1
-------------------------

Release 1.2 has the netlist, ports, functions and constraints of release 1.1 in a smaller footprint. If you
integrated release 1.1, you must take the new LEF, Liberty, SPEF, GDS, netlist and bump map, and redo the
following.

* The outline shrinks from 165.024 x 237.600 um to 158.112 x 226.800 um. Every pin keeps its edge, layer family
  and order along the edge, but the positions change, so the top's routes to the block and its placement must
  be redone.
* The bump map has 15 bumps in 3 columns (8 VDD, 7 VSS) for 20 in 4 columns, and every pad lies on the die. The
  chip's bump array must align to the new sites.
* The M9 supply straps are 29 VDD and 30 VSS for 31 of each.
* The timing models carry the new clock arrivals and pin times (Clocks, Port budgets). The block's worst hold is
  +5.6 ps at FF, on an input path, for +10.5 ps on an output path.
* The tolerance of ``ctrl_clk`` against ``clk`` at the pins narrows to about 12 ps late and 14 ps early, from
  23 ps and 22 ps.
* The static drop inside the block rises to 2.54% at 1.25 times peak on VDD (1.49% before), so the package and
  the bumps have 0.46 points of the 3% limit left above the block.

The SDC files are unchanged in content. Against release 1.1's, built again from its commit, they differ only in
the register whose clock pin the budgets count from, which is the one nearest the mean arrival of each layout,
and in the mean arrivals that the header gives (run 16). The core mean arrival rose by 3.5 ps at SS and 0.5 ps at
FF, and the latest register arrival by 8.7 ps at SS.

Estimates
---------

The SRAM macros have typical views only. Their timing is derated by 10% either way in place of the 5% of the standard cells, and their power is the specification's fixed figure at every corner, with none of their own. Every path into or out of an SRAM, the SRAM share of peak power and the IR figures are therefore estimates. The port paths do not pass through an SRAM, so the port timing of the views is not affected.

Hand-off views
--------------

``make views`` builds every view from a clean checkout, running the flow up to its final stage first, and collects them in ``build/views``. For the IR report it runs the idle power check on the final layout first, unless that check has already simulated it, and reads the workload's activity from it. Each corner's Liberty and SPEF are written in a session of their own from the routed layout.

=========  ===================================  ==================================================================
View       File                                 Content
=========  ===================================  ==================================================================
GDS        ``rma_engine.gds``                   Routed layout merged with the standard cells
Netlist    ``rma_engine.v``                     Final Verilog netlist with the scan chains stitched
LEF        ``rma_engine.lef``                   Outline, pins by edge and layer, supply straps, obstructions
Liberty    ``rma_engine_{SS,TT,FF}.lib``        Timing model of the block at each corner
SPEF       ``rma_engine_{SS,TT,FF}.spef``       Parasitics extracted from the routed layout
SDC        ``rma_engine_{func,shift}.sdc``      Constraints of each mode, standing alone
Bump map   ``rma_engine.bumps.csv``             VDD and VSS bump sites on M9
IR report  ``rma_engine.ir.rpt``                Static drop at 1.25 times peak power
Chains     ``rma_engine.stil``                  Ordered cells and inversions of every chain
=========  ===================================  ==================================================================

GDS
~~~

The SRAM macros (``fakeram_256x128``, ``fakeregfile_128x64``, ``fakeregfile_64x64``) appear in the GDS as empty cells under their own names, placed and wired to. The kit's macros have no layout, so you must merge your memory layouts into these cells before DRC and LVS, and the GDS of the block cannot pass either on its own.

Liberty
~~~~~~~

The timing models were written from the block's constraints without ``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. They contain no clock uncertainty, which you set at the top. Their setup and hold tables include the block's 5% derates, but their clock tree and clock-to-output arcs are written without derates, so you must derate the block instance as any other cell (``set_timing_derate -early 0.95 -late 1.05 -cell_delay`` on it, which your top-level derates already do when they apply to every cell). The parasitics come from the flow's own extraction, and the kit has one set of extraction rules, so the three SPEF files hold the same wires.

Constraints
~~~~~~~~~~~

The committed constraints count each port budget from the register whose clock arrives nearest the mean arrival, through a procedure (``at_mean_arrival``) that comes with the sign-off tools. In the hand-off SDC that procedure is resolved. Each budget is written with ``-reference_pin`` and the full name of that register's clock pin, chosen with SS, TT and FF loaded together so that one file holds at every corner. The header of each file gives the pin and the mean arrivals at each corner. If your timer takes no ``-reference_pin``, you can add the mean arrival of the corner to each budget instead. The files set the propagated clocks, the input drivers and the output loads, and read with only the netlist, the Liberty files of the kit and the SRAMs, and the SPEF. They are generated by ``flow/handoff_sdc.tcl`` and are not kept in the repository.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` reads the views back in fresh sessions. Each check has a bad input that must fail, and the target fails if any check or bad case does not behave.

========================  =============================================================  ======================================
Target                    Check                                                          Bad input (must fail)
========================  =============================================================  ======================================
``views-check-abstract``  The router reads the LEF and all three Liberty models, links    Pin ``irq`` renamed in the LEF
                          the block into a top with the netlist's ports, and matches
                          the pins, directions and outline with the final netlist
``views-check-sdc``       Each mode's SDC against the final netlist, the kit's and the   Port ``rst_n`` misspelled in the SDC
                          SRAMs' Liberty and the SPEF, at SS and FF in the router's
                          timer and ``func`` at SS in OpenSTA: no warning while
                          reading and no unconstrained endpoint
``views-check-scan``      Shift simulation of the views' netlist through the views'      Description without each chain's
                          chain description                                              first inversion
``views-compare``         Every port of the SS and FF models against flat timing of the  FF model read at SS
                          routed block, within 3 ps
========================  =============================================================  ======================================

Every check passed, and every bad input failed (views check). Two ports, bit 0 of ``m_axi_bresp`` and ``m_axi_rresp``, drive nothing and are left out of the endpoint count. OpenSTA passes no clock through a clock gate whose test enable is held at 1, so it leaves the gated registers unclocked in ``shift`` (42,046 unconstrained endpoints on the layout of release 1.0), and only the router's timer checks that mode.

The comparison times every port from zero delay at the clock pins, with 10 fF on every output and no uncertainty. Setup and hold are what an input asks for at the pin, and the late and early figures are the clock-to-output times. Each row gives the worst port of the interface in flat timing, and the largest difference over all 2,740 data ports was 0.59 ps (views check).

============  ===========  ==============  ==============  ==============  ==============
Ports         Figure       SS Liberty      SS flat         FF Liberty      FF flat
============  ===========  ==============  ==============  ==============  ==============
``req_``      setup        95.9            95.9            26.8            26.8
``req_``      hold         215.0           215.0           137.0           137.0
``req_``      late         476.8           476.6           258.7           258.6
``req_``      early        406.3           406.6           225.2           225.4
``rsp_``      setup        129.7           129.7           45.1            45.1
``rsp_``      hold         202.7           202.7           131.7           131.7
``rsp_``      late         539.3           538.8           290.2           290.0
``rsp_``      early        377.7           378.0           211.4           211.5
``m_axi_``    setup        93.6            93.6            22.9            22.9
``m_axi_``    hold         248.6           248.6           144.7           144.7
``m_axi_``    late         589.3           588.7           307.7           307.5
``m_axi_``    early        374.3           374.5           209.1           209.2
``s_axil_``   setup        57.2            57.1            -8.3            -8.3
``s_axil_``   hold         220.3           220.3           143.9           143.9
``s_axil_``   late         677.0           677.0           356.9           356.5
``s_axil_``   early        414.8           415.2           237.2           237.3
============  ===========  ==============  ==============  ==============  ==============

All figures are in ps.

The tools that run each step are listed in the tools guide.
