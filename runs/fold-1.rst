#########################################################################
Run fold-1: Release 1.3's change folded into the sources
#########################################################################

Commit b80d139 folds Release 1.3's change into the sources. The edits of ``eco/r13.patch`` are
applied to the RTL, the reference model, the bench and the cases' generator, REVISION reads 0x10
(ID 0x4F524310) instead of 1.3's 0x02, and the cases are generated again. Run fold-1 compares the
folded bench, model and cases with Release 1.3 as released, and runs the sign-off command's bench,
coverage and mutation checks at both levels on the folded RTL, on commits 8b09ae5 to 7ea285e. The
bench and its cases are out of the lock for this step and are locked again from these files.

Fold comparison
===============

``make fold-compare`` takes Release 1.3's bench and model from commit 4de6f56 with
``git show``, applies to each file its own part of that commit's ``eco/r13.patch``, and compares
the cases with those that 4de6f56's patched generator writes into the copy of ``make r13-copy``
(which is also made from 4de6f56 by ``git archive``). A generated file is one that starts with the
generator's header line. The bench may differ in its ID_VALUE line and in the bench's own changes
since the fold, which ``tests/cases/fold_compare_expected_bench.patch`` lists and the comparison
applies with no fuzz. The model may differ in its ID and in the self-test's two checks of it, and
the cases in the nine words that carry the ID.

.. code-block:: text

   fold-compare: bench tb/orc_tb.sv equals 4de6f56's with its patch, except its line 87
     (32'h4F52_4302 there, 32'h4F52_4310 here), and the changes listed in
     tests/cases/fold_compare_expected_bench.patch (3 hunks, 115 lines added, 0 removed)
   fold-compare: model equals 4de6f56's with its patch, except the ID: model/orc_model.py lines 62;
     model/test_orc_model.py lines 484, 498
   fold-compare: cases 86 generated files, 83 equal, 3 differ in the ID words alone
     (4f524302 there, 4f524310 here):
   fold-compare:   apb_script.hex       6 at lines 10, 106, 112, 118, 532, 1792
   fold-compare:   resets_script.hex    2 at lines 10, 286
   fold-compare:   workload_script.hex  1 at lines 10
   fold-compare: cases gen_cases.py equals the copy's generator
   FOLD COMPARE PASS

On commit 8b09ae5, before the bench change below, the same comparison passed with no listed change.
``make fold-compare-cases`` applies each bad copy below to a copy of the folded files and requires
the comparison to fail with the line named. Every case failed as expected.

===========================  ======================================================================
Case                         Failure required
===========================  ======================================================================
fold_compare_bench_loosened  ``FAIL bench: tb/orc_tb.sv line 1214:`` (ID read's mask cut to
                             32'hFFFF_FF00)
fold_compare_sweep_loosened  ``FAIL bench: tb/orc_tb.sv line 1421:`` (the new sweep's check off)
fold_compare_bench_id        ``FAIL bench: tb/orc_tb.sv line 89:`` (ID_VALUE 32'h4F52_4311)
fold_compare_case_word       ``FAIL cases: power_script.hex line 26:``
fold_compare_id_word         ``FAIL cases: apb_script.hex: 5 ID lines differ, 6 expected``
fold_compare_case_renamed    ``counters_stream.hex is missing``, ``counters_streams.hex is extra``
fold_compare_model_flag      ``FAIL model: model/orc_model.py line 78:`` (flag moved to bit 19)
===========================  ======================================================================

Bench, coverage and mutants
===========================

Each level ran ``signoff run signoff/orc_top.toml -j 3 --only lock,design,bench,coverage,mutants
--out build/signoff_fold_top`` (and ``orc_cal.toml`` into ``build/signoff_fold_cal``), on commit
8b09ae5 first and, after the bench change, on 7ea285e into ``build/signoff_fold_top2`` and
``build/signoff_fold_cal2``. Every bench run passed on the folded RTL in every pass, and so did
the mutation checks' runs without a mutant, each run once from zeros and once from random register
values.

.. code-block:: text

   orc_top, 7ea285e
   PASS  bench        14 of 14 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  mutants      2 of 2 items passed, 629 s
   figures: bench_frame_cycles=2048 bench_move_latency_cycles=10 bench_refit_cycles=41021
            bench_fit_lanes=1 rtl_simulation_s=26.315 lines_percent=99.646 branches_percent=98.803
            mutants_percent=90.0 control_mutants_percent=95.0
   start weight sweep: 13 writes landed and 11 kept across the core reset

The table below gives the figures of each pass. Release 1.3's are those of the changed top in runs
change-1 and release-1.3 and of the partition in run route-20. The bench time is the sign-off
command's rtl_simulation_s, the sum of the ten runs' simulation times, on a machine shared with
other jobs.

==================================  =================  =================  =================
Figure                              Release 1.3        fold-1, 8b09ae5    fold-1, 7ea285e
==================================  =================  =================  =================
orc_top lines / branches            99.6% / 98.8%      99.646 / 98.803%   99.646 / 98.803%
orc_top mutants, all / control      27 of 30, 18 of    27 of 30, 18 of    27 of 30, 19 of
                                    20                 20                 20
orc_cal lines / branches            99.6% / 98.6%      99.641 / 98.592%   99.641 / 98.592%
orc_cal mutants, all / control      30 of 30, 19 of    30 of 30, 19 of    30 of 30, 19 of
                                    20                 20                 20
Bench time, top / partition's pass  25.4 s / not kept  30.7 / 32.4 s      26.3 / 25.3 s
frame_cycles                        2,048              2,048              2,048
move_latency_cycles                 10                 10                 10
refit_cycles (fit_lanes 1)          41,021             41,021             41,021
==================================  =================  =================  =================

The top's draw is that of Release 1.3, with the same survivors by number as the README lists for
it, and it did not move
with the bench change (``mutants.csv`` of both passes lists the same mutants). The partition's RTL
is unchanged since 4de6f56 (``git diff`` of its eleven files is empty). Its draw gave the same
counts and the same survivor, 107, as Release 1.3, whose list of drawn mutants was not kept, so
the draw is taken as unchanged from the RTL's text and these figures, not from a comparison of the
lists.

Surviving mutants
=================

Mutant 101 at the top forces the weight start copy's primed flag high one cycle after a core
reset, before the copy of bank 0's words 0 and 1 is read again. It is observable. When a weight
write to either word meets a core reset after storing and before the copy is read again, the
first frame after the release takes that word's beat, (0,0) or (0,1), with the old weights, while
the interface specification (sections 5.2 and 6.2) requires the weights that the word holds. The
resets run now ends with a sweep of a core reset over 24 core cycles of a write to the word at
0x4000, a frame offered from the release on, and a check of site 0 in the frame's image against
the word read back (``start_weight_sweep`` in ``tb/orc_tb.sv``, three hunks in the listed
change). Mutant 101 now fails at offsets 11, 13, 15 and 16 in the mutation check's run. The
resets run took 2.54 s against 2.10 s in the first pass.

The other survivors stay, each as a miss with its reason. The proof of mutant 14 and its case
ran again on the folded sources:

.. code-block:: text

   mutant13_claim: proof in 30 s: 91 bad outputs, 0 not constant 0
   mutant13_claim: the released lane offers a site to the divider in cycle 45 (REACH search, 7 s)
   mutant13_claim: outputs equal in every cycle, proved
   mutant13_observable: refuted, the control outputs differ

The table below gives each survivor that stays.

=========  ============================================================  ==========================
Mutant     Reason                                                        Evidence
=========  ============================================================  ==========================
9, top     The fit scan's pending flag loses its reset. Every partition  reasoning
           reset in function mode has at least one partition clock edge
           while it is low, because the clock gate opens with the on
           flag and pmu_cal_rst_n and the reset releases two cycles
           later through the synchronizer, and that edge clears the
           flag (start is pending while the scan is idle). Not
           observable.
14, top    A lane's claim with its first two terms stuck at 1. Not       proof, ``make
           observable at one fit lane.                                   mutant-13-proof`` on
                                                                         7ea285e
20, top    The clamp enable inverted at a partition scan output's        reasoning; the isolation
           clamp. The partition's RTL ties scan_out low, so the clamp's  simulation on netlists
           output is 0 either way. Not observable in RTL.
92, top    The write-back's ready forced high in the compare. It loads   reasoning
           the threshold table's data and mask registers while a
           prefetch reads the table, and every write reloads them at
           the edge that raises its write enable, so the table, its
           read data and THRESHOLDS_CHANGED (the table's write enable)
           are unchanged. Not observable.
107, cal   The solve's run flag kept up at its last step, which leaves   reasoning, as in Release
           an idle accumulator running after a refit restart. Not        1.3
           observable.
=========  ============================================================  ==========================

What was not checked
====================

* The gate-level bench (sign-off ``gatesim``) was not run, so the new sweep has run on RTL only.
  Neither was the fast grade's bench with ``+period_ns=8.0``.
* The fold comparison covers the bench, the model and the cases. The folded RTL is not compared
  with the 1.3 copy here. It differs from the copy in ``orc_revision.sv`` (the tie cells of
  bits 1 and 4, and ID_VALUE) and in ID_VALUE of ``orc_apb_pkg.sv``, which the copy leaves at
  0x4F524301.
* Mutants 9, 20, 92 and 107 are judged unobservable by reasoning, not by a run or a proof.
* The bench change was seen to catch mutant 101 in the sign-off draw and in a copy of the RTL
  mutated by hand, and not on any other bad copy of the design.
