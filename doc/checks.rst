Own checks
==========

Sign-off judges the engine (``rma_engine``) and the far-memory derivative (``rma_engine_far``) against most limits
of the specification. Four are left that it does not measure, and the project checks them with scripts of its
own: no control output may be unknown after a reset, at most 35% of the cells may be SLVT, standard-cell power
at idle may be at most 15% of that at full load, and the static IR drop may be at most 3% of the supply on each
rail at 1.25 times peak power.

The clock gates that release 1.1 adds below the root gates have a check of their own on the RTL,
``make load-gates``, which needs no layout and is not part of ``make own-checks`` (see `Load clock gate check`_).

Each script prints its progress as it runs and ends on one verdict line, ``NAME: PASS, ...`` or
``NAME: FAIL, ...``. It exits with 0 on a pass and 1 on a fail. It exits with 2, after a line
``NAME: ERROR, cannot run: ...``, when a tool or file is missing, a report lacks a section, a line cannot be
read, or a tool crashes or runs out of time. Each check also has a bad input that it must fail.

=================  ======================================  ===========================  ====================
Make target        Limit                                   Script                       Bad input
=================  ======================================  ===========================  ====================
``check-reset``    no control output X or Z after a reset  ``scripts/reset_x.py``       ``check-reset-case``
``check-slvt``     SLVT at most 35% of cells               ``scripts/slvt_share.py``    ``check-slvt-case``
``check-idle``     idle at most 15% of full load           ``scripts/idle_power.py``    ``check-idle-case``
``check-ir``       at most 3% per rail at 1.25 x peak      ``scripts/ir_peak.py``       ``check-ir-case``
=================  ======================================  ===========================  ====================

Running the checks
------------------

``make own-checks`` runs every bad input and every check to its verdict, even after a failure, and ends on the
line ``own checks: N passed, M failed``. It exits non-zero if any of them failed, so that the full sign-off run
can call it after the sign-off command. The rules are in ``flow/checks.mk``, which also holds the limits.

``DESIGN`` selects the block, as for the rest of the flow, so ``make own-checks DESIGN=rma_engine_far`` checks the
derivative. Its design description then supplies the top module, the bench defines, the macro list and the core
period, and its limits file supplies the macro power. Outputs go to ``checks/`` in the design's build folder,
which is ``build/checks/`` for the engine and ``build/rma_engine_far/checks/`` for the derivative.

The layout checks read the final layout by default. Until the layout is routed, you name a saved stage of the
flow instead, for example ``make own-checks CHECK_STAGE=6_dplace``. These variables select the inputs, where
``$(BUILD)`` is the design's build folder and ``$(FLOW)`` the flow folder in it:

=================  ============================================  ==============================================
Variable           Default                                       Use
=================  ============================================  ==============================================
``CHECK_STAGE``    ``final``                                     Stage of ``$(FLOW)`` under check
``CHECK_DEF``      ``$(FLOW)/$(CHECK_STAGE).def``                Layout for SLVT, idle power and IR
``CHECK_NETLIST``  ``$(FLOW)/final.v`` for ``final``             Netlist of that layout, else written from it
``CHECK_SPEF``     ``$(FLOW)/parasitics/final.spef`` for         Parasitics of that layout, else wires
                   ``final``                                     estimated from placement
``CHECK_BUMPS``    ``$(FLOW)/bumps.csv``                         Bump map of the flow (``flow/bumps.py``)
``IR_ACTIVITY``    ``$(BUILD)/checks/idle/peak.saif`` when       Workload activity, else an estimate
                   ``check-idle`` ran on the same layout
``IR_REPORT``      ``$(BUILD)/checks/ir/$(DESIGN).ir.rpt``       The IR report, a hand-off view
=================  ============================================  ==============================================

Each check copies the layout it reads into its own folder first, because the flow may write the stage again
while the check runs.

Reset check
-----------

``tests/reset/reset_x_tb.sv`` drives ``rma_engine`` from its ports alone, and ``scripts/reset_x.py`` runs it on
the RTL in the four-state simulator (``SIMULATE_RTL``), in which every register starts unknown until its reset
acts. The derivative's description defines ``RMA_FAR`` for its benches, and the bench then instantiates
``rma_engine_far`` with 9-bit write tag and 7-bit get context IDs. The bench applies the resets in four phases.
Each reset pin is held low for 24 core cycles, and traffic runs for 600 core cycles after the pins rise.

=====  ================  =========================
Phase  Resets            State before
=====  ================  =========================
1      both              power-on, all unknown
2      ``rst_n`` alone   running traffic
3      ``ctrl_rst_n``    running traffic
       alone
4      both              running traffic
=====  ================  =========================

A reset has acted 10 core cycles after its pin falls (the synchronizer's three control cycles and the register
behind it). From the first phase's point of action to the end of the run, every control output is sampled on
each falling edge of ``clk``, and a value with an X or Z bit fails the check. Payload fields are sampled only
while their valid is high.

=================================================================  ============================
Outputs                                                            Sampled
=================================================================  ============================
``req_tready``, ``rsp_tvalid``                                     every cycle
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``             every cycle
``m_axi_bready``, ``m_axi_rready``                                 every cycle
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``          every cycle
``s_axil_bvalid``, ``s_axil_rvalid``, ``irq``                      every cycle
``rsp_tkeep``, ``rsp_tuser``                                       while ``rsp_tvalid``
``m_axi_awid``, ``m_axi_awaddr``, ``m_axi_awlen``                  while ``m_axi_awvalid``
``m_axi_wstrb``, ``m_axi_wlast``                                   while ``m_axi_wvalid``
``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arlen``                  while ``m_axi_arvalid``
``s_axil_bresp``                                                   while ``s_axil_bvalid``
``s_axil_rresp``                                                   while ``s_axil_rvalid``
=================================================================  ============================

The traffic is random and legal. Request beats arrive on a quarter of the cycles and are held until taken.
AXI4-Lite reads and writes go to the whole register map, with an occasional unaligned address or partial
strobe. The host takes AW, W and AR at random and never answers, since no window is valid. The AXI4-Lite master
is reset with ``ctrl_rst_n`` and the host fabric with ``rst_n``, as the interface specification requires. The
check fails if no request beat or AXI4-Lite answer passed the ports. ``--seed N`` gives another random draw.

The bad input ``tests/cases/reset_x/bvalid_reset.patch`` removes the control reset of the AXI4-Lite write
response valid register. ``make check-reset-case`` applies it to a copy of the RTL under
``checks/reset/fault/`` of the build folder and passes only if the check fails.

SLVT check
----------

``scripts/slvt_share.py`` counts the cells of a DEF's ``COMPONENTS`` section, or the instances of a netlist, by
the threshold flavor in the master name (``_SL``, ``_L``, ``_R``). Taps, fill and decap cells and the macros of
the design description are not counted, as in the sign-off cell count. A master with no known flavor, or a
section whose count differs from its header, stops the check. It fails if SLVT cells are more than 35% of the
cells counted. The bad input ``tests/cases/slvt_share/slvt_heavy.def`` holds four SLVT cells in ten.

Idle power check
----------------

``scripts/idle_power.py`` compares the standard-cell power of two bench runs on the netlist of the layout,
``test=idle`` (link up, no requests) and ``test=workload`` (back-to-back aligned puts, the peak workload), at the
typical corner, which is where sign-off counts power. It fails if idle power is more than 15% of full-load power,
or if either run fails the bench on the netlist. The macros are left out, since the specification counts their
power separately.

1. The netlist is ``final.v``, or is written from the DEF by ``scripts/idle_power.tcl``.
2. Each test runs on the netlist in the simulator (``SIMULATE_NETLIST``) with the kit's cell models, without
   delays, and the macro models of ``sim/``, at the core period of the design description, which is the one
   place that the own checks and the power breakdown take the period from. The bench prints the window that it
   measures, for example ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``. Both windows are 3,000 core
   cycles, and the workload's is the bench's sustained-rate window.
3. The test runs again with the activity of ``rma_tb.dut`` recorded from the window's start
   (``SIMULATE_ACTIVITY``), and ``tests/power/power_window.sv`` ends the run two cycles after the window's end. The
   repeated run must print the same window, and the SAIF must cover it.
4. The simulator records activity by net, and the power analysis reads it by cell pin, so the script rewrites the
   SAIF for every pin from the netlist's connections. A pin with no activity stops the check.
5. ``scripts/idle_power.tcl`` runs in the place-and-route tool on the layout with the typical Liberty of the LVT
   and RVT cells, the functional constraints and the SPEF, or wires estimated from placement. It reads each
   SAIF and reports power. Activity must reach 95% of the pins. Standard-cell power is the total less the
   macro group.

When both runs pass the bench, the workload's pin activity is kept as ``checks/idle/peak.saif`` in the build
folder for the IR check.

Note that nets that stay unknown through a window, such as data registers that no request has loaded since the
reset, count as not switching. The script prints their number for each run. Before the clock tree is built, the
clock ports drive the registers and gates directly, and no cell is charged with the power of those nets, so a
figure at placement leaves out the trunk above the gates.

The bad input ``tests/cases/idle_power/gates_open.tie`` ties the test enable of every clock gate high in a copy
of the netlist, so that no branch stops at idle. ``make check-idle-case`` passes only if idle power then exceeds
the limit.

IR check
--------

``scripts/ir_peak.py`` writes the IR report at 1.25 times peak power, which is the view that the specification
asks for. Sign-off's own IR check judges the drop at peak power against 2.4%, the same limit scaled by 1.25.
``scripts/ir_peak.tcl`` runs in the place-and-route tool and builds the load as follows:

1. Peak activity is the workload's from ``check-idle``, when it was taken on the same layout. Otherwise every
   input toggles on half of the cycles and every clock gate is held open, as in ``make ir``. The report says
   which.
2. Each cell's power comes from the typical corner. A clock gate's switching power is shared out among the cells
   that it clocks, because before the clock tree the gate drives them directly.
3. Each macro draws the specification's figure from the design's limits file, such as
   ``signoff/rma_engine.limits.toml`` (3.0 mW for a ``fakeram_256x128``, 1.5 mW for a ``fakeregfile_128x64`` and
   1.0 mW for a ``fakeregfile_64x64`` at the specification's 1.0 ns), scaled by the ratio of that period to the
   core period of the design description. At the 909 ps of release 2.0 that gives 3.3, 1.65 and 1.1 mW. The
   derivative runs at 1.0 ns and keeps the figures as they are.
4. Every instance's power is multiplied by 1.25.
5. M8 and M9, which the kit leaves without resistance, get 0.01 ohm per um of minimum-width wire, the value
   that sign-off uses.
6. Each rail is fed from its own bumps of the bump map alone, each bump at the M9 strap points under its pad, and
   ``analyze_power_grid`` solves it.

The drop is taken as a percentage of 0.7 V, the nominal voltage of the typical Liberty, which the script reads
from the files. A rail with no bump fails before the analysis. The report ``checks/ir/DESIGN.ir.rpt`` in the
build folder gives the layout, the activity and the power, and for each rail the worst drop, its location, the
total current and the bumps that feed it.

The bad input ``tests/cases/ir_peak/no_vss_bumps.csv`` is the bump map of an earlier die (175.824 x 254.880 um)
with every VSS bump removed. It fails on any die, because the check stops before the analysis when a rail has no
bump.

Load clock gate check
---------------------

Each wide register group in the table of the specification's section "Clock gating and idle power" has a
clock gate of its own that must open exactly in the cycles in which the group loads. ``tb/rma_load_gates.sv``
holds the checker, which binds into ``mem_master``, ``skid_buffer`` and ``get_return`` and into every gate
cell, and a second top, ``rma_shift_gates_tb``. The testbench is not changed. ``scripts/load_gates.py`` runs
both on the RTL in the four-state simulator (``SIMULATE_RTL``):

1. Every testbench run that sign-off makes (the 12 of ``design.json``) runs once with the checker.
2. The workload runs again with the window that it printed (``FIGURE workload_start_ns`` and
   ``workload_end_ns``), and the checker reports the share of cycles in which each gate was open. The repeated
   run must print the same window.
3. ``rma_shift_gates_tb`` runs with ``scan_en`` high.

``make load-gates`` runs the check and then its two bad inputs, and takes about 25 s. Outputs go to
``build/checks/load_gates*/``.

Load condition
~~~~~~~~~~~~~~

On every rising edge of ``clk`` with ``scan_en`` low, the checker compares each gate's open state, ``ENA`` or
``SE`` of the cell, with the load condition that it forms from the unit's ports and from counts that it keeps
itself. A gate open without a load, or closed for one, is a fault. The first 10 faults are printed with their
time and gate, and all are counted. After the testbench's verdict the checker prints ``load gates: PASS`` or
``load gates: FAIL`` and raises an error on a fault.

=========================  ===================================================================================
Gates                      Open when
=========================  ===================================================================================
Request queue entry (8)    a beat waits in the issue slots, the queue holds fewer than 8 entries, and the entry
                           is next by the checker's write count
Issue slot (2)             ``beat_valid`` and ``beat_ready`` of ``mem_master``, and the slot is next in turn
Skid register (4)          the output stage takes a word at its input (``in_valid`` and ``in_ready``) while its
                           output holds a word that its port does not take
Output register (4)        the stage holds no word or its port takes the word, and the skid holds a word or the
                           input takes one
R port stage               ``m_axi_rvalid`` and ``m_axi_rready``
Context read stage         the R port stage holds a beat, and the context read stage is empty or its beat moves on
Reply build stage          the context read stage holds a beat, and the build stage is empty or the reply output
                           stage is ready
=========================  ===================================================================================

The checker counts the beats in the issue slots and the entries in the queue from the beats that
``mem_master`` takes, the words that the W and AR output stages take from the queue, and the issue decision
(``advance``), which moves the head beat into the queue. No port shows a later beat of a put entering the
queue, so the issue decision is the one internal signal that the counts read. The words in each output stage
come from its input and output handshakes, and the beats in the R stages from the R handshake and the ready of
the reply output stage.

Shift
~~~~~

``rma_shift_gates_tb`` drives both clock ports from one 100 MHz clock with ``scan_en`` high. Both resets are
held for 16 edges and released for 400 more, which is long enough for the engine to clear its tables and go
idle, so the root gates close but for ``scan_en``. A watch on every gate cell fails an edge of the cell's
clock without a pulse of its gated clock, and a gate whose own enable was high on every edge, since
``scan_en`` was then never seen holding it open. The bench also counts the gates. The design has 32:

====================================  =====
Gates                                 Count
====================================  =====
Root gates                            4
``csr_core`` wide registers           1
``pair_queue`` entries, 3 instances   6
Load gates of the table               21
====================================  =====

Bad inputs
~~~~~~~~~~

``make load-gates-case`` applies each patch to a copy of the RTL and passes only if the check fails.
``tests/cases/load_gates/output_free_cycle.patch`` clocks the output register of every skid buffer in every
free cycle, as in release 1.0. ``tests/cases/load_gates/build_scan_low.patch`` ties the test enable of the reply
build stage's gate low.

Results
~~~~~~~

On the RTL of commit f9d1a03, every gate opened only for a load in all 12 runs, and all 32 gates pulsed on all
416 edges in shift. Over the workload window (1,080 to 4,080 ns, 3,000 cycles) the gates were open in these
shares of the cycles, averaged over the gates of a group:

=========================================  ==========
Gates                                      Open
=========================================  ==========
Request queue entries                      0.125
Issue slots                                0.500
AW and W output registers                  0.875
AR and reply output registers              0.125
Skid registers                             0.000
R port, context read, reply build stages   0.125
=========================================  ==========

The skids load only while their port holds the output register, which the workload never does.

The first bad input fails every run, the first fault 3.5 ns after power-up, because each output register
then opens in every cycle in which it holds no word or its port takes one. Its output registers were open in 1.000 of the workload's
cycles. The second passes every testbench run and fails in shift, where the reply build gate gives no pulse on
413 of the 416 edges.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The root gates and the ``csr_core`` gate are checked only in shift. The clock gate watch of ``tb/run.sh``
  checks that they close at idle.
* Cycles before a unit's first reset are not judged, since its state is unknown there.
* The load check binds to the RTL's units and runs on the RTL alone. The shift bench binds only to the gate
  cells, whose names the netlists keep, but it runs on the RTL too.
* The check runs with one seed, and a glitch of an enable within a cycle is not seen.

Results at placement
--------------------

These figures come from ``make own-checks CHECK_STAGE=6_dplace`` on the placement that the flow wrote at 18:16
on 2026-12-20 from commit 3abf1e5 (request queue of 8 entries): 80,262 cells, 11 macros, a die of
165.024 x 237.600 um and 20 bumps. The reset check ran on the RTL of the same commit. Wires are estimated from
placement, and there is no clock tree yet.

=============  ==========================================================  =========  =======
Check          Result                                                      Limit      Verdict
=============  ==========================================================  =========  =======
Reset          0 of 33,463 samples unknown over 2,499 cycles (seed 1)      0          PASS
SLVT           0 SLVT, 3,650 LVT (4.5%), 76,612 RVT (95.5%)                35%        PASS
Idle power     0.298 mW against 51.15 mW, 0.6%                             15%        PASS
IR, VDD        7.70 mV, 1.10% at 91.4 mW (130.6 mA)                        3%         PASS
IR, VSS        8.17 mV, 1.17% at 91.4 mW (130.6 mA)                        3%         PASS
=============  ==========================================================  =========  =======

Both bench runs passed on the netlist. The idle window ran from 480 to 3,480 ns and the workload window from
1,080 to 4,080 ns, in which the netlist took 1,000 headers and 1,000 beats per 1,000 cycles. At idle, 0.277 mW
is the internal power of the registers that stay clocked, and 0.018 mW is leakage. 54,395 of 82,665 nets stayed
unknown through the idle window, against 2,541 through the workload window. At full load the registers draw
30.5 mW, the logic 16.0 mW and the clock gates and buffers 4.7 mW.

The IR analysis used the workload's activity, 51.14 mW of cells and 22.00 mW of macros before the factor of
1.25. The worst VDD point is the supply pin of the write tag macro ``u_completion.g_tag_table[1].u_tags.u_macro``
at (158.40, 19.10) um, and the worst VSS point a repair buffer at (74.90, 91.26) um.

Every bad input failed, as it must:

=============  ==============================================================================
Bad input      Result
=============  ==============================================================================
Reset          ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_bvalid`` unknown in 7,291 of
               32,909 samples
SLVT           40.0% SLVT in 10 cells
Idle power     28.45 mW against 55.05 mW, 51.7%, and the workload test fails on the netlist
IR             VSS fed by no bump
=============  ==============================================================================

A bump map of this die with a single VSS bump (``B0_1``) was also analyzed with the workload's activity. VSS
then dropped 109.0 mV, 15.57%, and the check failed on that rail.

Results on the release layout
-----------------------------

These figures come from ``make own-checks`` in the sign-off runs of release 1.2 (runs 15 and 16, the same
layout), on the final netlist and the flow's final extraction (``build/flow/parasitics/10_eco.spef``): 69,037
cells with the clock tree, 11 macros and 15 bumps.

=============  ==========================================================  =========  =======
Check          Result                                                      Limit      Verdict
=============  ==========================================================  =========  =======
Reset          0 of 33,463 samples unknown over 2,499 cycles (seed 1)      0          PASS
SLVT           0 SLVT, 6,808 LVT (9.9%), 62,229 RVT (90.1%)                35%        PASS
Idle power     0.654 mW against 37.994 mW, 1.7%                            15%        PASS
IR, VDD        17.80 mV, 2.54% at 1.25 x (37.99 + 22.00) mW                3%         PASS
IR, VSS        11.20 mV, 1.60% at 1.25 x (37.99 + 22.00) mW                3%         PASS
=============  ==========================================================  =========  =======

At full load the clock tree and gates draw 6.3 mW, the registers 21.0 mW and the logic 10.7 mW. At idle the
clock draws 0.359 mW, the registers 0.287 mW and the logic 0.008 mW. Every bad input failed again, as it must.
The flow's extraction reads about 20% more capacitance than sign-off's, so these power figures lie about 3%
above sign-off's 37.0 mW.

The worst VDD point lies at (52.3, 27.8) um, west of the register files and between the VDD bumps ``B0_0`` and
``B1_1``, and the worst VSS point at (130.1, 34.0) um above the write tag macros. The 3 x 5 array of release 1.2
feeds each rail from 8 or 7 bumps against 10 in releases 1.0 and 1.1, which read 1.49% on VDD and 1.53% on VSS
(run 12) and 1.51% on each rail (run 08). In release 1.1 the idle share was the same 1.7% (0.639 of 38.432 mW).

Results on the derivative
-------------------------

These figures come from the own checks of the derivative's record run (run 28, ``make signoff
DESIGN=rma_engine_far`` in a fresh clone of commit 7b59c9f), on the final netlist and the flow's final
extraction: 75,845 cells with the clock tree, 12 macros (two ``fakeregfile_64x64`` for the get contexts), a die
of 160.704 x 231.120 um and 15 bumps.

=============  ==========================================================  =========  =======
Check          Result                                                      Limit      Verdict
=============  ==========================================================  =========  =======
Reset          0 of 33,463 samples unknown over 2,499 cycles (seed 1)      0          PASS
SLVT           0 SLVT, 8,544 LVT (11.3%), 67,301 RVT (88.7%)               35%        PASS
Idle power     0.67 mW against 39.32 mW, 1.7%                              15%        PASS
IR, VDD        13.00 mV, 1.86% at 1.25 x (39.32 + 23.00) mW                3%         PASS
IR, VSS        18.20 mV, 2.60% at 1.25 x (39.32 + 23.00) mW                3%         PASS
Floorplan      52.2% of the core by the synthesis, 189 spare groups        51 to 53%  PASS
=============  ==========================================================  =========  =======

The reset bench ran ``rma_engine_far`` with its 9-bit AW and B IDs and 7-bit AR and R IDs. Every bad input
failed, as it must.

What is not checked
-------------------

* The reset check runs on the RTL with one seed. The netlist's reset is left to sign-off's gate-level
  simulation.
* The netlist runs have no delays, so glitches are not counted in the idle power.
* Power is analyzed at the typical corner only, as in sign-off. Leakage at the slow corner is several times
  higher, which would raise the idle share.
* The IR check is static. It judges neither current density nor dynamic drop.
