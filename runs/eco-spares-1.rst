===========================================================
eco-spares-1: both ECOs on the base with spares, not closed
===========================================================

The code ceiling ECO and the clamp status ECO were run on the base of run
spares-1, in a working build of commits 017fd95 to 4b269da (not a clean
checkout), with eight threads for the code ceiling and four for the clamp
status. Neither reached a final layout, so neither was signed off.

Code ceiling ECO
================

The functional step (``make eco-code-limit``, method of release 1.2) kept the
spares out of its sweep and counted the 32 free spare flops apart from the
chains. Its first detailed routing left 2 violations in the PHY register band
(a Metal5 spacing and a Metal2 short); a second call from the same wires
cleared them, which the step now does by itself. The repair after routing
then met every mode, but one antenna violation stayed after five antenna
repairs, so the stage failed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release-1.2
     - eco-spares-1
   * - Cells added, functional step and repair
     - 1,698 (sign-off's count)
     - 1,587 + 19 = 1,606 (the stage's count)
   * - Start cells removed
     - 713
     - 721
   * - Start cells moved
     - 0
     - 0
   * - Nets rerouted, functional step and repair
     - 4,946 (sign-off's count)
     - 3,817 + 168 (the stage's count)
   * - Setup / hold after the repair, func slow (ns)
     - +0.418 / +0.144
     - +0.106 / +0.111
   * - Setup / hold after the repair, func fast (ns)
     - +3.155 / +0.063
     - +3.024 / +0.054
   * - Router violations, antenna violations at the end
     - 0, 0
     - 0, 1

The figures of this run are the stage's own, from its log, not the sign-off's.
The method is still that of release 1.2, so findings 1 to 3 of release 1.2
(new cells far from their logic, unchanged logic rebuilt, the scan input margin
lost to the new wires) are not yet fixed: the functional step again rebuilt
the 152 changed endpoints' cones.

Clamp status ECO
================

With the database that the code ceiling's repair kept (one antenna violation)
and its constraints copied by hand as the start, ``make eco-clamp-status``
ran its own steps:

* Synthesis on the spare masters and the cone comparison: 2,939 endpoints
  differ in structure, 2,936 of them proved equal in the layout; 3 endpoints
  change (``interrupt`` and bits 0 and 2 of the register read data, both kept
  behind a new multiplexer), 6 registers are new. The patch needs 32 gates
  and the 6 flops; 13 layout nets are reused and 9 reused through an inverter.
* Spare mapping: 42 spares, 32 gates, 6 flops and 4 ``buf_2`` on the four nets
  that reach 430 to 1,509 um. Mean distance of a spare to the cells that it
  joins 99.8 um. The four ``lowered_word`` flops went to the spare groups at
  the PHY register (g13, g14) within 40 um of their logic, ``clamped`` and
  ``IRQ_EN[2]`` to groups at the register block (g01, g02). Each new flop was
  spliced into a chain of ``clk`` beside its neighbours.
* Rewiring: 140 pins on 110 nets changed; no cell added, removed, moved or
  resized.
* Routing with the other nets held: 93 changed nets were routed anew. Two
  spares whose pins the held wiring shut in were passed over in two further
  attempts. The third attempt stopped at a pin that joins a kept wire piece
  (DRT-0073, no access point), so no routed database was written.

Open
====

* The code ceiling ECO's last antenna violation, and the whole sign-off of
  ``banjo_oac-code_limit`` on this base.
* The rework of the code ceiling's cone copying for findings 1 to 3.
* The clamp status ECO's routing of kept wire pieces; its final report, GDS,
  equivalence, sign-off and own checks; the goals' figures and the masks that
  it changes.
* Flat hold of ``scan_in[18]`` at the base (run spares-1).
