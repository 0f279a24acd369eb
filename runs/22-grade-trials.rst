Grade trials at 909 ps
======================

This record covers the measurements behind the plan of the 1.1 GHz grade (specification, Speed grade of 1.1
GHz) and the trial layouts of release 2.0 at 909 ps. Each trial ran the flow from synthesis to GDS at 8
threads in this tree, about 12 minutes, and parts of the sign-off run on its layout.

.. image:: 22-grade-trials.png
   :width: 240

The picture shows the third trial by unit, with the spare groups in white. The units stand where they stood
in release 1.4: the request path on the west, the memory master on the east, completion and get return above
the register files, the register interface in the middle and the descriptor macros on the north edge.

Release 1.4 at 909 ps
---------------------

A fresh clone of 049d52c built release 1.4 again (``make gds``), through the release 1.3 base and the metal
stage, to the layout of runs 20 and 21. ``scripts/path_classes.tcl`` timed it by class on the flow's
extraction at SS, with its own constraints and then with the core clock at 909 ps, and a sign-off run of the
slack and frozen checks gave sign-off's paths::

    PASS  frozen       9 of 9 items passed, 276 s
    PASS  slack        36 of 36 items passed, 515 s
    figures: period_ns=1 setup_slack_ns=0.053756 hold_slack_ns=0.006801

At 909 ps eleven classes miss, by 14.4 to 44.9 ps on the flow's extraction: the counter macro read, the
error counters, the key and bounds compare, the header into the window probe, the fence sample, the payload
into the request queue, the rotator, the reply build, the register gate enables, the host inputs into the skid
gates and the reset status bit into the control clock's read register. The plan in the specification gives
each its gain. Synthesis at 909 ps gave 60,163 cells and 17,675.5 um2 (51.6% of the core), 0.13% more area
than at 1,000 ps, and read the clock as missed by 5 ps by its estimate.

The frozen check of release 1.4
-------------------------------

The frozen check counted 3 cells added and 3 removed in release 1.4 (runs 20 and 21). Its own files of that
run, the instance lists (``start.txt`` and ``final.txt``), the DEF components and the netlists of the base
and of the final layout, differ in exactly one instance: the spare flop ``spare_g05_06_SDFHx1_0`` of the base
is ``u_csr_core.overflow_q$_DFFE_PP_`` in the final layout, at the same place and with the same master. No
other name, master or place differs. The other two cells of each count could not be traced from those files.

First trial
-----------

The first trial (the flow of commit 22c2bbe without the fillers) gave the SLVT libraries to the repairs and
freed the port buffers for hold repair. It ran while the plan was being written. Setup at SS in the flow, both corners loaded:

======================  =========
Stage                   Setup
======================  =========
Detailed placement      +73.4 ps
Clock tree, repaired    +6.4 ps
Global route, repaired  +23.1 ps
======================  =========

Detailed routing then stopped on the fillers::

    [ERROR DPL-0050] No fillers found for SLVTN.

An SLVT cell needs a filler of its own flavor beside it, so that the SLVT implant stays whole. The rows now
take the fillers of all three flavors (``$fillers`` in ``flow/settings.tcl``).

Second trial
------------

The second trial is commit 22c2bbe with synthesis on LVT and RVT (2f6bb99). It ran to GDS while the design
review ran. Its global route
ends with no edge short of tracks, and 75 edges over the router's adjusted capacity by 79 tracks in all, each
with free tracks, at most 105% of what detailed routing can fill (release 1.4's base: 18 edges by 19). The
edges lie in the middle band, around x = 92 um and y = 118 to 132 um, where the register interface meets the
request and memory paths, mostly on M2, M4 and M6. Detailed routing and each ECO round ended with no
violation.

The hold pass at FF alone padded the input paths of ``m_axi_rdata`` with delay cells, and a delay cell that
took a port buffer's place on ``m_axi_rdata[484]`` left setup at SS at -6.8 ps. The ECO pass at both corners
repaired it to +26.0 ps::

    figure           before      after
    setup_ps           -6.8       26.0
    hold_ps             8.6        8.6
    slew                 28          0
    cells             73776      73779

Worst path of each class at SS in the flow, before (the release 1.4 layout at 909 ps) and after (the second
trial at global route and at the end):

======================  ===========  ===========  ===========
Class                   Release 1.4  Global       Final
                        at 909 ps    route
======================  ===========  ===========  ===========
Counter macro read      -37.3        +57.3        +55.6
Forwarding loop         +47.5        +137.5       +140.6
Error counters          -44.9        +116.9       +117.5
Descriptor read         +343.3       +415.8       +414.8
Key and bounds compare  -36.2        +61.0        +65.7
Header into the probe   -39.7        +44.3        +49.3
Fence sample            -38.4        +74.1        +31.8
Payload into the queue  -29.1        +267.0       +161.1
Rotator                 -40.5        +80.3        +30.1
Queue flags to request  +256.2       +201.8       +217.0
Reply build             -38.1        +148.9       +126.7
Root gate enables       +320.6       +369.9       +336.4
Register gate enables   -31.9        +42.4        +40.6
Transport inputs        +45.0        +44.8        +57.8
Transport outputs       +243.1       +238.3       +238.2
Host inputs             -17.7        +42.4        +50.4
Host outputs            +79.2        +90.0        +102.0
Configuration inputs    +427.3       +403.0       +406.3
Configuration outputs   +412.6       +411.0       +425.1
Control to core         +170.7       +212.6       +209.0
Core to control         -14.4        +224.4       +224.7
======================  ===========  ===========  ===========

Every class gained what the plan asked, by threshold voltage and sizing alone. The worst path of the block in
the flow, +26.0 ps, is outside the classes. Sign-off's slack, electrical and clock checks on this layout::

    PASS  electrical   13 of 13 items passed, 551 s
    PASS  slack        36 of 36 items passed, 555 s

==================================  ====================================================================
Figure                              Second trial
==================================  ====================================================================
Setup at SS (sign-off)              +35.6 ps, ``u_mem_master.read_slot_q`` to ``u_get_return.outstanding_q[6]``
Next worst at SS                    +42.5 ps (counter forwarding into ``result_word_q[39]``), +44.5 ps (tag
                                    offer), +45.0 ps (``m_axi_wready`` into the write skid gate)
Hold at FF / SS (sign-off)          +7.4 / +14.7 ps, on ``m_axi_rdata`` inputs
SLVT / LVT / RVT cells              2,769 (3.8%) / 4,902 (6.6%) / 66,108 (89.6%) of 73,779
Hold cells                          1,367, of them 593 port buffers resized into delay cells
Standard-cell power (sign-off)      41.14 mW, leakage 0.05 mW
Sign-off IR at peak, VDD / VSS      1.89% / 1.39%
Own IR at 1.25 x peak, VDD / VSS    2.79% / 1.76%, with 42.21 mW of cells and 24.20 mW of macros
Idle share                          1.7% (0.73 of 42.21 mW)
==================================  ====================================================================

Third trial
-----------

The review (design review V6) found that any SLVT cell adds SLVTN and SLVTP obstructions to the abstract, so
the LEF of the second trial would differ from release 1.4's by four lines. The third trial (a2b1f0b) leaves SLVT
out: one threshold list of LVT and RVT drives the Liberty, LEF and filler lists. It also reports the classes
that the review added. It is the layout that the release run builds again.

======================  =========  =========  =========  =========
Stage                   Setup      Hold       Overflow   Cells
======================  =========  =========  =========  =========
Detailed placement      +57.8 ps
Clock tree, repaired    +2.0 ps
Global route, repaired  +20.1 ps              20 on 20
Detailed route          +36.3 ps                         0 DRC
ECO, final              +26.2 ps   +8.8 ps               73,511
======================  =========  =========  =========  =========

The setup and hold figures are the flow's, at both corners. The global route ends with no edge short of tracks
and 20 tracks over the adjusted capacity on 20 edges, as in release 1.4 (19 on 18), at most 104% of what
detailed routing can fill, in the register-file row at (69.5, 20.5) um. Final slack of each class in the flow at
SS (global route, then final):

======================  ===========  ===========  ===========
Class                   Release 1.4  Global       Final
                        at 909 ps    route
======================  ===========  ===========  ===========
Counter macro read      -37.3        +92.5        +91.2
In-flight bits          -18.8        +93.2        +96.4
Tag offer               -37.2        +84.4        +28.0
Issue into get return   -29.1        +72.6        +27.3
Get context offer       -33.4        +131.8       +93.7
Error counters          -44.9        +70.4        +75.4
Error log               -35.7        +98.3        +102.1
Key and bounds compare  -36.2        +106.2       +61.8
Host address add        -35.2        +96.6        +49.7
Header into the probe   -39.7        +69.1        +41.7
Fence sample            -38.4        +105.7       +32.9
Payload into the queue  -29.1        +143.6       +27.6
Burst plan              -28.0        +68.0        +61.2
Rotator                 -40.5        +68.0        +28.4
Reply build             -38.1        +85.2        +63.1
Register gate enables   -31.9        +20.1        +32.1
Host inputs             -17.7        +20.1        +36.2
Host outputs            +79.2        +101.8       +32.2
Core to control         -14.4        +207.9       +205.2
======================  ===========  ===========  ===========

The other classes keep more than +45 ps at every stage. Sign-off's slack and electrical checks on this layout::

    PASS  electrical   13 of 13 items passed, 531 s
    PASS  slack        36 of 36 items passed, 534 s
    figures: period_ns=0.909 setup_slack_ns=0.030499 hold_slack_ns=0.006716

Setup at SS is +30.5 ps, on the issue stage into ``get_return`` (``read_slot_q`` to ``store_entry_q[11]``),
then +37.0 ps on ``m_axi_rvalid`` into the R port gate. Hold is +6.7 ps at FF and +16.5 ps at SS, on
``m_axi_rdata`` inputs. In ``shift`` setup is +852.7 ps, on the reset pin's bound, which is one core period. The ECO stage gives back the slack above its floor of
25 ps as smaller cells, which is why several classes fall from global route to the end. The cells are 0 SLVT,
8,901 LVT (12.1%) and 64,610 RVT. The own checks on this layout::

    idle_power: PASS, idle 1.6% of full load (0.69 of 42.30 mW), limit 15%
    ir_peak: VDD: worst drop 19.10 mV, 2.73% of 0.7 V
    ir_peak: VSS: worst drop 12.30 mV, 1.76% of 0.7 V

At the power ceiling of 42.9 mW of cells the VDD drop scales to 2.75%, under the 2.9% at which the plan would
change the grid, so the grid stays as it is.

Hold cells
----------

A hold cell is a cell named ``hold*`` or a delay cell that is not a spare, port buffers that hold repair
resized into delay cells among them (design review V5). Release 1.3 held 1,348, and 497 of its hold chains ended
at a port buffer, which was ``dont_touch``. Freeing the buffers for hold repair did not bring the count down:

==============================  ===============  ===============  ===============
Figure                          Release 1.3      Second trial     Third trial
==============================  ===============  ===============  ===============
Hold cells                      1,348            1,367            1,569
Of them port buffers            1                593              85
Hold cells after the tree       1,156            1,183            1,366
Chains                          1,204            1,341            1,498
Chains on an input path         850              796              873
Chains ending at a flop's D     646              1,028            817
Chains ending at a port buffer  396              136              442
==============================  ===============  ===============  ===============

Every functional input (866) has a hold chain in each layout, because its budget counts from the mean clock
arrival and its register is clocked at about that mean, so the input needs about 20 ps of delay at FF whatever
the port buffer is. In the second trial hold repair made most SLVT port buffers delay cells, and in the third
it put delay cells ahead of the LVT and RVT buffers. Freeing the buffers in the ECO's hold pass as well (a trial
of stage 10 alone) converted 34 more buffers and left the count at 1,569. The rest of the rise comes after the
tree, where the repairs at 909 ps leave more fast LVT paths between registers. The floor of 1,298 is missed.
The cause that remains is the inputs' clocking, and clocking the input registers ahead of the mean, within
sign-off's port skew limit, is the fix that was not tried.

Empty patch
-----------

The metal stage must stay usable on the release 2.0 base. With the release 1.3 RTL in the release 1.4 tree,
``make metal`` on the release 1.3 base found no change::

    eco_patch: [  24.7 s] revision: 0x01 in the layout, 0x01 in the new netlist, bits that move: 0
    eco_patch: [  26.3 s] the netlists agree; the patch is empty
    eco_patch: [  35.9 s] check: 24746 compare points, 0 differ, 0 missing: pass
    metal: 0 spares used, 0 revision bits moved, 0 nets routed again

and the final DEF equalled the base's byte for byte. ``make eco-patch-check`` now holds the empty patch on its
small case, and the assertion was seen to fail on the case's non-empty patch.

What went unchecked
-------------------

* The trials ran parts of sign-off (slack, electrical, clocks, power and IR). The whole run is the release
  run's.
* The global route's edges over the adjusted capacity were not driven to zero, since each has free tracks and
  detailed routing was clean.
* The hold cells and chains of each layout come from ``make hold-cells`` on its final DEF.
