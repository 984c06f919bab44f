Oswego-ZCP plan
===============

Oswego-ZCP is the GVSP zero-copy placement engine of one camera port of a
10GigE Vision frame grabber. It takes image packets from the MAC and UDP
offload on a 128-bit AXI4-Stream port and writes their pixels straight into
host frame buffers through a 256-bit AXI4 write master, so that no copy is
made in host memory. The chip carries two of these blocks. It is one flat
level, ``oswego_zcp``, in sky130hd with 14 SRAM macros, closed at 112 MHz with
divided clocks of 56 and 28 MHz.

What the ports do is specified in ``doc/interface.rst``. The units and the
channels between them are in ``doc/channels.rst``. This document gives the
structure, the budgets, the clocking and the floorplan.

Data flow
---------

A packet enters through the ingress skid register and is decoded by the
parser. The parser keeps leader, trailer and register-write packets for
itself and deals each payload packet to the lowest free placement lane. The
lane computes the packet's virtual destination, splits it at line ends, the
image end and 4 KB pages, realigns it with the byte shifter and writes it into
the staging buffer as bursts of at most 16 words of 32 bytes. Each burst gets
its physical address from the translation cache before the lane commits it to
the write master. The hole map records each good packet once every burst of
it is committed, raises resend requests when the resend timer runs out, and
reports frame completion once every packet is present and every burst is
acknowledged.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
   * - Ingress and parser
     - ``zcp_ingress``, ``zcp_parser``
     - clk
   * - Register bank
     - ``zcp_config``
     - clk (gated)
   * - Placement lane (x NUM_LANES)
     - ``zcp_lane``, ``zcp_lane_fifo``, ``zcp_address_gen``, ``zcp_splitter``, ``zcp_byte_shifter``
     - clk (gated per lane)
   * - Staging buffer
     - ``zcp_staging`` with eight ``zcp_sram_256x32``
     - clk_h
   * - Write master
     - ``zcp_write_master``
     - clk_h
   * - Translation cache and miss handler
     - ``zcp_xlate_cache`` with four ``zcp_sram_256x32``, ``zcp_miss_handler``
     - clk_h
   * - Hole map
     - ``zcp_hole_map`` with two ``zcp_sram_512x32``
     - clk_h (scan logic gated)
   * - Event port and resend timers
     - ``zcp_event_port``
     - clk_q
   * - Clocks and resets
     - ``zcp_clock_reset``, ``zcp_clock_mux``, ``zcp_clock_gate``, ``zcp_reset_sync``
     - all

The sizing parameter is ``NUM_LANES`` (2 to 5). Its default is set from the
trial synthesis count nearest 85,000 cells (``runs/trial_synthesis.rst``).

Lane budget
-----------

The stated rate is one ingress beat per clk for payloads of 1,024 / N bytes
and up with N lanes. A minimum packet of 256 bytes with four lanes is 17
beats with its standard header, so each lane has 4 x 17 = 68 clk cycles for
its packet before the parser needs it again.

- The address generator forms the packet's image offset, divides it by the
  line length and forms line x stride + column + base. It must finish within
  24 clk cycles of the dispatch.
- The lane FIFO holds 48 beats of 128 data and 16 keep bits in flip-flops.
  It covers the address wait (24 beats at full rate) plus the staging words
  of older packets still draining in other lanes.
- The lane writes staging as soon as the virtual address is known. The
  translation runs beside it, and a burst is committed only when its physical
  page has returned and the hole map has said that the packet is not a
  duplicate.
- A lone translation hit returns within 5 clk_h cycles. The lane's request
  register changes on a mid clk edge, the cache's arbiter register takes it at
  the next clk_h edge, the macros are read at the following edge, the tag
  compare and way select fit in the half cycle after the falling edge, and the
  answer register feeds the lane. That is at most 3.5 clk_h without
  contention.

Staging and write master
------------------------

The staging buffer is 256 words of 256 bits (eight 256 x 32 macros side by
side), written through port 0 and read through port 1, and managed as 16 burst
slots of 16 words. One staging word and one AXI beat move per clk_h, which is
exactly the ingress rate of two beats per clk_h. A packet that starts or ends
part-way through a 32-byte host word, or splits at a line end that is not
32-byte aligned, costs an extra word, and no later stage can recover it. The
stated rate therefore holds when the payload size, line length, stride,
buffer base and chunk base are all multiples of 32 bytes. For other
geometries the rate is measured by the bench and stated in the README.

Bursts are at most 16 beats and never cross a 4 KB boundary. The write master
counts committed and acknowledged bursts per frame context, so a frame event
follows the B response of the frame's last write.

Translation cache
-----------------

The cache holds 512 translations in two ways of 256 sets, indexed by the low
8 bits of the virtual page number. Each way has one macro for its tag word
(stream, the 11 high bits of the virtual page number, the 20 high physical
page bits) and one for its data word (the 32 low physical page bits). Valid,
LRU and read-ahead bits are flip-flops, so that a reset or an invalidation
clears them at once. The SRAMs have no reset, and a valid bit in the tag word
would give false hits from power-up contents.

The miss handler keeps eight reads outstanding on the 64-bit read master and
merges a second miss to a page already in flight. Read-ahead runs ahead of
use, because any idle cycle of the write master is lost for good: a miss also
fetches the next page, the first hit on a page read ahead fetches the page
after it, and a stride of 4 KB or more also fetches the page at address plus
stride. With a host read latency of 1 us (56 clk_h), a 4 KB page lasts 128
clk_h at the full rate, so one page read ahead covers the latency.

A fill and a lookup of the same set in one cycle would read a new tag with an
old data word, so the lookup is held for that cycle. No macro sees a read and
a write of one address in one cycle, which the SRAM wrapper asserts.

Hole map
--------

Each 512 x 32 macro holds one stream as two bitmap slots of 8,192 bits. Each
stream has three frame contexts, of which at most two are live and own a
slot. The third lets a retired frame wait for its last writes while a new
frame starts. A context is bound at the first packet of a new block, whatever
its type, and takes the stream's buffer base and chunk base then, so a late
or resent packet of the older frame is placed in the older frame's buffer.

A payload packet is checked at its header, and its bit is set only after its
last beat arrived good and every burst of it was committed. Bits are set by
read-modify-write. The read data is captured one clk_h after the read is
issued and written one after that, so forwarding covers both writes in
flight. Per-word valid flip-flops clear a slot at binding in one cycle.

The frame rules were model-checked before the hole map was written
(``model/README.rst``).

Ordering rules
--------------

- A register-write packet is a barrier. The parser holds it until every lane
  and the translation cache have finished the packets ahead of it.
- A frame-complete event is raised only when every packet from the leader to
  the trailer is present and every burst of the frame has its B response. A B
  response with an error marks the frame failed.
- A retired frame reports FRAME_DONE incomplete once its lanes are empty and
  its last B response has arrived.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Loads
   * - clk
     - port ``clk``, south edge
     - 8.928
     - 0.27 / 0.05
     - ingress, parser, register bank, lanes, divider
   * - clk_h
     - generated, divide by 2, on the clk_h mux output
     - 17.856
     - 0.54 / 0.05
     - all 14 SRAMs, staging, both AXI masters, translation cache, hole map
   * - clk_q
     - generated, divide by 4, on the clk_q mux output
     - 35.712
     - 1.07 / 0.05
     - event port, resend timers
   * - clk_h_out
     - generated on its output port
     - 17.856
     - 0.54 / 0.05
     - the PCIe controller's application side
   * - clk_q_out
     - generated on its output port
     - 35.712
     - 1.07 / 0.05
     - the management processor's bus

The clk period is 112 MHz rounded down to the picosecond, so that the divided
periods are exact multiples. The divider is two flip-flops on clk, reset by
the power-on reset, and clk_q toggles only where clk_h rises, so every clk_q
edge is also a clk_h edge and a clk edge. Each divided clock passes a
``zcp_clock_mux`` that selects clk when ``test_mode`` is 1.

Every crossing among clk, clk_h and clk_q is a synchronous path of one clk
period, with no false path, multicycle or clock group. A clk register that
feeds clk_h logic changes only on a clk edge that is not a clk_h edge (the
phase signals of ``doc/channels.rst``), so the path really has one clk period
and simulation sees what the hardware does. The clk_h to clk paths are timed
from each clk_h edge to the next clk edge. The SRAM read data returns after
the falling edge and is captured only by clk_h registers at the next rising
edge.

The trees are balanced so that skew in each domain is at most 0.6 ns, the
insertion delay is at most 4.5 ns on clk and 5.0 ns on clk_h and clk_q with
the divider, and the arrival difference at every crossing register pair is
at most 0.6 ns. The divider's flop sits in series with the divided trees, so
any mismatch costs setup in one direction and hold in the other. A clock gate
whose enable comes from another domain is not such a pair, because its clock
pin heads the branch that it gates. Its gating check must have positive
slack instead.

Clock gating
------------

Register banks that load under an enable sit behind a clock gate, so that
they are clocked only in the cycles that load them. Every gate is a
``zcp_clock_gate``, a latch-based kit gate whose ``SCE`` input is ``scan_en``.
Each gate hangs on the ungated clock of its domain and never behind another
gate, so a register sees one gate delay at most. A bank inside a lane or in the
register bank whose unit already has a gate gets a gate beside it, with an
enable that can only be true while the unit's own gate is open. An immediate
assertion in the RTL checks that implication in every simulation.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Gates
     - Banks
   * - each lane
     - clk
     - 202
     - the lane (1), beat buffer entries (48 entries of 146 bits, a gate for
       each quarter entry), dispatch copy,
       hold, staging word, commit, commit page number, translated page
       numbers (2), request and final word
   * - parser
     - clk
     - 17
     - decode, stage, skid and output registers, block slots (4), packet
       stores (4), configuration write, pending word and the newest block of
       each stream (2)
   * - register bank
     - clk
     - 23
     - the register write path, the resend timeout, the fields of each stream
       and the derived geometry of each stream
   * - ingress
     - clk
     - 2
     - the two entries of the input skid
   * - hole map
     - clk_h
     - 1
     - the resend scan
   * - all
     - clk 446, clk_h 1
     - 447
     -

A beat buffer entry is written at most once per cycle, so at most four of a
lane's 192 entry gates open in a cycle. An entry's registers lie across the
whole width of the buffer's read mux, because each bit sits with the same bit
of the other entries. One gate per entry gave each a tree of six levels, and
its registers arrived at up to 4.81 ns at ss with max RC. A gate for each
quarter entry (36 or 37 registers) keeps those trees at two to four levels.

The banks of clk_h (write master queue, write data and skid, staging word)
stay ungated. Gated, their trees
came out up to 0.5 ns later than the other clk_h leaves at placement, which
the 0.6 ns skew limit of clk_h and its crossings with clk do not leave room
for. The lane's record and page-address banks (13 and 19 bits) stay ungated
too. Their enables come late in the cycle, and at the gate's early clock they
missed setup by up to 0.21 ns after global routing.

The enable of a gate is a path from registers of the gate's own clock to the
gate's ``GATE`` pin, checked for setup and hold against the gate's clock pin
like any data path. The gate sits at the top of its branch, so its clock
arrives earlier than the registers' clock by the depth of the branch below it,
and that time comes off the enable's budget. In shift mode ``scan_en`` holds
every gate open, so every register shifts on every clk edge, and all
registers stay on the one clk tree. In capture (``test_mode`` = 1,
``scan_en`` = 0) the gates work as in functional mode.

The clk gates hang on the trunk at the root through a star of inverter lines,
like the divided clocks' taps, and the tree builder grows the trees from the
star's taps to the gates' clock pins. A gate drives a tree of its own: a buffer
beside the gate, and a buffer at each group of up to 12 registers within
150 um. Gates with more than 24 such groups (the lane gates among them) get the
tree builder's tree instead. Each gate's branch is a tap, balanced with the
ungated clk registers to the clk target, so the gated and ungated leaves of
clk fall in one window and the 0.6 ns skew and crossing limits hold for both.
The delay cells that balance a gated branch stand ahead of the gate's clock
pin, so the gate's clock comes later by the same time and its enable gains it
as setup slack.

Resets and modes
----------------

Each domain has its own reset, synchronized in that domain. ``por_n`` resets
the divider and every domain at once. ``mac_rst_n``, ``pcie_rst_n`` and
``mgmt_rst_n`` are synchronized on both edges and stretched to at least two
clk_q periods, so that their assertion is timed like any data path and every
partner sees every reset. What each domain does while a partner is in reset
is given in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - clk, clk_h, clk_q, clk_h_out, clk_q_out
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - clk at 40 ns (25 MHz), every flop on the clk tree

In shift mode the dividers and the reset synchronizers are bypassed. There are
16 scan chains, stitched by location after global placement, all on the clk
tree in shift mode.

Each reset leaves its synchronizer through the bypass mux and reaches its
reset pins through a tree of buffers. Its target comes from the recovery
check of clk, the fastest domain, at ss with max RC:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - clk period
     - 8.928
   * - setup uncertainty
     - -0.27
   * - synchronizer clock-to-output, bypass mux and its buffer
     - -1.51
   * - recovery time of the reset pins, counted as 0 where the library's is
       negative
     - 0.00
   * - margin for repair, OCV and the spread of the clk tree
     - -2.15
   * - tree, from its top buffer to every reset pin
     - 5.00

The shift mode bounds the path from ``por_n`` to every reset pin to one clk
period (8.928 ns), with the input buffer and bypass mux at about 1.5 ns, which
a 5.0 ns tree also meets with 2 ns to spare.

The reset trees, the ``scan_en`` tree and the ``test_mode`` tree are constant
in functional mode, and a glitch coupled onto any of their nets can clear or
corrupt registers, which no timing check sees. The glitch on each of these
nets must stay below one third of the supply. The receiving gates switch at
about half the supply, so this keeps a sixth of the supply in hand for the
spread of that threshold and for noise on the rails. The bound on the glitch
is the net's coupling capacitance over its total capacitance, wire and pins,
with every neighbour switching at once and the driver's hold ignored. Both
extractions, with the kit's max and min rules, must meet it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input / output delay (ns)
     - Left inside the block (ns)
     - Edge
   * - Ingress ``s_axis_``
     - clk, against the mean clk arrival
     - 3.6 / 3.6
     - 8.928 - 3.6 - 0.27 = 5.06
     - east-facing edge inside the notch
   * - Write master ``m_axi_wr_``
     - clk_h_out at its pin
     - 9.8 / 9.8
     - 17.856 - 9.8 - 0.54 = 7.5
     - west
   * - Read master ``m_axi_rd_``
     - clk_h_out at its pin
     - 8.0 / 8.0
     - 17.856 - 8.0 - 0.54 = 9.3
     - west
   * - Event port ``evt_``
     - clk_q_out at its pin
     - 14.3 / 14.3
     - 35.712 - 14.3 - 1.07 = 20.3
     - south

Inputs are driven by sky130_fd_sc_hd__buf_4, and outputs see 10 fF at the
ingress and 20 fF elsewhere. Other ports get 40% of their clock. The write
master's 7.5 ns hold only if clk_h_out reaches its pin with the launching
registers' clock, so the forwarded clocks are balanced with the clk_h tree.

Floorplan
---------

The outline is an L whose bounding box is W by H, with the MAC's notch at
x > 0.6 W and y > 0.55 H. Utilization counts standard cells and macros over
the L's core. The macros take 2.86 mm2 (twelve of 0.191 mm2 and two of
0.285 mm2). The outline is derived from the synthesized cell area at 56%
utilization by ``scripts/floorplan.py``, and the numbers of the current
outline are in ``runs/``.

- The staging array (two columns of four macros) stands at the west edge
  across the inner corner's height, so the 256-bit bus runs straight west from
  the lanes to the macros and on to the write master's pins.
- The translation cache (two by two) stacks south of the staging array on the
  west edge, beside the read master's pins.
- The parser and lanes sit along the ingress pins in the upper leg and spill
  round the inner corner into the lower leg.
- The hole map macros sit on the south edge, east of the clock pin, beside the
  event port's pins.
- The clock root and divider sit near the L's centroid (about 0.43 W,
  0.44 H), fed by a trunk from the clk pin.
- Macro pins face the logic they serve, with channels of at least 40 um
  between macros and a halo on every side.

Signals route on met1 to met4. The grid uses met1 rails, met4 straps and met5
straps, and is fed only at the block's edge, where each met5 strap meets the
chip grid. The static IR drop limit of 3% per rail is judged with each
SRAM's typical Liberty power plus 5 mW per macro. The chip's grid above this block takes its own share of the drop,
because the drops of the two levels add.

RTL freeze
----------

The RTL was frozen at commit 38e6ec8. Its synthesis gave 77,919 logic cells
(78,763 in all) at two lanes, and the floorplan script derived from it an L
of 3004.3 by 3005.6 um with the notch from 1802.7 um in x and 1653.8 um in y,
an L core of 7.280 mm2 and 56% starting utilization. The outline and notch are
now fixed at those figures in ``flow/settings.tcl``, so a later synthesis does
not move the die.

The freeze moved to commit 4d53ffa for two reasons, both from sign-off. The rtl
check paired the staging buffer's slot-owner registers wrongly, because the two
readers flatten an unpacked enum array differently
(``runs/closure_01_rtl_reading.rst``). The clear arcs of registers read across
reset domains missed timing (``runs/closure_03_reset_assertion.rst``), and
those registers are now cleared synchronously.

The freeze moved once more, for two changes. The configuration engine's
result stores and the hole map's slot clear now use constant part-selects,
because the mutant tool's reading turned the computed selects into unknowns
and its workload failed with no mutant on
(``runs/closure_01_rtl_reading.rst``). A lane that sinks the tail of a packet
cut short by ``pcie_rst_n`` now keeps sinking across the next dispatch, where
it had taken the old packet's last beat as the new packet's and lost that
packet (``runs/signoff_04_release.rst``). The freeze commit is 04cce41, which
holds the lane fix.
