Releases
========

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

You rebuild release 1.1 from a clean checkout of commit 0e37145 or later with ``make signoff`` and then
``make views``. Every stage is repeatable at the flow's 8 threads: runs 11 and 12 wrote the same ``final.def``.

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
  more than in release 1.0 on the same activity, for a reason not analysed.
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
