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

``NEWTON_ITERS`` = 1 comes nearest the planned 18,000 cells and is chosen. The
count is still about three times the plan, and over the size bar of 54,000
cells (1.5 times the 36,000 of the specification's limits): the sign-off's own
count without buffers and ties was 55,158. Syntheses of single units split the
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
has not been tried. The miss stays listed in ``signoff/pending``.
