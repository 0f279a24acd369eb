Release candidate of the 1.1 GHz grade
======================================

This record covers the whole sign-off of the third grade trial (run 22), commit a2b1f0b, at 909 ps. It met
every floor of the grade but the hold cells, and the hold cell trials (run 24) then changed the tree stage, so
release 2.0 is the layout of run 25. The figures below stand for that candidate only.

.. image:: 23-grade-candidate.png
   :width: 240

The picture shows the candidate by unit, with the spare groups in white.

Record run
----------

A fresh clone of commit a2b1f0b ran ``make signoff SIGNOFF_FLAGS=--record`` with ``build/`` empty. It
synthesized, laid out and merged the block at 909 ps, ran the whole sign-off, which ended ``SIGNOFF PASS`` with
28 checks passed and the figures recorded (``runs/signoff.csv`` of commit 3c59791), the own checks (10 of 10)
and the scan shift simulation (16 chains, 15 of 1,357 flops and one of 1,356, no mismatch), in 69 minutes.

Release run
-----------

A fresh clone of commit a1c04cd, whose layout files are those of a2b1f0b, ran
``make signoff SIGNOFF_FLAGS=--release`` with ``build/`` empty on a machine that had replaced the one of the
record run. It ended ``SIGNOFF PASS`` with 29 checks passed and the record compared (33 of 33), and the own
checks (10 of 10) and the scan shift simulation passed, in 72 minutes, 60 of them in the exception check.
Its report lines::

    PASS  bench        16 of 16 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 679 s
            note: survivor 3 (all): rtl/clock_reset.sv:40: u_clock_reset.enable_get_q stuck at 1
            note: survivor 11 (all): rtl/rma_engine.sv:183: u_clock_reset.wake_completion stuck at 1
            note: survivor 92 (control): rtl/rma_engine.sv:181: 'request_incoming || request_busy' stuck at 1, ...
    PASS  slack        36 of 36 items passed, 690 s
    PASS  electrical   13 of 13 items passed, 676 s
    PASS  power        4 of 4 items passed, 1105 s
    PASS  drc          3 of 3 items passed, 1406 s
    PASS  ir           2 of 2 items passed, 1460 s
    PASS  exceptions   3 of 3 items passed, 3624 s
    PASS  clocks       16 of 16 items passed, 3626 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rma_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 10 passed, 0 failed
    scan_shift: PASS, 0 mismatches

Figures
-------

Figures of the record run, against release 1.4 (runs 20 and 21) and, where the grade scales it, release 1.4
scaled to 909 ps:

=========================================  ==========================  ==============================
Figure                                     Release 1.4 at 1.0 GHz      Candidate at 909 ps
=========================================  ==========================  ==============================
Setup at SS, ``func`` / ``shift``          +53.8 / +943.0 ps           +30.5 / +852.7 ps
Worst setup path                           \-                          ``u_mem_master.read_slot_q`` to
                                                                       ``u_get_return.store_entry_q[11]``
Hold at FF / SS                            +6.8 / +17.0 ps             +6.7 / +16.5 ps
Clock skew, port skew                      not recorded here           34.1 ps, 14.3 ps (limit 45.45)
``ctrl_clk`` mean against core, SS / FF    \-                          +2.6 / +6.2 ps
Mean clock arrival, SS / TT / FF           \-                          294.5 / 217.0 / 173.7 ps
Standard-cell power at the workload        37.17 mW (40.89 scaled)     41.25 mW, leakage 0.02 mW
Breakdown: registers / clock / hold /      22.46 / 6.66 / 0.24 /       22.42 / 6.73 / 0.28 /
logic (release 1.4 scaled)                 11.51 mW                    11.82 mW
Idle share                                 1.7%                        1.6% (0.69 of 42.30 mW)
Own IR at 1.25 x peak, VDD / VSS           2.59% / 1.60%               2.73% / 1.76% (macros 24.2 mW)
Sign-off IR at peak, VDD / VSS             1.63%                       1.73% / 1.38%
Worst bump, VDD / VSS                      not recorded here           B2_0 20.13 mA (1.78 x mean),
                                                                       B1_0 15.41 mA (1.19 x mean)
SLVT / LVT                                 0% / not recorded           0% / 12.1% (8,901 of 73,511)
Cells, synthesized / placed                59,839 / 72,944             60,152 / 73,511
Utilization by the synthesis               51.5% (release 1.3)         52.1%
Hold cells                                 1,348 (release 1.3)         1,569, 85 of them port buffers
Global route                               18 edges over by 19         20 edges over by 20, none short
DRC, router violations                     0, 0                        0, 0
Mutants caught, testbench alone            28 of 30, 19 of 20          28 of 30, 19 of 20
Coverage                                   100% / 99.5%                100% / 99.5%
Spares                                     189 groups, 3,402 cells     189 groups, 3,402 cells,
                                                                       341.7 um2, reach 5.9 um mean,
                                                                       12.1 um at 99%
=========================================  ==========================  ==============================

Views
-----

``make views`` in the record run's clone wrote the LEF and the bump map equal to release 1.4's byte for byte
(MD5 45c5cde1463c89a5802b4dd26d2391de and 08bfcdc110c3a651e8a1dbf61aa7bad5). ``make views-check`` passed 5 of
7 at first: the comparison of the views with the flat layout and its bad-input case failed, because the
layout tool's Tcl has no JSON package and the settings read the core period with it. Commit b5e6784 reads
the period with a regular expression, and both then passed, run alone, with the views within 0.57 ps of
the flat layout.

Metal stage on the candidate
----------------------------

With ``BASE_COMMIT`` set to a2b1f0b, ``make metal`` rebuilt the base to a final DEF equal byte for byte to
the candidate's, found an empty patch, and wrote a final DEF equal to the base's, in 8 minutes.

What went unchecked
-------------------

* The record run's own sign-off report lines were lost with the machine that ran it; the lines above are those
  of the release run, whose figures the record compared.
* The candidate's hold cells missed the floor; run 24 gives the cause and the fix.
