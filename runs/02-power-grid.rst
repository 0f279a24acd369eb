Power grid
==========

These runs built the power grid of the first placement (RTL of commit 3d59b59) in three forms before the one
in the flow. Each decided one part of it.

Core straps on M6
-----------------

The first grid joined the M1 and M2 rails to sparse M7 straps by stacked vias, and laid sparse M6 straps across
the whole core. The grid generator stopped::

    [WARNING PDN-0178] Remaining channel (2.1600, 4.0410) - (151.8480, 5.6790) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Under every M6 strap the stack from M2 to M7 has no room on M6, so the rails of those rows reach no strap. M6
runs parallel to the rails and joins nothing to them, so its straps were taken off the core and kept only over
the macros, where no rails run.

Macros narrower than the M7 pitch
---------------------------------

With M6 over the macros alone and M7 straps of 0.544 um at 21.6 um for each net, three macros had no M7 strap
of one net above them, and the supply check stopped the run::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 0 cell and 2 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The core M7 straps were made 0.288 um wide at 10.8 um for each net, which puts a strap of each net over every
macro of 16.72 um. A register file is only 8.36 um wide, so the grid generator lengthened an M6 strap out to
the next M7 strap, and that one strap carried the macro's current:

=============================================  ================  ================
Grid                                           Worst VDD drop    Worst VSS drop
=============================================  ================  ================
M7 from the core only                          2.69% (context)   1.99%
M7 pairs at 4.32 um over each macro            1.32%             2.02%
=============================================  ================  ================

The macro grid now has M7 straps of both nets at 4.32 um over each macro, joined to M8 above and to the macro's
M6 straps below. The worst drop then moved off the context file to the input buffers on the die edges.

Clock gates before the tree
---------------------------

Before the clock tree is built, each root clock gate drives its registers directly, so the whole gated net's
switching power stood at one cell on one rail. The first estimate read 3.19% on VDD and 6.48% on VSS, both at
clock gates. The tree's buffers will draw that power next to the registers, so the estimate now shares each
gate's switching power out among the cells that it clocks, which gave the 1.32% and 2.02% above. The estimate
after the clock tree needs no such step, and must confirm it.

Rails at the die edges
----------------------

With the grid above, the worst drops stood on the rows at the west and east edges, where the port buffers sit
and the regular M7 pattern left up to 13 um of rail to the nearest strap of a net. The grid variants below were
each built on the same placement and estimated alike.

==================================================================  ==========  ==========
Grid                                                                VDD         VSS
==================================================================  ==========  ==========
M7 at 10.8 um for each net from 2.7 um (as above)                   1.32%       2.02%
M7 at 10.8 um, fitted from 0.3 um to the east edge                  0.90%       2.54%
M7 at 5.4 um for each net, with a pair of straps at each edge       0.54%       0.72%
M7 at about 10.8 um between a pair of straps at each edge           0.68%       1.20%
==================================================================  ==========  ==========

Halving the pitch everywhere gains the most, but it doubles the stacked vias that cut the M3 to M6 tracks of the
buses. The flow takes the last row: a strap of each net within 1.5 um of each edge, and the regular straps
spread evenly between them. Placed again on that grid, the design read 0.62% on VDD and 1.20% on VSS, with the
worst VSS drop now in the pin channel west of the context file. If the whole RTL's peak power pushes the drop
past the specification's 2.4%, the 5.4 um pitch is the next step.

Bump array
----------

The first bump map kept every pad inside the die and so placed 3 columns and 4 rows. The specification
centres the 50 um array on the outline with every bump centre on the die, which gives 4 columns and 5 rows on
this outline, with the outer pads reaching past the die edge. Each bump still feeds only the M9 strap points
under its pad.

============================  ==========  ==========
Bump map                      VDD         VSS
============================  ==========  ==========
12 bumps, pads on the die     0.62%       1.20%
20 bumps, centres on the die  0.67%       0.82%
============================  ==========  ==========
