Power and area recovery
=======================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit 387e3b5, the first layout with
every change of release 1.1: the register clock gates, the scan chains stitched again by clock leaf, the
clock tree with larger leaves, the input hold budgets from the fast corner's mean, and the downsizing in the
ECO stage. It ended ``SIGNOFF PASS`` in 45 minutes, the own checks and the scan shift simulation passed, and its
figures were written to ``runs/signoff.csv``. The standard-cell power at the workload fell by 32%, from 55.3 to
37.5 mW. The hold cell goal was missed (2,358 against at most 1,299).

::

    PASS  power        4 of 4 items passed, 839 s
    PASS  slack        36 of 36 items passed, 649 s
    PASS  clocks       16 of 16 items passed, 2570 s
    SIGNOFF PASS rma_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    idle_power: PASS, idle 1.7% of full load (0.64 of 38.43 mW), limit 15%
    ir_peak: VDD: worst drop 10.40 mV, 1.49% of 0.7 V
    ir_peak: VSS: worst drop 10.70 mV, 1.53% of 0.7 V
    own checks: 8 passed, 0 failed
    scan_shift: PASS, 0 mismatches

.. image:: 11-power-recovery.png

Changes and what each bought
----------------------------

The power breakdown of release 1.0 (run 09) found the registers at half of the standard-cell power, most of it
paid at the clock pin in cycles where the value holds. The largest group was the request queue of
``mem_master``: 5,272 flops clocked in every cycle and loaded in one of eight. The gates of the
specification's table (Clock gating and idle power) now clock 21 register groups only when they load. With no
other change, sign-off's power check on the routed layout read 38.9 mW of standard cells against 55.3 mW, and
synthesis gave 59,677 cells against 71,386, because a gated register needs no hold multiplexer.

Without the multiplexers, and with each queue entry, slot and stage on a gated branch of its own, the chains
stitched by location joined flops on different leaves 14,665 times, and the layout took 8,187 hold cells. The
chains are now stitched again by leaf after the tree is built (run 10), which left 1,091 links between leaves
and 2,021 hold cells.

The design review of the gates (G1 to G8) found the AW and W skids open in 7 of 8 workload cycles. Their gates
now open only for a word that a held output leaves to them, and the skids stay closed in the workload.

The two-corner stages repaired input hold misses that sign-off, timing each corner alone, does not see: with
both corners loaded the constraints count the input budgets from one register whose fast arrival lay up to
5 ps from the fast mean. In one trial the ECO added 836 hold cells for them. The tree, global-route and ECO
stages now count the minimum input delays from the register nearest the fast mean.

The clock tree's leaves now take up to 32 sinks within 50 um, for 24 within 40 um. That gave 855 leaves for
1,093, 1,071 clock buffers for 1,284, and 2,358 hold cells for 3,620 on the same ECO. The tree's power did not
fall: the tree builder drives the larger leaves with larger buffers, so their internal power rose by 0.15 mW
while the leaf wiring's fell by 0.17 mW (6.49 against 6.51 mW).

The ECO stage takes every cell whose worst path at SS keeps 40 ps over the 50 ps floor to the next smaller
drive of its family, and repairs the floor again (specification, Setup floor for downsizing). On this layout it
downsized 3,485 cells, and cell area went from 12,737 to 12,681 um2 over the whole stage. The router's own
power recovery gives slack away only while the worst path stays above its margin, so with the worst path
repaired to the floor it changed nothing, or was taken back after taking the worst path to 29 ps.

Before and after
----------------

Power at the workload (TT, 1,080 to 4,080 ns) comes from sign-off's power table, broken down by
``make power-breakdown``. Logic, clock and hold cells are shared among the units whose registers they reach.

=======================================  =====================  =====================
Figure                                   Run 08 (release 1.0)   Run 11
=======================================  =====================  =====================
Standard-cell power                      55.26 mW               37.46 mW (-32.2%)
Registers                                29.56 mW               20.57 mW
Clock tree and gates                     10.09 mW               6.54 mW
Hold cells                               0.30 mW                0.43 mW
Logic and repair buffers                 15.31 mW               9.94 mW
SRAM (the specification's figures)       22.03 mW               22.03 mW
``mem_master``                           22.56 mW               10.26 mW
``payload_align``                        15.54 mW               14.90 mW
``get_return``                           6.89 mW                2.40 mW
``completion``                           4.05 mW                4.03 mW
``rx_parser``                            2.48 mW                2.61 mW
``window_check``                         1.77 mW                1.72 mW
Output ports, ``csr``, ``csr_core``,     1.95 mW                1.54 mW
``clock_reset``
Cells, synthesized / placed              71,386 / 82,656        59,666 / 69,455
Hold cells                               2,597                  2,358
Cell area                                14,418 um2             12,681 um2
Clock buffers / clock gates              1,113 / 11             1,071 / 32
Setup slack, SS, ``func`` / ``shift``    +110.5 / +927.0 ps     +62.7 / +933.8 ps
Hold slack, FF / SS                      +2.9 / +20.7 ps        +10.5 / +33.4 ps
Clock skew / port skew                   25.4 / 8.5 ps          29.9 / 8.9 ps
``ctrl_clk`` mean against core, SS / FF  +15.7 / +12.4 ps       -0.3 / +2.5 ps
IR at peak, sign-off                     1.25%                  1.24%
IR at 1.25 x peak, VDD / VSS (own)       1.51% / 1.51%          1.49% / 1.53%
Idle standard-cell power (own)           1.2% (0.68 mW)         1.7% (0.64 mW)
Headers, beats, random counters          1,000, 1,000, 999      1,000, 1,000, 999
per 1,000 cycles
Fence release                            7 cycles               7 cycles
Wire length                              684,642 um             610,766 um
=======================================  =====================  =====================

Four figures are worse than in run 08, each for a stated reason:

- Setup at SS fell from +110.5 to +62.7 ps, still over the floor of 50 ps. The ECO repairs setup to 50 ps on the
  flow's extraction and the downsizing gives slack above 90 ps back, so many paths now end near 60 ps at
  sign-off, the worst from the read pointer of the request port queue into the window check's probe register.
- Clock skew rose from 25.4 to 29.9 ps and port skew from 8.5 to 8.9 ps, because 21 more gated branches below the
  root gates are balanced against the rest of the tree.
- Idle power rose from 1.2 to 1.7% of full load, because full load fell by 32% while idle stayed at 0.64 mW.
- The own IR check reads 1.53% on VSS against 1.51%, on a different worst point, while sign-off's peak figure fell
  from 1.25 to 1.24%.

The registers of ``payload_align`` drew 0.47 mW more than in run 08 with the same activity. Their leaves now
take up to 32 sinks, and the cause was not analysed further.

Hold cells
----------

The goal was at most half of run 08's 2,597 hold cells. This layout has 2,358, so the goal is missed. The
gates removed the hold multiplexers, whose delay had kept short paths clear of hold, and the 4.5 ps margin that
keeps sign-off's hold at the release floor pads more ends than the 2 ps of release 1.0.

=========================================  ======  ======
Hold cells of the final layout             Run 07  Run 11
=========================================  ======  ======
After an input port                        749     1,602
On scan links between chain neighbours     1,805   421
Into the issue slots of ``mem_master``     0       260
Other data paths                           43      75
**Total**                                  2,597   2,358
=========================================  ======  ======

The input ports carry a minimum delay of 0 ps at the mean clock arrival, and a register on such a path sees
the 8 ps of hold uncertainty and 5% derates on the unshared part of its clock path, about 25 ps in all at FF.
The two-entry port queue of ``rx_parser`` takes each transport bit twice, and the R port stage of ``get_return``
lost the hold multiplexer that delayed its inputs. The issue slots now take the beat from ``payload_align``
through one gate.

Three attempts beyond the re-stitch were measured on the routed layout:

- Delay cells in place of the buffers of inputs that feed only register data pins, so that one cell serves both
  entries of a two-entry queue: 3,464 hold cells against 2,011 on the same stages. Repair still put cells in
  front of the registers behind the slower delay cell.
- The gates of the two-entry port queue tapped one level up the tree, to clock the port registers early: the
  registers arrived only 4 ps earlier at SS and 1 ps later at FF, because the extra load slowed the net above,
  and the layout took 3,189 hold cells against 2,011.
- Larger clock leaves (kept): 2,358 against 3,620.

With 2 ps of hold margin in place of 4.5, a layout with the smaller leaves took 2,013 hold cells, but its flow
read 2.9 ps of hold at FF, which sign-off may read 1.5 ps lower, below the release floor.

What was not checked
--------------------

- The A/B comparisons of this record (port delay cells, early port queue gates, leaf size, hold margin) were
  judged on the flow's own timing and cell counts; only the kept layout was run through sign-off.
- The downsizing's own effect on power was not measured apart from the rest: cell area fell by 56 um2 over the
  ECO stage, 0.4% of the cells' area.
- The register dump of the breakdown runs in the simulator, and sign-off's activity in its own; the two agree
  on the workload window but not cycle by cycle.
- The DRC deck, the SRAM timing and power and the IR figures rest on the same estimates as in release 1.0.
