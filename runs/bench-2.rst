=============================================================
bench-2: lane mutants, the reload's end and the row-slot ring
=============================================================

Run bench-1 left the lane's mutant check at 25 of 30 mutants caught over all
modules, one short of the limit of 85%. Two of the five survivors needed a
better test, and three change no output that the testbench can see. This run
adds the test, settles the cycle that one of them depends on, and repeats the
lane's bench and mutant check and the top's, with the sign-off command on the
RTL of commit 7e9044e.

What changed
============

The Banjo-OAC interface specification, section Pixel input, said only that
``pix_ready`` stays 0 after an early ``sof`` until the reload is done. It now
gives the cycle in which it rises, from the cycles in which the lane and its
two neighbors take their ``sof`` pixels. The counts were read from the RTL in
simulation and follow its structure: two row loads of 559 cycles together,
16 cycles to prepare the first segment, the west neighbor's edge words at the
end of each of its rows and the east neighbor's near the start, and the
2,048-cycle wait when the clear has dropped a word. The reference model gives
that cycle (``reload_ready_cycle``), and the testbench checks ``pix_ready`` of
every lane in every cycle from the second after the ``sof`` to the rise, at
each restart that the runs malformed_lines, malformed_sof, skew and the new
edge_ring make. The check was seen to fail with the model's 575 cycles set to
574 and to 576, once on each side.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Wall time
     - What it checks
   * - edge_ring (new)
     - 12.4 s
     - A frame of five zone rows at ring base 2, started by early ``sof``
       pixels 0, 9 and 280 cycles apart. Lane 0 runs to line 288, where it
       looks up the east neighbor's word of zone row 4 in slot 0, and lane 1
       to line 192, where it sends that word; lanes 2 and 3 take one line.
       Lane 0's ``edge_miss`` must stay 0. Two more restarts put the
       neighbors' ``sof`` on both sides of the limits at which a lane keeps
       their words (279 and 280 cycles west, 27 and 28 east) and one beyond
       the 2,048-cycle bound. ``pix_ready`` of every lane is checked cycle by
       cycle at all three restarts.
   * - malformed_lines, malformed_sof, skew
     - 1.3, 2.6, 1.6 s
     - As before, with the restarts now timed (lanes in step, rise 575
       cycles after the ``sof``)

The lanes have no register that shortens a line, so ``ZONE_ROWS`` is the only
way to shorten a frame, and the lookup of row 4 needs 289 lines of 960 pixels.
edge_ring runs them in two lanes only. The PHY needs all four lanes for a word,
so lane 0 answers through its flag and not through its codes. The run is in
the lane's list only, and the bench's budget in ``designs/oac_lane.json`` is
60 s.

Results
=======

The lane's check, bench and mutants::

    PASS  bench        12 of 12 items passed, 141 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    FAIL  mutants      2 of 3 items passed, 906 s
            fail pending/all: nothing fails under the pending row oac_lane:mutants:all: remove the row

    all      pass  90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 3 set aside)
    control  pass  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The one failed item is the open row in ``signoff/pending``, which must go now
that the limit is met.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Mutant
     - Place and mutation
     - bench-1
     - bench-2
   * - 6
     - ``lane_edge_buffer`` line 148, the west store's match of row 0 in
       slot 2 for ``next_rows_present`` ignores the slot's valid and next bits
     - survived
     - caught, edge_ring
   * - 26
     - ``lane_edge_buffer`` line 146, bit 2 of the top row held at 0 in the
       east store's match of slot 0
     - survived
     - caught, edge_ring
   * - 0, 9, 24
     - see below
     - survived
     - survived
   * - All
     -
     - 25 of 30
     - 27 of 30

Mutant 6 shows in lane 3 of edge_ring. Its west neighbor took its ``sof`` 280
cycles earlier, so the clear dropped that neighbor's word of row 0, and the
lane must wait out the bound. With the mutant it takes the cleared slot's tag
for the word and raises ``pix_ready`` 575 cycles after its ``sof`` instead of
2,617. Mutant 26 makes lane 0 miss the word of zone row 4 at line 288 and set
``edge_miss``. The first error of each in the check's logs::

    mutant 6:  lane 3 raised pix_ready in cycle 13573, 575 cycles after its early sof;
               expected in cycle 15615 (sofs of the lane, west and east neighbors in
               12998, 12718, -1)
    mutant 26: lane 0 after zone row 4 at base 2: lane 0 STATUS flags {edge_miss,
               line_err, sof_err} = 101, expected 001 (mask 111)

The nine runs take 45.2 s together:

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
   * - workload
     - 16.4 s
   * - reset_core +seed=3, reset_ahb +seed=4, reset_sweep +seed=1
     - 2.2, 2.6, 3.6 s
   * - malformed_lines, malformed_sof, skew
     - 1.3, 2.6, 1.6 s
   * - save_restore +seed=5
     - 2.5 s
   * - edge_ring
     - 12.4 s

The top's check, with the same testbench and its own eight runs, passes as
before. Its restarts are timed as well::

    PASS  bench        12 of 12 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 759 s
            note: survivor 28 (all): rtl/lane_update.v:100: bit 0 of '{5'd0, base} + {2'd0, row}'
                  inverted in 'sum - 7'd18'

    all      pass  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control  pass  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

Its eight runs take 27.2 s together.

The survivors
=============

The three survivors change no output that an input at the top's ports can
reach. The check leaves each as a survivor because its proof did not finish
in about a minute, so they stay a known weakness of the draw.

Mutant 0, ``lane_accum`` line 52, bit 1 of the count stuck at 1 in the bin of
the last zone row. The bin counts the thresholds 7k (k = 1 to 15) that the
scaled sum reaches, and synthesis unrolls the count. The mutant sets bit 1 of
the count entering the third step, whose adder is used only when the scaled
sum is 21 or more. Such a sum has also reached 7 and 14, so the count
entering that step is already 2, with bit 1 set. The adder sees the same input
for every value in every cycle, so the mutant is equivalent.

Mutant 24, ``lane_edge_buffer`` line 148, the constant 0 that the east store's
slot match returns for a slot index of 3 inverted, so that index 3 gives a
hit. The index is the interpolator's ``setup_slot_top``, which is reset to 0
and loaded only with ``next_base``, ``line_slot_top`` or ``next_slot_top``.
The last two are results of the ring-slot function, which reduces base plus
row (at most 3 + 31 = 34) by 18, 9, 6 and 3 in turn and so returns 0, 1 or 2
for any input. ``next_base`` is reset to 0 and loaded only from the same
function. After reset the index is never 3, and the testbench judges nothing
before reset.

Mutant 9, ``oac_lane`` line 346, ``out_eol`` stuck at 0. The mutated module
stands for all four lanes, so all four markers are held at 0 together. At the
top ``out_eol`` reaches only the alignment FIFOs' marker comparison, since the
PHY word carries codes alone. In aligned mode the four FIFOs pop together, so
their heads are at the same position counted from the last word that all four
emitted with ``sof``. A lane gives exactly 960 codes per line with ``out_eol``
on the 960th, because short lines are padded and long ones cut, and its count
starts again only with a new frame, whose first code carries ``sof``. Present
heads with equal ``sof`` markers therefore carry equal ``eol`` markers, and
heads that differ differ in ``sof`` first. In drop mode the markers are
compared only when all four heads carry ``sof``, and a frame's first code
never carries ``eol``. The comparison gives the same result with and without
the mutant in every reachable state. At the lane's own port the mutant shows
at the end of every line, so a bench that drives one lane by itself would
catch it. The lane's bench is the top's, which may not look inside the block.

Not run
=======

Gate-level simulation was not run, so the time that edge_ring takes on the
netlists is not known. The top's run list is unchanged and leaves edge_ring
out. The enable of a lane alone while its neighbors run, and the case left
open in the Banjo-OAC interface specification, section Edge words across a
restart, are still not covered by the testbench.
