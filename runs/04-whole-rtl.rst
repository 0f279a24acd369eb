Whole RTL at placement
======================

This run takes the first whole RTL (commit 3abf1e5, every unit in, ``REQ_QUEUE_DEPTH`` at 8) through the
flow to detailed placement, with the chains stitched, and estimates the IR drop. Timing rests on ideal clocks
and on the typical-only SRAM views with their 10% derate, so every figure is an estimate.

.. image:: 04-whole-rtl.png

Results
-------

==============================  ============================================
Figure                          Value
==============================  ============================================
Synthesized cells               71,397, 21,710 of them registers
Placed cells (without taps)     80,273, with 2,498 port buffers
Core                            160.704 x 233.280 um
Die                             165.024 x 237.600 um (aspect 0.695)
Synthesized area over core      51.8%
Placed area over core           58.4%
Macros                          11, all R0, both rows as planned
Scan                            21,710 flops in 16 chains, 1 lockup latch
Setup WNS, core_clk             +52.9 ps
Setup TNS                       0
Worst ctrl_clk setup slack      +295 ps
Hold WNS (ideal clocks)         +17.9 ps
Placement density overflow      0.100
==============================  ============================================

The register file row runs from 53.8 um to the east edge at 162.9 um, so it reaches about 29 um past the
middle of the die. The floorplan check passes. The early sign-off run passes the placed DEF (SIGNOFF PARTIAL,
lock, placement, exceptions, constrained and sdc) with a configuration that adds to the committed one the two
modes (``func`` from ``constraints/func.sdc`` and ``constraints/rma_engine.sdc``, ``shift`` from
``constraints/shift.sdc``) and a port entry that gives the scan ports up to 0.1 ns in ``func``. Without such an
entry, sign-off refuses any delay on the scan ports in ``func``, and without a delay they are unconstrained.

Worst paths
-----------

The worst core endpoints are the result registers of a counter bank, on the forwarding path of the counter
update: the bank's read data, the forwarding multiplexer and the 40-bit add.

::

    Startpoint: u_completion.g_bank[2].u_counters.u_macro
    Endpoint: u_completion.g_bank[2].result_word_q[39]$_DFF_P_
     239.80  239.80 v u_completion.g_bank[2].u_counters.u_macro/rdata_out[0] (fakeregfile_128x64)
      56.34  296.14 v _096382_/Y (AO222x2_ASAP7_75t_L)
      ...    (full adders and carry logic)
      25.21  875.14 ^ _116468_/Y (XOR2x1_ASAP7_75t_L)
              52.94   slack (MET)

===============================================================  ==========
Endpoint                                                         Slack (ps)
===============================================================  ==========
``u_completion.g_bank[2].result_word_q[39]``                     52.9
``u_completion.g_bank[2].result_word_q[38]``                     54.0
``u_mem_master.queue_count_q[3]``                                55.5
``u_request_path.u_payload_align.c_plan_q[77]``                  63.8
``u_request_path.u_window_check.cause_q[0]``                     64.1
===============================================================  ==========

The read data of the register file takes 240 ps with its derate, and the add behind it 580 ps. The margin of
53 ps must cover the skew between the macro's clock and the result register's after the clock tree, so the
path should stay under watch at the tree stage. Nothing here misses the -50 ps target, so no path is sent back
to the RTL.

IR drop estimate
----------------

===============================  ==========
Figure                           Value
===============================  ==========
Standard-cell power              42.4 mW
Macro power (specification's)    22.0 mW
Worst drop on VDD                1.14%
Worst drop on VSS                0.94%
===============================  ==========

Both worst drops lie in the middle band near x = 37 um, y = 93 um, away from the edges and macros, which the
edge and macro straps of the power grid record cover. The limit is 2.4% at peak power. Not counted yet: the
clock tree's own power, and the workload's activity in place of the flat one.

Not run
-------

Clock tree, routing, hold repair and sign-off timing. The hold figure above has no clock tree behind it.
