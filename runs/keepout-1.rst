==================================================
keepout-1: the PHY keep-out closed to the die edge
==================================================

The release 1.3 top ran signal wires of 31 nets through the 7.56 um strip
between the die's south edge and the PHY, inside the PHY's 15 um keep-out. The
floorplan made the keep-out's placement blockage and routing obstructions from
the PHY's lower edge up, so the strip was open to the router on every layer.
The floorplan check tested routed shapes from the die edge, but it ran only on
the placed top, before any wire existed, and the method that it called to read
wires does not exist in the database, so it could not have run on a routed
layout either.

This run built the top again from the same netlist with the floorplan mended
(commit 8fa87f3), in the working build of commit 5dc2a12, and read it with the
mended check (commit ac5395c). The lane was not rebuilt. The layout steps took
4 minutes, the top's sign-off 15.

Causes and fixes
================

The check, run with ``CHECK_ROUTED=1`` on the final DEF of release 1.3, now
reads every wire path and lists the nets in the keep-out::

    check_floorplan: 22401 routed signal nets
    check_floorplan: FAIL net _01702_ is routed in the PHY keep-out, Metal5 at (2137.22 3.68) (2584.78 3.88)
    check_floorplan: FAIL net net13102 is routed in the PHY keep-out, Metal3 at (2144.54 7.04) (2582.50 7.24)
    check_floorplan: FAIL net net8448 is routed in the PHY keep-out, Metal5 at (2572.14 0.32) (2572.34 0.94)
    check_floorplan: FAIL 31 signal nets are routed in the PHY keep-out

Of the 20 nets that the check names, 19 cross the strip from west to east on
Metal3 or Metal5, the horizontal layers, as a bypass of the crowded passage
above the PHY, and one has a short piece in the east band. On the
placed release 1.3 top, the new check of the obstructions finds the strip and
the lower ends of both side bands open::

    check_floorplan: FAIL Metal3 is open in the west part of the PHY keep-out, (2146.44 0.00) (2161.44 283.38)
    check_floorplan: FAIL Metal3 is open in the south part of the PHY keep-out, (2161.44 0.00) (2561.76 7.56)
    check_floorplan: FAIL TopMetal2 is open in the east part of the PHY keep-out, (2561.76 0.00) (2576.76 283.38)

The floorplan now starts the placement blockage, the side bands on every
routing layer and the TopMetal2 obstruction at the die edge, and closes the
strip below the PHY on every routing layer but Metal2. Metal2 stays open there,
as in the band above the PHY, for the serial outputs, which leave the PHY's
south face straight down to their block pins. No other net can reach Metal2 in
the strip, because every layer around it is closed. The row cut around the
keep-out starts at the die edge too, which changes nothing here, since the
core's rows start at the PHY's lower edge.

On the new layout the routed check passes, and its test, which adds one Metal3
wire of a signal net to a copy of the final DEF in the strip, fails as it
must::

    check_floorplan: 22946 routed signal nets
    check_floorplan: pass PHY keep-out from the die edge up to 283.38 um holds nothing but the PHY's own nets and straps
    check_floorplan: FAIL net haddr[0] is routed in the PHY keep-out, Metal3 at (2181.34 3.68) (2221.54 3.88)
    check-floorplan-final-test: pass, the wire under the PHY was refused

.. image:: img/keepout-1-strip-before.png
   :width: 640
   :alt: The west end of the strip under the PHY in release 1.3, with horizontal signal wires

.. image:: img/keepout-1-strip.png
   :width: 640
   :alt: The same area in run keepout-1, with only the serial outputs on Metal2

Both pictures show x = 2,120 to 2,300 um and y = 0 to 40 um with every layer,
the PHY in light blue and the strip below it. The vertical pairs in the strip
are the serial outputs, and the wide strap at the keep-out's west edge is
``VDDA``.

Routing congestion
==================

The 31 nets now take the passage between the PHY's keep-out and the lanes'
south edge, which already held the tightest area of the top. Global routing
ends with more overflow there, all of it on the horizontal layers, and the
detailed router still leaves no violation.

.. image:: img/keepout-1-congestion-before.png
   :width: 640
   :alt: Overflowed gcell edges of release 1.3, beside the PHY's northeast corner and in the strip under the PHY

.. image:: img/keepout-1-congestion.png
   :width: 640
   :alt: Overflowed gcell edges of run keepout-1, over the PHY's north edge up to the lanes

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release-1.3
     - keepout-1
   * - Signal nets in the PHY keep-out
     - 31
     - 0
   * - Global routing overflow, last iteration / after rules given up (tracks)
     - 236 / 394
     - 543 / 668
   * - Tightest gcell area, share of what detailed routing can fill
     - 143% at (2,534, 418) um
     - 157% at (2,520, 418) um
   * - Detailed routing violations, DRC
     - 0, clean
     - 0, clean
   * - Top setup / hold, sign-off (ns)
     - +0.089 / +0.065
     - +0.012 / +0.093
   * - Top ``shift`` setup, slow (ns)
     - +1.645
     - +0.342
   * - Flat ``func``: setup slow / hold fast (ns)
     - +0.084 / +0.064
     - +0.013 / +0.064
   * - Top cells placed with spares, cell area (um^2)
     - 22,809, 423,105
     - 23,343, 429,037
   * - Top wire length (um)
     - 2,327,469
     - 2,341,635

The worst setup path is still in the PHY path's alignment FIFOs, now from FIFO
0's ``head_word[30]`` to its ``head_word[4]``, with the capture clock 0.237 ns
ahead of the launch. The ``shift`` figure is ``rst_n``'s route to lane 3
against the top's 5.0 ns bound, whose buffers came out weaker (cell delay
1.081 ns before, 2.469 ns now, in the ECO stage's timing).

Not checked here: the own checks other than the floorplan checks and flat
timing, which run release-1.3.1 makes on a clean checkout. The top's sign-off
here passed every check but ``levels``, which read a lane report left by an
earlier run without ``--record``.
