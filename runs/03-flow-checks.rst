Flow checks
===========

The flow must stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro and an
unconnected supply. Each fault was put into a copy of the flow on the RTL of commit 3d59b59, and each run
stopped with an error and exit code 1 at the stage named.

====================================================  ===========  ==============================================================
Fault put in                                          Stage        Message
====================================================  ===========  ==============================================================
Output delay on ``m_axi_awburst``, which is no port   floorplan    ``constraints: constraints/rma_engine.sdc did not read cleanly``
Output delays of ``m_axi_`` removed                   floorplan    ``constraints: unconstrained endpoints, ...`` (739 endpoints)
Descriptor macros placed MX                           floorplan    ``macros: u_request_path...g_bank\[0\]... turned MX, ...``
VSS of one flop disconnected                          grid         ``supplies: 1 supply pins unconnected``
M7 too sparse for three macros                        grid         ``Check connectivity failed on VDD`` (see the power grid record)
====================================================  ===========  ==============================================================

Note that an output tied to a constant is no endpoint: removing the delays of ``scan_out``, which the RTL still
ties low, did not stop the run.

The floorplan check (``make ci-floorplan``) runs twice. The second run puts one fault of each kind into the
placed design before checking: a macro turned MX, a die of twice the height, a cell moved onto a macro, an
``m_axi_`` pin moved to the west edge, a plain flop added and, once the chains were stitched, one flop's scan
input tied back to its data input. It reported every one of them, among others::

    FAIL die aspect 0.348 outside 0.6666 to 1.5
    FAIL u_get_return.u_contexts.u_macro is turned MX
    FAIL _076303_ lies within the halo of u_request_path.u_window_check.g_bank\[0\].u_table.u_macro
    FAIL m_axi_araddr[0] is on the west edge on M4, planned east on M4 or M6
    FAIL plain_flop_fault is a DFFHQNx1_ASAP7_75t_R, not a scan flop
    FAIL 1 of 25133 scan flops are left off the chains
    check: every fault put in was found

The check places every macro of the netlist against the netlist itself and only notes a netlist that is short
of the planned eleven, since that is the RTL's miss. On the unfaulted placement of this commit it passes with
the note that the netlist holds 0 of the 6 planned ``fakeregfile_128x64``.
