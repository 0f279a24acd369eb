Release 1.0
===========

Release 1.0 of ``rma_engine`` is the routed, signed-off hard macro with its hand-off views. It is built from
the RTL frozen at commit 3abf1e5 and the layout flow, constraints and sign-off configuration of commit 28ada09.
Later commits change only documents and run records.

Content
-------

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
-----

``make views`` writes the GDS, the final netlist, the LEF abstract, Liberty models and SPEF at SS, TT and FF,
stand-alone SDC files for ``func`` and ``shift``, the bump map, the IR report at 1.25 times peak power and the
chain description of all 16 chains into ``build/views``. The integration notes describe each view, how it was
read back, and how the models compare with flat timing (0.63 ps at most over every data port).

Figures
-------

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
----------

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
---------

The SRAM macros have typical views only. Every path into or out of an SRAM, the 22.0 mW of SRAM power (the
specification's fixed figures) and the IR figures rest on them. The DRC deck of sign-off ran on 82 of the
die's 408 windows. The SRAM macros are empty cells in the GDS, so the block's GDS cannot pass DRC or LVS until
the memory layouts are merged in.
