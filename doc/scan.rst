Scan
====

Every register of ``rma_engine`` is an ASAP7 ``SDFH`` scan flop in one of 16 chains. The flop has a single
inverted output (``QN``) and no asynchronous reset, so each cell inverts from its scan input to its output,
and every register resets synchronously. In shift mode the tester holds ``scan_en`` high and clocks both clock
ports from one source at 100 MHz. ``scan_en`` also holds every clock gate open.

==================  =========  =================================================================
Port                Direction  Use
==================  =========  =================================================================
``scan_en``         in         selects the scan input of every flop and opens the clock gates
``scan_in[15:0]``   in         first cell of chain *i*
``scan_out[15:0]``  out        last cell of chain *i*
``clk``             in         shift clock of the core flops
``ctrl_clk``        in         shift clock of the control flops, same waveform as ``clk``
==================  =========  =================================================================

Chains
------

The chains are stitched twice. The stitch stage (``flow/scan_stitch.tcl``) reads ``4_gplace``, orders the
flops by location and writes ``4_stitch``, which repair must read for the later stages to carry the chains.
Once the clock tree is built, the clock tree stage stitches the chains again by clock leaf with
``flow/scan_restitch.tcl``, ahead of its setup and hold repair, and these are the chains of the final layout.
Until the scan inputs are stitched, each one is tied to its flop's data input.

Each flop's clock is found by tracing its clock pin back through buffers and clock gates to a port. The 282
flops on ``ctrl_clk`` go into one chain of their own, which is filled up to the common length with the
nearest ``clk`` flops. The other ``clk`` flops are cut into 15 vertical strips of equal count across the core.
In the stitch stage, the flops of each region are ordered by a snake walk over columns about 3 um wide. The
column count is even, so that a walk starts and ends at the south edge, where the scan ports are. Chains are
numbered from west to east.

The two stages of each reset synchronizer stay together, first stage then second, so that the first stage
feeds only the second and never ends a chain. A chain that ends on a first stage fails the sign-off crossing
check.

The constant that the RTL drives onto each ``scan_out`` port is removed, and the last flop's ``QN`` net with its
loads becomes the port's net. Repair then buffers the port as it does every other.

Both stitches stop if a scan flop is left off a chain, if a chain is more than one flop off the mean length,
or if a scan enable does not reach ``scan_en``. They report each chain's length and its wire between flops.

Spare flops
~~~~~~~~~~~

From release 1.3 the base layers hold 189 spare ``SDFHx1`` flops (specification, spare cells and metal
revision). Their inputs, the scan input and scan enable included, are tied low and their outputs are open, so
both stitches leave them out, and the chain description lists none of them (``scan_chains.py`` reports their
count). A metal change that uses one puts it on a chain by reconnecting three pins: its scan input takes the
scan net of a link, the next flop's scan input takes its output, and its scan enable takes the next flop's.
The chain grows by one cell, and the description and the shift simulation are written again from the changed
layout. The floorplan check skips a spare flop only while its scan input is on its tie net.

Re-stitch by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~

A scan link between flops on different leaf nets of the clock tree sees the skew between the two leaves, and
the clock-to-output time of the launching flop is all that it has against it. On the layout of run 07 most
hold cells sat on such links, while no link within one leaf needed a cell. The re-stitch therefore keeps the
flops of each leaf together, so that a chain passes to another leaf about once every 22 flops.

The re-stitch shares the flops out into the same regions as the stitch stage, but with whole leaves as units.
Where a region's flop count falls inside a leaf, the leaf is split there, so the chain lengths stay as they
were. The leaves of a region are first ordered by the snake walk over their centres. Runs of leaves are then
walked backwards where that lowers the sum of the link costs, which is the wire between leaf centres plus
10 um for each ps by which a leaf is clocked after the leaf before it, taking the mean clock arrival of its
flops at the fast corner. A link from a later leaf to an earlier one is safe for hold by its skew alone. Within
a leaf, each flop is followed by the nearest flop left on that leaf, starting from the one nearest the flop
before.

A reset synchronizer's first stage goes last on its leaf, followed by its second stage. Where the second stage
sits on another leaf, the two leaves form one unit with the first stage's leaf walked first, so both leaves
stay whole.

Each chain starts at the buffer that repair put on its ``scan_in`` port and ends at the buffer of its
``scan_out`` port. The buffers and inverters that drove nothing but old links are removed, with the old
lockup latch, and the stage's repair then buffers the new links where they need it. The re-stitch reports the
links between leaves and the scan wire before and after, in the lines of ``build/logs/7_cts.log`` that begin
with ``restitch:``.

Lockup latches
--------------

Where a chain passes from one clock to the other, a ``DLLx1_ASAP7_75t_R`` latch is placed between the two
flops. It is clocked by the launching flop's clock net and is transparent while that clock is low, so the
data launched on a rising edge is held until the falling edge and the capturing flop sees it one edge later.
This gives the capturing side about half a shift period of hold margin against skew between the two clock
trees. The latch is marked dont-touch, so repair neither sizes nor removes it.

Each stitch needs exactly one latch, from ``ctrl_clk`` to ``clk``, in the chain that carries the ``ctrl_clk``
flops. It was ``scan_lockup_2`` on the first placement (see Results) and is ``scan_lockup_10`` on the current
layout, where the re-stitch clocks it from the leaf net of the last ``ctrl_clk`` flop. The final netlist
otherwise holds no latch, so the sign-off configuration must list ``scan_lockup_*`` under ``[[allow]]`` with
``what = "latch"``.

Scan enable
-----------

Timing-driven global placement already buffers ``scan_en`` for the fanout limit, and repair keeps the tree
within the slew and capacitance limits. Both stitches leave every scan enable on the net it has and check
that all of them, 25,132 flops and 10 clock gates in the first synthesis, reach ``scan_en`` through buffers
only. After stitching the tree had 1,302 buffers in 10 levels with a fanout of at most 64. After a trial
repair and detailed placement it had 1,360 buffers in 12 levels with a fanout of at most 47, and no slew,
capacitance or fanout violation.

Chain description
-----------------

``scripts/scan_chains.py`` writes the description ``build/scan/rma_engine.stil`` from the DEF of the stitched
stage, or of a later one. It walks each chain back from ``scan_out`` through buffers, inverters and lockup
latches to ``scan_in``, and counts the inversions between consecutive elements from the netlist. Every
``SDFH`` cell counts as one inversion, and so does each inverter on a link. The script stops if a scan cell is
on no chain or on two, or if a scan enable does not follow ``scan_en``.

The description uses the ``ScanStructures`` block of STIL, which test takes as ordered cells with the
inversions between them (see "STIL ScanStructures Application in ATE Domains", Effective Scan State). Each
chain has these statements:

===================  ==========================================================================
Statement            Content
===================  ==========================================================================
``ScanLength``       number of scan cells; lockup latches are not counted
``ScanIn``           ``scan_in[i]``
``ScanOut``          ``scan_out[i]``
``ScanInversion``    1 when the inversions from ``scan_in`` to ``scan_out`` are odd
``ScanMasterClock``  the clock ports of the chain's cells
``ScanCells``        instance names in order from ``scan_in``, a comment where a lockup latch
                     stands, and ``!`` before a cell whose link holds an odd number of inversions
===================  ==========================================================================

A ``!`` after the last cell would mark an inversion between the last cell and ``scan_out``. Instance names
are written without the Verilog escape, as ``"u_csr.write_strobe_q[3]$_DFFE_PP_"``.

Cell data
~~~~~~~~~

Cell data is the logic value at a scan cell's ``QN`` pin, which is the stored node of the ``SDFH`` cell.
Inversions are counted up to that node, so the cell's own inversion from ``SI`` belongs to the link in front of
it. Synthesis keeps the polarity of every register, so the register's RTL value is the complement of its cell
data.

The tester translates cell data to shift data cell by cell, as the article on WGL scan data (cell data versus
shift data) describes. You load a cell by shifting in its data inverted when the inversions from ``scan_in``
up to the cell are odd. On unload, the bit seen at ``scan_out`` is the cell data inverted when the inversions
after the cell up to ``scan_out`` are odd.

Three-cell example
~~~~~~~~~~~~~~~~~~

The case ``tests/cases/scan/three_cells.def`` holds cells ``a``, ``b`` and ``c`` with an inverter between ``b``
and ``c``. Its description is::

    ScanCells
        ! "cell_a"
        ! "cell_b"
        "cell_c"
    ;

The link into ``c`` holds the inverter and the cell itself, which is even, so ``c`` has no mark. To load the
cell data 1, 1, 0:

====  ========================  =========  ===========  ========================  ==========
Cell  Inversions from scan_in   Cell data  Shift-in     Inversions to scan_out    Unload bit
====  ========================  =========  ===========  ========================  ==========
a     1 (odd)                   1          0            3 (odd)                   0
b     2 (even)                  1          1            2 (even)                  1
c     4 (even)                  0          0            0 (even)                  0
====  ========================  =========  ===========  ========================  ==========

The first bit shifted in ends in the last cell, so you shift in 0, 1, 0 (``c`` first). After three shift
clocks the cells hold 1, 1, 0. Unloading gives ``c`` first, so ``scan_out`` shows 0, 1, 0. Here load and
unload strings are equal because ``ScanInversion`` is 0. In ``rma_engine`` every chain of odd length has
``ScanInversion`` 1.

Running
-------

You run the stages and checks with make:

===================  =================================================================================
Target               Result
===================  =================================================================================
``stitch``           ``build/flow/4_stitch.odb`` and ``.def``, log in ``build/logs/4_stitch.log``
``cts``              ``build/flow/7_cts.odb`` with the re-stitched chains, log in ``build/logs/7_cts.log``
``scan-chains``      ``build/scan/rma_engine.stil``
``scan-case``        the description of the three-cell case, compared with the expected one
``scan-sim``         ``scan-case``, then the shift simulation and its self-test
===================  =================================================================================

``SCAN_STAGE=6_dplace`` (or any later stage) makes the description and the netlist from that stage, so you
can check that repair kept the chains. From ``7_cts`` on, these are the re-stitched chains, and
``make signoff`` simulates those of ``10_eco``. The description is generated and is not kept in the
repository.

Shift simulation
----------------

``scripts/scan_shift.py`` runs the netlist of the stage (written by the router as ``build/scan/rma_engine.v``)
in the simulator with the kit's cell models and the project's macro models, through the testbench
``tests/scan/scan_shift_tb.sv``. The kit has RVT models only, so LVT cells take the model of their RVT twin
under their own name. The script reads the description and, for three loads, chooses cell data for each
chain: pseudo-random with a seed per chain, a walking one and a walking zero at a position that differs from
chain to chain. It translates the data to shift data by each cell's parity from ``scan_in``.

The testbench shifts each load in with ``scan_en`` high at the 10 ns shift period, strobing ``scan_out`` before
each rising edge, while the load before it comes out. After each load it reads every cell's ``QN`` by
hierarchical reference under its instance name. A fourth shift unloads the last load. The script then
checks every cell's state against the loaded cell data, and translates each unload back to cell data by the
parity from each cell to ``scan_out`` and checks it again. It prints its progress, ends with a ``PASS`` or
``FAIL`` line and exits non-zero on any mismatch or when the simulation does not finish.

With ``--self-test``, which ``make scan-sim`` uses, the script then runs one load through a copy of the
description without the ``!`` in front of each chain's first cell, the error of marking only the inversions
between cells. That run must fail, or the self-test fails. ``--corrupt`` runs the corrupted copy alone.

Results
-------

The run of 2026-12-20 stitched the global placement of the first synthesis (RTL of commit 3d59b59, see
``runs/01-first-synthesis.rst``). In that RTL the completion unit is still a stub, so its registers and
register files are missing, and the figures below cover 25,132 flops.

=====  =====  =======================  ===============  ===========
Chain  Cells  Wire between flops (um)  Clocks           Lockup
=====  =====  =======================  ===============  ===========
0      1571   2478                     clk
1      1570   2951                     clk
2      1571   4006                     ctrl_clk, clk    ``scan_lockup_2``
3      1571   2733                     clk
4      1571   2405                     clk
5      1571   2326                     clk
6      1570   2218                     clk
7      1571   2213                     clk
8      1571   2172                     clk
9      1571   2136                     clk
10     1570   2304                     clk
11     1571   2149                     clk
12     1571   2338                     clk
13     1571   2808                     clk
14     1570   2721                     clk
15     1571   3042                     clk
=====  =====  =======================  ===============  ===========

Chain 2 carries 282 ``ctrl_clk`` flops and 1,289 ``clk`` flops. At 100 MHz one load takes 1,571 shift
cycles, 15.7 us.

=====================================  ==========================================================
Step                                   Result
=====================================  ==========================================================
Stitch stage                           16 chains of 1,570 or 1,571 flops, one lockup latch, 1 s
Chain description                      25,132 cells, every link one inversion, 4 s
Shift simulation, three loads          no mismatch after loading or unloading, 4 s
Self-test, corrupted description       all 25,132 cells wrong after loading and after unloading
Description of ``6_dplace`` (trial)    inverter pairs on 14 links, shift simulation passed
Three-cell case                        equal to the expected description
=====================================  ==========================================================

A trial repair and detailed placement of ``4_stitch`` in a scratch copy of the flow kept every chain. Repair
added inverter pairs on some links, which the description counts as even. Placed timing against the flow
without the chains:

==============================  =====================  ====================
Figure at detailed placement    Without chains         With chains (trial)
==============================  =====================  ====================
Worst setup slack               92.1 ps                105.9 ps
Worst hold slack                22.2 ps                22.3 ps
Cell area                       21,840 um2             21,757 um2
==============================  =====================  ====================

Each check was seen to fail once on a bad input. The stitch stage stopped with
``stitch: 1 scan flops left unstitched`` when one flop was skipped. The description of the three-cell case
with its inverter replaced by a buffer differed from the expected one in the mark of ``c`` and in
``ScanInversion``. The corrupted description failed the shift simulation as above.

Not checked: shift timing at sign-off corners, and the lockup latch in a simulation with delays. The
simulation runs the cells without delay, so it shows order and inversion, not hold margin.

Re-stitch
~~~~~~~~~

The re-stitch by clock leaf on the layout of run 07 is recorded in "Scan re-stitch by clock leaf"
(``runs/10-scan-restitch.rst``), section Before and after. It cut the links between leaves from 9,989 to 988
and the hold cells on scan links from 1,808 to 84, for 0.7% more scan wire.

On the gated registers of release 1.1, whose queue entries, slots and stages each sit on a gated branch, the
chains stitched by location crossed leaves 14,172 times. The re-stitch left 852 links between the 855 leaves,
for 44,520 um of scan wire against 32,184 um, and 421 hold cells on scan links with the ECO's 4.5 ps of hold
margin (run 11, ``build/logs/7_cts.log``). On the smaller outline of release 1.2 the chains stitched by
location crossed leaves 13,694 times, and the re-stitch left 814 links between the 815 leaves, for 42,963 um of
scan wire against 30,908 um, and 120 hold cells on scan links with the ECO's 8.5 ps margin, which now repairs
only the ends under it (run 16). The chains hold 1,356 or 1,357 flops each, with one lockup latch.
