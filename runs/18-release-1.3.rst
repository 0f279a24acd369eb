Release 1.3
===========

This is the release run of release 1.3: the release 1.2 netlist with the revision byte of ``ID`` behind tie
cells, on the release 1.2 outline, pins and bump map, with 189 spare cell groups in the base layers. A fresh
clone of commit 08b645f ran ``make signoff SIGNOFF_FLAGS=--record`` with ``build/`` empty: every stage from
synthesis to GDS, the whole sign-off run, the own checks and the scan shift simulation. It ended
``SIGNOFF PASS`` (28 passed, the record check not applicable since the run writes it), with the own checks 8 of
8 and the shift simulation passing, and its figures were committed (8a9fedb). ``make views`` and
``make views-check`` ran in the same clone on the same layout.

The run was made with ``--record`` because the record check compares a run's figures with ``runs/signoff.csv``
within 2%, and the spares alone change the cell area and wire by more than that against release 1.2. No plain
``make signoff`` followed on this release, for lack of time; run 20 shows that the base tree of release 1.4
builds the same ``final.def`` from this commit.

::

    PASS  equiv        6 of 6 items passed, 311 s
    PASS  slack        36 of 36 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 541 s
    PASS  drc          3 of 3 items passed, 816 s
    PASS  ir           2 of 2 items passed, 1010 s
    PASS  clocks       16 of 16 items passed, 2279 s
    SIGNOFF PASS rma_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    idle_power: PASS, idle 1.7% of full load (0.64 of 38.13 mW), limit 15%
    ir_peak: VDD: worst drop 18.10 mV, 2.59% of 0.7 V
    ir_peak: VSS: worst drop 11.20 mV, 1.60% of 0.7 V
    own checks: 8 passed, 0 failed
    scan_chains: 189 spare scan cells off the chains
    scan_shift: PASS, 0 mismatches

.. image:: 18-release-1.3.png
   :width: 240

The spares are drawn in white. Function at the ports and registers is that of release 1.2: the testbench and
the protocol models are unchanged (``git diff 4b54517 08b645f -- tb model`` is empty), equivalence and the RTL
check pass, and ``ID`` still reads 0x524D_4101.

Two attempts before
-------------------

A first release run, in a fresh clone of 27b51c8, also ended ``SIGNOFF PASS``, but its abstract differed from
release 1.2's: the resynthesis with the revision wrapper changed the netlist's order, and the pin placer moved
2,715 of the 2,744 pins along their edges and between M4 and M6 or M5 and M7. The floorplan now places every pin from a map
of release 1.2's layout (``flow/pins.txt``, written by ``scripts/pin_map.py`` from run 16), and the LEF of this
run equals release 1.2's byte for byte. That layout also drew 0.53 mW more and held 1,502 hold cells; with the
pins of release 1.2 both came back close to release 1.2 (below). The first sign-off run of 08b645f was killed by
the kernel for memory while development runs of release 1.4 shared the machine, and ran again on the same build.

Spare plan against the layout
-----------------------------

======================================  ==============================  ==============================
Figure                                  Plan (specification)            Placed (run 18)
======================================  ==============================  ==============================
Groups                                  189 on the 14 x 20 grid         189, every cell FIRM
Cells by type                           per group: 1 SDFHx1, 2 NAND2,   189 SDFHx1, 378 NAND2x1,
                                        3 NOR2, 3 INV, AOI21, OAI21,    567 NOR2x1, 567 INVx1, 189 of
                                        AO22, XOR2, BUFx2, HB2, HB4,    each other type, 3,402 in all,
                                        TIELO, TIEHI                    and 8 revision partners
Area                                    341.7 um2, 1.0% of the core     341.7 um2
Leakage                                 0.30 uW at TT, 3.4 uW at SS     0.00 mW at the workload
                                                                        (power breakdown)
Reach of logic cells, mean / 99%        within about 10.8 um            6.0 / 21.4 um, largest 63.4 um
``csr_core`` / ``csr`` registers        beside groups                   mean 5.4 / 6.3 um
======================================  ==============================  ==============================

The largest reaches are buffers in the descriptor macros' pin channels, where no group may stand
(``make spare-spread``).

Against release 1.2
-------------------

==================================  ======================  ======================
Figure                              Release 1.2 (run 16)    Release 1.3 (run 18)
==================================  ======================  ======================
Die, core, pins, bumps, LEF         158.112 x 226.800 um    unchanged
Utilization, synthesized / placed   52.1% / 59.6%           51.5% / 60.6%
Cells, synthesized / placed         59,666 / 69,037         59,720 / 72,944
Spare cells                         none                    3,410 (341.7 um2)
Hold cells                          1,252                   1,348
Clock buffers                       993                     1,012
Routed wire                         616,932 um              623,458 um
Standard-cell power                 37.04 mW                37.16 mW
Registers                           20.47 mW                20.42 mW
Clock tree and gates                6.14 mW                 6.05 mW
Hold cells                          0.24 mW                 0.22 mW
Logic and repair buffers            10.19 mW                10.46 mW
Spares                              none                    0.00 mW
Setup at SS, ``func`` / ``shift``   +58.5 / +936.0 ps       +54.4 / +943.0 ps
Hold at FF / SS                     +5.6 / +11.3 ps         +6.8 / +16.9 ps
Clock skew / port skew              28.7 / 11.4 ps          29.7 / 12.0 ps
``ctrl_clk`` against core, SS / FF  +1.0 / +5.9 ps          +7.3 / +8.8 ps
Sign-off IR at peak                 1.76%                   1.63%
Own IR at 1.25 x peak, VDD / VSS    2.54% / 1.60%           2.59% / 1.60%
Worst bump at peak, VDD / VSS       18.29 / 14.01 mA        18.35 / 14.06 mA
Idle share                          1.7% (0.65 of 37.99)    1.7% (0.64 of 38.13)
==================================  ======================  ======================

The power by class comes from ``make power-breakdown``, run on both layouts with the same register dump, and
the bump currents from ``make bump-currents``. The resynthesis with the revision wrapper has 17,627 um2 of
cells and macros, 51.5% of the core, inside the 51 to 53% that the floorplan check holds.

These floors hold: die, core, pins and bump map as release 1.2, setup +54.4 ps (at least +50), hold at FF
+6.8 ps (at least +2.9), no global-route overflow, no DRC or router violation, sign-off IR 1.63% (at most
2.4%), own IR 2.59% and 1.60% (at most 3%), idle 1.7% (at most 15%), 1,000 headers and beats and 999 random
counters per 1,000 cycles, fence release in 7 cycles, and 16 chains of 1,356 or 1,357 flops through the shift
simulation.

Two floors are missed:

* Standard-cell power is 37.16 mW against run 16's 37.04 mW plus the spares' leakage (0.3 uW), 0.12 mW or
  0.3% over. The spares draw nothing at the workload. Logic and repair buffers draw 0.27 mW more (``payload_align``
  and ``rx_parser`` +0.16 mW each, ``mem_master`` 0.13 mW less), while the clock tree and the hold cells draw
  0.11 mW less. The spares take 1.0% of the core ahead of global placement, the routed wire grew by 1.1%, the
  port buffers may no longer be removed by repair, and the cells around the ``csr`` and ``csr_core`` registers
  keep their repaired sizes. No run separated these causes further.
* Hold cells are 1,348 against at most 1,298 (1,252 in release 1.2). Of the hold chains, 497 end at a port
  buffer (388 in release 1.2) and 1,042 at a flop's data input (906). With the functional port buffers
  ``dont_touch``, hold repair on an input path can no longer resize or replace the buffer and puts its delay
  cells ahead of it. The hold cells draw 0.22 mW, less than release 1.2's 0.24 mW.

Other figures that got worse
----------------------------

* Setup at SS is +54.4 ps for +58.5 ps, on a read of a counter macro (``u_completion.g_bank[3].result_word_q[23]``),
  above the floor of 50 ps.
* The control tree arrives 7.3 ps after the core mean at SS and 8.8 ps after it at FF (+1.0 and +5.9 ps before),
  which narrows the tolerance between the two clock pins (integration notes). Clock skew rose by 1.0 ps and port
  skew by 0.6 ps.

Hold margin
-----------

``make correlate`` on this layout gives the flow's hold against sign-off's on sign-off's 20 worst hold ends at FF:
the flow reads at most 4.6 ps more (``u_csr.write_data_q[31]``) and up to 1.0 ps less, within the 5.4 ps of run 15
that the ECO's margin of 8.5 ps allows for. Sign-off reads +6.8 ps. The margin stays, and is measured again on
each new layout (run 20). On setup the flow reads 4.2 to 6.8 ps below sign-off on the worst logic ends and 0.5 ps
above it on the worst, an SRAM read.

Views
-----

``make views`` wrote the 14 views and ``make views-check`` passed its 7 checks, each bad case failing as it must.
The views' constraint check first counted the tied spare flops as unclocked registers and now skips them::

    abstract: PASS, build/views/rma_engine.lef and the models of SS TT FF agree with the netlist
    sdc check: 189 spare flops unclocked, as they stand until a metal change
    sdc check: PASS, build/views/rma_engine_func.sdc reads cleanly at SS and constrains every endpoint
    scan_shift: PASS, 0 mismatches
    largest difference  0.58 ps over 2 corners
    views check: 7 passed, 0 failed

=============================================  ========================  ========================
View figure                                    Release 1.2 (run 16)      Release 1.3 (run 18)
=============================================  ========================  ========================
LEF and bump map                               as run 16                 equal to release 1.2's
``clk`` mean arrival, SS / TT / FF             287.8 / 211.4 / 168.7     287.6 / 212.2 / 169.8
``ctrl_clk`` mean arrival, SS / TT / FF        289.2 / 216.4 / 174.5     296.1 / 222.0 / 179.3
``clk`` earliest to latest, SS                 202.7 to 301.6            198.2 to 302.9
``clk`` earliest to latest, TT                 154.7 to 222.1            152.4 to 223.9
``clk`` earliest to latest, FF                 128.0 to 179.3            126.6 to 179.8
Liberty against flat timing, largest           0.59                      0.58
=============================================  ========================  ========================

All times are in ps. The input hold times at the pins were not read again for this release.

What went unchecked
-------------------

* The release bars (``--release``) were not applied to release 1.3. The plain bars counted 30 of 30 mutants.
* No plain ``make signoff`` with the record compared ran on this release (see above).
* The spares' own function is not simulated: they are tied, and only the checks of the layout (floorplan check,
  structure, equivalence) read them.
* As before: the DRC deck on a part of the windows (sign-off's draw), empty SRAM abstracts in the GDS,
  typical-only SRAM views, and the load clock gate check on the RTL with one seed.
