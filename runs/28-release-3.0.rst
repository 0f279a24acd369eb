Release 3.0, the far-memory derivative
======================================

This is the record and release run of ``rma_engine_far``, the derivative with 512 write tags and 128 get contexts
(specification, Far-memory derivative), at the specification's 1.0 GHz. A fresh clone of commit 7b59c9f ran
``make signoff DESIGN=rma_engine_far SIGNOFF_FLAGS=--record`` with ``build/`` empty. It synthesized, laid out and
merged the block in about 3 minutes, ran the whole sign-off, which ended ``SIGNOFF PASS`` with 28 checks passed
and 33 figures recorded (commit d2361f5), then the own checks (10 of 10) and the scan shift simulation (no
mismatch), in 31 minutes in all. A fresh clone of commit d2361f5, which adds the record, then ran ``make signoff DESIGN=rma_engine_far
SIGNOFF_FLAGS=--release`` with ``build/`` empty. It built the same final DEF, byte for byte (MD5 64d203ca), and
ended ``SIGNOFF PASS`` with 29 checks passed and the record compared (35 of 35), the own checks 10 of 10 and the
scan shift simulation passing, in 30 minutes. At the release bars the testbench alone caught 29 of 30 mutants and
18 of 20 control mutants. The lines below are the record run's, whose release run gave the same verdicts.

::

    PASS  bench        16 of 16 items passed, 63 s
    PASS  electrical   13 of 13 items passed, 286 s
    PASS  slack        36 of 36 items passed, 292 s
    PASS  power        4 of 4 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 556 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 633 s
    PASS  exceptions   3 of 3 items passed, 1460 s
    PASS  clocks       16 of 16 items passed, 1460 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS rma_engine_far: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 10 passed, 0 failed
    scan_shift: PASS, 0 mismatches

.. image:: 28-release-3.0.png
   :width: 240

The picture shows the release layout by unit, with the spare groups in white. ``get_return`` (cyan) stands in
the south alone, from the R pins on the east edge past the two context files at the west end of the register-file
row to the reply pins in the south half of the west edge.

An earlier record run of commit 235bf50 failed the electrical check on two pins: sign-off read a slew of 322 ps
against 320 ps at SS on ``u_get_return.port_data_q[483]`` and its driver, which the flow's extraction held just
under the limit. The ECO stage of the derivative now repairs slew to 310 ps (commit 7b59c9f), and the final
layout has no slew over 310 ps in the flow and none over 320 ps at sign-off. A sign-off run of the layout with one
128x64 context file (run 27) had stopped the power and IR checks, which look for every macro type of the locked
limits in the layout, so the contexts moved to two 64x64 register files (commit 9f1c0bc) before these runs.

Against release 1.4
-------------------

Release 1.4 is the engine at 1.0 GHz (runs 20 and 21), the nearest figures to compare:

=========================================  ==========================  ==============================
Figure                                     Release 1.4                 Release 3.0
=========================================  ==========================  ==============================
Write tags, get contexts                   256, 64                     512, 128
Setup at SS, ``func`` / ``shift``          +53.8 / +943.0 ps           +37.8 / +940.2 ps
Worst setup path at SS                     ``write_error_q`` to        ``u_mem_master.read_slot_q`` to
                                           ``host_count_q[31]``        ``u_get_return.store_entry_q[11]``
Hold at FF / SS                            +6.8 / +17.0 ps             +7.3 / +12.0 ps
Clock skew / port skew                     29.7 / 12.0 ps              31.5 / 18.0 ps
Mean clock arrival at SS / FF              about 288 / 170 ps          309.0 / 185.0 ps
Cells, synthesized / placed                59,839 / 72,944             62,775 / 75,845
Die                                        158.112 x 226.800 um        160.704 x 231.120 um
Utilization of the synthesis               51.5%                       52.2% (floorplan check)
Macros                                     11, 22.0 mW                 12, 23.0 mW
Standard-cell power at the workload        37.17 mW                    38.32 mW
Sign-off IR at peak                        1.63%                       1.68% (11.8 mV)
Own IR at 1.25 x peak, VDD / VSS           2.59% / 1.60%               1.86% / 2.60%
Idle share                                 1.7%                        1.7% (0.67 of 39.32 mW)
Threshold flavors                          0 SLVT                      0 SLVT, 11.3% LVT
Hold cells                                 1,348                       1,353
Spare groups                               189                         189 (3,402 cells, 341.7 um2)
=========================================  ==========================  ==============================

Standard-cell power by class (``make power-breakdown``) against release 1.4's breakdown (run 18, which release
1.4 keeps within 0.01 mW), and the plan:

==========================  ===========  ====================  ===========
Class                       Release 1.4  Plan (specification)  Release 3.0
==========================  ===========  ====================  ===========
Registers                   20.42 mW     about +0.7 mW         20.22 mW
Clock tree and gates        6.05 mW      about +0.3 mW         6.35 mW
Hold cells                  0.22 mW                            0.20 mW
Logic and repair buffers    10.46 mW     about +0.3 mW         11.56 mW
**Total**                   **37.17**    **38.5 to 38.8**      **38.32**
==========================  ===========  ====================  ===========

The registers draw slightly less than release 1.4's although 792 flops were added. The beat counter gates
(design review X7) open in 0.016 of the workload's cycles, so the 768 beat counter flops, 384 of which release 1.4
clocked in every cycle, add little. The 512 tag free flops and the 512 in-flight bits draw 0.62 and 0.60 mW,
clocked in every cycle. The logic and repair buffers draw 1.1 mW more. Release 1.4's breakdown was not compared
register group by register group.

Rates under latency
-------------------

``tb/rate_table.sh`` ran the put-only and get-only streams of ``test=latency`` on both blocks. Figures are per
1,000 cycles; the derivative's sign-off configuration holds the 400-cycle figures as goals (1,000 and 315
measured against 990 and 300):

===================  ============  ============  ================  ================
Round trip (cycles)  Engine puts   Engine gets   Derivative puts   Derivative gets
===================  ============  ============  ================  ================
256                  977           244           1,000             488
300                  835           209           999               418
400                  630           157           999               315
500                  505           126           999               252
600                  422           105           844               211
===================  ============  ============  ================  ================

Drop and bumps
--------------

Sign-off's IR check reads 1.68% at peak on the worst rail. From its segment currents (``make bump-currents``) the
worst VDD bump, B2_0 on the west column at mid-height, carries 15.81 mA against a mean of 10.96 mA (1.44 times),
and the worst VSS bump, B3_0, 16.42 mA against 12.52 mA (1.31 times). The own check at 1.25 times peak reads
1.86% on VDD and 2.60% on VSS, both under 3%. The plan's 2.6 to 3.1% on VDD (design review X3) did not come to
pass, so the register-file row's grid change was not needed.

Path classes
------------

Worst path of each class that the sizes change, at SS in the flow's final stage, which repairs setup to 25 ps and
then downsizes, against the plan:

==================  =====================================  =========
Class               Plan                                   Final
==================  =====================================  =========
``tag_offer``       +30 ps; -15 to -65 before repair (X1)  +27.6 ps
``context_offer``   +10 to +30 ps before repair (X6)       +42.1 ps
``tag_read``        +20 to +35 ps before repair (X6)       +78.0 ps
``in_flight_bits``  unchanged                              +84.5 ps
``forwarding``      unchanged, one cycle                   +112.7 ps
``fence``           7 cycles                               +32.4 ps
==================  =====================================  =========

Hold cells
----------

The block holds 1,353 hold cells against the floor of 1,298 (``make hold-cells``), 1,027 of them the one delay
cell that the tree stage gives each padded input. Run 27 gives the three layouts tried and the cause: nearly every
hold cell sits on an input path, since the port budgets' minimum delay of 0 ps at the mean clock arrival asks a
delay of every input whose first register stands near its pin, and the derivative's request and R port registers
do. The floor is listed as missed with its best figure on an accepted layout, 1,351.

Spares
------

``make spare-spread`` counts 189 groups of 18 RVT cells, 3,402 cells in 341.7 um2, with 189 each of AO22x1,
AOI21x1, BUFx2, HB2xp67, HB4xp67, OAI21x1, SDFHx1, TIEHIx1 and TIELOx1, 378 NAND2x1 and 567 each of INVx1 and
NOR2x1, as in release 1.3's rule. The nearest group lies within 6.0 um of a logic cell on average and within 10.1
um for 95% of them; 438 cells (0.61%) lie more than 21.6 um from one, the farthest 60.7 um (slew buffers near the
register-file row). The eight revision tie pairs give ``ID`` bits 7:0 the derivative's revision 0x01.

Metal stage
-----------

With ``BASE_COMMIT`` at 7b59c9f in the clone of the record run (``flow/metal.mk`` now names it as the
derivative's base), ``make metal DESIGN=rma_engine_far`` built the base again from that commit to a
final DEF equal byte for byte to the record run's (MD5 64d203ca), found an empty patch, used no spare, moved no
revision bit, routed no net again and wrote a DEF equal to the base's::

    eco_patch: [  17.1 s] patch cells: none
    eco_patch: [  23.6 s] check: 25699 compare points, 0 differ, 0 missing: pass
    metal: 0 spares used, 0 revision bits moved, 0 nets routed again

Hand-off views
--------------

``make views DESIGN=rma_engine_far`` in the same clone wrote the GDS, LEF, Liberty and SPEF at SS, TT and FF, the
netlist, the SDC of both modes at 1,000 ps, the bump map, the IR report at 1.25 times peak (1.86% VDD, 2.60% VSS)
and the chain description, and ``make views-check`` read them back: 7 of 7 passed, the Liberty within 0.66 ps of
flat timing. The LEF obstructs LVTN, LVTP, RVTN and RVTP (MD5 35c32cba), and the bump map has 8 VDD and 7 VSS
bumps (MD5 d8f6dce1).

What went unchecked
-------------------

* The mutants that survive the testbench alone are listed: 6, a constant of the group search in the tag offer;
  91, ``build_valid_next`` stuck at 1 in the logic of ``m_axi_rready``, which changes only when the R port may
  take a beat; 100, the software clear condition inverted in the logic of ``port_clear_q``. No test was added for
  them in this release.
* The SRAM macros have typical views only, and the DRC deck ran on 82 of the die's 408 windows, as in every
  release.
* The derivative was not timed flat together with the engine, nor on a die with it.
