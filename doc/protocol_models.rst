Protocol models
===============

The completion and fence rules are checked in two Murphi models in ``model/``, before the completion RTL. The message model follows requests, tags, write responses and software accesses as messages between the issue stage, the host, the tag table, the counter unit and the control side. The pipeline model follows one counter bank cycle by cycle, with its read-modify-write stages, forwarding, pending registers and in-flight-nonzero flops. Each model is run at the smallest sizes at which requests collide.

You run both with ``make -C model model``. It needs the ``rumur`` package (``apt-get install rumur``) and a C compiler, and it takes about five minutes on four threads. The generated verifiers are compiled with ``-O2 -mcx16`` under ``build/model/``. A run passes only when the verifier ends with no error. A missing tool, a compile error, an error trace or a run longer than five minutes fails the target. The models are not run in CI.

Message model
-------------

``model/completion_messages.m`` has a two-entry request queue in front of the issue stage. The transport may send a put of one or two bursts, fenced or not, or a fenced get. The issue stage takes the head request only. Each burst of a put takes any free tag, writes the tag entry, opens the write at the host, sets the counter's in-flight-nonzero flag and sends an increment to the counter unit. The host answers any open write with OKAY or an error, in any order. The B port register, the tag read and the counter update each hold one message. The counter unit takes a completion update, joined by that counter's pending increments, applies pending increments in free slots, and serves software reads and clears. A low-word read latches the whole counter, and a high-word read returns the latch.

Every receiver checks the message against its state, and a message it does not expect is an error. The host rejects an AW whose tag it still holds. The completion side rejects a B for a tag that is not outstanding and a tag read for a tag without a response. The counter unit rejects a completion for a counter with nothing in flight.

Counters and tags are symmetric (scalarsets), and each burst carries one byte, counted modulo 3. The model checks these properties:

- a tag is outstanding at the host exactly when the tag table says so;
- the completed count plus the bytes still on their way equals the bytes acknowledged by the host, so a split put is counted once;
- the in-flight count plus the pending increments equals the bursts issued and not yet counted;
- a fenced request never issues while a write on its counter is open at the host;
- a software access returns every update accepted before it, and the high word matches the low-word read;
- no state is stuck, and from every state all requests can issue and every fence can release (liveness).

Pipeline model
--------------

``model/counter_pipeline.m`` executes one rule per clock cycle, with every choice of issue, B response and software request in that cycle. It holds the registers of one bank:

==================  ===========================================================================
Register            Contents
==================  ===========================================================================
issue register      Counter of the burst issued in the previous cycle
B port register     Tag and response, or a software access in its bubble
tag read data       Counter and byte count from the tag table, or the software access
pending             Counter and count of issue increments that lost the slot
update              Slot owner, merged increments, decrement, bytes, clear, forwarding selects
result              New counter word, written to the macro in the next cycle
written             The word being written in this cycle, for a read of the same word
in-flight flags     One per counter
==================  ===========================================================================

The macro read data is marked stale when its word is written at the same clock edge, and using stale data is an error. After reset the counters are undefined until the clear has written them, so a read before the clear is also an error. Byte counts are one per burst, modulo 2, because a lost or doubled update also shows in the in-flight count.

The model checks these properties:

- a fence flag that is low means no write on that counter is open at the host;
- a fence flag that is high, with no write open, has a completion for that counter in the B port register, the tag read data or the update stage; all stages advance every cycle, so the flag clears at most four cycles after the B handshake;
- the value that the next read of each counter would see, plus its pending and issue-register increments, equals a ghost count kept in slot order;
- a software read or clear returns the ghost count at its slot;
- a software access is answered within 16 cycles;
- the pending registers never hold the counter being written back;
- only the B port register holds a tag between response and free;
- from every state, all writes can complete and every fence can release (liveness).

Decisions
---------

The models fix these rules. The completion RTL follows them.

#. Software accesses take the B port's slot. When a request is waiting, ``m_axi_bready`` is held low for one cycle, and the access travels down the B pipeline in place of a response. It reaches its bank's slot four cycles after the request handshake and is answered two cycles later. It is therefore ordered with write responses at the B port, and it sees every response whose handshake came before it.
#. A bank's slot goes first to the completion or software access, then to the issue register, then to the lowest valid pending register. The slot merges every source that names its counter, so the issue register and that counter's pending register join the update. An issue increment that loses the slot joins its counter's pending register, or takes a free one.
#. A software read also merges its counter's pending increment, so the in-flight count in ``CNT_HI`` counts every burst issued before the slot.
#. The issue is registered for one cycle. The in-flight-nonzero flag is set from the issue register, and the fence check also looks at the issue register, so a fence sees a burst from the cycle after it issued. When the issue register sets a flag and the update stage clears it in the same cycle, the set wins.
#. The zero detect runs on every update and clears the flag when the new in-flight count is zero. No other condition is needed: the slot has merged every increment of that counter from the pending registers, and a later issue sets the flag again.
#. An issue is accepted when the bank of its counter already holds a pending register for that counter, or has two free pending registers, or has one free that the increment in the issue register cannot take first. That increment takes a free register only when its own counter has none and it loses the slot. An increment in the issue register can then always be placed, and it never stalls. ``issue_ready`` therefore depends on ``issue_counter`` in the same cycle.
#. A tag is freed at the edge that reads its entry, not at its B handshake.
#. A read and a write of one counter word at the same edge return undefined data. The word being written is kept one more cycle and forwarded.
#. A clear is answered like a read, with the completed count zero.

Latencies
---------

The completion RTL gives these latencies, in cycles of ``clk``. The testbench can check them exactly.

================================================================  ======
From, to                                                          Cycles
================================================================  ======
B handshake on a counter's last write, to ``fence_busy`` low      4
B handshake with SLVERR or DECERR, to ``host_write_error``        3
Issue, to ``fence_busy`` high for its counter                     1
Counter request handshake, to ``m_axi_bready`` low for one cycle  2
Counter request handshake, to ``counter_response_valid``          6
``counter_request_valid`` high, to ``counter_request_ready``      1 or 2
End of core reset, to ``init_done`` (counter clear)               128
================================================================  ======

The memory master takes three more cycles from ``fence_busy`` low to ``m_axi_awvalid`` or ``m_axi_arvalid``, so a fence releases seven cycles after the B handshake, which is the specification's limit with no cycle to spare. ``counter_request_ready`` takes two cycles when the unit's root gate was closed in the cycle before the request, because the request must meet an edge that the gate has opened for.

Findings
--------

The correct models pass. The run times below are with four threads.

=====================  ==============================================  ==========  ========  ========
Run                    Sizes                                           States      Time (s)  Liveness
=====================  ==============================================  ==========  ========  ========
messages, two tags     2 counters, 2 tags, queue 2                     3,067,935   78        yes
messages, three tags   2 counters, 3 tags, queue 2                     9,590,064   95        no
pipeline, two tags     2 counters, 2 tags, 1 pending, software         344,570     43        yes
pipeline, three tags   2 counters, 3 tags, 1 pending, no software      238,942     39        yes
pipeline, 3 counters   3 counters, 2 tags, 2 pending, no software      168,347     35        yes
=====================  ==============================================  ==========  ========  ========

In the RTL a free tag waits in a two-entry offer queue, and the tag entry is written from the issue register, so a tag is written at least three cycles after its entry was read. A unit test variant that freed tags at the B handshake, the rule that broke the message model, still passed, so the rule holds with margin there.

The first message model run stopped with an in-flight count above the number of tags. A tag is free again as soon as its entry is read, while its completion may still be on its way, so the in-flight count plus the pending increments can reach the tag count plus the completions in transit. With 256 tags and the completions in the tag read and update stages this stays below 260, so the 9-bit in-flight count and the 9-bit pending count hold it. The model's range was widened.

Each model was also run with one rule broken, and each broken rule gave an error trace. These traces, and the cases that they expose, are the testbench cases below.

=========================  ==========================================================  ========================================================
Broken rule                Result                                                      Testbench case
=========================  ==========================================================  ========================================================
Zero detect wins over the  Fence flag low with a write open, after 7 cycles            ``fence_issue_meets_release``
issue register's set
No forwarding of the word  Stale macro data used, after 7 cycles                       ``counter_update_two_apart``
being written
Pending increment joins    Software read misses the increment, after 8 cycles          ``pending_joins_completion``
only a free slot
Tag freed at the B         In-flight count differs from the ghost, after 8 messages    ``tag_reuse_after_b``
handshake
High word read from the    High word differs from the low-word read, after 6 messages  ``counter_high_after_update``
live counter
Software read ignores      Read misses a burst in flight, after 4 messages             ``counter_read_with_pending``
pending increments
=========================  ==========================================================  ========================================================

Testbench cases
---------------

The testbench must run each of these cases and check the result against its reference model. Counters 0 and 4 share bank 0.

``fence_issue_meets_release``
   Put on counter 0, then a second put on counter 0, then a fenced get on counter 0. Sweep the B delay of the first put from 0 to 8 cycles against the issue of the second put, so that in one of the runs the first put's update reaches zero in the cycle in which the second put's increment sits in the issue register. The get must not issue before the second put's B.

``counter_update_two_apart``
   Bursts on one counter whose B responses come exactly two cycles apart, and also one and three cycles apart, with OKAY and with SLVERR. The final ``CNT_LO`` and ``CNT_HI`` must equal the bytes of the OKAY bursts and an in-flight count of zero.

``pending_joins_completion``
   A stream of puts on counter 0 with short host latency, so that a completion for counter 0 takes bank 0's slot in most cycles. Between them, a put on counter 4 whose B comes back within a few cycles, before bank 0 has a free slot. Counter 4 must end with its bytes and in-flight zero, and a fenced get on counter 4 must release.

``tag_reuse_after_b``
   Hold all but one tag outstanding, then answer the remaining burst's B and issue a put on another counter at once, so that the new burst takes the tag just freed. Each counter must get only its own bytes.

``counter_high_after_update``
   Read ``CNT_LO`` of a counter with writes in flight, let a B for that counter land, then read ``CNT_HI``. ``CNT_HI`` must match the ``CNT_LO`` read, including a low word near 0xFFFF_FFFF so that the carry into the high word shows.

``counter_read_with_pending``
   Read a counter of bank 0 while its issue increment waits in a pending register, behind steady completions on other counters of bank 0. The in-flight count in ``CNT_HI`` must count that burst.

What the models leave out
-------------------------

The message model has one counter unit in place of four banks, and one byte per burst. It leaves out get contexts and read data, descriptor writes, the error log, resets, and request order beyond in-order issue.

The pipeline model has one bank. The four banks share only the issue register and the B slot, and each runs the same logic. It has two or three counters and one or two pending registers in place of four. Software access runs only with two counters and two tags, because with three tags it ran past five minutes. It also leaves out the clock gate, a core reset in mid-traffic, and the tag offer queue, whose lowest-free choice it takes as given.
