Specification
=============

Torbernite-RMA is the remote memory access engine of one 400G port of the NIC. It serves one-sided puts and gets from the transport layer into memory windows that software has registered. A request enters on the west edge, is checked against its window descriptor, and leaves as AXI4 traffic to host memory on the east edge. Write responses return out of order and update completion counters. Read data returns from the east and leaves as reply beats on the west edge. Software configures the engine over AXI4-Lite on the north edge.

The engine is one flat hardened block, ``rma_engine``, in ASAP7 at 1.0 GHz, and release 2.0 is a grade of it signed off at 1.1 GHz (see `Speed grade of 1.1 GHz`_). It holds 60,152 synthesized cells in release 2.0 (run 25) and 11 SRAM macros and has its own power grid fed from bumps. A derivative for hosts with a longer memory path, ``rma_engine_far``, has 512 write tags and 128 get contexts and is built from the same RTL (see `Far-memory derivative`_), and holds 62,775 synthesized cells and 12 SRAM macros in release 3.0 (run 28). Ports, registers, header and descriptor formats, and the ordering rules seen at the ports are specified in the interface specification (``doc/interface.rst``). This document gives the design behind them and derives its sizes and margins.

The sizes below are derived by hand. Where a run has measured one, the result follows with the run that made it. Runs are recorded under ``runs/``. Bench figures come from the bench check of the first whole sign-off run (run 05), which runs ``test=workload``, ``test=fence``, ``test=counters``, ``test=latency`` and ``test=backpressure``. Figures that no run has measured yet are marked *planned*, with the run that will measure them. Every figure on an SRAM path rests on the typical-only macro models and is an estimate.

Units
-----

================  =============================================================  ==========================================  ===============
Unit              Function                                                       Macros                                      Clock
================  =============================================================  ==========================================  ===============
``request_path``  Request port and skid, header decode, window check, payload    4 x 256x128 single-port (descriptor table)  ``clk``, gate 1
                  delay and rotator, framing check, descriptor clearing
``mem_master``    Issue stage, fence hold, request queue of ``REQ_QUEUE_DEPTH``  none                                        ``clk``, gate 2
                  entries, AW, W and AR output registers
``completion``    B port register, write tags, counter banks with forwarding     2 x 128x64 1R1W (tags),                     ``clk``, gate 3
                  and pending registers, in-flight bits                          4 x 128x64 1R1W (counters)
``get_return``    R port register, get contexts, beat counters, reply register   1 x 64x64 1R1W (get contexts)               ``clk``, gate 4
``csr``           AXI4-Lite slave, registers, descriptor staging, ``irq``        none                                        ``ctrl_clk``
``csr_core``      Core side of register access, error counters and error log     none                                        ``clk``
``clock_reset``   Reset synchronizers, root clock gates                          none                                        both
================  =============================================================  ==========================================  ===============

``request_path`` holds the parser, the window check and the payload alignment. ``REQ_QUEUE_DEPTH`` is a parameter of ``rma_engine`` (8 to 32 allowed). It is set to 8, because the first synthesis gave 77,086 cells at 16 entries with the completion unit still a stub (run 01), already past the planned 50,000 cells, and 8 is the allowed depth nearest that plan. At depth 8 the whole RTL synthesizes to 71,386 to 71,397 cells, 21,710 of them registers (runs 04 and 05).

Pipeline
--------

Every stage ends in a register. Cycle *k* below is the cycle in which the register of stage *k* holds its result, counted from the cycle of the input handshake (cycle 0).

Puts
~~~~

=====  =========================================================================================================
Cycle  Register that holds the request in this cycle
=====  =========================================================================================================
1      Request port register (``req_tdata``, ``req_tkeep``, ``req_tuser``, ``req_tlast``). The header is decoded
       and the handle drives the descriptor macro address.
2      Descriptor macro input register. The macro reads. The payload is in the first of three delay stages.
3      Descriptor register, after the 4:1 bank mux.
4      Verdict register (key, permission, length and bounds) and host address (``base * 4096 + offset``).
       The payload leaves its third delay stage in step with the verdict.
5      Rotator, first stage (payload to host byte lanes, strobes).
6      Rotator, second stage, merged with the bytes carried from the previous beat.
7      Issue slot in ``mem_master`` (two entries, so that the ready toward ``request_path`` is a register).
       The issue stage takes a free tag, sets the in-flight bit and checks the fence.
8      Request queue entry. An empty queue costs only this cycle.
9      AW and W output registers. ``m_axi_awvalid`` and ``m_axi_wvalid`` are high.
=====  =========================================================================================================

An aligned single-beat put therefore reaches AW and W in cycle 9 when the queue is empty. A request that finds the engine idle waits one more cycle while the root gate of ``request_path`` opens, and so does a request taken in the cycle right after it. Both reach AW, W or AR in cycle 10, ``req_tready`` is low for one cycle, and later requests reach them in cycle 9. A fenced request issues one cycle later, even when its counter has nothing in flight, and the requests behind it follow it. Stages 1 to 6 are built in ``request_path`` (``rx_parser``, ``window_check`` and ``payload_align``), and stages 7 to 9 in ``mem_master``. A put that fails the check is dropped at stage 4 with its payload. The header fields that later stages need travel beside the payload, and ``req_tready`` falls only when the skid register is full.

A put is split into bursts at every 4 KiB host boundary, so it makes one or two bursts. A burst of ``n`` bytes whose first byte lies at host byte lane ``a`` (the host address modulo 64) takes ceil((``a`` + ``n``) / 64) W beats, against ceil(``n`` / 64) payload beats. The rotator needs a second beat only when the put's last byte spills past the end of a host beat, so a put never needs more than one W beat beyond its payload beats.

==================================  =============  =======  ======
Put                                 Payload beats  W beats  Bursts
==================================  =============  =======  ======
64 bytes at lane 0                  1              1        1
64 bytes at lane 32                 1              2        1
32 bytes at lane 16                 1              1        1
4096 bytes at lane 0, page aligned  64             64       1
4096 bytes at page offset 0x20      64             65       2
64 bytes at page offset 0xFE0       1              2        2
==================================  =============  =======  ======

A stream of unaligned 64-byte puts needs two W beats for every request beat, so it runs at half rate on the W channel, 500 puts per 1,000 cycles. Only host-aligned puts count toward the throughput target of one header and one 64-byte beat per cycle. Unaligned streams are measured and reported separately by ``test=workload`` (planned).

``test=workload`` measured 1,000 headers and 1,000 beats per 1,000 cycles for host-aligned puts mixed with one-line gets (run 05). A second window with gets of up to four lines measured 997 to 998, with each get split at 4 KiB costing one cycle (997 with 8 split gets in 3,000 cycles).

A request queue entry holds one W beat with its burst fields (data 512, strobes 64, address 64, tag 8, last and flags), about 660 bits. An unaligned put takes one entry per W beat.

Gets and replies
~~~~~~~~~~~~~~~~

A get follows the put stages 1 to 4 as a single beat, keeps its place in the stream through stages 5 and 6, and takes a free get context as its ARID at the issue stage. ``m_axi_arvalid`` is high in cycle 9, or in cycle 10 when the get finds the engine idle or is taken in the cycle right after a request that did. A get is split at 4 KiB boundaries like a put, and each burst takes its own context. A get that fails the check becomes one reply beat with status ACCESS at stage 4, which joins the reply stream.

=====  ====================================================================================================
Cycle  Register that holds the R beat in this cycle
=====  ====================================================================================================
1      R port register. ``m_axi_rid`` drives the context macro address.
2      Read stage. The context macro reads, and the R data waits beside it.
3      Build stage. The context entry is registered after the macro, and ``rsp_tkeep`` and the reply offset
       are formed.
4      Reply output register. ``rsp_tvalid`` is high.
=====  ====================================================================================================

A context entry holds the reply tag (12 bits), the window offset of the burst's first requested byte (40 bits) and the position of the burst's last requested byte counted from the first host lane of the burst (12 bits, since a burst lies within one 4 KiB page), which fill the 64-bit word exactly. ``m_axi_rready`` is a register, raised only while every stage of the reply path could take a beat, so the R port register needs no skid. Because every window starts on a 4 KiB host boundary, the host lane of a requested byte equals its window offset modulo 64, so each reply beat's offset and ``rsp_tkeep`` follow from the entry and the beat's index. The beat index of each context is kept in 64 six-bit counters in flops, because the macro's one write port is taken by the AR issue. R beats of different contexts interleave, so every reply beat carries the window offset of its own first requested byte.

Completion and fence
--------------------

Write tags
~~~~~~~~~~

Each burst of a put takes a free tag (0 to 255) at the issue stage, which is its AWID. The tag entry, in two 128x64 macros, holds the burst's counter (9 bits) and byte count (13 bits). A tag is free again after its B handshake. The free list is a 256-bit register.

Counter banks
~~~~~~~~~~~~~

Each of the 512 counters is a 64-bit macro word that holds a 40-bit completed count in bytes and a 9-bit in-flight count in bursts. Counters are spread over four banks by the low two bits of the counter number, and the other seven bits address the word. A bank does one read-modify-write per cycle: read in one cycle, update and result register in the next, macro write in the third.

A bank takes updates from three sources:

* the issue stage adds one in-flight burst,
* a B response takes one in-flight burst away and, with OKAY or EXOKAY, adds the burst's byte count from its tag entry,
* software reads a counter or clears its completed count.

An issue and a completion that name the same counter in the same cycle are one update, which leaves the in-flight count unchanged and adds the bytes. A completion always takes the bank's slot. An issue increment that loses the slot to a completion of another counter is kept in one of four pending registers of its bank, keyed by counter, and an increment for a counter that already has a pending register is added to it. A pending increment is applied together with the next update of its counter, or alone in any cycle in which its bank has no other update. The issue stage stalls only when the bank's four pending registers are full with other counters.

Software access gets a slot at least once every 16 cycles. When the granted slot displaces an issue increment, the increment goes to a pending register. When it displaces a completion, that response waits in the B port register for one cycle with ``m_axi_bready`` low. A read of ``CNT_LO`` latches the whole counter word in ``csr``, and ``CNT_HI`` returns the latch.

Forwarding
~~~~~~~~~~

Back-to-back updates to one counter are forwarded in one cycle. The update takes its old value from a 3:1 mux of the macro read data, the result register and the write register, whose write has not yet reached the macro (the register file returns the old word when read and written in the same cycle). It then adds the 40-bit byte count and the 9-bit in-flight change and passes a 2:1 mux for a software clear. The path is timed in `Forwarding path`_.

In-flight bits and fence
~~~~~~~~~~~~~~~~~~~~~~~~

A 512-bit register holds one in-flight-nonzero bit per counter, so the fence check needs no macro read. The issue stage sets a counter's bit in the cycle it issues a burst. The update pipeline clears the bit only when the in-flight count reaches zero and no increment for that counter is pending in the pipeline or in the pending registers.

A request with ``fence`` set whose counter bit is set waits at the issue stage, and every later request waits behind it. A fenced request that follows an issue on its own counter sees the bit that this issue set one cycle earlier, so it waits for that burst too. An uncontended fence releases in 7 cycles, exactly the limit (see `Fence release`_).

Host errors
~~~~~~~~~~~

A B response with SLVERR or DECERR takes one in-flight burst away and adds no bytes, so a fence on that counter still releases, and it increments ``ERR_HOST`` and logs the tag and counter. An R beat with SLVERR or DECERR becomes a reply beat with status HOSTERR and is logged in the same way. Error events are counted in the core domain, in ``csr_core``.

Descriptor writes
~~~~~~~~~~~~~~~~~

Software writes the four descriptor words into staging registers in ``csr``. The write of ``DESC_WORD3`` is passed to the core, which holds new requests before the window check, waits until the check stages are empty, the queue has drained and every tag and context is free, and then writes all 128 bits in one macro access. Only then does ``csr`` answer on the AXI4-Lite B channel. Every request therefore sees either the whole old or the whole new descriptor, and when the answer arrives the old window is no longer used. Note that a descriptor write stalls request traffic for about one host round trip, so you should batch window changes.

After a core reset every descriptor reads as zero, which is invalid, and every window must be registered again.

Memories
--------

================  =====  ===============================  ============  ====================  ===================  ==========
Use               Count  Macro                            Words x bits  Size (um)             Wrapper              Power (mW)
================  =====  ===============================  ============  ====================  ===================  ==========
Descriptor table  4      ``fakeram_256x128``              256 x 128     16.72 x 84.0          ``sram_sp_256x128``  3.0 each
Write tags        2      ``fakeregfile_128x64`` 128 x 64  8.36 x 33.6   ``sram_1r1w_128x64``  1.5 each
Counter banks     4      ``fakeregfile_128x64`` 128 x 64  8.36 x 33.6   ``sram_1r1w_128x64``  1.5 each
Get contexts      1      ``fakeregfile_64x64``            64 x 64       8.36 x 28.0           ``sram_1r1w_64x64``  1.0
================  =====  ===============================  ============  ====================  ===================  ==========

The 11 macros take 7,540 um\ :sup:`2` and are counted at 22 mW in total. Every macro sits behind its wrapper, which ties the register files' write masks high, except in the tag files of the derivative (see `Far-memory derivative`_). All macro pins are on M4 on the macro's west edge.

The project simulates its own behavioral models of the three macros (``sim/``). The kit ships no correct model of the register files, and its RAM model ORs written data into the word. The own models give a read-before-write RAM and register files that, when a word is read in the cycle in which it is written, return unknown data in the bits being written and the stored value in the others. The counter forwarding does not depend on that read, because it takes the word being written from its own register (``written_word_q``).

The macros have typical Liberty views only. Their cell delays carry a 10% derate in place of the 5% used for standard cells, and every figure that rests on them, SRAM paths and power alike, is an estimate. The kit's macro Liberty states placeholder power. Power analysis counts each macro at the figure in the table, and the flow builds run-time copies of the macro Liberty with internal power removed and timing unchanged (``flow/macro_liberty.py``), so the placeholder is not counted as well. Sign-off reads the same copies through its macro entries, so it counts each macro once (see `Power grid and bumps`_).

Clocks
------

=========================  =======  ======  ========================================================  ======
Clock                      Port     Period  Mode                                                      Source
=========================  =======  ======  ========================================================  ======
``core_clk`` ``clk``       1.0 ns   func    Core clock
``ctrl_clk`` ``ctrl_clk``  2.0 ns   func    Divided 2:1 outside the block from the source of ``clk``
``core_clk`` ``clk``       10.0 ns  shift   Tester
``ctrl_clk`` ``ctrl_clk``  10.0 ns  shift   Tester, from the same source as ``clk``
=========================  =======  ======  ========================================================  ======

Setup uncertainty is 30 ps and hold uncertainty 8 ps. On-chip variation is 5% on cells and nets, 10% on macro cells.

The rising edges of ``ctrl_clk`` coincide with every other rising edge of ``clk`` at the block pins. The constraints declare ``ctrl_clk`` as a generated clock of ``clk`` divided by two, so paths between the domains are timed as synchronous paths of one core period and carry no exception, and the clock tree is balanced across both clocks. Every transfer between the domains is a toggle handshake whose levels are held until the other side has taken them, so no event is lost and none acts twice, whichever core edge coincides with a control edge. The core therefore keeps no copy of the control clock's phase.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Each pin is asynchronous and passes a two-register synchronizer in its own domain. Every register takes its reset synchronously, because the ASAP7 scan flops have no asynchronous reset, so the clocks must run while a reset is asserted. What each reset does at the ports is given in the interface specification, Resets.

After a core reset the engine clears all 1,024 descriptors, all 512 counters, the tag and context free lists and the in-flight bits. The four descriptor banks are cleared in parallel in 256 cycles, and the counter banks in 128 cycles within them. ``req_tready`` and ``STATUS.ready`` rise only after the clearing. The host fabric behind ``m_axi_`` is reset with ``rst_n``, so no response from before the reset arrives after it. While the core is in reset or clearing, ``csr`` answers core accesses with SLVERR, and an answer to an access made before a control reset is discarded by a sequence bit.

After a core reset in the middle of a packet, the transport layer goes on sending the rest of it. Beats without ``first`` are taken and discarded until a beat with ``first`` starts a packet, and each counts as a framing error.

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``. Full scan puts every register into one of 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``), about 1,360 cells each at ``REQ_QUEUE_DEPTH`` 8 (21,710 flops and one lockup latch, run 04). Shift at 100 MHz loads a chain in about 14 us. Synthesis maps every register to a DFFHQN flop, and the flow swaps them for SDFH scan flops after the floorplan and stitches the chains by location after a first global placement. While ``scan_en`` is high every clock gate is held open, so that every chain shifts.

An SDFH flop inverts from its scan input into its state. A chain of N cells therefore holds N inversions, the first between ``scan_in`` and the first cell, plus one for every register whose complement synthesis keeps. The chain description is generated from the stitched netlist, cell by cell, with the inversion count before each cell. The scan shift simulation loads and unloads patterns that are not symmetric through the tester's translation and compares cell states by instance name. It passed three loads through all 16 chains without a mismatch (run 05).

Clock gating and idle power
---------------------------

Four root clock gates stop whole branches near the clock root: one for ``request_path``, ``mem_master``, ``completion`` and ``get_return`` each. Each enable is registered one cycle ahead from upstream activity and outstanding work, so the path from the enable to a gate near the root starts at a register. The core reset also opens each gate directly, without the register, so that the registers under a gate that was closed take their reset on the same edge as every other register of the core. A gate is held open while its domain is in reset, during the clearing after a core reset, and while ``scan_en`` is high. The R and B port registers sit under the ``get_return`` and ``completion`` gates, because responses arrive only while work is outstanding. The request skid register is clocked only when it loads.

Below the root gates, the wide registers that hold their value in most cycles of the workload are clocked
only in the cycles in which they load. Each has a clock gate of its own through the ``clock_gate`` wrapper,
whose enable is the register's load condition and whose test enable is ``scan_en``. A gated register has no
hold multiplexer, and the gate's enable replaces the multiplexer's select. The gates were chosen from the power
breakdown of release 1.0 (run 09).

=========================================  ==========  ======  =============================================================
Registers                                  Unit        Flops   Gate opens in a cycle in which
=========================================  ==========  ======  =============================================================
Request queue entry, one gate each (8)     mem_master  659     a beat waits in the issue slots, the queue is not full and the
                                                               entry is the next to be written
Issue slot, one gate each (2)              mem_master  726     the slot takes a beat from ``payload_align``
Skid register of each output register      mem_master  78-630  the output register's input takes a word while the output
(AW, W, AR, reply)                         get_return          register holds one that its port does not take
Output register (AW, W, AR, reply)         mem_master  78-630  the output register is empty or its port takes the word, and
                                           get_return          a new word is there (in the skid or at the input)
R port stage (data, ID, response, last)    get_return  520     the R handshake completes (``m_axi_rvalid`` and
                                                               ``m_axi_rready``)
Context read stage (data, error, index)    get_return  519     the R port stage holds a beat that moves on
Reply build stage (data, error, index,     get_return  583     the context read stage holds a beat that moves on
context)
Beat counters, one gate per 16 contexts    get_return  768     a beat of a context of the group moves on from the R port
(8), ``rma_engine_far`` only                                   stage, or the core reset is asserted
=========================================  ==========  ======  =============================================================

The output registers and the R port stage keep their last word while their valid flag is low, where they
loaded every free cycle before. Nothing reads them then, and the ports show a word only with its valid flag.
The remaining groups of 32 flops or more that run 09 lists are left ungated. The burst plan registers of
``payload_align`` load on every head beat, which is every beat of the workload. Each of the others holds 64
flops or fewer and would save under 0.1 mW, and the context store register's load condition comes from the
issue decision, which is too late in the cycle for a gate.

Idle means the link is up with no requests. The limit is standard-cell idle power at most 15% of full-load power. At idle the following registers still toggle:

=========================================================  =========  ============
Registers                                                  Flops      Clock
=========================================================  =========  ============
Request valid register, gate enables, reset synchronizers  about 10   ``clk``
``csr_core`` command sequence and error event registers    about 70   ``clk``
``csr``                                                    about 480  ``ctrl_clk``
=========================================================  =========  ============

The wide registers of ``csr_core`` (error counters, error log and the 128-bit data register, about 690 flops) sit under a gate of their own, opened one cycle ahead of every update. They clear one cycle after the rest of the core, and the log's fill level is held low in that cycle, so that ``IRQ_STATUS`` and ``irq`` never show the log from before a core reset. At idle about 320 flops toggle at the core rate, counting the control domain at half rate. Under full load the 21,710 flops take about 15,100 clock edges a cycle, because the gated groups below the root gates are clocked only when they load (the registers' power fell from 29.6 to 20.6 mW with the gates, runs 08 and 11), so the flop clock pins at idle come to about 2.1% of their full-load power. The trunk above the gates and the leakage of the whole block add to this. The figure is measured from the activity of ``test=idle`` against that of ``test=workload``. The idle check of run 05 measured 1.2% (0.68 of 57.53 mW), that of run 08 1.2% (0.68 of 56.77 mW), that of run 12 1.7% (0.64 of 38.43 mW), and that of run 16 1.7% (0.65 of 37.99 mW), against the limit of 15%.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle at 52% utilization and no longer than 1.5:1, planned at 1:1.45 to leave room for rounding to the grid. It is taller than wide, which gives the heavily pinned west and east edges their length and keeps the west-to-east crossing short. The width is the square root of the core area over 1.45, rounded up to 0.432 um (the common step of the sites and the M5 tracks). The height is 1.45 times the width, rounded to the nearest 2.16 um (the common step of the rows and the M4 tracks). An IO ring of 2.16 um on each side gives the die.

Release 1.2 derives the outline again from the release 1.1 netlist, whose synthesized cells and macros take 17,822 um\ :sup:`2` (10,282 um\ :sup:`2` of cells and 7,540 of macros). At 52% the core needs 34,273 um\ :sup:`2`, so the width is 153.792 um and the height 222.480 um.

=====================  ==========================  ==========================  ==========================
Outline                Release 1.0 (run 04)        Release 1.1 (run 12)        Release 1.2 (run 16)
=====================  ==========================  ==========================  ==========================
Cells and macros       19,405 um2                  17,822 um2                  17,822 um2
Core                   160.704 x 233.280 um        160.704 x 233.280 um        153.792 x 222.480 um
Die                    165.024 x 237.600 um        165.024 x 237.600 um        158.112 x 226.800 um
Die area               39,210 um2                  39,210 um2                  35,860 um2
Aspect                 0.695 (1:1.44)              0.695 (1:1.44)              0.697 (1:1.43)
Utilization            51.8%                       47.5%                       52.1%
=====================  ==========================  ==========================  ==========================

The planned aspect still leaves every edge and the middle band room to spare (below), so it is kept. A squarer outline would shorten the west and east edges, whose pins set the height, and a taller one would lengthen the west-to-east crossing of the payload. The outline is fixed in the floorplan script and does not follow later syntheses, because pins and bumps are placed on it. The floorplan check fails an outline whose synthesized cells and macros fill less than 51% or more than 53% of the core. `Area and outline`_ gives the estimate for each queue depth.

Macros
~~~~~~

The four descriptor macros stand in a row along the north edge, in its middle and clear of the west edge, each with a channel of 9.072 um on its west side. The row is 103.5 um wide and runs from 27.2 um to 130.8 um, which leaves about 25 um of core on each side. ``request_path``'s check stages sit directly south of it, and ``csr`` and the AXI4-Lite pins take the north edge east of it.

The seven register-file macros stand in a row along the south edge from the east edge westward, each with a channel of 7.128 um, under ``completion`` and ``get_return``. The row is 109.1 um wide and runs from 46.9 um to 156.0 um, which leaves 44.7 um of core west of it for the clock, reset and scan pins. The channels hold the pin escapes and the hold buffers of the macro inputs.

Every macro is placed on the manufacturing grid with a halo, in R0 or MY only, by a floorplan script that finds the macros by master name.

Middle band
~~~~~~~~~~~

Between the two rows, a band free of macros carries the put payload and its rotator from the request port on the west to the request queue and W on the east, and the get data from R on the east to the reply register on the west. The band is the core height less the descriptor row (84 um) and the register-file row (33.6 um), 104.9 um in release 1.2 (115.7 um in the outline of releases 1.0 and 1.1), and 102.7 um outside the halos. The 512-bit buses never cross a macro, above which only M6 runs west to east.

A vertical cut through the band crosses about 1,300 signals: the put beat with strobes and burst fields going east, and the read data and reply going west. M4 and M6 give about 36 horizontal tracks per um, about 3,780 in the 104.9 um band, so the buses take about 34% of them (31% in the old band). The core grid leaves M3 to M6 to the signals. Its only straps below M8 are the M7 straps, which run north to south and take about 6% of the M7 tracks: 14 sets of a VDD and a VSS strap at 10.95 um, an edge pair at each side and a pair beside the east side of each macro. Each M7 strap reaches the rails of its net through a via stack every 0.54 um, whose landings take part of the M4 and M6 tracks under the strap, so in the routing cells of a strap column the buses take 44 to 59% of the tracks that run straight through (39 to 53% in the old band).

Pins
~~~~

=====  =================================================  =====  =========
Edge   Ports                                              Pins   Layers
=====  =================================================  =====  =========
West   ``req_``, ``rsp_``                                 1,330  M4 and M6
East   ``m_axi_``                                         1,276  M4 and M6
North  ``s_axil_``, ``irq``                               99     M5 and M7
South  ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``,  37     M5 and M7
       ``scan_en``, ``scan_in``, ``scan_out``
=====  =================================================  =====  =========

Over the west edge of 226.8 um, 1,330 pins need 5.9 per um, and over the east edge 1,276 pins need 5.6 per um, against 36 tracks per um on M4 and M6. The 99 pins of the north edge share the 25 um east of the descriptor row, 4.0 per um against 36 tracks per um on M5 and M7, and the 37 pins of the south edge share the 44.7 um west of the register files. The pins are spread along each edge in the order of their port registers.

Power grid and bumps
--------------------

Signals route on M1 to M7. M8 and M9 carry power only. The grid has M1 and M2 rails, sparse M7 straps that leave M3 to M6 to the buses in the middle band, coarse M5, M6 and M7 straps over the macros, and dense wide straps on M8 and M9.

VDD and VSS bumps alternate at a 50 um pitch in both directions and land on M9, so the nearest bump of the same rail is 70.7 um away on the diagonal. The bump map is written by the project and read by both the grid script and the IR analysis, and each bump is modeled as the M9 strap points under its pad. The array is centered on the outline with every 20 um pad on the die, because a pad past the edge would land on a neighbour's area in the chip's bump array. The 165.024 x 237.600 um die of releases 1.0 and 1.1 held 4 columns and 5 rows, ten bumps per rail (run 02), and its outer pads reached 2.5 um past the west and east edges. Four columns need 170 um of width, so the 158.112 x 226.800 um die of release 1.2 holds 3 columns and 5 rows, 29.1 um from the west and east edges and 13.4 um from the south and north edges: 8 VDD bumps and 7 VSS bumps. At 1.25 times the release 1.1 peak of 59.5 mW (37.5 mW of standard cells and 22.0 of SRAM, run 12), 74.4 mW, the rails carry 106 mA at 0.7 V, a mean of 13.3 mA per VDD bump and 15.2 mA per VSS bump. The bumps do not share the load evenly. From the segment currents of sign-off's IR check (``make bump-currents``), at the peak of run 16 the worst VDD bump (B2_0, on the west column beside the middle) carried 18.3 mA against a mean of 10.6 mA, 1.73 times, or 22.9 mA at 1.25 times peak, and the worst VSS bump (B1_2) 14.0 mA against 12.1 mA. The power density rises with the smaller die from 1.5 to 1.7 W/mm\ :sup:`2`.

The limit is 3% static drop per rail at 1.25 times peak power. Static drop scales with current, so it is held as 2.4% at the power of the peak workload, which is the figure the sign-off IR check measures. Peak load is the sustained run of back-to-back 64-byte puts across all counter banks with every macro busy. The first estimate was 40 to 60 mW of standard cells and 22 mW of macros. With the activity of ``test=workload`` the routed block draws 55.3 mW in standard cells at sign-off (run 08, 57.5 mW in run 05), so peak power is about 77 mW, or 2.0 W/mm\ :sup:`2` on the die. At 0.7 V each VDD bump then carries about 11 mA.

============================================================  ==========  ==========  ==========
Drop                                                          VDD         VSS         Limit
============================================================  ==========  ==========  ==========
Placement, flat activity (run 04)                             1.14%       0.94%       2.4%
Routed, own check, workload activity, 1.25 x peak (run 05)    1.41%       1.43%       3%
Routed, sign-off check, kit's macro power (run 05)            3.52%       2.44%       2.4%
Routed, sign-off check, specification's macro power (run 06)  1.17%       <= 1.17%    2.4%
Release layout, own check, 1.25 x peak (run 08)               1.51%       1.51%       3%
Release layout, sign-off check at peak (run 08)               1.25%       <= 1.25%    2.4%
Release 1.1, own check, 1.25 x peak (run 12)                  1.49%       1.53%       3%
Release 1.1, sign-off check at peak (run 12)                  1.24%       <= 1.24%    2.4%
Release 1.2, 3 x 5 bumps, own check, 1.25 x peak (run 16)     2.54%       1.60%       3%
Release 1.2, sign-off check at peak (run 16)                  1.76%       <= 1.76%    2.4%
Release 1.3, own check, 1.25 x peak (run 18)                  2.59%       1.60%       3%
Release 1.3, sign-off check at peak (run 18)                  1.63%       <= 1.63%    2.4%
============================================================  ==========  ==========  ==========

The own check counts the macros at the specification's 22.0 mW. In run 05 the sign-off check failed because it read the kit's macro Liberty, whose placeholder internal power (5.4 mW a register file, 2.7 mW a RAM) came on top of the specification's figures, so the macros drew 71.9 mW for 22.0. With the flow's copies it passes at 1.17%, the worst rail (run 06).

Spare cells and metal revision
------------------------------

A fix found after tapeout should cost a few metal masks, not a new base. Release 1.3 therefore places spare cells in the base layers, and the low byte of ``ID`` gives the metal revision, so that a later change can be built and told apart in metal alone. The plan is sized from the first such change, the log overflow flag of release 1.4 (``doc/interface.rst``, log overflow). Its figures come from ``scripts/spare_plan.py``, which reads the kit's LEF and Liberty, and the measured ones from the trial layouts of release 1.3 named below. Design review rows M1 to M12 reviewed the first form of this plan.

What a metal change needs
~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow flag is one register in ``csr_core`` on the free-running core clock, with a synchronous reset and a next state that sets it on a dropped entry and clears it on the read of an empty log. The read multiplexer of ``IRQ_STATUS`` bit 1 gains one term in front of ``rdata_q[1]``, and the revision moves two nets from one tie cell to another. Synthesis merges the log's fit tests into the adders of the log counter, so few of the terms exist as nets of their own. On the trial layout the patch script (``scripts/eco_patch.py``) builds the change from 15 existing nets with one flop and 13 gates (5 NOR2, 3 AOI21, 3 inverters and 2 OAI21), 3 of them for the read term. Built from the new netlist's logic alone it would take about 30.

The change reads nets whose drivers must keep their setup margin under the added load. A tap of about 1.5 fF (an input pin and 5 um of wire) costs an SDFHx1 output about 12 ps at SS. The routed ECO stage therefore leaves the cells around the ``csr`` and ``csr_core`` registers at the sizes that repair gave them, rather than downsizing them. On the third trial layout the paths through the log state and operation registers then kept 64 to 92 ps at SS, where downsizing had left 51 to 76 ps (run 17).

``IRQ_STATUS`` reads the core domain's levels directly, as bit 0 always has, so the flag's path to ``rdata_q[1]`` is timed from the core clock at 1.0 ns. On the trial layout the log control stands in the middle band and the read multiplexer of bit 1 about 80 um away. That connection costs about 110 ps at SS against several hundred picoseconds of slack on the path, so it needs no repeater. Where a longer connection lacks the slack, a spare buffer at its middle serves as one.

Group
~~~~~

The spares stand in groups of 18 cells, each one run of cells in one row, 6.696 um long. Every cell is RVT, whose leakage is lowest, and the flop is the ``SDFHx1`` of the control and error-log registers, so a spare flop can also join a scan chain. The change of release 1.4 takes inverters and NOR2 cells first, so a group has three of each.

==========  =====  ===========  ========================  ====================================================
Cell        Count  Width (um)   Leakage TT / SS (pW)      Use
==========  =====  ===========  ========================  ====================================================
SDFHx1      1      1.350        304 / 3,995               Register, with scan
NAND2x1     2      0.324        54 / 361                  Decode and next-state logic
NOR2x1      3      0.324        107 / 908                 Decode and next-state logic
INVx1       3      0.162        53 / 453                  Inversion and polarity
AOI21x1     1      0.432        126 / 967                 Set and hold terms of a next state
OAI21x1     1      0.432        69 / 516                  Set and hold terms of a next state
AO22x1      1      0.486        86 / 1,203                Two-way select, read multiplexer bit
XOR2x1      1      0.648        206 / 2,832               Compare, count and parity
BUFx2       1      0.270        134 / 2,225               Isolation of a tapped net, repeater
HB2xp67     1      0.270        42 / 701                  Hold repair, 26 ps at FF
HB4xp67     1      0.378        39 / 670                  Hold repair, 43 ps at FF
TIELOx1     1      0.162        1 / 1                     Holds every input of the group low
TIEHIx1     1      0.162        0 / 1                     A constant one for a change
==========  =====  ===========  ========================  ====================================================

Leakage is the Liberty figure with every input low, and for the flop the larger of its two stored states. One group takes 1.808 um\ :sup:`2` and leaks 1.6 nW at TT and 17.9 nW at SS. The two HB cells and the buffer give a hold repair of 26 to 85 ps at FF on one path, and an input can take both HB cells of a group in series.

Spacing and count
~~~~~~~~~~~~~~~~~

The groups stand on a grid of 10.8 um (200 sites across and 40 rows up), centred on the core, so logic is at most about 10.8 um (Manhattan) from a group where the grid point finds room. A spare NAND2x1 that drives an ECO connection into one input at SS takes 34.0 ps over 10.8 um instead of 21.7 ps unloaded, so the wire adds 12.9 ps at the pitch, 26.3 ps at twice the pitch, 50.6 ps at 40 um and 109.6 ps at 80 um. The metal stage times the changed layout at both corners, so a connection that costs too much shows there.

Of the 14 by 20 grid points, those inside a macro, its 1.08 um halo or a pin channel get no group, since the channels hold the pin escapes and the hold buffers of the macro inputs. A point finds the nearest row with a free run within 6 rows and 6 um. On the release 1.2 floorplan that leaves 189 groups: 3,402 cells with 189 flops and 2,268 gates, 341.7 um\ :sup:`2` or 1.0% of the core, and 0.30 uW of leakage at TT (3.4 uW at SS), against 37 mW of standard-cell power and an idle limit of 15% of full load. The synthesized utilization, which the floorplan check holds to 51 to 53%, counts no spare, and the placed utilization rises by 1.0 point.

The release layout of release 1.3 (run 18) holds the 189 groups, every cell in its place from the spare stage. Its 68,930 logic cells stand a mean of 6.0 um from the nearest group (95% within 9.9 um and 99% within 21.4 um). The farthest are buffers in the pin channels of the descriptor macros, up to 63 um away. The ``csr_core`` registers are a mean of 5.4 um from a group and the ``csr`` registers 6.3 um. Every region has groups: the middle band, the strips beside the descriptor row, the strip west of the register files and the rows above them. ``make spare-spread`` gives these figures for a layout.

Placement rule
~~~~~~~~~~~~~~

A script finds the rows, macros, halos and placement blockages by query and places the groups before global placement, so that placement flows around them. Each cell is FIRM and ``dont_touch``, as are the tie nets, so placement, repair, the clock tree and the fillers never move, resize or remove them. All inputs of a group, the flop's clock, scan enable, scan input and data input included, are tied to the group's own ``TIELOx1``, and the outputs are open, so a change in metal alone disconnects an input from the tie net and connects it to its new net. Spares are named by group, cell and index (``spare_g04_04_NOR2x1_2``), and a change picks them by cell type and distance. The floorplan check fails a group that is incomplete, not FIRM, off its tie net or driving a net, and the keep-out check fails any cell in a halo. After a change the check skips the tie and output tests of the spares that the change lists as used.

Spare flops and scan
~~~~~~~~~~~~~~~~~~~~

A spare flop is on no chain, and the chain description leaves it out. A change that uses one connects its clock pin to a leaf net of the tree that the register needs, picked first by its root and clock gates and then by distance, since the leaves nearest the log control are those of the gated wide registers, whose arrivals lie about 42 ps earlier at SS. The pin and about 3 um of wire add about 0.9 fF to a leaf of 17 sinks, whose arrivals then move by about 1 ps at SS.

The flop also joins a chain, so that the chains stay balanced and the new register can be tested. On the trial layout 14 chains hold 1,357 cells and two 1,356. The change puts the flop on the nearest link of a 1,356-cell chain whose next flop takes the same clock root and clock gates: the spare's scan input takes the link's scan net, the next flop's scan input takes the spare's output, and its scan enable joins the next flop's. That chain grows to 1,357 cells. Its scan wire can grow by up to about 80 um, which only helps hold on a shift path. The number of inversions of the chain changes, so the chain description and the shift simulation are written again from the changed layout.

Metal revision
~~~~~~~~~~~~~~

The revision byte of ``ID`` comes from eight tie cells in the ``revision_id`` wrapper, one for each bit, which synthesis keeps as instantiated cells. The spare stage adds a tie cell of the other value, with its output open, that placement puts beside each, and detailed placement fixes both. One metal change then moves a bit's net from one to the other. Release 1.3 reads 0x01 and release 1.4 0x02.

The change of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds the log overflow flag and sets the revision to 0x02 in metal alone, on the release 1.3 layout
(runs 19 and 20). The patch script built the change from 15 nets of the layout with 13 gates and one flop, the
metal stage placed them on the nearest spares of 8 groups and added 4 spare buffers where a patch net reached
farther than 30 um, so 18 spares were used, and routed 46 nets again. The flag's flop stands in the middle band
beside the log control, takes a leaf of the free-running core clock and joins the chain of ``scan_out[3]``,
which grows from 1,356 to 1,357 cells. The read term of ``IRQ_STATUS`` bit 1 stands near the read multiplexer
of ``csr``, about 100 um from the flop, which reaches it through a spare buffer. No cell is moved or resized. The spare flop takes the new register's
name, and sign-off's frozen check counts 3 cells added and 3 removed by name (run 20). Every base layer, M8, M9
and the vias V7 and V8 are unchanged, so the change needs the masks of M1 to M7 and of the vias V1 to V6.

Budgets
-------

Flops per stage
~~~~~~~~~~~~~~~

The registers that carry a 512-bit beat dominate. The request port and the AW, W, AR and reply output registers have a skid register of the same width, because their ready signals cross the boundary.

=========================================================================  ===========
Registers                                                                  Flops
=========================================================================  ===========
Request port register and skid (512 data, 64 keep, 119 user, last, valid)  1,394
Header through stages 2 to 4, with the descriptor after the bank mux       about 510
Payload delay, three stages of 578                                         1,734
Rotator, two stages with burst fields, and the carried previous beat       about 2,030
Framing and clearing state                                                 about 50
**request_path**                                                           **5,720**
Issue slots, two beats of 726                                              1,452
AW, W and AR output registers and skids                                    1,470
Queue pointers and issue state                                             about 60
**mem_master without the queue**                                           **2,980**
B port register and skid, tag free list, tag table staging                 about 340
Counter update pipelines, four banks                                       about 720
Pending registers, four per bank (valid, word address, 9-bit count)        272
In-flight-nonzero bits                                                     512
Software access                                                            about 60
**completion**                                                             **1,900**
R port register                                                            521
Read stage and build stage, with the context entry                         1,102
Reply output register and skid                                             1,260
Beat counters (64 x 6), context free list and offer                        about 550
**get_return**                                                             **3,430**
``csr``, ``csr_core``, ``clock_reset``                                     about 1,250
**Total without the request queue**                                        **15,300**
Request queue, per entry                                                   660
=========================================================================  ===========

Synthesis of the whole RTL gave 21,710 registers at depth 8 (run 04), against 20,600 counted here. The first synthesis counted the units at depth 16 with ``completion`` a stub (run 01). ``mem_master`` and ``get_return`` match the count. ``request_path`` holds about 1,300 flops more, nearly all in ``payload_align`` (5,128), whose stages carry the burst plan of both halves of a split request and per-lane select and shift masks beside the beat.

==============================  ====================  ==================================================
Unit                            Counted at depth 16   Synthesized
==============================  ====================  ==================================================
``request_path``                5,720                 7,042 (run 01)
``mem_master``                  13,540                13,497 (run 01)
``completion``                  1,900                 1,787 registers on its root gate (run 05)
``get_return``                  3,430                 3,484 (run 01)
``csr``, ``csr_core``,          about 1,250           1,109 (run 01)
``clock_reset``
==============================  ====================  ==================================================

Area and outline
~~~~~~~~~~~~~~~~

Cell area is estimated at 0.44 um\ :sup:`2` per flop (the SDFHx1 at 0.36 um\ :sup:`2` and its share of the muxes in front of it) plus about 2,900 um\ :sup:`2` for the rotator, the compares and adders, the clock tree and the hold buffers. The core area is the cell area plus 7,540 um\ :sup:`2` of macros, divided by 0.52. Cells count the flops, about one combinational cell per flop and about 5,600 hold buffers.

The hold estimate above assumed that the hold buffers come from the macro inputs, whose views ask for 50 ps of hold. The routed layouts showed otherwise. Of the 8,280 hold buffers of run 05, 15 led to a macro input, while 4,906 led to scan inputs and 2,991 to data inputs of flops. They came from the repair margins, 15 ps after the clock tree and 10 ps on the global routes, which were set while the flow's timing disagreed with sign-off's, and which every short flop-to-flop and scan path then had to meet. With the flow timed on its own extraction, within 1.5 ps of sign-off's hold (run 07), the margins are 3 ps after the tree and 2 ps on extracted wires, the HB delay cells are allowed, and the macros are clocked ahead of their registers. The layout of run 07 holds 2,597 hold cells. 1,816 follow a flop, and all but 8 of these lie on scan paths between neighbours in a chain, where the scan input sees the clock-to-output time alone and the clock skew between the two flops. Each of those 1,805 links joins flops on different leaf nets of the clock tree, while none of the 11,656 links within one leaf needed a cell. 749 follow an input port, whose minimum delay of 0 ps at the mean clock arrival the port budgets fix. No macro input has one.

===================  ======  ===============  ==========  ============  ============
``REQ_QUEUE_DEPTH``  Flops   Cell area (um2)  Core (um2)  Outline (um)  Cells
===================  ======  ===============  ==========  ============  ============
8                    20,600  11,900           37,500      161 x 233     about 47,000
16                   25,800  14,300           41,900      170 x 247     about 57,000
32                   36,400  18,900           50,900      188 x 271     about 78,000
===================  ======  ===============  ==========  ============  ============

With these counts depth 8 comes nearest the planned 50,000 cells, and the planned depth of 16 gives about 57,000. The depth was set to 8 after the first synthesis gave 77,086 cells at 16 without ``completion`` (run 01). At depth 8 the whole RTL gave 71,397 cells (run 04) against about 47,000 here. Synthesis maps about 2.3 small combinational cells to each flop rather than one, so the count is higher while the area estimate held. The core of 160.704 x 233.280 um (37,490 um\ :sup:`2`) matches the row for depth 8. After routing the block holds 88,594 cells without fill and taps (run 05), and 82,656 with the hold repair of run 07 (run 08). Note that the depth also sets how long a host stall stays hidden from the transport port (see `Sustained put rate under host latency`_).

Port budgets
~~~~~~~~~~~~

Every port is registered inside the block, so a port path holds only a buffer and wire. Port delays count from the mean clock arrival at the registers, minimum delays are 0 ns, every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

====================  ============  =============  ===================================
Ports                 Clock         Outside delay  Left inside after 30 ps uncertainty
====================  ============  =============  ===================================
``req_``, ``rsp_``    ``core_clk``  400 ps         570 ps
``m_axi_``            ``core_clk``  500 ps         470 ps
``s_axil_``, ``irq``  ``ctrl_clk``  1.0 ns         970 ps
All, shift mode       10 ns         4.0 ns         5.97 ns
====================  ============  =============  ===================================

The port registers are placed within about 20 um of their pins, so the margin is several hundred picoseconds on every interface. Sign-off measured the port register skew against the mean arrival at 8.8 ps (run 05), 8.5 ps (run 08), 8.9 ps (run 12) and 11.4 ps (run 16), within its limit of 50 ps.

SRAM read path
~~~~~~~~~~~~~~

The descriptor read into the descriptor register is the tightest macro path of the request pipeline.

======================================================================  =============
Step                                                                    ps
======================================================================  =============
Macro clock to output, 218 ps typical with the 10% derate               240
4:1 bank mux and about 60 um of wire from the farthest macro about 150
Register setup                                                          about 30
**Path**                                                                **about 420**
**Budget (1,000 ps less 30 ps uncertainty)**                            **970**
======================================================================  =============

The compare stage that follows starts from a register and holds a 32-bit equality, a 41-bit add and compare for the bounds and the host address add, about 350 ps. Both rest on the typical macro model and are estimates. Neither is among the worst paths. At placement the worst ``window_check`` endpoint had 64.1 ps of slack with ideal clocks (run 04), and at sign-off no path of the block has less than +110.5 ps at SS (run 08) and +62.7 ps in release 1.1 (run 12). The descriptor macros are clocked 31 to 62 ps ahead of their registers in release 1.0 and 24 to 49 ps in release 1.1, which gives the read path more than 480 ps of slack (run 07) and 468 ps or more (run 11) on the flow's extraction.

Setup floor for downsizing
~~~~~~~~~~~~~~~~~~~~~~~~~~

After its repair rounds the ECO stage gives setup slack back as smaller cells. Every cell whose worst path at SS
keeps 40 ps over the floor takes the next smaller drive of its family in the same threshold flavor, and the
repair that follows restores the floor on any path that several such changes took below it. The floor was
50 ps, the release floor of the worst setup slack in ``func``, up to release 1.4. The 1.1 GHz grade holds
+18 ps at sign-off, and the flow's floor is 25 ps. These allowances keep the floor safe:

- The flow's extraction reads 5 to 12 ps less setup slack than sign-off's (run 07), and on the release 1.4
  layout at 909 ps from 5.2 ps more (a port input into a clock gate) to 36.1 ps less (run 22). That difference
  is kept as margin rather than spent, so a path that ends at the floor in the flow reads the release floor or
  more at sign-off.
- The SRAM paths rest on typical views, which sign-off times at SS with a 10% derate. How far a real slow-corner
  macro would fall outside that is unknown, so the cells on paths into and out of the macros keep their size
  and their slack (468 ps or more on the descriptor read, run 11).
- Hold cells, port buffers and the clock network keep their cells, so that hold and the port and clock
  figures do not move with the downsizing.

Hold is repaired at FF with 8.5 ps in hand, the release floor of 2.9 ps plus the 5.4 ps by which the flow's
extraction read more hold slack than sign-off's on the worst input paths of the release 1.2 layout (run 15,
``make correlate``), rounded up. Release 1.1 used 4.5 ps, from the 1.5 ps measured on the release 1.0 layout
(run 07). Only the ends under the margin are repaired, so the larger margin costs a cell on each end between
the two margins and no more.

Forwarding path
~~~~~~~~~~~~~~~

===========================================================  =============
Step                                                         ps
===========================================================  =============
Counter macro clock to output, with the 10% derate           240
3:1 forwarding mux                                           about 60
40-bit add, with the 9-bit in-flight update and zero detect  about 250
in parallel
2:1 mux for a software clear                                 about 40
Wire and register setup                                      about 110
**Path**                                                     **about 700**
**Budget**                                                   **970**
===========================================================  =============

The path from the result register through the same mux and add is about 240 ps shorter. At placement this was the worst path of the block, with 52.9 ps of slack rather than about 270 ps (run 04, ideal clocks). The macro took the 240 ps counted, and the mux and add behind it 580 ps against about 350 ps counted. At sign-off the path from the counter macro through the mux and add into ``result_word_q`` has +119.7 ps at SS, behind the burst plan of ``payload_align`` (+110.5 ps) and the tag offer of ``completion`` (+114.4 ps) (run 07, the same layout as run 08). In release 1.1 the counter macros' read paths keep 75 to 86 ps on the flow's extraction (run 11), because the macros are clocked 9 to 13 ps after their registers' mean.

Fence release
~~~~~~~~~~~~~

Counted from the cycle of the B handshake (cycle 0) to the cycle in which the held request's AWVALID or ARVALID is first high:

=====  =====================================================================================================
Cycle  Step
=====  =====================================================================================================
1      B port register. ``m_axi_bid`` drives the tag macro address.
2      Tag macro input register. The macro reads, and the entry's counter drives the counter macro address.
3      Counter macro input register. The macro reads, and the update and the zero detect against the pending
       registers run. The result register and the in-flight bit are loaded at the end of the cycle.
4      In-flight bit register. ``fence_busy`` falls.
5      Fence sample register in the issue stage. The held request advances.
6      Request queue entry.
7      AW or AR output register. ``m_axi_awvalid`` or ``m_axi_arvalid`` is high.
=====  =====================================================================================================

The release takes 7 cycles, 4 in ``completion`` and 3 in ``mem_master``, which is exactly the limit. ``mem_master`` samples the fence check one cycle before it uses it, to keep the counter lookup out of the issue path. The plan was 6 cycles, with the check driven from the next state of the in-flight bit in cycle 3. As built, ``completion`` drives ``fence_busy`` from the bit register, which costs the cycle of margin. ``test=fence`` measured 7 cycles for uncontended fences and for a fence on every counter (run 05).

Counter streams
~~~~~~~~~~~~~~~

A stream of host-aligned 64-byte puts issues one burst and completes one burst per cycle in steady state.

*One counter.* The issue and the completion name the same counter every cycle and are applied as one update, which uses the bank's one slot exactly. The stream runs at one put per cycle.

*Up to four counters of one bank* (for example counters 1 and 5, or a stride-4 stream over 0, 4, 8 and 12). Every cycle the bank gets one completion and one issue. Where they name different counters the completion takes the slot and applies that counter's pending increment with it, and the issue joins its own counter's pending register. Each counter in the rotation holds at most one pending register, so four registers are enough, and the stream runs at one put per cycle. A fifth counter in the same bank would fill them, because the bank then has no free slot.

*Random counters over 512, with 200 cycles of host latency.* Each bank gets an issue and a completion with probability 1/4 each, so an issue loses the slot to a completion of another counter in 1/16 of cycles per bank. If a pending increment waited for the next update of its own counter, that update would mostly be its own completion one round trip later, so each register would be held for up to 200 cycles. A bank would need about 1/16 x 166 = 10 registers (166 cycles is the expected time to the next update of the counter within the round trip), and with four the pending registers of the four banks drain at most 16 increments per 200 cycles. The put rate *r* then settles where the losses, *r*\ :sup:`2`/4 per cycle, equal that drain, at about 0.57 puts per cycle.

Pending increments are therefore also applied in any cycle in which their bank has no other update. A bank has no issue and no completion in (3/4)\ :sup:`2` = 9/16 of cycles, so a pending increment waits about two cycles. The number of full pending registers in a bank falls off by a factor of 1/16 / 9/16 = 1/9 per register, so all four are full in about 1.5 x 10\ :sup:`-4` of cycles and an issue stall occurs about 0.04 times per 1,000 cycles.

``test=counters`` measured these streams (run 05):

===============================================  =====================
Stream                                           Puts per 1,000 cycles
===============================================  =====================
One counter                                      1,000
Stride 4 over counters 2, 6, 10 and 14           1,000
Random over 512, 200 cycles of host latency      999
Six counters of one bank, slowest of four banks  805
===============================================  =====================

Six counters of one bank fill its four pending registers, so the issue stage stalls. That rate is reported and is not held to a target.

Sustained put rate under host latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each burst holds its tag from the issue stage to its B handshake. With a round trip of *R* cycles the 256 tags allow at most 256 / *R* bursts per cycle, so the sustained rate of host-aligned 64-byte puts is about min(1, 256 / *R*).

===================  ==============
Round trip (cycles)  Puts per cycle
===================  ==============
up to 256            1.0
300                  0.85
400                  0.64
1,000                0.26
===================  ==============

The request queue does not raise this rate, because its entries already hold tags. It absorbs stalls of ``m_axi_awready`` or ``m_axi_wready``. Starting from an empty queue, a stall of up to ``REQ_QUEUE_DEPTH`` - 2 cycles (6, 14 or 30) fills the queue without ``req_tready`` falling, and a longer one reaches the transport port. Two entries are lost to registered flags, which keep the queue's pop out of its 659-bit write enable. An entry always spends one cycle in the queue, because the count and the empty flag are registers, so one entry is taken at full rate. The full flag is also a register, so a write is refused in a cycle that pops a full queue, which leaves seven entries usable. The skid buffer of the AW and W channels adds nothing, since its own ready is registered and restarts the pop one cycle late. Taking the pop into the write enable would give ``REQ_QUEUE_DEPTH`` - 1 cycles, at the cost of a 659-bit enable that waits on ``m_axi_awready``. Two more entries give the planned 8 cycles for about 1,300 flops. Note that a stream that stays at full rate drains no entry after a stall, so each later stall reaches the port at once, whatever the depth, until a gap in the traffic empties the queue. Gets are bounded in the same way by 64 contexts, at about 64 / *R* bursts per cycle.

At 300 cycles of host latency ``test=latency`` measured 825 puts and 209 one-beat gets per 1,000 cycles (run 05), against 0.85 and 0.21 per cycle from these bounds. Each tag and context is also held for some cycles of the engine's own pipeline, so the round trip comes to about 306 to 310 cycles. ``test=backpressure`` steps the AW and W stall by one cycle, each from a drained queue, and measured 6 cycles hidden from the transport port at depth 8 (run 08), which matches ``REQ_QUEUE_DEPTH`` - 2. Run 05 had found between 4 and 7 cycles, because its stalls followed each other in a stream at full rate, so the queue still held the backlog of the stall before. Stalling AW alone or W alone gives the same 6 cycles, since every single-beat put needs room on both channels.

Targets
~~~~~~~

===========================================  ===============================================  ==================================================
Target                                       Plan                                             Result
===========================================  ===============================================  ==================================================
Setup at SS 0.63 V 100 C, hold at SS and FF  Every stage ends in a register, 5% OCV, 10% on   Met in both modes, +58.5 ps setup at SS, +5.6 ps
                                             macros, 30/8 ps uncertainty                      hold at FF (run 16)
Throughput, host-aligned puts                One header and one beat per cycle, at least 998  1,000 headers and 1,000 beats (``test=workload``,
                                             per 1,000 cycles                                 run 16)
Fence release                                6 cycles, limit 7                                7 cycles as built (``test=fence``, run 16)
Counter forwarding                           About 700 of 970 ps                              52.9 ps of slack at placement (run 04)
Cells                                        About 57,000 at depth 16                         71,397 at depth 8 (run 04); with the register
                                                                                              gates 59,666 synthesized, 69,037 routed (run 16)
Utilization 52%, aspect at most 1.5          Outline from the first synthesis, derived again  51.8%, aspect 0.695 (run 04); 47.4% in the same
                                             from the release 1.1 netlist                     outline with the register gates (run 11); 52.1%,
                                                                                              aspect 0.697 for release 1.2 (run 16)
SLVT at most 35% of cells                    LVT and RVT only                                 0.0% of 69,037 cells (run 16)
Static IR 3% at 1.25 x peak                  Bumps and M8/M9 mesh, held at 2.4% at peak       2.54% and 1.60% (own check, run 16), sign-off
                                                                                              1.76% at peak (run 16)
Standard-cell idle power at most 15%         Four root gates, about 2.1% on flop clock pins   1.7% (run 16)
===========================================  ===============================================  ==================================================

Speed grade of 1.1 GHz
----------------------

Release 2.0 is a faster grade of the same engine. It has the same function, register map, pins and outline as
release 1.4 and closes the core clock at 909 ps (1.1 GHz), with the control clock at 1,818 ps, divided 2:1 and
synchronous as before. You can put it in the place of release 1.4 and run the core clock 10% faster. The
specification's limits stay those of 1.0 GHz, which the grade meets with room. This section is the plan of the
grade, derived from the release 1.4 layout and revised after the design review of rows V1 to V9.

The corners, the OCV derates and the uncertainties (30 ps setup, 8 ps hold) are unchanged. The port budgets keep
their absolute values, because the wire outside the block sets them, so they take a larger share of the
shorter cycle:

====================  ============  =============  ==============================  ==============================
Ports                 Clock         Outside delay  Left inside at 1.0 GHz          Left inside at 1.1 GHz
====================  ============  =============  ==============================  ==============================
``req_``, ``rsp_``    ``core_clk``  400 ps         570 ps                          479 ps
``m_axi_``            ``core_clk``  500 ps         470 ps                          379 ps
``s_axil_``, ``irq``  ``ctrl_clk``  1.0 ns         970 ps                          788 ps
All, shift mode       10 ns         4.0 ns         5.97 ns                         5.97 ns
====================  ============  =============  ==============================  ==============================

Paths by class
~~~~~~~~~~~~~~

The release 1.4 layout was built again from its commit and timed by class on the flow's extraction at SS, once
with its own constraints and once with the core clock at 909 ps (``make path-classes``, run 22). The floor is
+18 ps at sign-off, 2% of the period, and the flow aims at +25 ps. On the same layout sign-off read from 5.2 ps
less than the flow (a transport input into a skid gate) to 36.1 ps more (the payload crossing, the rotator,
the fence sample and the host outputs), so the flow's aim holds the floor on every class but the port inputs
into clock gates, which sign-off's check reads on the release layout. The gain column is what each class
needs to reach +25 ps in the flow.

======================  ====================================================  =========  ========  =======  ==================================
Class                   Worst path of release 1.4                             1,000 ps   909 ps    Gain     Planned fix
======================  ====================================================  =========  ========  =======  ==================================
Counter macro read      ``g_bank[3].u_counters`` to ``result_word_q[18]``     +53.7      -37.3     62       LVT, sizing
Forwarding loop         ``result_word_q[0]`` to ``result_word_q[30]``         +138.5     +47.5     none     None, one cycle as before
In-flight bits          ``g_bank[1].u_counters`` to ``nonzero_q[269]``        +72.2      -18.8     44       LVT, sizing
Tag offer               ``free_q[97]`` to ``offer_q[0][2]``                   +53.8      -37.2     62       Buffering, placement
Issue into get return   ``read_slot_q`` to ``store_entry_q[11]``              +61.9      -29.1     54       Buffering, placement
Get context offer       ``u_get_return.free_q[1]`` to ``offer_id_q[5]``       +57.6      -33.4     58       LVT, sizing
Error counters          ``write_error_q`` to ``host_count_q[31]``             +46.1      -44.9     70       LVT, sizing
Error log               ``op_q[2]`` to ``log_q[11][27]``                      +55.3      -35.7     61       LVT, sizing
Descriptor read         ``g_bank[0].u_table`` to ``entry_q[105]``             +434.3     +343.3    none     None
Key and bounds compare  ``entry_q[41]`` to ``handle_q[1]``                    +54.8      -36.2     61       LVT, sizing
Host address add        ``c_probe_q[65]`` to ``verdict_address_q[48]``        +55.8      -35.2     60       LVT, sizing
Header into the probe   ``u_port.read_q`` to ``b_probe_q[40]``                +51.3      -39.7     65       LVT, sizing
Fence sample            ``read_slot_q`` to ``fence_ready_q``                  +52.6      -38.4     63       Buffering, placement
Payload into the queue  ``u_beat_queue.read_q`` to ``g_slot[0].data_q[53]``   +61.9      -29.1     54       LVT, buffering
Burst plan              ``b_first_bytes_q[3]`` to ``c_plan_q[68]``            +63.0      -28.0     53       LVT, sizing
Rotator                 ``e_high_shift_q[18]`` to a beat queue entry          +50.5      -40.5     66       LVT, sizing
Queue flags to request  ``beat_ready_q`` to ``advance_q``                     +347.2     +256.2    none     None
Reply build             ``build_index_q[0]`` to ``out_data_q[50]``            +52.9      -38.1     63       LVT, sizing
Root gate enables       ``enable_memory_q`` to ``u_gate_memory``              +411.6     +320.6    none     None
Register gate enables   ``queue_read_q[3]`` to ``u_write.u_out_gate``         +59.1      -31.9     57       LVT, sizing, placement
Transport inputs        ``rsp_tready`` to ``u_reply.u_skid_gate``             +136.0     +45.0     none     None
Transport outputs       ``out_data_q[4]`` to ``rsp_tuser[4]``                 +334.1     +243.1    none     None
Host inputs             ``m_axi_awready`` to ``u_address.u_skid_gate``        +73.3      -17.7     43       Buffering, placement
Host outputs            ``rready_q`` to ``m_axi_rready``                      +170.2     +79.2     none     None
Configuration inputs    ``s_axil_awvalid`` to ``write_address_q[3]``          +609.3     +427.3    none     None
Configuration outputs   ``rdata_q[23]`` to ``s_axil_rdata[23]``               +594.6     +412.6    none     None
Control to core         ``command_toggle_q`` to ``u_csr_core.enable_q``       +261.7     +170.7    none     None
Core to control         ``u_core_reset.sync_q`` to ``u_csr.rdata_q[1]``       +76.6      -14.4     40       LVT, sizing
======================  ====================================================  =========  ========  =======  ==================================

Slacks are in ps. Sign-off's five worst core-clock paths at SS on the same layout (run 20) are the error counter
path at +53.8 ps, two counter macro reads into ``result_word_q[23]`` and ``[18]`` at +54.4 and +57.9 ps, the
header into the window probe at +56.9 ps and the reply build at +57.7 ps. Its worst path from the core clock to
the control clock is the reset status bit into ``rdata_q[1]``, at +91.3 ps, timed over one core period. The
classes are the groups of the worst endpoints. At 909 ps the flow's extraction puts 1,377 endpoints of release
1.4 under +25 ps, and the repairs act on every endpoint, not on the classes alone.

Every path that misses at 909 ps misses by under 45 ps, and none needs more than 70 ps, about 8% of its delay.
At SS with a mid-table load an LVT cell is 19 to 24% faster than its RVT twin (NAND2x1, AO22x1 and XOR2x1), and
release 1.4 has 10% LVT cells, so the repairs of placement, the clock tree, global routing and the ECO stage can
give the logic classes their gain by sizing and LVT swaps. The tag offer, the issue stage into ``get_return``,
the fence sample and the host inputs are ruled by their loads and wire rather than by their thresholds (the
fence sample drives 45, 24 and 13 loads over 263 um), so their fix is buffering and placement at the new period.
Flops and clock gates keep the cells that synthesis and the scan swap give them.

SLVT cells are left out of the grade, although the limit allows 35% of cells. The abstract of the block carries a
whole-die obstruction on every layer that the layout uses, implant layers included. Release 1.4's LEF obstructs
LVTN, LVTP, RVTN and RVTP, and a single SLVT cell adds SLVTN and SLVTP, so the LEF would no longer equal release
1.4's. An SLVT cell at SS is another 15 to 19% faster than its LVT twin, which is the reserve if the layout misses.
Synthesis keeps mapping to LVT and RVT.

The counter forwarding stays one cycle (mux, 40-bit add, mux) and keeps 47.5 ps at 909 ps with no change, and
the uncontended fence release stays 7 cycles, since no register is added. No RTL change is planned. The classes
on the fence release (the tag macro read, the counter macro read into the result register and the in-flight
bits, the fence sample) and on the forwarding have no RTL fallback, because a register on any of them makes the
release 8 cycles against the limit of 7, or the forwarding two cycles. Their fallback is the lead of the counter
and tag macros over their registers, which the clock tree stage aims at 40 ps and which reaches only -7.4 to
+2.1 ps, since the move up the branch stops at the ``completion`` root gate. A copy of that gate beside the
register-file row would give the lead, with the hold of the macro inputs checked at FF.

The root gate enables start at registers and keep more than 300 ps. The register gate enables and the host
inputs into the skid gates are the tight gate paths. A root gate is clocked about 80 ps after the clock pin at
SS, while a register gate sits lower: on the worst register gate path ``u_mem_master.u_write.u_out_gate`` is
clocked at 167 ps and its launching register ``queue_read_q[3]`` at 306 ps, so 139 ps of skew and the gate's
setup of 73 ps (ICGx4, RVT) stand against the path before any logic. The skew between gated branches comes from
these differences and from the tree's balance below the gates, which the clock check of sign-off holds at the
registers on port paths.

Synthesis reads the 1,000 ps clock as missed by 6 ps, with the port path from ``u_get_return.rready_q`` to
``m_axi_rready`` as its latest, while the layout closes with +53.8 ps at sign-off and that port path keeps
+170.2 ps in the flow. The estimate is about 60 ps short of the layout on the worst path and about 176 ps on
that port path, because it puts a buffer at each port and a clock tree of its own estimate ahead of the
registers. At 909 ps it reads the clock as missed by 5 ps, with ``u_get_return.u_reply.out_valid_q`` to
``rsp_tvalid`` as its latest, for 60,163 cells (59,850 at 1,000 ps, run 22). The plan rests on the layout's
paths, not on that estimate.

Power and drop at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. Release 1.4 draws 37.17 mW of standard cells at the workload (run 20), so the
grade is planned at 40.89 mW and held to 42.9 mW, 5% more. By class (release 1.3's breakdown, run 18, which the
metal change of release 1.4 leaves within 0.01 mW):

==========================  =================  ======================  ==================
Class                       Release 1.4        Scaled to 1.1 GHz       Held to
==========================  =================  ======================  ==================
Registers                   20.42 mW           22.46 mW
Clock tree and gates        6.05 mW            6.66 mW
Hold cells                  0.22 mW            0.24 mW
Logic and repair buffers    10.46 mW           11.51 mW
**Total**                   **37.17 mW**       **40.89 mW**            **42.9 mW**
==========================  =================  ======================  ==================

Idle power scales with the clock as full-load power does, so its share stays near release 1.4's 1.7% against
the limit of 15%.

The macros are counted at the clock-scaled figures, 3.3 mW per 256x128, 1.65 mW per 128x64 and 1.1 mW per 64x64,
24.2 mW for the 11 macros. Release 1.4's own check read 2.59% on VDD and 1.60% on VSS at 1.25 times its peak of
38.12 mW of cells and 22.0 mW of macros (run 20). Static drop scales with current, so with both drawing 1/0.909
times as much the grade comes to about 2.85% on VDD and 1.76% on VSS, and at the power ceiling of 42.9 mW of
cells to about 2.94% on VDD. Sign-off counts the macros at the specification's 1.0 GHz figures, so at peak it
reads about 1.63% x 62.9 / 59.2 = 1.73%, against 2.4%. The own check scales the macro figures by the period of
``design.json``.

The worst drop lies in the register-file row on the south edge, not in the middle band: on release 1.4 the
worst VDD point is beside the clock buffer of the get context macro at (52.3, 27.8) um, every point within 70%
of it lies below 36 um, and the middle band's worst is 1.37%. No grid change is planned. If a trial's own check,
scaled to the power ceiling, reads more than 2.9% on a rail, each pin channel of the register-file row gets a
VDD and VSS strap pair on M7 and the macro grid's M5 to M7 straps a finer pitch. M8, M9, the bumps and the LEF
stay unchanged, since the abstract's supply pins lie on M9 alone.

Area, spares and hold
~~~~~~~~~~~~~~~~~~~~~

Synthesis at 909 ps gives 17,675.5 um\ :sup:`2` of cells and macros by its own count, and the floorplan check
reads the same netlist as 17,829 um\ :sup:`2`, 52.1% of the core, inside the 51 to 53% of the outline (run 22).
Upsizing and threshold swaps in the layout do not count toward that figure. The spares of release 1.3 (189 groups
of 18 RVT cells on a 10.8 um grid) and the eight revision tie pairs are placed in the new base by the same stage,
so a later metal change works on release 2.0 as release 1.4 did on 1.3.

A hold cell is a cell that hold repair adds, named ``hold*``, or any delay cell that is not a spare, port buffers
that hold repair resized into delay cells among them. Release 1.3 held 1,348, against at most 1,298, because the
buffers of the functional ports were ``dont_touch``, so hold repair on an input path put its delay cells ahead of
the buffer. The buffers are kept from setup repair, which could remove one, and freed for hold repair, which
only adds and resizes cells, so an input buffer can become the delay of its own path.

Before hold repair, the first registers of the inputs miss hold at FF by 28 to 43 ps (run 24): the budget counts
from a register near the mean clock arrival, early-derated, while the capturing register is late-derated, and
the hold uncertainty and the flop's hold time come on top of that, against about 11 ps of port buffer and wire.
Hold repair pads each register on its own, so an input that feeds two registers took two delay cells, and with
the port buffers freed most chains ended at a register (1,569 hold cells in run 23). The tree stage therefore
pads each functional input once: one delay cell beside its registers drives all loads of the port buffer and is
sized until the worst of them has 13 ps at FF on placement estimates, where setup at SS has 90 ps to spare.
Hold repair does the rest. Clocking the input registers ahead of the mean instead would need a lead of about 64
ps at SS, beyond sign-off's port skew limit of 45.45 ps.

Grade results
~~~~~~~~~~~~~

The release layout of the grade (run 25) is the third trial of run 22 with each functional input padded once at
the tree stage (run 24), built again from an empty build. The release candidate without the pads (run 23) met
every target but the hold cells.

===========================================  ==========================================  ========================================
Target                                       Plan                                        Result (run 25)
===========================================  ==========================================  ========================================
Setup at SS in ``func``, at least +18 ps     Every class to +25 ps in the flow by LVT,   +28.2 ps, the issue stage into
                                             sizing, buffering and placement             ``get_return``
Hold at FF, at least +2.9 ps                 8.5 ps in hand in the flow                  +5.2 ps, +15.9 ps at SS
Standard-cell power, at most 42.9 mW         40.89 mW                                    41.22 mW
IR at 1.25 x peak, at most 3%                About 2.85% on VDD                          2.73% VDD, 1.76% VSS
IR at peak by sign-off, at most 2.4%         About 1.73%                                 1.72% VDD, 1.38% VSS
Idle share, at most 15%                      About 1.7%                                  1.6%
SLVT, at most 35%                            None                                        0 (12.6% LVT)
Hold cells, at most 1,298                    Port buffers freed for hold repair; then    1,286 (1,569 in run 23)
                                             one pad per input (run 24)
Utilization, 51 to 53%                       52.1%                                       52.1%
Fence release and forwarding                 7 cycles and one cycle, no RTL change       7 cycles (``test=fence``), one cycle
===========================================  ==========================================  ========================================

Far-memory derivative
---------------------

The derivative ``rma_engine_far`` serves hosts whose memory sits 400 to 500 cycles away. It is the engine with
512 write tags and 128 get contexts, so that puts keep the full rate up to a round trip of about 500 cycles and
gets double their rate. Both blocks come from the same RTL. ``rma_engine`` takes the sizes as parameters
(``WRITE_TAGS``, 256, and ``GET_CONTEXTS``, 64, beside ``REQ_QUEUE_DEPTH``), and ``rma_engine_far`` is a top of
its own that instantiates the engine as ``u_engine`` with 512 and 128, so that both blocks can stand on one
die. The derivative runs at the specification's 1.0 GHz with the same clocks, modes, corners, derates,
uncertainties and port budgets. ``REQ_QUEUE_DEPTH`` stays 8, because the queue does not raise the rate under
latency (see `Sustained put rate under host latency`_). The flow, the constraints and the scripts are the
engine's, driven by the design description of each block (``design.json`` and ``designs/rma_engine_far.json``).
Every instance pattern in them takes the top's prefix from the description (none for the engine, ``u_engine.``
for the derivative), and a pattern that finds no instance stops its stage or check.

What the sizes change
~~~~~~~~~~~~~~~~~~~~~

==============================================  ======================  ======================
Item                                            ``rma_engine``          ``rma_engine_far``
==============================================  ======================  ======================
Write tags (``m_axi_awid``, ``m_axi_bid``)      256, 8 bits             512, 9 bits
Get contexts (``m_axi_arid``, ``m_axi_rid``)    64, 6 bits              128, 7 bits
In-flight count of a counter                    9 bits (0 to 256)       10 bits (0 to 512)
``ID``                                          0x524D_4102             0x524D_4601
``CNT_HI`` in-flight field                      bits 24:16              bits 25:16
``ERR_LOG`` fields                              cause 30:27, handle     cause 30:28, handle
                                                26:17, counter 16:8,    27:18, counter 17:9,
                                                id 7:0                  id 8:0
Tag free list, context free list                256 and 64 bits         512 and 128 bits
Beat counters                                   64 x 6 bits             128 x 6 bits
==============================================  ======================  ======================

Every burst may take a tag on the same counter, so the in-flight count must reach the number of tags. The
counter word keeps its 40-bit completed count and holds the in-flight count in the bits above it, 49 of 64 bits
in the engine and 50 in the derivative. The error log's id field needs a ninth bit for a tag. Its 32 bits are
all used, so the cause field, whose codes run from 1 to 7, gives up its top bit in the derivative. The ``ID``
tells the two apart: bits 15:8 read 0x41 on the engine and 0x46 on the derivative, and bits 7:0 keep the metal
revision, which starts at 0x01 in the derivative's first release. Software that reads ``ID`` can therefore
choose the register layout. All other ports, registers and formats are the engine's.

Memories
~~~~~~~~

The derivative holds 12 macros of the three types whose power the specification fixes.

================  =====  ========================  =============================================  ==========
Use               Count  Macro                     Entries                                        Power (mW)
================  =====  ========================  =============================================  ==========
Descriptor table  4      ``fakeram_256x128``       1,024 descriptors, as the engine               3.0 each
Write tags        2      ``fakeregfile_128x64``    512 entries, two 22-bit entries in each word    1.5 each
Counter banks     4      ``fakeregfile_128x64``    512 counters, as the engine                    1.5 each
Get contexts      2      ``fakeregfile_64x64``     128 entries of 64 bits, 64 in each             1.0 each
================  =====  ========================  =============================================  ==========

A tag entry holds 22 bits (counter and byte count), so two entries share a 64-bit word. The low tag bit picks the
half, the high tag bit the macro and the other seven bits the word. The issue stage writes its half alone through
the register file's write mask, which the derivative's tag file wrapper drives (the engine's wrappers keep it tied
high), with the entry placed in both halves. The B response reads the whole word and selects its half. A write of
one half never meets a read of the same half, because a tag is read only after its B response and written only
while it is free. A read of the other half in the cycle of the write is the normal case once responses return out
of order, so the design requires the macro to return the stored bits that are not being written. The project's
model returns unknown data for the bits being written and the stored value for the others, so that a use of a half
being written shows in four-state runs. Two more tag macros would cost 2 x 282 um\ :sup:`2`, 3 mW and two more pin
channels in the register-file row for nothing that the mask does not give.

The context entry already fills a 64-bit word, so the 128 contexts take two 64x64 register files, and context
bit 6 picks the file. The plan first held them in one 128x64 register file, 47 um\ :sup:`2` larger and 1.0 mW
less than two 64x64 files. The specification's limits give a power figure to each of the three macro types, and
sign-off looks for every type of that list in the layout, so the derivative keeps a 64x64 register file (first
sign-off trial, run 28). The read data passes a 2:1 selection by the context bit that the read registered
(``error_context_q``), on the path from the macros into the build stage. The 12 macros
draw 23.0 mW, against 22.0 mW in the engine, and take 7,774 um\ :sup:`2`.

Free lists and offers
~~~~~~~~~~~~~~~~~~~~~

The tag offer keeps two free tags ready for the issue stage. It picks the lowest free tag in two levels: a group
level that finds the first group with a free tag, and a pick within that group. It kept +53.8 ps at SS at
1.0 GHz in release 1.4 (`Speed grade of 1.1 GHz`_). Over 512 tags in one offer the longest path would gain two
gate levels, about 60 to 100 ps at SS, and about 15 um of wire, which leaves about -15 to -65 ps before repair.
The derivative keeps the two levels with 32 groups of 16 and takes the group level's OR out of the loop: each
group's free flag is a register loaded from the free list's next state, so it equals the OR of its 16 free bits
in every cycle, and the pick starts from 32 flags and the free bits. An assertion in ``completion`` holds the
flags to the free bits. The engine's logic does not change. Note that the group choice itself must not be
registered, because a choice made one cycle earlier can name a group whose last free tag the previous push took,
and the offer would then carry a tag that is in flight. If a trial misses this class, the free list is split by
tag bit 8 into two halves of 256, each with the engine's offer, and the issue takes the lower half's offer while
it is valid.

The context offer picks the lowest free context in one cycle. At 128 contexts the pick uses the same grouped
search as the tags in place of a 128-bit carry, so its depth grows by one level, about 30 to 50 ps at SS, not by
a doubled carry chain. From release 1.4's +57.6 ps it comes to about +10 to +30 ps before repair.

Fence release and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fence release keeps its 7 cycles and the forwarding its one cycle, because no register is added. In cycle 2 of
the release the tag entry selects its half before it drives the counter macro address, one 2:1 mux level more on
the path from the tag macro to the counter macro (about 40 to 60 ps at SS). The tag macro read into
``from_written_q`` keeps about +77 ps at 1.0 GHz on release 1.4, so it comes to about +20 to +35 ps before repair.
It has no RTL fallback, since the release has no spare cycle, and its fallback is the macro lead of `Speed grade
of 1.1 GHz`_. The forwarding adds a 10-bit in-flight change in place of a 9-bit one, beside the 40-bit add that
sets its delay. The in-flight bit of a counter clears as before, when its count reaches zero with nothing pending,
so a fence on a counter that holds all 512 tags releases 7 cycles after the B handshake of the last one.

The protocol models check tags and counters as symmetric sets at their smallest sizes and count bursts and not
bits, so the sizes do not change what they check. The shared tag word is not in the models. It is covered by
the testbench, which issues and completes neighbouring tags of one word in the same cycles.

Rates under latency
~~~~~~~~~~~~~~~~~~~

A burst holds its tag for the round trip *R* plus about 10 cycles inside the block (run 25 measured 825 puts per
1,000 cycles at *R* = 300 against 853 from *R* alone). The bound on host-aligned 64-byte puts is min(1, tags /
*R*), and on one-beat gets contexts / *R*:

===================  ==================  ==================  ==================  ==================
Round trip (cycles)  Puts, engine        Puts, derivative    Gets, engine        Gets, derivative
===================  ==================  ==================  ==================  ==================
256                  1,000               1,000               250                 500
300                  853                 1,000               213                 427
400                  640                 1,000               160                 320
500                  512                 1,000               128                 256
600                  427                 853                 107                 213
===================  ==================  ==================  ==================  ==================

Figures are per 1,000 cycles. At 500 cycles the derivative's 512 tags cover the loop of about 510 cycles with
nothing to spare, so its put rate there is planned at about 1,000 and may read a few puts lower. The testbench
measures the table (``test=latency``) and holds the derivative to at least 990 puts and 300 gets per 1,000
cycles at 400 cycles. The measured rates (``tb/rate_table.sh``, run 28) follow the bound:

===================  ==================  ==================  ==================  ==================
Round trip (cycles)  Puts, engine        Puts, derivative    Gets, engine        Gets, derivative
===================  ==================  ==================  ==================  ==================
256                  977                 1,000               244                 488
300                  835                 999                 209                 418
400                  630                 999                 157                 315
500                  505                 999                 126                 252
600                  422                 844                 105                 211
===================  ==================  ==================  ==================  ==================

The latency run now counts whole rounds of IDs, so the engine's figure at 300 cycles reads 835 to 836 where the
fixed window of run 05 to run 25 read 825.

Cells and area
~~~~~~~~~~~~~~

The engine synthesizes to 60,152 cells and 17,829 um\ :sup:`2` of cells and macros (run 25). The derivative adds
about 800 flops: 256 in the tag free list, 384 in the beat counters, 64 in the context free list and one bit in
each in-flight register of the counter pipelines and the pending registers. At about 0.44 um\ :sup:`2` per flop
with its logic, and the wider offers and beat counter muxes, this adds about 500 um\ :sup:`2` of cells and 47
um\ :sup:`2` of macro. The plan is about 62,500 cells and 18,380 um\ :sup:`2`. The limits name about 52,500 cells
for the derivative, scaled from the engine's planned 50,000, which the engine itself exceeds by 20% (see
`Area and outline`_). The ceiling of 105,000 cells leaves room for the layout's buffers, hold cells and spares.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of `Outline`_ from the derivative's first synthesis. At the planned 18,380 um\
:sup:`2` the core needs 35,350 um\ :sup:`2` at 52%, so the width is 156.384 um and the height 226.800 um (1:1.45),
with a die of 160.704 x 231.120 um and about 51.8% utilization. The floorplan script reads the outline from the
derivative's settings, and the floorplan check holds it to 51 to 53% of its synthesis.

The macro rows are the engine's. The descriptor row stands in the middle of the north edge. The register-file
row runs from the east edge westward with the counter and tag files under ``completion`` and the two context
files westmost under ``get_return``. The tallest register file is 33.6 um, so the middle band is 109.2 um,
and a vertical cut through it has about 3,930 tracks on M4 and M6 for about 1,300 signals.

In release 2.0 the cells of ``get_return`` are split between the north-west and south-west corners, because the
reply pins are spread over the whole west edge among the request pins. The derivative's pins follow the data
flow instead:

=====  ======================================================  =====  =========  =================================
Edge   Ports                                                   Pins   Layers     Placement
=====  ======================================================  =====  =========  =================================
West   ``req_``                                                698    M4, M6     North half, beside the descriptor
                                                                                 row and the window check
West   ``rsp_``                                                632    M4, M6     South half, beside the context file
East   ``m_axi_`` write and read address, W                    743    M4, M6     North and middle, beside the
                                                                                 request queue
East   ``m_axi_`` B and R                                      537    M4, M6     South, beside ``completion`` and
                                                                                 the R port register
North  ``s_axil_``, ``irq``                                    99     M5, M7     East of the descriptor row
South  ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``,        37     M5, M7     West of the register files
       ``scan_en``, ``scan_in``, ``scan_out``
=====  ======================================================  =====  =========  =================================

``get_return`` then stands in the south half: R enters on the east, the context file reads at the west end of
the register-file row, and the reply leaves on the west below the middle of the edge. ``request_path`` holds the
north-west and ``mem_master`` the east. On the die edges ``req_`` takes 115.6 to 229.0 um and ``rsp_`` 2.2 to
115.6 um of the west, 6.2 and 5.6 pins per um. On the east, B and R take 38 to 95 um (9.4 pins per um) and
AW, W and AR 95 to 229 um (5.5 per um), because the register-file macros obstruct M1 to M4 below about 37 um.
Every edge stays under 36 tracks per um on M4 and M6. A script writes the derivative's pin map from these
ranges in the order of the port registers.

Bumps, grid and drop
~~~~~~~~~~~~~~~~~~~~

The die of 160.704 x 231.120 um holds 3 columns and 5 rows of bumps at a 50 um pitch with every pad on the die
(four columns would need 170 um), 8 VDD and 7 VSS alternating, as the engine. The grid is the engine's: M1 and M2
rails, M7 straps in the band, coarse M5 to M7 straps over the macros and wide M8 and M9 straps.

The derivative is planned at 38.5 mW of standard cells at the workload (below) and 22.5 mW of macros at the
specification's figures, so its peak is about 61.0 mW against release 1.4's 60.1 mW. Release 1.4's own check
read 2.59% on VDD and 1.60% on VSS at 1.25 times its peak, and its sign-off check 1.63% at peak (run 20). The
derivative is planned at about 1.66% at peak by sign-off, against 2.4%. Scaled by the block's power, the own
check would read about 2.63% on VDD at 1.25 times peak, but the worst point of the engine, beside the context
file at the west end of the register-file row, is where the derivative adds its power: 0.5 mW in the context
file and the 448 new flops of the beat counters and the context free list, about 1.1 mW on about 5.3 mW within
25 um. The own check is therefore planned at 2.6 to 3.1% on VDD against 3%. The first placement trial's own
check decides the grid. If it reads more than 2.9% on a rail, the derivative takes the row's grid change of
`Power and drop at 1.1 GHz`_ (a VDD and VSS strap pair on M7 in each pin channel and a finer pitch of the macro
straps) before any later stage.

Power
~~~~~

Release 1.4 drew 37.17 mW of standard cells at the workload (run 20). Release 2.0's flow drew 41.22 mW at
1.1 GHz (run 25), 37.47 mW scaled to 1.0 GHz, so the base is 37.2 to 37.5 mW. The derivative's 800 extra flops
sit under the ``completion`` and ``get_return`` root gates, which stay open through the workload, and most of
them hold their value, so they add mainly their clock pins and leaf buffers, about 1.2 uW a flop (registers
about +0.7 mW and clock tree about +0.3 mW), and about 0.3 mW of logic. That comes to 38.5 to 38.8 mW against
the limit of 39.0 mW (release 1.4 plus 5%). To keep a margin, the beat counters are gated from the first
synthesis, in the derivative alone, in groups of 16 contexts opened by an R beat of the group, which saves about
0.4 mW of clock pin power. Idle power stays near the engine's 1.7% of full load, since no idle register is
added.

Scan and spares
~~~~~~~~~~~~~~~

The derivative has 16 scan chains of about 1,410 flops, stitched by location and described cell by cell as
the engine's. Its spares follow the rule of release 1.3: groups of 18 RVT cells on a 10.8 um grid over its core,
about 195 groups, and eight revision tie pairs for ``ID`` bits 7:0, so that a metal change works on it as on the
engine. The metal stage takes the derivative's release layout as its base, and an empty patch gives its DEF.

SLVT and hold
~~~~~~~~~~~~~

The derivative's LEF is new, so the limit of 35% SLVT cells applies without the constraint of an unchanged
abstract. At 1.0 GHz the engine closed with +53.8 ps at SS without SLVT (run 20), so none is planned. The
layout may use SLVT only where a trial shows a path that LVT, sizing and buffering do not close. Hold is
repaired as in release 2.0, with each functional input padded once at the tree stage, and is held to 1,298
hold cells.

Derivative results
~~~~~~~~~~~~~~~~~~

The release layout of the derivative (run 28) has the 12 macros, the pins by data flow and the ECO's slew limit
of 310 ps. The trials before it are in run 27.

===========================================  ==========================================  ========================================
Target                                       Plan                                        Result (run 28)
===========================================  ==========================================  ========================================
Setup at SS in ``func``, at least +20 ps     Tag offer about +30 ps, the rest as the     +37.8 ps, the issue stage into
                                             engine's at 1.0 GHz                         ``get_return``; +940.2 ps in ``shift``
Hold at FF, at least +2.9 ps                 8.5 ps in hand in the flow                  +7.3 ps, +12.0 ps at SS
Cells, 52,500 planned                        About 62,500                                62,775 synthesized, 75,845 placed
Utilization 51 to 53%, aspect 1.5:1          51.8%, 1:1.45                               52.2% (12 macros), 0.695
Standard-cell power, at most 39.0 mW         38.5 to 38.8 mW                             38.32 mW
Idle share, at most 15%                      About 1.7%                                  1.7%
IR at 1.25 x peak, at most 3%                2.6 to 3.1% on VDD                          1.86% VDD, 2.60% VSS
IR at peak by sign-off, at most 2.4%         About 1.66%                                 1.68%
SLVT, at most 35%                            None                                        0 (11.3% LVT)
Hold cells, at most 1,298                    As release 2.0                              1,353, missed (run 27)
Rates at 400 cycles                          990 puts and 300 gets                       1,000 puts and 315 gets per 1,000
Fence release and forwarding                 7 cycles and one cycle                      7 cycles (``test=fence``, all 512 tags
                                                                                         on one counter), one cycle
===========================================  ==========================================  ========================================

Verification
------------

The completion and fence protocol is model-checked before its RTL (``model/``). The self-checking testbench is written from this specification and the interface specification, and its runs are selected with ``+test=NAME``. The findings of the design review, with the test or run that covers each, are listed in ``doc/design_review.rst``.
