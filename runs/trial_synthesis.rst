Trial synthesis
===============

The lane count ``NUM_LANES`` sets most of the block's size, since each lane
carries a 48-beat FIFO of flip-flops, an address generator, a splitter and a
byte shifter. We synthesized the block at 2, 3, 4 and 5 lanes to find the
count that comes nearest the planned 85,000 cells. The value was set for the
trial only (``make synth-trial``, results in ``build/synth/trial/lanes_N``),
and the RTL default was left as it is.

Each run used the settings of the main synthesis: the slow corner
(ss_100C_1v60, the SRAMs at their typical view), ``constraints/func.sdc``,
the unit modules kept as hierarchy, and every register kept under its RTL
name. All units were in, the hole map included.

Results
-------

.. list-table:: Cell counts by lane count
   :header-rows: 1

   * - NUM_LANES
     - Logic cells
     - All cells
     - Registers
     - Estimated clk slack (ns)
   * - 2
     - 76,907
     - 77,569
     - 30,904
     - +0.14
   * - 3
     - 99,317
     - 100,288
     - 40,865
     - +0.17
   * - 4
     - 120,028
     - 121,808
     - 50,806
     - -3.31
   * - 5
     - 142,170
     - 144,334
     - 60,767
     - -2.35

Logic cells leave out buffers and tie cells, as the sign-off cell count does.
All cells include them and the 14 SRAMs. Each lane adds about 21,700 cells,
of which the FIFO's 7,008 flip-flops with enables are the largest part.

Two lanes come nearest 85,000, at 76,907 logic cells (9.5% under). Three
lanes are 16.8% over. An earlier round, made while the hole map was still a
black box, put three lanes nearest at 90,564 cells, but the hole map came in
near 9,000 cells against the 3,000 of the plan, and the lane grew with the
registered settings. The RTL default is now ``NUM_LANES = 2``, which agrees.

Timing
------

The slack column is the synthesis estimate of the layout, with wires, the
clock tree and buffers counted. At four and five lanes the clock was judged
out of reach. The synthesis then builds for what it can reach and the whole
design comes out slower, so the step from three to four lanes is larger than
the logic alone explains.

To find the long RTL paths we timed the two-lane netlist at the slow corner
with ideal clocks, after buffering every net that reaches eight or more
register pins. Paths from clk into clk_h and clk_q have one clk period, as
every crossing does.

.. list-table:: Worst paths by clock (two lanes, ideal clocks)
   :header-rows: 1

   * - Clock
     - Slack (ns)
     - From, to
     - Module and logic
   * - clk
     - -2.07
     - ``u_splitter.page_number`` to itself
     - ``zcp_splitter``: the page step, its line-end test and the 19-bit
       increment in one cycle
   * - clk
     - -1.46
     - ``u_clock_reset/phase_h`` to ``o_index``, ``o_rec``, ``o_last``
     - ``zcp_lane``: ``h_tick`` (57 loads in each lane) qualifies every
       handshake with the clk_h units, and the accepts then choose the next
       output record
   * - clk
     - -1.43
     - ``u_fifo.read_ptr`` to ``avail``
     - ``zcp_lane``: the FIFO read, the pass decision and the new ``avail``
       in one cycle
   * - clk
     - -1.23
     - ``u_splitter.length`` to ``line_rem``, ``payload_rem``
     - ``zcp_splitter``: the remainders' subtractions behind the length
       choice
   * - clk_h
     - -1.68
     - ``u_hole_map/walk_edges`` to ``run_first``, ``end_pid``
     - ``zcp_hole_map``: the resend scan finds the lowest run edge in a
       33-bit word and encodes it into a packet ID in the same cycle
   * - clk_h
     - -0.71
     - ``u_xlate_cache/used_valid`` to ``u_miss_handler/candidate_vpn``
     - ``zcp_miss_handler``: the prefetch candidate is chosen behind the
       cache's hit logic
   * - clk_h
     - -0.43
     - ``ar_entry_stream`` to ``ar_sum_low``
     - ``zcp_miss_handler``: the stream select of ``cfg_pt_base`` feeds the
       page-table address sum
   * - clk_q
     - +4.36
     - ``u_config/cfg_resend_timeout`` to ``u_event_port/timeout_enabled``
     - ``zcp_event_port``: a plain compare

The write master's outputs have 6.4 ns to spare against ``clk_h_out``, the
event port's 15 ns against ``clk_q_out``, and the ingress stream 2.3 ns.

At four lanes the address generator's divide step was the worst path (from
``stream_q`` to ``u_address_gen.remainder``). Its three subtractions take
``line_bytes`` and ``line_triple`` through the stream select on every step,
and a register that holds the selected stream's values from dispatch on
would take the select off this path and off the multiply too.

The fixes we suggest to the units' authors:

- ``zcp_splitter``: step the page number from a registered line-end flag.
- ``zcp_lane``: keep a registered copy of ``h_tick`` near each use, or
  duplicate ``phase_h`` for the lanes, and decide the FIFO pop a cycle ahead.
- ``zcp_hole_map``: split the run search over two cycles, finding the edge
  in one and encoding it in the next.
- ``zcp_miss_handler``: register the prefetch candidate's inputs.

What was not checked
--------------------

These runs have no placement, so wire loads are estimates, and the clock
trees are ideal. Hold was not timed. The equivalence check covers the main
netlist at the RTL default of two lanes, and passed. At three lanes it
ended without an answer after its time budget, and that was not pursued once
the default moved to two lanes.
