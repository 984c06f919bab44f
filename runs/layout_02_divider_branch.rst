Divider branch
==============

The committed tree stage centred the three trees' leaf windows on each other by
adding delay cells at the root of the earliest tree. On the last run the loop gave
up: each cell put in front of clk delayed clk_h by the same amount.

.. code-block:: text

   clock tree: leaf centres clk 8.053 clk_h 10.549 clk_q 8.246 ns
   clock tree: leaf centres clk 9.138 clk_h 11.634 clk_q 8.241 ns
   clock tree: clk   leaves 6.610 to 11.703 ns (slow), skew 5.093 of 0.60, insertion over 4.50

Diagnosis
---------

The stage found the divider flops as the drivers of the clock muxes' data inputs.
Placement repair had put a slew buffer (``load_slew40242``) between each divider
flop and its mux, so the search found no flop, the divider was left among the clk
registers, and the builder hung it on a leaf of the clk tree. Every delay cell in
front of the clk registers then sat in front of the divider too, and clk_h and
clk_q followed clk. The same fault showed on our first balanced run, where every
tree moved by 0.82 ns in every round and ended at 11 to 23 ns.

The slew buffer was also slow in its own right. With the buffer taken out and the
flop driving its mux and its own feedback, the flop's output carried 0.113 pF and
took 1.84 ns. With the mux alone on the flop and the feedback behind a buf_2, it
took 0.79 ns.

Fix
---

* ``clock_root_cells`` walks back from each mux through buffers to the flop.
* The tree stage takes the placement buffers out between each divider flop and its
  mux, and puts the flop's other loads behind ``divider_buffer``.
* The trunk from the clk pin ends at the clock root, and the divider flops, the
  muxes' test inputs and the clock gates hang on the trunk's last inverter. The
  ungated clk registers get a branch buffer of their own. Delay cells go in only
  below a gate, below the register branch or below a divided clock's mux, never
  on the trunk, so each tree is tuned alone.

.. list-table:: Divider, slow corner, estimated
   :header-rows: 1

   * -
     - Before
     - After
   * - divider flop clock pin (ns)
     - on the clk tree's leaves
     - 0.76 to 1.04, on the trunk
   * - flop output load (pF)
     - 0.113
     - 0.007
   * - clk_h mux output (ns)
     - 3.69
     - 2.2 to 2.5
   * - windows move together when clk is padded
     - yes, by 0.82 ns a cell
     - no
