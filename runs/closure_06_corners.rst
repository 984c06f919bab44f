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

Extraction
----------

On full7's layout the clock report at ss with the ECO's max-RC SPEF gave clk
a latest arrival of 4.471 ns, and with sign-off's own ss extraction 4.634 ns.
Two causes stood behind the difference.

* Sign-off sets each cut layer's resistance to the technology LEF's value
  before it extracts (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4
  0.38 ohm). The flow had sourced the platform's wire values, which set via3
  at 0.38 ohm and via4 at 0.006 ohm, and the extraction kept them. The ECO and
  the views now set the LEF's values before every extraction.
* The place-and-route tool's own extraction with the same rules differs from
  sign-off's, which is OpenROAD's. On the layout of full8 the long clock
  wires (trunk, gate root) read about 10% more capacitance in sign-off's, the
  spaced quiet nets a median 5% and up to 57% more, and other nets a median
  6% less. clk's latest arrival read 4.406 ns in the ECO's SPEF and 4.537 ns
  in sign-off's, and the crossing report's worst pair -0.493 ns against
  -0.364 ns.

The ECO therefore writes its final SPEFs from OpenROAD's extraction of the
routed DEF (``flow/extract_rc.tcl``), and the own reports read those. The
timing rounds still repair on the tool's own extraction. Sign-off's hold
slack on full8 was +0.0023 ns where the ECO had repaired to +0.054 ns, so the
ECO's hold margin rose from 0.05 to 0.08 ns.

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
cells to match, and one lane's gated tree took a 0.3 ns cell. Routing and
sign-off's extraction then added about 0.43 ns to every tree.

``clk_h_tap_51`` sits 2.5 mm from the root at the die's north-west corner,
and the other late taps are the far ones too, so the divided clocks' latest
arrival follows from the die's size. What clk needs is a target of its own.
The balance now centres the clk taps on at most 3.97 ns and the divided taps
on at most 4.20 ns, both at the placement estimate. Taps that are later than
their target stay as built. The clk target leaves the 0.43 ns of growth and
about 0.1 ns below the limit. The divided target keeps clk_h's skew where it
was, since the far taps do not move, and every crossing pair moves by the
0.13 ns that clk moves, which the worst pair (0.364 ns in full8) can take.

The lanes' gated trees then set clk's latest arrival. Each lane gate hung on
a ``clkbuf_16`` at the root and a ``clkbuf_8`` beside the gate, four inverter
stages in all. Two inverters now do that job (``clkinv_16`` and ``clkinv_8``),
and the lane trees came 0.2 to 0.4 ns earlier at the estimate (3.57 and
3.74 ns before balancing).

These changes were tried and dropped on the way:

* A stronger divider flop (``dfrtp_4``) is 0.13 ns slower to its output than
  ``dfrtp_1`` at ss, as a small timing check of both showed.
* Copies of each lane's clock gate for four parts of its 9,393 registers put
  nine gates on the root buffer (1.03 ns there), and a lane's registers are
  spread over the whole die, so one part still spanned 1.7 by 2.1 mm and its
  tree took 14 levels. clk reached 5.161 ns (run3).
* Eight lines at each fan-out level of the clk_h star made the far taps
  0.15 ns later (run4).
* Lines of their own for the far taps, started one level earlier, gain
  nothing, since the line then needs one more inverter. Started at the root,
  they loaded the first fan-out inverter, or the clock mux, and every other
  clk_h tap came 0.4 to 0.7 ns later (runs 9 and 10).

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

In run12 the clk tree read 5.61 ns with the ECO's later routes, over that
target; ``closure_08_reset_split.rst`` has the cause and the fix.

Results on the release layout
-----------------------------

.. list-table:: Clock report, full12 (ns)
   :header-rows: 1

   * - Clock
     - ss, max RC: first / last / skew
     - ff, min RC: first / last / skew
     - Limits
   * - clk
     - 4.012 / 4.666 / 0.654
     - 1.507 / 1.755 / 0.248
     - 4.5, skew 0.6
   * - clk_h
     - 4.209 / 4.579 / 0.370
     - 1.579 / 1.736 / 0.157
     - 5.0, skew 0.6
   * - clk_q
     - 4.249 / 4.475 / 0.227
     - 1.562 / 1.672 / 0.109
     - 5.0, skew 0.6
   * - clk_h_out, difference from its registers
     - 0.151
     - -0.055
     - 0.6
   * - clk_q_out, difference from its registers
     - 0.461
     - 0.232
     - 0.6

The crossing report passed at both corners: the worst functional pair read
0.502 ns at ss and 0.205 ns at ff, the scan pairs -0.502 and -0.205 ns, and
lane 0's clock gate kept 1.515 ns of setup slack at ss and 1.302 ns of hold slack at ff.
The reset-assertion report passed in func at both corners.

clk misses its limits at ss on the release layout. Its latest register,
``u_parser/b_keep[0]``, hangs on a branch of the clk register tree behind a
1.04 ns delay cell, with an ``inv_12`` stage at 0.52 ns of slew, which the
tree builder's leaf slew aim of 0.25 ns allowed (``closure_09_lane_trees.rst``).
With the same aim, run15 read clk at 4.474 ns and 0.364 ns of skew.

Open
----

* clk's insertion (4.666 ns) and skew (0.654 ns) at ss on the release
  layout.
* The reports' own extraction, used only when no SPEF is given, does not set
  the kit's via resistance. Every make target gives the ECO's SPEFs.
