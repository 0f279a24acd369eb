First synthesis and placement
=============================

This run takes the RTL of commit 3d59b59 through synthesis, floorplan, scan swap, power grid, placement,
timing repair and detailed placement, and then estimates the static IR drop. In that RTL the completion unit is
still a stub, so the six register files of the tags and counters and their logic are missing, and five of the
eleven macros are placed. Every figure below is therefore a partial one, and the timing figures rest on the
typical-only SRAM views with their 10% derate.

.. image:: 01-first-synthesis.png

Synthesis
---------

Synthesis at the slow corner with ``REQ_QUEUE_DEPTH`` at 16 gave 77,086 cells, 25,132 of them registers, and
19,011 um2 including the macros. The registers fall to the units as below.

========================  =========
Unit                      Registers
========================  =========
``mem_master``            13,497
``payload_align``         5,128
``get_return``            3,484
``rx_parser``             1,413
``csr_core``              822
``window_check``          501
``csr``                   280
``clock_reset``           7
========================  =========

Note that the count is already past the planned 50,000 cells without the completion unit. The request queue
of ``mem_master`` holds 16 entries of about 660 bits, and its flops and the read multiplexer behind them make
up the largest share. The queue depth is the setting that moves the count most, so you should set it from a
synthesis of the whole RTL.

Floorplan and placement
-----------------------

================================  ==============================
Figure                            Value
================================  ==============================
Core                              159.408 x 231.120 um
Die                               163.728 x 235.440 um
Aspect (width over height)        0.695
Synthesized area over core        51.9%
Placed area over core             59%
Scan flops                        25,132 (all swapped)
Setup WNS, core_clk               +79.7 ps
Setup TNS                         0
Hold WNS (ideal clocks)           +22.2 ps
================================  ==============================

The worst core endpoints after detailed placement are these::

    u_csr_core.check_count_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  928.23  848.57   79.66 (MET)
    u_get_return.offer_id_q[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  927.44  842.83   84.61 (MET)

Timing is with ideal clocks, so it holds no skew or clock tree latency, and the hold figure means little before
the tree is built. The global placer ended at a density overflow of 0.100.

IR drop estimate
----------------

The estimate reads the typical corner, sets every input to switch on half of the cycles, holds every clock gate
open, and adds the macro powers as the specification counts them. The bumps are the only sources.

===============================  ==========
Figure                           Value
===============================  ==========
Standard-cell power              21.8 mW
Macro power (4 x 3.0, 1 x 1.0)   13.0 mW
Worst drop on VDD                1.32%
Worst drop on VSS                2.02%
===============================  ==========

The worst VSS drop lies at the input buffers of the east edge, where the rails run furthest to a strap. Note
that the power is about half of the planned peak, since the completion unit and the clock tree are missing, and
that the drop grows in proportion. The same estimate must be taken again on the whole RTL, against the
specification's 2.4% at peak power.
