Payload_align register power, release 1.0 against 1.1
======================================================

The power breakdown of release 1.1 (run 11) showed the registers of ``payload_align`` drawing 0.47 mW more than
in release 1.0 (run 08) on the same workload, though the unit's RTL did not change. This record gives the cause.
It reads the two sign-off runs' per-instance power tables, activity and layouts, and the stage DEFs and logs of
both flows. No layout was built for it. The rise is load moved from repair buffers onto the flops' outputs, not a loss: with
the buffers on their outputs counted, the unit's flops fell from 9.709 to 9.396 mW.

The 5,190 scan flops of payload_align (SDFH cells under ``u_request_path.u_payload_align``) draw 9.232 mW in the
release 1.1 sign-off and 8.762 mW in the release 1.0 sign-off, at the typical corner over the same workload window.
All 5,190 flops match by instance name between the two runs. The rise of 470.5 uW is switching power on the QN
outputs (+460.8 uW) and internal power (+9.7 uW), and leakage is unchanged. The activity annotated on CLK, D and QN
is the same in both runs for every flop. Only the SI activity differs, on 4,433 flops, because the chains were
stitched again, and SE does not toggle in the workload. The change per flop has a median of +0.02 uW and runs from
-1.20 to +1.51 uW. In all, 348 flops rose by more than 0.5 uW and 39 fell by more than 0.5 uW, and the 500 largest
rises add up to 402 uW.

=========================================  ======================  ======================
Figure (payload_align flops)               Release 1.0             Release 1.1
=========================================  ======================  ======================
Internal power                             7.409 mW                7.419 mW
Switching power                            1.352 mW                1.812 mW
Leakage power                              0.0015 mW               0.0015 mW
Total                                      8.762 mW                9.232 mW
Flops, SDFHx1 / x2 / x3                    5,168 / 18 / 4          5,172 / 17 / 1
Flops with a buffer on QN                  502                     147
Power of those buffers                     0.947 mW                0.164 mW
QN fanout, mean                            3.04                    3.80
QN load, mean                              2.82 fF                 3.76 fF
Scan link, mean                            1.43 um                 1.62 um
Clock leaves that drive the flops          280                     204
Sinks per leaf, mean and max               19.2 and 24             26.5 and 32
Routed leaf wire, mean                     21.3 um                 28.3 um
CLK slew at the flops, mean                26.3 ps                 22.7 ps
=========================================  ======================  ======================

Most of the rise is load moved from repair buffers onto the flops. In release 1.0, 502 of the flops drove a repair
buffer (``rebuffer*``, mostly BUFx2 and BUFx3) that carried their functional fanout. In release 1.1 only 131 do,
and 16 more drive a hold cell. The 394 flops that lost their buffer (332 in ``e_beat_q`` and 26 in
``take_current_q``) now drive the fanout directly. Their QN load rose from 2.46 to 10.35 fF on average (2.3 to 12.5
pins, and 6.1 to 20.5 um of routed QN wire), which at about 0.5 toggles per ns adds 340.5 uW of switching power.
For example, ``e_beat_q[397]`` drove only ``rebuffer12208`` in release 1.0 (0.56 fF) and drives 15 pins over 25.5
um of wire in release 1.1 (12.63 fF), which adds 1.50 uW. The buffers that these 394 flops lost drew 758 uW, which
the breakdown books under logic and repair buffers. Counted together with the buffers on their outputs, the 5,190
flops fall from 9.709 to 9.396 mW, so the register figure alone shows a move of power between classes and not a
loss.

The split was made in the timing-driven global placement. After ``4_gplace``, 484 of the flops had a repair buffer
on QN in release 1.0 and 114 in release 1.1, and the later stages changed these counts by less than 40. The
placement's repair grew the cell area by 4.29% in release 1.0 and by 3.48% in release 1.1.

The second cause is longer functional wiring with the same fanout. On the 4,649 flops without a repair buffer in
either run, the number of functional loads is unchanged (2.11 and 2.12 per flop), but the QN wire grew from 0.65 to
0.88 fF (4.5 to 5.8 um routed). The part that does not serve the scan link adds 117.6 uW. Of this, 88 uW is in
``d_data_q``. Its farthest functional load moved from 7.6 to 16.1 um on average and its QN wire grew from 1.21 to
2.64 fF, as the placement of the unit changed (the centre of ``d_data_q`` moved from (15.9, 164.4) to (19.3, 115.0)
um).

The re-stitch by clock leaf made the scan links from these flops slightly longer. The mean distance from a flop to
the next SI rose from 1.43 to 1.62 um, and the links longer than 10 um rose from 13 to 58 (longer than 20 um, from
3 to 12). The wire and pin that serve only the scan link, taken from the extracted RC tree of each QN net, rose
from 0.647 to 0.749 fF per flop, which adds 34.5 uW.

The larger clock leaves raised the clock tree's own power but barely changed the flops. The switching power of a
leaf net, the flops' CLK pins included, is charged to the leaf buffer, and the flops keep only the internal power
at their CLK pins. The leaves of release 1.1 carry more sinks over more wire, as the table shows, but they are
driven by BUFx6f, BUFx8 and BUFx12f in place of mostly BUFx4, so the CLK slew at the flops fell from 26.3 to 22.7
ps on average. The mean power of these leaf buffers rose from 6.73 to 9.95 uW. In the SDFH power tables the energy
per clock edge falls slightly as the slew rises between 20 and 40 ps, so the faster edges cost a little more. A
least-squares fit over the flops gives -0.46 nW per ps of CLK slew and 0.67 nW per fF of QN load, that is +8.6 uW
from the slew and +3.3 uW from the heavier outputs. The remaining -2.2 uW of internal power is not explained by
these two. It includes the 16 flops whose master changed (mostly threshold flavor, -0.2 uW net) and the changed SI
activity.

=====================================================  =======  ===========  =======
Cause                                                   Flops    Change       Share
=====================================================  =======  ===========  =======
QN fanout no longer behind a repair buffer              394      +340.5 uW    72.4%
Buffer on QN kept or added in release 1.1               147      -31.9 uW     -6.8%
Longer functional QN wire with the same fanout          4,649    +117.6 uW    25.0%
Wire and SI pin of the scan link alone                  5,190    +34.5 uW     7.3%
Internal power (slew +8.6, load +3.3, rest -2.2 uW)     5,190    +9.7 uW      2.1%
Leakage                                                 5,190    -0.0 uW      0.0%
Total                                                   5,190    +470.5 uW    100%
=====================================================  =======  ===========  =======

The rows add up to the difference within rounding, because the switching power of every flop equals half of C times
V squared times the QN toggle rate, with C the QN net capacitance and V = 0.7 V, to one part in a million. The
split between the scan and functional rows counts wire shared by both as functional. In release 1.0, 45 flops had
their scan link behind the repair buffer, so that link counts as functional there. Only the -2.2 uW remainder of
internal power is left unexplained.

Lines from the sign-off instance tables (release 1.0, then 1.1, in W: internal, switching, leakage, total) and the two power breakdowns (registers, clock gates, clock tree, hold, logic, total, in mW):

::

    u_request_path.u_payload_align.e_beat_q[397]$_DFFE_PP_  SDFHx1_ASAP7_75t_R  1.789933662621479e-6  6.89723549385235e-8  2.7153918003008926e-10  1.8591774733067723e-6
    u_request_path.u_payload_align.e_beat_q[397]$_DFFE_PP_  SDFHx1_ASAP7_75t_R  1.801045755200903e-6  1.5667528714402579e-6  2.713084201744209e-10  3.3680698834359646e-6
    payload_align             8.76          0.01          2.03          0.07          4.67     15.54
    payload_align             9.23          0.01          2.16          0.01          3.50     14.90

What was run
------------

The power tables (``power/instances.tsv``), activity, netlists, DEFs and typical-corner SPEF of the sign-off runs
of runs 08 and 11 were read as they are, with the stage DEFs from ``4_gplace`` to ``10_eco`` and the ``4_gplace``
and ``5_repair`` logs of both flows. One OpenROAD session per run, reading the same libraries, database, SPEF,
port constraints and activity as sign-off's power step, reproduced every flop's sign-off power to within
5e-13 W and reported the CLK, D and SI slews, the QN net capacitance and loads, and each leaf buffer. The
comparisons were made with scratch scripts that are not kept in the repository, so this record is not
reproduced by ``make``.

The paths that led the placement to buffer fewer of these outputs in release 1.1 were not traced, and no layout
was rebuilt or timed again to confirm the split. Routed lengths are summed from the DEF wire paths without vias.
The split of the internal power is a fit and not a calculation per timing arc.
