Design review
=============

The architecture was reviewed before design work by working concrete cases through it and recomputing its budgets. Rows R1 to R12 are the first review, rows S1 to S6 a second review of the revised specification, rows P1 to P7 the findings of the protocol models (``doc/protocol_models.rst``), rows W1 to W3 weaknesses found later in simulation, rows G1 to G8 a review of the register clock gates and the downsizing of release 1.1 against the requirements and the revised specification, rows F1 to F3 a review of the outline of release 1.2, derived again at 52% for the release 1.1 netlist, against the requirements and the revised specification. The outline was derived at commit 3e38f36 and laid out in the trials of run 14 on that commit, with the 4 x 5 bump array, while the review ran. The review then found F1, whose fix came at commit 1553f0b, and the sign-off layouts of runs 15 and 16 were made after it. Rows M1 to M12 are a review of the spare cell plan of release 1.3 against the requirements and the change request of releases 1.3 and 1.4. Two trial layouts with the first form of the plan were built before and while the review ran, and the review measured on the first of them. The plan was then revised, a third trial checked the revision, and the release layout of release 1.3 (run 18) was made after the review. Every finding is fixed in the specification (``doc/specification.rst``) or the interface specification (``doc/interface.rst``). Runs named ``test=NAME`` are runs of the testbench, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every put names one counter, or two counters of one bank (1 and 5). The bank receives an issue increment and a completion each cycle but does one read-modify-write per cycle, so issue stalls every other cycle, 500 puts per 1,000 cycles against 998.
     - Serious
     - An issue and a completion on the same counter are one update. An increment that loses the slot waits in one of four pending registers of its bank.
     - ``test=counters`` (one-counter and stride-4 streams), ``test=workload``
   * - R2
     - A 64-byte put across a 4 KiB boundary makes two bursts whose responses return in either order. Adding one per response counts the put twice, and adding one on the last-issued burst's response can report it complete before the other burst has landed.
     - Serious
     - The completed count is in bytes, taken from each tag's byte count. The in-flight count is in bursts.
     - ``test=split``
   * - R3
     - At power-on a counter's in-flight field holds any value, so the first fence on it never releases. After a core reset with writes outstanding, a response from before the reset completes a new put on another counter that reuses its tag.
     - Serious
     - Counters, free lists and in-flight bits are cleared after every core reset before ``req_tready`` rises. The host fabric is reset with ``rst_n``, and the bench's host model drops its transactions on ``rst_n``.
     - ``test=core_reset``
   * - R4
     - A control edge falls on every other core edge. A one-cycle core strobe is missed by the control side, and a one-cycle control strobe is seen twice by the core, so one error-log pop removes two entries. A core reset while ``csr`` waits for a counter read leaves RVALID low for ever.
     - Serious
     - Every transfer between the domains is a toggle handshake whose levels are held until taken, so it acts once whatever the phase, and error events are counted in the core. Each domain sees the other's reset, core accesses answer SLVERR during a core reset, and answers from before a control reset are discarded.
     - ``test=errors``, ``test=core_reset``, ``test=control_reset``, crossings check of the sign-off run
   * - R5
     - Software rewrites a descriptor word by word. A put with the new key arrives between two writes, passes against the old bounds and writes into the old window.
     - Serious
     - The words are staged in ``csr`` and the macro is written once with all 128 bits.
     - ``test=descriptor``
   * - R6
     - Software reads a counter's low word as FFFF_FFFF, a response arrives, and the high-word read returns 01, so the value is 2\ :sup:`32` too high. A software clear is overwritten by an update still in the result register.
     - Serious
     - Software access is a third source of the bank's slot, with a slot at least every 16 cycles, through the same forwarding. A low-word read latches the whole counter.
     - ``test=counter_access``
   * - R7
     - An SDFH flop inverts from its scan input into its state, so a chain of N cells holds N inversions, the first before the first cell. A description with N-1 inversions between cells loads every cell inverted.
     - Serious
     - The chain description is generated cell by cell from the stitched netlist. The shift simulation uses patterns that are not symmetric and compares cell states by instance name.
     - ``make scan-sim`` (shift simulation through every chain, with a corrupted description that must fail)
   * - R8
     - A queue entry is about 660 bits and the 512-bit stage registers about 8,100 flops, so 16 entries need about 19,500 flops rather than 16,000, and the first outline fits only 8 entries. The SRAM hold fix alone needs about 7,800 buffers.
     - Serious
     - Registers are counted stage by stage, with cells, area and outline for 8, 16 and 32 entries. Depth and outline are set from the first synthesis.
     - First synthesis run, floorplan check in CI
   * - R9
     - A 64-byte put at host offset 0x20 needs two W beats and two queue entries, so an unaligned stream runs at 500 puts per 1,000 cycles.
     - Serious
     - The throughput target counts host-aligned puts only. Unaligned streams are measured and stated separately, and queue entries are sized per W beat.
     - ``test=workload``
   * - R10
     - The ungated request, R and B port registers, about 2,500 flops, put idle power at 12 to 16% of full load.
     - Minor
     - The R and B port registers are under the ``get_return`` and ``completion`` gates, and the request skid is clocked only when it loads.
     - ``test=idle``, idle run
   * - R11
     - Four descriptor macros in the west half leave 2 um channels for 267 pins each and take 84 um of the west edge.
     - Minor
     - The descriptor row moves to the middle of the north edge with 9 um channels, register files get 7 um channels, west and east pins use M4 and M6, and M5 straps over the macros are coarse.
     - Floorplan run, floorplan check in CI
   * - R12
     - A get split at 4 KiB uses two contexts whose R beats interleave, so each beat needs its own offset. A beat count kept in the context macro would need a second write port.
     - Minor
     - The beat counts are 64 counters in flops.
     - ``test=split``
   * - S1
     - Counters are random over 512 with 200 cycles of host latency. A pending increment waits up to a round trip for its counter's own completion, so each bank would need about ten pending registers, and with four the put rate falls to about 0.57 per cycle.
     - Serious
     - A pending increment is also applied in any cycle in which its bank has no other update.
     - ``test=counters`` (random-counter stream)
   * - S2
     - A descriptor that software never wrote holds its power-up contents after reset, which can carry a valid bit and a matching key and so grant access.
     - Serious
     - All 1,024 descriptors are cleared after every core reset, in 256 cycles, before ``req_tready`` rises. Every window must be registered again.
     - ``test=core_reset``
   * - S3
     - Software revokes a window but cannot tell when requests already checked against it have finished, so it cannot reuse the host memory safely.
     - Serious
     - A descriptor write holds new requests before the check and answers on AXI4-Lite only after every earlier checked request has issued and received its last response.
     - ``test=descriptor``
   * - S4
     - The reply beats of a get split at 4 KiB return interleaved, and a receiver that places them by the get's first offset writes them in the wrong place.
     - Serious
     - Every reply beat carries the window offset of its own first requested byte.
     - ``test=split``
   * - S5
     - After a core reset in the middle of a packet, the next payload beat is taken as a header.
     - Serious
     - ``req_tuser`` carries a ``first`` flag on every beat. After a reset, beats without it are discarded and counted as framing errors.
     - ``test=core_reset``
   * - S6
     - The host rejects a write or a read. The write is counted as completed bytes, and the read data is returned with status OK.
     - Serious
     - A write error response takes the burst out of the in-flight count without adding bytes and is logged. A read error sets HOSTERR in that reply beat and is logged.
     - ``test=errors``

   * - P1
     - A completion on counter 0 empties its in-flight count in the same cycle that a new put's increment to counter 0 sits in the issue register. If the zero detect wins, a fenced get behind the new put issues while its write is open.
     - Serious
     - The set from the issue register wins over the clear, and ``fence_busy`` also looks at the issue register.
     - ``test=fence`` (case ``fence_issue_meets_release``)
   * - P2
     - Two updates of one counter two cycles apart read the macro while the first result is being written, and use the old word.
     - Serious
     - The word being written is kept one more cycle and forwarded.
     - ``test=counters`` (case ``counter_update_two_apart``)
   * - P3
     - A pending increment joins only a free slot, so it is left out when its counter's completion takes the slot, and a pending register then holds the counter being written back.
     - Serious
     - The slot merges every source that names its counter, pending registers included.
     - ``test=counters`` (case ``pending_joins_completion``)
   * - P4
     - A tag is freed at the B handshake while its entry is still being read, and a new burst overwrites the entry.
     - Serious
     - A tag is freed in the cycle its entry is read.
     - ``test=counters`` (case ``tag_reuse_after_b``)
   * - P5
     - The high word is read from the live counter rather than the latch, and a completion between the two reads tears the value.
     - Serious
     - ``CNT_LO`` latches the whole word and ``CNT_HI`` returns the latch.
     - ``test=counter_access`` (case ``counter_high_after_update``)
   * - P6
     - A software read leaves out the counter's pending increment, so ``CNT_HI`` misses a burst in flight.
     - Serious
     - A software read merges its counter's pending increment.
     - ``test=counter_access`` (case ``counter_read_with_pending``)
   * - P7
     - The in-flight count plus pending increments exceeds the number of tags while completions are in the pipeline.
     - Minor
     - The sum stays below 260, so the 9-bit fields hold it. No change.
     - Message model, three-tag run
   * - W1
     - A get split at 4 KiB becomes two bursts from one request, and the request path takes one cycle for each burst, so a stream with split gets stays below one request per cycle.
     - Minor
     - None. The throughput target counts host-aligned 64-byte traffic, and each split get costs exactly one cycle.
     - ``test=workload`` (second window, ``mixed_headers_per_kcycle`` against ``mixed_split_gets``)
   * - W2
     - The four root clock-gate enables can be stuck open without any change at the ports, so no port test can catch that fault.
     - Minor
     - None in the design. A clock gate watch, bound to the gate cells in a bench of its own (``tb/rma_gate_watch.sv``), fails the idle run when a gate's enable is high or its clock pulses two cycles after the last register answer, and every run when a gate stays open eight cycles after the traffic has drained. The testbench itself may not reach inside the design. The idle power check (``doc/checks.rst``) also fails when every gate is held open.
     - ``test=idle +gate_watch`` (extra bench of the sign-off configuration), idle power check
   * - W3
     - From an empty queue, an AW and W stall of 7 cycles reaches ``req_tready`` at ``REQ_QUEUE_DEPTH`` 8, while the plan expected the queue to hide a stall of about its depth.
     - Minor
     - None in the design. The registered count, empty and full flags of the queue cost two entries, and taking the pop into the 659-bit write enable would win back one. The specification states that the queue hides ``REQ_QUEUE_DEPTH`` - 2 cycles.
     - ``test=backpressure`` (``aw_stall_hidden_cycles``)
   * - G1
     - The new gates open only for a load, and nothing loads during a reset, so the payload outputs of the AW, W, AR and reply stages (``m_axi_awid``, ``m_axi_awlen``, ``m_axi_wstrb``, ``rsp_tkeep`` and others) stay unknown after power-up until the first transfer.
     - Moderate
     - None in the design. The registers had no reset in release 1.0 either, and AXI4 and AXI4-Stream give a payload meaning only with its valid flag. The interface specification now states that these outputs are unknown until the first transfer and hold the last word while valid is low. The four-state reset check samples valid flags and ready outputs in every cycle, and payloads only with their valid flag.
     - ``make check-reset``
   * - G2
     - The gate table gave the R port stage 522 flops against 521 in its fields. If the extra flop were the valid flag, a beat would move on again in every cycle until the next R handshake.
     - Moderate
     - The count is 520 (ID 6, data 512, response error 1, last 1), and the valid flag stays on the free-running clock. The table is corrected.
     - Load gate check (``make load-gates``), ``test=split``, ``test=errors``
   * - G3
     - The interface specification said nothing about payload while valid is low, so a mutant that widens an output gate (loading every free cycle, as in release 1.0), or ties a gate's test enable low, changes nothing that a port test may check.
     - Moderate
     - The interface specification states the payload while valid is low. The load gate check compares every gate's enable with the specification's load condition in every cycle of every run and pulses every gate in shift, with two planted faults that must fail. The testbench alone caught 28 of 30 and 19 of 20 mutants after the change.
     - ``make load-gates``, mutants of the sign-off run
   * - G4
     - The downsizing protects setup only, so it could shrink a hold cell after an input port, or make a flop's clock-to-output faster by unloading it, and take away hold that was repaired to 2 ps.
     - Moderate
     - Hold cells, port buffers, the clock network and the SRAM paths keep their cells. Hold is repaired at FF with 4.5 ps in hand before the downsizing and again after it, and the final hold is read at the fast corner alone.
     - ECO reports of the release run (``eco_recover.rpt``, ``final_fast.hold.rpt``), sign-off slack
   * - G5
     - Chains stitched by location link flops of different queue entries, now on different gated branches, so about 5,000 more links cross clock leaves and need hold cells.
     - Minor
     - The chains are stitched again by clock leaf after the tree is built (``flow/scan_restitch.tcl``).
     - Runs 10 and 11 (hold cells on scan links)
   * - G6
     - The AW and W skid gates opened on every accepted word, 7 cycles in 8 of the workload, though a skid keeps a word only while its output waits on the port.
     - Minor
     - A skid gate now opens only for a word that the held output leaves to it. In the workload the skids stay closed.
     - ``make load-gates`` (open shares)
   * - G7
     - Without the hold multiplexers the synthesized cells fill about 50% of the frozen core, and the specification still gave 52%.
     - Minor
     - The outline stays frozen with its pins, bumps and grid. The specification gives the new figure (47.4%), and the floorplan check holds the die to the outline and the synthesized area to at most 52%.
     - ``make ci-floorplan``
   * - G8
     - The idle estimate divided by 25,800 flops, the count at ``REQ_QUEUE_DEPTH`` 16, and did not allow for the new gates, which lower the full-load power and so raise the idle share.
     - Minor
     - The estimate is restated for 21,710 flops and the gated full load, and the idle check measures it on the release layout.
     - Idle power check of the release run
   * - F1
     - The 4 x 5 bump array does not fit the 158.112 um die. Centred at a 50 um pitch, its outer columns stand 4.056 um from the west and east edges, so each of the 10 outer 20 um pads reaches 5.9 um past the die, onto a neighbour's area in the chip's bump array. Four columns need 170 um of width. The pads of releases 1.0 and 1.1 already reached 2.5 um past the edge.
     - Serious
     - The bump map keeps every pad on the die: 3 columns and 5 rows, 29.1 um from the west and east edges, 8 VDD and 7 VSS bumps. The review estimated the worst drop at about 2.1% at 1.25 times peak (bound 2.6%, limit 3%) and 1.7% at peak (bound 2.1%, held 2.4%). The floorplan check fails a pad past the die and is seen to fail on the 4 x 5 map and on a planted bump.
     - ``make ci-floorplan``, own IR check and sign-off IR of the release run
   * - F2
     - The specification gave 10.6 mA for each VDD bump at 1.25 times peak, which is the mean. The bumps at the edges of the array feed more of the die than the inner ones, and the worst bump was estimated at about 18 mA.
     - Minor
     - The specification gives the mean for each rail of the new array (13.3 mA for VDD, 15.2 mA for VSS) and states that the worst bump carries more, about 18 mA by the estimate.
     - Measured since release 1.3 from the currents that sign-off's IR check writes (``scripts/bump_currents.py``). In run 16 at peak, the worst VDD bump (B2_0, west of the middle) carried 18.29 mA against a mean of 10.55 mA (1.73 times), and the worst VSS bump (B1_2) 14.01 mA against 12.06 mA (1.16 times). At 1.25 times peak that is 22.9 mA, above the estimate of 18 mA.
   * - F3
     - The M7 straps reach the rails through via stacks every 0.54 um, whose landings block part of the M4 and M6 tracks under each strap, so at a strap column the 1,300 crossing signals take 44 to 59% of the tracks that run straight through, against the 34% of the whole band that the specification gave. The specification also listed M6 straps in the core grid, which has none.
     - Minor
     - The specification gives both shares and names the straps that are built. No change to the grid, because the share stays well below overflow. The congestion map of the first global route is read at the strap columns.
     - Trial global route of run 13 (overflow and congestion map)
   * - M1
     - The plan counted one flop and 6 to 10 gates for the release 1.4 change, reading the log's fit tests as existing nets. The trial netlist has no such nets: synthesis merged the fit tests into the log counter's adders, and rebuilt from the registers the change takes 25 to 30 gates.
     - Serious
     - The plan is sized from the change as the patch script maps it on the trial layout (one flop and 13 gates from 15 existing nets), and the grid is made denser (M4), so the control logic has about four times the groups within reach.
     - Patch script on the trial layout (``make patch``), and the release 1.4 run
   * - M2
     - The change taps the log state and operation registers, whose worst paths at SS had 51.9 to 66.8 ps after downsizing. A tap of about 1.5 fF costs an SDFHx1 output about 12 ps, which takes them under the 50 ps floor.
     - Serious
     - The routed ECO stage keeps the cells around the ``csr`` and ``csr_core`` registers at their repaired sizes. On the next trial the same paths kept 64 to 92 ps.
     - Timing through the tapped nets in the metal stage, setup check of the release 1.4 sign-off
   * - M3
     - The flag's connection to the read multiplexer of bit 1 is about 82 um, past the end of the plan's delay table, and the plan put the read term on the 2 ns control clock, while it is a core-to-control path timed at 1.0 ns.
     - Moderate
     - The table runs to 80 um (109.6 ps at SS), the path is stated as a core-clock path, and the metal stage times the changed layout at both corners.
     - Metal stage timing, release 1.4 sign-off slack
   * - M4
     - The plan said no logic stands more than 16.2 um from a group. On the trial 6.1% of the cells did, the core corners stood about 26 um away and some ``csr_core`` cells 44.6 um.
     - Moderate
     - The pitch is 10.8 um and a point searches 6 rows and 6 um, which gives 189 groups. The measured reach (mean 6.0 um, 99% within 16.2 um) is stated, and ``make spare-spread`` reports it for a layout.
     - ``make spare-spread`` on each release layout
   * - M5
     - The plan gave the chains as 1,570 cells, from the first synthesis. The trial has 14 chains of 1,357 and two of 1,356, so a spare flop on the nearest chain would unbalance it, and on a 1,356-cell chain it lengthens the scan wire by up to about 80 um and changes that chain's inversions.
     - Moderate
     - The plan names the lengths and puts the flop on a 1,356-cell chain. The chain description and the shift simulation are written again from the changed layout.
     - Scan shift simulation of the release 1.4 layout
   * - M6
     - The leaves nearest the spare flop's clock pin are those of the gated wide registers, which arrive about 42 ps earlier at SS than the free-running leaf that the flag needs. The plan's skew of 1 to 2 ps was low by the leaf driver's table.
     - Moderate
     - The metal stage picks the leaf by its root and clock gates first and by distance second, and the plan gives about 1 ps for the 17-sink leaf.
     - Equivalence and clock checks of the release 1.4 sign-off
   * - M7
     - The plan did not say which sign-off checks count the spares (71 flops with their clock on a tie, 994 open outputs, tie nets of 29 pins).
     - Moderate
     - The checks were run on the trial layout with the spares. Structure, equivalence and crossings passed with no entry, and the other results stand in the run record of release 1.3.
     - Trial sign-off runs of release 1.3 (run 17)
   * - M8
     - A group had only a tie-low cell, so a change that needs a constant one spends an inverter, the scarcest cell.
     - Minor
     - Each group has a ``TIEHIx1`` with its output open.
     - Floorplan check of the group's cells
   * - M9
     - The leakage figure added both stored states of the flop, and the SS leakage is about 11 times TT, not seven.
     - Minor
     - The plan takes the larger state and gives TT and SS.
     - ``scripts/spare_plan.py``
   * - M10
     - The floorplan check skipped every spare flop in its scan test, so a used spare left off its chain would pass.
     - Minor
     - The scan test skips only a spare flop whose scan input is still on its tie net.
     - ``make ci-floorplan`` with its fault mode
   * - M11
     - Names such as ``spare_g04_04_INVx11`` read as drive strengths.
     - Minor
     - Spares are named by group, cell and index (``spare_g04_04_INVx1_1``) and picked by cell type.
     - Spare report of the metal stage
   * - M12
     - The revision partner tie cells were PLACED after global placement, so a later legalization could move them.
     - Minor
     - Detailed placement fixes them, and the floorplan check fails one that is not FIRM.
     - Floorplan check of the release layout

The review of release 1.2 also worked through cases that needed no change: the outline (35,860 um\ :sup:`2`, aspect 1.434, 52.09%, with 312 um\ :sup:`2` of growth and 372 um\ :sup:`2` of shrinkage left before the floorplan check fails), the pins per edge (at most 16% of the tracks of an edge), the descriptor read (about 77 um of wire to the farthest bit, about 380 of 970 ps) and the clock tree (4 to 5 levels below each root gate, about 330 ps of insertion at SS, the farthest sink 354 um from the clock pin against 368 um before).

The review also recomputed three budgets that needed no change: the uncontended fence release (6 stages against 7 cycles), the one-cycle counter forwarding (about 700 of 970 ps) and the descriptor read into its register (about 420 to 450 of 970 ps). As built, the release takes exactly 7 cycles (4 in ``completion`` and 3 in ``mem_master``), so it has no margin. It is measured by ``test=fence``.
