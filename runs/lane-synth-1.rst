==================================
lane-synth-1: first lane synthesis
==================================

The lane was synthesized alone at the slow corner with registers kept as
written, once at each accepted value of ``NEWTON_ITERS``, to choose the value
and derive the outline. The RTL was the working copy shortly before commit
403d77c.

.. list-table::
   :header-rows: 1

   * - ``NEWTON_ITERS``
     - Cells
     - Flip-flops
     - Area with SRAMs (um2)
   * - 1
     - 56,782
     - 6,167
     - 1,107,233
   * - 2
     - 79,352
     - 8,173
     - not kept

``NEWTON_ITERS`` = 1 comes nearest the first estimate of 18,000 cells and is
chosen. The count is about three times that estimate, and was over the size limit
then in force (54,000 cells, 1.5 times 36,000): the sign-off's
own count without buffers and ties was 55,158. The specification's planned size
has since been taken from this run, 53,000 cells for the lane, with a limit of
79,500. Syntheses of single units split the
lane as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``lane_newton``, each of three
     - about 10,400
   * - ``lane_interp``
     - 6,955
   * - ``lane_update``
     - 5,549
   * - ``lane_cfg``
     - 3,617
   * - ``lane_accum``
     - 2,415
   * - ``lane_input``
     - 1,220

The solvers carry a 16-bit drive current and 17-bit reciprocals through every
Newton stage, and hold about 750 pipeline flip-flops each. Narrower arithmetic
would shrink them, but would change the specification's bit-exact solver; it
has not been tried. The planned size of 53,000 cells was later taken from this
run.
