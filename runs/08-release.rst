Release 1.0 sign-off
====================

This run is the sign-off of release 1.0: ``make signoff SIGNOFF_FLAGS=--record`` and then
``make views views-check`` in a fresh clone of commit 28ada09, with ``build/`` empty. It ended
``SIGNOFF PASS``, the own checks and the scan shift simulation passed, and every hand-off view was built and
read back. It wrote the same ``final.def`` as run 07, so the picture and the path tables of run 07 hold for
this layout. Its figures are recorded in ``runs/signoff.csv``, and the README's table follows them.

.. image:: 07-closure.png

::

    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rma_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 8 passed, 0 failed
    scan_shift: PASS, 0 mismatches
    signoff: every part passed
    views check: 7 passed, 0 failed

Stage times
-----------

The run started at 23:06:10 and used 8 threads for every layout stage. The times are those of the logs.

==========================================  ========
Step                                        Time (s)
==========================================  ========
Macro views and synthesis                   13
Floorplan, scan swap and power grid         3
Global placement and scan stitch            14
Repair and detailed placement               13
Clock tree and repair                       92
Global routing and repair                   14
Detailed routing and fill                   22
ECO, fast-corner hold pass                  11
ECO, two-corner pass                        14
GDS merge                                   16
Sign-off run                                2,906
Own checks and scan shift simulation        about 200
Hand-off views and their read-back          306
Whole run                                   3,628
==========================================  ========

In the sign-off run the timing audit of the constraints took most of the time. The checks of exceptions,
clocks, constraints and SDC ended after 2,901 to 2,906 s, the others within 1,282 s (routing).

Figures
-------

==========================================  ==============================
Figure                                      Run 08
==========================================  ==============================
Setup slack, SS, ``func`` / ``shift``       +110.5 ps / +927.0 ps
Hold slack, FF / SS                         +2.9 ps / +20.7 ps
Clock skew / port skew                      25.4 ps / 8.5 ps
Control clock mean against core, SS / FF    +15.7 ps / +12.4 ps
Power at the workload (SRAMs)               77.3 mW (22.0 mW)
IR drop at peak (sign-off)                  1.25% (8.7 mV)
IR drop at 1.25 x peak (own check, views)   1.51% on each rail (10.6 mV)
Idle power (own check)                      1.2% (0.68 of 56.77 mW)
SLVT share                                  0% of 82,656 cells
Cells, synthesized / placed                 71,386 / 82,656
Cell area / utilization (sign-off)          14,418 um2 / 59.1%
Wire length, vias                           685 mm, 946,283
Router and DRC violations                   0, 0
Mutants, all / control                      100% / 100% (testbench alone 93.3% / 95.0%)
Lines / branches covered                    100% / 99.5%
Headers, beats, random counters per kcycle  1,000, 1,000, 999
Fence release                               7 cycles
AW and W stall hidden                       6 cycles
Views: Liberty against flat timing          0.63 ps at most, SS and FF
==========================================  ==============================

Views
-----

``make views`` wrote all 14 views into ``build/views`` of the clone. The IR report of the views used the
workload's activity and the views' typical SPEF, and gave 1.51% on each rail at 1.25 times peak, as the own
check did. ``make views-check`` read the LEF and the three Liberty models in the router, read each mode's SDC
against the final netlist in the router's timer and ``func`` also in OpenSTA, shifted every chain of the
views' netlist through the views' chain description, and compared the models with flat timing. Each bad input
failed, as it must.

Release bars
------------

``signoff run signoff/rma_engine.toml --release`` then ran on the same build of the clone, with the figures
just recorded. It ended ``SIGNOFF PASS`` with 29 checks passed, ``record`` among them, in 48 minutes. At a
release only the testbench counts toward the mutant bars, and it caught 28 of 30 and 19 of 20, with the three
root-gate mutants surviving there.

::

    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rma_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The SRAM views are typical only, so every SRAM path and the macro power are
estimates. The DRC deck ran on 82 of the die's 408 windows. The SRAM macros are empty cells in the GDS.
