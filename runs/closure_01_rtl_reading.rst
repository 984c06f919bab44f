RTL reading of the staging buffer
=================================

The whole sign-off run full4 (layout of d7a3c87) left rtl open. The same failure
came back in run so11, on a layout of the RTL with the new picks and the
synchronous clears:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1974 s
           fail registers: 22 of 30990 registers' next states differ from the RTL:
             u_staging.offer_pointer, u_staging.offer_slot[0], ... and 17 more
           note: 18 registers of the RTL have no partner: u_staging.owner[18],
             u_staging.owner[20], g_lane[0].u_lane.sa_ready, u_staging.owner[0], ...
           note: 18 registers of the final netlist have no partner:
             u_staging.offer_valid[0], u_staging.offer_valid[1], u_staging.owner[0][0], ...
           note: every difference comes through those registers

The testbench passes on the RTL and on both netlists, and the equivalence tool
proves the routed netlist equal to the RTL, so the difference lies in how the
sign-off reader (Yosys with read_slang) takes the RTL apart.

Round-robin pick
----------------

The first suspect was the slot-offer pick, a loop over ``k`` in an
``always_comb`` that declares ``logic [LANE_W-1:0] lane`` in the loop body and
sets it to ``LANE_W'((int'(offer_pointer) + k) % NL)``. IEEE 1800-2017 gives such
a variable static lifetime (6.21, a variable declared in an unnamed block of a
static process), so it keeps its value between iterations, but every iteration
writes it before reading it. The operands of ``%`` are signed 32-bit values that
are never negative here (11.4.2, 11.8.1), so the cast back to ``LANE_W`` bits
(6.24.1) only drops zeros. The construct is legal and has one meaning.

``tests/cases/reader_loop_local.sv`` holds the pick alone. We simulated it for
all 64 input values in Icarus Verilog, and simulated the netlist that read_slang
and ``proc`` make of it the same way. The two listings are identical, so the
reader takes this construct as the language does.

We still rewrote the pick, and the commit pick of the write master that has the
same form, as a rotated request vector (``{asking, asking}[offer_pointer +: NL]``)
with a fixed-priority search and the lane as pointer plus offset, every variable
at module level. The block-local variables of the byte shifter, the
configuration engine's carry chain and the lane FIFO's read mux moved to module
level too. For each of these modules, an induction proof in Yosys
(``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``) between the old
and the new form, both read by read_slang, proved every register equal. The
lane number of an empty pick differs, and nothing reads it then.

Register names
--------------

The notes of so11 name the real cause. The owners were ``owner_t owner [16]``,
an unpacked array of a two-bit enum with an asynchronous clear. read_slang turns
it into one 32-bit variable with element 0 in the top bits, so its registers are
``owner[0]`` to ``owner[31]``. Synthesis keeps the array, so the netlist's are
``owner[0][0]`` to ``owner[15][1]``. ``tests/cases/reader_owner_array.sv`` shows
the reader's side with four slots:

.. code-block:: text

   cell $aldff $driver$owner[0]
     connect \Q \owner [7:6]
   ...
   cell $aldff $driver$owner[3]
     connect \Q \owner [1:0]

Both namings are legal (7.4 leaves the names of flattened storage to the tool),
but the register-by-register compare then pairs bits of different slots, and
every register whose next state reads the owners (offer slot, offer pointer,
owner lanes) differs. The offer register ``offer_valid`` drives the lanes'
``sa_ready`` ports through a plain assign, and the reader names that register
after the port of the first lane (``g_lane[0].u_lane.sa_ready``).

Fix
---

* The owners are two flat vectors, ``owner[2*s +: 2]`` and
  ``owner_lane[LANE_W*s +: LANE_W]``, whose bits have the same names in both
  readings.
* ``sa_ready`` is ``offer_valid & {NL{running}}``. ``offer_valid`` is never set
  while ``running`` is low, so the function is the same, and the register keeps
  its own name.

These two changes were not proved against the old form. The testbench passes
all 14 items on the new RTL.

This is an RTL change after the freeze. Its reason is the sign-off rtl report,
and the freeze commit moves to 4d53ffa.

Result
------

See the whole sign-off run in ``signoff_03_closure.rst`` for the rtl check on
the layout of this RTL.

Mutant reading of the configuration engine
------------------------------------------

With no mutant on, the workload of the mutants check wrote a wrong byte at
cycle 746, on the same RTL that passes every bench run in the simulator and
at gate level. A bisection by module (each module in turn taken from the
mutant tool's reading, the rest from the plain one) found the configuration
engine. Its result stores use a part-select whose base is computed from the
stream:

.. code-block:: systemverilog

   cfg_line_bytes[engine_stream*18 +: 18] <= line_result;
   cfg_image_bytes[engine_stream*32 +: 32] <= accumulator;

Yosys writes each store as a select with a negative base, of which only part
lies in range. The simulator of the mutant run then reads the whole select as
unknown, where IEEE 1800-2017 section 11.5.1 makes only the bits out of range
unknown. The line and image sizes of stream 0 became X after the first
configuration write, and the first frame placed its lines wrongly.

Each store is now a loop over the two streams with a constant select, taken
when ``engine_stream`` matches. The hole map's clear of a bound slot,
``word_valid[stream][{bind_slot, 8'd0} +: 256]``, had the same form and is now
two constant halves; its data were constant zero, so it changed nothing there.
Both rewrites select the same bits as before for every value of the index.

The mutants check on the new RTL ran the workload and drew its mutants
(run func1 of this RTL): the control draw passed, and the draw over all
modules caught 20 of 30 against the bar of 26. The survivors and the tests
that answer them are in ``signoff_04_release.rst``.

This is an RTL change after the freeze, and its reason is the sign-off
mutants report. The freeze commit moves to the commit that holds it.
