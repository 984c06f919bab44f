Clock targets at the signed-off corners
=======================================

The clock, crossing and reset-assertion reports of release 1.0 read the
ECO's SPEF made with the platform's nominal RC rules. Sign-off times ss with
the kit's max rules and ff with the min rules, so the README's insertion,
skew and crossing figures belonged to neither corner. This record covers the
reports at both corners, the extraction that feeds them, and the clock-tree
changes that the ss figures then called for.

Reports at one corner a session
-------------------------------

Each report now takes ``CHECK_CORNER`` (``ss_100C_1v60`` or
``ff_n40C_1v95``), loads only that corner's cell Liberty, and reads the SPEF
of that corner's end of the RC spread. A SPEF does not name its rules, so the
ECO writes a rules file beside each one, with the rules file's path and the
SPEF's sha256. A report stops before timing when the rules file is missing,
the checksum differs or the rules are not its corner's. ``make
spef-corner-fails`` shows all three refusals on the run6 layout:

.. code-block:: text

   clock report: FAIL, .../5_eco_min.spef was extracted with rules.openrcx.sky130A.min.calibre,
     not the max rules (rules.openrcx.sky130A.max.calibre) that ss_100C_1v60 takes
   clock report: FAIL, no rules file .../unrecorded.spef.rules beside the SPEF, so its RC corner is unknown
   clock report: FAIL, .../other_hash.spef has sha256 aa9ad853..., but .../other_hash.spef.rules records 3708df1b...

The crossing report now marks each register pair as functional or scan. A
pair is scan when every path between the two registers ends on the capture
register's SCD pin through buffers and inverters. Both classes are judged by
the 0.6 ns rule. The output delay of ``scan_out[15]`` uses a register's clock
pin as its reference, and four paths to it had been counted as register
pairs. They are port paths now, so clk_h to clk has 26,315 pairs, not 26,319.

The via resistance
------------------

On full7's layout the clock report at ss with the ECO's max-RC SPEF gave clk
a latest arrival of 4.471 ns, and with sign-off's own ss extraction 4.634 ns.
Sign-off sets each cut layer's resistance to the technology LEF's value
before it extracts (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38
ohm). The flow had sourced the platform's wire values, which set via3 at
0.38 ohm and via4 at 0.006 ohm, and the extraction kept them. The ECO and the
views now set the LEF's values before every extraction, so the ECO repairs on
what sign-off times, and the reports read the same parasitics as sign-off.

Clock insertion at ss
---------------------

With sign-off's extraction, full7 read:

.. code-block:: text

   clock       sinks    first     last    limit     skew    limit  verdict
   clk         23046    4.277    4.634    4.500    0.357    0.600  FAIL insertion
   clk_h        7243    4.162    4.554    5.000    0.392    0.600  ok
   clk_q         765    4.233    4.539    5.000    0.306    0.600  ok

The balance step centred every tap's leaf window on the latest tap at the
placement estimate, ``clk_h_tap_51`` at 4.273 ns, up to ceilings 0.1 ns
below the limits. The clk register branch (2.66 ns) took 1.63 ns of delay
cells to match, and one lane's gated tree took a 0.3 ns cell. Routing and max
RC then added about 0.3 ns to every tree.

``clk_h_tap_51`` sits 2.5 mm from the root at the die's north-west corner,
and the other late taps are the far ones too, so the divided clocks' latest
arrival follows from the die's size. What clk needs is a target of its own.
The balance now centres the clk taps on at most 4.10 ns and the divided taps on
at most 4.20 ns, both at the placement estimate. Taps that are later than their
target stay as built.

The lanes' gated trees then set clk's latest arrival. Each lane gate hung on
a ``clkbuf_16`` at the root and a ``clkbuf_8`` beside the gate, four inverter
stages in all. Two inverters now do that job (``clkinv_16`` and ``clkinv_8``),
and the lane trees came 0.2 to 0.4 ns earlier at the estimate (3.57 and
3.74 ns before balancing).

Three changes were tried and dropped on the way:

* A stronger divider flop (``dfrtp_4``) is 0.13 ns slower to its output than
  ``dfrtp_1`` at ss, as a small timing check of both showed.
* Copies of each lane's clock gate for four parts of its 9,393 registers put
  nine gates on the root buffer (1.03 ns there), and a lane's registers are
  spread over the whole die, so one part still spanned 1.7 by 2.1 mm and its
  tree took 14 levels. clk reached 5.161 ns (run3).
* Eight lines at each fan-out level of the clk_h star made the far taps 0.15 ns
  later (run4).

Results, run6 (the flow of 3615748):

.. list-table:: Clock report
   :header-rows: 1

   * - Clock
     - ss, max RC: first / last / skew (ns)
     - ff, min RC: first / last / skew (ns)
     - Limits (ns)
   * - clk
     - 3.975 / 4.406 / 0.431
     - 1.501 / 1.670 / 0.169
     - 4.5, skew 0.6
   * - clk_h
     - 4.165 / 4.569 / 0.403
     - 1.558 / 1.724 / 0.166
     - 5.0, skew 0.6
   * - clk_q
     - 4.240 / 4.353 / 0.113
     - 1.551 / 1.637 / 0.086
     - 5.0, skew 0.6
   * - clk_h_out, pin and difference
     - 4.340, -0.186
     - 1.629, -0.086
     - 0.6
   * - clk_q_out, pin and difference
     - 4.587, 0.326
     - 1.732, 0.171
     - 0.6

.. list-table:: Crossing report, run6
   :header-rows: 1

   * - Corner
     - Pairs (functional / scan)
     - Worst functional (ns)
     - Worst scan (ns)
   * - ss, max RC
     - 30,840 / 961
     - -0.493 (clk_h to clk)
     - 0.432 (clk to clk_h)
   * - ff, min RC
     - 30,840 / 961
     - -0.210 (clk_h to clk)
     - -0.187 (clk_h to clk)

The clock gate of lane 0, whose enable comes from clk_h, passes its gating
check with 0.975 ns of setup and 3.725 ns of hold slack at ss, and 6.039 and
1.306 ns at ff.

The scan hop from ``u_reset_q.local_meta``
------------------------------------------

In full7, ``u_clock_reset/u_reset_q.local_meta`` (clk_q) reached
``u_xlate_cache/entry_stream[1][155]`` (clk_h) only at its SCD pin, through
four inverters and an antenna buffer. The chains are ordered by the places
of global placement, where the two flops stood 55 um apart. The reset-tree
step then moves every ``u_reset_q`` cell to the mean of ``mgmt_rst_n``'s 212
reset pins, at (2397, 987) um, and the hop grew to 1,884 um. Detailed
placement's repair strung four inverters (``inv_4``, ``inv_4``, ``inv_8``,
``inv_8``) along it for the capacitance limit of the ``sdfstp_1`` output
(0.44 pF of wire against 0.106 pF), and antenna repair put a ``buf_6`` 3.6 um
before SCD in place of a diode. None of them is there for hold: the bare flop
meets shift hold at both corners. Ordering the chains after the reset-tree
step would remove this hop, and the longer one back into ``local_meta``. That
was not done, because it moves every chain.

Reset trees
-----------

The clk reset tree read 4.46 ns from its top buffer with max RC in full7,
over its 4.0 ns target. Its top buffer now splits the pins into six parts,
where every other level splits them into four. With the kit's via resistance
in the extraction the clk tree reads 3.986 ns and the clk_h tree 4.061 ns in
run6. The target came from no budget, so it is now derived in
``doc/plan.rst`` from clk's recovery check: 8.928 ns less 0.27 ns of
uncertainty, 1.51 ns from the synchronizer through the bypass mux and its
buffer, and 2.15 ns of margin leave 5.0 ns for the tree. The recovery path
through the tree's slowest pin has 4.05 ns of slack in run5.

Open
----

* clk's latest arrival at ss has 0.09 ns below its limit. The far clk_h taps
  and the lane trees leave no room for a lower target.
* The reports' own extraction, used only when no SPEF is given, does not set
  the kit's via resistance. Every make target gives the ECO's SPEFs.
