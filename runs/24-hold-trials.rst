Hold cell trials at 909 ps
==========================

The release candidate of the grade (run 23, commit a2b1f0b) met every floor of the grade but the hold cells:
1,569 against at most 1,298. This record covers the measurements that found the cause and the two trials of
the fix. Each trial ran the tree stage and the rest of the flow at 8 threads from the detailed placement of the
release candidate, rebuilt to the byte in a fresh clone, and counted the cells with ``make hold-cells``.

.. image:: 24-hold-trials.png
   :width: 240

The picture shows the second trial by unit, with the spare groups in white. Its placement is the release
candidate's up to the tree stage.

Where the hold cells came from
------------------------------

The tree stage was stopped ahead of its hold repair, and every register data input was timed at FF on
placement estimates, both corners loaded, as the stage times them. Of the 1,468 data inputs under the margin,
1,405 belong to registers that an input port reaches through at most two cells (its port buffer and one
more). Of the other 19,649 registers, 32 were under it. The first registers of the inputs missed by 34.6 ps in
the median (28.3 ps at the 90th percentile, 42.9 ps at worst). The path of one of them, at FF::

    164.1   reference register's clock arrival, the budget's origin (early derate)
      0.0   input external delay (minimum)
     11.2   port pin, port buffer and wire to the register
    190.0   capturing register's clock arrival (late derate)
      8.0   hold uncertainty
      7.9   flop hold time
    -30.5   slack

Two thirds of the miss are the clock: the budget counts from a register near the mean arrival, early-derated,
while the capturing register is late-derated and sits a little after the mean. The hold uncertainty and the
flop's hold time give the rest, against about 11 ps of port buffer and wire.

Hold repair padded each register on its own. An input that feeds two registers (a skid buffer's output and
holding registers, or the two entries of the header port) took a delay cell at each, and the freed port buffers
made that the rule: in the release candidate 817 chains ended at a register's data input and 442 at a port
buffer.

Clocking the input registers ahead of the mean was weighed and left aside. Each register would have to lead
the mean by about 38 ps at FF to need no cell, about 64 ps at SS, beyond sign-off's port skew limit of 45.45 ps;
a smaller lead shortens the cells but keeps their count. The lead would also have to carry over to the 1,155
registers that the first ones feed directly (``get_return`` moves read data through three such stages), or
their hold would fail instead.

The fix
-------

The tree stage now pads each functional input once (``pad_input_ports`` in ``flow/cts.tcl``): ahead of hold
repair, a delay cell beside the registers takes all loads of the port buffer and grows from HB1 to HB4 until
the worst of them has the margin at FF. An input with less than 90 ps of setup at SS is left to hold repair,
and a size that brings setup under 45 ps is taken back. The cells are named ``hold_port*`` and count as hold
cells.

===============================  ===================  ===================  ===================
Figure                           Release candidate    First trial          Second trial
===============================  ===================  ===================  ===================
Margin of the input pads         none                 8 ps                 13 ps
Inputs padded once               none                 755                  771
Pads under the margin            none                 0                    7
Left to repair for setup         none                 3                    4
Hold cells after the tree        1,366                not counted          895
Hold cells after global route    1,384                not counted          1,058
Hold cells after the routed      1,590                not counted          1,292
hold ECO (margin 8.5 ps)
Hold cells, final                1,569                1,381                1,286
Chains, final                    1,498                1,217                1,250
Placed cells, final              73,511               not counted          73,315
Setup at SS in the flow, final   +26.2 ps             not counted          +25.5 ps
Hold at FF in the flow, final    +8.6 ps              not counted          +8.6 ps
===============================  ===================  ===================  ===================

In the first trial, routing took up to 6 ps from the pads, so the routed hold ECO, which repairs to 8.5 ps,
added a second cell to 229 ends. The second trial pads to 13 ps and leaves 96 ends to that ECO. Its chains:
781 start at a port buffer, 118 at an input port, 260 at logic and 91 at a flop; 1,097 end at a register's data
input, 97 at a scan input, 53 at logic and 2 at a port buffer.

Worst path of each class at SS in the flow's final stage, the release candidate against the second trial:

=======================  ==================  ==============
Class                    Release candidate   Second trial
=======================  ==================  ==============
counter_read             +91.2               +90.5
forwarding               +158.1              +164.6
in_flight_bits           +96.4               +94.0
tag_offer                +28.0               +27.9
issue_to_return          +27.3               +25.5
context_offer            +93.7               +92.4
error_log                +102.1              +94.8
error_counters           +75.4               +75.3
descriptor_read          +400.9              +394.3
descriptor_compare       +61.8               +64.0
address_add              +49.7               +50.1
window_probe             +41.7               +52.0
fence                    +32.9               +38.4
payload_crossing         +27.6               +27.8
burst_plan               +61.2               +48.1
rotator                  +28.4               +37.3
queue_to_request         +203.2              +192.7
reply_build              +63.1               +61.5
root_gate_enables        +373.2              +368.7
register_gate_enables    +32.1               +29.6
transport_in             +78.7               +97.7
transport_out            +232.7              +223.0
host_in                  +36.2               +33.9
host_out                 +32.2               +53.0
config_in                +412.7              +334.8
config_out               +472.8              +488.1
control_to_core          +189.9              +189.4
core_to_control          +205.2              +198.8
=======================  ==================  ==============

The second trial is commit 791d11d, the layout of release 2.0 (run 25).

What went unchecked
-------------------

* The second trial ran the flow and the own checks (10 of 10: idle 1.6% of 42.27 mW, IR at 1.25 x peak 2.73% on
  VDD and 1.76% on VSS); sign-off ran on the release layout only (run 25).
* The hold cell counts at each stage of the release candidate and the second trial come from
  ``scripts/hold_cells.py`` on each stage's DEF; the first trial's stages were not counted.
* Why global route added 163 hold cells in the second trial, against 18 in the release candidate, mostly on
  the data inputs of the memory master's slots, was not traced.
