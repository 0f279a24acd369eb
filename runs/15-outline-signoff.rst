Sign-off of the release 1.2 outline
===================================

This record covers two whole sign-off runs of the release 1.2 layout in the work tree. The first, plain
``make signoff`` at commit 1553f0b, failed, and its hold at FF read below the release floor. The second,
``make signoff SIGNOFF_FLAGS=--record`` at commit f1696d7 after the fix below, ended ``SIGNOFF PASS`` in
39 minutes, with the own checks and the scan shift simulation, and wrote its figures to ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 409 s
    PASS  power        4 of 4 items passed, 598 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  clocks       16 of 16 items passed, 2188 s
    SIGNOFF PASS rma_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    idle_power: PASS, idle 1.7% of full load (0.65 of 37.99 mW), limit 15%
    ir_peak: VDD: worst drop 17.80 mV, 2.54% of 0.7 V
    ir_peak: VSS: worst drop 11.20 mV, 1.60% of 0.7 V
    own checks: 8 passed, 0 failed
    scan_shift: PASS, 0 mismatches

First run
---------

The first run passed every check of the layout and failed two of the configuration's own::

    FAIL  goals        10 of 12 items passed, 0 s
            fail die_width_um/min: 158.11 (at least 165)
            fail die_height_um/min: 226.8 (at least 237.5)
    FAIL  record       31 of 33 items passed, 0 s
            fail core_area_um2: 34216, recorded as 37489 (within 750)
            fail die_area_um2: 35860, recorded as 39210 (within 784)

The goals were the outline of release 1.0, which the sign-off configuration held since RTL freeze. They now
hold the new die. The record compared the new outline with release 1.1's, which the second run rewrote.

Its hold at FF was +2.8 ps, under the release floor of 2.9 ps, on the input path from ``m_axi_rdata[21]`` into
the R port register ``u_get_return.port_data_q[21]``. The flow's FF-only timing of the same layout read
+5.8 ps there. On the 20 worst hold ends of sign-off, all of them input paths but one scan input, the flow read
1.5 to 5.4 ps more hold slack than sign-off (``make correlate``), against -0.5 to +1.2 ps on the release 1.0
layout (run 07), which had set the ECO's hold margin of 4.5 ps. On the worst path the capture clock arrived
1.9 ps later in sign-off than in the flow, relative to the reference register of the port budget, and the data
0.8 ps earlier. The two extractions weigh the clock branches differently, and nothing in the layout was wrong.

Both ECO passes now repair hold to 8.5 ps, the floor of 2.9 ps plus the largest gap of 5.4 ps, rounded up
(commit f1696d7). Since only the ends under the margin are repaired (run 14), this took 87 more hold cells.

Second run against release 1.1
------------------------------

==================================  ======================  ======================
Figure                              Release 1.1 (run 12)    Release 1.2 (run 15)
==================================  ======================  ======================
Die                                 165.024 x 237.600 um    158.112 x 226.800 um
Die area                            39,210 um2              35,860 um2
Utilization, synthesized / placed   47.5% / 54.5%           52.1% / 59.6%
Setup at SS, ``func`` / ``shift``   +62.7 / +933.8 ps       +58.5 / +936.0 ps
Hold at FF / SS                     +10.5 / +33.4 ps        +5.6 / +11.3 ps
Clock skew / port skew              29.9 / 8.9 ps           28.7 / 11.4 ps
Standard-cell power                 37.46 mW                37.04 mW
Clock / registers / logic           6.53 / 20.57 /          6.13 / 20.47 /
                                    10.37 mW                10.44 mW
Sign-off IR at peak                 1.24%                   1.76%
Own IR at 1.25 x peak, VDD / VSS    1.49% / 1.53%           2.54% / 1.60%
Idle share                          1.7%                    1.7%
Placed cells / hold cells           69,455 / 2,358          69,037 / 1,252
Routed wire                         610,766 um              616,932 um
==================================  ======================  ======================

With the hold margin at 8.5 ps, the flow read 3.5 ps more hold than sign-off on average over sign-off's 20
worst hold ends (2.6 to 4.2 ps), so the worst end read +5.6 ps at sign-off against the flow's +8.7 ps. The run
16 record, on the release build, gives the causes of the figures that got worse.

What was not checked
--------------------

This run was made in the work tree, not from a clean checkout. The release run is run 16. The first run's
report folder was emptied by the second, so its figures above come from its log and from ``make correlate``.
