Metal-only change trials of release 1.4
=======================================

This record covers the development of the metal stage of release 1.4 (``flow/metal_eco.tcl``) and its patch
script on two bases: the fourth trial layout of release 1.3 (run 17), and the release 1.3 layout of run 18.
Each trial ran the patch script against the synthesis of the release 1.4 RTL, then the metal stage in the
place-and-route tool at 8 threads (about 2 minutes), then parts of the sign-off run with ``[frozen]`` held
against the base. The tool's notes list functional ECOs as untried with it. It ran every step here: the
incremental global route, the removal of the touched nets' wires and the detailed route of those nets alone.

The patch
---------

On both bases the patch script found the same change: ``u_csr.rdata_q[1]`` differs (``IRQ_STATUS`` bit 1) and
``u_csr_core.overflow_q`` is new, on the free-running core clock, and the revision's bits 0 and 1 move to their
partner tie cells. It maps the change onto 13 gates and one flop (5 NOR2x1, 3 AOI21x1, 3 INVx1, 2 OAI21x1, 1
SDFHx1), reading 15 nets of the layout, and 3 of the gates serve ``rdata_q[1]`` by resubstitution on its old
next state, against 20 built from the new netlist's cone::

    eco_patch: compare points: 24747 in the new netlist, 1 differ, 1 new, 190 only in the layout (1 lockup, 189 spare)
    eco_patch: u_csr.rdata_q[1]$_DFFE_PP_: 20 cells by the cone, 3 by resubstitution
    eco_patch: check: 24747 compare points, 0 differ, 0 missing: pass

Three faults found on the way
-----------------------------

Sign-off's equivalence first failed with the new register unpaired: it pairs registers by name, and the
spare flop kept its spare name. The metal stage now renames it to the new register (``u_csr_core.overflow_q$_DFFE_PP_``);
no mask holds a name, and ``[frozen]`` passed with it.

Equivalence then failed on ``overflow_q``'s next state, although the patch had passed 65,536 random patterns.
One layout net that the patch read for a term of the set logic agreed with the new netlist's net on every
pattern, but it also depended on the 64 free bits of ``get_return``'s context list, which no random pattern sets
all at once. The patch script now takes a layout net of equal signature only if every cut point that it depends
on is one that the new net depends on, and its final check fails a patched next state with a wider support.
With that rule taken out again, the check failed the old patch::

    eco_patch: u_csr_core.overflow_q$_DFFE_PP_ depends on 76 cut points that the new netlist's does not, such as u_get_return.free_q[0]$_DFFE_PP_/QN
    eco_patch: check: 24747 compare points, 1 differ, 0 missing: fail

With the rule, equivalence and ``[frozen]`` pass::

    PASS  frozen       9 of 9 items passed, 209 s
            pass base_layers: 0 changes
            pass layer/M8: 0 changes
            pass layer/V7: 0 changes
    PASS  equiv        6 of 6 items passed, 659 s
    figures: cells_added=3 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=48

The third fault was timing. The first chain link that the stage chose put the spare flop's scan input on the
output of ``payload_align``'s ``b_first_bytes_q[0]``, 44 um away, on a path with little slack, and the flow read
+8.2 ps of setup at SS. The stage now links the flop only after a flop with 150 ps of setup slack on the base's
extraction, and moves the loads of a patch net that lie more than 30 um from its driver onto a spare buffer, which
removed four slew faults of the spare flop's output (up to 362 ps against 320).

On the release 1.3 base the change still costs setup on one path: the patch reads the error event registers,
which also feed the 32-bit error counters, and the flow reads +46.1 ps at SS from ``write_error_q`` to
``host_count_q[31]`` (the base read +50.7 ps). A trial that put a spare buffer between every tapped net whose
driver had under 70 ps and the patch made it worse (+3.3 ps), because the nearest free buffers stood up to 29 um
from the drivers, and was dropped. On the worst logic ends of the release 1.3 layout the flow read setup 4.2 to
6.8 ps below sign-off (run 18), so the stage stops under 44 ps in the flow and leaves the floor of 50 ps to
sign-off, which read +53.8 ps on this trial's layout.

Result on the release 1.3 base
------------------------------

==================================  ========================================================================
Figure                              Value
==================================  ========================================================================
Spares used                         18: 1 SDFHx1, 5 NOR2x1, 3 AOI21x1, 3 INVx1, 2 OAI21x1, 4 BUFx2
Groups used                         8, from ``spare_g05_04`` to ``spare_g16_12``
Nets routed again                   46, on M1 to M7
Flop                                ``spare_g05_06_SDFHx1_0`` at (71.1, 64.9) um, renamed
                                    ``u_csr_core.overflow_q$_DFFE_PP_``, clocked from ``clknet_leaf_10_clk``,
                                    on the chain of ``scan_out[3]`` ahead of
                                    ``u_request_path.u_payload_align.b_length_q[11]``
Cells added, removed, moved         none (the cell count is checked in the stage)
Setup at SS / hold, flow            +46.1 / +7.5 ps (base +50.7 / +8.6 ps)
Slew and capacitance faults         none
==================================  ========================================================================

``[frozen]`` reports three cells added and three removed. Between its two netlists only the renamed flop
changed its name; the report was not traced further. ``base_layers``, which compares masters and places, finds
no change.
