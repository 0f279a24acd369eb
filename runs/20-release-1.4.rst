Release 1.4
===========

This is the release run of release 1.4: the log overflow flag and the metal revision 0x02, built in metal alone
on the release 1.3 layout. A fresh clone of commit da53d67 ran ``make signoff SIGNOFF_FLAGS=--record`` with
``build/`` empty. The make rules extracted commit 08b645f into ``build/base/tree`` and built the release 1.3
layout there, to the byte of run 18's ``final.def``, then ran the patch script against the synthesis of the new
RTL, the metal stage on the base, the GDS merge, the whole sign-off run with ``[frozen]`` held against the base,
the own checks and the scan shift simulation. Sign-off ended ``SIGNOFF PASS`` (29 passed, ``[frozen]`` among them, the record check not applicable since the
run writes it), and its figures were committed (069de1e). The base, patch and metal stage took about 6 minutes
and the sign-off run 39.

The own checks that followed in the same run passed 7 of 10: the idle power check and the IR check, which reads
its activity, could not run, because ``tb/files.f`` then listed the new core probe, whose binds into the design's
hierarchy do not compile against the flat netlist. The probe and the counter loader moved to a list of their own
(``tb/probes.f``, commit 614737c), which changes no layout input, and the own checks ran again in the same clone
on the same layout and passed, 10 of 10. The scan shift simulation passed in the release run, through the chain
description written again from the changed layout: 21,711 cells, the chain of ``scan_out[3]`` at 1,357.

::

    PASS  bench        16 of 16 items passed, 98 s
    PASS  slack        36 of 36 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 421 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  frozen       9 of 9 items passed, 455 s
    PASS  gatesim      24 of 24 items passed, 524 s
    PASS  equiv        6 of 6 items passed, 557 s
    PASS  lvs          7 of 7 items passed, 744 s
    PASS  rtl          6 of 6 items passed, 934 s
    PASS  drc          3 of 3 items passed, 1025 s
    PASS  clocks       16 of 16 items passed, 2210 s
    SIGNOFF PASS rma_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: cells_added=3 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=46
    scan_chains: 188 spare scan cells off the chains
    scan_shift: PASS, 0 mismatches

.. image:: 20-release-1.4.png
   :width: 240

The spares are drawn in white and the 18 that the change used in red: the flag's flop, the set and clear logic and
two repeaters beside the log control in the middle band, and the read term of ``IRQ_STATUS`` bit 1 with its
repeater and inverter in the north-east, between the read multiplexer and ``rdata_q[1]``.

The change
----------

The patch script found ``u_csr.rdata_q[1]`` changed and ``u_csr_core.overflow_q`` new, and mapped them onto 13
gates and one flop from 15 nets of the base; the metal stage took these spares and added four repeaters
(``build/flow/reports/metal_spares.tsv``):

===========  =======  ==========================  ============  =========================
Patch cell   Type     Spare                       Place (um)    Use
===========  =======  ==========================  ============  =========================
q1           SDFHx1   ``spare_g05_06_SDFHx1_0``   71.1, 64.9    the flag register
p1           NOR2x1   ``spare_g11_09_NOR2x1_2``   105.7, 129.7  read term into rdata_q[1]
p2           AOI21x1  ``spare_g12_09_AOI21x1_0``  109.9, 140.3  read term into rdata_q[1]
p3           INVx1    ``spare_g16_12_INVx1_0``    138.3, 183.7  read term into rdata_q[1]
p4           INVx1    ``spare_g07_07_INVx1_2``    84.6, 86.5    the flag's next state
p5           NOR2x1   ``spare_g07_07_NOR2x1_2``   84.1, 86.5    the flag's next state
p6           AOI21x1  ``spare_g07_07_AOI21x1_0``  84.9, 86.5    the flag's next state
p7           AOI21x1  ``spare_g07_08_AOI21x1_0``  95.7, 86.5    the flag's next state
p8           NOR2x1   ``spare_g07_07_NOR2x1_1``   83.8, 86.5    the flag's next state
p9           NOR2x1   ``spare_g07_07_NOR2x1_0``   83.4, 86.5    the flag's next state
p10          NOR2x1   ``spare_g07_08_NOR2x1_0``   94.2, 86.5    the flag's next state
p11          OAI21x1  ``spare_g07_07_OAI21x1_0``  85.4, 86.5    the flag's next state
p12          OAI21x1  ``spare_g05_04_OAI21x1_0``  53.0, 64.9    the flag's next state
p13          INVx1    ``spare_g05_06_INVx1_0``    73.5, 64.9    the flag's next state
eco_q1_far   BUFx2    ``spare_g05_06_BUFx2_0``    76.1, 64.9    repeater of q1
eco_p2_far   BUFx2    ``spare_g12_09_BUFx2_0``    111.8, 140.3  repeater of p2
eco_p6_far   BUFx2    ``spare_g07_07_BUFx2_0``    86.9, 86.5    repeater of p6
eco_p11_far  BUFx2    ``spare_g07_06_BUFx2_0``    76.1, 86.5    repeater of p11
===========  =======  ==========================  ============  =========================

The flop took the new register's name, its clock pin the free-running leaf ``clknet_leaf_10_clk``, and its scan
input the link ahead of ``u_request_path.u_payload_align.b_length_q[11]`` in the chain of ``scan_out[3]``.

The revision moved the nets of ``ID`` bits 0 and 1 from ``u_csr.u_revision.g_bit[0].g_high.u_tie`` to
``spare_revision_0`` (tie-low) and from ``g_bit[1].g_low.u_tie`` to ``spare_revision_1`` (tie-high).

The stage routed 46 nets again: the patch's own nets, the layout nets that gained a patch input, the old data
net of ``rdata_q[1]``, the tie nets of the used groups, the two revision nets, the clock leaf and the two scan
nets of the new link. No other net's wiring changed (the nets of the base and final DEF compared one by one).

======================================  ========================  ========================
Frozen check                            Keep or layer             Result
======================================  ========================  ========================
Base layers (same cells, same places)   ``base_layers``           0 changes
Pins, pin order, outline, ports         ``pins`` and others       0 changes
M8, M9, V7, V8                          ``layers``                0 changes
Cells added, removed, resized  figures                            3, 3, 0 (by name), none moved
Nets rerouted                           figures                   46
======================================  ========================  ========================

The masks that change are M1 to M7 and the vias V1 to V6, which the touched nets use. No mask below M1 changes.

Timing before and after
-----------------------

==================================  ======================  ======================
Figure                              Release 1.3 (run 18)    Release 1.4 (run 20)
==================================  ======================  ======================
Setup at SS, ``func`` / ``shift``   +54.4 / +943.0 ps       +53.8 / +943.0 ps
Hold at FF / SS                     +6.8 / +16.9 ps         +6.8 / +17.0 ps
Flow setup at SS / hold, both       +50.7 / +8.6 ps         +46.1 / +7.5 ps
corners
Clock skew / port skew              29.7 / 12.0 ps          29.7 / 12.0 ps
Power at the workload               59.19 mW                59.19 mW
Routed wire                         623,458 um              624,128 um
Cells placed / registers            72,944 / 21,710         72,944 / 21,711
Timed endpoints                     91,690                  91,694
Sign-off IR at peak                 1.63%                   1.63%
==================================  ======================  ======================

Setup at SS fell by 0.6 ps at sign-off. The change reads the error event registers, which also feed the 32-bit
error counters. The path from ``write_error_q`` to ``host_count_q[31]`` is now the worst of the block, at
+53.8 ps at sign-off and +46.1 ps in the flow; release 1.3's worst was an SRAM read at +54.4 ps. No timing repair was needed: hold at FF
and SS and every slew and capacitance limit held without the spare delay cells.

Views
-----

``make views`` wrote the 14 views on this layout and ``make views-check`` passed its 7 checks, each bad case
failing as it must. The LEF and the bump map equal release 1.3's and release 1.2's byte for byte::

    abstract: PASS, build/views/rma_engine.lef and the models of SS TT FF agree with the netlist
    sdc check: 188 spare flops unclocked, as they stand until a metal change
    sdc check: PASS, build/views/rma_engine_func.sdc reads cleanly at SS and constrains every endpoint
    scan_shift: PASS, 0 mismatches
    largest difference  0.57 ps over 2 corners
    ir_peak: VDD: worst drop 18.10 mV, 2.59% of 0.7 V
    views check: 7 passed, 0 failed

The mean clock arrivals of the SDC equal release 1.3's (``clk`` 287.6, 212.2 and 169.8 ps, ``ctrl_clk`` 296.1,
222.0 and 179.3 ps at SS, TT and FF), and the Liberty models' clock arrivals differ from them by at most 0.02 ps.

Plain run with the record compared
----------------------------------

A fresh clone of the final commit of this release (96e49a3), whose later commits change documents, the
metal stage's comments and the bench file list, then ran a plain ``make signoff`` with ``build/`` empty. It built
the base and the metal change to the byte of this run's ``final.def`` and ended ``SIGNOFF PASS`` with the
record compared against the figures above (30 passed, record 33 of 33), the own checks 10 of 10 and the scan shift simulation
passing, in 47 minutes.

What went unchecked
-------------------

* The release bars (``--release``) were not applied to the whole run. The plain bars counted 30 of 30 mutants,
  and 28 of 30 (93.3%) by the testbench alone, above the release bar of 85%. No mutant of the standard draw,
  nor of the draws of seeds 2 and 3, fell in the new logic; 15 mutants planted by hand in it were all caught by
  the new checks (run 19).
* The counter carry run is an extra bench, which the release bars leave out, because sign-off refuses the bind
  into the register file model that loads the counters in the testbench.
* As before: the DRC deck on a part of the windows, empty SRAM abstracts in the GDS, typical-only SRAM views,
  and the load clock gate check on the RTL with one seed.
