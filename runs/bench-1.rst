=========================================
bench-1: testbench and mutants at the top
=========================================

The sign-off command ran the testbench's eight runs on the RTL, and then its
mutant check, at commit 4766752 (bench) on the RTL of commit 7e9044e, which
is the RTL of every later commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - What it checks
   * - workload
     - 17.0 s
     - one full 184-line frame of four lanes in step, every PHY word against
       the model, a full-white zone and last zone row, a commit staged mid
       frame, blanking after a line, the first frame after enable, the
       states and LFSRs read back after the update passes
   * - reset_core +seed=3
     - 2.5 s
     - rst_n alone mid-traffic, ERROR for accesses in flight, the first
       access after release, a recovery frame
   * - reset_ahb +seed=4
     - 3.0 s
     - hresetn alone with pixels flowing, the first access after release,
       zero-wait OKAY for idle cycles while the core half drains
   * - reset_sweep +seed=1
     - 3.4 s
     - both resets at minimum length, alone and together, in every cycle
       of a bridge transfer and around a lane-memory access
   * - malformed_lines
     - 1.5 s
     - short and long lines on lanes 1 and 2, padding, truncation and flags
   * - malformed_sof
     - 3.1 s
     - missing and early sof, a false sof on lane 1 mid-frame with recovery
       at the next frame (no deadlock)
   * - skew
     - 2.5 s
     - skew at the limit and one cycle beyond, register read-back of every
       lane and temperature cell
   * - save_restore +seed=5
     - 2.4 s
     - ERROR for state accesses with update_en set, save, core reset,
       restore of states and LFSRs, the next frame

All eight pass, 35.4 s together. The figures::

    PASS  bench        12 of 12 items passed
    figures: bench_pixels_per_cycle=4 bench_latency_cycles=22

Every PHY word of the workload had a latency of exactly 22 cycles. The skew
run's worst latency at the limit is 32 cycles. The mutant check::

    PASS  mutants      2 of 2 items passed, 428 s
    note: survivor 28 (all): rtl/lane_update.v:100: bit 0 of '{5'd0, base} + {2'd0, row}'
          inverted in 'sum - 7'd18'

29 of 30 mutants over all modules are caught (one more proved equivalent) and
20 of 20 in control logic. Before the bench's latest change the check caught
26 of 30 and 18 of 20; each of the six survivors then got a test. Survivor 28
acts only when the frame base plus the row reaches 18, which needs row 16 of
a 17-row frame, about 922,000 cycles into it and beyond the 40 s budget of
the eight runs. The run long_zone_rows, outside the list, catches it.

Measured once by the sign-off command on the same RTL, not in CI: 97.9% of
lines and 96.6% of branches covered.

At the lane level the runs first caught 23 of 30 mutants drawn over the
lane's modules and 18 of 20 in control logic. With the workload's graded
blue last zone row, aged red zones, blanking sweep and pix_ready check
(commit of the bench after 4766752) they catch 25 of 30 and 20 of 20, under
the limit of 85% over all modules. Three of the five survivors change no output
for any input but were not proved equivalent in the check's time, one needs a
frame beyond the runs' budget, and one changes only when pix_ready rises; the
miss is listed in ``signoff/pending`` with these reasons. With those changes
the eight runs take 29.3 s together and the top's check still passes.

Not run in this run: gate-level simulation and a four-state simulation of the
design (both run later, in runs lane-route-2 and top-route-4).
