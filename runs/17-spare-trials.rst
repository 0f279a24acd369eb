Spare cell trials of release 1.3
================================

This record covers the trial layouts of release 1.3, the release 1.2 netlist with the revision byte of ``ID``
behind tie cells and spare cell groups in the base layers, on the release 1.2 outline, pins and bump map. Each
trial ran the flow from synthesis to GDS in a scratch tree at 8 threads (about 6 minutes) and parts of the
sign-off run on its layout. Design review M1 to M12 read the first of them.

.. image:: 18-release-1.3.png
   :width: 240

The picture shows the fourth trial by unit, with each spare cell drawn in white three pixels tall, so the grid
of 189 groups shows as short white lines. No group stands in a macro, a halo or a pin channel. The release run
(run 18) built the same layout again, to the byte of ``final.def``.

First plan
----------

The first plan placed 71 groups of 15 cells on a 16.2 um grid (commit a05c616). The flow reached GDS with every
spare in place and unchanged from the spare stage (the floorplan check on the final DEF), the scan shift
simulation passed with the 71 spare flops off the chains, and sign-off's size, structure, equivalence and
crossings checks passed with no entry for the spares::

    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  crossings    4 of 4 items passed, 83 s
    scan_chains: 71 spare scan cells off the chains
    scan_shift: PASS, 0 mismatches

The review of that layout (design review M1 to M12) found that the release 1.4 change taps the log state and
operation registers, whose worst paths at SS had 51.3 to 66.8 ps after the ECO stage's downsizing, against
85.3 to 108.6 ps on the same paths before it (``10_hold``). A tap of about 1.5 fF would take them under the
floor of 50 ps.

Revised plan
------------

The plan was revised (commit b2cf89a): 18 cells a group with a tie-high cell and three inverters and NOR2
cells, a 10.8 um grid with a search of 6 rows and 6 um, and the cells around the ``csr`` and ``csr_core``
registers kept out of the downsizing (5,323 cells around 1,103 registers). On the third trial:

======================================  ====================  ====================
Figure                                  First plan            Revised plan
======================================  ====================  ====================
Spare groups                            71                    189
Spare cells                             1,073                 3,410
Spare area                              115.9 um2 (0.34%)     341.7 um2 (1.00%)
Log control paths at SS (flow)          51.3 to 75.7 ps       64.1 to 91.6 ps
Worst setup at SS, flow                 +50.8 ps              +50.6 ps
Worst hold at FF, flow                  +8.7 ps               +8.6 ps
======================================  ====================  ====================

``spare_spread.py`` on the third trial gives the reach of each logic cell to its nearest group::

    groups: 189, spare cells: 3402, area 341.7 um2
    reach of 68303 logic cells to the nearest group: mean 6.0 um, median 5.6, 95% 9.8, 99% 16.2, largest 64.0 um
      over 10.8 um: 1492 cells (2.18%)
      registers of u_csr_core: 825, mean 5.7 um, largest 32.7 um

The farthest cells are buffers in the pin channels of the descriptor macros, where no group may stand.

Port buffers
------------

Sign-off's electrical check failed on the third trial::

    FAIL  electrical   12 of 13 items passed, 596 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_rvalid
    PASS  slack        36 of 36 items passed, 600 s

``buffer_ports`` had put a buffer on every port, but the repairs after it removed some of them: the input
buffers fell from 866 after the repair stage to 733 after the clock tree and 677 at the end, and
``m_axi_rvalid`` then met an AND gate directly. Release 1.2 lost 137 of 946 the same way and passed only
because no such port was left bare. The repair stage now marks the buffers of the functional ports
``dont_touch`` (2,264 of them), and leaves those of the scan ports free, since the clock tree stage stitches
the chains again through them (commit 27b51c8). A first form that took every instance on the port nets marked
the buffers of the scan outputs through the supply nets and stopped the restitch with ODB-0370. On the fourth
trial::

    PASS  electrical   13 of 13 items passed, 562 s
    PASS  slack        36 of 36 items passed, 564 s
    figures: period_ns=1 setup_slack_ns=0.059753 hold_slack_ns=0.006406

What was not run
----------------

No trial ran the whole sign-off. The power, IR, DRC, LVS, clock, constraint and exception checks, the own
checks and the views ran only in the release run (run 18). The review's timing of the release 1.4 change rests
on estimates; the metal stage measures it on the release 1.3 layout (run 19).
