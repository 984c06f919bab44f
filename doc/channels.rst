Units and channels
==================

The units of ``oswego_zcp`` talk over the channels below, which
``rtl/oswego_zcp.sv`` wires up. Per-lane signals are flattened, lane 0 in the
low bits. A context ID is 3 bits, ``{stream, context}`` with context 0 to 2;
vectors indexed by context ID have 8 bits, of which bits 3 and 7 are unused
and driven 0. Widths and codes are in ``rtl/zcp_pkg.sv``.

Crossings between clocks
------------------------

clk, clk_h and clk_q are one clock tree divided, so every crossing is a plain
synchronous path, timed as one clk period. There are no synchronizers between
them. The phase signals tell each side which edges the other side shares:

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning
   * - ``h_tick``
     - clk
     - The clk edge that ends this cycle is also a clk_h rising edge
   * - ``q_tick``
     - clk
     - The clk edge that ends this cycle is also a clk_q rising edge
   * - ``hq_tick``
     - clk_h
     - The clk_h edge that ends this cycle is also a clk_q rising edge

All three are 1 in every cycle when ``test_mode`` is 1.

The rule for a clk unit that talks to a clk_h unit: it changes the signals
that the clk_h unit reads only in cycles with ``h_tick`` = 1 (``if (h_tick)``
around those register updates), and it acts on signals from the clk_h unit
only in those cycles. A valid/ready handshake then behaves exactly as if both
sides ran on clk_h: a transfer happens at a shared edge where valid and ready
are both 1, and both sides see it there. A one-cycle pulse from clk_h (such as
``chk_valid``) is seen exactly once. The same holds between clk_h and clk_q
with ``hq_tick``, and between clk and clk_q with ``q_tick``.

The top passes every clk to clk_h channel through a phase register
(``zcp_phase_reg``), a clk register that loads only on clk edges that are not
clk_h edges. A value that a lane sets on a shared edge thus reaches the clk_h
unit on the next mid edge and is taken at the following clk_h edge, as the
lane intends. Without it, RTL and zero-delay gate-level simulation would show
the clk_h register taking the new value on the same edge, because the divided
clock's edge comes from a register and follows every clk register's update,
which the hardware never does. Both paths (shared edge to mid edge, and mid
edge to clk_h edge) are timed as one clk period.

Every handshake below is a valid/ready pair in this sense: the sender holds
valid and payload until the transfer, and ready may depend on valid.

Partner resets: ``rst_n`` (clk domain), ``rst_h_n`` (clk_h) and ``rst_q_n``
(clk_q) come from registers in their own domains, so other domains may read
them as data. Each stays low for at least eight clk cycles (two clk_q
periods), so every domain sees every reset of its partners.

Clock and reset unit
--------------------

``zcp_clock_reset`` holds the divider, the two clock muxes
(``zcp_clock_mux``), the forwarded-clock buffers and four reset synchronizers
(``zcp_reset_sync``). ``rst_n`` = ``por_n`` and ``mac_rst_n`` synchronized to
clk, ``rst_h_n`` = ``por_n`` and ``pcie_rst_n`` to clk_h, ``rst_q_n`` =
``por_n`` and ``mgmt_rst_n`` to clk_q. ``por_n`` asserts them at once; a local
reset is synchronized on both edges and stretched. In ``test_mode`` every
domain reset is ``por_n`` directly. Units use their reset as an asynchronous
active-low reset.

Ingress to parser (clk)
-----------------------

``in_valid``/``in_ready`` with ``in_data``, ``in_keep``, ``in_last``,
``in_user``: the stream after a skid register; ``s_axis_tready`` is a register.

Parser to register bank (clk)
-----------------------------

``rw_valid`` (one cycle), ``rw_addr``, ``rw_data``: one register write. The
parser issues it only when every lane is idle, ``xlate_idle`` is 1 and
``cfg_busy`` is 0. ``cfg_busy`` is 1 while derived values are being computed
(it rises in the cycle after ``rw_valid``); the parser sends no packet to a lane
while it is 1. ``rw_valid`` is raised only in cycles with ``h_tick`` = 1 and
the bank applies the write in the next cycle, on a mid edge, so registers read
by the clk_h and clk_q units change between their edges.

Register bank outputs (clk)
---------------------------

Per stream, stream 1 in the high half: ``cfg_width``, ``cfg_height``,
``cfg_bpp``, ``cfg_stride``, ``cfg_payload_size``, ``cfg_packet_count``,
``cfg_buffer_base``, ``cfg_chunk_base``, ``cfg_pt_base`` (address bits 63:3),
``cfg_pt_length``, derived ``cfg_line_bytes`` (18 bits, WIDTH x
BYTES_PER_PIXEL) and ``cfg_image_bytes`` (32 bits, line bytes x HEIGHT), and
``cfg_xlate_gen`` (4 bits a stream, incremented by every write to PT_BASE,
PT_LENGTH, or XLATE_INVALIDATE with that stream's bit, in the same cycle as
the register it follows, so that no read issued with an old base can install
an entry under the new generation). Global:
``cfg_enable``, ``cfg_resend_timeout``.

Parser to lanes (clk)
---------------------

``dsp_valid[i]`` is a one-cycle pulse that gives a payload packet to lane
``i``, sent only to a lane whose ``busy`` is 0, the lowest such. With it:
``dsp_stream``, ``dsp_ctx`` (context 0 to 2), ``dsp_pid``, ``dsp_offset``
(byte position of the first payload byte in the first beat that follows),
``dsp_buffer_base`` and ``dsp_chunk_base`` (the context's bound bases). The
lane's ``busy`` rises in the next cycle and falls once the lane has no more
work for the packet but what its own output registers hold: when it loads the
final ``hs`` word, or earlier, when the packet's last staging word is loaded
and that burst is the only one left, with its page translated and the check
answered. The lane then takes the next packet while the last write, commit
and final word go out on their usual edges.

The beats follow on ``bt_valid[i]``/``bt_ready[i]`` with the shared
``bt_data``, ``bt_keep``, ``bt_last`` and ``bt_bad`` (the bad flag of the last
beat). The first beat is the one that holds payload byte 0, at lane
``dsp_offset``; header bytes have ``bt_keep`` cleared. A standard packet's
first beat is its beat 0 with ``dsp_offset`` 8; an extended packet's is its
beat 1 with ``dsp_offset`` 4. A payload packet with no payload byte is still
given as one beat with ``bt_keep`` zero. The first beat comes at least one
cycle after ``dsp_valid``.

Parser to hole map (clk to clk_h)
---------------------------------

``pk_valid``/``pk_ready`` with ``pk_op``, ``pk_ctx``, ``pk_pid``, ``pk_lane``,
``pk_reason``, ``pk_block`` and ``pk_count``:

.. list-table::
   :header-rows: 1

   * - ``pk_op``
     - Meaning
   * - BIND
     - Context ``pk_ctx`` is bound to block ``pk_block`` with ``pk_count`` payload packets. The hole map gives it a bitmap slot, clears it, clears the write master's counts for it and raises FRAME_START
   * - RETIRE
     - Context ``pk_ctx`` is retired. It raises FRAME_DONE incomplete once no packet of it is in a lane and its writes are acknowledged, unless it completed first
   * - CHECK
     - Payload packet ``pk_pid`` of ``pk_ctx`` went to lane ``pk_lane``. The hole map answers on ``chk_valid[pk_lane]`` with ``chk_dup``. A CHECK of a context that is not live is answered with ``chk_dup`` = 1
   * - MARK
     - A good leader or trailer: set bit ``pk_pid`` of ``pk_ctx``
   * - DROP
     - Raise DROP with ``pk_reason``, ``pk_ctx`` (context 3 when none) and ``pk_pid``

Every payload, leader and trailer packet of a live context restarts the
context's resend timer (CHECK and MARK do that).

``ctx_live[c]`` is 1 from the hole map's BIND of context ``c`` until it
completes or is retired. ``ctx_free[c]`` is 1 when the context may be bound:
not live and not waiting as retired. Both change one clk_h cycle after the
operation. ``ctx_bound[c]`` is a one-cycle pulse when the hole map applies
the BIND of context ``c``. A BIND can wait in the hole map's input queue for
an unbounded time, so the parser holds its own view of a new context as live
until that pulse.

Hole map to lanes (clk_h to clk)
--------------------------------

``chk_valid[i]``: a one-clk_h-cycle pulse answering the CHECK of lane
``i``'s packet, with ``chk_dup`` = 1 if the bit was already set.

Lanes to hole map (clk to clk_h)
--------------------------------

``hs_valid[i]``/``hs_ready[i]`` with ``hs_ctx``, ``hs_pid`` and
``hs_reason``: the lane's final word on its packet, sent after the
``chk_valid`` answer and after every burst of the packet was committed.
Reason 0 sets the bit; any other reason raises DROP and leaves the bit clear.
A lane sends exactly one ``hs`` per dispatched packet, except while
``rst_h_n`` is low, when it drops the packet without a word.

Lanes to translation cache (clk to clk_h)
-----------------------------------------

``xl_req_valid[i]``/``xl_req_ready[i]`` with ``xl_req_stream``,
``xl_req_vpn`` and ``xl_req_epoch``. The answer is a one-clk_h-cycle pulse on
``xl_rsp_valid[i]`` with the shared ``xl_rsp_epoch``, ``xl_rsp_ppn`` and
``xl_rsp_fault``. A lane has at most one request open. It discards an answer
whose epoch is not that of its open request. A lone hit is answered within 5
clk_h cycles of the clk edge at which the lane set ``xl_req_valid``. While
``rst_n`` is low the cache drops every lane request and answers none. ``idle``
is 1 when no lane request is open in the cache; fills may still be in flight.

Lanes to staging (clk to clk_h)
-------------------------------

Staging holds 16 burst slots of 16 words (slot ``s`` is words ``16s`` to
``16s + 15``).

- ``sa_valid[i]``/``sa_ready[i]`` with ``sa_slot``: lane ``i`` asks for a
  free slot with ``sa_valid`` and holds it until ``sa_ready[i]``. Staging
  raises ``sa_ready`` for one asking lane at a time, with ``sa_slot``, and
  holds both until the transfer.
- ``sw_valid[i]``/``sw_ready[i]`` with ``sw_addr`` (word), ``sw_data`` (256
  bits) and ``sw_mask`` (one bit a byte): a word write into a slot the lane
  owns. One word a clk_h cycle is written, round robin among the lanes.
- ``sf_valid[i]``/``sf_ready[i]`` with ``sf_slot``: the lane gives back a slot
  that it will not commit.

While ``rst_n`` is low, staging frees every slot owned by a lane.

Lanes to write master (clk to clk_h)
------------------------------------

A lane commits no burst of a packet before its ``chk_valid`` answer.
``cm_valid[i]``/``cm_ready[i]`` with ``cm_slot``, ``cm_len`` (beats minus
one), ``cm_addr`` (physical address bits 63:5), ``cm_first_mask`` and
``cm_last_mask`` (byte strobes of the first and last beat; for one beat they
are equal) and ``cm_ctx``. Middle beats have every strobe set. From then the
slot belongs to the write master, which reports it on ``take_valid`` /
``take_slot`` to staging, reads it on ``rd_en``/``rd_addr`` (``rd_data`` is
valid at the next rising clk_h edge), and frees it with ``rel_valid`` /
``rel_slot`` after the burst's last W beat.

``take_valid`` and ``rel_valid`` follow the commit and the last W beat by one
clk_h cycle. A burst counts for its context when its commit is accepted, and
the context's counts change one cycle later. ``ctx_idle[c]`` is
1 when every committed burst of context ``c`` has its B response;
``ctx_failed[c]`` is 1 when one of them was an error. ``ctx_clear[c]`` (one
cycle, from the hole map at BIND) zeroes both.

Hole map to event port (clk_h to clk_q)
---------------------------------------

``ev_valid``/``ev_ready`` with ``ev_data``: one event word. ``ctx_kick[c]``
restarts context ``c``'s resend timer; it is a one-clk_q-cycle pulse in the
sense above (held over one shared edge). ``ctx_timeout[c]`` is a one-clk_q-cycle
pulse when the timer of a live context runs out, and the timer then reloads
itself. ``ctx_live`` stops the timers
of contexts that are not live. While ``rst_q_n`` is low the hole map discards
events instead of waiting.
