Releases
========

Releases 2.1 and 3.1
--------------------

Release 2.1 of ``rma_engine`` and release 3.1 of ``rma_engine_far`` repair the core reset at the ports. In
releases 2.0 and 3.0, ``m_axi_bready`` and ``m_axi_rready`` stayed high one cycle after a core reset took effect on
an idle engine, and ``IRQ_STATUS`` bit 0 and ``irq`` could show the log from before the reset for one cycle. Both
blocks are built in metal alone on their released layouts: base layers, pins, outline, abstract and bump map are
those of releases 2.0 and 3.0, and only M1 to M7 and V1 to V6 change. The engine is built from commit 94040c2 with
``make signoff``, the derivative from the same commit with ``make signoff DESIGN=rma_engine_far``.

==============================  ===================================================================================
Change                          What it gave (run 30)
==============================  ===================================================================================
Root clock gates                Each opens on its registered enable or ``core_rst``, so every register under it
                                resets on the third ``clk`` edge after ``rst_n`` falls, with the ungated ones.
Log flag                        ``log_not_empty`` is held low while the wide registers of ``csr_core`` wait one
                                cycle for their reset.
Metal revision                  ``ID`` 0x524D_4103 on the engine and 0x524D_4602 on the derivative.
Metal change                    14 spare cells on each block (9 patch cells and 5 repeaters), 38 nets routed again,
                                no cell moved or resized.
Testbench                       Ten pulses of ``rst_n`` alone at the end of ``core_reset``, on an idle engine and in
                                mid-traffic, against the seven outputs, ``irq`` and ``IRQ_STATUS``.
Control clock tolerance         ``make crossing`` measures it on each released layout (integration notes, Clocks).
CI                              The derivative's placed netlist is proved equal to the RTL as the engine's is.
==============================  ===================================================================================

Content
~~~~~~~

=========================  ===================================================================================
Item                       Source
=========================  ===================================================================================
RTL                        ``rtl/`` at commit 94040c2
Base layouts               Release 2.0 (791d11d) and release 3.0 (7b59c9f), rebuilt by the make rules
Layout                     ``make signoff`` and ``make signoff DESIGN=rma_engine_far`` at 94040c2 in fresh
                           clones, run 30
Sign-off                   Run 30, ``SIGNOFF PASS`` with ``--record`` for each block, and with ``--release`` and
                           the record compared at 469725f
Own checks                 Run 30, 10 of 10 on each block, and the scan shift simulation
Hand-off views             ``make views`` and ``make views-check`` in the clones of the record runs (run 30)
=========================  ===================================================================================

Figures
~~~~~~~

==========================================  ============================  ============================  ========
Figure                                      ``rma_engine`` 2.1            ``rma_engine_far`` 3.1        Run
==========================================  ============================  ============================  ========
Core clock, control clock                   909 ps, 1,818 ps              1,000 ps, 2,000 ps            30
Setup slack, SS, ``func`` and ``shift``     +28.1 ps, +852.7 ps           +37.7 ps, +940.2 ps           30
Hold slack, FF and SS                       +5.4 ps, +16.4 ps             +7.3 ps, +10.8 ps             30
Clock skew, port skew                       34.0 ps, 13.1 ps              31.5 ps, 17.9 ps              30
``ctrl_clk`` against ``clk``, late / early  17.0 ps / 27.3 ps             23.2 ps / 19.0 ps             30
Power at the workload, SRAMs included       63.26 mW (22.03 mW of SRAMs)  61.35 mW (23.03 mW of SRAMs)  30
Standard-cell power at the workload         41.22 mW                      38.32 mW                      30
Idle standard-cell power                    1.6% of full load             1.7% of full load             30
IR drop, peak / 1.25 x peak                 1.72% / 2.73% VDD, 1.76% VSS  1.68% / 1.86% VDD, 2.60% VSS  30
Cells, synthesized / placed                 59,847 / 73,315               62,688 / 75,845               30
Threshold flavors                           0 SLVT, 12.6% LVT             0 SLVT, 11.3% LVT             30
Hold cells                                  1,286                         1,353                         30
Spares used, nets routed again              14, 38                        14, 38                        30
LEF and bump map                            equal to release 2.0's        equal to release 3.0's        30
Mutants caught, testbench alone             28 of 30 / 19 of 20           28 of 30 / 18 of 20           30
==========================================  ============================  ============================  ========

Open items
~~~~~~~~~~

- The open items of releases 2.0 and 3.0 stand, since the base layers are theirs: the derivative's 1,353 hold
  cells against the floor of 1,298, and its global route with 55 tracks over the adjusted capacity.
- Sign-off's frozen check counts one cell added and one removed on the engine and two of each on the derivative,
  as many as the revision bits moved, while the component lists of the base and final DEF, names and masters, are
  equal; which cells it counts was not traced.
- The new test runs inside ``core_reset``, since sign-off's bench check takes at most 12 runs.

Rebuilding releases 3.0 to 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This checkout builds release 2.1 of the engine with ``make signoff`` and release 3.1 of the derivative with
``make signoff DESIGN=rma_engine_far``, each on its base rebuilt from the base's commit (``flow/metal.mk``).
Each earlier release is rebuilt from a fresh clone of its own commit with ``make signoff`` (``DESIGN=rma_engine_far``
for release 3.0) and then ``make views``:

=========  ==========================  ===========================================================================
Release    Commit                      Note
=========  ==========================  ===========================================================================
3.0        7b59c9f (d2361f5 or later)  The derivative; this checkout rebuilds its layout as the base of 3.1.
2.0        791d11d (707ef7a or later)  This checkout rebuilds its layout as the base of 2.1; the checkouts from
                                       7ff3d0a to b45aa28 build release 2.0 itself (run 29).
1.4        6c1de50 (da53d67 or later)  Its make rules build the release 1.3 base from commit 08b645f first and
                                       change it in metal (run 21 passed the release bars on 6c1de50).
1.3        08b645f (8a9fedb)           Run 21 passed the release bars on 8a9fedb.
1.2        324a48f (4b54517)           4b54517 holds the layout alone.
1.1        0e37145                     Fails the lock check and the die area goal, which the locked limits have
                                       since moved to the release 1.2 outline; every other figure stands as run
                                       12 records it.
1.0        28ada09                     As release 1.1, with run 08's figures.
=========  ==========================  ===========================================================================

Release 3.0
-----------

Release 3.0 is the first release of ``rma_engine_far``, the far-memory derivative of the engine, with 512 write
tags and 128 get contexts for hosts whose memory sits 400 to 500 cycles away, at the specification's 1.0 GHz. It
stands beside release 2.0 of ``rma_engine``, which keeps its function and layout. Both are built from the same
RTL, whose sizes are parameters of ``rma_engine``, and the same flow, driven by each block's design description.
The derivative is built from commit 7b59c9f with ``make signoff DESIGN=rma_engine_far``.

==============================  ===================================================================================
Change                          What it gave (runs 27 and 28)
==============================  ===================================================================================
Sizes                           ``WRITE_TAGS`` and ``GET_CONTEXTS`` of ``rma_engine``; ``rma_engine_far`` sets 512
                                and 128 around ``u_engine``. The engine's netlist equals release 2.0's byte for
                                byte.
Memories                        12 macros: tag entries two to a word behind the write mask, the contexts in two
                                64x64 register files, since the locked limits ask for all three macro types.
Offers                          32 tag groups with registered group flags, held by an assertion; a grouped search
                                for the context offer.
Beat counter gates              Eight clock gates over 16 contexts each, in the derivative alone.
Registers                       ``ID`` 0x524D_4601, ``CNT_HI`` and ``ERR_LOG`` fields widened (interface
                                specification, Far-memory derivative).
Floorplan                       160.704 x 231.120 um at 52.2% of the first synthesis, pins by data flow, 3 x 5
                                bumps, 189 spare groups, 16 chains.
Flow                            One flow for both blocks (``DESIGN``), with the derivative's settings in
                                ``flow/designs/rma_engine_far.tcl``; the ECO repairs its slews to 310 ps.
Testbench                       Both blocks from one source (``RMA_FAR``), with tests over tags 256 to 511,
                                contexts 64 to 127, the whole tag space on one counter, and rates under latency.
==============================  ===================================================================================

Content
~~~~~~~

=========================  ===================================================================================
Item                       Source
=========================  ===================================================================================
RTL                        ``rtl/`` at commit 7b59c9f, ``rtl/rma_engine_far.sv`` on top
Testbench                  ``tb/`` at commit 7b59c9f, run with ``RMA_FAR`` defined
Constraints                ``constraints/rma_engine_far.sdc`` with the common files, at 1,000 ps
Layout                     ``make signoff DESIGN=rma_engine_far`` at commit 7b59c9f in a fresh clone, run 28
Sign-off                   Run 28, ``SIGNOFF PASS`` with ``--record`` from an empty build, and with
                           ``--release`` and the record compared at commit d2361f5
Own checks                 Run 28: reset, SLVT, idle power, IR at 1.25 x peak, the floorplan check, scan shift
                           simulation
Hand-off views             ``make views DESIGN=rma_engine_far`` in the clone of the record run, read back by
                           ``make views-check`` (run 28)
=========================  ===================================================================================

Figures
~~~~~~~

==========================================  ====================================  ========
Figure                                      Value                                 Run
==========================================  ====================================  ========
Core clock, control clock                   1,000 ps, 2,000 ps                    28
Setup slack, SS, ``func`` and ``shift``     +37.8 ps, +940.2 ps                   28
Hold slack, FF and SS                       +7.3 ps, +12.0 ps                     28
Clock skew, port skew                       31.5 ps, 18.0 ps                      28
Power at the workload, SRAMs included       61.35 mW (23.03 mW of SRAMs)          28
Standard-cell power at the workload         38.32 mW                              28
Idle standard-cell power                    1.7% of full load                     28
IR drop, peak / 1.25 x peak                 1.68% / 1.86% VDD, 2.60% VSS          28
Cells, synthesized / placed                 62,775 / 75,845                       28
Threshold flavors                           0 SLVT, 11.3% LVT, 88.7% RVT          28
Hold cells                                  1,353                                 28
Rates at 400 cycles of round trip           1,000 puts, 315 gets per 1,000        28
Mutants caught, testbench alone             29 of 30 / 18 of 20                   28
==========================================  ====================================  ========

Open items
~~~~~~~~~~

- Hold cells are 1,353 against the floor of 1,298. Nearly all lie on input paths, where the port budgets' minimum
  delay of 0 ps at the mean clock arrival asks for a delay cell on each input whose first register stands near
  its pin. Three layouts gave 1,351 to 1,363 (run 27).
- Setup at SS is +37.8 ps against the floor of 20 ps; the flow's final stage leaves the tag offer at +27.6 ps.
- Three mutants survive the testbench alone (run 28); no test was added for them.
- The cause of the hold cells that global route added to release 2.0 is traced (run 27), but the fix at the cause,
  timing the tree stage on global routes, added 2,265 hold cells in a trial and is not in the flow.
- The derivative has no SLVT cell; none was needed.

Release 2.0
-----------

Release 2.0 of ``rma_engine`` is a 1.1 GHz grade of release 1.4. It has the same RTL, register map, ``ID``
(0x524D_4102), pins, outline and bump map, and is laid out again as a new base with the core clock at 909 ps and
the control clock at 1,818 ps. The spare groups and revision ties of release 1.3 stand in it, so a later metal
change works on it as release 1.4 did on release 1.3. It is built from commit 791d11d.

==============================  ===================================================================================
Change                          What it gave (runs 22 to 25)
==============================  ===================================================================================
Clocks                          The SDC, ``design.json`` and the reset bounds at 909 and 1,818 ps. The port
                                budgets keep their absolute values.
Timing repair                   Sizing and LVT swaps at 909 ps in every repair (12.6% LVT cells), with no RTL
                                change. SLVT is left out, so the abstract's implant layers stay those of release
                                1.4.
Port buffers                    Kept from setup repair and freed for hold repair, which may resize one into a
                                delay cell.
Input pads                      One delay cell per functional input at the tree stage, in place of one per
                                register, which took the hold cells from 1,569 (run 23) to 1,286 (run 24).
Own checks                      Idle power, IR, the load clock gate check and the power breakdown take the period
                                from ``design.json``, and the IR check scales the macro power to it.
Path classes                    28 classes of the plan in the flow's reports and in ``make path-classes``.
Metal stage                     Unchanged in function. ``flow/metal.mk`` gives the base commit and its setup floor,
                                and an unchanged RTL gives an empty patch and the base's DEF.
==============================  ===================================================================================

Content
~~~~~~~

=========================  ===================================================================================
Item                       Source
=========================  ===================================================================================
RTL                        ``rtl/`` at commit 791d11d, as release 1.4's (commit da53d67)
Testbench                  ``tb/`` at commit 791d11d, as release 1.4's, run at 909 ps by sign-off
Constraints                ``constraints/`` at 909 ps
Layout                     ``make signoff`` at commit 791d11d in a fresh clone, run 25
Sign-off                   Run 25, ``SIGNOFF PASS`` with ``--record`` from an empty build, and with
                           ``--release`` and the record compared at commit 707ef7a
Own checks                 Run 25: reset, SLVT, idle power, IR at 1.25 x peak with the clock-scaled macro power,
                           the floorplan check, scan shift simulation
Hand-off views             ``make views`` in the clone of the record run, read back by ``make views-check``,
                           with the Liberty and SDC views at 909 ps (run 25)
=========================  ===================================================================================

You rebuild release 2.0 from a clean checkout of commit 791d11d or later with ``make signoff`` and then
``make views``.

Figures
~~~~~~~

==========================================  ====================================  ========
Figure                                      Value                                 Run
==========================================  ====================================  ========
Core clock, control clock                   909 ps, 1,818 ps                      25
Setup slack, SS, ``func`` and ``shift``     +28.2 ps, +852.7 ps                   25
Hold slack, FF and SS                       +5.2 ps, +15.9 ps                     25
Clock skew, port skew                       34.0 ps, 13.1 ps                      25
``ctrl_clk`` mean against core, SS / FF     +1.1 ps / +5.3 ps                     25
Power at the workload, SRAMs included       63.25 mW (22.03 mW of SRAMs)          25
Standard-cell power at the workload         41.22 mW                              25
Idle standard-cell power                    1.6% of full load                     25
IR drop, peak / 1.25 x peak                 1.72% / 2.73%                         25
Cells, synthesized / placed                 60,152 / 73,315                       25
Threshold flavors                           0 SLVT, 12.6% LVT, 87.4% RVT          25
Hold cells                                  1,286                                 25
Mutants caught, testbench alone             28 of 30 / 19 of 20                   25
==========================================  ====================================  ========

Open items
~~~~~~~~~~

- Hold cells are 1,286, 12 under the floor of 1,298, and hold at FF is +5.2 ps, 2.3 ps above its floor, on an
  input behind one of the input pads (run 25).
- The input hold margin holds for the port budgets and clock arrival of the hand-off SDC. A level above that
  times the block flat, with its own clock tree and drivers, can read the padded inputs a few picoseconds lower
  than the block alone; with +5.2 ps at FF the block leaves little for that. This follows from reasoning and was
  not measured at a level above.
- SLVT is left out to keep the LEF of release 1.4, so the grade has no threshold reserve left in the layout.
- Setup at SS is +28.2 ps, 10.2 ps above the floor of 18 ps.
- Two of the three cells that the frozen check of release 1.4 counted as added and removed were not traced.
- The three mutant survivors, the counter carry run outside the testbench and the fence release without margin
  stand as in release 1.4.

Rebuilding releases 1.4 to 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This checkout builds release 2.0 only. Each earlier release is rebuilt from a fresh clone of its own commit with
``make signoff`` and then ``make views``:

=========  ==========================  ===========================================================================
Release    Commit                      Note
=========  ==========================  ===========================================================================
1.4        6c1de50 (da53d67 or later)  Its make rules build the release 1.3 base from commit 08b645f first and
                                       change it in metal (run 21 passed the release bars on 6c1de50).
1.3        08b645f (8a9fedb)           Run 21 passed the release bars on 8a9fedb.
1.2        324a48f (4b54517)           4b54517 holds the layout alone.
1.1        0e37145                     Fails the lock check and the die area goal, which the locked limits have
                                       since moved to the release 1.2 outline; every other figure stands as run
                                       12 records it.
1.0        28ada09                     As release 1.1, with run 08's figures.
=========  ==========================  ===========================================================================

Release 1.4
-----------

Release 1.4 of ``rma_engine`` is the first change in metal alone: the log overflow flag in ``IRQ_STATUS`` bit 1
and the metal revision 0x02 in ``ID``, built on the spare cells of the release 1.3 layout. Every base layer,
the placement of every cell, the pins, the outline and the power grid of release 1.3 are unchanged, so only the
masks of M1 to M7 and of the vias V1 to V6 change. The RTL, the reference model and the testbench change with
the register behaviour (interface specification, log overflow). It is built from commit da53d67, whose make
rules rebuild the release 1.3 layout from commit 08b645f and change it in metal.

==============================  ===================================================================================
Change                          What it gave (runs 19 and 20)
==============================  ===================================================================================
Log overflow flag               ``IRQ_STATUS`` bit 1, set when an error entry is dropped because the log is full,
                                cleared by an ``ERR_LOG`` read that returns the empty entry. One flop and 13 gates on
                                spares of 8 groups, with 4 spare buffers as repeaters.
Revision                        ``ID`` reads 0x524D_4102: the nets of bits 0 and 1 moved to their partner tie cells.
Metal stage                     ``flow/metal.mk`` rebuilds the base from its commit, ``scripts/eco_patch.py`` works
                                out the patch, and ``flow/metal_eco.tcl`` reconnects spares and routes the touched
                                nets alone (46). Sign-off's ``[frozen]`` section holds the base layers, pins, pin
                                order, outline, ports and the layers M8, M9, V7 and V8 against the base.
Testbench                       The errors run checks the flag with room, with a full log, with several entries in
                                one cycle and with entries in the cycle of a read of a full log and of the clearing
                                read; the reset runs check it across each reset alone. A counter carry run checks
                                the count and ``CNT_LO``/``CNT_HI`` across 2^32 and 2^40.
==============================  ===================================================================================

Content
~~~~~~~

=========================  ===================================================================================
Item                       Source
=========================  ===================================================================================
RTL                        ``rtl/`` at commit da53d67 (``csr_core``: the flag; ``csr``: its read, revision 0x02)
Base                       The release 1.3 layout, rebuilt from commit 08b645f by ``make base`` in
                           ``build/base/tree``, equal to run 18's ``final.def``
Testbench                  ``tb/`` at commit da53d67, 12 runs and the counter carry run
Constraints                ``constraints/``, unchanged
Layout                     ``make signoff`` at commit da53d67 in a fresh clone, run 20
Sign-off                   Run 20, ``SIGNOFF PASS`` with ``--record`` from an empty build, ``[frozen]`` passed,
                           and run 21, ``SIGNOFF PASS`` at the release bars with the record compared
Own checks                 Run 20: reset, SLVT, idle power, IR at 1.25 x peak, the floorplan check with the
                           used spares, scan shift simulation
Hand-off views             ``make views`` in the same clone, read back by ``make views-check``
=========================  ===================================================================================

You rebuild release 1.4 from a clean checkout of commit da53d67 or later with ``make signoff``, which builds the
release 1.3 base first, and then ``make views``. The base netlist is not committed: it is the synthesis of the
RTL of commit 08b645f, which the base tree builds again.

Figures
~~~~~~~

==========================================  ====================================  ========
Figure                                      Value                                 Run
==========================================  ====================================  ========
Setup slack, SS, ``func`` and ``shift``     +53.8 ps, +943.0 ps                   20
Hold slack, FF and SS                       +6.8 ps, +17.0 ps                     20
Clock skew, port skew                       29.7 ps, 12.0 ps                      20
``ctrl_clk`` mean against core, SS / FF     +7.3 ps / +8.8 ps                     20
Power at the workload, SRAMs included       59.2 mW (22.0 mW of SRAMs)            20
Standard-cell power at the workload         37.17 mW                              20
Idle standard-cell power                    1.7% of full load                     20
IR drop, peak / 1.25 x peak                 1.63% / 2.59%                         20
Cells, synthesized / placed                 59,839 / 72,944                       20
Spares used / left                          18 / 3,384 (and 2 revision ties)      20
Nets routed again                           46                                    20
Masks changed                               M1 to M7, V1 to V6                    20
Mutants caught, testbench alone             28 of 30 / 19 of 20                   20
==========================================  ====================================  ========

Targets
~~~~~~~

The targets of release 1.4 against its results, as the README gave them until release 3.0:

=======================================  ==================================  ====================================  ================================  ========
Target                                   Limit                               Measured                              Run                               Commit
=======================================  ==================================  ====================================  ================================  ========
Core clock setup, SS 0.63 V 100 C, OCV   slack >= 0 at 1.0 GHz; release      +53.8 ps (func), +943.0 ps (shift)    sign-off, run 20                  da53d67
                                         floor +50 ps
Hold, SS and FF                          slack >= 0; release floor +2.9 ps   +6.8 ps at FF, +17.0 ps at SS         sign-off, run 20                  da53d67
                                         at FF
Requests and beats per 1,000 cycles      >= 998                              1,000 and 1,000                       ``test=workload``, run 20         da53d67
Random counters per 1,000 cycles         >= 998                              999                                   ``test=counters``, run 20         da53d67
Uncontended fence release                <= 7 cycles                         7                                     ``test=fence``, run 20            da53d67
Cells                                    50,000 planned, 100,000 ceiling     59,839 synthesized, 72,944 placed     sign-off size, run 20             da53d67
                                                                             (3,410 spares among them)
Die area and aspect                      35,100 to 36,500 um2, 1.5:1         35,860 um2, 0.697 (158.1 x 226.8 um)  sign-off goals, run 20            da53d67
Utilization                              52% (51 to 53%)                     51.5% of the core by the release 1.3  floorplan check, run 18           08b645f
                                                                             synthesis, the base of release 1.4
SLVT share                               <= 35% of cells                     0%                                    own check, run 20                 da53d67
Static IR drop at 1.25 x peak power      <= 3% per rail                      2.59% VDD, 1.60% VSS                  own check, run 20                 614737c
Static IR drop at peak power             <= 2.4% (sign-off limit)            1.63%                                 sign-off, run 20                  da53d67
Standard-cell idle power                 <= 15% of full load                 1.7%                                  own check, run 20                 614737c
Standard-cell power at the workload      release 1.2's 37.04 mW and the      37.17 mW, missed by 0.13 mW           sign-off power, run 20            da53d67
                                         spares' leakage (0.3 uW)
Hold cells                               at most 1,298                       1,348, missed                         flow, run 18                      08b645f
Metal-only change                        ``[frozen]`` against release 1.3    passed: 3 cells added and 3 removed   sign-off frozen, run 20           da53d67
                                                                             by name, none moved or resized; 46
                                                                             nets
Sign-off                                 SIGNOFF PASS                        SIGNOFF PASS                          run 20                            da53d67
Release bars                             SIGNOFF PASS with ``--release``     SIGNOFF PASS, 28 of 30 and 19 of 20   sign-off, run 21                  6c1de50
                                                                             mutants by the testbench alone
=======================================  ==================================  ====================================  ================================  ========

Open items
~~~~~~~~~~

- Setup at SS is +53.8 ps, 0.6 ps below release 1.3: the change loads the error event registers, and the
  path into the 32-bit error counters is now the worst of the block.
- The own checks of the release run could not simulate the netlist until the core probe left the bench's file
  list (commit 614737c); they then passed on the same layout.
- The floors that release 1.3 missed stand: standard-cell power 0.13 mW over release 1.2's and 1,348 hold cells
  for at most 1,298.
- The counter carry run stands outside the testbench that the release bars count, and no drawn mutant falls in
  the new logic (run 19 planted 15 by hand, all caught).
- A plain ``make signoff`` of the final commit 96e49a3 passed with the record compared (run 20), and one of
  commit 6c1de50 at the release bars (run 21). The testbench alone catches 28 of 30 and 19 of 20 mutants. The
  three survivors hold a clock gate enable at 1, and only the extra benches catch them.

Rebuilding releases 1.3 to 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is rebuilt from a fresh clone of commit 08b645f with ``make signoff`` and then ``make views``; the
base tree of release 1.4 does the same. Release 1.2 is rebuilt from a fresh clone of commit 324a48f (or 4b54517
for its layout alone) in the same way; its layout is also the one that the pin map of release 1.3 was written
from. Release 1.1 is rebuilt from commit 0e37145 and release 1.0 from commit 28ada09. The locked limits have since
moved the die area goal to the outline of release 1.2, so the sign-off of releases 1.1 and 1.0 fails the lock
check and the die area goal in a clone of their commits, while every other figure stands as runs 08 and 12 record
it.

Release 1.3
-----------

Release 1.3 of ``rma_engine`` adds spare cells to the base layers and gives the low byte of ``ID`` a metal
revision, so that a fix found later can be built in metal alone. Function at the ports and registers is that of
release 1.2: ``ID`` still reads 0x524D_4101, and the testbench (``tb/``) and the protocol models (``model/``) are
those of release 1.2, unchanged. The outline, pins and bump map are those of release 1.2, and the abstract is
the same. It is built from the RTL, layout flow, constraints and sign-off configuration of commit 08b645f.

==============================  ===================================================================================
Change                          What it gave (runs 17 and 18)
==============================  ===================================================================================
Spare cells                     189 groups of 18 RVT cells on a 10.8 um grid (3,402 cells, 341.7 um2, 1.0% of the
                                core), FIRM and ``dont_touch``, every input tied low. The logic stands a mean of
                                5.9 um from the nearest group.
Metal revision                  Each bit of the revision byte comes from a kept tie cell, with a tie cell of the
                                other value beside it.
Control logic margin            The downsizing leaves the cells around the ``csr`` and ``csr_core`` registers at
                                their repaired sizes, so a metal change there keeps its setup.
Port buffers                    The buffers of the functional ports are ``dont_touch``, so no repair can leave a
                                port meeting logic directly.
Pins                            The floorplan places every pin from release 1.2's pin map, so the abstract does not
                                follow the netlist's order.
==============================  ===================================================================================

Content
~~~~~~~

=========================  ===================================================================================
Item                       Source
=========================  ===================================================================================
RTL                        ``rtl/`` at commit 08b645f: release 1.2's with the ``revision_id`` wrapper
Testbench                  ``tb/`` as in release 1.2, unchanged
Protocol models            ``model/`` as in release 1.2, unchanged
Constraints                ``constraints/``, modes ``func`` and ``shift``, unchanged
Layout                     ``make signoff`` at commit 08b645f in a fresh clone, run 18
Sign-off                   Run 18, ``SIGNOFF PASS`` with ``--record`` from an empty build, figures in
                           ``runs/signoff.csv``, and run 21, ``SIGNOFF PASS`` at the release bars with the
                           record compared
Own checks                 Run 18: reset, SLVT, idle power, IR at 1.25 x peak, scan shift simulation
Hand-off views             ``make views`` in the same clone, read back by ``make views-check``
=========================  ===================================================================================

You rebuild release 1.3 from a clean checkout of commit 08b645f, or of a later commit of release 1.3, with
``make signoff`` and then ``make views``. Release 1.4's make rules build this layout again from commit 08b645f
as the base of their metal-only change.

Figures
~~~~~~~

==========================================  ====================================  ========
Figure                                      Value                                 Run
==========================================  ====================================  ========
Setup slack, SS, ``func`` and ``shift``     +54.4 ps, +943.0 ps                   18
Hold slack, FF and SS                       +6.8 ps, +16.9 ps                     18
Clock skew, port skew                       29.7 ps, 12.0 ps                      18
``ctrl_clk`` mean against core, SS / FF     +7.3 ps / +8.8 ps                     18
Power at the workload, SRAMs included       59.2 mW (22.0 mW of SRAMs)            18
Standard-cell power at the workload         37.16 mW, spares 0.00 mW              18
Idle standard-cell power                    1.7% of full load                     18
IR drop, peak / 1.25 x peak                 1.63% / 2.59%                         18
Worst bump at peak, VDD / VSS               18.35 mA / 14.06 mA                   18
Cells, synthesized / placed                 59,720 / 72,944                       18
Spare cells                                 3,402 in 189 groups, 341.7 um2        18
Hold cells                                  1,348                                 18
Die                                         158.112 x 226.800 um                  18
Mutants caught                              30 of 30 / 20 of 20                   18
==========================================  ====================================  ========

Open items
~~~~~~~~~~

- Standard-cell power is 37.16 mW, 0.12 mW over release 1.2's 37.04 mW, and 1,348 hold cells exceed the 1,298
  of the floor (run 18 gives the causes: the spares' 1.0% of the core, 1.1% more wire, the kept port buffers and
  control logic).
- Setup at SS fell from +58.5 to +54.4 ps, on an SRAM read, and the control tree arrives 7.3 ps (SS) and 8.8 ps
  (FF) after the core mean, so the tolerance between the clock pins narrows (integration notes).
- The release run used ``--record``. A later ``make signoff`` of commit 8a9fedb at the release bars passed with
  the record compared (run 21), with the same three mutant survivors as release 1.4.
- The testbench and protocol models are unchanged, so the open items of release 1.2 on verification stand: the
  load clock gate check on the RTL with one seed, payload outputs unknown until their first transfer, the fence
  release in exactly 7 cycles, and no simulation of the counter carry past 2^32 (release 1.4 adds it).

Release 1.2
-----------

Release 1.2 of ``rma_engine`` is the area recovery of release 1.1: the same netlist and function at the ports in
a smaller outline, derived again at 52% utilization, with macros, pins, bumps, grid, clock tree and routing
placed again by the flow. It is built from the RTL of commit f9d1a03 (unchanged since release 1.1) and the
layout flow, constraints and sign-off configuration of commit 4b54517. Later commits change only the views' make
rules (commit 324a48f: the IR report of the views reads the workload's activity), documents and run records.

==============================  ===================================================================================
Change                          What it gave (runs 13 to 16)
==============================  ===================================================================================
Outline                         Die 165.024 x 237.600 um to 158.112 x 226.800 um (39,210 to 35,860 um2, 8.5% less),
                                synthesized cells and macros at 52.1% of the core for 47.5%. The middle band is
                                104.9 um for 115.7 um.
Bump map                        Every 20 um pad now lies on the die, so the array is 3 x 5 (8 VDD, 7 VSS) for 4 x 5.
                                The drop rose and stays within its limits (design review F1).
Hold repair of the ECO          Only the ends under the margin are repaired, and the margin is 8.5 ps at FF for
                                4.5, from the correlation of the flow's hold with sign-off's on this layout. Hold
                                cells 2,358 to 1,252.
Path classes                    The placement, tree, global-route and final stages report the worst path of each
                                class that the floorplan sets.
==============================  ===================================================================================

Content
~~~~~~~

=========================  ===================================================================================
Item                       Source
=========================  ===================================================================================
RTL                        ``rtl/`` at commit f9d1a03, as in release 1.1
Testbench                  ``tb/`` as in release 1.1, locked, with the load clock gate check
Constraints                ``constraints/``, modes ``func`` and ``shift``, unchanged
Layout                     ``make signoff`` at commit 4b54517 in a fresh clone, run 16
Sign-off                   Run 16, ``SIGNOFF PASS`` with the record compared, then ``SIGNOFF PASS`` again with
                           ``--record`` and with the release bars (``--release``) on the same build, figures in
                           ``runs/signoff.csv``
Own checks                 Run 16: reset, SLVT, idle power, IR at 1.25 x peak, scan shift simulation
Hand-off views             ``make views`` in the same clone at commit 324a48f, read back by ``make views-check``
=========================  ===================================================================================

You rebuild release 1.2 from a clean checkout of commit 324a48f or later with ``make signoff`` and then
``make views``. Every stage is repeatable at the flow's 8 threads: runs 15 and 16 wrote the same ``final.def``.
At commit 4b54517, ``make views`` must follow ``make signoff``, or the IR report of the views estimates the
activity and fails (run 16).

The hand-off views change with the footprint: the LEF has the new size and pin positions, the bump map has 15
bumps, and the Liberty models carry the new clock arrivals and pin timing. They agree with flat timing within
0.59 ps over every data port, and ``make views-check`` passed its 7 checks with every bad case failing (run 16).
The SDC is unchanged in content: against the SDC of release 1.1, built again from commit 0e37145, the two modes'
files differ only in the register whose clock pin the budgets count from (the one nearest the mean arrival of
each layout) and in the arrivals that the header gives. The integration notes give the footprint, pins by edge,
bump map and what changed for an integrator.

Figures
~~~~~~~

==========================================  ====================================  ========
Figure                                      Value                                 Run
==========================================  ====================================  ========
Setup slack, SS, ``func`` and ``shift``     +58.5 ps, +936.0 ps                   16
Hold slack, FF and SS                       +5.6 ps, +11.3 ps                     16
Clock skew, port skew                       28.7 ps, 11.4 ps                      16
``ctrl_clk`` mean against core, SS / FF     +1.0 ps / +5.9 ps                     16
Power at the workload, SRAMs included       59.1 mW (22.0 mW of SRAMs)            16
Standard-cell power at the workload         37.0 mW, 1.1% below release 1.1       16
Idle standard-cell power                    1.7% of full load                     16
IR drop, peak / 1.25 x peak                 1.76% / 2.54%                         16
Cells, synthesized / placed                 59,666 / 69,037                       16
Hold cells                                  1,252                                 16
Die                                         158.112 x 226.800 um                  16
Mutants caught, testbench alone             28 of 30 / 19 of 20                   16
==========================================  ====================================  ========

Targets
~~~~~~~

The targets of release 1.2 against its results, as the README gave them until release 3.0:

=======================================  ==================================  ====================================  ================================  ========
Target                                   Limit                               Measured                              Run                               Commit
=======================================  ==================================  ====================================  ================================  ========
Core clock setup, SS 0.63 V 100 C, OCV   slack >= 0 at 1.0 GHz               +58.5 ps (func), +936.0 ps (shift)    sign-off, run 16                  4b54517
Hold, SS and FF                          slack >= 0                          +5.6 ps at FF, +11.3 ps at SS         sign-off, run 16                  4b54517
Requests and beats per 1,000 cycles      >= 998                              1,000 and 1,000                       ``test=workload``, run 16         4b54517
Random counters per 1,000 cycles         >= 998                              999                                   ``test=counters``, run 16         4b54517
Uncontended fence release                <= 7 cycles                         7                                     ``test=fence``, run 16            4b54517
Cells                                    50,000 planned, 100,000 ceiling     59,666 synthesized, 69,037 placed     sign-off size, run 16             4b54517
Die area and aspect                      35,100 to 36,500 um2, 1.5:1         35,860 um2, 0.697 (158.1 x 226.8 um)  sign-off goals, run 16            4b54517
Utilization                              52% (51 to 53%)                     52.1% of the core by synthesized      floorplan check, run 16           4b54517
                                                                             cells and macros
SLVT share                               <= 35% of cells                     0%                                    own check, run 16                 4b54517
Static IR drop at 1.25 x peak power      <= 3% per rail                      2.54% VDD, 1.60% VSS                  own check, run 16                 4b54517
Static IR drop at peak power             <= 2.4% (sign-off limit)            1.76% (12.3 mV)                       sign-off, run 16                  4b54517
Standard-cell idle power                 <= 15% of full load                 1.7%                                  own check, run 16                 4b54517
Standard-cell power at the workload      release 1.1's 37.46 mW or less      37.04 mW (22.03 mW of SRAMs besides)  sign-off power, run 16            4b54517
Hold cells                               release 1.1's 2,358 or less; goal   1,252, both met                       flow, run 16                      4b54517
                                         of release 1.1 at most 1,298
Sign-off                                 SIGNOFF PASS                        SIGNOFF PASS                          run 16                            4b54517
=======================================  ==================================  ====================================  ================================  ========

Open items
~~~~~~~~~~

- The wire did not get shorter with the die. Routed wire grew from 610,766 to 616,932 um, because the cells
  stand denser and the north-west and south-west corners now hold ``get_return`` cells that talk across the
  die. Standard-cell power fell by 1.1% only, most of it in the clock tree.
- The drop rose with the 3 x 5 bump array: 2.54% on VDD at 1.25 times peak against the limit of 3%, and 1.76%
  at peak against sign-off's 2.4%. The worst bump current is an estimate (about 18 mA), since neither check
  reports the current of each bump.
- The flow's extraction reads 2.6 to 4.2 ps more hold at FF than sign-off's on the worst input paths, which the
  8.5 ps margin covers on this layout only. A different layout needs the correlation measured again.
- Hold at FF is +5.6 ps and at SS +11.3 ps, against +10.5 ps and +33.4 ps in release 1.1, whose ECO padded ends
  that met the margin. The pin tolerance of ``ctrl_clk`` narrowed with it (integration notes).
- Port skew rose from 8.9 to 11.4 ps, and the control tree arrives 5.9 ps after the core mean at FF.
- As in release 1.1: the load clock gate check runs on the RTL with one seed, the payload outputs are unknown
  until their first transfer, the completion macros are clocked after their registers' mean, the fence release
  takes exactly 7 cycles, and counter carry past 2^32 is not reached in simulation.

Rebuilding earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is rebuilt from a fresh clone of commit 0e37145 (or f42a26c, which adds only documents) with
``make signoff`` and then ``make views``, and release 1.0 from commit 28ada09 in the same way. The locked limits
have since moved the die area goal to 35,100 to 36,500 um2 for the outline of release 1.2, while those commits
carry the old limits (38,000 to 40,200 um2). Their sign-off therefore fails the lock check: ``signoff lock`` in a
fresh clone of 0e37145 beside the locked files reports ``signoff/rma_engine.limits.toml`` as changed. Against the
locked limits their die of 39,210 um2 also fails the die area goal. Every other figure of those releases stands
as runs 08 and 12 record it. For run 16, a fresh clone of 0e37145 built the layout and the hand-off SDC of release
1.1 again (``make gds`` and the two SDC targets of the views, no sign-off): the mean clock arrivals in the SDC
headers equal those that release 1.1's integration notes give.

Release 1.1
-----------

Release 1.1 of ``rma_engine`` is the power and area recovery of release 1.0, with the same function at the
ports, the same outline, pins, bumps and grid, and the same limits. It is built from the RTL of commit f9d1a03
and the layout flow, constraints and sign-off configuration of commit 0e37145. Later commits change only
documents and run records.

==============================  ===================================================================================
Change                          What it gave (runs 09 to 12)
==============================  ===================================================================================
Register clock gates            21 register groups that held their value in most workload cycles are clocked only
                                when they load (request queue entries, issue slots, output skids and registers, the
                                R pipeline of ``get_return``). Standard-cell power 55.3 to 38.9 mW, synthesized cells
                                71,386 to 59,666, because the hold multiplexers went.
Scan chains by clock leaf       The chains are stitched again by leaf after the clock tree: links between leaves
                                14,665 to 1,091, hold cells 8,187 to 2,021.
Clock tree leaves               Up to 32 sinks within 50 um: clock buffers 1,284 to 1,071, hold cells 3,620 to 2,358.
                                The tree's power stayed at 6.5 mW.
Input hold budgets              The two-corner stages count the minimum input delays from the fast corner's mean, as
                                sign-off does, so they no longer repair input hold misses that sign-off does not see.
Downsizing in the ECO           Cells with 40 ps of setup over the 50 ps floor take the next smaller drive (3,485
                                cells), the SRAM paths, hold cells, port buffers and clock network excepted.
Hold margin                     4.5 ps at FF in the ECO, for the release floor of 2.9 ps at sign-off.
==============================  ===================================================================================

Content
~~~~~~~

=========================  ===================================================================================
Item                       Source
=========================  ===================================================================================
RTL                        ``rtl/`` at commit f9d1a03 (``REQ_QUEUE_DEPTH`` = 8)
Testbench                  ``tb/`` as it judged release 1.0, with the clock gate watch, and the load clock gate
                           check (``tb/rma_load_gates.sv``, ``make load-gates``)
Constraints                ``constraints/``, modes ``func`` and ``shift``, unchanged
Layout                     ``make signoff`` at commit 0e37145 in a fresh clone, run 12
Sign-off                   Run 12, ``SIGNOFF PASS``, then ``SIGNOFF PASS`` again with ``--record`` on the same
                           build, figures in ``runs/signoff.csv``
Own checks                 Run 12: reset, SLVT, idle power, IR at 1.25 x peak, scan shift simulation
Hand-off views             ``make views`` in the same clone, read back by ``make views-check``
=========================  ===================================================================================

You rebuild release 1.1 from a clean checkout of commit 0e37145 with ``make signoff`` and then ``make views``
(see `Rebuilding earlier releases`_). Every stage is repeatable at the flow's 8 threads: runs 11 and 12 wrote
the same ``final.def``.

The hand-off views are the same set as in release 1.0, built by ``make views`` in the clone of run 12 and read
back by ``make views-check`` (7 checks passed and every bad case failed). The outline, pins, bump map and SDC
content are unchanged, and the Liberty models agree with flat timing within 0.68 ps over every data port. The
integration notes give the new clock arrivals, pin hold times and power. The estimates of release 1.0 (below)
hold for this release too.

Figures
~~~~~~~

==========================================  ====================================  ========
Figure                                      Value                                 Run
==========================================  ====================================  ========
Setup slack, SS, ``func`` and ``shift``     +62.7 ps, +933.8 ps                   12
Hold slack, FF and SS                       +10.5 ps, +33.4 ps                    12
Clock skew, port skew                       29.9 ps, 8.9 ps                       12
``ctrl_clk`` mean against core, SS / FF     -0.3 ps / +2.5 ps                     12
Power at the workload, SRAMs included       59.5 mW (22.0 mW of SRAMs)            12
Standard-cell power at the workload         37.5 mW, 32% below release 1.0        12
Idle standard-cell power                    1.7% of full load                     12
IR drop, peak / 1.25 x peak                 1.24% / 1.53%                         12
Cells, synthesized / placed                 59,666 / 69,455                       12
Hold cells                                  2,358                                 11
Die                                         165.024 x 237.600 um                  12
Mutants caught, testbench alone             28 of 30 / 19 of 20                   12
==========================================  ====================================  ========

Open items
~~~~~~~~~~

- The hold cell goal, at most half of release 1.0's 2,597, is missed with 2,358 (run 11). 1,602 follow an input
  port with 0 ps minimum delay, 421 lie on scan links between leaves and 260 feed the issue slots, which lost
  their hold multiplexers. Delay cells at the ports and early port queue gates made it worse, and 2 ps of hold
  margin in place of 4.5 gave 2,013 cells but left sign-off's hold below the release floor.
- Setup at SS is +62.7 ps against +110.5 ps in release 1.0, above the floor of 50 ps. The ECO now repairs setup
  to the floor and gives slack above it back.
- The tree's power did not fall with the larger leaves, and the registers of ``payload_align`` drew 0.47 mW
  more than in release 1.0 on the same activity. Run 13 later found the cause: load moved from repair buffers
  onto the flops' outputs, with no loss for the unit.
- The load clock gate check runs on the RTL only, with one seed, and the clock gate watch counts only in its own
  bench, which sign-off leaves out at a release.
- The payload outputs are unknown until their first transfer after power-up (G1 of the design review).
- The completion macros are clocked 9 to 13 ps after their registers' mean (about 10 ps in release 1.0), and
  their read paths keep 75 to 86 ps of setup on the flow's extraction (run 11).
- The scan wire between flops grew from 32,184 to 44,520 um with the re-stitch, because a leaf's flops are no
  longer neighbours of the next leaf's.
- As in release 1.0: the fence release takes exactly 7 cycles, a get split at 4 KiB costs one request cycle,
  counter carry past 2^32 is not reached in simulation, and the request queue hides 6 cycles of AW and W stall.

Release 1.0
-----------

Release 1.0 stays rebuildable from its own commit: check out commit 28ada09 (or a9e4f82, which adds only
documents) in a fresh clone and run ``make signoff`` and then ``make views``. Its layout, run 08, is the one
that the figures below describe.

Release 1.0 of ``rma_engine`` is the routed, signed-off hard macro with its hand-off views. It is built from
the RTL frozen at commit 3abf1e5 and the layout flow, constraints and sign-off configuration of commit 28ada09.
Later commits change only documents and run records.

Content
~~~~~~~

=========================  ===================================================================================
Item                       Source
=========================  ===================================================================================
RTL                        ``rtl/`` at commit 3abf1e5 (``REQ_QUEUE_DEPTH`` = 8), unchanged since
Testbench                  ``tb/`` with the clock gate watch, 12 runs and one extra run
Constraints                ``constraints/``, modes ``func`` and ``shift``
Layout                     ``make signoff`` at commit 28ada09, run 08 (the same layout as run 07)
Sign-off                   Run 08, ``SIGNOFF PASS`` with ``--record``, figures in ``runs/signoff.csv``, and
                           ``SIGNOFF PASS`` again with ``--release`` on the same build
Own checks                 Run 08: reset, SLVT, idle power, IR at 1.25 x peak, scan shift simulation
Hand-off views             ``make views`` in the same clone, read back by ``make views-check``
=========================  ===================================================================================

You rebuild the release from a clean checkout with ``make signoff`` and then ``make views``. Every stage is
repeatable at the flow's 8 threads: runs 07 and 08, in two fresh clones, wrote the same ``final.def``.

Views
~~~~~

``make views`` writes the GDS, the final netlist, the LEF abstract, Liberty models and SPEF at SS, TT and FF,
stand-alone SDC files for ``func`` and ``shift``, the bump map, the IR report at 1.25 times peak power and the
chain description of all 16 chains into ``build/views``. The integration notes describe each view, how it was
read back, and how the models compare with flat timing (0.63 ps at most over every data port).

Figures
~~~~~~~

==========================================  ====================================  ========
Figure                                      Value                                 Run
==========================================  ====================================  ========
Setup slack, SS, ``func`` and ``shift``     +110.5 ps, +927.0 ps                  08
Hold slack, FF and SS                       +2.9 ps, +20.7 ps                     08
Clock skew, port skew                       25.4 ps, 8.5 ps                       08
Power at the workload, SRAMs included       77.3 mW (22.0 mW of SRAMs)            08
Idle standard-cell power                    1.2% of full load                     08
IR drop, peak / 1.25 x peak                 1.25% / 1.51%                         08
Cells, synthesized / placed                 71,386 / 82,656                       08
Hold cells                                  2,597                                 07
Die                                         165.024 x 237.600 um                  08
Mutants caught, all / control               30 of 30 / 20 of 20                   08
==========================================  ====================================  ========

Open items
~~~~~~~~~~

- Hold at FF is +2.9 ps, on the input path from ``m_axi_bvalid`` to ``port_valid_q``, whose minimum input
  delay is 0 ps at the mean clock arrival. The ECO keeps 2 ps of hold in hand, and the flow reads hold up to
  1.2 ps above sign-off. Flat timing at a top level may read a few ps less than the block alone.
- The control clock tree arrives 15.7 ps after the core tree at SS and 12.4 ps at FF, because its last delay
  buffer overshot the core mean. The crossing paths keep +18.0 ps of hold at FF.
- The clock gate watch that catches the three root-gate mutants binds into the gate cells, so it runs as an
  extra bench of the sign-off configuration. At a release run (``signoff run --release``) only the testbench
  counts, and it catches 28 of 30 and 19 of 20 mutants, which meets the bars (run 08, ``--release``).
- The fence release takes exactly 7 cycles, the limit, with no margin.
- A get split at 4 KiB costs one request cycle (W1 of the design review).
- Counter carry past 2^32 is not reached in simulation.
- The request queue hides 6 cycles of AW and W stall at depth 8, against the 8 that the plan assumed.
- 1,805 hold cells lie on scan paths between chain neighbours. Every one of these links joins two flops on
  different leaf nets of the clock tree, and none of the 11,656 links within one leaf needed a cell (run 07).
  Stitching the chains again after the clock tree, leaf by leaf, should remove most of them. This was not
  tried.
- The completion macros are clocked about 10 ps after their registers' mean, since their branch's gate is the
  top of the branch.

Estimates
~~~~~~~~~

The SRAM macros have typical views only. Every path into or out of an SRAM, the 22.0 mW of SRAM power (the
specification's fixed figures) and the IR figures rest on them. The DRC deck of sign-off ran on 82 of the
die's 408 windows. The SRAM macros are empty cells in the GDS, so the block's GDS cannot pass DRC or LVS until
the memory layouts are merged in.

RTL changes after freeze
------------------------

The RTL was frozen at commit 3abf1e5 for release 1.0, with ``REQ_QUEUE_DEPTH`` set to 8. Release 1.1 changed it for power, with the power breakdown of run 09 as the reason: commit f12801b gates the request queue entries, issue slots, output skids and registers and the R pipeline of ``get_return`` through the ``clock_gate`` wrapper, and commit f9d1a03 opens each skid gate only for a word that its held output leaves to it. The testbench, which is locked as it judged release 1.0, passes unchanged, and equivalence, coverage and mutants were run again on the new RTL (run 12). Release 1.2 changes no RTL. Release 1.3 adds the ``revision_id`` wrapper, whose tie cells give ``ID``'s low byte, with no change of function (commit e862b15). Release 1.4 adds the log overflow flag and sets the revision to 0x02 (commit 0e4a179); the reference model and the testbench change with it, and its layout is built in metal alone on the release 1.3 base. Release 2.0 changes no RTL.
