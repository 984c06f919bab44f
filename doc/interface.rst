Oswego-ZCP interface specification
==================================

Oswego-ZCP takes GVSP packets of one camera port from the MAC and UDP offload
and writes the image data straight into host frame buffers through a 256-bit
AXI4 write master. This document gives everything that can be seen at the
ports: the stream format, the registers, where each byte goes, the AXI
transactions, the events and what each reset does. A testbench and the
reference model (``model/zcp_ref.py``) are written from it.

All multi-byte fields inside packets are big-endian (network order). Byte
``k`` of a stream beat is ``tdata[8k+7:8k]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - 112 MHz (8.928 ns) root clock
   * - ``por_n``
     - in
     - 1
     - async
     - Power-on reset, resets every domain and the divider
   * - ``mac_rst_n``
     - in
     - 1
     - async
     - Reset of the clk domain (ingress, parser, register bank, lanes)
   * - ``pcie_rst_n``
     - in
     - 1
     - async
     - Reset of the clk_h domain (staging, write master, translation cache, hole map)
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - Reset of the clk_q domain (event port, resend timers)
   * - ``clk_h_out``
     - out
     - 1
     -
     - clk divided by 2 (56 MHz), the clock of both AXI masters
   * - ``clk_q_out``
     - out
     - 1
     -
     - clk divided by 4 (28 MHz), the clock of the event port
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - clk
     - Ingress handshake; ``s_axis_tready`` comes from a register
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - Packet bytes in wire order
   * - ``s_axis_tkeep``
     - in
     - 16
     - clk
     - Byte valid; all ones except on the last beat, where it is contiguous from byte 0
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 2
     - clk
     - Bit 0: stream index, constant over a packet. Bit 1: bad-packet flag, read on the last beat only
   * - ``m_axi_wr_aw*``
     - out/in
     -
     - clk_h
     - ``awvalid``, ``awready``, ``awaddr[63:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``
   * - ``m_axi_wr_w*``
     - out/in
     -
     - clk_h
     - ``wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``
   * - ``m_axi_wr_b*``
     - in/out
     -
     - clk_h
     - ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``m_axi_rd_ar*``
     - out/in
     -
     - clk_h
     - ``arvalid``, ``arready``, ``arid[2:0]``, ``araddr[63:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``
   * - ``m_axi_rd_r*``
     - in/out
     -
     - clk_h
     - ``rvalid``, ``rready``, ``rid[2:0]``, ``rdata[63:0]``, ``rresp[1:0]``, ``rlast``
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1, 1
     - clk_q
     - Event handshake
   * - ``evt_data``
     - out
     - 32
     - clk_q
     - Event word
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the dividers and the reset synchronizers for scan; 0 in operation
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable; 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk
     - Scan chains, stitched in the layout; ``scan_out`` is 0 in the RTL

Clocks
------

``clk_h`` and ``clk_q`` are made inside the block from ``clk`` and leave it as
``clk_h_out`` and ``clk_q_out``. After ``por_n`` is released, the first rising
edge of ``clk_h`` and of ``clk_q`` comes with the fourth rising edge of ``clk``,
and ``clk_q`` then rises with every other rising edge of ``clk_h``. Every
``clk_h`` rising edge is also a ``clk`` rising edge. The AXI ports are
sampled on ``clk_h_out`` and the event port on ``clk_q_out``.

Stream format
-------------

The offload delivers the UDP payload of every GVSP packet as one AXI4-Stream
packet. The 8-byte standard header or the 20-byte extended header comes first
and the packet's own data follows at once, so that payload byte ``j`` of a
standard packet sits at packet byte ``8 + j``, and of an extended packet at
``20 + j``.

.. list-table:: GVSP header fields (packet bytes)
   :header-rows: 1

   * - Bytes
     - Standard (EI = 0)
     - Extended (EI = 1)
   * - 0-1
     - status (ignored)
     - status (ignored)
   * - 2-3
     - block ID (16 bits)
     - flags (ignored)
   * - 4
     - bit 7 EI, bits 3:0 packet format
     - bit 7 EI, bits 3:0 packet format
   * - 5-7
     - packet ID (24 bits)
     - reserved
   * - 8-15
     -
     - block ID (64 bits)
   * - 16-19
     -
     - packet ID (32 bits)

.. list-table:: Packet formats
   :header-rows: 1

   * - Format
     - Kind
     - Data that the block reads
   * - 1
     - Leader
     - none (its packet ID must be 0)
   * - 2
     - Trailer
     - none (its packet ID is the frame's payload packet count plus one)
   * - 3
     - Payload
     - the image and chunk bytes
   * - 15
     - Register write
     - one write per beat from beat 1 on (standard header only)
   * - others
     -
     - dropped with reason FORMAT

A register-write packet has a standard header. Its beat 0 is not read beyond
the header. Each following beat carries one write: bytes 0-1 are the register
number and bytes 8-15 the 64-bit value, and bytes 2-7 are ignored. A
register-write packet whose last beat carries the bad flag is still applied,
because the offload only sets the flag on payload checksums. The stream index in ``tuser`` is ignored for it.

A packet of one beat with ``tlast`` is legal (a trailer fits in 16 bytes).
An extended header that ends before its 20 bytes, and a register-write packet
with EI set, are dropped with reason FORMAT. A packet dropped with FORMAT binds
no context, as a packet of an unknown format does not. A register-write beat is
applied only if it carries all 16 bytes.

Registers
---------

Registers are written only by register-write packets and are never read back.
All of them reset to 0 on ``por_n`` and on ``mac_rst_n``, so the host writes
the configuration again after a MAC reset. A register-write packet is a
barrier: it is held at the parser until every lane and the translation cache
have finished the packets ahead of it, then its writes take effect in order,
and the packets behind it see the new values. A lane counts as finished once
only its last staging write, commit and final word remain, since none of
them reads a register.

.. list-table:: Global registers
   :header-rows: 1

   * - Number
     - Name
     - Bits
     - Description
   * - 0x00
     - CTRL
     - 1:0
     - Stream enable, one bit per stream. Packets of a disabled stream are dropped with reason NO_CONTEXT
   * - 0x01
     - RESEND_TIMEOUT
     - 23:0
     - Resend timer period in clk_q cycles; 0 disables resend requests
   * - 0x02
     - XLATE_INVALIDATE
     - 1:0
     - Writing invalidates every translation of the streams whose bit is set

.. list-table:: Stream registers, at 0x10 for stream 0 and 0x20 for stream 1
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Description
   * - +0
     - WIDTH
     - 15:0
     - Pixels per line
   * - +1
     - HEIGHT
     - 15:0
     - Lines per image
   * - +2
     - BYTES_PER_PIXEL
     - 2:0
     - 1 to 4
   * - +3
     - STRIDE
     - 23:0
     - Host line stride in bytes, at least WIDTH x BYTES_PER_PIXEL
   * - +4
     - PAYLOAD_SIZE
     - 13:0
     - Payload bytes of every payload packet but the frame's last, 16 to 9,000
   * - +5
     - PACKET_COUNT
     - 12:0
     - Payload packets per frame, 1 to 8,190
   * - +6
     - BUFFER_BASE
     - 30:0
     - Virtual address of the image's first byte
   * - +7
     - CHUNK_BASE
     - 30:0
     - Virtual address of the chunk region
   * - +8
     - PT_BASE
     - 63:3
     - Physical address of the stream's page table; writing it invalidates the stream's translations
   * - +9
     - PT_LENGTH
     - 19:0
     - Entries in the page table; writing it invalidates the stream's translations

Writes to unlisted numbers are ignored. Unused high bits are ignored.

Placement
---------

Each stream has a virtual address space of 2 GiB (31 bits). A frame is bound
to its host buffer when it is bound to a frame context (see Frames), by taking
the stream's BUFFER_BASE and CHUNK_BASE at that moment. Geometry registers are
read when each packet is placed.

For payload packet ID ``p`` (1 to PACKET_COUNT) the payload bytes have image
offsets ``o = (p - 1) x PAYLOAD_SIZE + j``. With ``L = WIDTH x BYTES_PER_PIXEL``
and ``S = L x HEIGHT``:

- when ``o < S``: virtual address ``BUFFER_BASE + (o / L) x STRIDE + (o mod L)``;
- when ``o >= S``: virtual address ``CHUNK_BASE + (o - S)`` (the chunk region).

Each virtual page of 4 KB is translated to a physical page through the
stream's page table (Translation). A packet is written as bursts that never
cross a line end, the image end or a 4 KB boundary, with at most 16 beats of
32 bytes. The bursts of one packet are issued in the order of the packet's
bytes. Bytes of the bursts that lie outside the packet's data have their
strobes low. Padding bytes between ``L`` and ``STRIDE`` are never written.

A payload packet's length is taken from its beats. A packet that carries more
bytes than PAYLOAD_SIZE is dropped with reason BAD_ID.

A packet that is dropped after its header (for the bad flag, a fault or its
length) may have written any of its bytes that come before its first faulting
page and within PAYLOAD_SIZE, and its bit stays clear.

The frame's last packet may carry up to PAYLOAD_SIZE bytes and is placed past
the frame's own data, so the host maps PACKET_COUNT x PAYLOAD_SIZE - S bytes
from CHUNK_BASE.

Translation
-----------

Entry ``i`` of a stream's page table is the 64-bit word at physical address
``PT_BASE + 8 i`` and maps virtual page ``i``. Bit 0 is the present bit,
bits 11:1 are ignored and bits 63:12 hold the physical page number. A virtual
page at or beyond PT_LENGTH, an entry without the present bit, or a read
answered with RRESP other than OKAY is a fault. Nothing is installed, the
packet is discarded with reason FAULT, and its hole-map bit stays clear. A
lookup of a page at or beyond PT_LENGTH faults without reading the entry.

The block keeps 512 translations, two ways of 256 sets, indexed by the low 8
bits of the virtual page number. Translations are invalidated by ``por_n``,
``pcie_rst_n``, by writes to PT_BASE, PT_LENGTH and XLATE_INVALIDATE, and a
read that was in flight at an invalidation installs nothing.

Page-table reads use the read master: one beat (``arlen`` 0, ``arsize`` 3,
``arburst`` INCR), at most eight outstanding, ``arid`` 0 to 7, each ID used by
one read at a time. Read data is accepted in any order. Entries are also read
ahead of use, as the next section describes. The host read latency assumed for
the rate is 1 us.

Read-ahead
----------

A lane looks up the virtual pages of its packet in the order of its bytes,
one at a time, and stops at the first fault. A packet dropped for the bad
flag or for its length still looks up the pages it has queued, and a duplicate may look up
its first page before its check answer arrives.

Each lookup is judged for its stream and virtual page ``P`` as one of the cases
below. ``S`` is STRIDE divided by 4,096 and rounded down (STRIDE
bits 23:12), and the read at ``P + S`` is made only when ``S`` is 2 or more,
because ``S`` = 1 is the next page.

.. list-table::
   :header-rows: 1

   * - The lookup finds ``P``
     - Reads
   * - neither cached nor in flight (a miss)
     - ``P``, then read-ahead of ``P + 1`` and ``P + S``
   * - in flight
     - read-ahead of ``P + 1`` and ``P + S`` (the lane takes the answer of the
       read in flight)
   * - cached, read ahead and not looked up before (first use)
     - read-ahead of ``P + 1`` and ``P + S``
   * - cached otherwise
     - none

A page read ahead counts as used once a lane has looked it up, also when that
happened while its read was in flight. A read-ahead reads the entry only if the
page is neither cached nor in flight and lies below PT_LENGTH. Otherwise it is
dropped, without a fault or an event. Pages beyond the 2 GiB space (``P + 1``
or ``P + S`` at 2^19 or above) are never read ahead.

While the host keeps ``arready`` high, the reads obey three order rules:

- The read of a miss leaves before its read-aheads.
- A read-ahead leaves after the read of the page that led to it.
- The read of ``P + 1`` leaves before the read of ``P + S`` of the same lookup.

Reads of different lookups, lanes and streams may interleave in any way. Under
AR back-pressure only the set of reads is fixed, because waiting reads then
leave lowest ID first.

Read-aheads wait in a queue of four and are looked up in cycles in which no
lane asks for a lookup and an ID is free. One that finds the queue full is
dropped, and its page is then read as a miss at its first use. With all eight
IDs in use, a lane's miss is looked up again once an ID is free, and a
read-ahead that found no ID goes back to the end of the queue. The order rules
do not cover a read that had to wait for an ID.

A fill takes a free way of its set, else the way less recently filled or hit.
A page that was replaced is read again at its next use, as a miss, also if it
had been read ahead and not used.

A read that faults installs nothing. A lookup of its page while it is in
flight takes the fault. A later lookup, or a read-ahead of that page, reads the
entry again. A read-ahead that faults raises no event.

An invalidation of a stream (a write to XLATE_INVALIDATE with its bit set, to
its PT_BASE or to its PT_LENGTH) removes the stream's translations and
read-ahead marks and keeps those of the other stream. A read of the stream
still in flight then installs nothing, and a lookup of its page reads the entry
again at once, so one entry can be in flight twice. Read-aheads still in the
queue are looked up under the new registers. ``por_n`` and ``pcie_rst_n`` drop
the cache, the queue and every read in flight. ``mac_rst_n`` clears PT_LENGTH,
so every lookup faults until the table is configured again, and the writes
that configure it invalidate the old translations. It also drops the queued
read-aheads and every read whose address is not yet formed when the reset
reaches the clk_h side, so no entry is read at the cleared PT_BASE. A read
whose address was formed before then still leaves.

Write master
------------

Every write is an INCR burst of ``awlen + 1`` beats of 32 bytes (``awsize``
5), with ``awaddr`` a multiple of 32, at most 16 beats, inside one 4 KB page.
``wstrb`` marks the packet's bytes. W beats follow their AW in order, and the
block may present AW ahead of W or W ahead of AW. B responses come in order.
A B response other than OKAY marks its frame failed.

Frames
------

Each stream has three frame contexts and two bitmap slots, each with one bit
per packet ID 0 to 8,191. At most two contexts of a stream are live. Packet ID
0 is the leader and PACKET_COUNT + 1 the trailer. A packet whose block ID
matches no live context of its stream and is newer than the newest block that
the stream has bound binds a new context, whatever its format, and the
stream's older live context is retired if two are live. A packet of a block
that is not live and not newer is dropped with NO_CONTEXT, which covers late
and resent packets of retired and completed blocks. Standard block IDs compare
as 16-bit serial numbers (``b`` is newer than ``a`` when ``(b - a) mod 65,536``
lies in 1 to 32,767, so the step from 65,535 to 1 counts as newer), and
extended block IDs as unsigned 64-bit numbers. A stream that has bound no
block since its contexts were last cleared takes any block as newer. A
binding raises FRAME_START. If no context is free because a retired one is
still waiting for its writes, the ingress stalls until one is free. The
context takes PACKET_COUNT, BUFFER_BASE and CHUNK_BASE at its binding.

A payload packet is dropped at its header if its packet ID is 0 or greater
than the context's packet count (BAD_ID), or its bit is already set
(DUPLICATE). A leader with a nonzero ID or a trailer with an ID other than the
count plus one is dropped with reason BAD_ID. A payload packet whose last beat
has the bad flag is discarded with BAD_FLAG, and one whose translation faults
with FAULT. When several drop reasons apply to one packet, leaders and
trailers included, DUPLICATE is reported first, then FAULT, BAD_FLAG and
BAD_ID, so a packet with a wrong ID and the bad flag is dropped with BAD_FLAG.
A packet longer than PAYLOAD_SIZE whose translation faults within its first
PAYLOAD_SIZE bytes may report FAULT or BAD_ID. A packet's bit is set only when
its last beat was good and every burst of it has been committed to the write
master. Leader and trailer bits are set when their last beat arrives without
the bad flag. A leader or trailer with the bad flag is dropped with reason
BAD_FLAG. A second good leader or trailer of a live frame sets its bit again
and raises no event.

A context completes when all bits from 0 to count + 1 are set, no packet of
it is in a lane, and every burst it committed has its B response. It then raises FRAME_DONE (with the failed
flag if any B response was an error) and is no longer live. A retired context
raises FRAME_DONE with the incomplete flag once its lanes are empty and its
last B response has arrived, unless it has completed. A retired context
counts as complete only if all its bits were set when it was retired.

The resend timer of a live context restarts at every packet of the frame, at
the header check of a payload packet and at the last beat of a leader or
trailer.
When it runs out (RESEND_TIMEOUT clk_q cycles without one), the block scans the
context's bitmap from 0 to count + 1 and raises one RESEND per run of missing
IDs (a run longer than 4,095 is split), then restarts the timer.

Events
------

.. list-table:: Event words (``evt_data``)
   :header-rows: 1

   * - Type (31:28)
     - Name
     - Fields
   * - 1
     - FRAME_START
     - 27 stream, 26:25 context, 15:0 block ID (low 16 bits)
   * - 2
     - FRAME_DONE
     - 27 stream, 26:25 context, 24 failed, 23 incomplete, 15:0 block ID
   * - 3
     - RESEND
     - 27 stream, 26:25 context, 24:12 first packet ID, 11:0 run length
   * - 4
     - DROP
     - 27 stream (0 for HOST_RESET), 26:25 context (3 for every FORMAT and NO_CONTEXT drop and when the packet matches no live context), 24:21 reason, 12:0 packet ID (low 13 bits; for HOST_RESET the count of packets dropped)
   * - 7
     - LOST
     - 15:0 events lost since the last LOST

Bits that no field names are 0. The LOST count stops at 65,535.

.. list-table:: Drop reasons
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - NO_CONTEXT
     - stream disabled, or the block is neither live nor newer than the newest bound
   * - 2
     - BAD_ID
     - payload ID 0, beyond the count or 8,191, leader or trailer ID wrong, or too long
   * - 3
     - DUPLICATE
     - the packet's bit was already set
   * - 4
     - BAD_FLAG
     - the bad flag on the last beat
   * - 5
     - FAULT
     - translation fault
   * - 6
     - HOST_RESET
     - the clk_h domain is in reset
   * - 7
     - FORMAT
     - unknown packet format, extended header cut short, or register write with EI set

Events leave in the order in which they were raised. The event port holds 16
words. When it is full, new events are lost and counted, and a LOST event is
raised once there is room. Events lost to ``mgmt_rst_n`` are not counted in a
LOST.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes free at a header
     - The lowest-numbered free lane takes the packet
   * - Several lanes write staging in one clk_h cycle
     - Round robin among them; each lane's words stay in order
   * - Several lanes commit bursts in one clk_h cycle
     - Round robin; each lane's bursts stay in order, and the order between lanes is free
   * - Fill and lookup of one set in one cycle
     - The lookup waits one cycle and sees the fill
   * - Two misses to one page
     - One read; both requests get its answer
   * - Hole-map set and check of one word in flight
     - The later access sees the earlier one's result (forwarding)
   * - Register write behind packets
     - Applied after every earlier packet has left the lanes and the cache is idle
   * - Events from several sources in one cycle
     - Frame and drop events in the order the hole map raises them; free between sources in one cycle

Resets
------

Each domain's reset is synchronized in that domain and lasts at least two
clk_q periods. A local reset pin is sampled by a two-flop synchronizer, so the
domain enters reset on the third edge of its clock after the pin falls, and a
transfer taken before then is lost with the domain's state. The partner on
that port is reset by the same pin and must offer nothing while it is low. A port whose domain is in reset accepts nothing:
``s_axis_tready``, ``m_axi_rd_rready``, ``m_axi_wr_bready`` and every valid of
that domain stay low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Partners
   * - ``por_n``
     - Everything, with the divider
     -
   * - ``mac_rst_n``
     - Registers cleared, packets in the lanes lost
     - Staging frees the words that lanes had not committed. Committed bursts are written. Lane requests to the cache are abandoned. Every live context is retired as Frames describes, and the parser forgets the blocks that it has seen
   * - ``pcie_rst_n``
     - Contexts, bitmaps, translations, staging and outstanding AXI transactions lost
     - Lanes discard their packets. The parser drops every packet but register writes while it lasts, counts them, and forgets its contexts and the blocks that it has seen, so the next packet of any block binds a new context. Once the reset ends it raises one DROP with reason HOST_RESET, context 3 and the count (low 13 bits) in the packet ID field, if any packet was dropped
   * - ``mgmt_rst_n``
     - Event queue and resend timers cleared
     - Events raised while it lasts are lost

An access in the first cycle after a reset ends is accepted normally.

Once ``pcie_rst_n`` is high again, the block writes nothing and raises no
event for a packet that it took before the reset. Events raised before the
reset that still wait in the event port leave in order.

Rate
----

The block has NUM_LANES = 2 placement lanes. With N lanes it sustains one beat
per clk cycle for payloads of 1,024 / N bytes and up (512 bytes with two
lanes), when PAYLOAD_SIZE, L, STRIDE, BUFFER_BASE and
CHUNK_BASE are all multiples of 32 bytes, the chunk region starts in the
image's last page or the page after it (so that read-ahead reaches it), and
the host answers reads within 1 us. The first page of a frame in a new buffer
misses and no read-ahead can cover it, which costs up to about 1 us once per
frame (the ingress measured 100.00% in the steady state of the workload run,
and about 99.2% over a whole frame of 512-byte packets). For other geometries the rate is lower and is stated in the README with
the run that measured it.

Ingress capacity under a stalled write master
---------------------------------------------

While the host takes no writes (``awready`` and ``wready`` low), the block
goes on taking ingress beats until its buffers are full, and then holds
``s_axis_tready`` low until writes resume. A lane takes a new packet only
once its current one has ended, which needs the write master, so the two
lanes hold one packet each. The buffers are:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Contents
   * - Write master
     - 5 committed bursts (4 queued and 1 in the AW register)
   * - Staging
     - 16 slots of one burst each, shared by the write master and the lanes
   * - Each lane
     - A burst waiting to commit and 4 open bursts, one slot each, and a spare
       slot. 48 beats in its FIFO and 1 beat in its hold register
   * - Parser
     - 4 beats (decode stage, output stage, skid register and lane port)
   * - Ingress
     - 2 beats

The figure below is exact for one traffic pattern, and the bench checks it.
Stream 0 has standard headers, 96-byte lines on a 128-byte stride (so every
burst is one line of three words and takes one slot), PAYLOAD_SIZE 3,840 and
bases that are multiples of 32. Writes stall from an idle block while a
payload packet of 1,536 bytes and then packets of 3,840 bytes arrive back to
back. The block takes 182 beats before ``s_axis_tready`` falls, for every
NUM_LANES, because the second packet holds the ingress before a third lane can
take one:

.. list-table::
   :header-rows: 1

   * - Place
     - Beats
     - Derivation
   * - Lane 0
     - 97
     - The whole first packet (8 + 1,536 bytes). Its first 5 bursts are in the
       write master and the next 5 in lane 0's slots (960 bytes, beats 0 to 59),
       beat 60 is in the hold register and beats 61 to 96 in the FIFO
   * - Lane 1
     - 79
     - Beats 0 to 78 of the second packet. 5 bursts are in lane 1's slots
       (480 bytes, beats 0 to 29), beat 30 is in the hold register and 48 beats
       in the FIFO
   * - Parser and ingress
     - 6
     - Beats 79 to 84 of the second packet
   * - Total
     - 182
     -

All 16 staging slots are then in use: 5 by the write master, 6 by lane 0
(with its spare) and 5 by lane 1, which waits for its spare. A slot that is
never freed lowers the figure, to 181 beats when one slot is lost.
