Integration notes
=================

Oswego-ZCP is one flat hard block in sky130hd, 3004.26 by 3005.60 um, with an
L outline. The chip places two copies, one per camera port, and each copy holds
its own MAC and UDP offload in its notch. The block takes ``clk`` at 112 MHz,
forwards ``clk_h_out`` (56 MHz) to the PCIe controller and ``clk_q_out``
(28 MHz) to the management processor, and is fed from the chip's met5 grid at
its west and east edges.

Unless a section says otherwise, the figures below come from the sign-off run
full7 (``make signoff`` of commit e5bf9c0), from the own checks and
``make handoff`` on the same layout, and from ``make forwarded-clocks`` on the
hand-off views. This is the layout of release 1.0, the last signed-off one
(``doc/release.rst``). Release 1.1 (run full15, commit 6edae7d) is signed
off by its release run. Its forwarded-clock latencies, GDS, drop and power
are given below and marked full15; the other figures, where 1.1 was not
measured again in the same way, are those of full7.

Release 1.2, not yet signed off, draws 239.68 mW at the workload on full25
(sign-off's power check), against 354.4 mW for 1.1, or 479.4 mW for two
copies against 708.9 mW. That is 133 mA on each rail at 1.8 V, and sign-off's
static analysis put the drop at 0.651% on the worse rail with ideal supplies
on the met5 pins. Until 1.2 is signed off, the
figures below and the hand-off views are those of release 1.1.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final
routed database (``build/pnr/close/5_eco.odb``, after the last rounds on
sign-off's port budgets). Make brings the layout up to date
first, so a change to the sources reruns the stages it touches before any view
is written.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``oswego_zcp.odb``
     - routed database of the final stage (last rounds on sign-off's port budgets)
   * - ``oswego_zcp.gds``
     - layout with the kit's cells and SRAMs merged in, pins on datatypes 16 and 20
   * - ``oswego_zcp.lef``
     - abstract, obstructions over the L only (see Outline)
   * - ``oswego_zcp.v``
     - routed netlist, flat, with fill and tap cells
   * - ``oswego_zcp_ss_100C_1v60.lib``, ``oswego_zcp_ff_n40C_1v95.lib``
     - timing models of the functional mode (libraries ``oswego_zcp_slow`` and ``oswego_zcp_fast``)
   * - ``oswego_zcp_slow.spef``, ``oswego_zcp_fast.spef``
     - parasitics with the kit's max RC rules and min RC rules
   * - ``oswego_zcp_func.sdc``, ``oswego_zcp_shift.sdc``
     - constraints of each mode as the timer read them
   * - ``clock_report_ss_100C_1v60.txt``, ``clock_report_ff_n40C_1v95.txt``
     - clock insertion and skew at each corner, on sign-off's extraction
   * - ``crossing_report_*.txt``, ``crossings_*.tsv``
     - the arrival difference of every crossing register pair at each corner, marked functional or scan
   * - ``MANIFEST``
     - size and SHA-256 of each file, the commit, and the database with its stage and date

The GDS is the one that full15's release run signed off (SHA-256
``d7e27613...``, the same in the MANIFEST; full7's was ``4ca9da6f...``). The database is in the layout tool's own format, which OpenROAD
cannot read. The same layout as DEF is ``build/pnr/final.def``, which is the
DEF that full7 read.

Each Liberty model is written in a session with only its own corner loaded,
from the functional constraints without their ``set_driving_cell`` lines. With
several corners loaded, the fast model would get the slow clock-to-output
times and hide hold misses at the top, and a driving cell would be counted
into every arc once more at the top. Each corner is extracted with the rules
that sign-off uses for it.

The two SDC files are written by the timer after it has read
``constraints/func.sdc`` and ``constraints/shift.sdc`` on the routed layout
with the slow parasitics. The committed files source an installed helper that
picks a reference register for the port budgets, and the written files name
that register's clock pin instead (``-reference_pin``), so they stand alone.
They name ports and leaf pins only.

Before the MANIFEST is written, every view is read back in a fresh session.
The abstract must load and leave the notch free on every layer, each Liberty
model must load and carry the abstract's 752 signal pins, the netlist must
link (fill and tap cells are the only cells without Liberty), and each SDC
must read on that netlist with no other file and without a warning.
``make handoff-check-fails`` shows that the read-back refuses the committed
``constraints/func.sdc``, because it sources another file.

Outline
-------

The figures come from the floorplan report of the layout
(``build/pnr/reports/floorplan.json``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 3004.26 x 3005.60 um (9.030 mm2)
   * - Notch, north-east corner
     - x from 1802.74 to 3004.26 um, y from 1653.76 to 3005.60 um (1201.52 x 1351.84 um, 40% of the width by 45% of the height)
   * - Block area, the L
     - 7.405 mm2
   * - Core, the L inset by 10.12 um in x and 10.88 um in y
     - 7.280 mm2, 55.8% used by cells and macros at the floorplan
   * - Macros
     - 14 SRAMs, 2.858 mm2

The abstract gives the bounding box as its SIZE. Its obstructions cover the L
on every layer from nwell to met5 and leave the notch free. The kit's
technology LEF has no OVERLAP layer, so the L cannot be stated as the block's
outline. A placer that checks overlap against SIZE will report the MAC in the
notch, and it must be told that the notch is free (for example by placing the
MAC by hand as FIXED). Nothing of the block lies in the notch, and the chip may
route over it on every layer.

Pins
----

Signal pins are on met3 on the west edge and on the notch's vertical edge, and
on met2 on the south edge. The positions are for the unmirrored block, with
the origin at its south-west corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Span (um)
   * - Read master
     - ``m_axi_rd_*``
     - 154
     - west
     - y 33.7 to 951.7
   * - Write master
     - ``m_axi_wr_*``
     - 374
     - west
     - y 977.5 to 2971.9
   * - Forwarded clock
     - ``clk_h_out``
     - 1
     - west
     - y 1974.4
   * - Ingress stream
     - ``s_axis_*``
     - 149
     - notch edge at x = 1802.74, facing east
     - y 1677.9 to 2981.5
   * - Clock
     - ``clk``
     - 1
     - south
     - x 1291.9
   * - Forwarded clock
     - ``clk_q_out``
     - 1
     - south
     - x 1313.5
   * - Event port
     - ``evt_*``
     - 34
     - south
     - x 1316.8 to 1423.5
   * - Resets
     - ``mac_rst_n``, ``mgmt_rst_n``, ``pcie_rst_n``, ``por_n``
     - 4
     - south
     - x 1426.7 to 1436.3
   * - Test
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``test_mode``
     - 34
     - south
     - x 1439.6 to 1546.8
   * - Supply
     - ``VDD``, ``VSS``
     - 169, 170
     - west, and east below the notch
     - see Power

The north edge and the notch's floor carry no pins.

Placing two copies
------------------

The block may be placed unmirrored (R0), mirrored about its vertical axis
(MY), mirrored about its horizontal axis (MX) or turned by 180 degrees. It must
not be turned by 90 degrees, because its met5 straps and the chip's must run
the same way (east to west), and the pins on met3 and met2 expect to be reached
along those layers' own directions.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Notch
     - Ingress pins face
     - AXI pins and ``clk_h_out``
     - South pin row
     - Supply pins
   * - R0
     - north-east
     - east, into the notch
     - west edge
     - south edge
     - west, and east below the notch
   * - MY
     - north-west
     - west, into the notch
     - east edge
     - south edge, order reversed
     - east, and west below the notch
   * - MX
     - south-east
     - east, into the notch
     - west edge, order reversed
     - north edge
     - west, and east above the notch
   * - R180
     - south-west
     - west, into the notch
     - east edge, order reversed
     - north edge, order reversed
     - east, and west above the notch

A mirror moves the notch with the pins, so the MAC always sits with its stream
port against the notch's vertical edge, and it must be mirrored the same way
or have that port on the matching side. We expect a pair of R0 and MY copies
side by side, AXI edges facing each other across the PCIe controller and the
two notches at the outer corners. Such a pair keeps the met5 straps at the
same heights in both copies. Under MX and R180 the straps move against the
placed block's south edge (see Power), so such a copy must sit 8.16 um
(modulo 27.2 um) higher or lower than an R0 copy to keep the same heights.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Period (ns)
     - Notes
   * - ``clk``
     - driven by the chip
     - 8.928 (112 MHz)
     - the only clock input, at 40 ns in scan shift
   * - ``clk_h_out``
     - forwarded
     - 17.856 (56 MHz)
     - clk divided by 2, the clock of both AXI masters
   * - ``clk_q_out``
     - forwarded
     - 35.712 (28 MHz)
     - clk divided by 4, the clock of the event port

The forwarded clocks leave with the tree of the registers that launch their
interfaces, and the AXI and event budgets count from the clock at the block's
pin. In full15's clock report at ss with max RC, clk_h_out reaches its pin
within 0.157 ns of its 434 launching registers and clk_q_out within 0.422 ns
of its 521 (limit 0.6 ns; full7 read 0.199 and 0.533 ns at nominal RC).
Timed flat from the hand-off netlist, SPEF and SDC by ``make forwarded-clocks``,
one corner a session, the rising edge reaches the drivers of the pins these
times after it enters at ``clk`` (early to late, with the 5% derates; full15):

.. list-table::
   :header-rows: 1

   * - Pin
     - ss_100C_1v60, max RC (ns)
     - ff_n40C_1v95, min RC (ns)
   * - ``clk_h_out``
     - 3.89 to 4.30
     - 1.46 to 1.61
   * - ``clk_q_out``
     - 4.18 to 4.62
     - 1.57 to 1.73

The Liberty models carry no arc from ``clk`` to either forwarded clock. The
timer writes none for these pins, which lie behind the sources of the
generated clocks clk_h and clk_q. At the top, time the partners' interfaces
flat with the netlist and SPEF, or put a generated clock on each block pin
with the source latency above.

Both forwarded clocks are held low while ``por_n`` is low. Their first rising
edge comes with the fourth rising edge of ``clk`` after ``por_n`` rises. The
two copies' divided clocks are in phase only if both ``por_n`` pins rise
before the same ``clk`` edge, so both should come from one register on
``clk`` wherever a partner serves both copies. In scan shift
(``test_mode`` = 1) both forwarded pins carry ``clk``.

Resets
------

Every reset pin is active low. ``por_n`` asserts every domain reset at once,
without a clock, and stops the divider. Each domain leaves reset through its
own two-flop synchronizer and a stretch counter, so after ``por_n`` rises the
clk domain leaves reset on the 11th ``clk`` edge, the clk_h domain on the 7th
``clk_h`` edge and the clk_q domain on the 5th ``clk_q`` edge. The
``s_axis_tready`` register first rises at the 12th ``clk`` edge after ``por_n``
rises. The chip should therefore:

- hold ``por_n`` low from power-up until ``clk`` runs,
- keep ``test_mode`` and ``scan_en`` at 0,
- reset each partner with the same pin as the block's domain that it talks
  to, and
- write the configuration again by register-write packets after every
  ``por_n`` or ``mac_rst_n``, because the registers reset with the clk domain.

A domain reset pin is sampled in its own domain, so the domain enters reset
on the third edge of its clock after the pin falls. It must be held low for
at least three of those edges, and ``por_n`` must be high, since the divided
clocks stop while it is low. Each domain then stays in reset for at least two
clk_q periods. A port whose domain is in reset accepts nothing.

.. list-table::
   :header-rows: 1

   * - Pin low alone
     - Its own ports
     - Other ports
   * - ``por_n``
     - every valid and ready low, both forwarded clocks low
     - every port is its own
   * - ``mac_rst_n``
     - ``s_axis_tready`` low, packets in the lanes lost, registers cleared
     - bursts already committed are still written on the write master, and every live frame is retired as the interface specification describes under Frames
   * - ``pcie_rst_n``
     - every valid, ``m_axi_rd_rready`` and ``m_axi_wr_bready`` low, with outstanding transactions, translations and frame state lost
     - the parser drops every packet but register writes while it lasts, and one DROP event with reason HOST_RESET and the count follows the reset
   * - ``mgmt_rst_n``
     - ``evt_valid`` low, event queue and resend timers cleared
     - events raised while it lasts are lost

An access in the first cycle after a reset ends is accepted normally.

Power
-----

The grid has met1 rails, vertical met4 straps (1.6 um wide, 27.14 um pitch)
and horizontal met5 straps (1.6 um wide). Each net has a met5 strap every
27.2 um, and VDD and VSS alternate 13.6 um apart. In R0 the VDD straps are
centred at y = 38.08 + 27.2 k um (k = 0 to 108) and the VSS straps at
y = 24.48 + 27.2 k um (k = 0 to 109), measured from the block's south edge.
The block is fed only at its edge, through a 4 um met5 pin at each strap end
that lies on the outline:

- on the west edge, every strap (109 VDD and 110 VSS),
- on the east edge below the notch, the 120 straps of the lower leg (60 of
  each).

The straps of the upper leg stop short of the notch edge, so the notch's edges
carry no supply pin. The chip grid must join every one of these pins, either
by continuing its own met5 straps at the same heights or with a met4 strap
along the edge and a via to each pin. Under MX and R180, VDD lies at
y = 2.72 + 27.2 k um and VSS at y = 16.32 + 27.2 k um from the placed block's
south edge.

Sign-off judges static drop with an ideal supply at every one of these pins.
Full7 measured 1.20% (21.6 mV) on VDD and 1.16% (20.8 mV) on VSS at the
workload, with the worst point at (1764.56, 2521.44) in the upper leg, which
is fed from the west edge alone. full15 measured 1.21% (21.7 mV) on VDD and
1.16% (20.9 mV) on VSS, with the worst point at (1791.24, 2216.80). The drops of the block and the chip grid add,
so we split the limit of 3% per rail as follows:

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - Measured
   * - Block, from its supply pins to any cell
     - 1.5% (27 mV at 1.80 V)
     - 1.21% (full15; full7 1.20%)
   * - Chip grid, from the bumps to every block supply pin
     - 1.5% (27 mV at 1.80 V)
     - not measured here

The block keeps 0.3% of its share in hand, because its SRAM power is an
estimate.

At the workload the block draws 353.1 mW at tt_025C_1v80 (full7), about
0.20 A per rail, and two copies draw 706 mW. full15 draws 354.4 mW (sequential
cells 145.9, combinational 38.5, clock network 67.8 and SRAMs 102.2 mW).

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Sequential cells
     - 145.8
   * - Combinational cells
     - 36.6
   * - Clock network
     - 68.4
   * - 14 SRAMs
     - 102.2
   * - Total
     - 353.1

The SRAMs have only a typical view. Their figure is what that view gives plus
the 5 mW per macro that the limits set (70 mW), so the total and the drop are
estimates. Leakage is 0.15 mW. The activity comes from a run without cell
delays, so glitch power is left out.

Scan
----

The block has 16 chains, stitched by location after global placement. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 13 hold 1,939 flops each
and chains 14 and 15 hold 1,940, 31,026 flops in all, none inverted
(``build/pnr/reports/scan_chains.txt`` and ``build/reports/scan_chains.tsv``).
Shift runs with ``test_mode`` = 1 and ``scan_en`` = 1 at 40 ns (25 MHz), where
every flop and SRAM is on the clk tree and ``por_n`` drives every domain reset
directly, so ``por_n`` must stay high during shift. The scan-shift simulation
of the routed netlist passed all 16 chains in 3,944 shift cycles.

Timing exceptions
-----------------

Every exception of ``constraints/func.sdc`` and ``constraints/shift.sdc``, with
its reason:

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraint
     - Reason
   * - func
     - ``clk_h`` and ``clk_q`` created on the clock-mux outputs
     - the tree builder fails on a clock created on a divider's own output
   * - func
     - ``set_case_analysis 0`` on ``test_mode``
     - the clock muxes pass the divided clocks and the reset bypass is off
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     - the clock gates follow their enables and no scan mux is in shift
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``
     - the clock muxes pass clk, so every flop and SRAM is on the clk tree, and the domain resets follow ``por_n``
   * - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - the scan muxes take the chain and the clock gates are held open
   * - func, shift
     - ``set_max_delay 8.928 -ignore_clock_latency`` from the four reset pins
     - the resets are asynchronous, and each path to a reset pin or a first synchronizer stage must still settle in one functional clk period (in shift, ``por_n`` drives every domain reset)
   * - func, shift
     - ``set_false_path -hold`` from the four reset pins
     - an asynchronous reset has no hold relation to any clock

There is no other false path, multicycle path or clock group. Every crossing
among clk, clk_h and clk_q is timed as a synchronous path. Two further
settings are not exceptions, but they shape the views. The SRAMs take derates
of 0.90 and 1.10 on their cells, twice the cells' 5%, because they have only a
typical view. Their address and mask pins bar slews over 0.04 ns, which no
cell meets, so the flow reads copies of their views without that limit and
every pin is held to 0.75 ns instead.

What the partners must meet
---------------------------

The SDCs give each partner the input and output delay below, so the partner
must launch and capture within it.

.. list-table::
   :header-rows: 1

   * - Partner
     - Ports
     - Delay outside the block (ns)
     - Counted from
   * - MAC and UDP offload
     - ``s_axis_*``
     - 3.6
     - the mean clk arrival at the block's registers
   * - PCIe controller, write
     - ``m_axi_wr_*``
     - 9.8
     - ``clk_h_out`` at the block's pin
   * - PCIe controller, read
     - ``m_axi_rd_*``
     - 8.0
     - ``clk_h_out`` at the block's pin
   * - Management processor
     - ``evt_*``
     - 14.3
     - ``clk_q_out`` at the block's pin

- The offload delivers each GVSP packet as one stream packet, header first,
  as ``doc/interface.rst`` gives it, with the stream index and the bad flag in
  ``s_axis_tuser``.
- The PCIe controller answers page-table reads within 1 us for the full
  ingress rate, and returns B responses in order.

Not run or not checked
----------------------

- Metal density was not checked by the sign-off DRC.
- SRAM power and timing come from the typical view alone. Power and IR drop
  are estimates, and SRAM paths carry a 10% derate in place of slow and fast
  views.
- Sign-off judged static drop only. Neither the chip grid's drop nor current
  density in the straps and vias was checked.
- The Liberty models have no arcs at ``clk_h_out`` and ``clk_q_out``, nor at
  the pins held by case analysis (``test_mode``, ``scan_en``), the unread
  inputs (``m_axi_rd_rlast``, ``m_axi_rd_rdata[11:1]``) and the constant AXI
  fields (``arburst``, ``arlen``, ``arsize``, ``awburst``, ``awsize``), 34 pins
  in all. The models were read back, but not compared with flat timing.
- No mirrored or rotated copy was checked by DRC, LVS or timing. Only the
  unmirrored block was signed off.
- The forwarded clocks' latencies above come from flat timing of the hand-off
  views, not from sign-off.
- Nothing was pending at release 1.1's sign-off. The clear-to-output timing of the local
  resets into other domains is checked by the project's own reset-assertion
  report (``make reset-report``) in func at ss and ff, and not by sign-off.
- The coupling report bounds the glitch on the reset, ``scan_en`` and
  ``test_mode`` nets by their coupling share, with every neighbour switching
  at once and the driver's hold ignored. No noise analysis was run, and
  sign-off times no crosstalk. The router's own estimate still warns on some
  reset nets; its figures do not follow the routes
  (``runs/closure_07_coupling.rst``).
- DRC and LVS take the SRAMs as the kit's black boxes. The rtl and
  equivalence checks compare with ``scan_en`` = 0.
