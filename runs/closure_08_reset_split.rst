The clk reset tree's path
========================

The clk reset tree read 5.61 ns from its top buffer to its latest reset pin
in the ECO of run12 (the flow of 7745c61, the ECO's final SPEF with the kit's
max RC rules), against the 5.0 ns that ``doc/plan.rst`` derives from clk's
recovery budget:

.. code-block:: text

   reset tree c: from reset_c_562, insertion 0.419 to 5.610 ns (at most 5.0)
   reset tree h: from reset_h_1061, insertion 0.464 to 4.609 ns (at most 5.0)
   reset tree q: from reset_q_65, insertion 0.178 to 1.220 ns (at most 5.0)

Recovery still passed on that path (+1.48 ns at ss), but the target had no
margin left for the ECO's repairs.

Cause
-----

The latest pin, ``g_lane[0].u_lane/cm_ppn[22]``, sat 2.0 mm from the tree's
root, and its path crossed the die three times:

.. list-table:: Buffers on the path, from the root (placement, um)
   :header-rows: 1

   * - Buffer
     - x
     - y
     - Role
   * - ``reset_c_562``
     - 1656
     - 898
     - top
   * - ``reset_c_122``
     - 1090
     - 982
     - branch
   * - ``reset_c_27``
     - 80
     - 729
     - branch, behind a repeater at x = 603
   * - ``reset_c_10``
     - 1144
     - 767
     - branch, behind a repeater at x = 618
   * - ``reset_c_9``
     - 1143
     - 732
     - branch
   * - ``reset_c_6``
     - 93
     - 808
     - leaf, behind a repeater at x = 617

The tree step cuts the reset pins into parts across their longer side, again
and again, and puts each part's buffer at the mean of its pins. It cut every
part at the median. The SRAM column runs from x = 110 um to about 1,130 um, with
a strip of registers west of it along the die's edge and the lanes' logic
east of it, so a part cut at the median often held both groups. Its buffer then stood east of the
SRAMs at the mean, its western pins were reached across the SRAM column and
back, and a long branch got one repeater whatever its length. Ten buffers
lay between the root and a pin 2.0 mm away, and the model below puts 3.5 mm
of wire on that path.

Fix
---

The cut now falls in the widest gap between the pins of the part's middle
half along that side, where that gap is at least 50 um
(``reset_split_gap``), and at the median otherwise. The groups on either
side of the SRAMs then become parts of their own. A model of the tree step
over the placed reset pins, written for this study and not kept, gave these
longest paths:

.. list-table:: Longest path from the root, model of the tree step
   :header-rows: 1

   * - Tree
     - Median cut
     - Widest gap
     - Farthest pin
   * - c (1,809 pins)
     - 3,509 um, 10 buffers
     - 2,709 um, 8 buffers
     - 1,989 um
   * - h (3,370 pins)
     - 4,025 um, 11 buffers
     - 3,433 um, 8 buffers
     - 2,994 um
   * - q (212 pins)
     - 995 um, 4 buffers
     - 910 um, 4 buffers
     - 782 um

A cut at the least spread on either side (two means along the axis) gave c
2,559 um but h 3,678 um, and was not taken. Placing each buffer at the mean
of its children in place of its pins made c longer (3,576 um).

Results
-------

.. list-table:: Reset trees, top buffer to the latest reset pin (ns)
   :header-rows: 1

   * - Tree
     - run12, global route
     - run12, ECO (max RC)
     - run13, global route
     - run13, ECO (max RC)
   * - c
     - 4.337
     - 5.610
     - 2.980
     - 3.715
   * - h
     - 3.858
     - 4.609
     - 3.169
     - 3.961
   * - q
     - 1.041
     - 1.220
     - 0.899
     - 1.022

The trees also took fewer buffers (c 563 to 499, h 1,062 to 952, q 66 to
48), and global routing's overflow after repair fell from 6,096 tracks to
808. The two congestion maps were not compared. The figures of the release layout are in ``signoff_05_release11.rst``.
