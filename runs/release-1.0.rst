#########################################################################
Release 1.0: clean-clone make release of commit 8521123
#########################################################################

Release 1.0 is commit 8521123. ``make release`` ran on a clean clone of it with six layout threads
and eight sign-off jobs and took 51 minutes: both levels rebuilt from synthesis to GDS, ECOs
included, ``signoff run --release`` at both levels, every project check on the final netlists,
the correlation, the hand-off folder and its read-back. Its final DEFs of both levels are
identical to those of run route-5, and the release bars left nothing open.

.. code-block:: text

   SIGNOFF PASS orc_cal: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS orc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check_floorplan: PASS   CLAMPS PASS   ISO PASS   SCAN PASS   RESET4 PASS   IDDQ PASS
   FLAT TIMING PASS        IR PASS (on)  IR PASS (off)
   correlate: orc_top func_cal: largest difference 0.0435 ns, 17 of 40 ends beyond the aim of 0.020 ns
   HANDOFF DONE (404 files, commit 8521123)   READBACK PASS (slow, typ, fast)

The figures equal those of run route-5 and of ``runs/signoff.csv``, which the record check
compared: orc_top +0.224 ns setup, +0.094 ns hold, 41.6 mW, 0.502% drop at workload power; orc_cal
+0.939 ns, +0.129 ns, 14.7 mW, 0.047%.

What was not run
================

* The lock check has nothing to compare on a clone outside the project's working folder and
  reports N/A there. It passed in run route-5 on the working tree.
* CI (``make ci``) ran on its own clean clone of 8521123 and passed in 11.4 minutes; it was not
  part of this run.
* Metal density was not checked, since fill is left to chip integration.
