Sign-off pass on the routed layout
==================================

This run is the whole sign-off of the routed layout of run 05, in both modes, after the three configuration and
testbench fixes that run 05 called for and with the macro views that the flow writes. The layout itself did not
change: ``final.def`` and ``final.gds`` are those of run 05, from the RTL frozen at commit 3abf1e5. The run ended
``SIGNOFF PASS`` after 48 minutes, and its figures were written to ``runs/signoff.csv`` with ``--record``.

.. image:: 05-routed-layout.png

Causes and fixes
----------------

Run 05 failed on four checks. None of them called for a change of the RTL or the layout.

==============  ===========================================================  ===============================================
Check           Cause                                                        Fix
==============  ===========================================================  ===============================================
``gatesim``     The testbench took reply beats in the first two cycles,      The reply sink judges beats only once reset has
                before the reset had reached the netlist's random state      been low for four cycles
``structure``   Bit 0 of BRESP and RRESP is unread, because an error is      Listed under ``[[allow]]`` with that reason
                any response with bit 1 set
``crossings``   The two reset pins had no ``[[crossing]]`` entry             Entries with the ``reset`` scheme, in ``func``
``ir``          Sign-off read the kit's macro Liberty, whose placeholder     ``[[macro]]`` entries name the flow's copies
                internal power came on top of the specification's figures    without internal power, timing unchanged
==============  ===========================================================  ===============================================

::

    run 05:  FAIL  ir    fail drop/VDD: 3.5206 % (at most 2.4), 24.6 mV at u_completion.g_tag_table[1].u_tags.u_macro
    run 06:  PASS  ir    2 of 2 items passed, 1109 s
    run 06:  SIGNOFF PASS rma_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

===============================  ==============  ==============
Figure                           Run 05          Run 06
===============================  ==============  ==============
Verdict                          FAIL            PASS
Setup slack, worst mode, SS      +100.6 ps       +100.6 ps
Hold slack, FF                   +10.4 ps        +10.4 ps
Clock skew                       22.2 ps         22.2 ps
Port skew                        8.8 ps          8.8 ps
Power at the workload            128.7 mW        78.8 mW
Macro power                      71.9 mW         22.0 mW
IR drop                          3.52%           1.17% (8.2 mV)
Mutants caught, all / control    28 / 19         28 / 19
Router violations                0               0
===============================  ==============  ==============

Not checked
-----------

The macro views are typical only, so every path and power figure that touches an SRAM is an estimate. The DRC
deck ran on 82 of the 408 windows of the die. Antenna rules do not exist for the kit, and the check is not
applicable. The three surviving mutants are the root clock-gate enables stuck open, which no port can show. The
own checks and the scan shift simulation are those of run 05, on the same layout (``make own-checks`` and
``make scan-sim``, all passed).
