#########################################################################
Run base-3: the clean-clone sign-off of the registered power controls
#########################################################################

Run base-3 is ``make signoff SIGNOFF_JOBS=8`` on a clean clone of commit 81434b6, with an empty
environment but for the tools' paths. It took 100 minutes (6,018 s) and exited 0, on a machine
that ran a CI clone, proofs and bench runs beside it for most of that time. Its record check
compared every main figure with run route-22's.

.. code-block:: text

   SIGNOFF PASS orc_cal: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS orc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   orc_top  setup_slack_ns=0.2771 hold_slack_ns=0.1168 power_mw=32.875 function_cells=34402
   orc_cal  setup_slack_ns=0.6106 hold_slack_ns=0.1289 power_mw=12.462
   flat     func_cal slow setup 0.2771  fast hold 0.1114                  FLAT TIMING PASS
   ir       1.25x summed VSS 0.570%  VDD 0.462%  VDD_CAL 0.224% (estimate) IR PASS (on and off)
   power_report: PASS 32.875 mW summed over the levels, bound 33.000 mW
   handoff  Liberty arcs: setup and hold to clk from pmu_cal_iso, pmu_cal_rst_n, pmu_cal_ack, no other arc from them
   READBACK PASS (worst +5.5 ps, slow)
   iso      rail off at 4 cycles: reset, 122 hold enables, held inputs and clock gate off half a cycle before
            test_mode fall after a load: clamps, holds, partition clock, partition reset pass

Every project check passed, and every check's case failed as named: the clamp, isolation, IDDQ and
scan cases, the isolation proof's three copies, the fold proofs and comparison, the bench
comparison's eleven bad copies, the sweep cases at 8.000 ns, the equivalence against Release 1.0
with orc_cal_iso open, and the metal-change tools' cases. The flow's slack stayed within 9.5 ps of
sign-off's on the 20 worst setup and hold ends of each level.

The sign-off command's mutation draw at the top left 9, 14, 20, 30 and 92 (26 of 30, 86.7%; 19 of
20 in control), and the partition's left 107 (30 of 30; 19 of 20). The partition's ten bench runs
took 39.4 s of the 40 s that sign-off allows, on the loaded machine.

The commit that ends this step differs from 81434b6 in the bench alone among the sign-off command's
inputs: the resets run's test-mode step for mutant 30 (9 lines). Its bench, mutation and coverage
checks ran in CI on commit 097e152, whose bench, RTL and cases equal the final ones: top 27 of 30
(90%) and 19 of 20, partition 30 of 30 and 19 of 20, coverage 99.6% of lines and 98.8% of branches
at the top. ``signoff run --only bench`` on the same files took 35.5 s at 8.695 ns and 38.2 s at
8.000 ns of simulation, again on the loaded machine (28.7 and 28.4 s in run sweep-1). The merged
top was not read flat by the sign-off command's drc on this layout.
