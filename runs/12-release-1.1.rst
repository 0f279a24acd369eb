Release 1.1 sign-off
====================

This run is the sign-off of release 1.1: ``make signoff`` in a fresh clone of commit 0e37145 with ``build/``
empty, then ``make signoff SIGNOFF_FLAGS=--record``, ``make views`` and ``make views-check`` on the same
build. It ended ``SIGNOFF PASS`` with every check compared to the figures that run 11 recorded, the own checks and the scan shift simulation passed, and the make took 46 minutes. It wrote the same ``final.def`` as run 11, so the picture, the breakdown and the tables of
run 11 hold for this layout.

.. image:: 11-power-recovery.png

::

    PASS  power        4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed, 2419 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rma_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    idle_power: PASS, idle 1.7% of full load (0.64 of 38.43 mW), limit 15%
    ir_peak: VDD: worst drop 10.40 mV, 1.49% of 0.7 V
    ir_peak: VSS: worst drop 10.70 mV, 1.53% of 0.7 V
    own checks: 8 passed, 0 failed
    scan_shift: PASS, 0 mismatches
    signoff: every part passed

The second run, with ``--record``:

::

    PASS  slack        36 of 36 items passed, 565 s
    PASS  power        4 of 4 items passed, 588 s
    PASS  clocks       16 of 16 items passed, 2088 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rma_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 8 passed, 0 failed
    scan_shift: PASS, 0 mismatches

It took 37 minutes and wrote the same figures to ``runs/signoff.csv`` as run 11. ``make views views-check`` then
took 4.5 minutes in the same clone:

::

    largest difference  0.68 ps over 2 corners
    verdict  PASS
    views check: 7 passed, 0 failed

Stage times
-----------

The first run started at 05:53:16 and used 8 threads for every layout stage. The times are those of the logs.

==========================================  ========
Step                                        Time (s)
==========================================  ========
Macro views and synthesis                   7
Floorplan, scan swap and power grid         4
Placement, stitch, repair                   24
Clock tree, re-stitch, repair               88
Global routing                              14
Detailed routing                            16
ECO at FF, ECO at both corners, report      58
GDS merge                                   14
Sign-off, own checks and scan simulation    2,550
==========================================  ========

Floors
------

Each floor of the release against run 08, on this layout:

=============================================  =====================  =====================  =======
Floor                                          Run 08                 Run 12                 Kept
=============================================  =====================  =====================  =======
Setup at SS in ``func``, at least +50 ps       +110.5 ps              +62.7 ps               yes
Hold at FF, at least +2.9 ps                   +2.9 ps                +10.5 ps               yes
``ctrl_clk`` mean against core mean at SS      +15.7 ps               -0.3 ps                yes
Pin tolerance of ``ctrl_clk`` against ``clk``  17 ps late, 35 early   23 ps late, 22 early   late only
Idle power                                     1.2%                   1.7%                   no
IR at 1.25 x peak, VDD / VSS                   1.51% / 1.51%          1.49% / 1.53%          VDD only
Clock skew / port skew                         25.4 / 8.5 ps          29.9 / 8.9 ps          no
Headers and beats per 1,000 cycles             1,000 and 1,000        1,000 and 1,000        yes
Random counters per 1,000 cycles               999                    999                    yes
Fence release                                  7 cycles               7 cycles               yes
=============================================  =====================  =====================  =======

The figures that got worse have these reasons. The control tree now arrives at the core mean (it was 15.7 ps
late), so the hold margin of the crossing paths is shared between the two directions: +24.6 ps at FF from
``clk`` to ``ctrl_clk`` and +23.9 ps back, on the flow's extraction, against +18.0 and +36.8 ps. Idle power
stayed at 0.64 mW while full load fell by a third. The VSS drop moved to another worst point while sign-off's
peak figure fell. The 21 new gated branches are balanced against the rest of the tree, which widened the skew.

What was not checked
--------------------

- No run with the release bars (``--release``) was made on this build. The testbench alone caught 28 of 30 and
  19 of 20 mutants, which is what those bars count.
- The views were read back in the same clone, not at a top level. Flat timing across a hierarchy was not run.
- The SRAM timing and power, the IR figures and the DRC deck's coverage rest on the same estimates as in
  release 1.0.
- The load clock gate check (``make load-gates``) is not part of ``make signoff``. It ran in CI on the RTL of
  this release.
