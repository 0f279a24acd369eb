Derivative trials and the global route hold cells
=================================================

This record covers the first layouts of the far-memory derivative (specification, Far-memory derivative) at
1,000 ps, run to global route at 8 threads in this tree, and the trace of the hold cells that global route added
to release 2.0. The derivative's RTL of commit 208e55d synthesized to 63,696 cells and 18,367 um2 of cells and
macros by the floorplan check's count, 51.8% of the planned core of 156.384 x 226.800 um.

.. image:: 27-far-trials.png
   :width: 240

The picture shows the second trial at global route by unit. The request path holds the north-west, the memory
master the east, and ``get_return`` (cyan) the south, from the R pins on the east edge past the context file to
the reply pins in the south half of the west edge.

Pins
----

The first trial took its pins from the pin placer with release 1.1's edge regions, so the reply pins spread
over the whole west edge among the request pins, and ``get_return``'s reply register stood in the north-west
corner as well as the south-west, as in release 2.0. The second trial gives each group the range of its edge
that the plan gives (design review X8): ``req_`` in the north half and ``rsp_`` in the south half of the west
edge, B and R at 38 to 95 um and AW, W and AR above them on the east. ``get_return`` then stands in the south
alone, and the host inputs, the register gate enables and the in-flight bits gain their slack back.

Worst path of each class at SS in the flow (ps), at detailed placement with ideal clocks and at global route
after its repair:

=======================  ==================  ==================  ==================  ==================
Class                    Placer, placement   Placer, global      Ranges, placement   Ranges, global
                                             route                                   route
=======================  ==================  ==================  ==================  ==================
tag_offer                +69.6               +88.6               +77.9               +70.2
context_offer            +104.5              +64.8               +198.6              +111.9
in_flight_bits           +64.3               +50.2               +99.7               +90.9
counter_read             +49.7               +56.0               +83.8               +80.4
forwarding               +178.5              +115.7              +186.8              +151.8
fence                    +93.0               +76.8               +123.3              +94.2
issue_to_return          +142.9              +65.2               +88.3               +104.2
host_in                  +213.7              +53.9               +217.2              +53.8
register_gate_enables    +274.6              +53.9               +243.6              +53.8
window_probe             +80.3               +61.7               +125.1              +60.4
descriptor_compare       +65.5               +61.5               +90.8               +73.0
address_add              +65.5               +69.9               +89.9               +71.1
burst_plan, rotator      +87.0               +61.4               +88.8               +69.7
error_log                +92.1               +58.4               +98.1               +74.1
error_counters           +118.5              +69.2               +117.0              +89.4
reply_build              +99.0               +159.0              +129.6              +175.1
transport_in             +242.7              +110.7              +238.2              +130.6
host_out                 +159.1              +130.6              +165.5              +124.9
=======================  ==================  ==================  ==================  ==================

The plan against the second trial at global route, for the classes that the sizes change:

==========================  ===============================================  ====================
Class                       Plan (specification and design review X1, X6)    Second trial
==========================  ===============================================  ====================
Tag offer                   +30 ps planned, -15 to -65 ps before repair in   +70.2 ps
                            the review's estimate, group flags registered
Context offer               +10 to +30 ps before repair                      +111.9 ps
Tag macro read (half        +20 to +35 ps before repair                      not a class in the
select)                                                                      trials (``tag_read``
                                                                             from run 28)
Fence release, forwarding   7 cycles and one cycle, no register added        +94.2 ps, +151.8 ps
==========================  ===============================================  ====================

Worst setup at SS after the global route repair is +50.2 ps in the first trial and +53.8 ps in the second, both
on the host input ``m_axi_wready`` into the write output gate, and hold at FF +0.5 and -0.4 ps before the routed
stages. The second trial's global route ends with 66 tracks over the adjusted capacity on 63 gcell edges, all
with free tracks, against 12 on 11 in the first, around the request pins of the west edge (tightest 105% at
(23.9, 144.8) um). Track use is 25.9% (M4 35.8%, M6 33.6%) and the wire 834 mm.

The hold cells of global route
------------------------------

Release 2.0 was built again from commit 2d0aa70 to global route at 8 threads. The tree stage ended with 895
hold cells and +5.7 ps at FF on placement estimates, and global route ended with 1,058
(``scripts/hold_cells.py``). Right after global routing, before any repair, the worst hold at FF was -5.4 ps.
The setup repair of that stage, on one end at -8.2 ps, inserted 62 hold buffers in its rounds, and the hold
repair 101 more. Of the 190 cells that the stage added, 145 drive the data inputs of the issue slots
(``u_mem_master.g_slot[].data_q``). Repeating the stage with the setup repair held to the cells of failing
paths (no threshold swaps, 3 cells resized) inserted the same 62 and 101, so the swaps are not the cause.

Timing one of those ends at FF on both estimates shows the cause::

    u_beat_queue.g_entry[0].data_q[605] -> u_mem_master.g_slot[0].data_q[605], hold at FF
                                   placement estimate   global route
    launch clock at the flop       168.4 ps             177.1 ps
    capture clock at the flop      203.6 ps             221.5 ps
      u_gate_memory ICG stage      32.9 ps              39.2 ps
      g_slot[0].u_gate ICG stage   33.8 ps              37.9 ps
    slack                          +9.0 ps              0.0 ps

The capture branch passes two clock gates whose inputs are long unbuffered wires, and the placement estimate
prices those wires short of their global routes, whatever layer ``set_wire_rc -clock`` names (M2 to M6 gave the
same slack), so the tree stage repairs hold on a skew that global routing takes back. The fix at the cause would
be to time the tree stage's repairs on global routes. A third trial of the derivative did that (a global route
and ``estimate_parasitics -global_routing`` ahead of the tree stage's repairs) and inserted 2,265 hold buffers at
the tree stage, 3,630 hold cells in all against 817, so it was not kept, and why that estimate asks so much more
was not traced. At 1,000 ps the derivative's global route adds 22 hold cells (817 to 839, second trial), since
its setup repair finds no failing end and its hold repair few. The engine keeps release 2.0's layout, so its
flow is unchanged.

Hold cells of the derivative
----------------------------

The layouts above held one 128x64 context file. The locked limits give a power figure to each of the three macro
types, and sign-off's power and IR checks stopped on that layout because it had no 64x64 register file (a sign-off
run of the timing, layout and deck groups on the GDS of that layout, whose other checks passed: setup +30.9 ps at
SS, hold +7.0 ps at FF). From commit 9f1c0bc the contexts sit in two 64x64 files at the west end of the
register-file row. Each layout below ran from synthesis to GDS at 8 threads, and ``scripts/hold_cells.py`` counted
its hold cells (at most 1,298 allowed):

===================================================  =========  ===========  =========  ======  =============
Layout                                               Inputs     Tree stage   Global     Final   Setup at SS,
                                                     padded                  route              flow
===================================================  =========  ===========  =========  ======  =============
One 128x64 context file, pins by data flow           945        not counted  not        1,258   +26.8 ps
                                                                             counted
Two 64x64 context files, pins by data flow           1,027      1,262        1,308      1,353   +26.0 ps
Two 64x64, all host pins spread over 38 to 229 um    918        1,230        1,277      1,351   +26.7 ps
Two 64x64, pins by data flow, inputs padded to 16    1,080      1,315        1,316      1,363   +25.8 ps
ps in place of 13 ps
===================================================  =========  ===========  =========  ======  =============

Almost every hold cell lies on an input path: in the second layout 1,147 of 1,293 chains start at a port buffer.
The port budgets put every input's minimum delay at 0 ps at the mean clock arrival, so with the 8 ps hold
uncertainty, the derate of the unshared clock path and the flop's hold time, an input whose first register stands
within a few micrometres of its port buffer needs a delay cell. The block has 1,293 functional inputs. All 697
request inputs are padded in every layout, since the request port register sits at the west pins, and 161 to 269
of the 512 ``m_axi_rdata`` inputs are, where release 2.0 padded 26, because the derivative's R port register
stands nearer its pins. Spreading the host pins over the east edge cut the padded inputs by 109, and the tree
stage and the routed stages then added what it saved on other ends. A larger pad margin padded more inputs and
left more ends under the margin. The floor is missed by 53 to 65 cells in the three layouts with the 12 macros
that sign-off accepts. The release keeps the second layout, whose pins follow the plan.

What went unchecked
-------------------

* The trials ran the flow alone, without sign-off or the own checks; the release run of the derivative is run 28.
* The third trial's 2,265 hold buffers were not traced to their ends.
* The hold cells of the layout with one 128x64 context file were counted on its final DEF only.
