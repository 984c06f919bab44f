Trial synthesis
===============

The lane count ``NUM_LANES`` sets most of the block's size, since each lane
carries a 48-beat FIFO of flip-flops, an address generator, a splitter and a
byte shifter. We synthesized the block at 2, 3, 4 and 5 lanes to find the
count that comes nearest the planned 85,000 cells. The RTL default was left
as it is, and the value was set for the trial only (``make synth-trial``,
results in ``build/synth/trial/lanes_N``).

Each run used the settings of the main synthesis: the slow corner
(ss_100C_1v60, the SRAMs at their typical view), ``constraints/func.sdc``,
the unit modules kept as hierarchy, and every register kept under its RTL
name.

Results
-------

The hole map (``zcp_hole_map``) had not landed when these runs were made. It
stood as a black box, and its two SRAMs and about 3,000 planned cells are
missing from the counts, which are therefore not final.

.. list-table:: Cell counts by lane count
   :header-rows: 1

   * - NUM_LANES
     - Logic cells
     - All cells
     - Registers
     - Estimated clk slack (ns)
   * - 2
     - 68,378
     - 69,073
     - 28,579
     - +0.16
   * - 3
     - 90,564
     - 91,498
     - 38,494
     - +0.06
   * - 4
     - 109,570
     - 111,238
     - 48,388
     - -1.79
   * - 5
     - 132,918
     - 134,984
     - 58,303
     - -2.20

Logic cells leave out buffers and tie cells, as the sign-off cell count does.
All cells include them and the 12 SRAMs. Each lane adds about 21,000 cells,
of which the FIFO's 7,008 flip-flops with enables are the largest part.

Three lanes come nearest 85,000, at 90,564 logic cells (6.5% over), and we
expect about 93,500 once the hole map is in. Two lanes fall 20% short and
four lanes are 29% over, so ``NUM_LANES = 3`` is the value to choose. At
three lanes the full ingress rate holds for payloads of 342 bytes and up.

Timing
------

The slack column is the synthesis estimate of the layout, with wires, the
clock tree and buffers counted. At four and five lanes the clock was judged
out of reach. The synthesis then builds for what it can reach, and the whole
design comes out slower, so the step between three and four lanes is larger
than the logic alone explains.

To find the long RTL paths we timed the three-lane netlist at the slow
corner with ideal clocks, after buffering every net that reaches eight or
more register pins. Paths from clk into clk_h and clk_q have one clk period,
as every crossing does.

.. list-table:: Worst paths by clock (three lanes, ideal clocks)
   :header-rows: 1

   * - Clock
     - Slack (ns)
     - From, to
     - Module and logic
   * - clk
     - -2.43
     - ``rec_open_ptr``, ``burst_rem`` to ``avail``, ``u_fifo/count``
     - ``zcp_lane``: the pass decision (``fits``, ``pass_count``,
       ``pass_pop``, the record space test) sets ``hold_pop``, which drives
       133 loads and then steps ``avail`` and the FIFO's count and read
       pointer, some 20 gates in one cycle
   * - clk
     - -2.05
     - ``u_splitter.state`` to ``page_room``, ``rem_room``
     - ``zcp_splitter``: the state decode (58 loads) feeds the page limit and
       the compare of the payload and line limits
   * - clk
     - -1.83
     - ``u_splitter.page_number`` to itself
     - ``zcp_splitter``: the page step and its line-end test
   * - clk
     - -1.33
     - ``u_parser/host_down`` to ``rec_hit_slot``, ``rec_hit_id_bad``
     - ``zcp_parser``: the context match and replace choice, behind an
       enable of 35 loads
   * - clk_h
     - -0.05
     - ``u_lane_phase.q`` to ``u_write_master/take_slot``, ``queue_*``
     - ``zcp_write_master``: the round robin among the lanes' commits and
       the queue write, within one clk period of the phase register
   * - clk_h
     - +0.05
     - ``ar_entry_stream`` to ``ar_sum_low``
     - ``zcp_miss_handler``: the stream select of ``cfg_pt_base`` feeds the
       page-table address sum
   * - clk_q
     - +4.36
     - ``u_config/cfg_resend_timeout`` to ``u_event_port/timeout_enabled``
     - ``zcp_event_port``: a plain compare

The write master's outputs have 6.4 ns to spare against ``clk_h_out``, the
event port's 15 ns against ``clk_q_out``, and the ingress stream 2.3 ns.

At four lanes the address generator's divide step is the worst path (from
``stream_q`` to ``u_address_gen.remainder``). Its three subtractions take
``line_bytes`` and ``line_triple`` through the stream select on every step,
so a register that holds the selected stream's values from dispatch on would
take the select off this path and off the multiply too.

The fixes we suggest to the units' authors:

- ``zcp_lane``: decide ``hold_pop`` a cycle ahead, or register it, so that
  the FIFO update starts from a flip-flop.
- ``zcp_splitter``: register the state decode, and compute the minimum of
  the remainders in the cycle before it is needed.
- ``zcp_parser``: register the enable of the record update.
- ``zcp_address_gen``: hold the selected stream's configuration in
  registers from dispatch on.

What was not checked
--------------------

These runs have no placement, so wire loads are estimates, and the clock
trees are ideal. Hold was not timed. The equivalence check was run on the
four-lane main netlist with a stand-in hole map, and passed.
