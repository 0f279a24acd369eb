Power breakdown of release 1.0
==============================

This record breaks down the standard-cell power of the release 1.0 layout (run 08, commit 28ada09) at the
sustained workload, before any change for release 1.1. It reads the sign-off run's power table
(``power/instances.tsv``, typical corner) and switching activity over the workload window (1,080 to
4,080 ns, 3,000 core cycles), the connections of the routed database, and a register dump of the RTL over
the same window. ``make power-breakdown SIGNOFF_RUN=<run folder>`` reproduces it. The sums match the run's
figures: 55.26 mW of standard cells and 22.03 mW of SRAM.

By class
--------

===========================  ======  =========
Class                        Cells   Power (mW)
===========================  ======  =========
Registers (SDFH)             21,711  29.56
Clock gates                  11      0.03
Clock tree buffers           1,113   10.06
Hold cells                   2,597   0.30
Logic and repair buffers     56,628  15.31
===========================  ======  =========

Of the registers' 29.56 mW, 27.1 mW is internal power, nearly all of it at the clock pin, so a register pays
about 1.3 uW for every cycle in which it is clocked, whether or not its value changes.

By unit
-------

Logic, clock and hold cells are shared out among the units whose registers or SRAMs they reach, and cells
that reach an output port are counted under ports.

=============  =========  ==========  ====  =====  =====
Unit           Registers  Clock tree  Hold  Logic  Total
=============  =========  ==========  ====  =====  =====
mem_master     11.53      3.95        0.03  7.05   22.56
payload_align  8.76       2.03        0.07  4.67   15.54
get_return     4.41       1.72        0.01  0.76   6.89
completion     2.29       1.10        0.01  0.65   4.05
rx_parser      1.48       0.46        0.17  0.36   2.48
window_check   0.80       0.52        0.01  0.44   1.77
ports          0.00       0.00        0.00  1.34   1.34
csr            0.17       0.11        0.00  0.00   0.29
csr_core       0.12       0.09        0.00  0.03   0.24
clock_reset    0.01       0.07        0.00  0.00   0.08
=============  =========  ==========  ====  =====  =====

Registers that hold under a running clock
-----------------------------------------

The table lists every register group of 32 flops or more that is clocked in more than half of the cycles
while its value holds. Clocked is the share of cycles with a clock edge at the flops (from the sign-off
activity), and changed is the share of cycles in which any bit of the group took a new value (from the
register dump). Changed is the lower bound of the load duty, and equals it where the group loads only new
data. Power is that of the group's flops alone.

=============================================  =====  =======  =======  ==========
Register group                                 Flops  Clocked  Changed  Power (mW)
=============================================  =====  =======  =======  ==========
``mem_master`` ``queue_q[0]`` to ``[7]``       5,272  1.000    0.125    6.46
``mem_master`` ``slot_q[0]``, ``[1]``          1,452  1.000    0.500    2.24
``get_return`` ``u_reply.out_data_q``          630    1.000    0.231    0.92
``get_return`` ``u_reply.skid_data_q``         630    1.000    0.125    0.77
``get_return`` ``build_data_q``                512    1.000    0.125    0.65
``get_return`` ``read_data_q``                 512    1.000    0.125    0.62
``get_return`` ``port_data_q``                 512    1.000    0.125    0.62
``mem_master`` ``u_read.skid_data_q``          78     1.000    0.125    0.10
``payload_align`` ``take_current_q``           64     1.000    0.250    0.11
``payload_align`` ``d_keep_q``                 64     1.000    0.250    0.10
``payload_align`` ``prev_keep_q``              64     1.000    0.250    0.09
``payload_align`` ``take_previous_q``          64     1.000    0.000    0.08
``get_return`` ``store_entry_q``               64     1.000    0.125    0.08
``get_return`` ``build_entry_q``               64     1.000    0.125    0.08
``get_return`` ``free_q``                      64     1.000    0.237    0.08
``get_return`` ``fail_reply_q``                54     1.000    0.000    0.07
``csr`` ``descriptor_word_q[0]`` to ``[3]``    128    1.000    0.000    0.08
``csr`` ``rdata_q``, ``write_data_q``          64     1.000    0.004    0.04
=============================================  =====  =======  =======  ==========

The ``csr`` registers run on ``ctrl_clk``, where clocked counts control cycles. The two entries of each
``pair_queue`` (``rx_parser`` port, ``payload_align`` beat queue) are already gated and are clocked in half of
the cycles, once per beat that they store. The wide pipeline registers of ``payload_align`` (``e_beat_q``,
``b_slot_q``, ``c_slot_q``, ``d_data_q``, ``prev_data_q``) and ``mem_master`` ``u_write`` change in every
cycle of the workload, and the ``completion`` registers ``nonzero_q`` and ``free_q`` in 96 to 98% of them,
so gates would save nothing there at full load.

The request queue of ``mem_master`` is the largest item: each of its 8 entries of 659 bits is clocked in
every cycle and takes a new value in one cycle of eight, and it pays 6.5 mW for its flops plus most of the
unit's 7.1 mW of logic, which is largely the hold multiplexer in front of each flop.

What this leaves unchecked
--------------------------

The register dump is an RTL simulation of the same workload run in the simulator, not in the one that
sign-off uses, so its cycles may differ in detail from those of the activity. The load duty itself, the share
of cycles in which a group's load condition holds, is not measured here. It becomes measurable where a clock
gate carries that condition on its enable pin.
