Release 1.2
===========

This is the release run of release 1.2. A fresh clone of commit 4b54517, with ``build/`` empty, ran
``make signoff``: every stage from synthesis to GDS, the whole sign-off run with the record compared, the own
checks and the scan shift simulation. It ended ``SIGNOFF PASS`` in 47.5 minutes of wall time, with other builds
sharing the machine. The layout is the one of run 15, to the byte of ``final.def``.

``make views`` ran in the same clone while the sign-off run was still going. Its IR report found no workload
activity of this layout, since the idle power check had not yet run, and fell back to an estimate of 145.44 mW of
cells: it failed at 3.31% on VDD and 3.01% on VSS. That report is a hand-off view and must read the workload, so
commit 324a48f makes the views run the idle check first and pass its activity, and fail without it. The clone was
brought to that commit, which changes only the views' make rules, and ``make views`` and ``make views-check`` ran
again on the same layout. A second ``make signoff`` with ``--record`` then ran on the same build and ended
``SIGNOFF PASS`` (28 passed, the record check not applicable since the run writes it) in 45 minutes, with the
own checks 8 of 8 and the scan shift simulation passing again. It wrote the same figures to ``runs/signoff.csv``
as run 15 had, so the file is unchanged. Last, ``signoff run signoff/rma_engine.toml --release`` with a folder
of its own, on the same build, applied the release bars and ended ``SIGNOFF PASS`` (29 passed, the record
compared 33 of 33, mutants 2 of 2 items with the testbench alone) in 35 minutes.

::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  placement    4 of 4 items passed, 379 s
    PASS  slack        36 of 36 items passed, 549 s
    PASS  lvs          7 of 7 items passed, 611 s
    PASS  power        4 of 4 items passed, 736 s
    PASS  drc          3 of 3 items passed, 893 s
    PASS  routing      6 of 6 items passed, 963 s
    PASS  ir           2 of 2 items passed, 1003 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rma_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 passed, 0 failed
    scan_shift: PASS, 0 mismatches

.. image:: 16-release-1.2.png

Against release 1.1
-------------------

==================================  ======================  ======================
Figure                              Release 1.1 (run 12)    Release 1.2 (run 16)
==================================  ======================  ======================
Die                                 165.024 x 237.600 um    158.112 x 226.800 um
Core                                160.704 x 233.280 um    153.792 x 222.480 um
Die area                            39,210 um2              35,860 um2
Utilization, synthesized / placed   47.5% / 54.5%           52.1% / 59.6%
Middle band                         115.7 um                104.9 um
Bumps, VDD / VSS                    10 / 10                 8 / 7
Cells, synthesized / placed         59,666 / 69,455         59,666 / 69,037
Hold cells                          2,358                   1,252
Clock buffers                       1,071                   993
Routed wire                         610,766 um              616,932 um
Scan wire between flops             44,520 um               42,963 um
Standard-cell power                 37.46 mW                37.04 mW
Registers                           20.57 mW                20.47 mW
Clock tree and gates                6.54 mW                 6.14 mW
Hold cells                          0.43 mW                 0.24 mW
Logic and repair buffers            9.94 mW                 10.19 mW
SRAM power                          22.03 mW                22.03 mW
Setup at SS, ``func`` / ``shift``   +62.7 / +933.8 ps       +58.5 / +936.0 ps
Hold at FF / SS                     +10.5 / +33.4 ps        +5.6 / +11.3 ps
Clock skew / port skew              29.9 / 8.9 ps           28.7 / 11.4 ps
``ctrl_clk`` against core, SS / FF  -0.3 / +2.5 ps          +1.0 / +5.9 ps
Sign-off IR at peak                 1.24%                   1.76%
Own IR at 1.25 x peak, VDD / VSS    1.49% / 1.53%           2.54% / 1.60%
Idle share                          1.7% (0.64 of 38.43)    1.7% (0.65 of 37.99)
Mutants, testbench alone            28 of 30 / 19 of 20     28 of 30 / 19 of 20
==================================  ======================  ======================

The power by class comes from ``make power-breakdown`` on the sign-off run (runs 11 and 15).

Every floor of the release holds: die area within the locked goal, synthesized utilization 52.1% (51 to
53%), setup +58.5 ps (at least +50), hold at FF +5.6 ps (at least +2.9), no global-route overflow and no DRC,
1,252 hold cells (at most 2,358, and under the 1,298 that release 1.1 missed), 37.04 mW of standard cells (at
most 37.46), own IR 2.54% (at most 3%), sign-off IR 1.76% (at most 2.4%), idle 1.7% (at most 15%), 1,000
headers and beats and 999 random counters per 1,000 cycles, fence release in 7 cycles, and 16 chains of 1,356
or 1,357 flops through the shift simulation.

Figures that got worse
----------------------

* The static drop. The narrower die holds 3 columns of bumps with every pad on the die, so each rail is fed
  from 8 or 7 bumps for 10 (design review F1). The worst VDD point lies at (52.3, 27.8) um, beside the
  west end of the register-file row, 27 and 45 um from its two nearest VDD bumps (``B0_0`` and ``B1_1``). The own check reads 2.54% against 3%.
* Hold. Release 1.1's ECO padded ends that already met its margin, which left +10.5 ps at FF. The ECO now
  repairs only the ends under its margin of 8.5 ps, and sign-off reads +5.6 ps on an input path of the request
  port, 3.5 ps below the flow on average (run 15). Hold at SS fell for the same reason.
* Port skew. The worst port register is an entry of ``payload_align``'s beat queue, on its own gated branch,
  clocked 11.4 ps after the mean at SS, within the limit of 50 ps.
* The control tree's arrival. It sits 1.0 ps after the core mean at SS and 5.9 ps after it at FF, so the pin
  tolerance of ``ctrl_clk`` narrows (integration notes).
* Wire. The routed wire grew by 1%, because the placement is denser and the north-west and south-west corners,
  empty before, now hold ``get_return`` cells whose data crosses the die. Logic and repair buffers drew
  0.25 mW more. Standard-cell power still fell by 0.42 mW, most of it in the clock tree (78 fewer buffers) and
  in the hold cells.

Views
-----

``make views`` at commit 324a48f wrote the 14 views, and ``make views-check`` passed its 7 checks, each bad case
failing as it must::

    abstract: PASS, build/views/rma_engine.lef and the models of SS TT FF agree with the netlist
    sdc check: PASS, build/views/rma_engine_func.sdc reads cleanly at SS and constrains every endpoint
    sdc check: PASS, build/views/rma_engine_shift.sdc reads cleanly at FF and constrains every endpoint
    scan_shift: PASS, 0 mismatches
    largest difference  0.59 ps over 2 corners
    ir_peak: VDD: worst drop 17.80 mV, 2.54% of 0.7 V
    ir_peak: VSS: worst drop 11.20 mV, 1.60% of 0.7 V
    views check: 7 passed, 0 failed

=============================================  ========================  ========================
View figure                                    Release 1.1 (run 12)      Release 1.2 (run 16)
=============================================  ========================  ========================
``clk`` mean arrival, SS / TT / FF             284.3 / 209.9 / 168.2     287.8 / 211.4 / 168.7
``ctrl_clk`` mean arrival, SS / TT / FF        285.2 / 213.2 / 171.4     289.2 / 216.4 / 174.5
``clk`` earliest to latest at SS               203.7 to 292.9            202.7 to 301.6
Input hold at the pin, SS / FF (worst ports)   173 to 232 / 120 to 139   203 to 249 / 132 to 145
Liberty against flat timing, largest           0.68                      0.59
IR of the views, VDD / VSS                     1.49% / 1.53%             2.54% / 1.60%
=============================================  ========================  ========================

All times are in ps. The SDC of both modes was compared with release 1.1's, built again from a fresh clone of
commit 0e37145 (``make gds`` and the two SDC targets): after the header, the files differ only in the name of
the reference register (``u_mem_master.g_slot[0].data_q[510]`` for ``u_get_return.port_data_q[431]`` on
``clk``, ``u_csr.descriptor_word_q[0][10]`` for ``u_csr.descriptor_word_q[1][12]`` on ``ctrl_clk``).
The release 1.1 clone's arrivals equal those that the release 1.1 views gave.

What was not checked
--------------------

* The worst bump current is not measured (design review F2), and the IR figures rest on the SRAMs' fixed power.
* The DRC deck ran on 74 of the die's 368 windows, as sign-off draws them, and 96,417 markers in 12 rules
  that stock blocks break too are not judged. The GDS holds the SRAMs as empty abstracts.
* The IR limit is judged at the workload's peak. On a vectorless estimate of activity (145 mW of cells) the
  views' report read 3.31% on VDD before it was made to read the workload (see above).
* The views were read back in the same clone, not at a top level. Flat timing across a hierarchy was not run.
* The hold margin of 8.5 ps comes from the correlation on this layout. Another layout may read a different
  difference between the flow's extraction and sign-off's.
* The load clock gate check (``make load-gates``) is not part of ``make signoff``. It runs in CI on the RTL,
  which is unchanged since release 1.1.
