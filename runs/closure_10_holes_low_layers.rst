A met3 hole and a scan_en net over the coupling ceiling
=======================================================

full14 (``make signoff THREADS=8`` from a clean checkout of bfa6ede) closed
full12's clock and slew misses and brought two new ones:

.. code-block:: text

   drc      FAIL  m3.7 : min. m3 holes area : 0.2um²   1 at (1492.15, 1297.68)
   coupling report (ff_n40C_1v95, min RC): FAIL, 1 nets over 0.330, worst 0.334 on net121194

The met3 hole
-------------

Cause
~~~~~

The hole is 0.335 by 0.305 um (0.1021 um2). All the metal round it belongs to
one net, ``net122808``, a ``scan_en`` net of 12 SCE pins that the ECO's
coupling repair had given the wide spacing rule. The ECO's last route of it
(``5_eco.def``) holds two met3 stubs from the via pads at x = 1491.835 and
x = 1492.470 down to y = 1297.375, a met3 wire between them there, and a met3
patch written as ``TAPER ( 1491835 1297990 ) RECT ( 190 -160 470 160 )``
between the two pads at the top. Stubs, wire and patch close a loop round the
hole. The router does not check the metals' minimum enclosed area, and its
DRC report of the ECO was empty.

Fix
~~~

The ECO now searches the merged layout for holes under the kit's minimum
enclosed area on met1 to met4 (rules m1.7, m2.7, m3.7 and m4.7), with
``scripts/metal_holes.py`` on a DEF of the routed database, and fills each
with a patch of the net whose wire borders it. The metal round the hole is
that net's own, so the patch keeps every spacing. A second search must then
find none, or the ECO stops.

The search merges each layer flat over the whole layout, cells and vias
included: 29 s on full14's DEF (78 s with the hierarchical merge). On
full14's ``5_eco.def`` it listed the hole above and no other; on the
database patched by the ECO's fill it listed none:

.. code-block:: text

   metal holes: met3, 1 under 0.2 um2
   metal holes: met3 hole of 0.1021 um2 at (1491985 1297525) (1492320 1297830) filled on net122808
   metal holes: met3, 0 under 0.2 um2        (second search)

The ECO of this commit, run again on full14's detailed routes (run exp6, the
same netlist and stages up to the fill), routed the same loop and filled the
same hole.

net121194 over the ceiling
--------------------------

Cause
~~~~~

``net121194`` is the ``scan_en`` net of six SCE pins of the hole map's
``c_data`` registers, which lie beside the hole map SRAM from y = 60 to
506 um; a ``buf_12`` at its top drives it. Between the ECO's timing rounds
it went to met1 and met2 with the wide spacing, back to met3 and met4 and
down again, and read 0.315 to 0.375 at min RC on the ECO's extraction, never
settling under the round ceiling of 0.30:

.. code-block:: text

   full14, ECO: coupling share of net121194 on sign-off's extraction (max / min RC)
   after round 2   -      / 0.315
   after round 3   0.339  / 0.360
   after round 4   0.320  / 0.375
   after round 5   0.317  / 0.338   (met1-met2, wide spacing; sign-off 0.317 ss / 0.334 ff)

Trials
~~~~~~

The net alone was routed again on full14's final database with each rule,
and extracted by the ECO's extraction (trials A, B and D; a split of
its pins into two nets behind a second buffer, C, stopped in the router on
the new buffer's pin access and gave no figure):

.. list-table:: net121194 on full14's routes, coupling share, max / min RC
   :header-rows: 1

   * - Rule and layers
     - Share
     - Wire, pF (min RC)
   * - as routed in full14: wide spacing (3x on met1-met2), met1-met2
     - 0.317 / 0.338
     - 0.1036
   * - A: widest spacing (10x), met3-met4
     - 0.316 / 0.365
     - 0.1583
   * - D: wide spacing (6x) at double width, met3-met4
     - 0.357 / 0.408
     - 0.1720
   * - B: widest spacing (4x), met1-met2
     - 0.290 / 0.305
     - 0.0996

Met1 and met2 are less than half as thick as met3 and met4, so their side
walls couple less at the same spacing, and the widest rule keeps the long
parallel hole map nets beside it (``net126482``, ``net126510``) further off. Double width
on met3 and met4 added area coupling to the crossing wires faster than
ground capacitance.

Fix
~~~

The low-layer rule ``quiet_low_spacing`` now takes the widest spacing, and a
net that the ECO has moved to met1 and met2 stays there: if it is over again
it is routed there again. In exp6 the ECO's rounds then ended with no quiet
net over 0.30:

.. code-block:: text

   eco: coupling after round 3, 2 quiet nets over 0.30
   eco: coupling after round 4, 1 quiet nets over 0.30
   eco: round 5, 0 cells new or resized
   eco: coupling after round 5, 0 quiet nets over 0.30

``make coupling-report`` on exp6's final extraction: worst 0.280 at ss (max
RC) and 0.294 at ff (min RC), both on ``net121194``. Setup, hold and cell
area after the ECO were those of full14 (setup and TNS 0.00 on the ECO's
report, hold +0.06 ns, 4,634,353 um2), and the own clock and crossing
reports passed with full14's figures (clk 3.972 to 4.445 ns at ss).

Weakness
~~~~~~~~

The rule was chosen on one net, in one set of trials on one layout. The ECO
still used all six of its rounds before its last coupling measurement came
out clean, so a layout that needs more would end with a net over 0.30 and
leave it to the coupling report.
