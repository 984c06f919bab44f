Sign-off faults on the routed layout
====================================

A sign-off run on the routed layout of commit fb33a88 failed four layout checks:
antenna, electrical (slew and port buffers), clocks (clock-pin slew) and slack. Its
DRC, stopped before the end, had found npc.2 errors. We traced each to its stage and
changed the flow. Five full runs of ``make route eco gds views THREADS=8`` followed.
The first three each had a netlist synthesized afresh from the RTL of the day (78,348,
78,811 and 78,599 instances), and the last two kept the third's, so small differences
between the first three also come from the netlist.

Antennas
--------

Sign-off's ``check_antennas`` found 18 nets over the rule where the flow's own check,
on the same wires, found none::

   Net: pcie_rst_n
     Pin:   u_clock_reset/u_reset_h.local_meta$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_2)
       Layer: met4
         Partial area ratio: 3763.44
         Required ratio: 2773.88 (Side area) (VIOLATED)

The flow read that pin at 936. The kit's cell LEF gives the diode's pin an
``ANTENNAGATEAREA`` of 0.4347 um2 besides its diffusion area, and the platform LEF
that sign-off reads gives it none. With a diode on the net, the flow counted the
diode as a gate of three times the flop input's area, so its repair and its check
took every protected net at about a quarter of its real ratio. Ten of the 18 nets were
inner nets, so the fault was not confined to ports.

``tools/pnr.mk`` now makes a run-time copy of the cell LEF without that gate area, and
``flow/common.tcl`` reads the copy in every stage. This was the only antenna
difference between the two LEFs that the design uses. Every switching input also
gets a buffer at its pin at detailed placement (``buffer_ports -inputs``), which
keeps port nets short. ``make antenna-check`` reads the final DEF in a fresh
OpenROAD session with the platform's LEFs, as sign-off does, and fails on any
fault. On the fb33a88 layout it finds the same 18 nets.

Test nets
---------

Sign-off found 678 pins over their slew limit at the slow corner. 260 of them were
SRAM address and mask pins, which the sign-off configuration now holds to the SDC's
0.75 ns. The other 418 were all on the scan enable tree, the worst at
``u_hole_map/u_scan_gate/rebuffer2551/A`` (1.82 ns against 0.75 ns).
Setup repair at detailed placement rebuilt that tree from ``inv_1`` cells, one of them
on 131 fF. Both SDCs hold ``scan_en`` and ``test_mode`` constant, so the flow's timer
gave those nets no slew (0.065 ns at the same pin) and no later repair touched them.
With the case lifted, the flow's timer reads 1.70 ns there.

Global routing and the ECO now lift the case on both ports in both modes, run
``repair_design`` with a slew margin of 20% (``test_slew_margin``) and set the case
again (``repair_test_nets`` in ``flow/common.tcl``). Sign-off's extraction gave these
nets up to 7% more slew than the flow's, hence the margin. On the last run
the repair at global routing found 298 pins under the margin and added 121 buffers.

Clock-pin slew
--------------

Sign-off allows 150 ps at the clock pins at the typical corner. The divider flops
read 159 ps, because the trunk's last inverter also drove the wire to the three clk
gates, up to 1 mm away (190 fF). ``flow/clock_tree.tcl`` now hangs the gates on a
``clkbuf_16`` of their own at the root, with a ``clkbuf_8`` beside each gate. The
balancing absorbed the extra delay, and clk's leaves stay within 3.89 to 4.31 ns
against the 4.5 ns limit.

Port buffers
------------

Sign-off found 62 inputs that met logic with no buffer (``m_axi_rd_rdata``,
``m_axi_rd_rresp``, ``m_axi_wr_bresp``, ``m_axi_rd_arready``, ``m_axi_rd_rvalid`` and
three resets). ``buffer_ports -inputs`` puts 227 buffers in, and every input still
meets a buffer after the ECO. Sign-off's 62 were all inputs, so outputs keep their
drivers.

Nitride poly cut
----------------

Sign-off's DRC was stopped after 33 minutes, and had marked seven npc.2 spacing
errors by then. Each lies where an ``and2_0`` abuts a ``buf_1``, ``clkbuf_1`` or
``o21ai_1``. The nitride cut of ``and2_0`` spans 0.745 to 1.9 um of the cell's
height and that of its neighbours a narrower band, so the two shapes meet in a
notch. The fb33a88 layout had 353 such abutments at ``and2_0`` and ``conb_1`` cells.
``and2_0`` now gets the same padding of one site on each side as ``conb_1``
(``padded_cells`` in ``flow/settings.tcl``) at every legalization, the clock tree's
included.

Slack
-----

The shift-mode hold miss at ``clk_h_out`` (-0.40 ns) came from the shift SDC of
fb33a88, which timed the forwarded clock ports as data outputs. The constraints
now declare them as generated clocks of clk. The first run below still used the
older SDC and showed the same miss (-0.42 ns after the ECO). No layout change was
needed.

Results
-------

Slews are from the flow's extraction, with the test ports' case lifted at the slow
corner, and at the typical corner for clock pins. The clock-pin figure of fb33a88 is
sign-off's. Antenna counts are from the check that sign-off runs. The columns follow
the runs, each with the changes of the ones before it. The fourth moved the
test-net repair into a procedure and wrote a DEF identical to the third's, so it is
not shown.

.. list-table::
   :header-rows: 1

   * - Figure
     - fb33a88 layout
     - LEF copy
     - Test nets
     - Input buffers, gate branch
     - ``and2_0`` padding
   * - antenna nets
     - 18
     - 0
     - 0
     - 0
     - 0
   * - worst test-net slew (ns)
     - 1.70
     - not kept
     - 0.66
     - 0.60
     - 0.60
   * - worst clock-pin slew, typical (ps)
     - 159
     - not kept
     - 160
     - 135
     - 136
   * - inputs with no buffer
     - 62
     - not kept
     - not kept
     - 0
     - 0
   * - abutments at ``and2_0`` and ``conb_1``
     - 353
     - not kept
     - not kept
     - not kept
     - 0
   * - setup WNS / TNS (ns)
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - hold (ns)
     - +0.14
     - -0.42
     - +0.11
     - +0.11
     - +0.14
   * - overflow (tracks)
     - 252
     - 80
     - 846
     - 101
     - 94
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cell area (um2)
     - 4,585,194
     - 4,580,643
     - 4,599,280
     - 4,589,731
     - 4,583,698

On the last run the route check, ``make check-floorplan``, ``make clock-report
crossing-report`` and ``make antenna-check`` all pass.

The test-net and clock-pin figures are the flow's own estimates, and sign-off's
extraction and DRC have not yet seen this layout. The power and IR checks stopped on
a testbench failure and say nothing about the layout. Outputs driven by logic (24 on
the third run) were not among sign-off's 62 and were left as they are.
