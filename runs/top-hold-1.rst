=================================================================
top-hold-1: flat hold of the scan inputs at the base top closed
=================================================================

The base top of run spares-1 (commit def589f) was built again from placement
in a working tree of commit 74888fe, with four threads, the lanes of run
spares-1 unchanged, and one change: the ECO's functional bounds lower the min
delay of the inputs on ``clk`` (specification, section How the top keeps the
budgets). The top was extracted again and passed a partial sign-off (slack,
electrical, routing, antenna, placement), and flat timing and its test passed.

Cause
=====

Flat timing missed hold on one path in both modes, from ``scan_in[18]``
through its port buffer to the scan input of ``u_reg_bridge.reply_rdata[10]``,
the first flop of a top chain. The constraints count the port delays from the
register nearest the mean clock arrival. Flat timing counts every register, so
that register lies in a lane, while the top's sign-off, with the lanes as
views, takes one of its own. The path is the same in both reports, and only
the reference moves::

    flat, fast       1.140  u_lane0/u_cfg.staging_eta_a[8]$_DFFE_PP1P_/CLK     slack -0.007
    sign-off, fast   1.218  u_rate_server.stage1_request[0]$_DFFE_PP_/CLK      slack +0.071

At the slow corner the flat reference saw the clock at 2.478 ns, 0.264 ns
before the top's, and the path missed by 0.001 ns. The flow never saw the
path as close. Behind the clock tree its estimated wires gave it +0.243 ns at
the fast corner against the flow's hold margin of 0.1 ns, and the ECO, on
extracted wires, timed it at +0.071 ns against its own 0.02 ns.

Every input on ``clk`` loses about as much in flat timing, 0.076 to 0.079 ns
at the fast corner and 0.261 to 0.264 ns at the slow one, on 175 inputs. The
worst flat hold of each group of inputs before the change:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Inputs
     - Fast (ns)
     - Slow (ns)
   * - ``scan_in[18]``, to a top chain
     - -0.007
     - -0.001
   * - ``scan_in[16]``, to a top chain
     - +0.001
     - +0.053
   * - ``scan_in[17]``, to a top chain
     - +0.422
     - +1.311
   * - ``scan_in[0]`` to ``scan_in[15]``, to the lanes
     - +0.299
     - +0.954
   * - Pixel inputs (156)
     - +0.113
     - +0.492
   * - Inputs on ``hclk``, ``scan_in[19]`` included (no change)
     - +0.111
     - +0.364
   * - ``rst_n``
     - no hold check
     - no hold check

Fix
===

``flow/banjo_oac/eco_func.sdc`` lowers the min delay of the scan inputs on
``clk`` and of the pixel inputs by 0.1 ns for the ECO alone. The ECO found the
two scan paths at -0.029 and -0.021 ns in its bounds mode and repaired them
with a ``sg13g2_dlygate4sd1_1`` each. Its hold repair, as it does by default,
also padded 26 ends that met its margin narrowly with ``sg13g2_buf_1``, which
raised the top's worst hold at the fast corner from +0.057 to +0.069 ns. The
layout was otherwise that of run spares-1. Every component of its final DEF
stands where it stood, and the ECO's first timing equals the earlier one in
every scene but the changed bounds. The constraints that sign-off reads are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - spares-1
     - top-hold-1
   * - Flat hold, func slow / fast (ns)
     - -0.001 / -0.007
     - +0.161 / +0.062
   * - Flat hold, shift slow / fast (ns)
     - -0.001 / -0.007
     - +0.161 / +0.062
   * - Flat setup, func slow / fast (ns)
     - +0.567 / +3.134
     - +0.567 / +3.134
   * - Flat setup, shift slow / fast (ns)
     - +26.185 / +28.215
     - +26.203 / +28.226
   * - Flat hold of ``scan_in[18]``, fast / slow (ns)
     - -0.007 / -0.001
     - +0.095 / +0.236
   * - Flat hold of ``scan_in[16]``, fast / slow (ns)
     - +0.001 / +0.053
     - +0.089 / +0.273
   * - Top setup, func slow / typ / fast (ns)
     - +1.053 / +2.625 / +3.049
     - +1.053 / +2.625 / +3.049
   * - Top setup, shift slow / typ / fast (ns)
     - +26.589 / +27.754 / +28.387
     - +26.589 / +27.754 / +28.387
   * - Top hold, func slow / typ / fast (ns)
     - +0.163 / +0.112 / +0.057
     - +0.200 / +0.122 / +0.069
   * - Top hold, shift slow / typ / fast (ns)
     - +0.163 / +0.112 / +0.057
     - +0.200 / +0.122 / +0.069
   * - Cells placed at the top
     - 21,884
     - 21,912
   * - Cell area at the top (um2)
     - 408,378
     - 408,596
   * - Cells added and resized by the ECO, nets rerouted
     - 0 and 1, 2
     - 28 and 1, 584

Flat figures come from ``make flat-timing`` and the top's from sign-off. The
worst flat hold is now inside the lanes, from
``u_lane1/u_cfg.u_arbiter.write_data[20]`` to the row buffer SRAM (+0.062 ns),
as in run spares-1. The budget check across the levels passed in all 6
tables.

Not run
=======

* A whole sign-off of the top, and the own checks other than flat timing, its
  test and the budget check. DRC, LVS, equivalence and IR were not run on this
  layout.
* The code ceiling ECO and the clamp status ECO on this base. The base now has
  28 more cells, so both will rebuild, and the code ceiling's list of start
  cells may change.
* The 26 buffers that pad ends already within the margin could be left out
  with the router's ``-hold_missed_only``. That option would go into the ECO
  script that the lane shares, so it was not tried.
