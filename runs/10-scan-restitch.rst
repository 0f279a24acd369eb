Scan re-stitch by clock leaf
============================

This run rebuilds the layout of run 07 with the scan chains stitched again by clock leaf in the clock tree
stage, at commit d3bb279. It is ``make cts eco gds`` on a build whose synthesis and stages 1 to 6 equal those of
run 07, and the stitch stage, rerun with the shared procedures, wrote the same ``4_stitch``. The figures are
the flow's own, on its extraction. Sign-off was not run.

Cause and fix
-------------

The first stitch orders the flops by location before the clock tree exists, so 9,989 of its 21,694 links join
flops on different leaf nets. Such a link has only the launching flop's clock-to-output time against the skew
between the two leaves, and on the layout of run 07 these links took 1,808 hold cells. The re-stitch keeps
each leaf's flops together, which leaves 988 links between leaves, and turns runs of leaves so that most of
those go from a leaf clocked later at the fast corner to one clocked earlier.

The re-stitch took about 5 s of the stage, its legalization included. From ``build/logs/7_cts.log``:

::

    restitch: before, 9989 cross-leaf links, 5011 of them to a later leaf, 35375 um of scan wire between flops
    restitch: 21710 flops on 989 leaves
    restitch: ctrl_clk has 282 flops in 1 chain, filled with 1075 flops of clk
    restitch: removed 18 buffers and inverters of the old links and 1 lockup latches
    restitch: chain 10 lockup latch from ctrl_clk to clk
    restitch: after, 988 cross-leaf links, 455 of them to a later leaf, 35610 um of scan wire between flops
    restitch: 21710 flops in 16 chains, 1356 to 1357 long, 1 lockup latches

The 15 leaves that are split between two chains are each split at a chain cut. The core reset synchronizer's
stages sit on two leaves, which are walked as one unit.

Before and after
----------------

A hold cell is an instance named ``hold*`` or an ``HB`` delay cell. One lies on a scan link when every load
behind it is a scan input and it is driven from a scan flop. Run 07 counted 1,805 by its own rule.

==========================================  ==================  ==================
Figure (routed layout)                      Run 07              This run
==========================================  ==================  ==================
Hold cells                                  2,597               872
Hold cells on scan links                    1,808               84
Hold cells after input ports                749                 751
Standard cells (without fill and taps)      82,656              80,812
Cell area (flow)                            22,173 um2          22,040 um2
Links between leaves                        9,989               988
Scan wire between flops                     35,383 um           35,640 um
Lockup latches                              1                   1
Setup slack, SS, ``func``                   +102.6 ps           +46.8 ps
Setup slack, SS, ``shift``                  +925.6 ps           +925.7 ps
Hold slack, FF, ``func`` and ``shift``      +4.6 ps             +5.7 ps
Hold slack, SS                              +22.4 ps            +25.2 ps
Wire length, vias                           684,642 um, 946k    687,690 um, 927k
Router violations                           0                   0
==========================================  ==================  ==================

Setup and hold in ``func`` are those of ``build/flow/reports/final.*.rpt``. The ``shift`` figures come from the
final DEF timed with ``constraints/shift.sdc`` on its own extraction, which gives the report's ``func`` figures
exactly. The worst ``shift`` setup path is the bound on ``rst_n``. Of the 84 scan hold cells, 56 lie on links
to a later leaf, where the walk found no cheap turn.

Setup at SS fell by 56 ps, on the result paths of counter bank 3. A scratch run with the first stitch's chains
and only the re-stitch's legalization in its place gave +44.1 ps after global routing, on the same paths,
against +93.5 ps in run 07 and +39.3 ps with the re-stitch. Repair takes another course once the placement
before it changes, so the loss comes with any change at that point rather than from the new links.

Checks
------

``make scan-sim SCAN_STAGE=10_eco`` passed: 16 chains of 1,356 or 1,357 cells, one lockup latch, no mismatch in
three loads, and the corrupted description failed as it must. ``make ci-floorplan`` passed, and so did the
floorplan check on ``final.def``. ``make ci-equivalence`` proved ``7_cts`` and ``10_eco`` equal to the RTL.

Each check of the re-stitch was seen to fail once on a bad input in a scratch copy: 15 regions for 16 chains
(``chains of 0 to 1448 flops, uneven around a mean of 1356.875``), one flop dropped from a chain, a missing
clock arrival, the synchronizer's two leaves left apart, a ``scan_in`` port without its buffer, and one scan
enable taken off ``scan_en``.

Not checked
-----------

Sign-off, the own checks and the correlation were not run on this layout, so the setup and hold figures are
the flow's alone. The lockup latch is checked in the shift simulation without delays only. The setup loss was
not recovered.
