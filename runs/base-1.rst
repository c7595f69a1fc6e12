#########################################################################
Run base-1: the folded sources signed off from a clean clone at 115 MHz
#########################################################################

Run base-1 is ``make signoff SIGNOFF_JOBS=8`` on a clean clone of commit 57de48c with an empty
build folder and an empty home. It built both levels from the folded sources (REVISION 0x10) to
GDS, ran the whole sign-off of both levels, every project check on the final netlists and layouts,
and, beside the sign-off runs, the cases of every project check, the proofs about earlier releases
and the fold's comparison (``make signoff-cases``). It took 68 minutes (4,083 s) and exited 0, with
other runs sharing the machine.

Results
=======

.. code-block:: text

   SIGNOFF PASS orc_cal: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS orc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  goals    7 of 7 items passed      PASS  record   25 of 25 items passed    (orc_top)
   PASS  gatesim  20 of 20 items passed, 585 s                                      (orc_top)
   orc_top  synth_cells=24856 power_mw=32.739 setup_slack_ns=0.20207 hold_slack_ns=0.1088
            function_cells=35774
   orc_cal  synth_cells=8456  power_mw=12.462 setup_slack_ns=0.61064 hold_slack_ns=0.12893
   check_floorplan: PASS (placed and final)   CLAMPS PASS   check_revision: PASS   ISO PASS
   SCAN PASS   rtl: RESET4 PASS   netlist: RESET4 PASS   IDDQ PASS   FLAT TIMING PASS   IR PASS
   correlate: orc_top func_cal: largest difference 0.0009 ns, 0 of 40 ends beyond the aim of 0.020 ns
   total: 32.739 mW over 2 level(s)     power-report-case: a bound below the sum fails, as expected
   handoff: 406 files in build/handoff, commit 57de48c
   READBACK slow PASS (+3.7 ps)   typ PASS (-2.5 ps)   fast PASS (-1.6 ps)

Every figure that sign-off records equals that of run route-21, the working build's run of the
same sources, and the record check compared them (25 of 25 at the top, 22 of 22 in the
partition). The lock check is not applicable on a clone outside the working folder.

Project figures
===============

The project's own figures of the run are given below. The IR figures are the project script's,
estimates at the typical corner.

========================================  =================================================
Figure                                    base-1
========================================  =================================================
Flat timing, worst setup and hold (ns)    +0.232 (func_cal slow), +0.093 (fast)
IR at 1x, top (sign-off)                  VSS 0.414%, VDD 0.362%, VDD_CAL 0.132%
IR at 1x, partition (sign-off)            VSS 0.033%, VDD_CAL 0.026%
IR at 1.25x, partition on, summed         VSS 0.563%, VDD 0.451%, VDD_CAL 0.224%
IR at 1.25x, partition off                VSS 0.466%, VDD 0.448%
Power, top and partition (mW)             20.28 and 12.46, 32.74 in all
Correlation, top and partition (ps)       0.9 and 9.5
========================================  =================================================

The checks' cases
=================

Every case failed where it must: the spare cases, the revision case, the ten power-up cases, the
fold proofs' ten bad copies, mutant 13's observable copy, the four cases of the check against
Release 1.0, the seven bad copies of the fold comparison, and the base check, metal route, layout
comparison and mask list cases. The proofs about earlier releases passed: mutant 13 unobservable at
one fit lane, and every module changed since Release 1.0 proved against its text, with
orc_apb_bridge open for REVISION 0x10 and the SRAM wrappers open by design.

What this run did not cover
===========================

Its GDS was merged before the merge shrank the kit SRAM's off-grid pin box onto the grid (run
drc-flat-1), so its top, read with the partition flat, still holds those markers. Its top's DRC
read the partition as a macro, which passed. Run base-2 repeats the whole run on the commit with
that change.
