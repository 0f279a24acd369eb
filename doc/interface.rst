Interface
=========

Two blocks are built from the same RTL and share this interface. The engine ``rma_engine`` has 256 write tags and 64 get contexts. The far-memory derivative ``rma_engine_far`` has 512 write tags and 128 get contexts, so that it keeps its rate with host memory 400 to 500 cycles away. The text and tables give the engine's values, and `Far-memory derivative`_ lists where the derivative differs.

The engine has five interfaces. The transport layer sends requests on ``req_`` and takes get replies on ``rsp_``, both on the west edge. Host memory is reached through the AXI4 master ``m_axi_`` on the east edge. Software configures the engine through the AXI4-Lite slave ``s_axil_`` and the interrupt ``irq`` on the north edge. Clocks, resets and scan enter on the south edge.

All ports except ``s_axil_`` and ``irq`` are timed by ``clk`` (the core clock, 1.0 GHz). ``s_axil_`` and ``irq`` are timed by ``ctrl_clk`` (500 MHz). Every input and output is registered inside the block.

The payload outputs of the ``rsp_`` stream and of the AW, W and AR channels (every output of the channel other than its valid flag) hold their word while the valid flag is low, except that a core reset can load them with a word that is not transferred. Before the first transfer after power-up they are unknown. Only the valid flags and the ready outputs have reset values.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ==============================================================
Port              Dir    Width   Description
================  =====  ======  ==============================================================
``clk``           in     1       Core clock, 1.0 GHz
``ctrl_clk``      in     1       Control clock, 500 MHz, divided 2:1 from the source of ``clk``
``rst_n``         in     1       Core reset, active low, asynchronous to the pin
``ctrl_rst_n``    in     1       Control reset, active low, asynchronous to the pin
``scan_en``       in     1       Scan shift enable
``scan_in``       in     16      Scan chain inputs
``scan_out``      out    16      Scan chain outputs
================  =====  ======  ==============================================================

The rising edges of ``ctrl_clk`` coincide with every other rising edge of ``clk`` at the block pins. In functional mode ``scan_en`` must be held low.

Request stream (``req_``)
~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Stream slave on ``clk``.

================  =====  ======  ==============================================================
Port              Dir    Width   Description
================  =====  ======  ==============================================================
``req_tvalid``    in     1       Beat valid
``req_tready``    out    1       Beat accepted
``req_tdata``     in     512     Payload, byte 0 in bits 7:0
``req_tkeep``     in     64      Payload byte enables
``req_tlast``     in     1       Last beat of the packet
``req_tuser``     in     119     Request header (first beat) and first-beat flag (every beat)
================  =====  ======  ==============================================================

Response stream (``rsp_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Stream master on ``clk``. Every beat is a packet of its own, so the stream has no ``tlast``.

================  =====  ======  ==============================================================
Port              Dir    Width   Description
================  =====  ======  ==============================================================
``rsp_tvalid``    out    1       Beat valid
``rsp_tready``    in     1       Beat accepted
``rsp_tdata``     out    512     One 64-byte host beat, as read
``rsp_tkeep``     out    64      Requested bytes in this beat
``rsp_tuser``     out    54      Reply header
================  =====  ======  ==============================================================

Host memory (``m_axi_``)
~~~~~~~~~~~~~~~~~~~~~~~~

AXI4 master on ``clk`` with a 512-bit data bus and 64-bit addresses. Signals that are absent take their AXI4 default values: ``AxSIZE`` is 64 bytes, ``AxBURST`` is INCR, and ``AxCACHE``, ``AxPROT``, ``AxLOCK`` and ``AxQOS`` are zero.

==================  =====  ======  ==============================================================
Port                Dir    Width   Description
==================  =====  ======  ==============================================================
``m_axi_awvalid``   out    1       Write address valid
``m_axi_awready``   in     1       Write address ready
``m_axi_awid``      out    8       Write tag
``m_axi_awaddr``    out    64      Host address of the first byte written by the burst
``m_axi_awlen``     out    8       Beats minus one (at most 63)
``m_axi_wvalid``    out    1       Write data valid
``m_axi_wready``    in     1       Write data ready
``m_axi_wdata``     out    512     Write data, host byte lanes
``m_axi_wstrb``     out    64      Write strobes
``m_axi_wlast``     out    1       Last beat of the burst
``m_axi_bvalid``    in     1       Write response valid
``m_axi_bready``    out    1       Write response ready
``m_axi_bid``       in     8       Write tag of the response
``m_axi_bresp``     in     2       OKAY, EXOKAY, SLVERR or DECERR
``m_axi_arvalid``   out    1       Read address valid
``m_axi_arready``   in     1       Read address ready
``m_axi_arid``      out    6       Get context
``m_axi_araddr``    out    64      Host address of the first byte requested by the burst
``m_axi_arlen``     out    8       Beats minus one (at most 63)
``m_axi_rvalid``    in     1       Read data valid
``m_axi_rready``    out    1       Read data ready
``m_axi_rid``       in     6       Get context of the beat
``m_axi_rdata``     in     512     Read data, host byte lanes
``m_axi_rresp``     in     2       OKAY, EXOKAY, SLVERR or DECERR
``m_axi_rlast``     in     1       Last beat of the burst
==================  =====  ======  ==============================================================

Configuration (``s_axil_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave on ``ctrl_clk`` with 32-bit data and 8-bit byte addresses.

===================  =====  ======  ==============================================================
Port                 Dir    Width   Description
===================  =====  ======  ==============================================================
``s_axil_awvalid``   in     1       Write address valid
``s_axil_awready``   out    1       Write address ready
``s_axil_awaddr``    in     8       Write byte address
``s_axil_wvalid``    in     1       Write data valid
``s_axil_wready``    out    1       Write data ready
``s_axil_wdata``     in     32      Write data
``s_axil_wstrb``     in     4       Write strobes
``s_axil_bvalid``    out    1       Write response valid
``s_axil_bready``    in     1       Write response ready
``s_axil_bresp``     out    2       OKAY or SLVERR
``s_axil_arvalid``   in     1       Read address valid
``s_axil_arready``   out    1       Read address ready
``s_axil_araddr``    in     8       Read byte address
``s_axil_rvalid``    out    1       Read data valid
``s_axil_rready``    in     1       Read data ready
``s_axil_rdata``     out    32      Read data
``s_axil_rresp``     out    2       OKAY or SLVERR
``irq``              out    1       Interrupt, active high, level
===================  =====  ======  ==============================================================

Request format
--------------

A request is one packet on ``req_``. Its first beat carries the header in ``req_tuser`` and the first 64 payload bytes in ``req_tdata``. A put of ``length`` bytes has exactly ceil(length / 64) beats, and a put of length 0 has one beat. The payload byte for window offset ``offset + i`` is byte ``i mod 64`` of beat ``i / 64``. A get is one beat, whose ``req_tdata`` and ``req_tkeep`` are ignored.

``req_tuser`` fields
~~~~~~~~~~~~~~~~~~~~

=========  ==========  =================================================================
Bits       Field       Description
=========  ==========  =================================================================
0          first       1 on the first beat of a packet, 0 on every other beat
1          opcode      0 put, 1 get
2          fence       1 holds the request until its counter has no write in flight
12:3       handle      Descriptor index, 0 to 1023
44:13      key         Must equal the descriptor's key
84:45      offset      Window offset of the first byte, in bytes
97:85      length      Bytes, 1 to 4096
106:98     counter     Completion counter, 0 to 511
118:107    reply_tag   Returned in every reply beat of a get
=========  ==========  =================================================================

Fields other than ``first`` are read only on a first beat. The engine takes the number of beats of a put from ``length``. It counts one framing error for each beat of a packet that has ``first`` set after the first beat, or whose ``req_tlast`` does not match the last beat that ``length`` gives, and otherwise carries out the request as ``length`` gives. A beat with ``first`` clear that arrives while no packet is open is accepted, discarded and counted as a framing error. This is how the engine resynchronizes after its own reset while the transport layer is in the middle of a packet.

``req_tkeep`` masks payload bytes. A put writes byte ``i`` only if it lies within ``length`` and its ``req_tkeep`` bit is set.

Window check
~~~~~~~~~~~~

The handle selects a 128-bit descriptor.

=========  ==========  =================================================================
Bits       Field       Description
=========  ==========  =================================================================
0          valid       Descriptor in use
1          read        Gets allowed
2          write       Puts allowed
3          reserved    Written and read back, otherwise ignored
35:4       key         Access key
75:36      size        Window size in bytes
127:76     base        Host address bits 63:12 of the window start
=========  ==========  =================================================================

A request passes when the descriptor is valid, the key matches, the opcode's permission bit is set, ``length`` is 1 to 4096, and ``offset + length`` is at most ``size`` (computed without overflow). The host address of the first byte is ``base * 4096 + offset``, modulo 2^64.

A put that fails is dropped with its payload. A get that fails returns one reply beat with status ACCESS, ``rsp_tkeep`` zero, ``rsp_tdata`` zero and the request's ``offset``. Each failure increments ``ERR_CHECK`` and adds an entry to the error log.

Puts
~~~~

A passed put is split into bursts at every 4 KiB host boundary, so it makes one or two bursts. Each burst takes a free write tag (``m_axi_awid``, 0 to 255), records its counter and its byte count, as ``length`` gives whatever ``req_tkeep`` masks, and adds one to its counter's in-flight count. ``m_axi_awaddr`` is the host address of the burst's first byte, ``m_axi_awlen`` is its number of 64-byte host beats minus one, and each W beat carries the payload rotated to host byte lanes with ``m_axi_wstrb`` marking the bytes written. A burst of ``n`` bytes starting at host byte lane ``a`` takes ceil((a + n) / 64) beats.

When ``m_axi_bvalid`` returns a tag, the burst's counter loses one in-flight burst. With OKAY or EXOKAY its byte count is added to the counter's completed count. With SLVERR or DECERR no bytes are added, ``ERR_HOST`` is incremented and an error log entry is added. A put split into two bursts is counted once in bytes, whatever order its responses take.

Gets
~~~~

A passed get is split at 4 KiB host boundaries like a put. Each burst takes a free get context (``m_axi_arid``, 0 to 63). ``m_axi_araddr`` is the host address of the burst's first requested byte and ``m_axi_arlen`` its beats minus one.

Every R beat becomes one reply beat on ``rsp_``, in the order the R beats arrive. ``rsp_tdata`` is the host beat as read, ``rsp_tkeep`` marks the requested bytes in it, and the reply header's ``offset`` is the window offset of the first requested byte in that beat. A get whose bursts return in any order can therefore be placed by offset alone. A beat whose ``m_axi_rresp`` is SLVERR or DECERR is replied with status HOSTERR, its data and ``rsp_tkeep`` unchanged, and increments ``ERR_HOST`` and adds an error log entry. The context is freed on the beat with ``m_axi_rlast``.

Gets do not change counters. A get uses its counter only for the fence.

``rsp_tuser`` fields
~~~~~~~~~~~~~~~~~~~~

=========  ==========  =================================================================
Bits       Field       Description
=========  ==========  =================================================================
11:0       reply_tag   The request's ``reply_tag``
51:12      offset      Window offset of the first requested byte in this beat
53:52      status      0 OK, 1 ACCESS (window check failed), 2 HOSTERR (read error)
=========  ==========  =================================================================

Completion counters
~~~~~~~~~~~~~~~~~~~

The engine keeps 512 counters. Each holds a 40-bit completed count, in bytes acknowledged by the host, which wraps at 2^40, and a 9-bit in-flight count, in bursts issued and not yet acknowledged. Only puts change them, and software can clear the completed count.

Fence
~~~~~

A request with ``fence`` set waits at the issue stage until its counter's in-flight count is zero, and every later request waits behind it, so request order is kept. An uncontended fence releases within 7 ``clk`` cycles, counted from the cycle of the ``m_axi_bvalid`` and ``m_axi_bready`` handshake that brings the count to zero to the cycle in which the held request's ``m_axi_awvalid`` or ``m_axi_arvalid`` is first high.

Throughput
~~~~~~~~~~

With host-aligned puts of 64 bytes, no backpressure and enough free tags, the engine accepts one request and one 64-byte beat in every cycle when the puts name one counter, up to four counters of one bank, or counters spread over the banks. Five or more counters that take turns in one bank run slower (see the specification, Counter streams). A put whose bytes spill past the end of a host beat needs one more W beat than it has payload beats, so a stream of 64-byte puts that are not aligned to 64 host bytes runs at half rate on the W channel.

Register map
------------

Addresses are byte offsets. Every access is 32 bits. An access with ``awaddr`` or ``araddr`` bits 1:0 not zero, a write with ``wstrb`` not all ones, a write to an RO register, a read of a WO register, and an access to an address that is not listed answer SLVERR and change nothing. Registers marked *core* are served by the core domain. While the core is in reset or still clearing its memories (``STATUS.ready`` is 0), an access to a core register answers SLVERR and changes nothing.

=======  ===============  ======  =====  =========================================================
Offset   Name             Access  Reset  Description
=======  ===============  ======  =====  =========================================================
0x00     ``ID``           RO      const  0x524D_4103; bits 7:0 are the metal revision (below)
0x04     ``STATUS``       RO      0      Bit 0 ``ready``: core out of reset and clearing done
0x08     ``IRQ_ENABLE``   RW      0      Bit 0 enables ``irq``
0x0C     ``IRQ_STATUS``   RO      0      Bit 0: the error log is not empty. Bit 1: log overflow (below)
0x10     ``ERR_CHECK``    RO      0      *core*. Failed window checks, wraps at 2^32
0x14     ``ERR_HOST``     RO      0      *core*. Host error responses (B and R beats), wraps at 2^32
0x18     ``ERR_FRAME``    RO      0      *core*. Framing errors, wraps at 2^32
0x1C     ``ERR_LOG``      RO      0      *core*. Pops the oldest error log entry; 0 when empty
0x20     ``DESC_INDEX``   RW      0      Bits 9:0: descriptor for ``DESC_WORD`` and ``DESC_CMD``
0x24     ``DESC_CMD``     WO      -      *core*. Write 1: read descriptor ``DESC_INDEX`` into ``DESC_WORD0`` to ``3``
0x30     ``DESC_WORD0``   RW      0      Descriptor bits 31:0
0x34     ``DESC_WORD1``   RW      0      Descriptor bits 63:32
0x38     ``DESC_WORD2``   RW      0      Descriptor bits 95:64
0x3C     ``DESC_WORD3``   RW      0      *core* on write. Descriptor bits 127:96; a write commits all four words
0x40     ``CNT_INDEX``    RW      0      Bits 8:0: counter for ``CNT_LO``, ``CNT_HI`` and ``CNT_CLEAR``
0x44     ``CNT_LO``       RO      0      *core*. Completed count bits 31:0; latches the whole counter
0x48     ``CNT_HI``       RO      0      Latched at the last ``CNT_LO`` read: bits 7:0 completed count 39:32, bits 24:16 in-flight count
0x4C     ``CNT_CLEAR``    WO      -      *core*. Write any value: completed count of ``CNT_INDEX`` becomes 0
=======  ===============  ======  =====  =========================================================

Unused bits read as 0, and a read that answers SLVERR returns 0. ``STATUS`` and ``IRQ_STATUS`` show the core as it stands one ``ctrl_clk`` cycle after the read address handshake. ``DESC_CMD`` written with a value other than 1 answers SLVERR.

The error log holds 16 entries. When it is full, new entries are dropped, and the error counters still count. Framing errors are counted in ``ERR_FRAME`` and are not logged. A window check error reaches the log in cycle 6 counted from its request handshake (cycle 7 when the request found the engine idle or was taken in the cycle right after one that did), a host write error in cycle 5 from its B handshake and a host read error in cycle 4 from its R handshake, counted as in the specification's pipeline tables. When several errors arrive in one cycle, they are logged in the order window check, host write, host read. ``irq`` is ``IRQ_ENABLE[0] and IRQ_STATUS[0]``, and it follows the log at the next ``ctrl_clk`` edge.

=========  ==========  =================================================================
Bits       Field       Description
=========  ==========  =================================================================
31         valid       1 for an entry, 0 when the log was empty
30:27      cause       1 invalid, 2 key, 3 permission, 4 length, 5 bounds, 6 host write, 7 host read
26:17      handle      Request handle (0 for host errors)
16:8       counter     Request counter (0 for host read errors)
7:0        id          Write tag or get context for host errors, else 0
=========  ==========  =================================================================

Where a request fails several tests, the cause is the first in the order of the table.

Log overflow
~~~~~~~~~~~~

``IRQ_STATUS`` bit 1, the overflow flag, tells software that error entries were lost. It is set in the cycle
after an error entry is dropped because the log is full, and it stays set until an ``ERR_LOG`` read returns an
empty entry (bit 31 clear), which clears it. A read that returns an entry leaves it set, so software that reads
the log until it is empty sees the flag while entries were lost since its last empty read. The error counters
count dropped entries as before, and ``irq`` does not depend on the flag.

The flag belongs to the core domain, like the log. Its reset value is 0.

======================================================  ============================================================
Case                                                    Outcome
======================================================  ============================================================
Core reset alone (``rst_n``)                            The flag is cleared with the log and the counters, and reads
                                                        0 from the first access after the reset ends
Control reset alone (``ctrl_rst_n``)                    The flag keeps its value; it reads the same before and after
                                                        the reset
An entry arrives while the log holds 16 entries         The entry is dropped and the flag is set
An entry arrives while the log has room                 The entry is logged; the flag does not change
Several entries in one cycle with room for some         Those that fit are logged in the order of the table above,
                                                        the rest are dropped and the flag is set
A read of a full log and a new entry in one cycle       The read pops the oldest entry first, so the new entry takes
                                                        the freed place and is not dropped; the flag does not change.
                                                        Of two or three new entries, all but the first are dropped
                                                        and the flag is set
The clearing read and a new entry in one cycle          The read returns the empty entry and clears the flag; the new
                                                        entry is logged, since the log was empty, and the flag stays
                                                        clear
Clearing read taken by the core, then a control reset   The flag is cleared, and the answer is discarded. A clearing
                                                        read that the reset drops before the core takes it leaves
                                                        the flag set
An ``ERR_LOG`` read that answers SLVERR                 It reaches no entry and does not change the flag
======================================================  ============================================================

Metal revision
~~~~~~~~~~~~~~

Bits 7:0 of ``ID`` give the metal revision: 0x01 in releases 1.0 to 1.3, 0x02 in releases 1.4 and 2.0, and 0x03 from release 2.1. Bits 31:8
stay 0x524D_41. Each bit of the revision comes from a tie cell of its own beside one of the other value, so a
change in metal alone sets it.

Descriptor writes
~~~~~~~~~~~~~~~~~

Software writes ``DESC_INDEX``, then ``DESC_WORD0``, ``DESC_WORD1``, ``DESC_WORD2`` and ``DESC_WORD3``. The write of ``DESC_WORD3`` stops new requests before the window check, waits until every request checked before it has issued and every burst of those requests has received its last response, writes all 128 bits to the table in one access, and only then answers on the B channel. When the answer arrives, no request can use the old descriptor, so its host memory can be given to another use. A request sees either the whole old or the whole new descriptor.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Each is synchronized into its own domain, so a reset takes effect two or three cycles of its clock after the pin falls, and ends two or three cycles after the pin rises. Either may be asserted alone, at any time.

Core reset
~~~~~~~~~~

While the core domain is in reset, ``req_tready``, ``rsp_tvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready`` and ``m_axi_rready`` are low. The host fabric behind ``m_axi_`` must be reset with ``rst_n``, as AXI4 requires, so no response to a transaction from before the reset arrives after it.

After the reset ends, the engine clears all 512 counters, all 1,024 descriptors, the write tags, the get contexts and the in-flight bits. This takes 256 cycles. Only then do ``req_tready`` and ``STATUS.ready`` rise. Every window must be registered again after a core reset. The first beat taken after the reset must have ``first`` set to start a packet; earlier beats are discarded as framing errors.

The control domain keeps running. An access to a core register during the core reset or the clearing answers SLVERR. An access that was waiting for the core when the core reset started answers SLVERR.

Control reset
~~~~~~~~~~~~~

While the control domain is in reset, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are low, and the control registers return to their reset values. The core domain keeps running. A control reset drops every core access that the core has not yet taken. With no other core access ahead of it, the core takes an access one ``clk`` cycle after the second ``ctrl_clk`` edge that follows its handshake, so the access is dropped if ``ctrl_rst_n`` falls before the first ``ctrl_clk`` edge after the handshake. An access already taken finishes in the core, and its answer is discarded. The AXI4-Lite master must be reset with ``ctrl_rst_n``.

Ordering and shared resources
-----------------------------

These rules decide the outcome wherever two requests can meet on one address or resource.

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
Two puts to the same host bytes                     Written in request order on AW and W; completion order is the host's
A put and a later get to the same host bytes        Order is free, unless the get is fenced on the put's counter
A get and a later put to the same host bytes        Order is free, unless the put is fenced on a counter the get used; gets are not counted, so such a fence does not wait for the get
Issue and completion on one counter, same cycle     One update: the in-flight count is unchanged and the bytes are added
Completion and software clear on one counter        Applied in the order the counter pipeline takes them; a clear takes effect on the value after every earlier update
Software read against updates                       The read returns the counter after every update accepted before it, and no partial update; ``CNT_HI`` matches the ``CNT_LO`` read
Fence against issue on one counter                  A fenced request issued in the same cycle as an increment to its counter waits for that burst too
Descriptor write against requests on that handle    Requests checked before the write use the old entry and have finished before the write answers; later requests use the new entry
Tag and context reuse                               A tag or context is free again only after its B handshake or its R beat with ``rlast``; the host must not return an ID that is not outstanding
Core reset against any traffic                      Everything in the core is discarded, counters and descriptors are cleared, and the host fabric is reset with the core
Control reset against a waiting core access         An access that the core has taken finishes and its answer is discarded; one not yet taken is dropped (see Control reset)
An ACCESS reply and the replies of R beats          Order free
==================================================  ==================================================================

Far-memory derivative
---------------------

``rma_engine_far`` contains the engine as ``u_engine``. Its ports, registers and formats are the engine's, except for the tag and context IDs and the fields that hold them or the in-flight count. The edges of its ports are the engine's.

==========================================  ===========================  ===========================
Item                                        ``rma_engine``               ``rma_engine_far``
==========================================  ===========================  ===========================
``m_axi_awid``, ``m_axi_bid``               8 bits, tags 0 to 255        9 bits, tags 0 to 511
``m_axi_arid``, ``m_axi_rid``               6 bits, contexts 0 to 63     7 bits, contexts 0 to 127
In-flight count of a counter                9 bits, 0 to 256             10 bits, 0 to 512
``ID``                                      0x524D_4103                  0x524D_4602
``CNT_HI`` in-flight count                  Bits 24:16                   Bits 25:16
``ERR_LOG`` cause                           Bits 30:27                   Bits 30:28
``ERR_LOG`` handle                          Bits 26:17                   Bits 27:18
``ERR_LOG`` counter                         Bits 16:8                    Bits 17:9
``ERR_LOG`` id                              Bits 7:0                     Bits 8:0
==========================================  ===========================  ===========================

The cause codes are the same in both blocks. They run from 1 to 7, so the derivative's 3-bit cause field holds them all, and its ninth id bit is needed for a tag above 255. A get context in the id field has its upper bits at 0.

Software can tell the blocks apart by ``ID`` bits 15:8, which read 0x41 on the engine and 0x46 on the derivative, and choose the layout of ``CNT_HI`` and ``ERR_LOG`` from them. The metal revision in bits 7:0 counts separately for each block. The derivative's is 0x01 in release 3.0 and 0x02 from release 3.1.

Clocks, timing, throughput, the fence release and the clearing after a core reset are the engine's.
