#########################################################################
Run proofs-2: survivors of the mutation check and the bench's blind spots
#########################################################################

The sign-off command's mutation check draws mutants of the RTL and runs the bench on each.
On commit 57eacdd, which registers the power controls in front of the clamps, its draws left four
survivors at the top and one in the partition. Each is now answered by a proof run by make, or by
a bench check where a port shows it. The rules that no bench run reaches (the saturation of two
counters and the move sequencer's rules after good frames and after a refit) are checked by
proofs where the proof closes, and stay listed where it does not. Every run below was made on one
thread, on a machine shared with other runs, so the times are those of a loaded machine.

Draws on commit 57eacdd
=======================

Each level ran ``signoff run signoff/orc_top.toml --only mutants -j 3`` (and ``orc_cal.toml``)
into its own folder, 8.2 minutes each.

=========  ===================  ===================  ========================================
Level      All                  Control              Survivors
=========  ===================  ===================  ========================================
orc_top    26 of 30 (86.7%)     19 of 20 (95%)       9, 14, 20, 30, 92
orc_cal    30 of 30 (100%)      19 of 20 (95%)       107
=========  ===================  ===================  ========================================

Mutant 30 is new. In Release 1.3's draw it was caught by the power run, which no longer sees it
once pass comes from registers. Mutant 14 is proved unobservable by ``make mutant-13-proof`` as
before.

Survivors
=========

``make survivor-proofs`` builds, for each mutant, one design of the RTL and of a copy with the
mutant's patch, both read by Yosys with every register, latch and clock as logic on the proof's
own step, so that clk and pclk are free inputs with edges in any order. Both copies show one free
start state in the first step, with both clocks low, and rst_n is low in that step and the next.
The kit's SRAMs and, at the top, the units away from the mutant are boxes shared by both copies,
with every input compared in every step in which the box reads it (an SRAM reads A_DIN and A_BM
only in a write, as the kit's model does). Signal correspondence merges the copies' equal
registers and the lemmas named for the mutant, and property directed reachability decides what is
left. Each witness must be reached after the power-up reset in function mode, so that the proof's
assumptions are seen to leave the case it is about.

The mutants below are the patches in ``tests/cases/``. Times are those of the make target.

=======  ============================  ==========================  ======  ===========================
Mutant   Change                        Answer                      Time    Witnesses reached (step)
=======  ============================  ==========================  ======  ===========================
20       clamp of partition scan       proved, top, test mode      28 s    clamp open (6), partition
         output 3, enable inverted     free                                ready (8)
92       wb_ready stuck at 1 in the    proved, top, partition      12 s    write-back offered in a
         compare's write               boxed, test mode free               threshold read (5)
9        fit scan's pending flag       proved, top, function       87 s    partition ready (10), edge
         never reset                   mode                                in reset (6), flags differ
                                                                           in reset (2), released
                                                                           after (10)
107      solve's run flag kept up at   proved, partition,          79 s    on the solve alone: a fit
         its last step                 function mode                       cut (2), sums differ (5)
30       partition reset's test-mode   bench: resets run           n/a     n/a
         select inverted
=======  ============================  ==========================  ======  ===========================

The survivor proofs took 3.5 minutes in all. Their lemmas are these:

* 92: the compare's alive flag and the isolation registers leave the core reset at one edge, so
  while alive is low the write-back valid the compare reads is low; and the table's write data and
  lanes differ only while no write is issued.
* 9: the flags differ only while the partition reset synchronizer is not releasing for good (its
  output low, or high for one cycle with its first stage low); and the partition-on flag implies
  the registered isolation request. The first form of the lemma, with both flops low, was refuted
  by a counterexample to induction: power-control pulses of one cycle release the partition for one
  cycle with its clock stopped, between two resets. The partition takes no edge then, so nothing
  changes, and a release that lasts always comes with pass high in the cycle before.
* 107: the solve's adder selects and accumulators differ only while it is idle with no result or
  with a failed site's; an idle solve with a site's result stands after its last step; and the
  divider's remainder and divisor differ only while it is idle.

``make survivor-proofs-cases`` runs the same proofs on a bad copy beside each mutant, and each was
refuted.

=========================  ================================================  ======  ========
Case                       Bad copy                                          Step    Time
=========================  ================================================  ======  ========
survivor_ack_clamp         the bus acknowledge's clamp enable inverted       0       28 s
survivor_write_failed      a failed site written to the table                7       53 s
survivor_pending_preset    the pending flag set by reset (breaks the lemma)  11      26 s
survivor_result_preset     the solve's result flag set by reset              5       32 s
=========================  ================================================  ======  ========

A search on the way also showed that the fit scan's claimed flag never reset is unobservable too,
since the refit command's flush clears it before the lane can be given a site.

Mutant 30 swaps the partition reset's test-mode select, so that in function mode the partition is
released one cycle earlier, and in test mode it follows pmu_cal_rst_n instead of rst_n. The
resets run's test-mode step now pulls pmu_cal_rst_n low for four cycles and reads STATUS.CAL_ON,
which must stay set (``tb/orc_tb.sv`` lines 1319 to 1327, added to ``test_mode_apb_reset``). On
a copy with the mutant the run failed as required::

   BENCH FAIL at 826578.389 ns: APB read at 0020 gave 00000090, expected 00000001 under mask 00000001

Blind spots of the bench
========================

``make blind-proofs`` checks the counters on their units with every input and the whole start
state free, so each property holds in every state, reachable or not. The sequencer's rule after
good frames is checked on the top as the 13-word rule is, after its facts. The rule after a refit
or an abort rests on the partition's count of write-backs, which is checked on the partition.

===========================  =================================================  ===========  =======
Rule                         Properties                                         Result       Time
===========================  =================================================  ===========  =======
LOSS_COUNT at 65,535         held by further entries, one more for each entry   proved       13 s
                             below, kept without one, cleared by STATS_CLEAR,
                             0 in reset; an entry at 65,535 reached
REFIT_CYCLES at 1,048,575    counter held while the refit runs on, one more     proved       5 s
                             each running cycle below, kept while idle, 0 at
                             REFIT_START; latched at the refit's last
                             write-back as one more, saturating, and held
                             otherwise; an end at the limit reached
Write-backs for each refit   at most 1,024 handed over after a refit command,   proved       33 s
                             none after a reset before one; every site
                             dispensed is in flight or handed over
Rule after good frames       a good frame ends after its last site row began    proved       353 s
                             while an earlier status word waits, the open       undecided    600 s
                             frame's fifth row does not begin
                             so at a good frame's end every earlier status      not run
                             word is taken
===========================  =================================================  ===========  =======

The facts of the 13-word rule took 6.1 minutes before these stages, and the check 23 minutes in
all. ``make blind-proofs`` therefore fails, with the rule after good frames listed as not proved:
property directed reachability reached frame 127 of the held-rows property in its 600 s with no
counterexample and no invariant (frame 129 in a trial with 900 s). The
rule after a refit or an abort is proved only for the partition's part. That every store of a
refit falls before the take of the status word after the one received after STATUS.REFIT_DONE or
REFIT_ABORTED was read (the compare's acceptance against the partition's count across the clamps,
and the STATUS read's crossing to pclk) is not checked by any proof, and rests on the interface
specification's derivation.

``make blind-proofs-cases`` refuted each bad copy at its property in 13 s: LOSS_COUNT wrapping to
0 (loss_held, cycle 1), the refit counter wrapping (count_held, cycle 1), REFIT_CYCLES latched as
0 at the limit (cycles_latched, cycle 1) and the partition's write-back valid set by reset
(no_more, cycle 1).

Draws with the bench change
===========================

Each level ran the same command on commit 040f6b6 (the top with ``-j 2``, 18.6 minutes; the
partition with ``-j 3``, 11.8 minutes).

=========  ===================  ===================  ========================================
Level      All                  Control              Survivors
=========  ===================  ===================  ========================================
orc_top    27 of 30 (90%)       19 of 20 (95%)       9, 14, 20, 92 (each proved unobservable)
orc_cal    30 of 30 (100%)      19 of 20 (95%)       107 (proved unobservable)
=========  ===================  ===================  ========================================

Both levels meet the bars of 85% of all mutants and 70% in control.

Not checked
===========

The proofs of mutants 9 and 107 hold test_mode and scan_en low. At the top the units away from
the mutant are boxes with their inputs compared, and 107's witnesses stand on the solve alone,
because a site reaches the solve only after the partition's histogram clear of 512 cycles. The
sequencer's rule after good frames and the top's part of the rule after a refit are not proved.
