Trial synthesis
===============

The lane count ``NUM_LANES`` sets most of the block's size, since each lane
carries a 48-beat FIFO of flip-flops, an address generator, a splitter and a
byte shifter. We synthesized the block at 2, 3, 4 and 5 lanes to find the
count nearest the planned 85,000 cells. The value was set for the trial only
(``make synth-trial``, results in ``build/synth/trial/lanes_N``), with the
settings of the main synthesis: the slow corner (ss_100C_1v60, SRAMs at their
typical view), ``constraints/func.sdc``, the unit modules kept as hierarchy
and every register kept under its RTL name.

Results
-------

We ran the trial twice. The first run came before the hole map existed, with
the hole map as a black box. The second run had the complete RTL (commit
6549ed0's sources). Logic cells leave out buffers and tie cells, as the
sign-off cell count does.

.. list-table:: Logic cells by lane count
   :header-rows: 1

   * - NUM_LANES
     - Without the hole map
     - Complete RTL
     - All cells, complete RTL
   * - 2
     - 67,266
     - 75,955
     - 76,719
   * - 3
     - 88,370
     - 97,907
     - 99,176
   * - 4
     - 106,988
     - 117,785
     - 119,473
   * - 5
     - 128,963
     - 140,815
     - 142,855

The first run pointed to three lanes. The hole map came out at about 9,000
cells instead of the 3,000 estimated, mostly its 1,024 per-word valid flops,
and the phase registers on the clk to clk_h channels added about 1,000 cells
a lane. With the complete RTL two lanes come nearest 85,000 (9,045 under,
against 12,907 over for three), so ``NUM_LANES`` is 2. Each lane costs about
21,000 cells, of which the FIFO's 7,000 flip-flops with enables are the
largest part. With two lanes the full ingress rate holds for payloads of 512
bytes and up.

Timing of the first run
-----------------------

The first run's three-lane netlist was timed at the slow corner with ideal
clocks, after buffering every net that reaches eight or more register pins.
The worst paths by capturing clock were these, and each was fixed in the RTL
afterwards.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack (ns)
     - Path
     - Fix
   * - clk
     - -1.96
     - ``zcp_lane``: ``lane_pos`` through the pass decision to the FIFO's count and read pointer
     - pass decision registered
   * - clk
     - -1.74
     - ``zcp_address_gen``: the stream select of the payload size into a 16-bit add
     - geometry copied into registers at dispatch
   * - clk
     - -1.52
     - ``zcp_splitter``: a chain of compares of the line, page and packet remainders
     - limits registered a cycle ahead
   * - clk_h
     - -0.75
     - the clk domain reset read as data by 2,341 clk_h flip-flops
     - one clk_h register takes it first
   * - clk_h
     - -0.32
     - ``zcp_miss_handler``: the page-table base select into the address add
     - translation settings pass a clk_h register
   * - clk_q
     - -0.44
     - ``zcp_event_port``: the resend period into the timers' reload
     - period copied into clk_q first

These runs had no placement, so wire loads were estimates and the clock
trees ideal. Hold was not timed here.
