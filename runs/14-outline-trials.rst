Outline of release 1.2 at placement and global route
====================================================

This record tries the outline that the specification derives again at 52% for the release 1.1 netlist (core
153.792 x 222.480 um, die 158.112 x 226.800 um) through placement, the clock tree and global routing, and then
through detailed routing and the ECO stage, in the work tree of commit 3e38f36. The netlist is the one of
release 1.1 (17,822 um2 of cells and macros), and every flow setting is that of release 1.1. The figures of
release 1.1 are those of its release build (run 12, commit 0e37145) at the same stages.

.. image:: 14-outline-trials.png

The picture shows the trial after global routing, coloured by unit as in the README's picture, with the routing
cells that still overflow after the global-route repair marked in white. The north-west corner beside the
descriptor row, which stood empty in release 1.1, now holds part of ``get_return`` and the request port, and
the south-west corner west of the register files holds the rest of ``get_return``.

Outline
-------

============================  ======================  ======================
Figure                        Release 1.1 (run 12)    Trial
============================  ======================  ======================
Core                          160.704 x 233.280 um    153.792 x 222.480 um
Die area                      39,210 um2              35,860 um2
Middle band                   115.7 um                104.9 um
Synthesized utilization       47.5%                   52.1%
Placed utilization            53.8%                   59.0%
Utilization after the tree    54.6%                   59.8%
============================  ======================  ======================

The floorplan check measured the planned 52.1% and passed. Run on the release 1.1 floorplan it fails, as it
must::

    FAIL die 165.024 x 237.600 um is not the frozen outline 158.112 x 226.800 um
    FAIL synthesized area 17822 um2 fills 47.5% of the core, outside 51% to 53%

Note that the specification gave 47.4% for run 11. The release 1.1 netlist measures 47.5% in that core.

Placement, tree and global route
--------------------------------

Setup is at SS in ``func`` with the scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty. Hold is the
worst of both corners with 8 ps of uncertainty. The tree and global-route figures are after each stage's own
repair.

========================================  ======================  ======================
Figure                                    Release 1.1 (run 12)    Trial
========================================  ======================  ======================
Setup after placement                     +67.5 ps                +66.4 ps
Hold after placement (ideal clocks)       +21.8 ps                +22.2 ps
Setup after the tree                      +27.5 ps                +28.9 ps
Hold after the tree                       +7.3 ps                 +6.5 ps
Setup after global route                  +59.8 ps                +69.4 ps
Hold after global route                   +3.2 ps                 +0.1 ps
Overflow of the first global routes       12,903 tracks           13,960 tracks
Over the adjusted capacity, after repair  66 tracks on 66 edges   6 tracks on 6 edges
Global-route wire length                  769,703 um              777,063 um
Clock buffers                             1,071                   993
Hold cells inserted by the tree stage     1,011                   1,017
========================================  ======================  ======================

Global routing ends with no edge short of tracks in either layout. The few edges over the adjusted capacity lie
south of the third descriptor macro (x 94 to 96 um, y 128 to 133 um), where ``window_check``, ``csr_core`` and
the control clock's leaves meet the read data on its way west, 2 to 3 um off the nearest M7 strap. The strap
columns that the design review named (F3) show no overflow.

The wire did not get shorter. The die is 8.5% smaller, but the placement is denser and the global-route wire
grew by 1%. The west-to-east distances that the payload and read data cross fell with the width, while the
north-west corner now holds ``get_return`` cells whose reply data leaves on the west edge and whose read data
arrives from the east.

Worst path of each class
~~~~~~~~~~~~~~~~~~~~~~~~

The flow now writes these classes at each stage (``build/flow/reports/STAGE.classes.rpt``). The release 1.1
figures were taken from its saved stages with the same script.

===============================  ==========  =========  =========  =========  =========
Class, setup slack (ps)          1.1 placed  Trial      1.1 tree   Trial      Trial
                                             placed                tree       routed
===============================  ==========  =========  =========  =========  =========
Descriptor read                  431.8       429.6      462.3      467.0      462.1
Key and bounds compare           82.4        79.6       70.3       76.0       65.9
Payload into the request queue   268.2       234.2      159.4      193.0      58.2
Rotator                          97.3        69.6       59.7       79.6       55.3
Queue flags into the request     512.6       493.2      468.9      451.9      415.9
path
Root gate enables                765.8       798.7      469.4      465.2      489.2
Register gate enables            251.2       196.0      22.1       28.9       59.1
===============================  ==========  =========  =========  =========  =========

The routed column is after the ECO stage, which repairs setup to 50 ps and downsizes the cells above 90 ps. In
the same script on the release 1.1 layout, its routed figures are 468.0, 69.0, 77.8, 56.4, 486.4, 452.1 and
51.7 ps. No class showed a cause to move a macro, a pin or a placement setting. The register gate enables are
the tightest class after the tree, because a gate's clock leads its registers, and they are the paths from
``m_axi_*ready`` into the skid gates (22.1 ps in release 1.1, 28.9 ps here).

Routing and the ECO stage
-------------------------

The trial routed with no DRC violation and no antenna violation. On the first ECO run the routed hold at FF was
-2.2 ps on 26 ends (24 of them R port registers after ``m_axi_rdata``), against +0.2 ps on 13 ends in release
1.1, and the hold stage inserted 1,464 hold cells. Most of them went onto ends that already met the 4.5 ps
margin by 11 to 17 ps, the R pipeline of ``get_return`` and the ``b_slot_q`` registers of ``payload_align``,
because the router's repair pads ends that meet the margin narrowly as an allowance for coupling and variation.
The margin of 4.5 ps already holds that allowance (2.9 ps of floor and 1.5 ps of correlation to sign-off,
run 07), so the repair was told to repair the ends under the margin alone (commit 7c4a8e3).

=============================  ======================  ======================  ======================
Figure                         Release 1.1 (run 12)    Trial, padding on       Trial, missed ends only
=============================  ======================  ======================  ======================
Hold cells added by the ECO    1,300                   2,344                   23 (1 new cell, the rest resized)
Hold cells                     2,358                   3,486                   1,165
Cells                          69,455                  70,859                  69,001
Flow setup at SS               +62.7 ps (sign-off)     +50.8 ps                +50.6 ps
Flow hold at FF, FF alone      +10.5 ps (sign-off)     +8.5 ps                 +5.2 ps
Routed wire                    610,187 um              617,146 um              617,146 um
=============================  ======================  ======================  ======================

The hold stage now repairs the 26 ends by resizing 27 cells, input buffers among them into delay cells, and adding one cell, and the setup and hold pass after it adds four. The
same change would have removed most of release 1.1's ECO hold cells as well, which were padding of the same
kind. The release run (run 16) measures the hold that sign-off reads on this layout.

The review of the outline (design review F1) then found the 4 x 5 bump array too wide for the die. The bump
map now keeps every pad on the die (3 x 5). The map does not change the layout, and the layout built again
after the change was the same to the byte.

What was not checked
--------------------

No second floorplan was laid out, because the first met every floor that the flow can measure. The trial
figures are the flow's own. Sign-off figures of this layout are in runs 15 and 16.
