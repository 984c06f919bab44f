Reset assertion across clock domains
====================================

Each of the three clock domains takes its reset from a synchronizer in
``u_clock_reset``. In functional mode the synchronizer's ``rst_reg`` asserts the
local reset at an edge of its own clock, and the reset reaches the domain's flops
at their RESET_B or SET_B pins. A cleared flop changes its output at once. Where
that output feeds a register of another domain, the other domain keeps running
while the change travels. In shift mode the bypass passes ``por_n`` straight to
all three domain resets.

.. list-table:: Local resets
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Domain
     - Reset pins after ``rst_reg``
   * - ``mac_rst_n``
     - ``u_reset_c``
     - clk
     - 2,829
   * - ``pcie_rst_n``
     - ``u_reset_h``
     - clk_h
     - 3,565
   * - ``mgmt_rst_n``
     - ``u_reset_q``
     - clk_q
     - 212

The timer leaves the clear and preset arcs of registers out unless
``sta_preset_clear_arcs_enabled`` is set, so neither the flow nor sign-off has
timed these paths. Sign-off times only the deassertion (recovery and removal).

The check
---------

``scripts/reset_assert_report.tcl`` turns the arcs on and, for each reset, finds
the worst setup and hold path that starts at its source, passes one of its reset
pins and that flop's clear or preset arc, and ends at a register of another
domain. The source is ``rst_reg`` in func and the ``por_n`` port in shift. A
register belongs to clk_h or clk_q when its clock comes through that clock's
mux, and to clk otherwise, because in shift every register is on clk. In func
the check also stops if this disagrees with the timer's clock at the end.

Each session loads one corner and one mode, since with several corners a
generated clock's latency mixes them. ``make reset-report`` runs func and shift
at ss_100C_1v60 and ff_n40C_1v95. With ``CHECK_PARASITICS`` each corner reads its
own SPEF from that folder, and otherwise the layout's SPEF or an extraction
serves both. A session fails when any such end has negative slack,
or when a reset has no timed path at all. Where a check finds no path, the report
says whether the cleared registers reach another domain, so that a path that the
constraints drop is told apart from one that does not exist.

For each reset and check that fails, the report then lists the cleared registers
behind the failing ends, grouped by RTL register (bit indices and the synthesis
suffix removed, the hierarchy kept). A group gives its bits with a failing path of
their own, the failing ends that they reach and how many of those are scan inputs,
the worst slack and the domain of the ends. Each reset pin is searched on its
own, because the worst path of an end names only one of the registers that reach
it. The groups together must hold exactly the failing ends of the verdict line,
or the session stops.

Results
-------

We ran the check on the final layout of sign-off run full4 (``pnr/final.def``,
built from commit d7a3c87), with ``CHECK_LAYOUT`` set to that file and
``CHECK_PARASITICS`` to the run's ``signoff/full4/parasitics``. The ss SPEF was
extracted with the max rules and the ff one with the min rules. Each session took
about 5 s, and the listing adds about 45 s to a session that fails. The sessions
at ss failed in both modes and those at ff passed.

.. csv-table:: Worst path of each reset, mode, corner and check
   :header: "Reset", "Mode", "Corner", "Check", "Slack (ns)", "Start", "Reset pin", "End", "End clock (domain)"

   "mac_rst_n", "func", "ss_100C_1v60", "setup", "-4.461", "``u_clock_reset/u_reset_c.rst_reg$_DFF_PP0_/Q``", "``g_lane[0].u_lane_phase.q[452]$_DFFE_PN0P_/RESET_B``", "``u_staging/word_data[114]$_DFFE_PP_/D``", "clk_h (clk_h)"
   "mac_rst_n", "func", "ss_100C_1v60", "hold", "4.204", "``u_clock_reset/u_reset_c.rst_reg$_DFF_PP0_/Q``", "``g_lane[1].u_lane/stride[20]$_DFFE_PN0P_/RESET_B``", "``cfg_h_stride[38]$_DFF_PN0_/SCD``", "clk_h (clk_h)"
   "mac_rst_n", "func", "ff_n40C_1v95", "setup", "4.011", "``u_clock_reset/u_reset_c.rst_reg$_DFF_PP0_/Q``", "``g_lane[0].u_lane_phase.q[452]$_DFFE_PN0P_/RESET_B``", "``u_staging/word_data[115]$_DFFE_PP_/D``", "clk_h (clk_h)"
   "mac_rst_n", "func", "ff_n40C_1v95", "hold", "1.314", "``u_clock_reset/u_reset_c.rst_reg$_DFF_PP0_/Q``", "``g_lane[1].u_lane/stride[20]$_DFFE_PN0P_/RESET_B``", "``cfg_h_stride[38]$_DFF_PN0_/SCD``", "clk_h (clk_h)"
   "mac_rst_n", "shift", "ss_100C_1v60", "setup", "-3.399", "``por_n``", "``g_lane[0].u_lane_phase.q[452]$_DFFE_PN0P_/RESET_B``", "``u_staging/word_data[114]$_DFFE_PP_/D``", "clk (clk_h)"
   "mac_rst_n", "shift", "ss_100C_1v60", "hold", "not timed", "``por_n``", "", "", ""
   "mac_rst_n", "shift", "ff_n40C_1v95", "setup", "4.774", "``por_n``", "``g_lane[0].u_lane_phase.q[452]$_DFFE_PN0P_/RESET_B``", "``u_staging/word_data[114]$_DFFE_PP_/D``", "clk (clk_h)"
   "mac_rst_n", "shift", "ff_n40C_1v95", "hold", "not timed", "``por_n``", "", "", ""
   "pcie_rst_n", "func", "ss_100C_1v60", "setup", "-9.190", "``u_clock_reset/u_reset_h.rst_reg$_DFF_PP0_/Q``", "``u_write_master/write_ptr[2]$_DFFE_PN0P_/RESET_B``", "``g_lane[0].u_lane/hs_pid[1]$_DFFE_PN0P_/D``", "clk (clk)"
   "pcie_rst_n", "func", "ss_100C_1v60", "hold", "4.256", "``u_clock_reset/u_reset_h.rst_reg$_DFF_PP0_/Q``", "``u_xlate_cache/lane_vpn[1][0]$_DFFE_PN0P_/RESET_B``", "``u_config/cfg_pt_base[23]$_DFFE_PN0P_/SCD``", "clk (clk)"
   "pcie_rst_n", "func", "ff_n40C_1v95", "setup", "2.550", "``u_clock_reset/u_reset_h.rst_reg$_DFF_PP0_/Q``", "``u_write_master/head_ptr[2]$_DFFE_PN0P_/RESET_B``", "``g_lane[0].u_lane/hs_code[1]$_DFFE_PN0P_/D``", "clk (clk)"
   "pcie_rst_n", "func", "ff_n40C_1v95", "hold", "1.280", "``u_clock_reset/u_reset_h.rst_reg$_DFF_PP0_/Q``", "``u_write_master/counted_ctx[0]$_DFF_PN0_/RESET_B``", "``g_lane[1].u_lane_phase.q[21]$_DFFE_PN0P_/SCD``", "clk (clk)"
   "pcie_rst_n", "shift", "ss_100C_1v60", "setup", "-8.730", "``por_n``", "``u_write_master/write_ptr[2]$_DFFE_PN0P_/RESET_B``", "``g_lane[0].u_lane/hs_ctx[2]$_DFFE_PN0P_/D``", "clk (clk)"
   "pcie_rst_n", "shift", "ss_100C_1v60", "hold", "not timed", "``por_n``", "", "", ""
   "pcie_rst_n", "shift", "ff_n40C_1v95", "setup", "2.828", "``por_n``", "``u_write_master/head_ptr[2]$_DFFE_PN0P_/RESET_B``", "``g_lane[0].u_lane/hs_code[1]$_DFFE_PN0P_/D``", "clk (clk)"
   "pcie_rst_n", "shift", "ff_n40C_1v95", "hold", "not timed", "``por_n``", "", "", ""
   "mgmt_rst_n", "func", "ss_100C_1v60", "setup", "0.089", "``u_clock_reset/u_reset_q.rst_reg$_DFF_PP0_/Q``", "``u_event_port/g_timer[0].g_context.remaining[2]$_DFFE_PN0P_/RESET_B``", "``u_config/multiplier[3]$_DFFE_PN0P_/SCD``", "clk (clk)"
   "mgmt_rst_n", "func", "ss_100C_1v60", "hold", "4.510", "``u_clock_reset/u_reset_q.rst_reg$_DFF_PP0_/Q``", "``u_event_port/g_timer[6].g_context.remaining[13]$_DFFE_PN0P_/RESET_B``", "``u_hole_map/ev_fill[1]$_DFF_PN0_/SCD``", "clk_h (clk_h)"
   "mgmt_rst_n", "func", "ff_n40C_1v95", "setup", "5.945", "``u_clock_reset/u_reset_q.rst_reg$_DFF_PP0_/Q``", "``u_event_port/g_timer[0].g_context.remaining[2]$_DFFE_PN0P_/RESET_B``", "``u_config/multiplier[3]$_DFFE_PN0P_/SCD``", "clk (clk)"
   "mgmt_rst_n", "func", "ff_n40C_1v95", "hold", "1.418", "``u_clock_reset/u_reset_q.rst_reg$_DFF_PP0_/Q``", "``u_event_port/g_timer[6].g_context.remaining[13]$_DFFE_PN0P_/RESET_B``", "``u_hole_map/ev_fill[1]$_DFF_PN0_/SCD``", "clk_h (clk_h)"
   "mgmt_rst_n", "shift", "ss_100C_1v60", "setup", "0.195", "``por_n``", "``u_event_port/ev_ready$_DFF_PN0_/RESET_B``", "``u_hole_map/ev_data[20]$_DFFE_PN0P_/D``", "clk (clk_h)"
   "mgmt_rst_n", "shift", "ss_100C_1v60", "hold", "not timed", "``por_n``", "", "", ""
   "mgmt_rst_n", "shift", "ff_n40C_1v95", "setup", "6.081", "``por_n``", "``u_event_port/ev_ready$_DFF_PN0_/RESET_B``", "``u_hole_map/ev_data[20]$_DFFE_PN0P_/D``", "clk (clk_h)"
   "mgmt_rst_n", "shift", "ff_n40C_1v95", "hold", "not timed", "``por_n``", "", "", ""

The library checks D and SCD whatever the scan enable, so the verdict counts
both. The report also gives the worst path to the inputs that the mode reads
(SCD in shift, all others in func).

.. list-table:: Worst setup slack to the inputs that each mode reads (ns)
   :header-rows: 1

   * - Reset
     - func, ss
     - func, ff
     - shift, ss
     - shift, ff
   * - ``mac_rst_n``
     - -4.461
     - +4.011
     - -0.846
     - +5.535
   * - ``pcie_rst_n``
     - -9.190
     - +2.550
     - -4.065
     - +4.350
   * - ``mgmt_rst_n``
     - +8.222
     - +14.451
     - +0.699
     - +6.194

The end of the func report at ss:

.. code-block:: none

     mac_rst_n setup: 1881 of 2543 ends below 0, through 198 cleared registers
     pcie_rst_n setup: 1247 of 1871 ends below 0, through 113 cleared registers
   reset assert report: FAIL, 2 findings

Diagnosis
---------

In func, every pair of domains leaves one clk period (8.928 ns) between the edge
that asserts a reset and the next edge of another domain. From clk to clk_h this
is the case when ``rst_reg`` switches on the clk edge between two clk_h edges, and
from clk_h or clk_q to clk it is the case at every edge. The reset tree, the clear
arc and the logic beyond must fit in that period, less setup time and
uncertainty.

The reset nets were never built as trees. They are chains of slew and timing
buffers (``load_slew*``, ``rebuffer*``) that repair added, because the recovery
checks inside each domain allow them a whole period of their own clock. The worst
``pcie_rst_n`` path passes 34 buffers in series before ``write_ptr[2]`` and takes
9.17 ns there, more than the whole period. Delays from the output of ``rst_reg``
to the reset pins, from a separate query on the same layout and SPEFs:

.. list-table:: Reset tree delay (ns)
   :header-rows: 1

   * - Reset
     - Median, ss
     - Largest, ss
     - Largest, ff
   * - ``mac_rst_n``
     - 4.66
     - 8.64
     - 2.99
   * - ``pcie_rst_n``
     - 4.50
     - 11.42
     - 4.18
   * - ``mgmt_rst_n``
     - 3.58
     - 4.16
     - 1.47

Of the 1,881 failing ends of ``mac_rst_n``, 1,786 are cleared through
``u_lane_phase`` of the two lanes and 62 through ``u_pk_phase``. These phase
registers pass clk data to clk_h logic on the mid clk edge, so they face clk_h by
design. Their ends are mostly ``u_staging/word_data``, ``word_mask`` and the
``u_write_master`` queues. The logic beyond them fits, since all 1,881 ends would
pass with a tree of no delay and 78 would still fail with a 2 ns tree. The phase
registers load on every mid edge anyway, so a synchronous clear (or none) on them
puts the clear on the clock edge, where their data path already meets timing.
Asserting ``rst_reg`` only on clk edges that coincide with clk_h edges would give
a whole clk_h period instead, but the constraints would need a multicycle
exception for it.

The 1,247 failing ends of ``pcie_rst_n`` are clk registers in the lanes
(``page_ppn``, ``sw_data``, ``cm_ppn``). They are reached from clk_h registers
such as ``u_staging/write_after`` (628 ends), ``xl_rsp_ppn``, ``read_install``
and ``lookup_vpn`` in ``u_xlate_cache``, and ``head_ptr`` and ``write_ptr`` in
``u_write_master``. Both causes add up here. With a tree of no delay 1,242 ends
would pass, but with a 2 ns tree only 505, because the clear arc and the logic
beyond it take up to 6.73 ns. These registers face clk and need a synchronous clear, so
that their clear launches from the clock with the data path that sign-off already
times. The assertion edge cannot help, because a clk edge follows every clk_h
edge by 8.928 ns.

``mgmt_rst_n`` meets at both corners. Its worst end at ss is a scan input
(+0.089 ns), and its worst functional end has +8.222 ns. Hold meets in func at
every reset with at least +1.280 ns (ff).

In shift, ``por_n`` asserts through the bypass, and the SDC bounds every path from
it to 8.928 ns. The same chains fail at ss for ``mac_rst_n`` and ``pcie_rst_n``,
and do so on the scan inputs alone as well. This agrees with sign-off's own shift
failure (recovery, -1.3649 ns from ``por_n`` to the reset pin of
``u_write_master/skid_head``), which is the same tree without the clear arc.

Registers behind the failing ends
---------------------------------

We ran ``make reset-report`` again with the listing, on the same layout and
SPEFs. The worst paths and verdict lines did not change. The listing names more
registers than the verdict line, which counts only the register on the worst
path of each end. The head of the func listing at ss:

.. code-block:: none

   mac_rst_n setup, cleared registers with a failing path of their own: 855 bits in 10 registers
     register                                                  bits   ends  scan    worst  domain
     g_lane[0].u_lane_phase.q                                   402   1760    23   -4.461  clk_h
     g_lane[1].u_lane_phase.q                                   407   1745    24   -3.791  clk_h
     u_config/cfg_resend_timeout                                 24     10     2   -1.728  clk_q

.. list-table:: Cleared registers with a failing setup path at ss
   :header-rows: 1

   * - Reset
     - Mode
     - Bits
     - Registers
     - Of them phase registers (bits)
   * - ``mac_rst_n``
     - func
     - 855
     - 10
     - 3 (810)
   * - ``mac_rst_n``
     - shift
     - 467
     - 5
     - 3 (456)
   * - ``pcie_rst_n``
     - func
     - 157
     - 47
     - 0
   * - ``pcie_rst_n``
     - shift
     - 153
     - 43
     - 0

The phase registers ``u_pk_phase`` and ``g_lane[*].u_lane_phase`` now have a
synchronous clear in the RTL, so they leave the reset tree. The tables below give
the other registers, with the ``always_ff`` block that holds each one. Every such
block is reset asynchronously, on ``rst_n`` for ``mac_rst_n`` and on ``rst_h_n``
for ``pcie_rst_n`` (the clk_h modules take it on their port ``rst_n``). Bits and
ends are from func at ss, as are the slacks in the func column. A register that
fails in one mode only is marked met in the other.

.. csv-table:: mac_rst_n, registers other than the phase registers
   :header: "Register", "Bits", "Ends (scan)", "func (ns)", "shift (ns)", "Block", "Read in another domain by"

   "``u_config/cfg_resend_timeout``", "24", "10 (2)", "-1.728", "-0.188", "zcp_config.sv:79, global registers", "``zcp_event_port`` (clk_q), ``timeout_period`` and ``timeout_enabled``"
   "``u_config/cfg_pt_base``", "6", "8 (2)", "-0.452", "met", "zcp_config.sv:95, stream registers", "``oswego_zcp``, ``cfg_h_pt_base`` (clk_h)"
   "``g_lane[0].u_lane/cm_ppn``", "5", "5 (5)", "-1.192", "-0.052", "zcp_lane.sv:839", "scan chain only"
   "``g_lane[1].u_lane/cm_ppn``", "6", "6 (6)", "-0.964", "met", "zcp_lane.sv:839", "scan chain only"
   "``g_lane[1].u_lane/u_byte_shifter.word_mask``", "2", "2 (2)", "-0.466", "met", "zcp_byte_shifter.sv:119", "scan chain only"
   "``g_lane[1].u_lane/sf_slot``", "1", "1 (1)", "-0.127", "met", "zcp_lane.sv:655", "scan chain only"
   "``g_lane[1].u_lane/spare_slot``", "1", "1 (1)", "-0.093", "met", "zcp_lane.sv:655", "scan chain only"

Only the two configuration registers are read by logic of another domain. Both
blocks run on ``register_clk``, which the gate ``u_register_gate`` opens only on
a write (``write_valid``, itself cleared by ``rst_n``). A synchronous clear there
needs the gate opened while ``rst_n`` is low, or it never acts. The lane registers
reach clk_h only through the scan chain, where the next flop of the chain is a
clk_h flop. Their data goes to clk_h through ``u_lane_phase``.

.. csv-table:: pcie_rst_n, registers read directly by logic of another domain
   :header: "Register", "Bits", "Ends (scan)", "func (ns)", "shift (ns)", "Block", "Read by"

   "``u_write_master/write_ptr``", "3", "80 (0)", "-9.190", "-8.730", "zcp_write_master.sv:103, commit arbiter", "``zcp_lane``, ``cm_ready``"
   "``u_write_master/head_ptr``", "3", "80 (0)", "-9.178", "-8.718", "zcp_write_master.sv:317", "``zcp_lane``, ``cm_ready``"
   "``u_xlate_cache/u_miss_handler/read_install``", "1", "220 (0)", "-4.053", "-3.497", "zcp_miss_handler.sv:432", "``zcp_lane``, ``xl_req_ready``"
   "``u_xlate_cache/lookup_vpn``", "9", "221 (1)", "-3.897", "-3.436", "zcp_xlate_cache.sv:157, lookup register", "``zcp_lane``, ``xl_req_ready``"
   "``u_xlate_cache/xl_rsp_ppn``", "52", "227 (19)", "-3.797", "-3.276", "zcp_xlate_cache.sv:329, answer register", "``zcp_lane``, ``page_ppn``"
   "``u_xlate_cache/u_miss_handler/read_vpn``", "8", "220 (0)", "-3.570", "-3.188", "zcp_miss_handler.sv:432", "``zcp_lane``, ``xl_req_ready``"
   "``u_xlate_cache/u_miss_handler/read_first``", "1", "220 (0)", "-2.964", "-2.408", "zcp_miss_handler.sv:432", "``zcp_lane``, ``xl_req_ready``"
   "``u_xlate_cache/u_miss_handler/read_valid``", "1", "219 (0)", "-2.668", "-2.112", "zcp_miss_handler.sv:432", "``zcp_lane``, ``xl_req_ready``"
   "``u_hole_map/chk_valid``", "2", "8 (2)", "-2.303", "-1.839", "zcp_hole_map.sv:530, duplicate answer", "``zcp_lane``"
   "``u_staging/write_after``", "2", "669 (0)", "-2.271", "-1.889", "zcp_staging.sv:197, word write arbiter", "``zcp_lane``, ``sw_ready``"
   "``u_write_master/commit_pointer``", "1", "44 (0)", "-2.063", "-1.614", "zcp_write_master.sv:103, commit arbiter", "``zcp_lane``, ``cm_ready``"
   "``u_staging/offer_slot``", "4", "44 (0)", "-1.861", "-1.401", "zcp_staging.sv:113, slot offer", "``zcp_lane``, ``sa_slot``"
   "``u_xlate_cache/replay``", "2", "208 (0)", "-1.717", "-1.178", "zcp_xlate_cache.sv:185, request table", "``zcp_lane``, ``xl_req_ready``"
   "``u_xlate_cache/u_miss_handler/entry_free``", "1", "208 (0)", "-1.700", "-1.144", "zcp_miss_handler.sv:111", "``zcp_lane``, ``xl_req_ready``"
   "``u_staging/running``", "1", "465 (0)", "-1.581", "-1.103", "zcp_staging.sv:39", "``zcp_lane``, ``sw_ready`` and ``sf_ready``"
   "``u_write_master/running``", "1", "44 (0)", "-1.473", "-1.013", "zcp_write_master.sv:51", "``zcp_lane``, ``cm_ready``"
   "``u_hole_map/hs_ready``", "2", "4 (2)", "-1.421", "-0.996", "zcp_hole_map.sv:124", "``zcp_lane``"
   "``u_xlate_cache/running``", "1", "199 (0)", "-1.306", "-0.750", "zcp_xlate_cache.sv:42", "``zcp_lane``, ``xl_req_ready``"
   "``u_xlate_cache/lane_after``", "2", "182 (0)", "-1.158", "-0.776", "zcp_xlate_cache.sv:157, lookup register", "``zcp_lane``, ``xl_req_ready``"
   "``u_hole_map/chk_dup``", "1", "2 (0)", "-1.033", "-0.568", "zcp_hole_map.sv:530, duplicate answer", "``zcp_lane``"
   "``u_hole_map/pk_ready``", "1", "34 (0)", "-1.025", "-0.430", "zcp_hole_map.sv:87", "``zcp_parser``"
   "``u_xlate_cache/lookup_valid``", "1", "165 (0)", "-1.011", "-0.455", "zcp_xlate_cache.sv:157, lookup register", "``zcp_lane``, ``xl_req_ready``"
   "``u_staging/offer_valid``", "2", "41 (0)", "-0.914", "-0.398", "zcp_staging.sv:113, slot offer", "``zcp_lane``, ``sa_ready``"
   "``u_xlate_cache/open``", "2", "146 (0)", "-0.868", "-0.486", "zcp_xlate_cache.sv:185, request table", "``zcp_lane``, ``xl_req_ready``, and ``zcp_parser`` through ``idle``"
   "``u_xlate_cache/xl_rsp_epoch``", "2", "113 (0)", "-0.405", "met", "zcp_xlate_cache.sv:329, answer register", "``zcp_lane``"
   "``u_xlate_cache/xl_rsp_fault``", "1", "8 (0)", "-0.121", "met", "zcp_xlate_cache.sv:329, answer register", "``zcp_lane``"
   "``u_hole_map/g_ctx[*].g_used.state_q``", "4", "3 (0)", "-0.253", "-2.256", "zcp_hole_map.sv:566, contexts", "``zcp_parser`` through ``ctx_live`` and ``ctx_free``, ``zcp_event_port`` (clk_q) through ``ctx_live``"
   "``u_hole_map/ctx_kick``", "6", "143 (0)", "met", "-1.004", "zcp_hole_map.sv:684, resend timer crossing", "``zcp_event_port`` (clk_q)"

``state_q`` fails for contexts 0, 4 and 6 in func and for contexts 0, 1, 2, 4, 5
and 6 in shift, where its ends are the clk_q timers of ``zcp_event_port``. The
figures of ``ctx_kick`` are from shift. In shift only the scan inputs are read,
and the ends of ``state_q`` and ``ctx_kick`` there are all D inputs. The
``xl_req_ready``, ``cm_ready`` and ``sw_ready`` signals are combinational outputs
of the clk_h modules, so the lane logic reads the registers behind them with no
register between.

.. csv-table:: pcie_rst_n, registers that reach clk only through the scan chain
   :header: "Register", "Bits", "Ends", "func (ns)", "shift (ns)", "Block"

   "``u_write_master/m_axi_wr_awaddr``", "7", "7", "-4.582", "-4.065", "zcp_write_master.sv:146"
   "``u_xlate_cache/u_miss_handler/m_axi_rd_araddr``", "1", "1", "-3.376", "-3.000", "zcp_miss_handler.sv:353"
   "``u_xlate_cache/u_miss_handler/running``", "1", "1", "-2.942", "-2.395", "zcp_miss_handler.sv:65"
   "``u_xlate_cache/u_miss_handler/m_axi_rd_arvalid``", "1", "1", "-2.904", "-2.530", "zcp_miss_handler.sv:353"
   "``u_xlate_cache/u_miss_handler/read_ppn``", "15", "15", "-2.777", "-2.391", "zcp_miss_handler.sv:432"
   "``u_write_master/counted_ctx``", "2", "2", "-1.174", "-0.581", "zcp_write_master.sv:354"
   "``cfg_h_stride``", "1", "1", "-1.146", "-0.633", "oswego_zcp.sv:457"
   "``u_hole_map/g_ctx[5].g_used.present_q``", "1", "1", "-1.015", "-0.519", "zcp_hole_map.sv:581"
   "``u_hole_map/word_valid``", "2", "2", "-0.831", "-0.335", "zcp_hole_map.sv:513"
   "``cfg_h_xlate_gen``", "3", "3", "-0.799", "-0.223", "oswego_zcp.sv:457"
   "``u_write_master/g_ctx[0].g_count.outstanding``", "2", "2", "-0.783", "-0.203", "zcp_write_master.sv:377"
   "``u_write_master/counted``", "1", "1", "-0.724", "-0.131", "zcp_write_master.sv:354"
   "``u_xlate_cache/gen_seen``", "3", "3", "-0.556", "met", "zcp_xlate_cache.sv:54"
   "``cfg_h_pt_base``", "2", "2", "-0.406", "met", "oswego_zcp.sv:457"
   "``u_write_master/g_ctx[2].g_count.outstanding``", "1", "1", "-0.352", "met", "zcp_write_master.sv:377"
   "``u_hole_map/hs_full``", "1", "1", "-0.310", "met", "zcp_hole_map.sv:124"
   "``u_xlate_cache/lane_vpn``", "1", "1", "-0.298", "met", "zcp_xlate_cache.sv:185"
   "``u_xlate_cache/entry_valid``", "1", "1", "-0.045", "met", "zcp_xlate_cache.sv:396"

The library checks the scan input whatever the scan enable, so these registers
keep the func session failing unless the chain order or their reset changes,
though in func no logic reads them across the domains.

A separate query on the same layout and ss SPEF added the tree delay back to each
failing func path, which gives the slack with a reset tree of no delay.
``write_ptr`` and ``head_ptr`` still fail then (-0.023 and -0.007 ns), because the
clear arc and the logic beyond it take a whole clk period. Of the other directly
read registers of ``pcie_rst_n`` that fail in func, all but ``xl_rsp_ppn``,
``hs_ready``, ``chk_dup``, ``pk_ready`` and ``state_q`` keep less than 3.0 ns this
way. They would still fail where their reset pins see the 3.0 ns that the flow
allows the new trees, roughly, since the delay here is taken from ``rst_reg``
and not from the bypass mux. Both configuration registers of ``mac_rst_n`` keep
more than 3.0 ns. This covers only the paths that fail on this layout.

Fix and result
--------------

The fix follows the diagnosis. The phase registers, and every ``pcie_rst_n``
register in the tables above that logic of another domain reads, are cleared
synchronously in the RTL (commit 4d53ffa: write master, miss handler,
translation cache, hole map, staging buffer, phase register). The reset trees
are built by ``flow/reset_tree.tcl`` (``closure_02_reset_trees.rst``). The
configuration registers of ``mac_rst_n`` keep their asynchronous clear, since
their gated clock would not act on a synchronous one, and meet on the new trees.

We ran ``make reset-report`` on layout run11 (the RTL of 4d53ffa before its last
two edits, the slot-owner vectors and the gate on ``sa_ready``, which clear
nothing new), with the layout's own SPEF for both corners. Worst setup and hold
of each reset in func, all ends:

.. list-table:: Worst slack in func (ns), run11
   :header-rows: 1

   * - Reset
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - ``mac_rst_n``
     - +1.138
     - +3.117
     - +5.376
     - +1.148
   * - ``pcie_rst_n``
     - +0.359
     - +4.154
     - +5.624
     - +1.516
   * - ``mgmt_rst_n``
     - +2.821
     - +3.022
     - +6.782
     - +0.941

.. code-block:: none

   reset assert report: PASS, func at ss_100C_1v60
   reset assert report: PASS, func at ff_n40C_1v95
   reset assert report: PASS, shift at ss_100C_1v60 reported and not judged, since por_n clears every domain at once
   reset-report: 0 of 4 sessions failed

In shift, ``por_n`` asserts all three resets at once through the bypass, so the
ends are themselves being cleared and the report gives the figures without a
verdict. At ss, ``pcie_rst_n`` reaches the clk_q timers of ``zcp_event_port`` at
-1.409 ns and ``mgmt_rst_n`` reaches ``u_hole_map/ev_data`` at -1.115 ns, both
ends with an asynchronous clear on ``por_n``. This closes C3 for func.

Bad input
---------

``tests/cases/reset_clock_groups.sdc`` is the functional SDC with the three clocks
declared asynchronous, a constraint fault that hides every crossing. ``make
reset-report-fails`` runs func at ss with it and passes only if all three resets
fail for having no timed path:

.. code-block:: none

   mac_rst_n  func  ss_100C_1v60 setup none timed, though the cleared registers reach 1383 registers of other domains
   mac_rst_n  func  ss_100C_1v60 hold  none timed, though the cleared registers reach 1383 registers of other domains
   pcie_rst_n func  ss_100C_1v60 setup none timed, though the cleared registers reach 1614 registers of other domains
   pcie_rst_n func  ss_100C_1v60 hold  none timed, though the cleared registers reach 1614 registers of other domains
   mgmt_rst_n func  ss_100C_1v60 setup none timed, though the cleared registers reach 74 registers of other domains
   mgmt_rst_n func  ss_100C_1v60 hold  none timed, though the cleared registers reach 74 registers of other domains
     mac_rst_n: no timed path through a reset pin into another domain
     pcie_rst_n: no timed path through a reset pin into another domain
     mgmt_rst_n: no timed path through a reset pin into another domain
   reset assert report: FAIL, 3 findings
   reset-report refused tests/cases/reset_clock_groups.sdc as it should

The slack failure shows on the real layout above. A missing SPEF and a missing
layout also failed every session.

Unchecked
---------

* The listing of registers on run11. The figures above the section on the fix
  are from the full4 layout.
* The report on the layout of the whole sign-off run, and with sign-off's own
  SPEFs. The run11 figures use the layout's extraction at both corners.
* Hold in shift, which the SDC declares false from the reset ports.
* The typical corner. The SRAMs have only a typical view at every corner.
* Clear paths that end at output ports or at registers of the reset's own domain.
  A separate query on the func ss inputs found ``pcie_rst_n`` reaching
  ``m_axi_wr_wvalid`` at -7.70 ns, and about 23,800 failing ends of
  ``mac_rst_n`` inside clk.
* ``por_n`` in func, which reaches the domains through the clear arcs of the
  synchronizers' own chains.
