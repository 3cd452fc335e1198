====
Runs
====

Each run that decided something has a record in this folder. Timing is at the
slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty, from
the SDC in ``constraints/``. Before the clock tree the clocks are ideal, so
hold is not judged and is left out of the table. Routed runs give the
sign-off command's setup slack at the slow corner and hold slack at the fast
corner, with extracted parasitics. Areas are cell areas without macros unless
the column says otherwise. ``signoff.csv`` holds the figures of the last whole
sign-off run of each level, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 10 8 10 10 10 20

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `lane-synth-1 <lane-synth-1.rst>`_
     - before 403d77c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56,782 cells, 1.107 mm2 with SRAMs
   * - `top-strip-300 <top-strip-300.rst>`_
     - before 940e306
     - global route (failed)
     - not read
     - not read
     - n/a
     - about 25,000
     - n/a
     - not kept
   * - `lane-place-1 <lane-place-1.rst>`_
     - before 403d77c
     - detailed placement
     - +0.517 (first), +0.662 (last)
     - 0
     - not judged
     - 0
     - n/a
     - 868,325 um2, core 2.258 mm2
   * - `top-place-1 <top-place-1.rst>`_
     - before 940e306
     - detailed placement
     - +0.718
     - 0
     - not judged
     - 1
     - n/a
     - die 11.33 mm2
   * - `lane-place-2 <lane-place-2.rst>`_
     - 40b420d
     - detailed placement
     - +0.605
     - 0
     - not judged
     - 1
     - n/a
     - 868,296 um2, core 2.258 mm2
   * - `top-place-2 <top-place-2.rst>`_
     - 40b420d
     - detailed placement
     - +0.626
     - 0
     - not judged
     - 1
     - n/a
     - 381,412 um2, die 11.33 mm2

   * - `lane-place-3 <lane-place-3.rst>`_
     - 7e9044e
     - detailed placement
     - +0.053
     - 0
     - not judged
     - 6
     - n/a
     - 868,561 um2, core 2.258 mm2
   * - `top-place-3 <top-place-3.rst>`_
     - 7e9044e
     - detailed placement
     - +0.855
     - 0
     - not judged
     - 227
     - n/a
     - 381,329 um2, die 11.33 mm2
   * - `bench-1 <bench-1.rst>`_
     - 4766752
     - testbench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `bench-2 <bench-2.rst>`_
     - 7e9044e RTL
     - testbench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `lane-route-1 <lane-route-1.rst>`_
     - 7e9044e RTL, flow of cbc981f
     - GDS, sign-off stopped in DRC
     - +0.693 (tree)
     - 0
     - +0.084 (tree)
     - 14 global, 0 detailed
     - 0 (main decks)
     - GDS
   * - `lane-route-2 <lane-route-2.rst>`_
     - 7e9044e RTL, flow of 3f74a5c
     - GDS, whole sign-off: OPEN (mutants)
     - +0.371
     - 0
     - +0.065
     - 0 detailed, global not recorded
     - 0
     - 918,041 um2, 60,404 cells
   * - `top-route-1 <top-route-1.rst>`_
     - 7e9044e RTL, flows up to 3f74a5c
     - GDS, sign-off checks
     - +0.868 (tree)
     - 0
     - +0.049 (tree)
     - 0 detailed
     - not run
     - n/a
   * - `top-route-2 <top-route-2.rst>`_
     - 7e9044e RTL, flow of 6c62ab5
     - GDS, whole sign-off: FAIL (antenna)
     - +0.051
     - 0
     - +0.058
     - 0
     - 0
     - 406,469 um2, 21,411 cells
   * - `top-route-3 <top-route-3.rst>`_
     - 7e9044e RTL, flow of 14cfcdd
     - GDS, sign-off stopped in DRC
     - see record
     - 0
     - see record
     - 0
     - not run
     - n/a
   * - `top-route-4 <top-route-4.rst>`_
     - 7e9044e RTL, flow of 14f7d36
     - GDS, whole sign-off: OPEN (pixel port buffers, levels)
     - +0.402
     - 0
     - +0.065
     - 257 global, 0 detailed
     - 0
     - 399,972 um2, 21,296 cells
   * - `release-1 <release-1.rst>`_
     - 23e1945
     - clean checkout to GDS, both sign-offs, own checks
     - +0.371 lane, +0.402 top
     - 0
     - +0.065
     - as lane-route-2, top-route-4
     - 0
     - as lane-route-2, top-route-4
   * - `lane-route-3 <lane-route-3.rst>`_
     - 7e9044e RTL, layout of lane-route-2, bench of 11915c7
     - whole sign-off: PASS
     - +0.371
     - 0
     - +0.065
     - as lane-route-2
     - 0
     - 918,041 um2, 60,404 cells
   * - `top-route-5 <top-route-5.rst>`_
     - 7e9044e RTL, flow of 0886a5e
     - GDS through the ECO stage, whole sign-off: FAIL (placement check stopped on the band region; stale pending rows)
     - +0.565
     - 0
     - +0.075
     - 0 global, 0 detailed
     - 0
     - 414,609 um2, 22,021 cells
   * - `closure-1 <closure-1.rst>`_
     - 2d135ae
     - clean checkout to GDS through the ECO stage, both sign-offs PASS, own checks but the budget check pass
     - +0.371 lane, +0.565 top
     - 0
     - +0.065 lane, +0.075 top
     - 0 global, 0 detailed at the top, lane as lane-route-2
     - 0
     - as lane-route-3, top-route-5
   * - `top-route-6 <top-route-6.rst>`_
     - 7e9044e RTL, flow before 737b774 (bounds without the ECO)
     - GDS through the ECO stage; sign-off stopped at LVS (lane GDS replaced during the run)
     - +0.259 (ECO)
     - 0
     - +0.018 (ECO)
     - 0 global, 0 detailed
     - not judged
     - not kept
   * - `top-route-7 <top-route-7.rst>`_
     - flow before 737b774 (pixel diodes left out, bounds in the ECO)
     - ECO (failed, 3 bounds missed)
     - -0.044 (bounds)
     - -0.069
     - +0.025 (ECO)
     - 0 global
     - n/a
     - not kept
   * - `top-route-8 <top-route-8.rst>`_
     - 737b774
     - GDS through the ECO stage; budget check 3 of 36 groups fail
     - as release-1.0
     - 0
     - as release-1.0
     - 0 global, 0 detailed
     - as release-1.0
     - as release-1.0
   * - `release-1.0 <release-1.0.rst>`_
     - 72119db, release run at d14abf5
     - clean checkout to GDS through the ECO stage, both sign-offs and release runs PASS, own checks but the budget check pass
     - +0.371 lane, +0.817 top
     - 0
     - +0.065 lane, +0.025 top
     - 0 global, 0 detailed at the top
     - 0
     - lane 918,041 um2, 60,404 cells; top 411,981 um2, 21,801 cells
   * - `closure-2 <closure-2.rst>`_
     - 7243b83
     - clean checkout to GDS through the ECO stage; lane PASS, top FAIL on
       one antenna and two slews at lane 3's tied edge inputs
     - +0.727 lane, +0.639 top
     - 0
     - +0.063 lane, +0.086 top
     - 0 global, 0 detailed at the top
     - 0
     - lane 918,930 um2, 60,063 cells; top 410,361 um2, 21,868 cells
   * - `release-1.1 <release-1.1.rst>`_
     - c75e638 (closure-3), release run at 077ad63
     - clean checkout to GDS through the ECO stage, both sign-offs and release
       runs PASS, every own check passes
     - +0.712 lane, +0.907 top
     - 0
     - +0.059 lane, +0.043 top
     - 0 global, 0 detailed at the top
     - 0
     - lane 919,469 um2, 60,162 cells; top 411,938 um2, 22,048 cells
   * - `closure-4 <closure-4.rst>`_
     - f15dedf
     - clean checkout to GDS through the ECO stage with the corrections to
       release 1.1; both sign-offs PASS, the budget check FAIL (lane outputs'
       minimum, -0.013 ns)
     - +0.526 top (lane not kept)
     - 0
     - +0.064 top
     - not kept
     - 0
     - not kept
   * - `closure-5 <closure-5.rst>`_
     - 4f5b599
     - clean checkout to GDS through the ECO stage, the corrected base of
       release 1.2; both sign-offs PASS, every own check passes but the budget
       test's precondition (fixed, passed when run again)
     - +0.617 lane, +0.422 top
     - 0
     - +0.050 lane, +0.056 top
     - 0 global, 0 detailed at the top
     - 0
     - lane 918,297 um2, 60,135 cells; top 404,052 um2, 21,451 cells
   * - `release-1.2 <release-1.2.rst>`_
     - b40bd6d, release run at e153bb7
     - clean checkout to GDS, the code ceiling ECO on the routed top; lane and
       ECO configuration sign-offs and release runs PASS, every own check
       passes
     - +0.617 lane, +0.418 top
     - 0
     - +0.050 lane, +0.063 top
     - 0 violations after the ECO's incremental routing
     - 0
     - lane 918,297 um2, 60,135 cells; top 417,361 um2, 22,455 cells
   * - `spares-1 <spares-1.rst>`_
     - def589f
     - clean checkout to GDS of the base levels with spare cells (1,071 in
       the lane, 336 in the top) and ECO room; both sign-offs PASS; flat
       timing failed (spare outputs counted as unannotated, since fixed, and
       one scan input hold path at -0.007 ns, fast)
     - +0.568 lane, +1.053 top
     - 0
     - +0.028 lane, +0.057 top
     - 0 global, 0 detailed at the top
     - 0
     - lane 934,164 um2, 61,153 cells with spares; top 408,378 um2, 21,884
       cells with spares
   * - `eco-spares-1 <eco-spares-1.rst>`_
     - 017fd95 to f1b954f, working build
     - both ECOs on the base of spares-1: the code ceiling ECO closes on its
       third attempt and passes a partial sign-off (frozen, equiv, slack,
       electrical, routing, antenna, placement); the clamp status ECO maps 42
       spares and rewires 110 nets but stops in routing
     - +0.106 top
     - 0
     - +0.054 top
     - 0 violations after the code ceiling's ECO routing
     - n/a
     - top 419,990 um2, 22,770 cells with spares
   * - `top-hold-1 <top-hold-1.rst>`_
     - 74888fe, working tree
     - the base top of spares-1 from placement again, its ECO holding the
       inputs on ``clk`` to the flat reference; partial sign-off (slack,
       electrical, routing, antenna, placement) passes; flat timing passes
       (+0.062 ns hold, fast)
     - +1.053 top
     - 0
     - +0.069 top
     - 0 violations after the ECO's incremental routing
     - n/a
     - top 408,596 um2, 21,912 cells with spares
   * - `eco-clamp-1 <eco-clamp-1.rst>`_
     - 74888fe to 7cbbadd, working build
     - the clamp status ECO in three series of mappings: on Metal2 to Metal4
       58 violations at best; with Via4 and Metal5 routed clean but failed
       sign-off (setup -1.948 ns from a tap 1.26 mm away, detoured nets,
       unpaired registers); on the base with the spare row no clean route in
       32 mappings
     - -1.948 top (series 2)
     - not read
     - not read
     - 0 violations in series 2, none clean in series 3
     - 1 (minimum area, series 2)
     - no cell added, removed, moved or resized
   * - `spares-2 <spares-2.rst>`_
     - 7cbbadd, clean checkout
     - base levels with the top's spare row along the PHY band (1,071 spares
       in the lane, 399 in the top) and the flat hold fix; both sign-offs
       PASS and every own check passed
     - +0.568 lane, +0.715 top
     - 0
     - +0.028 lane, +0.085 top
     - 0 global, 0 detailed at the top
     - 0
     - lane 934,164 um2, 61,153 cells with spares; top 405,598 um2, 21,547
       cells with spares
   * - `eco-spares-2 <eco-spares-2.rst>`_
     - 7cbbadd, clean checkout; 19a6c08 for the clock fix
     - the code ceiling ECO on the base of spares-2: failed sign-off on clock
       slew (8 pins, 164 ps); after the clock join fix, failed on one antenna
       net, with the lanes' scan input budget missed by 0.039 ns
     - +0.057 top, then +0.009
     - 0
     - +0.070 top, then +0.072
     - 0 violations after the ECO's routing
     - 0
     - top 416,858 um2 with spares; 1,548 cells added, 727 removed
   * - `eco-spares-3 <eco-spares-3.rst>`_
     - fcfba30 / 3875366, working build; signed off in the build of spares-2
       at d358282
     - the code ceiling ECO with held wiring, the lane antenna model and held
       scan port chains: SIGNOFF PASS at banjo_oac-code_limit; own checks
       passed but the budget check (scan output 0.023 ns over at
       u_lane1/scan_out[3])
     - +0.164 top
     - 0
     - +0.061 top
     - 0 violations after the ECO's routing
     - 0
     - top 416,870 um2 with spares; 1,544 cells added, 727 removed, 0 moved;
       4,778 nets rerouted (sign-off)
   * - `eco-clamp-2 <eco-clamp-2.rst>`_
     - 58dbbe2 (series 1), d358282 (series 2)
     - the clamp status flag as a metal-only ECO routed directly in the
       layout: series 1, on an earlier code ceiling layout, gave SIGNOFF PASS
       with two own checks failed; series 2, on eco-spares-3's layout, routed
       clean on the third attempt and failed sign-off on setup only (-0.015
       ns, 2 ends); eqcheck EQUIVALENT on both
     - -0.015 top
     - -0.020
     - +0.052 top
     - 0 violations after the ECO's routing
     - 0
     - no cell added, removed, moved or resized; 40 spares used, 791 nets
       rerouted
   * - `reset-crossings-1 <reset-crossings-1.rst>`_
     - 4c1e951 with the changes of aeb7ab3 to 5ee387c, working build
     - the top built anew from the thrice-patched RTL and the lane with its
       new rst_n share; every layout check of both sign-offs passed and every
       own check passed; the top's bench checks failed on the old testbench,
       before its patch
     - +0.186 lane, +0.089 top
     - 0
     - +0.064 lane, +0.065 top
     - 1 track in the lane, 236 at the top's global routing; 0 after
       detailed routing
     - 0
     - lane 919,669 um2, 60,796 cells with spares; top 423,105 um2, 22,809
       cells with spares
   * - `release-1.3 <release-1.3.rst>`_
     - 5ee387c, clean checkout; release run at 1e53a11
     - both levels from the RTL to GDS, the top from the thrice-patched RTL:
       SIGNOFF PASS at oac_lane and banjo_oac in the record and the release
       run, every own check passed, hand-off read back
     - +0.186 lane, +0.089 top
     - 0
     - +0.064 lane, +0.065 top
     - 1 track in the lane, 236 at the top's global routing; 0 after
       detailed routing
     - 0
     - lane 919,669 um2, 60,796 cells with spares; top 423,105 um2, 22,809
       cells with spares
   * - `keepout-1 <keepout-1.rst>`_
     - 5dc2a12 with the changes of 8fa87f3 and ac5395c, working build
     - the top laid out anew with the PHY keep-out closed from the die edge:
       no signal wire of another net in the keep-out (31 before); the top's
       sign-off passed every check but levels, which read a stale lane report
     - +0.012 top
     - 0
     - +0.093 top
     - 543 tracks at the top's global routing (236 before); 0 after
       detailed routing
     - 0
     - top 429,037 um2, 23,343 cells with spares
   * - `release-1.3.1 <release-1.3.1.rst>`_
     - 11aa52c, clean checkout; release run at f7f9786
     - both levels from the RTL to GDS, the top with the closed keep-out:
       SIGNOFF PASS at oac_lane and banjo_oac in the record and the release
       run, every own check passed, the routed floorplan check among them,
       hand-off read back
     - +0.186 lane, +0.012 top
     - 0
     - +0.064 lane, +0.093 top
     - 1 track in the lane, 543 at the top's global routing; 0 after
       detailed routing
     - 0
     - lane 919,669 um2, 60,796 cells with spares; top 429,037 um2, 23,343
       cells with spares
