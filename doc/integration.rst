===========================
Banjo-OAC integration notes
===========================

``banjo_oac`` is delivered as one hard block with its four lanes and the PHY in
place. These notes list what the chip around it must provide and how software
starts and stops it. The ports and registers are specified in the Banjo-OAC
interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Mode ``func``
     - Notes
   * - ``clk``
     - 137 MHz (7.299 ns)
     - Pixel ports, lanes, rate server, PHY. The block's own tree also clocks
       the PHY.
   * - ``hclk``
     - 100 MHz (10 ns)
     - AHB-Lite fabric clock, asynchronous to ``clk``

In mode ``shift`` both clocks run at 25 MHz. The block has no divided or
generated clock, and no phase relation between ``clk`` and ``hclk`` is needed.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles, both clocks running
     - Sampled on ``clk``, so ``clk`` must run for it to take effect. It may
       come from any source.
   * - ``hresetn``
     - 4 ``hclk`` cycles, ``hclk`` running
     - May be asserted at any time, and must be released on a rising ``hclk``
       edge, as AHB-Lite requires. The block has no synchronizer on it and
       times it as an AHB-Lite input, arriving at most 4.5 ns after the
       ``hclk`` edge in mode ``func``. A transfer in the first cycle after the
       release is served. The first accepted transfer can wait in its data
       phase until the core half of the bridge has finished an access from
       before the reset.

Either reset may be applied alone. A core reset clears no memory, so the states
survive it, but it clears the lane enables, ``update_en`` and the LFSRs, and
software must start the block again as below. What each reset does is given in
the Banjo-OAC specification, section Resets.

Supplies
========

``VDD`` and ``VSS`` (1.2 V) are fed to TopMetal2 straps at the west and east
edges. The block's IR budget is 1.5% from its supply pins, and the lanes take
another 1.5%, so the chip's own drop up to the block pins is not part of the
block's budget.

``VDDA`` is the PHY's separate 1.2 V analog supply, drawing 20 mA DC †. It has
its own block pin on TopMetal2 on the south edge beside the PHY. The block holds
its drop from that pin to the PHY pins to 1.5%, inside the 2% allowed, so the
chip must deliver ``VDDA`` at the block pin. Its return current flows in
``VSS``.

PHY views
=========

The PHY ``sd_link_tx`` comes from the mixed-signal team as a black box. Its
abstract, its Liberty views (slow, typical and fast) and its behavioral model
are written by this project. The figures come from the PHY's written view, and
where it gives none, the project has assumed them.

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Item
     - Figure
     - Source
   * - Size
     - 400 x 260 um
     - Written view
   * - Abstract outline
     - 400.32 x 260.82 um, the size rounded up to the site grid
     - Written view, rounded
   * - Signal pins
     - 120 data pins and ``valid`` on the north face, in lane order
     - Written view
   * - Signal pins in the abstract
     - Metal2 pins on the north face every 2.88 um, with ``clk`` at the
       centre, ``valid`` beside it, ``data[59:0]`` to the west and
       ``data[119:60]`` to the east. ``sd_p`` and ``sd_n`` on the south face.
     - Project
   * - Clock pin insertion
     - 0.5 ns
     - Written view
   * - Setup and hold at the data pins
     - 1.2 ns and 0.25 ns
     - Written view
   * - ``VDDA``
     - 1.2 V, 20 mA DC, on TopMetal2 pins
     - Written view
   * - Supply pins in the abstract
     - TopMetal2 bars 10 um wide across the whole width. Their lower edges
       lie 20 um (``VDDA``), 60, 140 and 220 um (``VSS``) and 100 and 180 um
       (``VDD``) above the south edge.
     - Project
   * - Keep-out
     - 15 um, with no cells, no core grid and no signals but the PHY's own
     - Written view
   * - Pin capacitance
     - 8 fF on ``clk``, 4 fF on ``valid`` and each data pin
     - Project's assumption, not from the PHY's supplier
   * - Antenna areas
     - Gate area 0.2 um^2 on each input pin and diffusion area 1.0 um^2 on
       each output pin, on Metal2
     - Project's assumption, not from the PHY's supplier

Every figure in the project's documents and run records that rests on these
views is marked †. That covers the timing at the PHY's data pins, the latency
counted at the PHY, the ``VDDA`` drop and current density, and the top's IR
drop, which assumes no current on the PHY's ``VDD``. The pin capacitances and
antenna areas above are the project's own assumptions and enter the timing and
antenna checks of the top. When the mixed-signal team's own views arrive, all
of these figures must be checked again.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff`` after
``make signoff`` has built them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``banjo_oac.gds``
     - The block with the four lanes and the rate tables merged in; the PHY is
       an empty cell
   * - ``banjo_oac.lef``
     - Abstract of the block, with its supply pins on TopMetal2
   * - ``banjo_oac_slow.lib``, ``_typ``, ``_fast``
     - Timing views of the block, each written in a session with that corner
       alone, from the constraints without the port drivers
   * - ``banjo_oac.v``, ``banjo_oac.def``, ``banjo_oac.spef``
     - Routed netlist, layout and extracted parasitics of the top level
   * - ``oac_lane.*``
     - The same for the lane
   * - ``*.sdc``
     - Constraints of each level by mode
   * - ``sd_link_tx/``
     - The PHY's abstract and Liberty views as written by this project

The lane's views are those that the top was built on. A chip that times the
block flat should read both netlists and each lane instance's SPEF with
``read_spef -path``, as the project's flat timing does.

Scan and test
=============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Use
   * - ``test_mode``
     - 1 in scan shift. Passes ``rst_n`` straight to the registers, bypassing
       its reset synchronizers. ``hresetn`` reaches the ``hclk`` registers
       directly in both modes.
   * - ``scan_en``
     - 1 in scan shift. Also opens every clock gate.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - Twenty chains. Lane n uses bits 4n+3 to 4n, the top's own logic bits
       19 to 16.

In mode ``shift`` both clocks run at 25 MHz with ``test_mode`` = 1 and
``scan_en`` = 1. Hold ``rst_n`` and ``hresetn`` high while shifting. Each chain
stays in one clock domain. The SRAMs and the PHY are not in the chains, and the
SRAMs' BIST ports are tied off. The top's chains 16 to 18 hold its ``clk``
flops and chain 19 its ``hclk`` flops. The chain lengths at placement are given
in the Banjo-OAC specification, section Scan, and the final lengths are listed
with the hand-off views.

Pixel sources
=============

Source n feeds lane n through the ``pixN_`` ports, and lane n covers panel
columns 960n to 960n + 959. The four sources must feed the lanes in step:

* Every line has exactly 960 pixels per lane, with ``eol`` on the 960th.
* Every frame has the number of lines set by ``ZONE_ROWS`` (1,080 for the
  panel), with ``sof`` on its first pixel, in all four lanes.
* The same pixel reaches the four lanes within SKEW_LIMIT cycles of each other
  (Banjo-OAC specification, section Lane alignment).
* Each source sends only while its ``pixN_ready`` is 1. In normal operation
  that is always the case, and a line is sent at one pixel per cycle.
* At least 2 lines (1,920 cycles) pass without pixels between the last pixel of
  a frame and the next ``sof``.

A source that breaks these rules is flagged and the block recovers, as given in
the Banjo-OAC interface specification, section Frame errors. The recovery needs
the sources to start a frame again in all four lanes in step.

Software
========

Starting
--------

After power-up, or after a core reset:

#. Write the three rate tables (every entry, both halves) and the temperature
   grid. The rate tables hold unknown values until then.
#. With ``CTRL.update_en`` clear, restore every lane's states through its lane
   window, and every lane's ``LFSR``.
#. Write the lane parameters (``ZONE_ROWS``, ``W_c``, ``ETA_c``, ``K_c``,
   ``EXP_c``) by broadcast.
#. Set ``CTRL.enable`` of all four lanes with one broadcast write to lane
   address 0x000.
#. Set ``CTRL.update_en``.
#. Start the pixel sources in step.

Each lane loads rows 0 and 1 within 1,000 cycles of the enable, which the
first vertical blanking hides. On a panel's first power-up the states are
written as new (0xFFFF) instead of restored.

Stopping and restarting
-----------------------

Clearing ``CTRL.enable`` of a lane stops it at once and aborts its frame. To
start the lanes again without a reset, let at least 1,000 ``clk`` cycles pass
after clearing the enable bits, then set all four with one broadcast write as
above. Enabling empties each lane's stores of its neighbors' edge words, but a
neighbor's load of rows 0 and 1 that started before the stop and ends after
the restart still leaves its old words in use. The wait avoids this. Enable
the lanes together, because a lane enabled alone while its neighbors run can
wait 2,048 cycles for their words and set ``edge_miss`` (Banjo-OAC interface
specification, section Edge words across a restart).

Changing parameters
-------------------

Write the new parameters by broadcast, then write ``CTRL`` with ``commit`` = 1
and ``update_en`` at its present value. ``CTRL.commit`` reads 0 once the top has
sent the commit, and all lanes then change at the same frame.

Saving
------

Before power-down:

#. Clear ``CTRL.update_en``.
#. Wait until ``STATUS`` bit 4 (all lanes idle) reads 1.
#. Read every lane's states (255 zones, three colors, two halves each) and its
   ``LFSR``, and store them.

Frames that pass while ``update_en`` is clear do not age the states, and their
passes are not run later.
