=======================
Banjo-OAC specification
=======================

Banjo-OAC compensates the aging of a tandem OLED panel and drives the panel's
source-driver link. The panel has 3840 x 1080 pixels, and every subpixel stacks
two emitting units, A and B, that lose efficiency at different rates. For every
pixel you give the block three linear target luminances, one per color, and it
returns for each the 10-bit drive code whose light meets the target at the
panel's present state of aging. The block also tracks that aging. It sums the
drive of every zone over a frame and lowers the zone's efficiency states by
rates that depend on the zone's temperature and mean current.

The block is built in IHP SG13G2 and runs at 137 MHz. Its top level,
``banjo_oac``, holds four copies of one hardened partition, ``oac_lane``
(instances ``u_lane0`` to ``u_lane3`` from west to east). Each lane owns a
column quarter of the panel, 960 pixels of every line, and takes one pixel per
cycle, so the block takes four pixels per cycle. The top holds the AHB-Lite
registers, the temperature grid, a rate server shared by the lanes, and the
120-bit path into the PHY, ``sd_link_tx``, a hard macro supplied from outside
the project. On that path a programmable ceiling per color limits the codes
that reach the panel.

This document describes release 1.2. Its lanes have the RTL of release 1.1,
and its top is the top of release 1.1 with the code ceilings added by a
functional ECO.

The ports and registers are specified in the Banjo-OAC interface
specification. This document gives the function, the arithmetic, the schedule
and the physical plan.


The design
==========

Zones and states
----------------

The panel is divided into zones of 64 x 64 pixels, 60 zone columns by 17 zone
rows. The last zone row holds 56 pixel rows. A lane covers 15 zone columns, so
it owns 255 zones. For every zone and color, each unit has a fast decay state f
and a slow decay state s, and its aged efficiency is

::

    e = w*f + (1 - w)*s

where w is a per-color weight. Each unit's efficiency also droops with current
as eta*(1 - k*I), so the light at drive current I is

::

    L(I) = A*I - B*I^2
    A = etaA*eA + etaB*eB
    B = etaA*kA*eA + etaB*kB*eB

A and B are computed once per zone row and color, then interpolated between
the four nearest zone centers for each pixel. For each color the solver starts
from I0 = Lt/A and applies ``NEWTON_ITERS`` Newton steps to L(I) = Lt. The
result is rounded and clamped to a 10-bit drive code.

Once per frame every state decays by a rate looked up from the zone's
temperature and its mean drive code, s <- s - round(s*r*2^-E). The rounding is
stochastic, driven by a per-lane LFSR, so that rates far below one state LSB
still age the panel on average. A zone row is updated as soon as its current
sums are complete, during the next zone row.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``lane_input``
     - Input register, two-entry input queue, pixel and zone position
       counters, ``sof`` and ``eol`` checks, ``pix_ready``
   * - ``lane_interp``
     - Bilinear interpolation of A and B for three colors, and the stores of
       the neighbors' edge zones
   * - ``lane_newton`` (x3)
     - Initial estimate and ``NEWTON_ITERS`` Newton steps, one pixel per cycle
   * - ``lane_accum``
     - Zone current sums per color, kept per 64-pixel line segment in
       registers and added into the row buffer once per segment
   * - ``lane_update``
     - A and B rows for the interpolator, edge words to the neighbors, and the
       update passes that read states, request rates and write states back
   * - ``lane_cfg``
     - Lane registers and the software window into the lane's memories

Each lane holds its zone states in three SRAMs, one per color, and its A and B
rows and current sums in a fourth, the row buffer.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``oac_ahb_slave``
     - AHB-Lite slave on ``hclk``
   * - ``oac_reg_bridge``
     - One register transfer at a time from ``hclk`` to ``clk`` by a toggle
       handshake, with wait states until it completes
   * - ``oac_regs``
     - Core-domain registers, the temperature grid and the ``cfg_`` links to
       the lanes
   * - ``oac_rate_server``
     - Three rate tables, one per color, answering the four lanes' credit
       links round-robin and in order per lane
   * - ``oac_phy_path``
     - One capture register per lane near the PHY, four alignment FIFOs
       (each a head register and a ring of 15 codes) and the 121-bit PHY
       register
   * - ``oac_code_limit``
     - The ``CODE_LIMIT`` register, the three active ceilings and the
       minimum per color between the FIFO heads and the PHY register
   * - ``sd_link_tx``
     - The PHY, a black box with project-written abstract, timing views and
       behavioral model

The block holds 19 SRAMs, 16 in the lanes and 3 at the top. Software reaches
every one of them through the register bridge, which is how the aging states
are saved and restored across power cycles.


Number formats
==============

Every quantity is an unsigned integer code unless the formula marks it signed.

.. list-table::
   :header-rows: 1
   :widths: 34 16 8 42

   * - Quantity
     - Symbol
     - Bits
     - Value
   * - Target luminance, per pixel and color
     - Lt
     - 12
     - Lt/4096, linear
   * - Decay state, per zone, color and unit
     - fA, sA, fB, sB
     - 16
     - value/65536 (0xFFFF is a new panel)
   * - Fast weight, per color
     - w
     - 8
     - w/256
   * - Nominal efficiency of units A and B, per color
     - etaA, etaB
     - 10
     - value/512
   * - Current droop of units A and B, per color
     - kA, kB
     - 8
     - value/256
   * - Decay exponent, per color
     - E
     - 5
     - 0 to 31
   * - Decay rate, per state
     - r
     - 12
     - fraction of the state lost per frame, r*2^-E
   * - Zone A
     - A10
     - 10
     - A/512 (Q1.9)
   * - Zone B
     - B10
     - 10
     - B/1024 (Q0.10)
   * - Pixel A, after interpolation
     - A14
     - 14
     - A/8192 (Q1.13)
   * - Pixel B, after interpolation
     - B14
     - 14
     - B/16384 (Q0.14)
   * - Drive current
     - I16
     - 16
     - I/65536, full scale 1.0
   * - Drive code
     - code
     - 10
     - 0 to 1023, about 1024*I


Arithmetic
==========

The arithmetic below is exact integer arithmetic and is bit-exact. The
reference model and the RTL must agree on every code, sum, bin and state. A
right shift ``>>`` rounds toward minus infinity, also on signed values, and no
intermediate result may wrap, so every register must be wide enough for the
range of its operands.

Zone A and B
------------

For each zone and color, ``lane_update`` computes A10 and B10 from the four
states and the color's parameters:

::

    eA   = (w*fA + (256 - w)*sA) >> 8
    eB   = (w*fB + (256 - w)*sB) >> 8
    sumA = etaA*eA + etaB*eB
    sumB = etaA*kA*eA + etaB*kB*eB
    A10  = min(1023, (sumA + 2^15) >> 16)
    B10  = min(1023, (sumB + 2^22) >> 23)

Interpolation
-------------

A pixel at lane column x (0 to 959) on frame line y (0 to H-1) lies in zone
column zx = x >> 6 and zone row zy = y >> 6, at offsets xo = x & 63 and
yo = y & 63. Zone centers lie between offsets 31 and 32, so the pixel is
interpolated between the two zone columns cL, cR and the two zone rows rT, rB
whose centers surround it, with weights fx and fy out of 64:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Offset
     - Near zones
     - Far zones
     - Weight
   * - xo < 32
     - cR = zx
     - cL = zx - 1
     - fx = xo + 32
   * - xo >= 32
     - cL = zx
     - cR = zx + 1
     - fx = xo - 32
   * - yo < 32
     - rB = zy
     - rT = zy - 1
     - fy = yo + 32
   * - yo >= 32
     - rT = zy
     - rB = zy + 1
     - fy = yo - 32

Zone row -1 is read as row 0, and zone row n (one past the last) as row n-1.
Zone column -1 is the west neighbor's zone 14 when ``lane_id`` > 0, else the
lane's own zone 0. Zone column 15 is the east neighbor's zone 0 when
``lane_id`` < 3, else the lane's own zone 14. The neighbor's word is the edge
word that it sent for that zone row (see `Row schedule`_).

Each of the six 10-bit fields v of the efficiency word (A10 and B10 of three
colors) is interpolated as

::

    tT  = (64 - fx)*v(rT, cL) + fx*v(rT, cR)
    tB  = (64 - fx)*v(rB, cL) + fx*v(rB, cR)
    v14 = ((64 - fy)*tT + fy*tB + 128) >> 8

which gives A14 from the A10 fields and B14 from the B10 fields.

Solver
------

``lane_newton`` solves A*I - B*I^2 = Lt for each pixel and color from Lt, A14
and B14. Reciprocals use a seed table and one Newton-Raphson refinement, so the
solver holds no divider. For a nonzero 16-bit x:

::

    RECIP(x):
        n   = number of leading zeros of x in 16 bits      (0 to 15)
        m   = (x << n) mod 2^16                            (2^15 <= m < 2^16)
        idx = m[14:9]
        S   = SEED[idx]
        t17 = (m*S) >> 15
        u   = 2^17 - t17
        y1  = (S*u) >> 16
        return (y1, n)                                     (1/x is about y1 * 2^(n-31))

    SEED[idx] = round(2^23 / (129 + 2*idx)),  rounded half up, idx = 0 to 63
              (SEED[0] = 65028, SEED[63] = 32897)

The initial estimate and the Newton steps are:

::

    sat = (2*Lt >= A14)                                    (also covers A14 = 0)
    if not sat:
        (y1, n) = RECIP(A14)
        I16 = (Lt*y1 << n) >> 14
        sat = (I16 >= 2^16)

    repeat NEWTON_ITERS times, while not sat:
        BI  = (B14*I16) >> 14
        BI2 = (BI*I16) >> 16
        AI  = (A14*I16) >> 13
        D   = (A14 << 3) - 2*BI                            (signed)
        P   = (Lt << 4) + BI2 - AI                         (signed)
        if D <= 1:
            sat = 1
        else:
            (y1, n) = RECIP(D >> 1)
            delta = (P*y1 << n) >> 16                      (signed, toward minus infinity)
            Inew  = I16 + delta
            if Inew >= 2^16: sat = 1
            if Inew < 0:     Inew = 0
            I16 = Inew

    code = 1023                        if sat
           min(1023, (I16 + 32) >> 6)  otherwise

The solver saturates to code 1023 whenever the initial estimate or an iterate
reaches full scale, or the slope D is zero or negative. This is a design
decision. Without it, a white pixel of a strongly aged zone would wrap to
black, as the first case below shows (Banjo-OAC design review, R13).

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Inputs
     - A14, B14
     - Lt
     - Code
   * - New panel, half luminance
     - 8192, 0
     - 2048
     - 512
   * - Aged zone, A = 0.5, B = 0.15, white
     - 4096, 2458
     - 4095
     - 1023 (saturated by the initial estimate)

Zone current sums and bins
--------------------------

``lane_accum`` sums code[9:1] of every pixel of a zone, per color, into 21
bits. A full zone at code 1023 gives 4096 x 511 = 2,093,056, which fits 21 bits
(2,097,152). The sums are kept per 64-pixel line segment in registers. At the
end of each segment, the row-buffer accumulator word of that zone column is
read, the segment sums are added and the word is written back. On the first
line of a zone row (yo = 0) the segment sums are written without a read, so
sums left over by a reset or an aborted frame are never used.

The sums count the lane's own codes, before the top's code ceilings (see `Code
ceilings`_), so the current bins and the aging follow the codes that the
solver gives, not those that reach the panel. This is a known deviation of
release 1.2, whose lanes are frozen. With a red ceiling of 256 on a full-white
zone, the solver gives code 1023 and the red sum is 4,096 x 511 = 2,093,056,
bin 15, while the panel is driven at 256 (code[9:1] = 128, sum 524,288,
bin 4). Every frame under that ceiling, the zone's red states therefore decay
at the rates of bin 15 instead of bin 4. A ceiling below a zone's codes makes
the aging estimate pessimistic, so its states decay faster than the panel
ages. A zone whose codes stay at or below the ceilings ages exactly as
without them. Moving the ceiling into the lane, ahead of the sums, would
remove the deviation.

On the last line of a zone row the final sums are not written back. Instead
the three 4-bit current bins of the zone are computed and placed in the bin
store (15 words of 12 bits) for the update engine. The bin is the top four bits
of the zone's mean code[9:1]. The last zone row holds 3,584 pixels, so its sum
is scaled by 64/56:

::

    bin = sum >> 17                              (zone rows 0 to n-2)
    bin = min(15, (8*sum) / (7*2^17))            (zone row n-1, integer division)

State update
------------

The update pass of zone row z starts when the sums of that zone row are
complete. For the last zone row that is after the frame's last pixel. The pass
runs only if the lane's registered ``update_en`` is 1 when it starts. Otherwise
it is skipped entirely, with no rate requests and no LFSR steps. A pass that
has started always runs to its end.

For zone columns c = 0 to 14, and within each for the colors red, green and
blue, the pass reads the state word, sends a rate request with the zone row,
zone column, color and current bin, and on the response updates the four
states in the order fA, sA, fB, sB:

::

    L     = next LFSR value                      (step first, then use the new value)
    p     = q*r                                  (q the state, r its rate, 28 bits)
    rnd   = L mod 2^E
    dec   = (p + rnd) >> E
    q_new = max(0, q - dec)

The word is then written back. The LFSR is consumed in exactly this order of
zone column, color and state, 180 steps per pass, however the pass is
pipelined.

The LFSR is a 32-bit Galois register:

::

    next = (L >> 1) ^ (L[0] ? 32'h80200003 : 32'h0)
    reset value = 32'h1D872B41 ^ lane_id         (lane_id in bits 1:0)

Software can read and write it through the lane's configuration window, and
saves and restores it with the states. This is a design decision. An LFSR that
restarts from its reset value at every power cycle replays the same rounding
sequence, so states whose rounding never reaches a decrement would never age
(Banjo-OAC design review, R15). A write of 0 stores 1, because 0 is the
register's only fixed point.

Rate lookup
-----------

The rate server maps the request of lane l for zone row z and zone column c to
a cell of the temperature grid, 12 x 5 cells of 5 zone columns by 4 zone rows:

::

    grid_col = (15*l + c) / 5                    (0 to 11)
    grid_row = z / 4                             (0 to 4)
    cell     = 12*grid_row + grid_col            (0 to 59)
    tb       = T[7:4]                            (T the cell's 8-bit temperature)
    entry    = 16*tb + bin                       (0 to 255)

It reads that entry of the requesting color's table and returns the four rates
of the entry. A temperature or rate written by software is used from the next
lookup on.


Frames
======

Frame geometry
--------------

Every line holds 960 pixels per lane. You set the number of zone rows n in the
lane register ``ZONE_ROWS`` (3 to 17, 17 for the panel). A frame holds
H = 64*(n-1) + 56 lines, 1080 at n = 17. The last zone row always holds 56
lines. Short frames (n = 3, H = 184) serve simulation and behave in every other
respect like full ones.

Row schedule
------------

The row buffer holds three row slots of 15 efficiency words each. At any time
the interpolator uses at most two of them. The upper half of zone row z uses
rows z-1 and z, the lower half rows z and z+1, with the clamping above, so
the third slot is free to be filled ahead. In normal operation no pixel ever
waits for a row.

Zone row r of a frame is kept in slot (b + r) mod 3, where b is the frame's
base. The base is 0 after reset and moves on by the frame's own n at every
frame start, so rows 0 and 1 of the next frame fall into the two slots that the
last zone row of the current frame leaves free. The same rule places the
neighbors' edge words (see below).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - When
     - Engine work
   * - Upper half of zone row 0
     - Nothing (row 1 is already loaded)
   * - Upper half of zone row z, 1 <= z <= n-2
     - From the first pixel of zone row z, compute A and B of row z+1 into its
       slot and send its edge words, then run the update pass of row z-1. Both
       finish within the half zone row.
   * - Upper half of zone row n-1
     - Run the update pass of row n-2
   * - Commit point, first pixel of line 64*(n-1) + 32 (H - 24)
     - Apply a pending commit, then compute rows 0 and 1 of the next frame
       into their slots and send their edge words
   * - After the frame's last pixel
     - Run the update pass of row n-1

The engine runs one task at a time, and a task that has started always runs to
its end. When several tasks wait, rows 0 and 1 come first, then row z+1, then
an update pass. A pass is due as soon as the last bin of its zone row is
stored.

When a lane computes a row, the reloads of rows 0 and 1 included, it sends the
efficiency word of its zone 0 to the west neighbor and that of its zone 14 to
the east neighbor, both tagged with the zone row. Lanes 0 and 3 drive their
outer edge ports as well, and the top leaves those open. Each lane stores the
words of each neighbor in three slots by the rule of the row buffer. A word
tagged row 0 or 1 always belongs to the next frame and goes into that frame's
slot, so while the lanes run in step it never overwrites the last zone row that
the current frame still reads. A word of row 2 or above goes into the current
frame's slot and is kept only while a frame is in progress. At ``sof`` the
words of the next frame become current and those of the old frame are dropped.
The interpolator looks a word up by its slot, its row tag and whether it
belongs to the current or the next frame. A reset empties the
stores, and so do enabling the lane and the reload of rows 0 and 1 after an
early ``sof`` (see `Frame errors`_). A word stored in the cycle of such a clear
is kept, because it can be a neighbor's new word, which is not sent again. A
word stored in the cycle before is dropped.

The engine has ample time. A half zone row lasts at least 32 x 960 = 30,720
cycles. Computing a row takes 45 state reads and 15 row-buffer writes, and a
pass takes 45 state reads, 45 rate requests and 45 writes. With two credits a
lane has a request in flight for every half round trip of the rate link, so a
pass takes a few hundred cycles.

Commit point and parameters
---------------------------

The lane's parameter registers (``W``, ``ETA``, ``K``, ``EXP`` of each color and
``ZONE_ROWS``) are staging registers. A ``frame_commit`` pulse makes a commit
pending in the lane, and the engine applies it, copying the staging registers
into the active ones, when it starts to load rows 0 and 1 at the commit point.
Rows 0 and 1 of the next frame therefore already use the new values. Enabling
the lane always commits and clears a pending pulse. A pulse that arrives in the
same cycle as a commit stays pending for the next commit point.

The top sends ``frame_commit`` to all lanes together while software's commit
request is pending, when the PHY register takes a sof word, as defined in the
Banjo-OAC interface specification, section PHY connection. Lanes that run in
step therefore change parameters in the same frame.

A pending commit survives an aborted frame. The reload of rows 0 and 1 after an
early ``sof`` keeps the parameters in force, and the commit is applied at the
next commit point.

A frame keeps its own ``ZONE_ROWS`` until it ends, so a commit that changes n
takes effect from the next frame.

Consistency rule
----------------

Every pixel of frame N+1 uses A and B computed from the states as they stand
after all of frame N's update passes, and from the parameters in force for
frame N+1. The update pass of the last zone row of frame N runs after the
commit point, so it uses the decay exponents committed there. The other passes
of frame N use frame N's parameters.

The rule needs n >= 3. Rows 0 and 1 of frame N+1 are computed at the commit
point of frame N, before the pass of row n-1 runs, so their states must be
final by then. That holds only if row n-1 is neither row 0 nor row 1. The pass
of row 1 then runs in the upper half of row 2, before the commit point.

Starting the lanes
------------------

Each lane has an enable bit, cleared by reset. While it is 0, ``pix_ready`` is
0 and nothing runs in the lane. Setting it empties the lane's stores of the
neighbors' edge words, applies the staging parameters, loads rows 0 and 1 from
the states and sends their edge words. The lane then waits for
the neighbors' edge words of rows 0 and 1 and raises ``pix_ready``. A lane needs
at most 1,000 cycles to have its own rows 0 and 1 ready and their edge words
sent, counted from the enable or from an early ``sof``, including any update
pass that it must finish first.

The enable bit is a design decision. A lane that started by itself after reset
would load rows 0 and 1 before software could restore the states or write the
parameters, so the first frame after power-up would be wrong (Banjo-OAC design
review, R16). You restore the states and the LFSR and write the parameters
first, then set the enable bits of all four lanes with one broadcast write. The sequence is given in the Banjo-OAC integration notes.

Clearing the enable bit stops the lane at once. ``pix_ready`` falls and the
frame in progress is aborted without ``sof_err``. Pixels waiting in the input
queue are dropped, and those already past it come out. A task that has started
(a row, the load of rows 0 and 1 or an update pass) runs to its end, and the
tasks still waiting are dropped. If a lane's load of rows 0 and 1 still runs
when its neighbors are enabled again, they store its old edge words. The
Banjo-OAC interface specification, section Edge words across a restart, gives
the wait between stop and restart that avoids this.

Minimum vertical blanking
-------------------------

The sources must leave at least 2 lines (1,920 cycles) without pixels between
the last pixel of a frame and the ``sof`` pixel of the next. In normal
operation rows 0 and 1 are loaded at the commit point, long before the frame
ends, so a ``sof`` is never held. The blanking matters after an enable or a
restart: 1,920 cycles exceed the 1,000 cycles that a lane needs to load rows 0
and 1, so a lane that starts loading by the end of the previous frame's last
line is ready for the next ``sof``. The blanking also lets the alignment FIFOs
drain after an alignment error (see `Lane alignment`_).

Between frames ``pix_ready`` is 0 from the frame's last pixel until the lane
has prepared the first 64-pixel segment of the next frame, about 15 cycles. A
``sof`` pixel sent with no blanking at all therefore waits in the input queue,
for up to 34 cycles, and its latency grows by that wait.


Pipeline and latency
====================

Latency is counted from the cycle in which a pixel is accepted at a top-level
``pixN_`` port (``pixN_valid`` and ``pixN_ready`` both high) to the cycle in
which its code is on the PHY's data pins with ``valid``. The PHY captures it at
the clock edge that ends that cycle. A pixel accepted in cycle c appears at the
lane's ``out_`` port in cycle c + 19 and at the PHY in cycle c + 22 (at
``NEWTON_ITERS`` = 1). Counted to the edge at which the PHY register takes the
word, instead of the PHY's sampling edge, the latency is 21 cycles. The lane
takes 19 cycles (2 + 3 + 13 + 1 below) and the top 3.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Cycles at 1
     - Cycles at 2
   * - Input register and position
     - 2
     - 2
   * - Interpolation
     - 3
     - 3
   * - Initial estimate I0 = Lt/A
     - 5
     - 5
   * - Newton steps, 7 cycles each (one multiply per stage)
     - 7
     - 14
   * - Rounding and clamp
     - 1
     - 1
   * - Lane output register
     - 1
     - 1
   * - Capture register near the PHY
     - 1
     - 1
   * - Alignment FIFO
     - 1
     - 1
   * - PHY register
     - 1
     - 1
   * - **Total**
     - **22**
     - **29**

The limit is 32 cycles, set by the source driver's line timing. The total is
15 + 7*NEWTON_ITERS, so ``NEWTON_ITERS`` can be 1 or 2 and never 3 (36 cycles).

``lane_newton`` has a fixed latency of 5 + 7*NEWTON_ITERS + 1 cycles (13 at 1)
from ``in_valid`` to ``out_valid``, takes one pixel per cycle and never stalls.
Its ports are ``clk``, ``rst_n``, ``scan_en``, ``in_valid``, ``in_target[11:0]``,
``in_a[13:0]``, ``in_b[13:0]``, ``out_valid`` and ``out_code[9:0]``. The lane
carries ``sof`` and ``eol`` beside the three solvers in a delay line of the same
length. The solver's valid pipeline and ``out_code`` reset to 0, and its other
datapath registers have no reset. Each solver stage has a clock gate enabled by
that stage's own valid bit, so the last pixels of a line drain when input
stops. The valid pipeline itself is never gated.

Lane alignment
--------------

One PHY word carries all four lanes, so the top emits a word only when the head
of every alignment FIFO holds a code and all four heads carry the same ``sof``
and ``eol`` markers. A head that waits for the others adds its wait to the
latency, so the wait is bounded:

::

    SKEW_LIMIT = 32 - (lane latency) - (top latency)
               = 32 - 19 - 3 = 10                     (at NEWTON_ITERS = 1, 3 at 2)

If the pixels of one lane reach its ``pix`` port s cycles after the same pixels
of the other lanes, every word leaves s cycles later, with a latency of 22 + s
(at ``NEWTON_ITERS`` = 1). Up to s = SKEW_LIMIT this is normal operation.

The path has an aligned mode and a drop mode. In aligned mode it emits a word
whenever all four heads are present with equal markers and none has waited
more than SKEW_LIMIT cycles. A code's wait counts from the cycle in which it
enters its FIFO. When a head has waited longer, it sets the sticky
``skew_err``, and when present heads carry different markers, it sets the
sticky ``align_err``. Either way it emits nothing and changes to drop mode. In
drop mode:

* every cycle, every present head without ``sof`` is dropped, one code per
  FIFO,
* a head with ``sof`` is kept until it has waited more than SKEW_LIMIT cycles,
  and is then dropped and sets ``skew_err``,
* when all four heads are present and carry ``sof`` with equal markers, and
  none has waited too long, the path emits that word and returns to aligned
  mode.

``align_err`` is set only in aligned mode. The path starts in drop mode after
reset, so the first word that it emits is the first of a frame in all four
lanes.

Each FIFO is a head register and a ring of 15 codes with their markers. A head
that waits more than SKEW_LIMIT cycles is dropped in either mode, so a FIFO fed
at one code per cycle never fills, and it has no overflow check.

Code ceilings
-------------

Panel protection needs a ceiling on the drive code of each color. Software
sets them in the register ``CODE_LIMIT``, and the top limits the codes of every
frame on their way from the FIFO heads to the PHY register. The register, the
rules for which frame takes a write and the resets are given in the Banjo-OAC
interface specification, sections Register map and Code ceilings.

``oac_code_limit`` holds ``CODE_LIMIT`` and the active ceilings, two registers
of 30 bits on the core reset, and the minimum. The register block decodes the
write and sends ``oac_code_limit`` a one-cycle strobe with the data, and reads
``CODE_LIMIT`` back through its read multiplexer. The store edge of a write is
therefore the edge that ends the register block's execute cycle, the same edge
at which the other top registers are written.

Each lane's ceilings are chosen by the ``sof`` marker of that lane's FIFO head:
``CODE_LIMIT`` for a head with ``sof``, else the active ceilings. The marker
comes straight from the head register, so the choice starts the cycle. The
active ceilings load from ``CODE_LIMIT`` only when the path emits a head with
``sof``, so the late emit decision reaches their 30 enables and, as before,
none of the PHY register's 120. For an emitted word this gives the
sof word the value that the active ceilings take at the same edge, and every
later word of the frame the active ceilings. A word that the PHY register
loads without emitting it can mix the two, which does not matter because the
PHY ignores it.

The minimum is three 10-bit comparisons and selections per lane, between the
FIFO heads and the PHY register, in the cycle that the table above counts as
the PHY register. It adds no cycle. The latency stays at 22 cycles, 32 at the
skew limit, and the block still takes and emits four pixels per cycle.

Release 1.3 adds the clamp flag ``STATUS.clamped`` on the same comparisons.
For each lane, ``oac_code_limit``
ORs the three code-above-ceiling results of the minimum and registers them on
every ``clk`` edge in a 4-bit register, ``lowered_word``, with no enable. The
PHY register loads at every edge at which the path emits, so in the cycle after
an emit ``phy_valid`` is 1 and ``lowered_word`` holds that word's results. The
set term ``phy_valid & |lowered_word`` therefore comes from registers, and the
flag is set one edge after the PHY register took the word, as the alignment
and skew flags are set one edge after their events. After its comparison, the
path into ``lowered_word`` passes an OR of three, as deep as the selection and
hold multiplexer of the ceiling path beside it, so it fits the same cycle. The
set term crosses the strip to the register block with a whole cycle, like the
other links between the PHY register band and the west end. The sticky flop,
its enable in ``IRQ_EN``, the third term of the interrupt OR and bit 2 of the
read multiplexer sit in ``oac_regs`` beside the two alignment flags, and the
new ``ID`` changes bit 0 of that multiplexer. The flag adds no cycle to the
PHY path.


Memories and word maps
======================

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Instance
     - Macro
     - Contents
   * - ``u_state_r``, ``u_state_g``, ``u_state_b`` (each lane)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Zone states, one 64-bit word per zone, zone index 15*zone_row +
       zone_col (0 to 254, word 255 unused)
   * - ``u_rowbuf`` (each lane)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Three row slots and the current sums
   * - ``u_rate_r``, ``u_rate_g``, ``u_rate_b`` (top)
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - Rate tables, 16 temperature bins by 16 current bins, entry 16*tb + bin

A reset clears no memory contents. The rate tables hold unknown values after
power-up until software writes them.

Word maps
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Bits
   * - State word (64)
     - [15:0] fA, [31:16] sA, [47:32] fB, [63:48] sB
   * - Efficiency word (60), in the row buffer and on the edge links
     - [9:0] A10 red, [19:10] B10 red, [29:20] A10 green, [39:30] B10 green,
       [49:40] A10 blue, [59:50] B10 blue. Bits [63:60] are 0 in the row
       buffer.
   * - Accumulator word (64)
     - [20:0] red sum, [41:21] green sum, [62:42] blue sum, [63] 0
   * - Rate entry (48)
     - [11:0] r of fA, [23:12] r of sA, [35:24] r of fB, [47:36] r of sB
   * - Bin store word (12), one per zone column
     - [3:0] red, [7:4] green, [11:8] blue
   * - Code word of one lane (30)
     - [9:0] red, [19:10] green, [29:20] blue
   * - PHY word (120)
     - lane n in bits [30n+29:30n], lane 0 in [29:0] and lane 3 in [119:90],
       each code after its ceiling

.. list-table:: Row buffer map
   :header-rows: 1
   :widths: 30 70

   * - Words
     - Contents
   * - 0 to 14, 15 to 29, 30 to 44
     - Row slots 0, 1 and 2, word = slot base + zone column
   * - 45 to 59
     - Accumulator words of zone columns 0 to 14
   * - 60 to 63
     - Spare, never used by the lane

Zone row r of a frame is in slot (b + r) mod 3, b being the frame's base (see
`Row schedule`_).

SRAM wrappers
-------------

The macros are used only through the wrappers ``oac_sram_256x64``,
``oac_sram_64x64`` and ``oac_sram_256x48``, each with the macro as instance
``u_macro``. Their ports are ``clk``, ``rst_n``, ``mem_enable``,
``write_enable``, ``read_enable``, ``address``, ``write_data``, ``write_mask``
and ``read_data``. ``rst_n`` is the synchronized core reset, and the macro's
enable is ``mem_enable`` AND ``rst_n`` (see `Resets`_).
A ``write_mask`` bit of 1 writes that bit, so software writes one 32-bit half of
a word without touching the other. A request presented from a register in
cycle k is sampled by the macro at the end of cycle k, and ``read_data`` is
valid in cycle k + 2. The wrapper registers the macro's data output in
``read_data`` beside the pins, with no logic in between, because the macros'
clock-to-output leaves little of the period (see `Timing budgets`_). The
macros' delay input is tied to 1 and their BIST ports are tied off.


Clocks, modes and resets
========================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Logic
   * - ``clk``
     - 137 MHz (7.299 ns)
     - Everything on the pixel, lane, rate and PHY paths, and the core half of
       the register bridge
   * - ``hclk``
     - 100 MHz (10 ns)
     - The AHB slave, the ``hclk`` half of the bridge and the ``irq`` register.
       Asynchronous to ``clk``.

The block has two modes. In ``func`` both clocks run at their own frequency.
In ``shift`` both run at 25 MHz, with ``scan_en`` = 1 and ``test_mode`` = 1.
There is no divided or generated clock.

Clock gates use one wrapper, ``oac_clock_gate``, around sg13g2_slgcp_1, whose
scan enable is tied to ``scan_en``. They gate each solver stage, the update
engine, the accumulators, the rate server and the register banks.
Synchronizers use ``oac_sync`` (two flops per bit, reset to 0) and reset
synchronizers ``oac_reset_sync`` (two flops). With ``test_mode`` = 1 a reset
synchronizer passes its input straight through, so scan controls the resets.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Corners
     - Setup at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the slow
       and fast corners
   * - Clock uncertainty
     - 0.2 ns for setup, 50 ps for hold
   * - Pixel ports (``pixN_``)
     - 3.3 ns input and output delay on ``clk``
   * - AHB-Lite ports, ``hresetn`` included, and ``irq``
     - 4.5 ns input and 4.0 ns output delay on ``hclk``
   * - Scan shift, every port
     - 25% of the 40 ns shift period for input and output delay
   * - PHY data pins
     - The PHY view's setup of 1.2 ns and hold of 0.25 ns, at both corners †
   * - Code ceilings, from the FIFO heads, ``CODE_LIMIT`` and the active
       ceilings to the PHY register
     - One ``clk`` cycle, with the cells of ``oac_code_limit`` beside the PHY
       register band. The slack is taken from the ECO's sign-off run.

Figures marked † rest on the PHY's written views (see `Power`_ and the
Banjo-OAC integration notes).

Several margins follow from these targets:

* A pixel input leaves 7.299 - 0.2 - 3.3 = 3.8 ns for the top's wire and the
  lane's input register, so ``pix_`` ports go straight to the lane and are
  registered there.
* The SRAMs' clock-to-output is 5.15 to 5.40 ns at the slow corner. A read
  leaves 7.299 - 0.2 - 5.40 = 1.70 ns, and 1.43 ns after the 5% derate, for the
  wire to the capture register and its setup. Read data is therefore
  registered beside the pins, and a rate table may stand far from the server
  because its data then travels in a cycle of its own.
* The PHY's clock pin has 0.5 ns of insertion. The top's clock tree balances
  the PHY register against the PHY's internal clock, the pin arrival plus
  0.5 ns, so the register-to-pin path has 7.299 - 0.2 - 1.2 = 5.9 ns for setup
  and needs at least 0.25 + 0.05 = 0.3 ns for hold at the fast corner †.
* The code ceilings put the choice of 30 ceilings by a head's ``sof`` marker,
  a 10-bit comparison and the minimum's selection in front of the PHY
  register. The same marker drives the emit decision, which now shares it with
  those selections. The cells of ``oac_code_limit`` therefore stand beside the
  PHY register band, next to the FIFO heads, so that no wire of this path
  crosses the strip. Only the write from the register block, a strobe and 30
  data bits, and the read-back of ``CODE_LIMIT`` cross it from the west end,
  each in a full cycle from register to register.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - Core (``clk``)
     - Synchronous, on the second ``clk`` edge after ``rst_n`` falls
     - Synchronous, on the second ``clk`` edge after ``rst_n`` rises
   * - ``hresetn``
     - AHB (``hclk``)
     - Asynchronous
     - On the rising ``hclk`` edge at which the bus releases it

Both resets are active low. ``rst_n`` is sampled by a two-flop
``oac_reset_sync`` without asynchronous clear, and its output drives the
asynchronous reset pins of the core flops, so both of its edges are timed
paths (recovery and removal). The top and each lane synchronize ``rst_n``
themselves, so their release can differ by one ``clk`` cycle. Nothing depends
on this, because no lane starts before software enables it. The ``hclk`` half
of the bridge sees the core reset through another synchronizer, on ``hclk``,
which also asserts and releases on the second edge. The core half never sees
``hresetn``.

``hresetn`` has no synchronizer in the block. AHB-Lite releases it on a rising
``hclk`` edge, so it goes straight to the asynchronous reset pins of the AHB
slave's flops and the ``irq`` register. It is timed as an AHB-Lite input, 4.5
ns after ``hclk`` (see
`Timing budgets`_), with recovery and removal checks at those pins, and is not
an asynchronous crossing. A transfer in the first cycle after the release is
served normally. A local synchronizer would hold the slave in reset for two
more ``hclk`` cycles while ``hreadyout``, high in reset, lets the address phase
of a transfer pass, so that transfer would end OKAY without being carried out.

In functional mode only ``hresetn`` asserts asynchronously, and no flop of
another reset takes it, or a flop that it clears, as data or enable, except
through a synchronizer. Such a reset can fall inside the setup window of a flop
that it does not clear, so that the bits of a word take their new values at
different edges, and static timing sees no path, because it does not time the
clear-to-output arcs. The slave therefore raises a request flop to launch an
access, the bridge takes that flop through a synchronizer, and the slave's
address registers have no reset. The bridge's held request follows them up to
the edge after the request is first sampled, and the request toggle changes only
if the request is still there at the next sample, so an access is launched whole
or not at all (Banjo-OAC interface specification, section Register bridge and
resets). The bus side takes the core reset as a synchronized signal, and the
core half's reply registers have no reset, so the slave never sees a reply
change while it decides. The reset-crossing check (``make
check-reset-crossings``) lists every path from a reset that asserts
asynchronously, and from the flops that it clears, to a flop of another reset,
at the register-transfer level of the patched top in functional mode, and fails
on any that does not end in a synchronizer's first flop. Its refusal test runs
it on the top without this change and must see it fail at the launch, at the bus
side's view of the core reset and at the held request.

The synchronous assertion of the core reset is a design decision. With an
asynchronous assertion, the registers that drive the SRAM pins could change in
the middle of a cycle and corrupt a state write in progress (Banjo-OAC design
review, R14). Synchronous assertion alone does not close the hazard. The
registers behind the SRAM pins are cleared through their asynchronous pins,
and static timing does not propagate a clear-to-output arc, so their outputs
can change late in the cycle after the reset takes effect without any timed
path. Each SRAM wrapper therefore ANDs the macro's ``A_MEN`` with the
synchronized core reset. That gate is an ordinary timed path from the
synchronizer, so the macro is blocked from the edge at which the reset takes
effect, whatever its other pins do afterwards, and every state word holds
either its value before its update or after it.

The project's reset-path check (``make check-reset-paths``) times every SRAM
enable pin from the core reset synchronizer, for setup and hold, and fails
where no timed path exists. On the placed levels, runs lane-place-2 (four
enables) and top-place-2 (three enables), it finds every enable with a hold
slack of 0.6 ns or more. Its refusal test (``make check-reset-paths-test``)
shows it failing on an enable that is cleared only through an asynchronous
pin.

What ``rst_n`` alone does:

* Every core register takes its reset value. Lane enables, ``update_en``, a
  pending commit, the lanes' and the top's sticky flags, ``IRQ_EN`` and the
  credit counts are cleared, and each LFSR takes its reset value.
  ``CODE_LIMIT`` and the active ceilings are core registers too.
* Pixels in the pipeline, codes in the alignment FIFOs, queued rate requests and
  responses, and edge words are lost. ``pix_ready``, ``out_valid`` and the PHY's
  ``valid`` are 0.
* SRAM contents are kept. An update pass that was running stops between two
  word writes.
* The AHB slave keeps running. It ends every access to the block with an ERROR
  response while it sees the core in reset, from the second ``hclk`` edge after
  ``rst_n`` falls, including an access in flight at that edge. The ERROR takes
  precedence over a reply in the same cycle.
  ``irq`` falls once the cleared flags have crossed to ``hclk``.
* The core reset as seen on ``hclk`` clears the bridge's request toggle and
  its count of the launch request's samples, so both halves of the bridge
  restart from the same state.

What ``hresetn`` alone does:

* The AHB slave and the ``irq`` register are reset, and an AHB transfer in
  progress is abandoned. The slave drives ``hreadyout`` = 1 while it is in
  reset.
* The bridge's request toggle and its held request keep their values, because
  ``hresetn`` clears neither. A bus reset therefore never flips the toggle or
  changes an address that the core half has yet to take.
* The core half completes any access that it has already been given, including
  a write to a lane, and discards the answer. Pixel processing, the update
  engine and the PHY path, the code ceilings included, go on undisturbed.
* After the release, IDLE and BUSY transfers and cycles with ``hsel`` = 0 get a
  zero-wait OKAY, also while the core half finishes such an access. Only the
  data phase of an accepted transfer waits (``hreadyout`` = 0) until the core
  half is idle.

Minimum lengths, with both clocks running:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles
     - ``rst_n`` is sampled, so it must span two ``clk`` edges to be seen at
       all. 16 cycles hold every core register in reset for at least 15
       cycles, allowing for the lanes' one-cycle skew, which covers the
       bridge's two-flop crossings in both directions with margin. The 4
       ``hclk`` cycles keep the ``hclk`` half's view of the core reset
       asserted for at least 3 ``hclk`` cycles, enough to clear the bridge's
       ``hclk`` half and to end an access in flight with its two-cycle ERROR
       response.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The slave's flops clear at once and take the release at the next
       ``hclk`` edge. In 4 cycles the bridge also launches or drops a request
       that the reset met, which takes it at most three edges, before the
       slave can raise the next. 4 cycles is the shortest reset that the
       testbench applies (run reset_sweep).

A reset shorter than its minimum leaves the block in an undefined state.

Scan
----

Flip-flops become mux-D scan flops after floorplanning and are stitched by
location after global placement. Each lane has four chains on ``scan_in[3:0]``
and ``scan_out[3:0]``. At the top, lane n's chains use bits 4n+3 to 4n of
``scan_in[19:0]`` and ``scan_out[19:0]``, and the top's own four chains use bits
19 to 16. Chains 16 to 18 hold the top's ``clk`` flops and chain 19 its
``hclk`` flops. Every chain stays in one clock domain. The flops of a domain are
ordered by a serpentine sweep over the placement, with each synchronizer's
first stage placed directly before its second, so no chain ends on a first
stage. SRAMs are not in the chains. In the RTL ``scan_out`` is tied low, and the
chains exist only in the placed netlist.

.. list-table:: Scan chains at placement
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Chains
     - Run
   * - Lane
     - Four chains of 1,605 to 1,606 flops
     - lane-place-1
   * - Top
     - Chains 16 to 18 of 1,280 or 1,281 flops on ``clk``, chain 19 of 108
       flops on ``hclk``
     - top-place-2

Run top-place-2 was made at commit 40b420d. Chain 19 then still held the two
flops of the bus reset synchronizer, which the RTL no longer has.

Release 1.2 adds the 60 flops of ``oac_code_limit`` to the routed top by an
ECO. They are scan flops like every other, all on ``clk``. The ECO orders them
by location into one segment and splices it into the ``clk`` chain (16 to 18)
that passes nearest to them, directly after that chain's flop nearest to the
segment's first flop, or after the second stage where that flop is the first
stage of a synchronizer. That chain grows by 60 flops and the others keep their
length. The scan shift check (``make scan-shift``) traces every chain of the
final netlist from its ``scan_out`` back to its ``scan_in`` and shifts through
all twenty, so it covers the new flops in their chain.


Special cases
=============

Frame errors
------------

A lane never stalls inside a frame. Every line is forced to 960 pixels, a short
line padded with copies of its last pixel and the excess of a long line
discarded. A missing ``sof`` makes the lane discard pixels until one comes.

An early ``sof`` aborts the frame. The ``sof`` pixel completes its handshake
and waits in the input queue. An update pass that has started runs to its end.
Passes that have not started are dropped, and so are the sums of the zone row
in progress. The lane reloads rows 0 and 1 and then takes the held pixel as
the first of the new frame. The codes of the aborted frame's pixels already
accepted still come out, and its last line ends short, without ``out_eol``.

Each case sets a sticky flag in the lane. The outcome of each case at the ports
is listed in the Banjo-OAC interface specification, section Frame errors.

The interpolator looks up the neighbors' words when it prepares a 64-pixel
segment, 30 to 60 cycles before the segment's first pixel. When a word is
missing then, which happens only after an error or when a neighbor is enabled
or reloads while this lane runs, it uses the lane's own edge
zone in its place (zone 0 for column -1, zone 14 for column 15) and sets the
sticky ``edge_miss``. Before a frame, the wait for the neighbors' words of rows
0 and 1 is bounded. A count starts when the lane's own rows 0 and 1 are loaded
and a neighbor's word is missing. After 2,048 cycles the lane goes on with its
own edge zones for the missing rows, sets ``edge_miss`` and raises
``pix_ready``. The 2,048 cycles are about twice the 1,000-cycle load time, so a
neighbor that started loading up to 1,000 cycles later still arrives in time.

Both rules are design decisions. A lane that waited without bound for a
neighbor's row could deadlock all four lanes after a frame error in one of them
(Banjo-OAC design review, R12).

The reload after an early ``sof`` empties the lane's stores of the neighbors'
edge words, so that no word stored before the abort is used. When the early
``sof`` comes after the neighbors' commit points, their rows 0 and 1 of the
next frame are dropped with the rest, and the neighbors do not send them again
before their next commit point. The lane then waits out the 2,048 cycles, goes
on with its own edge zones for rows 0 and 1 and sets ``edge_miss``.

Once a lane has used its own edge zone, its codes near the lane border differ
from those that the neighbor's word would give, and the zone sums and states
follow from those codes. Exact codes resume from the first frame that all four
lanes start in step with their edge words present, provided the states are the
same as the model's, for example after software has read them back.

Errors at the top
-----------------

The PHY path recovers from lane skew and misalignment as described in `Lane
alignment`_. The AHB slave ends every access that it cannot carry out with an
ERROR response. The cases are listed in the Banjo-OAC interface specification,
section ERROR responses.


Floorplan and clocking
======================

Outline
-------

The outlines are derived from the first synthesis and placement runs. The
first estimates that the plan started from, a lane of 18,000 cells in
880 x 1,415 um and an outline of 3,600 x 1,815 um, are superseded. They are
kept in the table below for comparison only.

Run lane-synth-1 synthesized the lane at the slow corner, with its registers
kept, at both values of ``NEWTON_ITERS``. ``NEWTON_ITERS`` = 1 gives 56,782
cells (6,167 flip-flops) and ``NEWTON_ITERS`` = 2 gives 79,352 cells (8,173
flip-flops). ``NEWTON_ITERS`` = 1 comes nearest the planned 18,000 cells and is
used. Both values keep the latency within its limit.

The first estimate of 18,000 cells was about three times too low. In run
lane-synth-1 at ``NEWTON_ITERS`` = 1, each of the three solvers takes about
10,400 cells, because it carries a 16-bit drive current and a 17-bit reciprocal
through its stages. The interpolator takes about 7,000 cells, the update engine
about 5,500 and the configuration block about 3,600. The planned size is
therefore taken from this first synthesis: 53,000 cells for the lane (52,599 at
``NEWTON_ITERS`` = 1) and 16,500 for the top's own logic (16,137). The
specification's limits hold these planned sizes, and its size limit is 1.5
times each.

The lane's core is sized from the synthesized cell area, with 20% for scan
flops, the clock tree and repair, and from its four SRAMs:

::

    SRAM area  = 3 * 784.48 * 118.78 + 784.48 * 64.36   =  330,031 um^2
    core area  = (1.2 * cell area + SRAM area) / 0.56   =  2.258 mm^2      (run lane-place-1)

The outline of the block is about 2:1, with the four lanes in a row along the
north edge and a strip for the top along the south edge, so the block's outline
fixed the lane's shape. For a lane core of w x h, with core margins of 4.8 um
at the west and east and 7.56 um at the north and south, 20.16 um channels, a
380.52 um strip and the block's own core margins, the first outline was

::

    width   = 4 * (w + 9.6) + 3 * 20.16 + 2 * 10.08                =  4w + 119.04
    height  = (h + 15.12) + 20.16 + 380.52 + 7.56 + 10.08          =  h + 433.44

A width of twice the height gives h = 2w - 373.92, and w * h = 2.258 mm^2 then
gives w = 1,160.2 um. On the site and row grid the lane core is
1,160.16 x 1,946.70 um and the lane 1,169.76 x 1,961.82 um. That first block
was 4,759.68 x 2,380.14 um, a ratio of 2.00. The lane keeps this outline.

The top's outline follows from the lane row, the channels, the north band and
the strip, and the specification's die-area goal of 11,400,000 um^2 holds it.
The 56% utilization applies to the partition, which is the lane. The top's own
cells, rate tables and PHY fill 34.4% of its area outside the lanes (run
top-route-5), which is reported without a limit.

The strip must hold the PHY (260.82 um) and its 15 um keep-out, and above them
a routing passage through which every link between the strip's west and east
halves passes: the rate and configuration links of lanes 2 and 3 to the rate
server and registers in the west (about 300 wires), the east rate table's read
data (about 60), the codes of lanes 1 and 2 to the PHY register (about 60) and
the trees of the clock, reset and scan enable. Metal3 and Metal5 carry these
horizontally, at about four tracks per micron of height once the grid's via
stacks and the router's 5% reserve are taken off, so the passage needs about
110 um beside the 45 um band of the PHY register. A 300 um strip (run
top-strip-300) overflowed global routing by about 25,000 tracks above the PHY.
A 380.52 um strip, whose passage is 124.86 um tall, left 257 tracks of overflow
(run top-route-4) and still 14 once the PHY register was held above its pins.
The strip is therefore 419.58 um tall, with a passage of 143.76 um, which
routes with no overflow (run top-route-5).

The north band holds the top's own buffers of the pixel ports, one sg13g2_buf_4
right under each pin. A lane's 40 pixel pins stand 0.96 um apart and a buffer
is 3.84 um wide, so the band has four rows (15.12 um), and one empty row
separates it from the lanes. Its height is taken from the north margin, not
from the strip, because the passage above the PHY is what limits routing. The
die area goal leaves room for it only with narrower channels. Each channel
carries only the straight edge links between neighbors, so the channels are
10.08 um and the lanes stand 6.72 um from the west and east edges:

::

    width   = 4 * 1,169.76 + 3 * 10.08 + 2 * 6.72                  =  4,722.72 um
    height  = 7.56 + 419.58 + 1,961.82 + 3.78 + 15.12 + 3.78       =  2,411.64 um
    area    = 4,722.72 * 2,411.64                                  =  11,389,500 um^2

The block is 4,722.72 x 2,411.64 um, a ratio of 1.96, within the goal of
11,400,000 um^2.

.. list-table:: Cell counts and outline
   :header-rows: 1
   :widths: 28 22 30 20

   * - Quantity
     - First estimate (superseded)
     - Measured
     - Run
   * - Lane cells at first synthesis
     - 18,000
     - 56,782 at ``NEWTON_ITERS`` = 1 (6,167 flip-flops), 79,352 at 2 (8,173
       flip-flops)
     - lane-synth-1
   * - ``NEWTON_ITERS`` chosen
     - 1
     - 1
     - lane-synth-1
   * - Lane cells without buffers and ties, against the size limit of 79,500
     -
     - 55,158
     - lane-synth-1
   * - Lane cells, synthesized and placed
     -
     - 52,603 and 57,395 (52,835 by the size count, under the limit)
     - lane-place-3
   * - Lane outline
     - 880 x 1,415 um
     - 1,169.76 x 1,961.82 um (core 1,160.16 x 1,946.70 um, 2.258 mm^2)
     - lane-place-1
   * - Lane utilization, placed
     - 56%
     - 53.1%
     - lane-place-3
   * - Top cells at synthesis
     - 10,000
     - 16,174 (3,949 flip-flops)
     - top-place-1
   * - Top outline
     - 3,600 x 1,815 um
     - 4,722.72 x 2,411.64 um (1.96:1, 11,389,500 um^2)
     - top-route-5
   * - South strip height
     - 380 um
     - 419.58 um
     - top-route-5
   * - Top's own utilization (a figure; the 56% start applies to the lane)
     - 
     - 34.6% at placement
     - top-place-3

The lane of run lane-place-3 was synthesized from the RTL at commit 7e9044e,
which gives 52,603 cells. Placed with its scan flops and repair, it holds 57,395
cells. Cells and macros fill 53.1% of the core, below the 56% that the core was
sized for. The top's 16,174 cells exceed the first estimate of 10,000 and match the
planned 16,500.

Placement results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Quantity
     - Lane (run lane-place-3)
     - Top (run top-place-3)
   * - Setup WNS at placement
     - +0.053 ns, TNS 0
     - +0.855 ns, TNS 0
   * - Setup WNS after global route
     - +0.185 ns
     - +0.702 ns
   * - Global route overflow
     - 6 tracks
     - 227 tracks, at the north-east corner of the PHY's keep-out
   * - Worst slack of the SRAM read paths
     - +1.090 ns (``u_state_r``)
     - +1.046 ns (``u_rate_g``)

Both runs were made on the RTL of commit 7e9044e, and the top was placed on
the lane views of lane-place-3. Runs lane-place-2 and top-place-2, on the RTL
of commit 40b420d, gave +0.605 ns and +0.626 ns with 1 track of overflow each.
Timing is at the slow corner with ideal clocks, 5% derates
and 0.2 ns of setup uncertainty, with the scan flops and clock gates in place.
The lane's worst path is the recovery check of the core reset at a register of
the input block, reached through a chain of repair buffers on the reset net,
which the reset's buffer tree has since removed. These are placement
figures; the sign-off timing of the routed levels is given in `Routed
results`_.

Lane floorplan
--------------

Partitions route Metal1 to Metal5, whose preferred direction is horizontal,
and an SRAM blocks Metal1 to Metal4. An SRAM left in its R0 orientation
(784 um wide) would block north-south routing across most of the lane. The lane's
SRAMs are therefore turned a quarter turn into columns 784.48 um tall on the
south side of the core. Their signal pins lie on the south edge of the macro in
R0, so R90 makes them face east and MXR90 west, with bit 0 at the south end of
the column in both. Each pin edge faces a logic strip:

.. list-table::
   :header-rows: 1
   :widths: 28 22 20 30

   * - Region, west to east
     - Width (um)
     - Orientation
     - Contents
   * - ``u_state_r``, against the west edge
     - 118.78
     - R90, pins east
     -
   * - Logic strip 1
     - about 367
     -
     - State access and update logic for red and green
   * - ``u_state_g``
     - 118.78
     - MXR90, pins west
     -
   * - ``u_state_b``
     - 118.78
     - R90, pins east
     - Back to back with ``u_state_g``, 4.8 um apart
   * - Logic strip 2
     - about 367
     -
     - State access for blue, row-buffer port, accumulators
   * - ``u_rowbuf``, against the east edge
     - 64.36
     - MXR90, pins west
     -

The SRAM columns and the gap between ``u_state_g`` and ``u_state_b`` take
425.50 um of the 1,160.16 um core width, which leaves about 367 um for each
strip. Cells keep 2.4 um from the columns. The northern part of the lane, about
1,162 um tall, holds the pixel datapath from the input registers at the north
edge through the interpolator to the three solvers.

The pixel pins lie on the north edge, within 120 um of its middle. The south
pins are grouped by strip. The rate and configuration links lie below strip 1,
and the clock, reset, ``lane_id``, code outputs, frame control and test pins
below strip 2. The edge-link pins lie on Metal3 on the west and east edges, at
a 1.26 um pitch, centred between the top of the SRAM columns and the top of the
core. Each lane's east-link pins stand at the same heights as its neighbor's
west-link pins (the ``east_out`` bit at the height of the same ``west_in`` bit,
``east_in`` at that of ``west_out``), so the links cross the channel as straight
wires.

Top floorplan
-------------

The lanes stand in a row just south of a band of rows along the north edge,
lane 0 in the west, in panel column order and all in the same orientation.
Channels between the lanes are 10.08 um wide, the lanes stand 6.72 um from the
west and east edges and 22.68 um from the north edge, within the 25 um allowed.
The top may route up to TopMetal1 and carries power on TopMetal2.

The north band has four rows over each lane's pixel pins, reaching 100 um past
them on both sides. Each pixel port's buffer is placed by a script right under
its pin, the pins taking the four rows in turn, and is fixed there. Both wires
of a pixel port run straight south, from the die edge to the buffer and on to
the lane's pin. TopMetal1 is closed over the pins, so that no via stack of the
grid stands in their way. The band's rails reach the grid through the TopMetal1
straps beside the pins and a pair of 5 um TopMetal2 straps over the band.

The south strip, 419.58 um tall, holds the PHY, centered on the south edge
and against it, with its data pins facing north and a 15 um keep-out that holds
no cells, no core grid and no signals but the PHY's own. Inside the block the
keep-out runs from the die's south edge, so it takes in the 7.56 um strip below
the PHY. Its placement blockage and its routing obstructions start at the die
edge, and every routing layer is closed in it except Metal2 above and below the
PHY, where the data and serial pins leave it. The PHY register is held to a
band 45.36 um deep right above the PHY's pins, so that each bit drops onto its
pin through the keep-out's Metal2; left free, it spread over 1 mm east of the
PHY and its bits ran back through the passage above it (run top-route-5).
The cells of ``oac_code_limit`` stand beside that band (see `Timing
budgets`_). The rate tables stand along the south edge,
``u_rate_r`` and ``u_rate_g`` west of the PHY and ``u_rate_b`` east of it,
mirrored (MX) so that their pins face north. The read registers of each table
are held to a band 30 um deep above its pin edge. The rate server sits near the
middle of the strip. The AHB slave, the bridge, the registers and the
temperature grid sit at the west end, next to the AHB pins. A slicing
arrangement of these regions is enough at the top.

The edge links across the channels, where the top has no rows, are kept free
of buffers. Lane 0's west inputs and lane 3's east inputs are tied at the top.
Each group of up to eight adjacent tied pins has its own tie cell beside it in
the 6.72 um side margin, fixed in a column of rows with its own Metal1 rails
and two TopMetal1 straps that join the TopMetal2 straps. A tie net is about
30 um long and needs no antenna diode. Tie cells in the strip, as release 1.1
had them, sent these nets up to 5.2 mm through the margins, where one broke the
antenna rule (run closure-2). A lane has a diode only at the edge inputs where
its own antenna repair places one.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Pins
     - Edge
   * - ``pixN_*``
     - North, straight above the matching pins of lane n, on Metal2
   * - AHB-Lite and ``irq``, ``clk``, ``rst_n``, test
     - West, beside the strip
   * - ``sd_p``, ``sd_n``
     - South, straight under the PHY's pins, untimed
   * - ``VDDA``
     - South, beside the PHY

Clocking
--------

``clk`` enters at the west. The top's clock tree drives the four lanes' clock
pins on their south edges, the top's own registers and the PHY's clock pin.
Each lane builds its own tree, and the top balances the lanes' clock pins with
the insertion delay from the lanes' timing views, so that the registers at both
ends of every lane link see the clock at the same time within the port-register
skew limits. The PHY register is balanced against the PHY's internal clock as
given in `Timing budgets`_. ``hclk`` stays at the west end. Every link between
partitions is registered at both ends, and every SRAM's read data is registered
beside its pins.


Clock and buffer trees
----------------------

Every tree keeps at most eight loads on a net, the PDK's fanout limit, and is
built with a skew bound of 0.15 ns, so that the registers at the ports stay
near the mean arrival that the port budgets count from. The SRAMs' clock pins
are sinks of the register tree and are balanced with the registers, which
keeps the full period for their 5.15 to 5.40 ns read paths (run lane-route-1:
0.045 to 0.071 ns ahead of the registers' mean of 1.772 ns). After the tree the constraints
are read again, so that the port budgets take the propagated mean arrival,
before timing is repaired.

At the top, the tree reaches each lane's clock pin early by the insertion that
the lane's timing view gives (about 1.6 ns at the slow corner) and the PHY's
clock pin early by its 0.5 ns, so that the lanes' port registers, the PHY's
register and the top's registers see the same edge. In run top-route-5 the
lanes' clock pins are reached at 1.18 to 1.25 ns and the PHY's at 2.21 ns,
against a register mean of 2.74 ns, after the tree with placement
parasitics.

The scan enable and each synchronized reset drive thousands of pins, and
repair would string chains of buffers on them. Each gets a tree of fanout eight
after global placement instead: the loads are grouped by recursive bisection,
each group gets a buffer at its centre, and the buffers are grouped again up to
the driver. The lane's scan enable has 6,465 loads in four levels and its reset
843 loads in three.

Each chain port at both levels, and each top port but the clocks and the PHY's
serial pins, gets a buffer of its own: in the strip at the port's pin, and for
the pixel ports in the north band under the pin.

ECO stage
---------

Each level goes through an ECO stage between detailed routing, with its fill
cells, and the final views (``flow/common/eco.tcl``). It extracts the routed
layout with the PDK's rules, scales the capacitance by corner as the sign-off
does (1.12 at the slow corner, 0.88 at the fast), and times both modes: setup
at the slow corner, hold at the slow and fast corners, and the slew,
capacitance and fanout limits. Where anything fails, it repairs with the
resizer, places the new cells incrementally with the others held, reroutes
the nets that changed, extracts and times again, for up to three rounds, and
keeps the best. Its layout then becomes the final one, and the netlist,
DEF, SPEF and GDS that the sign-off reads are written from it. Where nothing
fails, it says so in one line and the routed layout stands unchanged.

The stage writes ``eco/eco.rpt`` with the slack before and after and every
cell that it changed, and ``eco/timing.txt`` with each mode's five worst setup
paths at the slow corner and hold paths at the fast corner and the clock
latency at the registers, which the run records quote. ``make
equiv-lane-final`` and ``make equiv-top-final`` prove the final netlists equal
to the RTL. Two tests tighten the constraints of a copy of each routed level
(``make eco-lane-test``, ``make eco-top-test``) and require the stage to find
and repair setup, hold and slew misses.

Spare cells and room for ECOs
-----------------------------

Once the block has taped out, a change can only be made in metal, from cells
that the layout already holds. Both levels therefore carry spare cells, and
the top leaves free sites where functional changes land. Every cell figure in
this document and the README says whether it includes the spares.

The mix and the number follow from the changes that this block has seen and
from a fix of the usual size:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Registers
     - Gates
   * - Code ceiling (release 1.2), synthesis growth
     - 60
     - 586
   * - Clamp status flag with its enable (release 1.3)
     - 3
     - about 20
   * - Register field or datapath fix of 8 to 10 bits
     - 10
     - about 20

The code ceiling is too large for spares and stays a placed ECO. The other
two need up to 10 registers and 20 gates, at one place. A group holds 2 scan
flops with reset (``sg13g2_sdfrbpq_1``), 2 each of ``inv_1``, ``nand2_1`` and
``nor2_1``, one each of ``mux2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1``,
``a22oi_1`` and ``buf_2``, 5 ``tielo`` cells (one for each 8 tied inputs, the
fanout limit), a ``tiehi`` and an antenna diode: 21 cells, 13 of them gates.
Five groups near a change give it 10 flops and 65 gates, three times the gates
that such a fix needs, so that each gate finds a spare of its function close
by.

A stage after global placement (``flow/common/spare_cells.tcl``) places one
group at the centroid of the logic in each tile of a grid over the core that
holds at least 100 cells, more groups on a 60 um ring around the logic where
changes land, and, at the top, a row of groups along the ECO room over the PHY
register band:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Level
     - Grid
     - Extra groups
   * - Lane
     - 5 x 8 tiles
     - 3 at the register decode (``u_cfg``), 2 each at the interpolator and
       the update engine, 1 each at the accumulator and the three Newton
       stages
   * - Top
     - 12 x 4 tiles
     - 3 at the register block, 6 along the ECO room over the PHY register
       band, one every 100 um

The row along the band replaced a ring of 3 groups at the PHY register's
centroid. The code ceiling ECO places its cells over about 600 um of that band
(x from 2,100 to 2,700 um), and the clamp status change taps the ceiling's
compare nets there. From the ring, the nearest spare inverter lay about
250 um or more from such a net, and once those were passed over, a tap from a
spare 1.26 mm away on a drive-1 gate took a ceiling path from +0.1 to
-1.9 ns (run eco-clamp-1).

Detailed placement legalizes them with the other cells. Every spare input is
tied to one of its group's ``tielo`` cells and every output is left open.
Gates, tie cells, diodes and the tie nets are ``dont_touch``, so that repair
leaves them alone. The spare flops are not, because the clock tree builder
refuses a ``dont_touch`` sink. Each spare flop takes a leaf of ``clk`` in the
base, so that a change can use it without a new clock connection and no spare
is an unclocked register. Its data, scan and reset inputs are tied low, so it
is held in reset with Q at 0, times no path and leaves no unconstrained
endpoint. Spare flops stay out of the scan chains until a change uses them.
The scan shift check counts the free ones apart, and the four-state reset
check confirms that each is held in reset, since the watched outputs cannot
see them. All spares are named ``spare_gNN_*`` and are found by that name:
``make spare-report`` lists every spare with its master, place and state
(free or used).

The room for a functional change follows from the code ceiling's added cell
area, 8,543 um^2 in synthesis. Legalizing new cells between placed ones
reaches about half of the free sites near them, so the top keeps at least
twice that, 17,086 um^2, of free sites within 100 um of the register block's
cells and of the PHY register. During global placement the top holds two boxes
at half density: 600 x 130 um over the PHY register band and the rows above
it, and 300 x 180 um at the register block. The boxes are taken out before
detailed placement, which would take them as closed. ``make spare-report``
measures the free sites and fails below the minimum.


Routed results
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Quantity, sign-off run
     - Lane (run release-1.3.1)
     - Top (run release-1.3.1)
   * - Setup slack, func, slow / fast
     - +0.186 / +1.422 ns
     - +0.012 / +3.043 ns
   * - Hold slack, func, slow / fast
     - +0.183 / +0.064 ns
     - +0.358 / +0.093 ns
   * - Setup and hold slack, shift, slow / fast
     - +17.183 ns / +0.064 ns
     - +0.342 ns (``rst_n``'s 5.0 ns route to lane 3) / +0.093 ns
   * - Clock latency, skew at the port registers
     - 1.491 ns, 0.090 ns
     - 2.682 ns, 0.057 ns
   * - Placed cells with spares, utilization
     - 60,796, 54.3%
     - 23,343, own area 34.2% (a figure)
   * - Global route overflow, router violations, DRC markers, LVS
     - 1 track, 0, 0, clean
     - 543 tracks, 0, 0, clean
   * - Workload power, static IR drop
     - 60.4 mW, 0.056%
     - 288.3 mW, 0.565% (``VDDA``) †

The lane's figures are for one lane. Both levels were signed off with the PDK's
main DRC rules. The extra rules, which a release also leaves out, had not
finished after an hour on the lane (run lane-route-1).


Power
=====

The core supply is 1.2 V on ``VDD`` and ``VSS``. The static IR drop limit of 3%
per core rail is shared between the levels, because their drops add. A lane
may drop 1.5% (18 mV) from its TopMetal1 supply pins to its cells, and the top
1.5% (18 mV) from the block's supply pins to the lanes' pins and the top's
cells. Current densities stay within the technology LEF's DC limits.

Lane grid
---------

A lane has Metal1 rails, horizontal Metal5 straps over its logic and vertical
TopMetal1 straps, which are its supply pins. Turned a quarter turn, the SRAMs'
Metal4 supply bars run horizontally, parallel to Metal5, so Metal5 straps
cannot cross them. The SRAM columns therefore get no Metal5 straps. The
TopMetal1 straps cross the bars instead and reach them through Metal4 to
TopMetal1 via stacks, in a macro grid for each column. This also leaves Metal5
free for signals over the columns (Banjo-OAC design review, R9).

Each column gets three TopMetal1 straps. In a turned macro the ``VDD`` bars lie
only near the pin edge, the ``VDDARRAY`` bars only away from it, and the ``VSS``
bars across the whole column. One ``VDD`` strap runs over the ``VDD`` bars, one
over the ``VDDARRAY`` bars, and a ``VSS`` strap between them. Over the strips
and the northern part the TopMetal1 straps alternate between ``VDD`` and
``VSS`` every 25 um.

Top grid
--------

Horizontal TopMetal2 straps cross the whole outline, fed at the west and east
edges, and land on the lanes' TopMetal1 straps and on the strip's own grid. The
core grid stops 15 um from the PHY. The PHY's abstract has ``VDD``, ``VSS`` and
``VDDA`` pins on TopMetal2, joined to the grid and to the ``VDDA`` block pin by
straps of their own across the keep-out. These straps carry only the PHY's own
supplies (Banjo-OAC design review, R10).

VDDA
----

``VDDA`` is the PHY's separate 1.2 V analog supply, drawing 20 mA DC †. It runs
from its own block pin on the south edge to the PHY's pins. Its drop limit is
2% from the block pin to the PHY pin, and the top's 1.5% limit holds it to
18 mV, inside that. The 20 mA returns through ``VSS`` and counts in the top's
``VSS`` share. The written view gives no current on the PHY's ``VDD``, so none
is assumed, and every IR figure of the top rests on that †.

The limit sets the ``VDDA`` straps. With TopMetal2 at 0.0145 ohm per square and a
DC limit of 16 mA per um width (technology LEF):

::

    resistance, block pin to PHY pin  <=  18 mV / 20 mA  =  0.9 ohm   †
    squares of TopMetal2              <=  0.9 / 0.0145   =  62        †
    width for 20 mA                   >=  20 / 16        =  1.25 um   †

A strap of length L therefore needs a width of at least L/62, for example
5 um for a 300 um run.


Port budgets of the lane
========================

The lane is signed off by itself, so each of its ports gets a budget derived
from the top's, in the lane's sign-off configuration. Each registered link
between partitions gets 1.5 ns for its top-level route, and each end gets half
of the rest of the period. The lane's constraints set the external delay of a
link port to the far end's half plus the route:

::

    link ports  =  1.5 + (7.299 - 1.5) / 2  =  4.3995 ns, taken as 4.4 ns

Each end's own check also takes the 0.2 ns setup uncertainty. The pixel ports
pass the top's budget of 3.3 ns through, with 0.3 ns allowed for the top's port
buffer and the route from the north edge. The scan ports get the top's 25% of the
period and 1.75 ns for the route from the west edge to the farthest lane: lane
3's scan inputs lie about 4.4 mm from that edge, and their repeated route took
1.57 ns at the slow corner (runs top-route-7 and release-1.0), against the 1.5 ns
first allowed. In ``shift`` the same rules are taken as shares of the 40 ns
period and rounded up. Budgets count from the mean clock arrival at the
registers. The link inputs have a minimum delay of 0. The top times the pixel
and scan inputs from its reference register, whose clock may run up to 0.1 ns
ahead of a lane's registers or behind them (0.06 ns behind lane 1's at the
fast corner in run release-1.0), and adds only a buffer, or a route, to an
input with no minimum delay outside the block. Their minimum delay is therefore
-0.1 ns, which asks more of the lane's hold and gives the top that skew. Every
output has a minimum delay of -0.1 ns too, because the top's registers that
capture the lanes' outputs see the clock later than the lanes' registers. With
a minimum of 0 the top took 0.013 ns more than that at ``u_lane0/out_code[18]``
at the slow corner (run closure-4), where ``u_phy_path.capture_word[18]`` saw
the clock 0.62 ns after its launching register in lane 0.

.. list-table::
   :header-rows: 1
   :widths: 32 30 18 20

   * - Lane ports
     - Far end
     - ``func``, input and output delay
     - ``shift``, share of 40 ns
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_r``, ``pix_g``,
       ``pix_b``, ``pix_ready``
     - Top pins ``pixN_``, 3.3 ns outside, and 0.3 ns for the top's buffer and
       route
     - 3.6 ns; minimum -0.1 ns
     - 26% (10.3 ns); minimum -0.25%
   * - ``out_valid``, ``out_sof``, ``out_eol``, ``out_code``
     - Capture register near the PHY
     - 4.4 ns
     - 52% (20.75 ns)
   * - ``rate_req_*``, ``rate_rsp_*``
     - Rate server
     - 4.4 ns
     - 52%
   * - ``cfg_*``
     - Register block
     - 4.4 ns
     - 52%
   * - ``frame_commit``, ``update_en``, ``update_idle``
     - Register block
     - 4.4 ns
     - 52%
   * - ``west_*``, ``east_*``
     - Neighboring lane, across a 10.08 um channel
     - 4.4 ns
     - 52%
   * - ``lane_id``
     - Tied at the top
     - 4.4 ns
     - 52%
   * - ``scan_in``, ``scan_out``
     - Top pins, 25% of the period outside, and 1.75 ns of route
     - 3.6 ns (0.25 x 7.299 + 1.75, rounded up); minimum -0.1 ns
     - 30% (11.75 ns); minimum -0.25%

``rst_n`` gets no input budget, because each lane synchronizes it. Its path
from the top's port to a lane's first flop is shared out by maximum delays,
with the hold check cut at both levels. The top's route to the lanes' pins gets
5.0 ns in both modes, and the lane's path from its pin the period less 5.0 ns
(2.299 ns in ``func``, 35.0 ns in ``shift``), so the two shares add up to the
period. In run reset-crossings-1 the top's route to lane 3 took 1.49 ns at the
slow corner, and the lane's input buffer and its synchronizer's setup take
about 0.74 ns (run top-route-2).
``test_mode`` and ``scan_en`` are fixed by case analysis, 0 in ``func`` and 1 in
``shift``. The budget check across the levels (``make check-budgets``) compares
the time that the routed top takes at each lane pin, in flat timing of both
levels with extracted parasitics, with these budgets, by port group, mode and
corner, and the latest arrival at the lanes' ``rst_n`` pins with the top's
5.0 ns share.

How the top keeps the budgets
-----------------------------

The top is timed on the lanes' views, whose setup arcs carry only what each
lane needs inside. A link into a lane therefore shows about 2 ns of slack at
the top, and timing repair, which sizes cells for area where paths meet, left
such links slow: in run closure-1 the links from the register block to lane 3
took up to 5.39 ns of their 4.4 ns, the scan routes from the west edge up to
3.2 ns of their 1.5 ns, and ``pix_ready``, behind a hold buffer that had been
legalized 1.1 mm away, 4.63 ns of its 3.6 ns.

The top's repair behind the clock tree therefore bounds each lane pin by its
budget, as maximum delays that leave the clock latency out, for the flow alone:

* a link from the top's registers into a lane (400 pins): clock-to-output and
  route within the link budget less 0.25 ns, kept for the spread of the
  launching registers' clock arrival about the lane's mean;
* a scan input (16 pins): the route from the port within the scan budget less
  the port's quarter period, 1.775 ns;
* a scan output and ``pix_ready`` (20 pins): the route to the port within the
  budget less the port's external delay, 1.775 ns and 0.3 ns.

The scan and ``pix_ready`` bounds count from the top's reference register, but
the lane's budgets count from the lane's mean clock arrival, which may lie 0.1
ns from it (lane 3's registers saw the clock 0.1 ns before that register in run
top-route-8). Those bounds are therefore 0.1 ns tighter than the budgets.

A bound on a lane's input replaces the view's setup check there, so its value
adds back the view's setup time, read from the required time of the plain
check. The bounds pass into each later stage's constraints and hold through
global routing, with a further 0.1 ns on the scan routes and 0.05 ns on
``pix_ready`` for the estimated wires. The ECO reads them again with the
functional constraints, without those margins, since it times extracted wires:
global routing's estimate gave the long scan routes about half the capacitance
that extraction finds (run top-route-6). Sign-off and the hand-off read the
project's constraints alone. The pixel inputs need no bound. Each runs about
20 um from its buffer in the north band to the lane's pin, and the lane places
its own input buffer of each pixel port in the row under the pin. Left to the
placer, those buffers stood beside their registers about 320 um inside the
lane, and the top's buffer drove that wire too (0.06 pF of the 0.064 pF on
``pix_eol``), which left the latest pixel input 0.024 ns inside its budget in
run release-1.1. Timing repair at the top leaves a pixel input's nets alone on
both sides of its band buffer. The lane's hold buffers cover the inputs'
earliest arrival of -0.1 ns, but the flow's hold margin of 0.1 ns asked for
more, and its hold buffers, legalized outside the band, cost up to 1.6 ns of
the budget. The pixel inputs get no antenna diode at the top, since such
diodes were legalized up to 1.1 mm away (run top-route-6).

Flat timing and the top's sign-off refer the port delays to different
registers. Both take the register nearest the mean clock arrival, but flat
timing counts the lanes' registers too, which are about 26,000 of the 30,000 on
``clk``, and the tree reaches them before the top's own. In run top-hold-1 the
flat reference, a register in lane 0, saw the clock 0.078 ns before the top's
reference register at the fast corner and 0.264 ns before it at the slow
corner. Every input on ``clk`` therefore has that much less hold slack in flat
timing than at the top's sign-off. The inputs on ``hclk`` keep theirs, because
``hclk`` clocks no lane register, and ``rst_n`` has no hold check.

The ECO's functional bounds lower the min delay of the scan inputs on ``clk``
and of the pixel inputs by 0.1 ns, the fast corner's 0.078 ns rounded up. The
ECO's hold margin of 0.02 ns then leaves at least 0.04 ns in flat timing at
the fast corner. The skew is larger at the slow corner, but a delay cell added
for the fast corner is about 2.3 times as long there, and flat timing checks
both corners. The repair behind the clock tree does not take the lower min
delay, because its estimated wires gave the path from ``scan_in[18]`` 0.243 ns
of hold slack at the fast corner, where extraction gives 0.071 ns.

Lane timing views
-----------------

The top is built and signed off on the lane's Liberty views, and the hand-off
gives them to the chip team. Each corner's view is written in a session of its
own from that corner's extraction of the routed lane, made as the sign-off
makes it: the technology LEF's via resistances, the PDK's extraction rules, and
the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one for
maximum and minimum RC. The flow's own extraction, with a tenth of the via
resistance, left the views of release 1.1 up to 0.221 ns optimistic on a lane
output at the slow corner.

``make check-lane-views`` holds the views to flat timing. For each mode at the
slow and fast corners it takes the 25 worst setup and 25 worst hold paths
through a lane pin, as the top sees them on the views, times the same paths
flat on both levels' netlists and extractions under the same constraints, and
fails where a view's slack exceeds the flat slack by more than 0.02 ns. That
tolerance covers the view's own approximations. The view interpolates its
tables in the slew at its pins and in the load on its outputs. Between the
PDK's slew points up to 0.33 ns a check table's slope changes by less than 0.15
ns per ns over one step of 0.16 ns or less, so a straight line misses the curve
by about 3 ps on each axis, and 10 ps is allowed for both slews of a check and
the load of an output. The view also gives each pin the lane's part of its net
as one capacitance, which the top's driver sees in full, while flat timing sees
part of it behind the lane's wire resistance. That only slows the driver, which
flatters a hold check, and another 10 ps is allowed for it. The 5% derates add
nothing, because the top applies them to each arc of a view written under the
same derates, and the common clock path ends at or before the lane's clock pin
in both timings.

The check took the five worst paths of each kind until run eco-spares-2. On
the code ceiling's top those five held none on which the views written on the
flow's own parasitics are optimistic, so its refusal test passed them there.
With 25 paths it refuses them at both tops (optimism up to 0.242 ns on the
lanes' scan outputs in shift at the slow corner and 0.050 ns on ``pix_valid``
in hold at the fast corner), and the views of the sign-off's extraction stay
within 0.004 ns; these figures are from the sign-off results of runs spares-2
and eco-spares-2.


Functional ECO of the code ceilings
===================================

Release 1.2 added the code ceilings (Banjo-OAC interface specification, section
Code ceilings) to the routed top as a functional ECO. The lanes, the SRAMs, the
PHY, every port and pin and the outline stayed as they were. From release 1.3
the top is built from the patched RTL, and this stage is outside the build:
its scripts stay in the tree and run at commit 4c1e951. This section describes
the stage as it ran there.

Start and change
----------------

The ECO starts from the routed top of the corrected base, signed off in run
closure-5. ``make final-top`` rebuilds that database unchanged, and the ECO's
stage (``make final-code-limit``) copies its final DEF as the start of the
sign-off's frozen checks.

The RTL of release 1.1 stays as it is. The change is a patch to it, which the
build applies to a copy (``make eco-copy``) and refuses if any hunk does not
apply exactly:

* a new module ``oac_code_limit`` (instance ``u_code_limit``) holds
  ``CODE_LIMIT``, the active ceilings and the minimum of each of the 12 codes and
  its ceiling, between the heads of the alignment FIFOs and the PHY register;
* ``oac_regs`` decodes 0x0010, reads ``CODE_LIMIT`` back and gives the new
  ``ID``;
* ``oac_phy_path`` passes the heads' codes and ``sof`` markers through
  ``u_code_limit`` and tells it when the PHY register takes a sof word;
* ``banjo_oac`` joins them.

No other logic changes. Synthesis of the patched RTL, run as the base top's,
gives 16,791 cells, 646 more than the base's 16,145, of which 60 are the new
registers.

Cell changes from the two syntheses
-----------------------------------

The cell changes come from a script, never from a hand edit. The script reads
the base synthesis, the patched synthesis and the routed layout, and compares
the fan-in cone of every endpoint (a register's data input, a clock gate's or a
macro's input, an output port) between the two syntheses, with registers matched
by name. Buffers, inverter pairs, drive strengths and swaps of like pins are no
difference. Where a cone differs only in its structure, random simulation pairs
its nets with the layout's and an SMT solver proves each pair equal, and the
endpoint keeps its layout cone. The other endpoints are changed: their cones
are copied from the patched synthesis into the layout, down to registers, ports
and layout nets proved equal, and the layout stage then removes every old cell
that no longer drives anything.

.. list-table:: Cell changes of the ECO (run release-1.2)
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Count
   * - Endpoints that differ in structure
     - 3,241
   * - Of these, proved equal in the layout
     - 3,089
   * - Changed endpoints: the 120 PHY register bits, 30 bits of the register
       block's read data and its two decode flops
     - 152
   * - New cells from the copied cones, 60 of them registers
     - 1,295
   * - Layout nets reused by the copies
     - 235
   * - Old cells removed, driving nothing once the copies took their loads
     - 713

Placement
---------

Every start cell is locked while the new cells are placed, so no start cell
moves. A new cell that feeds a PHY register starts at the centroid of the cells
at both ends of its paths through the new logic, the PHY register bits that it
feeds and the start cells that drive it; so the ceilings and the minimum start
at the PHY register band (fault R22 of the Banjo-OAC design review), and only
the ``CODE_LIMIT`` write data and read-back, which have a whole cycle, cross to
the register block. Every other new cell starts at the mean of the cells that it
joins. The rows at the PHY register are full, so the placer spreads the new
cells alone from those places into free sites, at a target density of 0.45
with its routability pass, and detailed placement legalizes them. In run
release-1.2, 830 of the 1,295 new cells started at the PHY register, and the
new cells ended 257 um from their first places on average and 1,243 um at most.

Clock and scan
--------------

The new registers are scan flops, so full scan holds. Each joins a leaf net of
its clock that passes within reach and has room under the fanout limit of 8, or
else a new leaf buffer on the parent net of the nearest leaf; it never hangs
on a clock gate or a macro's clock net, whose latency would move. Each goes
into a chain of its clock after the nearest scan flop of that chain. A
synchronizer's first stage keeps its second stage as its only successor, so
no new flop goes between the two stages. The stage writes the new chain order,
which the scan shift check follows. In run release-1.2, the 60 registers
joined existing leaves and four new leaf buffers, and chains 17 and 18 took 9
and 51 of them (1,290 and 1,331 flops); every one of 4,007 scan flops is on a
chain.

Routing, repair and extraction
------------------------------

Every start cell is held, and so is every net that the ECO left alone, except
the scan nets within the top's chains, where new chain members and clock
loads change the shift paths' hold. The chains between the scan ports and the
lanes stay held: freed, their routes to the lanes got a ``buf_1`` from the
repair after routing, which left ``u_lane1/scan_in[2]`` 0.756 ns over its
budget (partial run of this section's held wiring). The new logic is first repaired on placement parasitics at the slow
corner with 0.3 ns of setup margin, for the wires that routing adds. The nets
whose pins changed or moved are then routed incrementally (incremental global
routing, their old wires removed, detailed routing). While they are routed,
the wiring of every other net is held as fixed metal, except the nets that come
within 5 um of a pin of a changed net, which may give way; the router frees a
held net where it finds no way into a pin or a violation on it, and the wiring
is ordinary again afterwards. Without that hold the router re-laid 4,812 nets
in run eco-spares-2, among them the 1.4 mm route of the scan port chain to
``u_lane1/scan_in[2]``, which went from Metal5 to 253 um of Metal3 beside the
new wires and left that lane input's budget 0.039 ns short, and a lane input
net that came out with an antenna ratio of 594 against 200.

The router's antenna check reads the lane's abstract, which gives an input's
gate area on one layer only (Metal4 for most), so it passed that net. The
ECO's routing steps therefore give each lane input its gate area on every
layer, and each lane output its diffusion area on every layer, in the
session's copy of the lane master. The nets that break the rule so counted
already at the start (``net5286`` at ``u_lane3/rate_req_credit``, ratio 301 on
Metal3, which sign-off passed in the base) are held as they are and counted
only if their wiring changes and their highest cumulative ratio grows by more
than 5%. Repair after routing aims at 0.15 ns of setup slack, so that a later
metal-only change, which adds taps and wire on the ceiling paths without a new
cell, finds room there. That repair, on
extracted parasitics, holds both sign-off modes (``func`` and ``shift``) at the
slow and fast corners for setup, hold, slew, capacitance and fanout, and each
round is routed and extracted again. The stage writes the database, DEF,
netlist, parasitics and GDS, a layout picture, and a report of every change.

The flow-only bounds that hold the lanes' budgets at the top (section How the
top keeps the budgets) are timed and reported apart, as mode ``bounds``, and
are not repaired: with the start cells held, a bound on an unchanged path has
no remedy in the ECO. The budget check across the levels judges the lanes'
budgets on the result. The bounds' scan routes count from the top's reference
register and read stricter than that check (-0.634 ns against -0.039 ns on the
same pin in run eco-spares-2). Repaired with the chains' inverters freed, they
had the repair widen those inverters up to ``inv_16`` and move three start
cells, two of them spares, so they stay in the summary, and the held wiring
keeps the chains' routes as the base had them.

Timing of the ceiling path
--------------------------

The ceiling adds no cycle, so its logic must fit the cycle into the PHY
register. The path starts at an alignment FIFO's head register, passes the
choice between ``CODE_LIMIT`` and the active ceilings by the head's ``sof``
marker, a ten-bit comparison and a selection, and the PHY path's own emit
choice, and ends at the PHY register. Its budget is the ``func`` period less
the setup uncertainty, 7.299 - 0.2 = 7.099 ns, at the slow corner, and the
sign-off times it with every other path of the top. In run release-1.2 it is
the top's worst ``func`` setup path, from FIFO 0's ``head_word[31]`` to
``phy_data[12]``, with +0.418 ns of slack.

Sign-off and goals
------------------

The ECO has its own sign-off configuration, ``banjo_oac-code_limit``, which
includes the top's locked limits. Its frozen checks start from the corrected
base's routed top, and keep the ports, the pins, their order, the outline and
the placement. The placement's exceptions are the start cells that the ECO
removes or moves: the stage writes them from the start and final layouts and
fails unless they equal the committed list that the configuration includes,
which has one group, the 713 removed cells, and no moved cell.

The configuration's goals bound the ECO's size from the patched synthesis,
which has 646 cells more than the base:

* cells added: the cones of the changed endpoints are copied whole, with the
  unchanged logic that they repeat, taken as large as the growth, so 2 x 646 =
  1,292 copied cells; repair and clock leaf buffers are allowed half that again,
  so at most 3 x 646 = 1,938 cells;
* cells moved: 0, since every start cell is locked;
* nets rerouted: the cells removed are no more than the copies, 1,292; a cell
  joins about 3.6 nets in the patched synthesis, so at most
  (1,938 + 1,292) x 3.6 = 11,600 nets.

The equivalence check proves the ECO's routed netlist equal to the patched RTL,
with the lanes as black boxes, the macros compared at their pins and
``scan_out``, which only the layout's chains drive, left out (``make
equiv-code-limit`` at commit 4c1e951). The hand-off views of release 1.2 were
written from the ECO's database.


Metal-only ECO of the clamp status
==================================

This stage adds ``STATUS.clamped`` (Banjo-OAC interface specification,
section Clamp status) to the routed top of the code ceiling ECO without a new,
removed, moved or resized cell, fill included. The logic is built from the
spare cells of the base (section Spare cells and room for ECOs) by rewiring,
and only metal and via masks change. From release 1.3 the layout is built
from the patched RTL and no longer needs the stage, whose scripts stay in the
tree and run at commit 4c1e951 (run eco-clamp-2). The stage shows how a later
metal-only change is made with the spares.

Cells from the spares
---------------------

Both the code ceiling RTL and the twice-patched RTL are synthesized with every
cell barred but the spare gates, the tie cells and ``sg13g2_dfrbpq_1``, whose
scan twin is the spare flop (``make synth-clamp-status``). The cone comparison
of section Cell changes from the two syntheses then finds only the real change,
and resolves it against the code ceiling ECO's layout. Two options, used only
here, keep the change small: a layout net of the opposite value is reused
through a new inverter, and an endpoint whose new function differs from the
old one only under a condition keeps its old net behind a new multiplexer.

``scripts/spare_map.py`` maps every new gate onto a free spare of its master,
the most constrained first, each at the least summed distance to the cells that
it joins, and every new register onto a free spare flop, whose clock input
already sits on a leaf of ``clk``. A new net that reaches more than 400 um from
its driver gets a free ``buf_2`` spare beside the driver, since a drive-1 gate
allows 0.3 pF, about 1.2 mm of wire. Each new flop joins the nearest chain of
``clk`` between two neighbouring flops, by its scan data and enable inputs. A
constant 1 takes the group's tie-high cell. The map fails if any master runs
out of free spares, and it reports every spare used with its distance to its
connections.

Masks and routing
-----------------

A new connection to a cell pin needs a Via1 cut, whose pad lies on Metal1, so
Metal1, Via1, Metal2, Via2 and Metal3 change at least. The PHY register band,
where the lowered-code registers and most of the new gates sit, is filled by
the code ceiling ECO's wiring. Routed on Metal2 to Metal4 alone, the change
left 58 to 460 violations there in ten mappings each, with three ways of
holding the old wiring (run eco-clamp-1). Via4 and Metal5 may change as well,
so that the router can leave the band's lower layers. TopVia1, TopMetal1,
TopVia2 and TopMetal2, which carry the supply grid's straps, are held, and the
configuration's ``[frozen] layers`` lists them. The Metal5 straps over the
rate-table memories are supply wiring and are held as it is, with every other
net that the change leaves alone.

The change is routed in the patched layout itself (``CLAMP_STATUS_ROUTE =
direct``). The wiring of every other net is held as fixed metal, except the
nets that come within 2 um of a pin of a changed net and have no wiring on the
held layers: those may give way, on Metal2 to Metal5. A changed net that lost
a pin is routed anew on Metal2 to Metal5, which also clears the spares' pins of
the tie wiring that ran over them, and one that only gained pins keeps its
wiring and is extended. A changed net with wiring on the held layers keeps it:
the pieces that led to a lost pin go, the rest is written back after the
incremental global route (which takes the wires off every net whose pins
changed) with its pieces on the held layers as fixed wire. The router frees a
held net round a pin that it finds no way into, and on the nets of a
violation. The stage then refuses the result if any net's wiring on TopVia1,
TopMetal1, TopVia2 or TopMetal2 changed, and names the unchanged nets among
them for the next attempt to hold; spares among violations left are passed
over, and gates that break the antenna rule get spare diodes, at the next
mapping.

Run eco-clamp-1 held every other net as special wiring
in a scratch session from the DEF, routed the changed nets there and spliced
their wiring back (``CLAMP_STATUS_ROUTE = held``, still in the stage). On the
base with the spare row no mapping routed clean that way in 32 attempts (3 to
602 violations, or spares shut in by held wiring). Routed directly with every
other net free, the change closed, but the router moved 1,368 unchanged nets,
some onto TopMetal1, and with every other net fixed a spare's output had no way
in; with the 2 um margin it closed within three attempts (run eco-clamp-2).

Goals
-----

The configuration ``banjo_oac-clamp_status`` holds ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. A spare gate
joins at most 4 nets and a spare flop 5 (data, scan data, scan enable, reset
and output). The change needs 6 registers and, in the synthesis on the spare
masters, fewer than 30 gates and buffers, so at most 6 x 5 + 30 x 4 = 150
nets, and the nets of the moved layout pins and the chain splices come on top:
at most 200 changed nets, with at most 6 x 5 + 30 x 4 + 10 = 160 changed pins.
The router may also move the nets that come within 2 um of a changed pin.
Such a square of 4.5 um a side around a pin of 0.5 um holds, on Metal2 to
Metal5 at their pitches of 0.42 to 0.48 um, about 10 tracks a layer, or 40
nets at most, and a pin on a crowded row of the PHY band shares many of them
with its neighbours: 1,810 such nets were counted for 142 pins on the code
ceiling ECO's top (12.7 a pin). At 13 a pin, the 160 pins give 2,080 nets that
may move, so ``nets_rerouted`` is bounded at 200 + 2,080, rounded to 2,300.
The bound was 200 while the scratch session held every other net (run
eco-clamp-1).
