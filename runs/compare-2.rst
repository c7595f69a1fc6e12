#########################################################################
Run compare-2: the bench, cases and model against the folded bench
#########################################################################

The bench and its cases are to be locked again from the files of Release 2.0's second step. Every
change that the step makes to ``tb/``, ``model/`` and ``tests/cases/`` since the folded bench of
commit 303635d must therefore be listed with its reason, and nothing else may differ. Run
compare-2 ran ``make bench-compare`` and ``make fold-compare`` with their cases on commit d7b6ecd,
which holds the bench sweeps of run sweep-1, the isolation checks' cases, and the survivors' bench
run and proofs.

Comparison
==========

``make bench-compare`` reads ``tb/``, ``model/`` and ``tests/cases/`` of 303635d from the
repository's history with ``git archive`` and compares every file of the checkout with them. A
file that differs is diffed by git with the Myers algorithm, three lines of context and no user
or system setting, and each hunk must stand in ``tests/cases/bench_compare_expected.patch`` with
the same line numbers and text. Every listed hunk must also be made. A hunk gives its reason as one
of the step's three bench changes (power controls, sweeps or survivors). A rule of the list may
allow new bad copies for checks, which are ``.patch``, ``.sed``, ``.tcl`` and ``.py`` files in
``tests/cases/`` itself. No rule may allow a case or the generator, and a rule that allows no file
fails. The list is left out of the comparison. The committed cases must equal, byte for byte, what
the checkout's generator writes from the model, and every ``.hex`` file must be one of them. A
commit that is missing from the history fails the comparison, and so does a shallow clone.

.. code-block:: text

   bench-compare: reference 303635d (303635d756e9), tb, model, tests/cases from its tree
   bench-compare: cases 86 files written by tests/cases/gen_cases.py equal the committed ones
   bench-compare: 127 of 153 files equal to 303635d's
   bench-compare:   tb/orc_tb.sv @@ -105,6 +105,7 @@                 sweeps
   ...
   bench-compare:   tb/orc_tb.sv @@ -1289,11 +1328,18 @@             sweeps
   bench-compare:   tb/orc_tb.sv @@ -1316,6 +1362,15 @@              survivors
   bench-compare:   tb/orc_tb.sv @@ -1556,18 +1611,28 @@             sweeps
   ...
   bench-compare:   tb/orc_tb.sv @@ -1613,15 +1688,19 @@             sweeps
   bench-compare:   new tests/cases/bench_compare_*.patch            comparison, 10 files
   bench-compare:   new tests/cases/iso_proof_*.patch                power controls, 3 files
   bench-compare:   new tests/cases/boundary_faults.py               power controls, 1 file
   bench-compare:   new tests/cases/sweep_*.patch                    sweeps, 3 files
   bench-compare:   new tests/cases/survivor_*.patch                 survivors, 8 files
   bench-compare: 11 listed hunks, 11 made; 5 rules for new bad copies, 25 files
   BENCH COMPARE PASS

Before the sweep change was merged, on commit 685a16a, the same comparison passed with no listed
hunk and one rule. The power controls changed no file of the bench, model or cases, only added
bad copies for their checks.

Listed changes
==============

The hunks of the bench and the rules of the list are given below with their reasons. The model,
the generator and the cases are unchanged.

=========================  ==============  =======================================================
Hunk or rule               Reason          What it changes
=========================  ==============  =======================================================
@@ -105 +105               sweeps          PCLK_STEP, the APB clock's phase step of 0.618 of a
                                           core period between sweep points
@@ -201 +202               sweeps          the next low phase of pclk stretched to the phase that
                                           a sweep sets, so that 8.000 ns (5:2) and 7.5 ns (8:3)
                                           meet every phase
@@ -1230 +1250             sweeps          the core reset and presetn sweeps run past 24 core and
                                           10 pclk offsets until a read and a write at one offset
                                           have ended before the reset, at most 48 offsets
@@ -1255 +1289             sweeps          each reset's time kept, transfers that ended before it
                                           counted, the phase stepped after each transfer
@@ -1289 +1328             sweeps          a reset sweep that passed no end of a transfer fails,
                                           and both outcomes are still required
@@ -1316 +1362             survivors       the resets run's test-mode step pulls pmu_cal_rst_n
                                           low and reads STATUS.CAL_ON, which must stay set, and
                                           so kills mutant 30 of the top's draw
@@ -1556 +1611             sweeps          the isolation sweep runs past 24 offsets until two
                                           reads in a row have ended before isolation
@@ -1576 +1641             sweeps          the time of isolation kept, reads counted, the phase
                                           stepped after each read
@@ -1591 +1661             sweeps          an isolation sweep that passed no end of the read fails
@@ -1605 +1680             sweeps          the take sweep's comment on its phase steps
@@ -1613 +1688             sweeps          the take sweep steps the phase at each step
sweep_*.patch              sweeps          bad copies of the bench for ``make sweep-cases``
survivor_*.patch           survivors       mutants and bad copies of ``make survivor-proofs`` and
                                           ``survivor-proofs-cases``
iso_proof_*.patch          power controls  bad copies of the RTL for ``make iso-proof-cases``
boundary_faults.py         power controls  bad netlists of the clamp check and the isolation,
                                           IDDQ and scan shift simulations
bench_compare_*.patch      comparison      this comparison's cases
=========================  ==============  =======================================================

Fold comparison
===============

``make fold-compare`` still judges the bench, model and cases against Release 1.3 as released. It
now takes the listed hunks back from a copy of them first, each exactly where the list puts it,
so its own bench patch ``tests/cases/fold_compare_expected_bench.patch`` and the lines that its
cases name are those of 303635d again. Run sweep-1 had added the sweep hunks to that patch and
moved the case lines to 1234 and 1467. A listed hunk that is not made fails both comparisons.

.. code-block:: text

   fold-compare: the 11 hunks of tests/cases/bench_compare_expected.patch taken back from
     tb/orc_tb.sv; the lines named below are numbered as before them
   fold-compare: bench tb/orc_tb.sv equals 4de6f56's with its patch, except its line 87
     (32'h4F52_4302 there, 32'h4F52_4310 here), and the changes listed in
     tests/cases/fold_compare_expected_bench.patch (3 hunks, 115 lines added, 0 removed)
   FOLD COMPARE PASS

Bad copies
==========

``make bench-compare-cases`` applies each bad copy to a copy of the bench, model and cases and
runs the comparison with the copy's list. It must fail with the lines named and with no other
failure. Every case below failed as expected, and ``bench_compare_fold_step`` also failed
``make fold-compare-cases`` with ``FAIL step: tb/orc_tb.sv @@ -1605,7 +1680,7 @@ does not match``.

==============================  ==============================================================
Case                            Failure required
==============================  ==============================================================
bench_loosened                  an APB read check cut to the low half of the word: hunk
                                ``@@ -1093,7 +1113,7 @@`` not listed
sweep_weakened                  a reset sweep that passes once one transfer ended before its
                                reset: listed hunk ``@@ -1289,11 +1328,18 @@`` not made, and
                                the changed hunk not listed
case_word                       one word of power_script.hex: hunk not listed, file differs from
                                the generator's output
model_threshold                 the model's occupancy decided on a count above the threshold:
                                hunk not listed, the generator fails
generator                       the generator's weight seed: hunk not listed, the generator fails
listed_missing                  the take sweep's listed comment taken back: listed hunk not made
reason                          a listed hunk given the reason comparison
rule_unused                     a rule that allows no file
hex_rule                        a new case under a rule for ``*.hex``: rule refused, hunk not
                                listed, file not written by the generator
shallow clone                   commit 303635d not in the history (a shallow clone)
commit 0000000                  commit not in the history
==============================  ==============================================================

Times
=====

The times below are wall-clock times on d7b6ecd, on the shared machine under the load of other
jobs, one thread each. On cf58155, with a lighter load, the first two took 9.1 and 69.3 s.

==============================================  ==========
Target                                          Time
==============================================  ==========
``make bench-compare``                          13.1 s
``make bench-compare-cases`` (11 cases)         98.2 s
``make fold-compare``, with ``make r13-copy``   13.5 s
``make fold-compare-cases`` (8 cases)           6.2 s
All four on a clean clone of d7b6ecd            2 min 0 s
==============================================  ==========

What was not checked
====================

* The comparison covers ``tb/``, ``model/`` and ``tests/cases/``. How sign-off starts the bench
  (its runs in ``signoff/``, ``designs/`` and ``tests/run_bench.sh``) is outside it.
* The text of a new bad copy that a rule allows is not compared. Such files feed the checks' cases,
  which show that they fail, and the bench reads none of them.
* The hunks are those of git 2.47.3. Another git version could cut them differently, and the
  comparison would then fail, not pass.
* Coverage and mutants of both levels were not run for this record.
