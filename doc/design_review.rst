Design review
=============

The architecture was reviewed before design work by working concrete cases through it and recomputing its budgets. Rows R1 to R12 are the first review, rows S1 to S6 a second review of the revised specification, rows P1 to P7 the findings of the protocol models (``doc/protocol_models.rst``), rows W1 to W3 weaknesses found later in simulation, rows G1 to G8 a review of the register clock gates and the downsizing of release 1.1 against the requirements and the revised specification, rows F1 to F3 a review of the outline of release 1.2, derived again at 52% for the release 1.1 netlist, against the requirements and the revised specification. The outline was derived at commit 3e38f36 and laid out in the trials of run 14 on that commit, with the 4 x 5 bump array, while the review ran. The review then found F1, whose fix came at commit 1553f0b, and the sign-off layouts of runs 15 and 16 were made after it. Rows M1 to M12 are a review of the spare cell plan of release 1.3 against the requirements and the change request of releases 1.3 and 1.4. Two trial layouts with the first form of the plan were built before and while the review ran, and the review measured on the first of them. The plan was then revised, a third trial checked the revision, and the release layout of release 1.3 (run 18) was made after the review. Rows V1 to V9 are a review of the plan of release 2.0, the 1.1 GHz grade in the specification's section Speed grade of 1.1 GHz, against the requirements, the specification and the change request of release 2.0. The plan was written from the release 1.4 layout, rebuilt from its commit, and committed first (aa0a91d). A first trial at 909 ps ran to global routing while the plan was being written, and a second trial ran to GDS while the review ran. The review measured on release 1.4 and on the first trial. The plan was then revised, and a third trial without SLVT checked the revision. That layout was signed off as a release candidate after the review (run 23) and missed only the hold cell floor, so the hold cell trials of run 24 changed the tree stage, and the release layout of release 2.0 (run 25) was made after them. Rows X1 to X8 are a review of the plan of the far-memory derivative, in the specification's section Far-memory derivative, against the requirements, the specification and the change request of release 3.0. The plan was committed first (c8d1f6b). The derivative's RTL was written while the review ran and committed after it, and the changes that X1, X2 and X7 ask of the RTL and the macro model followed. The trials and the layout of the derivative were made after the review. Every finding is fixed in the specification (``doc/specification.rst``) or the interface specification (``doc/interface.rst``). Runs named ``test=NAME`` are runs of the testbench, selected with ``+test=NAME``.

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
   * - V1
     - The table of path classes leaves out paths that miss at 909 ps. Sign-off's timing of release 1.4's layout, less 91 ps, puts 852 endpoints under the floor of +18 ps in about 50 groups of start and end registers, and the flow's extraction puts 1,377 under the aim of +25 ps. Rows cover the window probe and the reply build, but none covers the get context offer (-28.3 ps at sign-off), the host address add (-26.9 ps), the tag offer (-25.7 ps), the issue stage into ``get_return`` (-25.5 ps), the error log (-24.7 ps, 73 endpoints), the burst plan (-23.4 ps) or the counter macro read into the in-flight bits (-15.7 ps, 303 endpoints). In the first trial layout at 909 ps two of these were the worst paths of the block, the tag offer (``free_q[113]`` to ``offer_q[0][2]``, +23.1 ps after global routing) and the issue stage into ``get_return`` (``read_slot_q`` to ``outstanding_q[6]``, +26.0 ps after the ECO).
     - Moderate
     - The plan gains a row for each of these groups with its slack at 1.0 GHz and at 909 ps, its gain and its fix, and states that the repairs act on every endpoint under the aim, not on the classes alone. The flow's class report gains the same classes (``write_path_classes``). A count of endpoints by class, and a failure for an endpoint under +25 ps outside every class, were not added.
     - Path classes of each trial and of the release layout (``make path-classes``), with the endpoint count of each class
   * - V2
     - Threshold voltage and sizing do not give every class its gain. With every logic cell of a worst path swapped to its SLVT twin on release 1.4's layout and extraction at 909 ps, nine of the eleven failing classes of the table gain 78 to 315 ps (the error counters 142 ps over 22 LVT cells and 31 um of wire). The fence sample gains only 19 of the 63 ps it needs and the host inputs 39 of 43 ps, and the tag offer, which the table lacks, gains 24 ps. The fence path is ruled by its loads, not its thresholds. An INVx13 drives 45 loads, an INVx1 drives 13 at 133 ps of slew and an OR2x2 drives 24 at 169 ps, over 263 um of routed wire. Flops and clock gates are outside the fix, because every repair bars the ``SDF*`` and ``ICG*`` cells, so their RVT clock-to-output of about 120 to 131 ps and RVT gate setup of about 73 ps stay. Each repaired path also uncovers the next within a few picoseconds (the counter read then misses by 32.6 ps and the error counters by 39.2 ps), so the repairs act on 1,377 endpoints and about 3,760 cells rather than on the paths of the table. The first trial met +26.0 ps with only 917 SLVT cells away from the ports, so its gain came mainly from placement and buffering at the new period.
     - Moderate
     - The plan gives buffering and placement as the fix of the tag offer, the issue stage into ``get_return``, the fence sample and the host inputs, and states that flops and clock gates keep their cells. With SLVT left out (V6) the threshold fix is LVT. The third trial closed every class with 0 SLVT cells and 12.1% LVT (run 22).
     - Path classes of each trial with their SLVT and LVT counts (``scripts/slvt_share.py``), and sign-off's setup at SS on the release layout
   * - V3
     - No RTL change is planned and none has been made, so the fence release stays at 7 cycles and the forwarding at one cycle (+47.5 ps at 909 ps on release 1.4, +140.6 ps in the first trial). The plan still keeps an RTL change as the fallback for any class that misses after a trial's repairs, and on the fence release that fallback does not exist, since the release has no cycle of margin. On release 1.4 at 909 ps sign-off's timing misses on four steps of the release: the tag macro read into the bank (``from_written_q``, -13.7 ps), the counter macro read into the result register (-36.6 ps) and into the in-flight bits (-15.7 ps) in cycle 3, and the fence sample (-4.2 ps) in cycle 5. A register on any of them makes the release 8 cycles against the limit of 7, and a register behind the counter macro also makes the forwarding two cycles. The lever that the flow already has goes unused. The clock tree stage moves each macro clock buffer up its branch until the macro leads the registers by 40 ps, yet the counter macros lead by -4.5 to -1.4 ps and the tag macros by -7.4 and -6.5 ps on release 1.4 (-2.7 to +2.1 ps in the first trial). The move stops at the ``completion`` root gate, whose output reaches the macro buffers over a long wire (58.9 ps through the last buffer). The tag macro to counter macro address path keeps +86.6 ps at 909 ps, so both kinds of macro can lead by 40 ps.
     - Moderate
     - The plan names the classes on the fence release and the forwarding as having no RTL fallback, and gives the macro lead, by a copy of the ``completion`` root gate beside the register-file row, as their fallback. It was not needed, since the trials closed these classes without it, and it was not built.
     - ``test=fence`` (7 cycles) and ``test=counters`` on the release netlist, the lead of each macro in the clock tree log, and the in-flight bits in the path classes
   * - V4
     - The scaling holds. Release 1.4's own check read 2.59% on VDD and 1.60% on VSS, and with cells and macros both drawing 1/0.909 times as much it gives 2.85% and 1.76%. The plan quotes that check's peak as 59.2 mW, which is sign-off's power at the workload. The check itself counted 38.12 mW of cells and 22.0 mW of macros (75.2 mW at 1.25 times), but the ratio is the same. Sign-off's check at peak is read correctly (1.63% x 62.9 / 59.2 = 1.73%, or 1.79% with the macros at the scaled figures, against 2.4%). Two parts of the plan fail. At the power ceiling of 42.9 mW of cells that the plan allows, the own check reaches 2.94%, past the trigger of 2.9%. And the planned grid change acts where the drop is not. The worst VDD drop of release 1.4's own check, 18.1 mV, lies at (52.3, 27.8) um beside the clock buffer of the get context macro in its pin channel near the west end of the register-file row, and every point within 70% of it lies in that row, below a height of 36 um. The worst drop in the middle band is 9.6 mV (1.37%), and the worst on VSS, 11.2 mV, also lies in the row, at the clock buffer of a tag macro. Halving the pitch of the M7 straps in the band would leave the worst drop where it is and double the strap columns whose via stacks block M4 and M6 under the 512-bit buses.
     - Serious
     - The plan quotes the own check's peak, judges the trigger at the power ceiling, and puts any grid change in the register-file row (strap pairs in the pin channels and a finer pitch of the macro straps), with M8, M9, the bumps and the LEF unchanged. No grid change was needed (run 22 and the release run give the own check at 909 ps). A report of the drop by region was not added to the own check.
     - Own IR check of each trial and of the release at 909 ps with the drop by region, and ``make bump-currents``
   * - V5
     - Freeing the port buffers for hold repair lowers the count of hold cells without removing their delay. In the first trial hold repair turned 593 port buffers into HB delay cells (394 HB4xp67 and 172 HB3xp67 among them), which the count leaves out. Counted by name the trial holds 752 hold cells against 1,250 on the rebuilt release 1.4 layout, while its HB cells number 1,676 against 1,679. With the converted port buffers it holds 1,345, above the floor of 1,298. The routed hold repair then turned buffers at the head of ``m_axi_rdata`` nets, port buffers among them, into HB1xp67 cells and left 28 max-slew violations at SS, up to 462 ps against 320 ps (``u_get_return.port_data_q[484]``). The ECO's slew repair made them BUFx2 cells again, and the final hold at FF, read at the fast corner alone, is +4.3 ps on ``m_axi_rdata[175]``, under the ECO's margin of 8.5 ps. Run 18 found the flow reading up to 4.6 ps more hold than sign-off on such ends, against a floor of +2.9 ps. The SLVT input buffers that port buffering had placed on 1,060 ports were among the cells that hold repair had to slow again.
     - Moderate
     - The plan counts a port buffer that hold repair resized into a delay cell as a hold cell. By that count the floor of 1,298 was missed in every trial of run 22 (1,367 with SLVT, 1,569 without) and in the release candidate (run 23). Run 24 found the cause: the first registers of each input miss hold at FF by 28 to 43 ps before repair, and hold repair padded each register on its own, so an input that feeds two registers took two cells. The tree stage now pads each functional input once, with one delay cell beside its registers, and the count fell to 1,286 (run 24; the release figure is run 25's). Hold at FF is judged by sign-off against its floor of 2.9 ps.
     - Hold cell count of the release run by that rule, the final hold report at FF, ``make correlate`` and sign-off's hold at FF
   * - V6
     - Any SLVT cell changes the LEF. The views step writes the abstract with a whole-die obstruction on every layer that the layout uses, implant layers included. Written from release 1.4's final layout, the abstract obstructs LVTN, LVTP, RVTN and RVTP. Written in the same way from the first trial's global-route layout, it adds SLVTN and SLVTP, four lines, and nothing else differs. The change request holds the LEF to release 1.4's byte for byte, and the plan does not mention the difference.
     - Serious
     - SLVT is left out of the grade: the settings' threshold list holds LVT and RVT, so the abstract's implant obstructions stay those of release 1.4. Leaving the SLVT obstructions out of the abstract would hide implant layers that the level above must respect. The release run compares the LEF with release 1.4's byte for byte.
     - ``make views-check`` on the release layout, with the LEF and the bump map compared byte for byte
   * - V7
     - The plan places the gates at about 70 to 90 ps after the clock pin against a register mean of about 290 ps at SS. That holds for the root gates (81 ps), but the register gates sit lower and their launching registers later still. On the worst register gate path at 909 ps the gate ``u_mem_master.u_write.u_out_gate`` is clocked at 167 ps and its launching register ``queue_read_q[3]`` at 306 ps, so 139 ps of skew and the gate's setup of 73 ps (ICGx4, RVT) stand against the path before any logic. The flow bars the clock gate cells from repair, while the SLVT twin's setup is about 41 to 45 ps in the same table. With the gate swapped as well as the logic, the host input into the address skid gate gains 80 ps instead of 39.
     - Minor
     - The plan gives the clock arrival and setup of the register gates. With SLVT left out (V6), the gates keep their RVT cells, and the third trial met the register gate enables and the host inputs without them.
     - Path classes of the register gate enables and the host inputs in each trial, and the clock check of sign-off
   * - V8
     - The plan aims the flow at +25 ps because sign-off read 0.7 to 14.7 ps more slack than the flow on the same paths. Endpoint by endpoint on release 1.4, sign-off reads 5.2 ps less on the transport input into the reply skid gate (130.8 against 136.0 ps) and 0.1 ps less on the host input, and 19.5 to 36.1 ps more on the payload crossing, the rotator, the fence sample and the host outputs. The specification's section Setup floor for downsizing still gives a floor of 50 ps, while the ECO stage now repairs to 25 ps and downsizes every cell that keeps 65 ps. In the first trial that downsizing took the flow's setup from +26.0 ps to -11.9 ps (TNS -23.8 ps) before the repair after it restored the floor.
     - Minor
     - The plan gives the measured spread, and the section Setup floor for downsizing gives the grade's floor of 25 ps. The repair after the downsizing restores the floor, as it is meant to (the ECO reports of each trial).
     - ``make correlate`` on the release layout, and the ECO reports ``eco.rpt`` and ``eco_recover.rpt``
   * - V9
     - SLVT cells go mostly where no speed is needed. The first trial holds 2,769 SLVT cells (3.8% of 73,779), and 1,852 of them are BUFx3 port buffers (1,414 on outputs and 438 on inputs) that port buffering took from the SLVT library, while the outputs keep +102 to +238 ps. Their leakage is small (20.4 nW each at TT against 0.2 nW for the RVT twin, about 0.04 mW in all), so the plan's leakage estimate stands, but they count toward the share. The plan gives the synthesized utilization as 51.6% from synthesis's own area (17,675.5 um\ :sup:`2`), while the floorplan check reads 17,829 um\ :sup:`2` and 52.1% on the same netlist, which leaves 305 um\ :sup:`2` to the bound of 53%. The spares match release 1.3 (189 groups, 341.7 um\ :sup:`2`).
     - Minor
     - With SLVT left out (V6) no port buffer is SLVT. The plan quotes the floorplan check's 52.1%.
     - ``scripts/slvt_share.py`` and the floorplan check on the release layout, and ``make spare-spread``
   * - X1
     - The tag offer over 512 free bits. The plan counts about 15 ps for the added level, but at SS the kit's Liberty gives 29 to 50 ps for one level of NAND2, NOR2 or OR2 (LVT and RVT, 2.9 fF, 40 ps of slew). With 32 groups of 16 the group pick and the group number each gain a level, and the OR of the member numbers over the groups gains one beside them, so the longest path gains two levels, about 60 to 100 ps. In the detailed placement of release 2.0 rebuilt from 2d0aa70 the 256 free flops fill 15.8 x 28.0 um, the farthest 17.6 um from their median, so 512 at the same density reach about 25 um, and the gather and the broadcast back to the groups add about 15 um of wire (10 to 20 ps). From release 1.4's +53.8 ps at 1.0 GHz the path comes to about -15 to -65 ps before repair, against the plan's +30 ps. The fallback is unsafe. A group choice registered one cycle earlier can name the group whose last free tag the previous push took. The pick then finds no tag in it, the member number encodes as 0, and the push offers a tag that is in flight, so two bursts carry one AWID.
     - Serious
     - The group choice is not registered. The derivative keeps the engine's two-level search with 32 groups of 16, and in the derivative alone each group's free flag is a register loaded from the free list's next state, so the flag equals the OR of its 16 free bits in every cycle (an assertion in ``completion`` holds this) and the 16-input OR leaves the loop through the pick. The engine's logic does not change. The split into two halves of 256 proposed here stays the fallback if a trial misses the class.
     - Tag offer class of each derivative trial at placement and global route, ``test=fence`` on the derivative with all 512 tags on one counter, ``test=latency`` at 400 cycles
   * - X2
     - A B response for tag 2k+1 in the cycle that the issue writes tag 2k. Both name one word of one tag macro, which is read while its other half is written under the mask, and once responses return out of order this is the normal case. The plan shows that a half is never read while it is written, but it also relies on the macro returning the stored bits of the other half during that write. The Memories section states that every wrapper ties the write mask high, the counter banks' RTL treats a word read at the edge it is written as undefined, and the project's register-file model returns the old word for every bit, so the testbench cannot tell a design that uses the half being written from one that does not.
     - Moderate
     - The plan states that the derivative's tag files are written through a wrapper that drives the mask, with the entry placed in both halves and the mask set by tag bit 0, while the engine's wrappers keep the mask tied high. It gives the read of a word during a write to it as the behaviour that the design requires of the macro: the bits being written read as unknown and the others as stored. The project's model of the register file takes that behaviour, so that any use of a half being written shows as unknown data in four-state runs.
     - ``test=counters`` and ``test=latency`` on the derivative in four states (neighbouring tags of one word issued and completed in one cycle), ``test=counters`` on the engine for the forwarding under the same model
   * - X3
     - The IR at 1.25 times peak. The plan scales release 1.4's 2.59% on VDD by the block's power (61.0 against 60.1 mW) to 2.63%. The worst point of release 1.4 lies beside the clock buffer of the context file at (52.3, 27.8) um, and the derivative adds its power there. The context file draws 0.5 mW more, and the 384 new beat counter flops and 64 new context free flops stand beside it (in release 2.0 the beat counters lie within 44.5 to 58.7 um by 32.1 to 68.3 um). Within 25 um of that point in x and y, the placement named in X1 holds 1,750 flops and 5,187 cells beside the context file and the first counter file, about 5.3 mW at the workload, so the additions of about 1.1 mW raise the local load by about a fifth. If the drop at that point follows the local load, it reaches about 3.1%, over the limit of 3% and the trigger of 2.9%. The plan also brings the reply register and its skid (1,260 flops) into the south half of the west edge, nearer the same point.
     - Moderate
     - The plan gives the own check's drop at the west end of the register-file row as 2.6 to 3.1% on VDD. The first placement trial's own check decides the grid, and above 2.9% on a rail the derivative takes the row's grid change of the section Power and drop at 1.1 GHz (a VDD and VSS strap pair on M7 in each pin channel and a finer pitch of the macro straps) before any later stage. M8, M9 and the bumps stay as planned, and the derivative's LEF is new in any case.
     - Own IR check at 1.25 times peak of the first placement trial and of the release run, sign-off IR at peak, ``make bump-currents``
   * - X4
     - Every instance of the derivative is named below ``u_engine.``, but the flow and the checks name instances from the top. The path classes (``u_completion.offer_q*`` and 20 more patterns), the routed ECO stage's list of ``csr`` and ``csr_core`` registers that keep their sizes, the revision tie patterns of the spare, placement and detailed placement stages and of the floorplan check, ``make spare-spread``, the power breakdown, the bench's probes and the sign-off configuration's entries for the reset synchronizers (``u_clock_reset.u_core_reset.meta_q``) match nothing on the derivative. Several of these queries are quiet, so the ECO stage would downsize the ``csr`` cells that row M2 protects, and the path classes would come out empty, with no failure.
     - Moderate
     - The plan states that every instance pattern of the flow, the checks, the bench and the sign-off configuration takes the top's prefix from the design description (none for the engine, ``u_engine.`` for the derivative), and that a pattern that finds no instance stops its stage or check.
     - First placement trial of the derivative (path classes with the endpoint count of each class, floorplan check of the revision ties), its routed ECO report, crossings check of its sign-off run
   * - X5
     - The change request asks the interface specification to state the ports and registers of both configurations. At the plan's commit (c8d1f6b) it gives only the engine's: ``m_axi_awid`` and ``m_axi_bid`` of 8 bits with tags 0 to 255, ``m_axi_arid`` and ``m_axi_rid`` of 6 bits with contexts 0 to 63, a 9-bit in-flight count, ``ID`` 0x524D_4102 with bits 31:8 fixed at 0x524D_41, ``CNT_HI`` bits 24:16 and the engine's ``ERR_LOG`` fields. A testbench written from it would check the derivative against the engine's layout, and software is not told that ``ID`` chooses the layout.
     - Moderate
     - The interface specification states that its text gives the engine's values and gains a section for the derivative with the items that differ side by side (ID widths and ranges, in-flight count, ``ID``, ``CNT_HI`` and ``ERR_LOG`` fields). It states that ``ID`` bits 15:8 (0x41 or 0x46) tell software which field layout applies and that each block counts its own metal revision.
     - ``test=errors`` and ``test=counter_access`` on both configurations
   * - X6
     - The plan counts about 15 ps for the half select in cycle 2 of the fence release and for the added level of the context offer. At SS a 2:1 selection is an AO22 at 41 to 59 ps (2.9 fF, LVT x2 to RVT x1), and one level of the grouped search 29 to 50 ps. The tag macro read into ``from_written_q`` keeps about +77 ps at 1,000 ps on release 1.4 (-13.7 ps at 909 ps, V3), so with the select it comes to about +20 to +35 ps before repair, at the floor of +20 ps, and it has no RTL fallback because the release has no spare cycle. The context offer kept +57.6 ps and comes to about +10 to +30 ps.
     - Minor
     - The plan gives these estimates, names both as path classes of the derivative, and lists the tag macro path among the classes without an RTL fallback, whose fallback stays the macro lead by a copy of the ``completion`` root gate (V3).
     - Path classes of each derivative trial, ``test=fence`` (7 cycles) on the derivative's release netlist
   * - X7
     - The power plan starts from release 1.4's 37.17 mW, while the derivative is built by release 2.0's flow, whose layout drew 41.22 mW at 1.1 GHz, or 37.47 mW scaled to 1.0 GHz, because its repairs and input pads added about 0.3 mW. With the 1.3 mW that the plan adds, the derivative comes to about 38.8 mW against 39.0 mW. The breakdown by class that the change request asks for is missing. The fallback, gates on the beat counters after the first layout, would change the RTL after the outline, pins and grid are fixed on the first synthesis, and its enable includes a context issue, which never writes a beat counter.
     - Moderate
     - The plan gives the estimate by class against release 1.4 (registers about +0.7 mW, clock tree about +0.3 mW, logic about +0.3 mW) on a base of 37.2 to 37.5 mW. The beat counters are gated from the first synthesis, in the derivative alone, in groups of 16 contexts opened by an R beat of the group. That saves about 0.4 mW of clock pin power (about 0.6 fJ a cycle at TT for each of 768 flops) and leaves the engine's netlist as it is.
     - Power breakdown of the first placement trial and of the release run against release 1.4, ``make load-gates`` and the idle check on the derivative
   * - X8
     - The engine's pins come from a map written from release 1.2's final layout, and the derivative has no layout to take one from. The plan gives each group an edge half but no range. At the south end of the east edge the register-file row reaches the core edge, and its macros obstruct M1 to M4 up to about 37 um, where release 1.2 has 202 east pins, 121 of them on M4. Placed from the corner, the 537 B and R pins would start beside the tag files.
     - Minor
     - The plan gives the pin ranges on the die edges. On the west, ``req_`` takes 115.6 to 229.0 um and ``rsp_`` 2.2 to 115.6 um. On the east, B and R take 38 to 95 um (9.4 pins per um) and AW, W and AR 95 to 229 um (5.5 per um), clear of the register-file row. A script writes the derivative's map from these ranges in the order of the port registers.
     - Floorplan check of the derivative, congestion map of its first global route trial

The review of release 1.2 also worked through cases that needed no change: the outline (35,860 um\ :sup:`2`, aspect 1.434, 52.09%, with 312 um\ :sup:`2` of growth and 372 um\ :sup:`2` of shrinkage left before the floorplan check fails), the pins per edge (at most 16% of the tracks of an edge), the descriptor read (about 77 um of wire to the farthest bit, about 380 of 970 ps) and the clock tree (4 to 5 levels below each root gate, about 330 ps of insertion at SS, the farthest sink 354 um from the clock pin against 368 um before).

The review also recomputed three budgets that needed no change: the uncontended fence release (6 stages against 7 cycles), the one-cycle counter forwarding (about 700 of 970 ps) and the descriptor read into its register (about 420 to 450 of 970 ps). As built, the release takes exactly 7 cycles (4 in ``completion`` and 3 in ``mem_master``), so it has no margin. It is measured by ``test=fence``.

The review of the far-memory derivative also worked through cases that needed no change. With all 512 tags in flight on one counter and a fence on it, the in-flight count reaches 512 in its 10 bits, the pending registers' count is as wide as the in-flight count, the completion unit's count of open writes has 10 bits, and the in-flight bit clears with the update of the last B response, so the fence releases 7 cycles after that handshake. The offer queue holds tags freed by earlier responses by then. A B response for tag 511 and an R beat for context 127 in the first cycle after a core reset cannot be legal, since nothing issues before ``req_tready`` rises after 256 cycles. ``m_axi_bready`` stays low through the 128 cycles of counter clearing and ``m_axi_rready`` rises in the second cycle, the free lists hold every tag and context from the first cycle, and no tag or context entry is valid until its issue writes it, as for tag 255 and context 63 of the engine. The host model must drop its transactions on ``rst_n`` and may return no ID that is not outstanding. A get split at 4 KiB with contexts 0 to 63 held at the host takes contexts 64 and 65 in consecutive cycles, because the offer register reloads in the cycle of the first take. Each R beat then indexes its own beat counter and the 128-word context file by its 7-bit ID, every reply beat carries its own offset, and a host read error logs the context in ``ERR_LOG`` bits 8:0. A test reaches these contexts only by holding 64 gets at the host, since the offer takes the lowest free context.

The review also recomputed the derivative's arithmetic, which needed no change: the rate table (min(1, tags / *R*) and contexts / *R*, rounded), the outline (35,350 um\ :sup:`2` at 52%, a width of 156.13 um rounded up to 156.384 um, a height of 226.757 um rounded to 226.800 um, aspect 1.450, 51.8%), the macro rows (26.4 um of core on each side of the descriptor row and 47.3 um west of the 109.1 um register-file row), the bumps (3 columns and 5 rows with every pad on the 160.704 x 231.120 um die, the outer bump centres 30.35 um from the west and east edges and 15.56 um from the south and north edges), the ``ERR_LOG`` fields (1 + 3 + 10 + 9 + 9 = 32 bits, with causes 1 to 7 in 3 bits), the cells and area (about 800 flops and 18,380 um\ :sup:`2`) and sign-off's drop at peak (about 1.66%).
