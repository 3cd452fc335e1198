===========================
Banjo-OAC integration notes
===========================

``banjo_oac`` is delivered as one hard block of 4,722.72 x 2,411.64 um, with
its four lanes in a row along the north edge, and the link transmitter
``sd_link_tx`` (the PHY) and the three rate tables in a strip along the south
edge. These notes give what the chip around it must provide and how software
starts and stops it. The ports and registers are specified in the Banjo-OAC
interface specification.

Every figure names the run that produced it. Release 1.3.1 has the RTL, the
constraints and the lane of release 1.3, with the top laid out anew. The RTL of
the lanes is that of release 1.1, and the lane was hardened again for release
1.3 with its new share of ``rst_n`` (see `Lane ports`_). The top is built from
the RTL of release 1.1 with three patches: the code ceilings (see `Code
ceilings`_), the clamp status flag and a mend of the bus side's reset-domain
crossings. It carries no functional ECO. Run release-1.3.1 built both levels
from a clean checkout of commit 11aa52c and signed off the lane and the top
with ``make signoff``. Its release sign-off used the same build, from a commit
that differs only in the sign-off record, and ``make handoff`` then collected
the views. The figures come from the first sign-off and from the hand-off.
Figures marked † rest on the PHY's written view (see `PHY`_). Figures marked as
estimates rest on the lanes' abstracts or timing views, or on the power that
the PHY's view states.

Pins
====

Signal pins lie on three edges. Every pin is a 0.2 x 0.72 um rectangle at the
die edge. The east edge carries only supply pins.

.. list-table::
   :header-rows: 1
   :widths: 9 17 34 10 30

   * - Edge
     - Interface
     - Ports
     - Layer
     - Position
   * - North
     - Pixel source n (n = 0 to 3)
     - ``pixN_valid``, ``pixN_ready``, ``pixN_sof``, ``pixN_eol``,
       ``pixN_r[11:0]``, ``pixN_g[11:0]``, ``pixN_b[11:0]``, 40 pins a lane
     - Metal2
     - 0.96 um apart, straight above the matching pins of lane n. Lane 0 at
       x = 672.48 to 709.92 um, lane 1 at 1,852.32 to 1,889.76 um, lane 2 at
       3,032.16 to 3,069.60 um, lane 3 at 4,212.00 to 4,249.44 um
   * - West
     - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hreadyout``, ``hrdata[31:0]``, ``hresp``, ``irq``
     - Metal3
     - y = 302.82 to 390.18 um, except ``htrans[0]`` at 11.34 um, which the
       block does not read
   * - West
     - Core clock and reset
     - ``clk``, ``rst_n``
     - Metal3
     - y = 296.94 um and 380.10 um
   * - West
     - Test
     - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - Metal3
     - y = 7.98 to 417.06 um. The lanes' chains (bits 15 to 0) lie at 391.02 to
       417.06 um, the top's own (bits 19 to 16) at 7.98 to 10.50 um and
       252.42 to 262.50 um
   * - South
     - Serial link
     - ``sd_p[11:0]``, ``sd_n[11:0]``
     - Metal2
     - x = 2,202.72 to 2,520.48 um, straight under the PHY's pins. Pairs stand
       28.80 um apart, with ``sd_n`` 0.96 um east of ``sd_p``
   * - South
     - PHY supply
     - ``VDDA``
     - TopMetal2
     - 10 x 2 um at x = 2,148.94 to 2,158.94 um, west of the PHY
   * - West and east
     - Core supply
     - ``VDD``, ``VSS``
     - TopMetal2
     - See `Supplies`_

The west pins are spread over the height of the strip, y = 7.98 to 417.06 um at
a 0.84 um pitch, in the order that the pin placer chose. Take their exact
places from the block's LEF of the hand-off rather than from this table.

The block may route its signals on every layer up to TopMetal1 and covers its
whole outline with TopMetal2 supply straps, so no chip-level wire can cross
it.

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Supply
     - Voltage
     - Pins
     - Current
   * - ``VDD``
     - 1.2 V
     - 29 straps on TopMetal2, 10 um wide, every 80 um from y = 107.56 to
       2,357.56 um, each a pin at the west and the east edge
     - About 220 mA for the workload of `Power`_, an estimate †
   * - ``VSS``
     - 0 V
     - 30 straps on TopMetal2, 10 um wide, every 80 um from y = 67.56 to
       2,387.56 um, each a pin at the west and the east edge
     - The return of ``VDD`` and of ``VDDA``
   * - ``VDDA``
     - 1.2 V
     - One TopMetal2 pin on the south edge, beside the PHY
     - 20 mA DC †

``VDD`` and ``VSS`` straps alternate every 40 um across the whole width of the
block. Feed them at both the west and the east edge. The three lowest straps of
each net stop at the PHY's keep-out. Those at the heights of the PHY's own
supply bars (two of ``VDD``, three of ``VSS``) are joined to the bars by
straps of their own across it.

The static IR limit of 3% per core rail is split between the levels. The top
may drop 1.5% (18 mV) from the block's pins to the lanes' pins and its own
cells, and each lane another 1.5% from its pins to its cells. The chip's own
drop up to the block pins is not part of the block's budget, so deliver
``VDD`` and ``VSS`` at the block pins.

``VDDA`` is the PHY's separate analog supply. It runs from its own block pin on
a strap of its own, through the west band of the keep-out, to the PHY's
``VDDA`` bar. The limit from the block pin to the PHY pins is 2%, and the
block holds it to 1.5%, so deliver ``VDDA`` at the block pin. Its 20 mA of
current returns through ``VSS``. The PHY's written view gives no current on its
``VDD`` †.

PHY
===

Keep-out and serial pins
------------------------

The PHY stands at x = 2,161.44 um and y = 7.56 um, 400.32 x 260.82 um, with
its data pins facing north. Its written view asks for a keep-out of 15 um on
every side that holds no cells, no core grid and no signals but the PHY's own.
Inside the block the keep-out spans x = 2,146.44 to 2,576.76 um from the die's
south edge up to y = 283.38 um, and it holds only the PHY's own supply straps
and signal wires. On the south side the PHY is only 7.56 um from the die edge,
so its keep-out reaches 7.44 um beyond the block. Keep the chip's cells, supply
grid and other signals out of that band, from x = 2,146.44 to 2,576.76 um, as
well †.

The 24 serial outputs ``sd_p`` and ``sd_n`` leave the PHY's south face on
Metal2 and run 7.56 um straight down to the block pins. They belong to the
``VDDA`` domain (the PHY's view relates them to ``VDDA`` and ``VSS``) and are
untimed. The route from these pins to the pad ring is the chip's, and must
follow the PHY supplier's rules for the serial link, which the written view
does not give.

PHY views
---------

The PHY comes from the mixed-signal team as a black box. Its abstract, its
Liberty views (slow, typical and fast) and its behavioral model are written by
this project. The figures come from the PHY's written view, and where it gives
none, the project has assumed them.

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
counted at the PHY, the ``VDDA`` drop and current density, the keep-out, the
top's IR drop and the top's power. The pin capacitances and antenna areas
above are the project's own assumptions and enter the timing and antenna
checks of the top. When the mixed-signal team's own views arrive, all of these
figures must be checked again.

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

Each clock has its own tree inside the block, built with a skew bound of
0.15 ns. The port delays of `Port budgets`_ count from the mean arrival at the
block's registers, so balance the chip's tree so that the registers that drive
and capture the block's ports see the clock at that time. The block's
constraints allow 0.2 ns of setup and 50 ps of hold uncertainty for jitter and
for the skew that remains between the chip's tree and the block's.

.. list-table:: Clock insertion inside the block, run release-1.3.1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slow corner
     - Fast corner
     - Source
   * - ``clk`` pin to the top's registers, mean
     - 2.683 ns
     - 1.243 ns
     - ECO stage
   * - ``clk``, spread over the top's 3,948 registers, its 38 spare flops
       included
     - 0.163 ns
     - 0.114 ns
     - ECO stage
   * - ``clk`` pin to the lanes' port registers
     - 2.341 to 2.558 ns
     - 1.082 to 1.196 ns
     - Flat timing
   * - ``clk`` pin to the PHY's clock pin †
     - 2.211 ns
     - 1.031 ns
     - Flat timing
   * - ``hclk`` pin to its 112 registers, mean
     - 0.415 ns
     - 0.173 ns
     - ECO stage
   * - ``hclk``, spread
     - 0.009 ns
     - 0.007 ns
     - ECO stage
   * - Largest offset of a top port register from the mean, both clocks
     - 0.057 ns
     - 0.052 ns
     - Sign-off

The ECO stage is the last stage of each level's layout flow, which times the
routed layout and repairs it where needed (Banjo-OAC specification, section
ECO stage). The PHY's internal clock follows its pin by the 0.5 ns of its
written view, which brings it level with the registers that feed it †. Inside
a lane the clock reaches the registers 1.491 ns after the lane's clock pin at
the slow corner, with a skew of 0.165 ns (run release-1.3.1). The timing views
of the hand-off carry these insertions.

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
     - Sampled on ``clk`` by a two-flop synchronizer in the top and in each
       lane, so ``clk`` must run for it to take effect. It may come from any
       source and may assert and release at any time. Its assertion takes
       effect on the second ``clk`` edge after it falls.
   * - ``hresetn``
     - 4 ``hclk`` cycles, ``hclk`` running
     - May be asserted at any time, and must be released on a rising ``hclk``
       edge, as AHB-Lite requires. The block has no synchronizer on it and
       times it as an AHB-Lite input, arriving at most 4.5 ns after the
       ``hclk`` edge in mode ``func``. A transfer in the first cycle after the
       release is served. The first accepted transfer can wait in its data
       phase until the core half of the bridge has finished an access from
       before the reset.

A reset shorter than its minimum leaves the block in an undefined state. The
reasons for both lengths are given in the Banjo-OAC specification, section
Resets.

Either reset may be applied alone. A core reset clears no memory, so the states
survive it, but it clears the lane enables, ``update_en`` and the LFSRs, and
software must start the block again as below. The ``hclk`` side sees the core
in reset from the second ``hclk`` edge after ``rst_n`` falls until the second
after it rises, and in that time the AHB slave answers every access with an
ERROR response (Banjo-OAC interface specification, section Register bridge and
resets).

Port budgets
============

Top ports
---------

The chip's side of each port gets the delay below outside the block, measured
from the mean clock arrival at the block's registers. Every port has a
minimum delay of 0. Inputs are timed as driven by a sg13g2_buf_4 and outputs
with a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - Ports
     - Clock
     - ``func``, input and output delay
     - ``shift``
   * - ``pixN_valid``, ``pixN_sof``, ``pixN_eol``, ``pixN_r``, ``pixN_g``,
       ``pixN_b`` in, ``pixN_ready`` out
     - ``clk``
     - 3.3 ns
     - 10 ns (25% of 40 ns)
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 4.5 ns
     - 10 ns
   * - ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``hclk``
     - 4.0 ns
     - 10 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 1.825 ns (25% of the period)
     - 10 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 2.5 ns (25% of the period)
     - 10 ns
   * - ``rst_n``
     - ``clk``
     - No budget. Bounded inside the block by 7.299 ns from the pin, and by
       5.0 ns to the lanes' reset pins
     - 40 ns and 5.0 ns
   * - ``test_mode``, ``scan_en``
     -
     - Held at 0
     - Held at 1
   * - ``sd_p``, ``sd_n``
     -
     - Untimed
     - Untimed

Lane ports
----------

The lane is signed off by itself, so each of its ports has a budget derived
from the top's. A link between partitions is registered at both ends and gets
1.5 ns for its route at the top, and each end half of the rest of the period.
The pixel and scan ports pass the top's budget through, with an allowance for
the top's port buffer and route. Their inputs' minimum delay is -0.1 ns (in
``shift`` -0.25% of the period), because the top times them from its reference
register, whose clock may run up to 0.1 ns ahead of a lane's registers or
behind them. Every output of the lane has the same minimum, because the top's
registers that capture the lanes' outputs see the clock later than the lanes'
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Lane ports
     - ``func``
     - ``shift``
     - Derivation
   * - ``pix_*``
     - -0.1 to 3.6 ns
     - 26% (10.4 ns)
     - The top's 3.3 ns and 0.3 ns for the top's buffer and the route from
       the north edge. In ``shift``, 10 + 0.3 ns rounded up.
   * - Links: ``lane_id``, ``out_*``, ``frame_commit``, ``update_en``,
       ``update_idle``, ``rate_*``, ``cfg_*``, ``west_*``, ``east_*``
     - Inputs 0 to 4.4 ns, outputs -0.1 to 4.4 ns
     - 52% (20.8 ns)
     - 1.5 + (7.299 - 1.5) / 2 = 4.3995 ns, rounded up. In ``shift``,
       1.5 + (40 - 1.5) / 2 = 20.75 ns, rounded up.
   * - ``scan_in``, ``scan_out``
     - -0.1 to 3.6 ns
     - 30% (12.0 ns)
     - The top's 25% of the period and 1.75 ns of route from the west edge to
       lane 3 (its route took 1.57 ns in run release-1.0),
       0.25 x 7.299 + 1.75 = 3.575 ns, rounded up. In ``shift``, 10 + 1.75 ns
       rounded up.
   * - ``rst_n``
     - No budget
     - No budget
     - Bounded by the period less the top's 5.0 ns route, 2.299 ns in
       ``func`` and 35.0 ns in ``shift``

Budget check across the levels
------------------------------

``make check-budgets`` times the routed top flat with the netlists and
parasitics of both levels, at both modes and all three corners, and compares
the delay that the top takes outside each lane pin with the lane's budget. It
also compares the latest arrival at the lanes' ``rst_n`` pins with the top's
5.0 ns share. The top's repair and its ECO stage hold each link, scan route and
``pix_ready`` route to its budget (Banjo-OAC specification, section How the top
keeps the budgets). On run release-1.3.1 every one of the 42 port groups (six
groups and ``rst_n`` in each of the six tables) is within its budget. The
``rst_n`` route takes at most 2.732 ns of its 5.0 ns, at lane 3's pin at the
slow corner. The table gives the least margin of the groups and sides that
came closest in earlier releases. Every other group and side keeps at least
+0.194 ns in ``func`` at the slow and fast corners.

.. list-table:: Least margins of the port groups, run release-1.3.1
   :header-rows: 1
   :widths: 9 8 18 12 12 12 29

   * - Mode
     - Corner
     - Group
     - Budget (ns)
     - Taken (ns)
     - Margin (ns)
     - Pin
   * - ``func``
     - slow
     - Pixel inputs, latest
     - -0.100 to 3.600
     - 3.497
     - +0.103
     - ``u_lane1/pix_r[10]``
   * - ``func``
     - fast
     - Pixel inputs, earliest
     - -0.100 to 3.600
     - 0.034
     - +0.134
     - ``u_lane0/pix_b[11]``
   * - ``func``
     - fast
     - Links out of the lanes, earliest
     - -0.100 to 4.400
     - 0.038
     - +0.138
     - ``u_lane2/out_valid``
   * - ``func``
     - fast
     - ``pix_ready``, earliest
     - -0.100 to 3.600
     - 0.057
     - +0.157
     - ``u_lane1/pix_ready``
   * - ``func``
     - slow
     - Scan outputs, latest
     - -0.100 to 3.600
     - 3.240
     - +0.360
     - ``u_lane3/scan_out[0]``
   * - ``func``
     - slow
     - Links into the lanes, latest
     - 0 to 4.400
     - 3.953
     - +0.447
     - ``u_lane3/cfg_addr[1]``
   * - ``func``
     - slow
     - Scan inputs, latest
     - -0.100 to 3.600
     - 3.030
     - +0.570
     - ``u_lane3/scan_in[2]``

In this run the scan inputs (3.030 ns) and the pixel inputs' earliest arrival
(0.034 ns) would also have met the budgets that run release-1.0 missed
(3.35 ns, and a minimum of 0). The wider budgets stay, because they keep the
allowance for the skew between the top's reference register and a lane's
registers, which reached 0.1 ns in run top-route-8.

Timing results
==============

The flat timing (``make flat-timing``) reads the netlists and parasitics of
both levels, each lane instance with its own SPEF, with the constraints of the
top, at both modes and at the slow and fast corners. On run release-1.3.1 it
passes at every mode and corner, with no failing endpoint and no
unconstrained one but the serial pins and the unread ``htrans[0]``.

.. list-table:: Flat timing, run release-1.3.1
   :header-rows: 1
   :widths: 16 11 11 62

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst paths
   * - ``func``, slow
     - +0.013
     - +0.183
     - Setup inside the top, within FIFO 0 of the PHY path, from its
       ``head_word[30]`` to its ``head_word[4]``. Hold inside each lane, from
       its configuration block to its state SRAMs. Across the levels, setup
       +1.495 ns from ``rst_n`` to lane 3's reset synchronizer, and hold
       +0.550 ns from ``pix0_r[9]`` into lane 0.
   * - ``func``, fast
     - +3.163
     - +0.064
     - Setup across the levels, from ``pix1_b[7]`` into lane 1. Hold inside
       each lane, from its configuration block to its row buffer SRAM. Across
       the levels, hold +0.157 ns from ``pix0_valid`` into lane 0.
   * - ``shift``, slow
     - +26.281
     - +0.183
     - Setup from the last register of chain 11, in lane 2, to
       ``scan_out[11]``, hold as in ``func``
   * - ``shift``, fast
     - +28.391
     - +0.064
     - Setup from the last register of chain 14, in lane 3, to
       ``scan_out[14]``, hold as in ``func``
   * - PHY data pins, ``func`` †
     - +4.149 (slow), +5.247 (fast)
     - +0.731 (slow), +0.113 (fast)
     - Against the written view's 1.2 ns setup and 0.25 ns hold

The sign-off of the top alone times the lanes and the PHY by their timing
views, so its figures are estimates. In ``func`` its worst setup slack is
+0.012 ns at the slow corner, within FIFO 0 of the PHY path, from its
``head_word[30]`` to its ``head_word[4]``, and its worst hold slack +0.093 ns
at the fast corner, from the rate server's ``memory_read[1]`` to the read
enable of the rate table ``u_rate_g`` (run release-1.3.1). In ``shift`` they
are +0.342 ns, from ``rst_n`` to lane 3's reset pin against the top's 5.0 ns
bound, and +0.093 ns. The lane's own sign-off has a setup slack of +0.186 ns
and a hold slack of +0.064 ns in ``func``, and +17.183 ns and +0.064 ns in
``shift`` (run release-1.3.1).

IR drop and current density
===========================

Static IR drop is computed at each level by the sign-off with ideal supplies
at the level's pins. ``make ir-sum`` adds the lane's worst drop to the top's
drop at the lanes' pins for each core rail, and takes ``VDDA`` from its block
pin to the PHY's pins.

.. list-table:: Static IR drop, run release-1.3.1
   :header-rows: 1
   :widths: 12 20 26 24 18

   * - Rail
     - Lane
     - Top
     - Assembled
     - Limit
   * - ``VDD``
     - 0.457 mV (0.038%)
     - 1.64 mV (0.137%) at the PHY, 0.374 mV at lane 0's pins, estimate †
     - 0.831 mV (0.069%), estimate †
     - 36 mV (3%)
   * - ``VSS``
     - 0.669 mV (0.056%)
     - 1.09 mV (0.091%) at the PHY, 0.583 mV at lane 0's pins, estimate †
     - 1.252 mV (0.104%), estimate †
     - 36 mV (3%)
   * - ``VDDA``
     -
     - 6.78 mV (0.565%) †
     - 6.778 mV (0.565%) †
     - 24 mV (2%)

Each level also stays within its own 1.5% (18 mV). The top's drops are
estimates, because each lane enters the top's analysis as its abstract with
the power of its own run, and the PHY with only what its written view states.
The sign-off cannot tell which supply pin of the PHY draws its 24 mW, so it
draws them from ``VDD`` and ``VSS`` as well as from ``VDDA``. The top's worst
``VDD`` and ``VSS`` drops lie at the PHY for that reason, and overstate
``VDD``, which the written view leaves without current.

``make check-supply`` compares the current of every supply wire and via of
both levels, from the same IR runs, with the DC limits of the technology LEF.
It passes. The worst of each rail:

.. list-table:: Current density, run release-1.3.1
   :header-rows: 1
   :widths: 16 16 68

   * - Level, rail
     - Share of limit
     - Worst wire
   * - Lane, ``VDD``
     - 0.125
     - 0.032 mA in a 0.26 um Metal1 rail, limit 0.260 mA
   * - Lane, ``VSS``
     - 0.208
     - 0.054 mA in a 0.26 um Metal1 rail, limit 0.260 mA
   * - Top, ``VDD``
     - 0.111
     - 0.029 mA in a 0.26 um Metal1 rail, limit 0.260 mA. The largest
       current, 5.03 mA in a 10 um TopMetal2 strap, is 0.031 of its limit.
   * - Top, ``VSS``
     - 0.160
     - 0.070 mA in a 0.44 um Metal1 rail, limit 0.440 mA
   * - Top, ``VDDA`` †
     - 0.125
     - 20.01 mA in the 10 um TopMetal2 strap at the block pin, limit 160 mA

Power
=====

Power is the sign-off's, for the bench's workload run in mode ``func`` at the
typical corner, from activity without cell delays, so glitch power is left
out.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Power
     - Run
   * - Lane, one copy
     - 60.43 mW: 43.57 mW internal, 16.85 mW switching, 0.01 mW leakage.
       The clock network takes 14.14 mW. The four SRAMs take 0.04 mW, an
       estimate, because the PDK's SRAM views give only a fixed energy for
       each pin's toggle.
     - release-1.3.1
   * - Whole block, estimate †
     - 288.28 mW: 241.73 mW for the four lanes, 24.00 mW for the PHY and
       22.55 mW for the top's own logic, of which 6.85 mW in its clock
       network
     - release-1.3.1
   * - ``VDDA``
     - 24 mW (20 mA at 1.2 V) †
     - PHY's written view

The block's figure counts each lane with the 60.43 mW of its own run and the
PHY with the 20 mA of ``VDDA`` that its written view states, so it is an
estimate. The PHY's view gives no power on ``VDD`` †.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff`` after
``make signoff`` has built them, writes a ``README.txt`` that lists every file,
and then reads every Liberty, SPEF and SDC file and the PHY's model back, each
in a session of its own. The GDS, DEF and LEF files are copies. The GDS and
DEF files are not read back, and each LEF serves only as the list of pins that
the Liberty files and the model are compared with. Each level has a folder of
its own (``banjo_oac/``, ``oac_lane/``). The top's files come from
``build/banjo_oac``, the top built from the patched RTL, and the lane's from
``build/oac_lane``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout. In ``banjo_oac.gds`` the four lanes and the rate tables are
       merged in, and the PHY is an empty cell.
   * - ``LEVEL.def``
     - Routed layout
   * - ``LEVEL.lef``
     - Abstract, with antenna areas. The block's supply pins are on TopMetal2.
       A west or east input pin of the lane states a diffusion area where the
       lane's antenna repair placed a diode beside it.
   * - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - Timing views, each written in a session with that corner alone, from
       the constraints without the port drivers
   * - ``LEVEL.v``
     - Netlist without fill cells, written from the routed database
   * - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - Parasitics, extracted as the sign-off extracts them, with the
       technology LEF's via resistances. The PDK's extraction rules hold a
       single nominal corner, so the slow file gives its capacitance times
       1.12 and the fast one times 0.88 (``*C_UNIT``), the maximum and minimum
       RC at which the sign-off times them. Each corner's timing view is
       written from the same file.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, read by the timer on the routed database and
       written out again, so each stands alone
   * - ``sd_link_tx/sd_link_tx.lef``, ``sd_link_tx_slow.lib``, ``_typ``,
       ``_fast``
     - Written views of the PHY: its abstract and timing
   * - ``sd_link_tx/sd_link_tx_model.v``, ``oac_bench_pkg.sv``
     - Written view of the PHY: its behavioral model, and the package that
       it imports. The model serves simulation only.

The PHY's files are written by this project and stand in for the supplier's
views until these arrive. The lane's views are those that the top was built
on. In the SDC files the port delays count from a register near the mean clock
arrival of the level, chosen with all three corners loaded. A chip that times
the block flat should read both netlists and each lane instance's SPEF with
``read_spef -path``, as the project's flat timing does.

In run release-1.3.1, ``make handoff`` on the signed-off build wrote 31 files and
read back 21 views, all of which passed. The Liberty files give 501
pins at the lane, 321 at the top and 146 at the PHY, as in their LEF files,
with the same arcs at every corner. The serial pins ``sd_p`` and
``sd_n`` have no timing group, and the timer warns of this once for each
Liberty file of the top and the PHY. The lane's netlist links 60,800
cells and the top's 23,351, spares included, among them the four lanes, the
PHY and the three rate tables. Each SPEF annotates every net that has
a load (60,472 nets in the lane, where 765 drivers have no load, and 23,838 at
the top, where 426 have none). Each SDC reads with no warning and is
written back unchanged. The top's SDC of each mode holds 2 clocks,
467 input delays, 118 output delays, 4 maximum delays and 3 false paths, and
the lane's 1 clock, 555 input delays, 440 output delays, 1 maximum delay and 1
false path.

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
flops and chain 19 its ``hclk`` flops. The chain lengths at placement are
given in the Banjo-OAC specification, section Scan, and the scan shift check
of ``make signoff`` lists the final length of every chain.

Spare cells and later changes
=============================

Both levels hold spare cells for a change in metal alone: 1,071 in the lane
and 399 in the top, in groups of 21 (2 scan flops with reset, 2 inverters, 2
``nand2``, 2 ``nor2``, and one each of ``mux2``, ``xor2``, ``a21oi``,
``o21ai``, ``a22oi`` and ``buf_2``, 5 tie-low cells, a tie-high cell and an
antenna diode). They are named ``spare_gNN_*`` and ``make spare-report``
lists each with its place and whether it is free. The Banjo-OAC
specification, section Spare cells and room for ECOs, gives the mix, the
placement and the room left free at the top's register block and PHY
register. Every cell count in these notes and in the README says whether it
includes the spares.

A free spare has every input on its group's tie-low net and its output open.
Its flops are held in reset, take a leaf of ``clk`` and stay out of the scan
chains. A metal-only change synthesizes the changed RTL restricted to the
spare masters, takes for each new gate a free spare near its connections,
moves the inputs from the tie net to the new nets, joins each new flop to a
scan chain by metal, and routes the changed nets on Metal2 to Metal5 and
their vias, with the wiring of every other net held but where it lies within
2 um of a changed pin. The supply layers (TopVia1 to TopMetal2) and the
base layers stay as they are, and Metal1 changes only by the pads of new Via1
cuts, so a change made this way needs new masks for Metal1 to Metal5 and Via1
to Via4 at most. ``STATUS.clamped`` was added in this way to the routed top of
the code ceiling ECO, with 40 spares, 791 nets rerouted and no cell added,
removed, moved or resized (run eco-clamp-2, Banjo-OAC specification, section
Metal-only ECO of the clamp status). The scripts of that change stay in the
tree and run at commit 4c1e951. From release 1.3 the top is built from the
patched RTL instead, in which the clamp status flag is part of the top's
logic. In release 1.3.1 all 399 of the top's spares are free (run
release-1.3.1).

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

Identifying the block
---------------------

Read ``ID`` at 0x0000 first. Release 1.3 reads 0x0AC0_0103, release 1.2
0x0AC0_0102, and releases 1.0 and 1.1 0x0AC0_0100. Release 1.3.1 has the RTL
of release 1.3 and also reads 0x0AC0_0103. From release 1.2, bits 7:0 give the
release's minor number, so test the value rather than match it: 0x0AC0_0102
or more has ``CODE_LIMIT`` at 0x0010, and 0x0AC0_0103 or more has
``STATUS.clamped`` and ``IRQ_EN[2]``. On releases 1.0 and 1.1 an access to
``CODE_LIMIT`` ends with an ERROR response, and on release 1.2 bit 2 of
``STATUS`` and ``IRQ_EN`` reads 0 and ignores writes.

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
#. Write ``CODE_LIMIT`` if the panel needs ceilings below 1023.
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

Code ceilings
-------------

``CODE_LIMIT`` (0x0010) holds a ceiling for each color, red in bits 9:0, green
in 19:10 and blue in 29:20. The codes that go to the PHY never exceed them. A
write sets all three, so give every field its value. A core reset sets every
ceiling to 1023, which limits nothing, so write the register again after every
core reset. A bus reset alone leaves it as it was.

A new value takes effect with the first frame that reaches the PHY after the
write, and a frame in progress keeps the ceilings with which it started. A
write that ends before the ``sof`` pixels of a frame are sent applies to that
frame, so write in the vertical blanking when the frame matters. A read
returns the value written, even before a frame has taken it. The exact rules
are given in the Banjo-OAC interface specification, section Code ceilings.

``STATUS`` bit 2, ``clamped``, tells you that a ceiling has acted: it is set
one ``clk`` edge after the PHY takes a word in which at least one lane's code
was above its ceiling, and stays set until you write 1 to it. A code equal to
its ceiling does not set it. Set ``IRQ_EN`` bit 2 to have it raise ``irq``. A
core reset clears both bits, and a bus reset alone leaves them. Software written
for release 1.2 that writes all ones to ``IRQ_EN`` now also enables
``clamped``, so clear ``STATUS[2]`` in the handler or keep ``IRQ_EN[2]`` at 0.
The exact rules are given in the Banjo-OAC interface specification, section
Clamp status.

The ceilings act on the PHY's data only. The lanes count their own codes into
the zone current sums, before the ceilings, so the aging that the block
applies follows the codes that the solver gives, not the drive that reaches
the panel. A ceiling below a zone's codes makes the aging estimate pessimistic,
and the zone's states decay faster than the panel ages. With a red ceiling of
256 on a full-white zone, for example, the zone's red states decay in every
frame at the rates of current bin 15 (code 1023) instead of bin 4 (the 256 that
the panel gets). Zones whose codes stay at or below the ceilings age exactly.
The Banjo-OAC specification, section Zone current sums and bins, gives the
sums behind these bins.

Saving
------

Before power-down:

#. Clear ``CTRL.update_en``.
#. Wait until ``STATUS`` bit 4 (all lanes idle) reads 1.
#. Read every lane's states (255 zones, three colors, two halves each) and its
   ``LFSR``, and store them.

Frames that pass while ``update_en`` is clear do not age the states, and their
passes are not run later.

Open items
==========

* The PHY's views are written by this project. Every figure marked † must be
  checked again against the supplier's views.
* The PDK's extra DRC rules were not run at either level.
* The top's global routing ended with 543 tracks of overflow in its last
  iteration, and with 668 tracks after the router gave up the non-default
  rules of some clock nets. The tightest area
  is at (2,520, 418) um, over the PHY's north edge below lane 2's south pins,
  at 157% of what detailed routing can fill. Detailed routing left no
  violation and DRC is clean (run release-1.3.1). The overflow is not fixed.
