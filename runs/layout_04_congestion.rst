Global route overflow
=====================

The first routed run of the new clock tree reached detailed routing with no
violations, but global routing overflowed by 1,923 tracks. Netlist: the full-size
throw-away one. Each step below was one run of the whole flow, judged at global
route.

The worst gcells lay at (1614, 41), below the hole map, where routing asked for 109%
of what detailed routing can fill.

Causes and fixes
----------------

* South pins under the hole map. The 74 south pins ran east from the clk pin at an
  8 um pitch, past x = 1622, where the hole map's first SRAM sits 63 um above the
  edge. ``floorplan.py`` now ends the east group 20 um short of the first macro on
  the south strip and shrinks the pitch to fit, down to 2.76 um.
* West strip. 529 AXI pins and about 760 registers of the write master and the
  read side share the strip between the die edge and the SRAM column. Widening
  it from 60 to 100 um (``west_strip``) halved its overflow.
* Density. ``place_density`` 0.62 packed the logic between the column and the
  notch; 0.55 spread it.
* Channel mouths. The soft blockage over each macro group left the channel between
  the translation cache and the staging buffer open, and stopped at the column's
  east edge, where the placer then filled the channels' mouths. One blockage now
  covers the whole SRAM column and reaches 30 um past its east edge
  (``channel_mouth``). A soft blockage of 100 um keeps cells off the notch's inner
  corner.
* Reserve. All remaining overflow was against the adjusted capacity, with free
  tracks in every gcell, and the router finished clean each time. The
  met1 and met2 adjustments went from 0.45 and 0.35 to 0.30 and 0.25.
* Repair. Hold repair after global routing adds about 1,800 buffers, and the
  incremental route kept the first overflow and added to it (349 tracks). The
  stage now routes every net again after repair.

.. list-table:: Overflow by run (tracks, first global route / after repair)
   :header-rows: 1

   * - Change
     - Overflow
     - Hot spots
   * - committed floorplan
     - 1,923 / not kept
     - south pins, west strip
   * - pins clear of the hole map, west strip 100 um
     - 1,060
     - spread, SRAM column's east edge
   * - place density 0.55
     - 481
     - notch corner
   * - notch corner blockage
     - 813 / 1,866
     - channel mouth at (1104, 938)
   * - adjustments 0.30 and 0.25
     - 75 / 349
     - clock root, staging logic
   * - full route after repair
     - 75 / 76
     - channel mouths
   * - one blockage over the column, with mouths
     - 39 / 25
     - north-east corner of the column
   * - two modes in repair (``layout_05_modes.rst``)
     - 42 / 44
     - same

Open
----

Overflow is 42 to 44 tracks on the throw-away netlist, against the adjusted
capacity only, with free tracks in every gcell, and detailed routing ends with no
violation. It is not yet zero: the last spot lies where the logic meets the
column's north-east corner (x 1100 to 1200, y 2700 to 2900).
