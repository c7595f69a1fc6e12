#########################################################################
Run sweep-1: the bench's sweeps at any core period
#########################################################################

Run trial-125-1 found the resets run failing at 8.000 ns. Its presetn sweep asserted presetn after
at most ten pclk edges of a transfer, and at a clock ratio of exactly 2.5 every transfer ends at
the tenth edge, so no transfer completed before its reset. The same ratio keeps the APB clock's
edges at two phases of the core clock, so every sweep point of a run at 8.000 ns meets the crossing
at one of two alignments. Run sweep-1 changes the bench so that its sweeps span a transfer and meet
every phase at any core period, and checks every other sweep of the bench against the same
failure. It ran on the RTL of commit 57eacdd (the power controls registered in function mode), with
the bench of commit c1d972d, the cases of commit 45084a0 and the fold comparison of commit 416d3f1.

Fix
===

The resets run's two sweeps keep their old spans (24 core edges for the core reset, 10 pclk edges
for presetn) and then run on until a read and a write at one offset have both completed before
their reset asserts, with at most 48 offsets. A sweep that stops short of that fails, and both
outcomes are still required. The isolation sweep runs the same way after its old 24 offsets, until
two reads in a row have completed before pmu_cal_iso rises. Between sweep points, and at each step
of the take sweep, the bench stretches one low phase of pclk so that its rising edges fall at the
next fraction of the core period in steps of 0.618. The stretch is rounded up to whole 0.1 ns,
which keeps the edges 89 ps past a whole 0.1 ns as the unstretched clock has them. Each sweep now
prints its offsets and outcomes.

A first version placed the edges at the exact fraction. At 7.5 ns the take sweep's step 49 then
put a pclk edge 2 ns before a core edge, and the third word's beat, which the bench offers a skew
after the APB write ends, reached the design on that core edge and again on the next, so the sweep
saw one frame too many:

.. code-block:: text

   BENCH FAIL at 831918.750 ns: take sweep offset 2: THRESHOLDS_CHANGED 0 and 0 after the write
   BENCH FAIL at 838383.750 ns: unexpected word: status frame 196 error 1 noref 0 changed 0 ...

The rounding to 0.1 ns removed it, and a grid of core periods from 7.50 to 9.00 ns in steps of
0.05 ns passed the resets, power and apb runs at every point (93 runs).

Sweeps
======

Each sweep over a fixed number of edges was measured at the five core periods with a copy of the
bench that printed every sweep point, which is not committed. The table below gives what each
sweep needed.

======================  =======================  ====================================================
Sweep (run)             Before                   Finding and change
======================  =======================  ====================================================
presetn (resets)        10 pclk edges            Transfers ended at the 8th to 11th edge, at the 10th
                                                 for every phase at 8.000 ns, so no transfer there
                                                 completed before its reset. Runs on to the end of
                                                 a transfer, phase stepped.
core reset (resets)     24 core edges            Transfers lasted up to 24.0 core cycles at 7.5 ns
                                                 and 25.0 at 8.0 ns, past the last offset, so
                                                 their last cycles were never reset. Runs on to
                                                 the end of a transfer, phase stepped.
isolation (power)       24 core edges            The read took 20 to 25 core cycles at 8.000 ns and
                                                 up to 26.7 at 7.5 ns, and all 24 points met one
                                                 phase at 8.000 ns. Runs on to the end of the read,
                                                 phase stepped.
take (apb)              16 core edges, 4 passes  The outcome changed at offset 8 or 9 at every
                                                 period, but the four passes, meant to meet
                                                 different phases, all met one at 8.000 ns. Phase
                                                 stepped at every step, span unchanged.
start weight (resets)   24 core edges            The first landed write was at offset 11 to 15, and
                                                 the write completed 18.4 to 21.7 core cycles after
                                                 its setup, inside the 24 offsets at every period.
                                                 Landing is decided in the core, and consecutive
                                                 core offsets cover it at any phase. No change.
refit cut (power)       45 core edges            The cut fell 65 to 109 core cycles after the refit
                                                 command's register at every period and phase,
                                                 since both count core cycles after one pclk edge.
                                                 No change.
release (power)         cycles 506 to 511        Counted in core cycles from a power-control edge,
                                                 with no pclk in the path. No change.
======================  =======================  ====================================================

At 8.000 ns the core reset sweep's 54 points now start at 36 different phases of the core clock
and the presetn sweep's 22 points at 21, on the 0.1 ns grid over half a core period, which at a
ratio of 2.5 holds every alignment. Before the change they started at two. The take sweep at
offset 8 now reports the write in word B at some phases and in word C at others, as at 8.695 ns.

Bench at five core periods
==========================

``tests/run_bench.sh`` appends the design file's +period_ns to each run, and the bench reads the
first +period_ns it is given, so a run named ``"resets +period_ns=8.0"`` runs at 8.000 ns. Each
period ran the ten runs so, on commit c1d972d, sequentially on a machine shared with layout jobs.
Every run passed. The times are wall seconds as the script prints them.

============  =====  =====  =====  =====  ======
Run           7.5    8.0    8.3    8.695  9.0
============  =====  =====  =====  =====  ======
workload      7.17   8.32   7.02   7.22   8.50
latency       1.57   1.78   1.99   1.52   1.42
framing       3.27   3.59   3.58   3.78   4.37
backpressure  2.70   2.83   2.62   2.63   3.22
apb           2.19   2.31   2.45   2.78   2.33
resets        3.34   3.40   3.65   3.26   3.62
power         4.48   4.61   5.69   4.41   4.52
review        4.63   5.07   4.95   6.63   5.36
frames_iso    2.67   2.67   2.36   3.38   2.27
counters      3.13   3.13   3.25   4.07   3.01
Total         35.41  38.00  37.82  39.95  38.88
============  =====  =====  =====  =====  ======

The sweeps ended as listed below (offsets taken, and the outcomes over the sweep).

============  ==================  ==================  ==================  =============  ============
Period (ns)   Core reset          presetn             Isolation           Take (B / C)   Start weight
============  ==================  ==================  ==================  =============  ============
7.5           26 (21 / 31)        10 (3 / 17)         29 (13 / 16)        28 / 36        12 / 12
8.0           27 (16 / 38)        11 (2 / 20)         27 (11 / 16)        31 / 33        9 / 15
8.3           26 (18 / 34)        11 (3 / 19)         28 (14 / 14)        32 / 32        9 / 15
8.695         24 (15 / 33)        11 (3 / 19)         27 (12 / 15)        31 / 33        12 / 12
9.0           25 (15 / 35)        12 (3 / 21)         28 (12 / 16)        32 / 32        13 / 11
============  ==================  ==================  ==================  =============  ============

Over the grid of 7.50 to 9.00 ns the core reset sweep took 24 to 27 offsets, the presetn sweep 10
to 12 and the isolation sweep 24 to 29, against the bound of 48.

Sign-off bench at both grades
=============================

``signoff run signoff/orc_top.toml --only bench --out build/so-bench-115 -j 3`` and the same with
``signoff/orc_top_125.toml`` into ``build/so-bench-125`` ran on commit c1d972d. The figure
rtl_simulation_s is the sum of the ten runs' simulation times, against the 40 s that sign-off
allows for all runs together and the 30 s that the design files state.

.. code-block:: text

   orc_top      PASS  bench  14 of 14 items passed, 73 s   rtl_simulation_s=28.701
                clock/clk: period_ns is 8.695; the runs applied 8.696 ns
   orc_top_125  PASS  bench  14 of 14 items passed, 79 s   rtl_simulation_s=28.438
                clock/clk: period_ns is 8.0; the runs applied 8.0 ns
                clock/pclk: period_ns is 20.0; the runs applied 20.0 ns

The same check on main (57eacdd) before the change passed at 8.695 ns with rtl_simulation_s of
24.898, under a lighter load. The changed runs alone, run in turn with main's bench on one core,
took on average over three passes 4.03 against 3.95 s (resets), 4.89 against 4.60 s (power) and
2.26 against 2.32 s (apb) at 8.695 ns, and 3.85 against 3.80, 5.78 against 5.44 and 2.38 against
2.31 s at 8.000 ns. The change adds about 0.4 s to a pass of the ten runs, and the rest of the rise
is the machine's load (the unchanged workload run took 4.9 s in the first pass and 6.3 s in the
second). The budget was met at both grades, so nothing was shortened.

Cases
=====

``make sweep-cases`` applies each bad copy to a copy of the bench and runs it at 8.000 ns with
``tests/run_bench.sh``. It ran on commit 416d3f1 in 361 s, and every copy failed as required.

.. code-block:: text

   sweep_fixed_span (the old loop over 24 core or 10 pclk offsets), resets run:
     BENCH FAIL at 737930.389 ns: reset sweep on side 1 did not pass the end of a transfer in 24 offsets
     BENCH FAIL at 758795.889 ns: reset sweep on side 2 did not pass the end of a transfer in 10 offsets
     BENCH FAIL at 758795.889 ns: reset sweep on side 2 did not span the transfer (0 normal, 20 refused)
   sweep_first_outcome (stops once both outcomes are seen), resets run:
     BENCH FAIL at 728938.789 ns: reset sweep on side 1 did not pass the end of a transfer in 20 offsets
   sweep_iso_fixed_span (the old 24 offsets), power run:
     BENCH FAIL at 1136563.689 ns: isolation sweep did not pass the end of the read in 24 offsets
   sweep-cases: every bad copy fails as expected

``make fold-compare`` passes with the change among the bench's listed changes (13 hunks, 192 lines
added, 7 removed), and ``make fold-compare-cases`` passes with its two bench cases at their moved
lines, 1234 and 1467. Run compare-2 later moved these hunks into the list of ``make bench-compare``,
which ``make fold-compare`` takes back before it compares with Release 1.3, so its own list and
case lines are those of 303635d again.

Bench changes
=============

Every change to ``tb/orc_tb.sv`` in this run is listed below with its reason. No comparison was
removed or loosened.

1. PCLK_STEP and pclk_phase, and a stretch of one low phase of pclk in the clock generator, rounded
   up to whole 0.1 ns. A sweep at 8.000 ns or 7.5 ns otherwise meets only two or three phases of
   the core clock.
2. apb_reset_sweep: after its old 24 or 10 offsets it runs on until a read and a write at one
   offset have both completed before their reset, up to SWEEP_OFFSETS (48), with a new failure
   when no offset got there. The presetn sweep missed the completed outcome at 8.000 ns, and the
   core sweep missed the last cycles of a transfer at 7.5 and 8.0 ns.
3. apb_reset_sweep and iso_sweep step pclk_phase after every sweep point, and take_sweep at every
   step, for the phases of change 1.
4. iso_sweep: after its old 24 offsets it runs on until two reads in a row have completed before
   isolation, up to 48, with a new failure when none did. At 7.5 and 8.0 ns the read outlasted the
   24 offsets.
5. apb_reset_sweep and iso_sweep print their offsets and outcomes, and the two comments above the
   sweeps and the one above the clock generator say what they now do.

What failed or was not checked
==============================

* The first version of the phase step failed the apb run at 7.5 ns, as given above. The bench
  still offers a beat a skew after an APB transfer ends in the take sweep and between script
  operations, so a core period whose half period in picoseconds is odd and not a multiple of five
  could still bring such a beat onto a core edge, with or without the stretch.
* The gate-level bench (sign-off gatesim), coverage and mutants were not run on the changed bench.
* The start weight sweep keeps its 24 offsets, which passed the end of the write at every period
  and phase measured, with 1.7 core cycles to spare at 7.5 ns. A write of nine pclk edges at
  7.5 ns, or a shorter core period, would end after them, though both outcomes would still be
  seen.
* Core periods outside 7.50 to 9.00 ns were not run.
* The times were taken on a machine shared with layout jobs, and differ by up to 30% between
  passes of one run.
