Release 2.0
===========

This is the release run of release 2.0, the 1.1 GHz grade of release 1.4: the same RTL, register map, pins,
outline and bump map, laid out again at 909 ps with each functional input padded once at the tree stage (run
24). A fresh clone of commit 791d11d ran ``make signoff SIGNOFF_FLAGS=--record`` with ``build/`` empty. It
synthesized, laid out and merged the block, ran the whole sign-off, which ended ``SIGNOFF PASS`` with 28 checks
passed and 31 figures recorded (commit 707ef7a), then the own checks (10 of 10) and the scan shift simulation
(no mismatch), in 67 minutes, 56 of them in the sign-off command. Its final DEF equals that of the second hold cell trial
byte for byte.

A fresh clone of commit 707ef7a, which adds the record to the layout commit, then ran
``make signoff SIGNOFF_FLAGS=--release`` with ``build/`` empty. It built the same final DEF, byte for byte, and
ended ``SIGNOFF PASS`` with 29 checks passed and the record compared (33 of 33), the own checks 10 of 10 and
the scan shift simulation passing, in 71 minutes, 60 of them in the exception check. At the release bars the
testbench alone caught 28 of 30 mutants and 19 of 20 control mutants::

    PASS  bench        16 of 16 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 1020 s
            note: survivor 3 (all): rtl/clock_reset.sv:40: u_clock_reset.enable_get_q stuck at 1
            note: survivor 11 (all): rtl/rma_engine.sv:183: u_clock_reset.wake_completion stuck at 1
            note: survivor 92 (control): rtl/rma_engine.sv:181: 'request_incoming || request_busy' stuck at 1, ...
    PASS  electrical   13 of 13 items passed, 1049 s
    PASS  slack        36 of 36 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1444 s
    PASS  ir           2 of 2 items passed, 1507 s
    PASS  exceptions   3 of 3 items passed, 3603 s
    PASS  clocks       16 of 16 items passed, 3605 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rma_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 10 passed, 0 failed
    scan_shift: PASS, 0 mismatches

.. image:: 25-release-2.0.png
   :width: 240

The picture shows the release layout by unit, with the spare groups in white. The units stand where they stood
in release 1.4.

Before and after
----------------

Release 1.4 at 1.0 GHz (runs 20 and 21) against release 2.0 at 909 ps (the record run), with release 1.4 scaled
by the clock where the grade scales a figure:

=========================================  ==========================  ==============================
Figure                                     Release 1.4                 Release 2.0
=========================================  ==========================  ==============================
Core clock, control clock                  1,000 ps, 2,000 ps          909 ps, 1,818 ps
Setup at SS, ``func`` / ``shift``          +53.8 / +943.0 ps           +28.2 / +852.7 ps
Worst setup path at SS                     ``write_error_q`` to        ``u_mem_master.read_slot_q`` to
                                           ``host_count_q[31]``        ``u_get_return.store_entry_q[11]``
Hold at FF / SS                            +6.8 / +17.0 ps             +5.2 / +15.9 ps, on
                                                                       ``m_axi_rdata[136]``
Clock skew / port skew                     29.7 / 12.0 ps              34.0 / 13.1 ps (limit 45.45)
Mean clock arrival of ``clk``, SS / TT /   287.6 / 212.2 / 169.8 ps    294.5 / 217.0 / 173.6 ps
FF
``ctrl_clk`` against ``clk``, SS / FF      +8.5 / +9.5 ps              +1.1 / +5.3 ps
Clock slew at TT                           not recorded here           31.7 ps (limit 60)
Standard-cell power at the workload        37.17 mW (40.89 scaled)     41.22 mW (limit 42.9), leakage
                                                                       0.02 mW
Registers / clock / hold / logic           22.46 / 6.66 / 0.24 /       22.43 / 6.73 / 0.25 / 11.82 mW
(release 1.4 scaled to 909 ps)             11.51 mW
Power with the SRAMs at 1.0 GHz figures    59.19 mW                    63.25 mW
Idle share                                 1.7%                        1.6% (0.69 of 42.27 mW)
Own IR at 1.25 x peak, VDD / VSS           2.59% / 1.60%               2.73% / 1.76%, macros at 24.2 mW
Sign-off IR at peak, VDD / VSS             1.63%                       1.72% / 1.38%
Worst bump, VDD                            not recorded here           B2_0 20.10 mA, 1.78 x the mean
                                                                       of 11.30 mA
Worst bump, VSS                            not recorded here           B1_0 15.39 mA, 1.19 x the mean
                                                                       of 12.91 mA
SLVT / LVT                                 0% / not recorded           0% / 12.6% (9,245 of 73,315)
Cells, synthesized / placed                59,839 / 72,944             60,152 / 73,315
Utilization by the synthesis               51.5% (release 1.3)         52.1%
Hold cells                                 1,348 (release 1.3)         1,286 (floor 1,298)
Routed wire                                624,128 um                  631,493 um
Global route, over adjusted capacity       18 edges by 19 tracks       23 edges by 23 tracks, none
                                                                       short; 15 by 15 after repair
DRC, router violations                     0, 0                        0, 0
Spares                                     189 groups, 3,402 cells,    189 groups, 3,402 cells,
                                           341.7 um2                   341.7 um2, reach 5.9 um mean,
                                                                       12.0 um at 99%
Bench: headers, beats, random counters     1,000, 1,000, 999           1,000, 1,000, 999 at 909 ps
per 1,000 cycles; fence release            7 cycles                    7 cycles
=========================================  ==========================  ==============================

Setup fell by 25.6 ps at sign-off with the 91 ps shorter cycle, on the issue stage of the memory master into
the get context store, as in the candidate (+30.5 ps, run 23). Hold at FF fell from +6.7 ps in the candidate to
+5.2 ps: the worst end is now an ``m_axi_rdata`` input behind one of the new input pads. ``make correlate``
reads it at 9.0 ps in the flow, 3.8 ps over sign-off, and the flow reads sign-off's 20 worst hold ends 1.9 to
3.8 ps higher, within the 5.4 ps that the routed hold ECO's margin of 8.5 ps allows for (``flow/eco_hold.tcl``).
Setup at SS reads 0.6 to 16.2 ps lower in the flow on sign-off's 20 worst ends::

    check  corner  worst so worst flow mean diff     min     max
    setup  SS          28.2       25.5      -9.1   -16.2    -0.6
    hold   FF           5.2        8.6      +2.8    +1.9    +3.8

The standard-cell power is 0.33 mW over release 1.4 scaled,
0.31 mW of it in logic and repair buffers, which the repairs at 909 ps upsized and swapped to LVT.

IR and bumps
------------

The own check at 1.25 times peak counts the cells at the workload's 42.27 mW and the SRAMs at the clock-scaled
24.2 mW. Its worst drop on VDD is 19.10 mV (2.73%), in the register-file row, as in release 1.4, and on VSS
12.30 mV (1.76%). Sign-off's drop at peak, with the SRAMs at the specification's 1.0 GHz figures, is 12.0 mV
(1.72%) on VDD at the clock buffer of the get context macro and 9.7 mV (1.38%) on VSS at that of a tag macro.
No grid change was needed. ``make bump-currents`` on the sign-off run::

    VDD: 8 bumps, 90.36 mA in all, mean 11.30 mA, worst B2_0 20.10 mA (1.78 x the mean)
    VSS: 7 bumps, 90.36 mA in all, mean 12.91 mA, worst B1_0 15.39 mA (1.19 x the mean)

Hold cells
----------

``make hold-cells`` on the final DEF::

    hold cells: 1286 in build/flow/final.def
    hold cells: 3 of them are port buffers
    hold cells: 1250 chains

The 771 input pads of the tree stage are among them (run 24 gives the chains).

Views
-----

``make views`` in the record run's clone wrote the 14 views of this layout, with the SDC of each mode at 909 and
1,818 ps, and ``make views-check`` passed its 7 checks, each bad case failing as it must. The LEF and the bump
map equal release 1.4's byte for byte (MD5 45c5cde1463c89a5802b4dd26d2391de and
08bfcdc110c3a651e8a1dbf61aa7bad5)::

    abstract: PASS, build/views/rma_engine.lef and the models of SS TT FF agree with the netlist
    sdc check: PASS, build/views/rma_engine_func.sdc reads cleanly at FF and constrains every endpoint
    scan_shift: PASS, 0 mismatches
    compare: the bad case failed as it must
    largest difference  0.56 ps over 2 corners
    views check: 7 passed, 0 failed

The power breakdown (``make power-breakdown``) in the same clone::

    class                           cells       mW
    registers                       21712    22.43
    clock gates                        32     0.05
    clock tree                        989     6.68
    hold cells                       1283     0.25
    logic and repair buffers        45285    11.82
    spares                           3024     0.00

It counts 1,283 hold cells, three fewer than ``make hold-cells``, which also counts the three port buffers that
hold repair resized into delay cells; the breakdown classes them as port buffers under logic.

Metal stage on release 2.0
--------------------------

With ``BASE_COMMIT`` set to 791d11d in a clone of this checkout, ``make metal`` built the base to a final DEF
equal byte for byte to this run's, found an empty patch (24,747 compare points, none differing), used no spare,
moved no revision bit, routed no net again and wrote a final DEF equal to the base's, in 473 seconds::

    eco_patch: [  26.9 s] patch cells: none
    eco_patch: [  34.9 s] check: 24747 compare points, 0 differ, 0 missing: pass
    metal: 0 spares used, 0 revision bits moved, 0 nets routed again
    metal: setup_ps 25.5 tns_ps 0.0 hold_ps 8.6 slew 0 capacitance 0 fanout 0 cells 73315 buffers 6614 area_um2 13031

What went unchecked
-------------------

* The SRAM figures rest on typical-only views, so timing and power through a macro are estimates.
* The worst bumps and the clock slew of release 1.4 were not recorded, so those rows have no comparison.
* The hold at FF of +5.2 ps is 2.3 ps above the floor. Why sign-off reads the padded input ends 2 to 4 ps
  lower than the flow was not traced further than ``make correlate``'s parasitics (the flow's capacitance is
  14% over sign-off's on average).
