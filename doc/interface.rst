=================================
Banjo-OAC interface specification
=================================

``banjo_oac`` takes four pixels per cycle on the pixel ports of its four lanes,
is configured through an AHB-Lite slave and hands its codes to the PHY
(``sd_link_tx``). Each lane is a copy of the hardened partition ``oac_lane``,
with ports and registers of its own. Wherever two requests can meet on one
address or resource, the outcome is specified here too. The function, the
arithmetic and the schedule behind it are in the Banjo-OAC specification.
Addresses on the AHB are byte addresses. Lane configuration addresses (``cfg``)
are word addresses. Unless a row says otherwise, a register bit that is not
listed reads 0 and ignores writes.


Top level
=========

Ports of banjo_oac
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, sampled on ``clk``
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 100 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released on a rising ``hclk`` edge
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``haddr``
     - in
     - 16
     - ``hclk``
     - Byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, only 2 (32 bits) is accepted
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, in the data phase
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - Bus ready, from the fabric
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready, 0 for a wait state
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - Interrupt, active high, from a register
   * - ``pixN_valid``
     - in
     - 1
     - ``clk``
     - Pixel valid, lane N (N = 0 to 3)
   * - ``pixN_ready``
     - out
     - 1
     - ``clk``
     - Lane N takes a pixel
   * - ``pixN_sof``
     - in
     - 1
     - ``clk``
     - First pixel of a frame
   * - ``pixN_eol``
     - in
     - 1
     - ``clk``
     - Last pixel of a line
   * - ``pixN_r``, ``pixN_g``, ``pixN_b``
     - in
     - 12 each
     - ``clk``
     - Target luminance Lt of red, green and blue
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift, bypasses the synchronizers of ``rst_n``
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - Scan enable, 1 in shift
   * - ``scan_in``
     - in
     - 20
     - chain's clock
     - Scan inputs, lane n on bits 4n+3 to 4n, the top on 19 to 16
   * - ``scan_out``
     - out
     - 20
     - chain's clock
     - Scan outputs, same order
   * - ``sd_p``, ``sd_n``
     - out
     - 12 each
     - untimed
     - Serial link, straight from the PHY

``VDD``, ``VSS`` and ``VDDA`` are supply pins of the layout and have no RTL port.

PHY connection
--------------

The PHY ``sd_link_tx`` has the pins ``clk``, ``valid``, ``data[119:0]`` on its
north face and ``sd_p[11:0]``, ``sd_n[11:0]`` on its south face. The top's PHY
register drives ``valid`` and ``data``. ``valid`` is 1 in every cycle in which
an aligned word of all four lanes is presented, and ``data`` then holds lane n's
code word in bits 30n+29 to 30n, each code after its ceiling as given in `Code
ceilings`_. ``data`` carries no meaning while ``valid`` is 0. The lanes'
``out_sof`` and ``out_eol`` markers are not passed to the PHY. In simulation,
the PHY's behavioral model sets ``sd_p[3n+c]`` to the XOR of the 10 bits of
lane n's color-c code, and ``sd_n`` to its complement, at the ``clk`` edge that
ends each cycle with ``valid`` = 1, and holds both until the next such edge.

The PHY register loads the four FIFO heads in every cycle in which all four are
present, and the path emits the word, with ``valid`` = 1 in the next cycle, only
when their markers agree (Banjo-OAC specification, section Lane alignment). A
*sof word* is a word that the PHY register takes while the path emits it and
whose lane 0 code carries ``sof``. An emitted word carries the same markers in
all four lanes, so a sof word carries ``sof`` in every lane. It is the first
word of every frame at the PHY, also of a frame that the lanes restarted in
step after an early ``sof``. A word that the PHY register loads without
emitting it is never a sof word, even when its heads carry ``sof``. The sof
word drives both ``frame_commit`` (see `Parameters and commit`_) and the load
of the code ceilings.


AHB-Lite slave
==============

Transfers
---------

The slave takes a transfer when ``hsel`` = 1, ``hready`` = 1 and ``htrans`` is
NONSEQ or SEQ. SEQ is treated like NONSEQ, so a burst is a sequence of single
accesses. IDLE and BUSY transfers and cycles with ``hsel`` = 0 always get a
zero-wait OKAY. Only the data phase of an accepted transfer waits. Only 32-bit
accesses at word-aligned addresses are carried out.

Every access crosses to the core domain through the register bridge and is
carried out there, one at a time and in order. The slave holds
``hreadyout`` low until the access is complete, so an OKAY write has taken
effect, in a lane memory too, before the next access starts, and a read that
follows it sees it. A read returns its data in the cycle with ``hreadyout`` = 1
and ``hresp`` = 0, and a write returns ``hrdata`` = 0. An ERROR response takes
two cycles, first ``hreadyout`` = 0 with ``hresp`` = 1, then ``hreadyout`` = 1
with ``hresp`` = 1.

The slave requests the launch of an accepted access at the end of the first
cycle of its data phase in which the register bridge is free. The bridge is
free then, except while its core half still finishes an access abandoned by
``hresetn``. The bridge samples the request through a synchronizer, because
``hresetn`` can withdraw it at any moment, and its launch edge E is the third
``hclk`` edge after the request is raised. The bridge takes ``hwdata`` and the
address for the last time at the edge before E, and its request toggle changes
at T, the second ``hclk`` edge after E. So without a wait for the bridge, E
ends the fourth cycle of the data phase and T the sixth.

While ``hresetn`` is low, the slave drives ``hreadyout`` = 1 and ``hresp`` = 0
and takes no transfer. AHB-Lite releases ``hresetn`` on a rising ``hclk`` edge,
and the slave takes it without a synchronizer, so a transfer in the first cycle
after the release is served normally. If the reset abandoned an access after
its launch edge, the first accepted transfer waits in its data phase, with
``hreadyout`` = 0, until the core half has finished that access. IDLE, BUSY and
unselected cycles still get a zero-wait OKAY in that time.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Address
     - Name
     - Contents
   * - 0x0000
     - ``ID``
     - Read only, 0x0AC0_0103. A write is ignored and ends with OKAY.
       From release 1.2, bits 7:0 give the release's minor number, so a
       value of 0x0AC0_0102 or more has ``CODE_LIMIT`` and 0x0AC0_0103 or
       more has ``clamped``.
       Release 1.2 reads 0x0AC0_0102 and has no ``clamped`` flag, so
       ``STATUS[2]`` and ``IRQ_EN[2]`` read 0 and ignore writes. Releases
       1.0 and 1.1 read 0x0AC0_0100 and also end an access to
       ``CODE_LIMIT`` with ERROR.
   * - 0x0004
     - ``CTRL``
     - Update enable and commit request
   * - 0x0008
     - ``STATUS``
     - Alignment and clamp flags, idle and commit status
   * - 0x000C
     - ``IRQ_EN``
     - Interrupt enables
   * - 0x0010
     - ``CODE_LIMIT``
     - Ceilings of the red, green and blue codes sent to the PHY
   * - 0x0100 + 4*i, i = 0 to 59
     - ``TEMP[i]``
     - Temperature of grid cell i
   * - 0x2000 + 0x800*color + 8*entry + 4*half
     - ``RATE``
     - Rate table entry, color 0 to 2, entry 0 to 255, half 0 or 1
   * - 0x6000 + 4*cfg, cfg = 0 to 0x7FF
     - broadcast
     - Write to lane address ``cfg`` of all four lanes
   * - 0x8000 + 0x2000*lane + 4*cfg
     - lane window
     - Lane address ``cfg`` of one lane, lane 0 to 3

Every other address ends with an ERROR response. These are 0x0014 to 0x00FC,
0x01F0 to 0x1FFF, 0x3800 to 0x3FFF (``RATE`` of color 3) and 0x4000 to
0x5FFF. Colors are numbered 0 red, 1 green, 2 blue, here and on every port.

.. list-table:: CTRL (0x0004)
   :header-rows: 1
   :widths: 10 18 12 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``update_en``
     - RW
     - 0
     - 1 lets the lanes' update engines run their passes. Drives the lanes'
       ``update_en``.
   * - 1
     - ``commit``
     - W1S, R
     - 0
     - Writing 1 requests a frame commit. Reads 1 while the request is
       pending. Writing 0 has no effect.

A write to ``CTRL`` also writes ``update_en``, so keep bit 0 at its value when
you request a commit.

.. list-table:: STATUS (0x0008)
   :header-rows: 1
   :widths: 10 18 12 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``align_err``
     - W1C
     - 0
     - Present FIFO heads carried different markers in aligned mode
   * - 1
     - ``skew_err``
     - W1C
     - 0
     - A code waited more than SKEW_LIMIT cycles in its FIFO
   * - 2
     - ``clamped``
     - W1C
     - 0
     - A code ceiling lowered a code sent to the PHY (see `Clamp status`_)
   * - 4
     - ``update_idle``
     - RO
     -
     - All four lanes report ``update_idle``
   * - 5
     - ``commit_pending``
     - RO
     - 0
     - Same as ``CTRL.commit``

.. list-table:: IRQ_EN (0x000C)
   :header-rows: 1
   :widths: 10 18 12 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 2:0
     - ``enable``
     - RW
     - 0
     - Enables of ``STATUS[2:0]``

``irq`` is the OR of the sticky bits ``STATUS[2:0]``, each masked by its enable
in ``IRQ_EN[2:0]``. It is formed on ``clk`` and registered on ``hclk`` behind a
two-flop synchronizer, and follows the sticky bits and their enables 3 to 4
``hclk`` cycles later. Software written for release 1.2 that sets ``IRQ_EN[2]``
along with bits 1:0, for example by writing all ones, also enables
``clamped``, and must clear ``STATUS[2]`` in its handler or write ``IRQ_EN``
with bit 2 at 0.

.. list-table:: CODE_LIMIT (0x0010)
   :header-rows: 1
   :widths: 10 18 12 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 9:0
     - ``red``
     - RW
     - 1023
     - Ceiling of the red codes
   * - 19:10
     - ``green``
     - RW
     - 1023
     - Ceiling of the green codes
   * - 29:20
     - ``blue``
     - RW
     - 1023
     - Ceiling of the blue codes

Bits 31:30 read 0 and ignore writes, so ``CODE_LIMIT`` reads 0x3FFF_FFFF after
a core reset. A read returns the last value written, whether or not a frame has
taken it yet. A ceiling of 1023 limits nothing, and a ceiling of 0 sends code 0.
How the ceilings reach the PHY's ``data`` is given in `Code ceilings`_.

``TEMP[i]`` holds the 8-bit temperature code of grid cell i = 12*grid_row +
grid_col in bits 7:0, read and write, reset 0. How the rate server uses it is
given in the Banjo-OAC specification, section Rate lookup.

``RATE`` reaches the 48-bit entries of the three rate tables. Half 0 holds bits
31:0 of the entry. Half 1 holds bits 47:32 in bits 15:0, reads 0 in bits 31:16
and ignores writes to them. Each half is written through the macro's bit mask
without touching the other. The tables are not reset and hold unknown values
after power-up.

A broadcast write carries out the same write in all four lanes and ends when
all four have acknowledged it. A broadcast read ends with ERROR.

ERROR responses
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Effect
   * - ``hsize`` other than 2
     - None
   * - ``haddr[1:0]`` other than 0
     - None
   * - Address outside the register map
     - None
   * - Read of the broadcast range
     - None
   * - Lane state memory (lane address 0x200 to 0x7FF), in a lane window or
       by broadcast, while ``CTRL.update_en`` = 1
     - None, the access is not passed to the lanes
   * - Any access while the ``hclk`` half of the bridge sees the core domain
       in reset
     - None
   * - Access in flight when the ``hclk`` half starts to see the core in
       reset
     - A write may or may not have taken effect

Inside a lane window every lane address is mapped, and an address that the
lane does not use reads 0 and ignores writes with an OKAY response.


Lane
====

Ports of oac_lane
-----------------

Every signal port is registered inside the lane. The parameter ``NEWTON_ITERS`` (1 or 2,
default 1) sets the number of Newton steps.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous, synchronized in the lane
   * - ``lane_id``
     - in
     - 2
     - static
     - Lane number, tied at the top (0 in the west)
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Pixel handshake
   * - ``pix_sof``, ``pix_eol``
     - in
     - 1, 1
     - ``clk``
     - First pixel of a frame, last pixel of a line
   * - ``pix_r``, ``pix_g``, ``pix_b``
     - in
     - 12 each
     - ``clk``
     - Target luminance Lt of red, green and blue
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - A code word is present
   * - ``out_sof``, ``out_eol``
     - out
     - 1, 1
     - ``clk``
     - First code of a frame, 960th code of a line
   * - ``out_code``
     - out
     - 30
     - ``clk``
     - Codes, [9:0] red, [19:10] green, [29:20] blue
   * - ``frame_commit``
     - in
     - 1
     - ``clk``
     - One-cycle pulse, apply new parameters at the next commit point
   * - ``update_en``
     - in
     - 1
     - ``clk``
     - Level, update passes may start
   * - ``update_idle``
     - out
     - 1
     - ``clk``
     - Level, no update pass in progress
   * - ``rate_req_valid``
     - out
     - 1
     - ``clk``
     - One-cycle rate request
   * - ``rate_req_data``
     - out
     - 15
     - ``clk``
     - [14:10] zone row, [9:6] zone column, [5:4] color, [3:0] current bin
   * - ``rate_req_credit``
     - in
     - 1
     - ``clk``
     - One-cycle pulse, returns one credit
   * - ``rate_rsp_valid``
     - in
     - 1
     - ``clk``
     - One-cycle rate response
   * - ``rate_rsp_data``
     - in
     - 48
     - ``clk``
     - Rate entry
   * - ``cfg_req``
     - in
     - 1
     - ``clk``
     - One-cycle configuration request
   * - ``cfg_write``
     - in
     - 1
     - ``clk``
     - 1 for a write, with ``cfg_req``
   * - ``cfg_addr``
     - in
     - 14
     - ``clk``
     - Lane word address, with ``cfg_req``
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk``
     - Write data, with ``cfg_req``
   * - ``cfg_ack``
     - out
     - 1
     - ``clk``
     - One-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk``
     - Read data, with ``cfg_ack``
   * - ``west_out_valid``, ``west_out_row``, ``west_out_eff``
     - out
     - 1, 5, 60
     - ``clk``
     - Edge word of zone 0 to the west neighbor, with its zone row
   * - ``west_in_valid``, ``west_in_row``, ``west_in_eff``
     - in
     - 1, 5, 60
     - ``clk``
     - Edge word from the west neighbor (its zone 14)
   * - ``east_out_valid``, ``east_out_row``, ``east_out_eff``
     - out
     - 1, 5, 60
     - ``clk``
     - Edge word of zone 14 to the east neighbor
   * - ``east_in_valid``, ``east_in_row``, ``east_in_eff``
     - in
     - 1, 5, 60
     - ``clk``
     - Edge word from the east neighbor (its zone 0)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``clk``
     - Scan chains of the lane


Lane registers
--------------

``cfg_addr`` is a word address. Bits 13:11 must be 0, and an address with any of
them set is unused. Register c of a color set is at its base address + 4*c,
with c = 0 red, 1 green, 2 blue.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - cfg address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``enable`` (0)
   * - 0x001
     - ``STATUS``
     - W1C, RO
     - [0] ``sof_err``, [1] ``line_err``, [2] ``edge_miss`` (W1C, 0);
       [8] ``update_idle``, [9] ``frame_active`` (RO)
   * - 0x002
     - ``LFSR``
     - RW
     - [31:0] LFSR state (0x1D872B41 XOR ``lane_id``, loaded in the first
       cycle after reset). A write of 0 stores 1.
   * - 0x003
     - ``ZONE_ROWS``
     - RW
     - [4:0] number of zone rows n (17). A value outside 3 to 17 is stored
       as 17.
   * - 0x010 + 4c
     - ``W_c``
     - RW
     - [7:0] w (128)
   * - 0x011 + 4c
     - ``ETA_c``
     - RW
     - [9:0] etaA (256), [25:16] etaB (256)
   * - 0x012 + 4c
     - ``K_c``
     - RW
     - [7:0] kA (0), [15:8] kB (0)
   * - 0x013 + 4c
     - ``EXP_c``
     - RW
     - [4:0] E (24)
   * - 0x080 to 0x0FF
     - row buffer
     - RW
     - Word (address - 0x80) >> 1, half address[0]
   * - 0x200 to 0x3FF
     - red states
     - RW
     - Zone index (address & 0x1FF) >> 1, half address[0]
   * - 0x400 to 0x5FF
     - green states
     - RW
     - As for red
   * - 0x600 to 0x7FF
     - blue states
     - RW
     - As for red

Every other lane address is unused, reads 0 and ignores writes. In the memory
windows half 0 is bits 31:0 of the word and half 1 bits 63:32, and each half is
written through the macro's bit mask. The zone index is 15*zone_row +
zone_col. Word 255 of a state memory is never used by the lane but can be read
and written.

``CTRL.enable``: writing 1 while it is 0 starts the lane as described in the
Banjo-OAC specification, section Starting the lanes. It always commits the
staging parameters, clears any ``frame_commit`` that the lane holds and empties
the lane's stores of the neighbors' edge words. Writing
1 while it is 1 has no effect. Writing 0 stops the lane and aborts its frame
without setting ``sof_err``.

``STATUS`` flags:

* ``sof_err`` is set by an early ``sof``, and by a missing ``sof`` once a frame
  has started since the last enable or reset (see `Frame errors`_).
* ``line_err`` is set by a short or a long line, also by the excess of a long
  last line of a frame.
* ``edge_miss`` is set when the lane uses its own edge zone in place of a
  neighbor's word, and when the wait for the neighbors' words of rows 0 and 1
  expires.
* ``update_idle`` is 1 while no update pass is in progress. A pass ends with its
  last write-back, so no rate request is then outstanding.
* ``frame_active`` is 1 while a frame is in progress, from the lane taking its
  ``sof`` pixel until it has taken the 960th pixel of the last line, or until
  the frame is aborted.

The parameter registers ``ZONE_ROWS``, ``W_c``, ``ETA_c``, ``K_c`` and
``EXP_c`` are staging registers. A read returns the staging value. When the
active copies are loaded is given in `Parameters and commit`_.


Links
=====

Pixel input
-----------

A pixel is transferred in every cycle in which ``pix_valid`` and ``pix_ready``
are both 1. ``pix_ready`` comes from a register and never depends on
``pix_valid`` in the same cycle. The source may present or withdraw a pixel at
any time, and only transferred pixels count. ``pix_sof`` marks the first pixel
of a frame and ``pix_eol`` the last pixel of a line, which is the 960th.

In normal operation ``pix_ready`` is 1 throughout a frame, so the source sends
one pixel per cycle during a line. ``pix_ready`` is 0 while the lane is in reset
or disabled, while it loads rows 0 and 1 and waits for its neighbors' edge
words, while it pads a short line, and after an early ``sof`` until the reload
is done. Between frames it is 0 from the frame's last pixel until the lane has
prepared the first segment of the next frame, about 15 cycles, which the
minimum vertical blanking hides. The excess of a long last line is an exception
(see `Frame errors`_).

Because ``pix_ready`` comes from a register, it falls one cycle after the lane
decides to stop taking pixels, and a pixel can still be transferred in that
cycle. The lane keeps such pixels in a two-entry input queue and takes them in
order when it goes on.

The reload after an early ``sof`` ends in a fixed cycle if the lane's update
engine has no task when the ``sof`` pixel arrives, as in the first zone row of
a frame with ``CTRL.update_en`` = 0, and the same holds for each neighbor that
restarts. Let s be the cycle in which the lane takes its ``sof`` pixel, and w
and e the cycles in which its west and east neighbors take theirs. The lane
keeps the neighbors' new words of rows 0 and 1 if s - w <= 279 and
s - e <= 27, and ``pix_ready`` is then 0 from cycle s + 2 and rises in cycle
min(s + 2617, max(s + 575, w + 569, e + 317)), leaving out the term of a
missing neighbor (lane 0 has no west and lane 3 no east neighbor). Otherwise a
word arrived before the clear in cycle s + 1, or a neighbor did not restart,
and ``pix_ready`` rises in cycle s + 2617, after the 2,048-cycle wait, with
``edge_miss`` set. The lane loads its own rows 0 and 1 in 559 cycles and
prepares its first segment in 16 more, or in 11 after the last neighbor's word
has arrived. A west neighbor's words of rows 0 and 1 arrive 280 and 558 cycles
after its ``sof``, because its zone 14 ends each row, and an east neighbor's 28
and 306 cycles after it.

Code output
-----------

The lane presents each code word for one cycle with ``out_valid`` = 1, in pixel
order and without backpressure. ``out_sof`` is 1 with the first code of a frame
and ``out_eol`` with the 960th code of every line. Every code leaves after the
fixed latency given in the Banjo-OAC specification, section Pipeline and
latency, counted from the pixel's transfer, except where the pixel waits in the
input queue. That happens to the held ``sof`` pixel of an early ``sof``, which
waits for the reload, to a pixel transferred while the lane starts to pad a
short line, and to a ``sof`` pixel that ends a discard or is sent with less
than the minimum vertical blanking.

At the top, the codes of the four lanes pass through the alignment FIFOs to the
PHY register as given in the Banjo-OAC specification, section Lane alignment,
and are limited on the way as given in `Code ceilings`_.

Configuration link
------------------

The top starts an access with a one-cycle ``cfg_req``, with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` valid in the same cycle. The lane answers with a
one-cycle ``cfg_ack`` at least one cycle later, after any number of cycles.
For a read, ``cfg_rdata`` is valid in the cycle of ``cfg_ack``. For a write,
the lane sends ``cfg_ack`` once the write has been done, in a memory too.
Only one access is outstanding per lane, and the top sends the next
``cfg_req`` only after the ``cfg_ack``. A broadcast sends ``cfg_req`` to all
four lanes in the same cycle and waits for all four acknowledges.

Rate link
---------

The lane sends a one-cycle ``rate_req_valid`` with ``rate_req_data``. It holds a
credit count, 2 after reset, which each request lowers by one and each
``rate_req_credit`` pulse raises by one, and it sends a request only while the
count is above 0. A request and a credit pulse in the same cycle leave the
count unchanged.

The rate server keeps a queue of two requests per lane, so a queue never
overflows. It looks up one request per cycle, taking the lanes with queued
requests in round-robin order, and pulses ``rate_req_credit`` to a lane when one
of its requests leaves the queue for its lookup. It answers each lane in the
order of that lane's requests with a one-cycle ``rate_rsp_valid`` and the
48-bit entry on ``rate_rsp_data``. A lookup takes 7 cycles from leaving the
queue to the server's response register. The wait in the queue depends on the
other lanes, so the latency of a response is not fixed, and the order of
responses between lanes is free. A request for color 3, which a lane never
sends, is answered with a zero entry, in order and with its credit returned.

Edge link
---------

A lane sends an edge word as a one-cycle ``west_out_valid`` (or
``east_out_valid``) with the zone row on ``west_out_row`` and the efficiency word
on ``west_out_eff``. There is no backpressure and no acknowledge, and at most
one word per cycle in each direction. Lane k's ``west_out_*`` drives lane k-1's
``east_in_*``, and its ``east_out_*`` drives lane k+1's ``west_in_*``. The top
ties lane 0's ``west_in_*`` and lane 3's ``east_in_*`` to 0 and leaves lane 0's
``west_out_*`` and lane 3's ``east_out_*`` open. Every lane drives both of its
edge outputs whatever its ``lane_id``. A lane sends the edge words of every row
that it computes, the reloads of rows 0 and 1 included.

The receiving lane stores the words of each side in three slots. A word of
zone row r of a frame goes into slot (b + r) mod 3, b being that frame's base,
which moves on by the frame's ``ZONE_ROWS`` at every frame start. Words of rows
0 and 1 always belong to the next frame and go into its slots. Words of row 2 or
above are kept only while a frame is in progress and are dropped otherwise. At
``sof`` the next frame's words become current and the old frame's are dropped.
The lane looks a word up by its slot, its row tag and whether it belongs to the
current or the next frame. A word of row 0 or 1 replaces the word in its slot
even while the current frame still reads it. This happens when a neighbor
reloads after an early ``sof`` or is enabled while this lane runs, or when this
lane has fallen behind its neighbors after a line error. The lane then uses its
own edge zone for that word and sets ``edge_miss``. A reset, the enable of the
lane and its reload after an early ``sof`` empty the stores, as given in `Edge
words across a restart`_.

Frame control
-------------

``frame_commit`` is a one-cycle pulse from the top to all four lanes in the
same cycle. ``update_en`` is the level of ``CTRL.update_en``, and
``update_idle`` the level of each lane's ``STATUS.update_idle``. All three are
registered at both ends.


Where requests meet
===================

Row buffer
----------

The row buffer has one port and four users, served by fixed priority:
interpolator, then accumulator, then update engine, then software. The
interpolator reads two words and the accumulator reads and writes one word per
64-pixel segment, so neither ever misses its slot in time. The update engine
and software wait for a free cycle, and the AHB access waits with it.

A software write to a row slot or an accumulator word while the lane is
enabled can be overwritten by the lane at any time, and changes the codes of
the pixels that use it until then. A software read returns the word as it
stood in the cycle in which it was served. The order between software and the
lane on one word is free. While the lane is disabled, software reads and writes
are exact.

State memories and update_en
----------------------------

Each state memory serves the update engine, which reads states to compute A
and B rows and reads and writes them in its passes, and software. A software
access waits until the engine has no task, neither a row nor a pass, and the
AHB access waits with it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Outcome of a software access to a state memory
   * - ``CTRL.update_en`` = 1
     - ERROR, not passed to the lane
   * - ``CTRL.update_en`` = 0
     - Carried out once the engine has no task, and exact. A written state is
       used from the next time its zone row's A and B are computed, and by the
       next pass of its zone row.

A task never overlaps a software access, so a row computation reads each word
either before or after a software write. Between an access and a task that
starts in the same cycle, the order is free.

A pass starts only if the lane's registered ``update_en`` is 1, and a pass that
has started runs to its end. Once a write that clears ``CTRL.update_en`` has
completed on the AHB, a later read of ``STATUS`` with bit 4 = 1 guarantees that
no pass is running in any lane and that none will start. A pass skipped while
``update_en`` was 0 is not run later.

LFSR
----

The update engine steps the LFSR during its passes. A software read or write of
the LFSR is allowed whatever ``update_en`` is, and waits while a pass is in
progress, so it never falls between two steps of one pass. With ``update_en`` =
1 a pass can start right after the access, and the order between the access and
a pass that starts in the same cycle is free. With ``update_en`` = 0 and
``STATUS.update_idle`` = 1 a read or write is exact.

Rate tables and temperature grid
--------------------------------

Each rate table serves the rate server's lookups first and software second. A
software access waits for a cycle without a lookup in that table. A software
write is used by every lookup made after it, and a lookup in the same or an
earlier cycle reads the old entry. The two halves of an entry are two writes,
so a lookup between them reads one new and one old half. To change the tables
without such mixtures, write them with ``update_en`` = 0 and
``STATUS.update_idle`` = 1.

A write to ``TEMP[i]`` is used by every lookup after it. Within one pass some
zones can therefore use the old and some the new temperature.

Credit links
------------

Requests from several lanes in the same cycle are all queued, and the
round-robin order decides only the order of the lookups. After ``rst_n`` both
ends start empty, with two credits in each lane. The top and the lanes can leave
reset one cycle apart, which does not matter, because no lane sends a request
before it is enabled.

Parameters and commit
---------------------

A lane makes a ``frame_commit`` pulse pending and commits when its engine
starts to load rows 0 and 1 at the commit point. Enabling the lane always
commits. A commit loads the active copies of the parameters from the staging
registers. A staging write that has completed before that moment is included,
and a later one waits for the next commit.

* A pulse in the same cycle as a commit stays pending for the next commit
  point.
* Two pulses before one commit act as one.
* A pending pulse survives an aborted frame. The reload after an early ``sof``
  does not commit, so the pulse is applied at the next commit point.
* Enabling clears a pending pulse, so a pulse received while the lane is
  disabled has no effect of its own.

The top sends ``frame_commit`` while ``CTRL.commit`` is pending, when the PHY
register takes a sof word (see `PHY connection`_). The pulse leaves the
register block at the next ``clk`` edge, and the lanes register it on the
second edge after the one at which the PHY register took the word. The pending
bit clears when the pulse is sent. A commit write that reaches the register
block in the cycle after the PHY register takes a sof word stays pending for
the next sof word, even when a pending commit is sent at that moment. A commit
write stored at the edge at which the PHY register takes a sof word is sent
with that word. A commit requested while no frames run stays pending until a
frame starts. Writing 0 to ``commit`` has no effect, and so has writing 1 while
it is pending, apart from that cycle.

A frame keeps the ``ZONE_ROWS`` with which it started until it ends, so a commit
that changes ``ZONE_ROWS`` takes effect from the next frame.

Code ceilings
-------------

Every code of color k in a word on the PHY's ``data`` with ``valid`` = 1 is the
smaller of the lane's code and ceiling k of the word's frame. At the PHY a frame
runs from its sof word (see `PHY connection`_) to the word before the next sof
word. Its ceilings are the value that ``CODE_LIMIT`` holds in the cycle in which
the PHY register takes its sof word, so every code of a frame has the same
ceilings.

The top keeps a frame's ceilings in a second copy of the three fields, the
active ceilings, which cannot be read. The ``clk`` edge at which the PHY
register takes a sof word is called the sof edge here. At the sof edge the
active ceilings are loaded from ``CODE_LIMIT``, and the sof word's own codes
are limited by ``CODE_LIMIT`` directly. Every word that the PHY register takes
after it, up to the next sof word, is limited by the active ceilings. A word
that the PHY register loads without emitting it carries no meaning and loads
no ceilings.

The ceilings act only on the PHY's ``data``. The lanes' ``out_code`` and their
zone current sums use the codes before the ceilings. What this does to the
aging is given in the Banjo-OAC specification, section Zone current sums and
bins.

A write reaches ``CODE_LIMIT`` at its store edge, the ``clk`` edge at which
``oac_code_limit`` stores the written value. Which frame takes the value follows
from the store edge alone:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Store edge
     - Ceilings
   * - Before the sof edge of a frame, after the sof edge of the frame
       before it
     - The frame takes the new value, its sof word included
   * - The sof edge itself
     - The frame takes the value that ``CODE_LIMIT`` held before the write,
       and the next frame takes the new value
   * - After the sof edge, inside the frame
     - The frame keeps its ceilings to its end, and the next frame takes the
       new value
   * - Several store edges between two sof edges
     - The next frame takes the last value written
   * - Any, with an alignment or skew error inside the frame
     - The path emits nothing in drop mode. The sof word that ends drop mode
       takes the value that ``CODE_LIMIT`` then holds.

In RTL simulation the store edge follows from the ports. Let T be the
``hclk`` edge at which the bridge's request toggle changes for the write (see
`Transfers`_), normally the edge that ends the sixth cycle of its data phase.
The write takes two ``clk`` edges through the bridge's synchronizer, one edge
into the core half's request register and one into the register block, and is
stored at the next, the fifth ``clk`` edge after T. A ``clk`` edge at the same
instant as T does not count. Keep the edges of the two clocks apart, so that
their order is not left to the simulator.

The sof edge of a frame is the ``clk`` edge that ends cycle c + 21, where c is
the cycle in which the last of the four lanes takes its ``sof`` pixel
(``pixN_valid`` and ``pixN_ready`` both 1). This holds while the lanes stay
within SKEW_LIMIT cycles of each other and the ``sof`` pixel does not wait in
the lane's input queue (Banjo-OAC specification, sections Pipeline and latency
and Lane alignment). To store a write on the sof edge, place T after the fifth
``clk`` edge before the sof edge and before the fourth. One ``clk`` period
earlier stores it before the sof edge, and one period later after it.

Seen from the bus, a write that ends with OKAY before the first of the ``sof``
pixels is taken at the ``pixN_`` ports applies to that frame, because it is
stored before its OKAY. A write that is still in progress while those pixels
pass through the block can reach that frame or the next.

The core reset sets ``CODE_LIMIT`` and the active ceilings to their reset
values at the edge at which it takes effect. The PHY path leaves the reset in
drop mode and emits nothing before its first sof word, which takes the value
that ``CODE_LIMIT`` then holds.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``rst_n`` asserts, inside a frame or between frames
     - Both copies take their reset values at the edge at which the core
       reset takes effect, the second ``clk`` edge after ``rst_n`` falls, or
       the third when ``rst_n`` falls inside the sampling window of the
       synchronizer's first flop. Words that the PHY register took before that
       edge keep their frame's ceilings. From that edge the PHY's ``valid`` is
       0.
   * - Access to ``CODE_LIMIT`` while the ``hclk`` half sees the core in reset
     - ERROR, not carried out
   * - ``CODE_LIMIT`` write in flight when the ``hclk`` half starts to see
       the core in reset
     - ERROR. Whether or not it was stored before the reset took effect,
       ``CODE_LIMIT`` holds its reset value after the reset.
   * - Access from the first ``hclk`` cycle after the ``hclk`` half sees the
       core leave reset, at the second ``hclk`` edge after ``rst_n`` rises, or
       the third when ``rst_n`` rises inside the sampling window of that
       synchronizer's first flop
     - Carried out normally. A read returns the reset value, or the value of
       a write carried out after the reset. A write is taken by the first sof
       word after its store edge.
   * - ``hresetn`` alone
     - ``CODE_LIMIT`` and the active ceilings keep their values, and the frame
       in progress keeps its ceilings
   * - ``CODE_LIMIT`` write, ``hresetn`` low at E, for example falling in the
       first cycle of the data phase
     - Not launched, no effect
   * - ``CODE_LIMIT`` write, ``hresetn`` falling after E
     - Carried out by the core half and stored at the fifth ``clk`` edge after
       T, as without the reset. The response is lost.
   * - Transfer in the first cycle after ``hresetn`` rises
     - Carried out normally, after any access that the core half still
       finishes. A read returns the value that ``CODE_LIMIT`` then holds,
       including that of a write abandoned after E.
   * - Both resets together
     - As for ``rst_n``

Clamp status
------------

``STATUS.clamped`` tells you that a code ceiling has acted on the codes sent to
the PHY. It is set at the end of the cycle in which the PHY receives a word
with ``valid`` = 1, that is one ``clk`` edge after the PHY register took the
word, if at least one of the word's 12 codes (lanes 0 to 3, colors 0 to 2), as the
lane sent it before the ceiling, was greater than its ceiling. The PHY's
``data`` carries the codes after the ceilings, so the codes that the flag
compares are not visible at the block's ports. The alignment and skew flags are likewise set one
edge after their events. The ceiling of a code is the one that the minimum
applies to it, ``CODE_LIMIT`` for the sof word and the active ceilings for
every later word of the frame. A code equal to its ceiling is not lowered, so a
ceiling of 1023 never sets the flag. A word that the PHY register loads without
emitting it never sets the flag, whatever its codes.

The flag is formed from the same comparisons as the minimum, in the cycle in
which the PHY register loads the word, and takes nothing from the PHY path. The
latency and the throughput given in the Banjo-OAC specification, section
Pipeline and latency, are therefore unchanged. In RTL simulation a read of ``STATUS`` returns ``clamped`` = 1 when
the edge at which a word sets the flag is the fourth ``clk`` edge after the
read's toggle edge T or an earlier one, with the edges counted as for a write
in `Code ceilings`_. That read is the first access that the register block
carries out after the flag is set. The flag then stays set until you write 1
to ``STATUS[2]``, which clears it at the write's store edge.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A word sets ``clamped`` at the store edge of a write of 1 to
       ``STATUS[2]``
     - The flag stays set (see `Sticky flags`_)
   * - ``rst_n`` asserts, inside a frame or between frames
     - ``clamped`` and ``IRQ_EN[2]`` are 0 from the edge at which the core
       reset takes effect, like bits 1:0 of both registers, also when a word
       of the frame in progress has set the flag. The PHY's ``valid`` is 0
       from that edge, so no word sets the flag again before the first sof
       word after the reset.
   * - ``hresetn`` alone
     - ``clamped`` and ``IRQ_EN[2]`` keep their values, and words taken while
       ``hresetn`` is low still set the flag. The ``irq`` register and its
       synchronizer are on the bus reset, so ``irq`` is 0 while ``hresetn`` is
       low and follows the kept bits again from the third ``hclk`` edge after
       the release.
   * - Write to ``STATUS`` or ``IRQ_EN``, ``hresetn`` falling after E
     - Carried out by the core half as without the reset, and the response is
       lost (see `Register bridge and resets`_)
   * - Both resets together
     - As for ``rst_n``

Edge words across a restart
---------------------------

A lane empties its stores of the neighbors' edge words when it is enabled
(``CTRL.enable`` from 0 to 1) and when it reloads rows 0 and 1 after an early
``sof``. A word stored in the cycle of the clear is kept, because it can be a
neighbor's new word, which is not sent again. A word stored in the cycle before
is dropped. Words of rows 0 and 1 that a lane received before it was stopped
are therefore never used after it is enabled again. When all four lanes are
enabled by one broadcast, they reload in step, and the neighbors' new words of
rows 0 and 1 arrive after the clear.

The clear has a cost. A lane whose own early ``sof`` comes after its
neighbors' commit points drops their rows 0 and 1 of the next frame, which they
do not send again before their next commit point. It waits out the 2,048-cycle
bound, goes on with its own edge zones and sets ``edge_miss``. A lane enabled
alone while its neighbors run can meet the same wait.

One case is left open. A neighbor's load of rows 0 and 1 that started before
the lanes were stopped runs to its end. If it ends after the lanes are enabled
again, its old words arrive after the clear and are kept, so a lane can start
its first frame with them, and no flag shows it. To avoid this, let at least
1,000 ``clk`` cycles, the longest that a load takes, pass between clearing the
enable bits and setting them again.

A directed check on the RTL showed the clear at an enable and at an early
``sof``, the new words of a broadcast enable kept, and the 2,048-cycle wait
with ``edge_miss`` both for a lane enabled alone and for an early ``sof`` after
the neighbors' commit points. The check was not kept. The testbench's test
edge_ring checks the clear at an early ``sof`` and the 2,048-cycle wait (run
bench-2). No test checks a lane enabled alone or the open case.

Sticky flags
------------

In the top's and the lanes' ``STATUS``, a flag set by its event in the same
cycle as a write of 1 clears it stays set. Writing 0 to a flag has no effect.

Register bridge and resets
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - Access while the ``hclk`` half sees the core in reset, which it does
       after the second ``hclk`` edge after ``rst_n`` falls until the second
       ``hclk`` edge after it rises (the third edge where ``rst_n`` changes
       inside the sampling window of that synchronizer's first flop)
     - ERROR
   * - Access in flight when the ``hclk`` half starts to see the core in reset
     - ERROR. A write may or may not have taken effect. An access whose reply
       the slave takes at that second edge or earlier ends normally, at the
       next edge.
   * - First access after the ``hclk`` half sees the core leave reset
     - Carried out normally
   * - Core reset seen on ``hclk`` in the same cycle as the reply to an
       access
     - ERROR, which takes precedence over the reply
   * - ``hresetn`` asserts during an access
     - The AHB side abandons it and drives ``hreadyout`` = 1 during the reset.
       If ``hresetn`` falls after the access's launch edge E, the core half
       carries it out, with the address and data taken before E, and discards
       the answer. If ``hresetn`` is low at E, the access is never launched.
       The reset never changes the request toggle, nor the held request of an
       access past E.
   * - Address phase while ``hresetn`` is low
     - Not taken
   * - Transfer in the first cycle after ``hresetn`` rises
     - Taken and carried out normally
   * - Accepted transfer while the core half still finishes an access
       abandoned by ``hresetn``
     - Held in wait states (``hreadyout`` = 0 in its data phase) until the core
       half is idle, then carried out normally
   * - IDLE, BUSY or unselected cycle after ``hresetn``
     - Zero-wait OKAY, also while the core half finishes an abandoned access
   * - Both resets together
     - Each side as above. After both, the next access is carried out
       normally.

The minimum length of each reset, and what else each reset does, are given in
the Banjo-OAC specification, section Resets.


Frame errors
============

Each lane checks its own pixel stream. The cases below apply to one lane, and
the codes of the pixels accepted before an error still come out.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - Case
     - Lane action
     - Flag
     - At the ports
   * - Short line, ``pix_eol`` on pixel k < 960
     - Pads the line with 960 - k copies of pixel k
     - ``line_err``
     - ``pix_ready`` = 0 from the second cycle after the ``eol`` pixel's
       transfer until the padding is done, about 960 - k cycles. A pixel
       transferred in between waits in the input queue. The line gives 960
       codes, and only the 960th carries ``out_eol``.
   * - Long line, pixel 960 without ``pix_eol``
     - Ends the line after pixel 960. Discards the following pixels up to and
       including the next ``eol``. A ``sof`` pixel ends the discard and is
       handled as a ``sof``, an early one if the frame still runs, else the
       start of the next frame.
     - ``line_err``
     - The extra pixels are transferred and give no codes. The excess after
       a frame's last line sets ``line_err`` only, not ``sof_err``, and
       ``pix_ready`` stays 1 through it. A ``sof`` pixel that ends this excess
       waits in the input queue until the first segment of the next frame is
       prepared, about 15 cycles after the frame's last pixel.
   * - Missing ``sof``, a pixel without ``sof`` when a frame is expected
     - Discards pixels until a ``sof`` pixel
     - ``sof_err``, only if a frame has started since the last enable or reset
     - The pixels are transferred and give no codes
   * - Early ``sof``, a ``sof`` pixel inside a frame
     - The pixel completes its handshake and waits in the input queue. Aborts
       the frame. A pass that has started runs to its end, passes not started
       are dropped, and the sums of the zone row in progress are discarded.
       Empties its edge stores, reloads rows 0 and 1 and takes the held pixel
       as the first of the new frame. A pending ``frame_commit`` stays
       pending.
     - ``sof_err``, and ``edge_miss`` if the neighbors had passed their
       commit points
     - ``pix_ready`` = 0 from the second cycle after the ``sof`` pixel's
       transfer until the reload is done and the neighbors' words of rows 0
       and 1 are present, or their wait has expired. A pixel transferred in
       between follows the ``sof`` pixel. Codes of the aborted frame's pixels
       still come out, and its last line gives no ``out_eol``.
   * - ``CTRL.enable`` cleared inside a frame
     - Aborts the frame, drops the pixels in the input queue and the tasks
       that have not started. A task that has started runs to its end.
     - None
     - ``pix_ready`` falls. Codes of pixels past the input queue still come
       out.
   * - Neighbor's word missing when the lane prepares a segment, 30 to 60
       cycles before its first pixel
     - Uses its own edge zone
     - ``edge_miss``
     - None
   * - Neighbors' words of rows 0 and 1 missing before a frame
     - Counts from the moment its own rows 0 and 1 are loaded. After 2,048
       cycles it uses its own edge zones for the missing rows.
     - ``edge_miss``
     - ``pix_ready`` rises

A frame is expected after the 960th pixel of a frame's last line, after the
lane is enabled, and after the discarded excess of a long last line. A lane
that was reset is disabled until software enables it.

At the top, the four code streams meet in the alignment FIFOs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Flag
     - Outcome
   * - After reset
     - None
     - Drop mode until all four heads show ``sof``
   * - One lane's pixels arrive s <= SKEW_LIMIT cycles after the others'
     - None
     - Every word leaves s cycles later
   * - In aligned mode, a code at a FIFO head has waited more than
       SKEW_LIMIT cycles in its FIFO
     - ``skew_err``
     - Drop mode until all four heads show ``sof``
   * - In aligned mode, present heads carry different ``sof`` or ``eol``
       markers
     - ``align_err``
     - Drop mode until all four heads show ``sof``
   * - In drop mode, a head with ``sof`` has waited more than SKEW_LIMIT
       cycles
     - ``skew_err``
     - The head is dropped, and drop mode goes on
   * - In drop mode, a head without ``sof``
     - None
     - The head is dropped, one code per FIFO and cycle

SKEW_LIMIT is 10 at ``NEWTON_ITERS`` = 1. It and the two modes are defined in
the Banjo-OAC specification, section Lane alignment. A short or long line, a
missing or an early ``sof`` in one lane usually shifts that lane against the
others and ends in one of these cases. The block recovers once the sources
start a frame in all four lanes in step.
