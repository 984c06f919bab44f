Integration notes
=================

These notes are for the chip team that places two Oswego-ZCP blocks, one per
camera port, beside their MAC and UDP offload and the PCIe controller.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
routed database: the LEF abstract, Liberty at the slow and fast corners (each
written in a session with that corner alone), the routed netlist, the SPEF
and the SDC. ``make gds`` writes ``build/pnr/final.gds`` with pins on the
datatype that the chip's DRC and LVS read. The committed constraints are
``constraints/func.sdc`` and ``constraints/shift.sdc``; the crossing report
(``make crossing-report``) writes ``build/reports/crossings.tsv``.

Outline and pins
----------------

The outline is an L. The MAC and UDP offload sit in the notch cut from the
north-east corner, so the ingress pins face east on the notch's vertical
edge and the MAC should abut that edge. The AXI masters and ``clk_h_out``
are on the west edge for the PCIe controller. ``clk``, the resets, the test
ports, the event port and ``clk_q_out`` are on the south edge.

Signals use met1 to met4 inside the block. The block's grid has met4 and met5
straps and is fed where each met5 strap reaches the block edge, so the chip
grid must join every met5 strap end.

Clocks and resets
-----------------

- ``clk`` is the only clock input, 112 MHz (8.928 ns). The block divides it
  and forwards ``clk_h_out`` (56 MHz) to the PCIe controller's application
  side and ``clk_q_out`` (28 MHz) to the management processor's bus. Both
  leave with the clock of the registers that launch their interfaces, so the
  partners must time their inputs and outputs against those pins.
- ``por_n`` resets everything at once. ``mac_rst_n``, ``pcie_rst_n`` and
  ``mgmt_rst_n`` reset one domain each. Each local reset is synchronized and
  stretched to at least two clk_q periods, and takes effect on the third edge
  of its domain clock, so a partner must offer nothing while its reset pin is
  low.
- ``test_mode`` and ``scan_en`` must be 0 in operation. In scan shift the
  dividers and reset synchronizers are bypassed and every flop is on the clk
  tree; ``scan_in[15:0]`` and ``scan_out[15:0]`` are the 16 chains.

Power
-----

The IR drop limit of 3% per rail is the block's share. The chip grid's own
drop up to the block edge comes on top, so the chip budget must leave room
for both.

What the partners must meet
---------------------------

- The offload delivers each GVSP packet as one stream packet, header first,
  as ``doc/interface.rst`` gives it, with the stream index and the bad flag in
  ``s_axis_tuser``.
- The PCIe controller answers page-table reads within 1 us for the full
  ingress rate, and returns B responses in order.
- The host writes the configuration by register-write packets after every
  MAC reset, because the registers reset with the clk domain.
