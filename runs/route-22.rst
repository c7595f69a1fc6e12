#########################################################################
Run route-22: the registered power controls at 115 MHz, with --record
#########################################################################

Run route-22 builds the top of commit 33d3508 in the working build (``make eco-top route-top``,
8 threads) and runs the sign-off command at both levels with ``--record``, which writes the figures
that the record check of later runs compares against (runs/signoff.csv). The partition's layout is
that of run base-2, because its RTL is unchanged. Its sign-off ran again, since its bench reads
orc_cal_iso.sv.

Two earlier passes on the way to this commit found two faults and did not record.

1. On 3df5517 the top's sign-off failed one end in capture mode: u_iso.pass_late through the
   hold of the tester's reset and the reset mux into u_cal/rst_n, -0.276 ns at the slow corner.
   The flow's own mode holds test_mode at 0, so no stage had timed that path, and in run base-2 it
   had kept +0.421 ns by its placement alone. The top's ECO stage now repairs setup in capture mode
   as well, then restores the layout mode's constraints and stops unless write_sdc, without the
   port budgets' reference register, equals that from before (216488b, 33d3508). An experiment on
   the same database showed four resizes taking the end to +0.109 ns, and a restore that left
   capture's scan_in exception in place failed the comparison.
2. The 125 MHz trial (run trial-125-2, first pass) found pmu_cal_iso still reaching the partition
   clock gate enable in function-mode timing, through a redundant term of the synthesized
   test-mode select of pass. The select is a kit multiplexer from 440eda3 on.

.. code-block:: text

   orc_top eco:  slow setup slack 0.276   hold slack 0.331;  fast hold slack 0.117   cells 35375
                 capture-mode repair: RSZ-0098 No setup violations found
   SIGNOFF PASS orc_cal: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS orc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   orc_top  setup_slack_ns=0.27708 hold_slack_ns=0.11676 power_mw=32.875 function_cells=34402
   orc_cal  setup_slack_ns=0.61064 hold_slack_ns=0.12893 power_mw=12.462
   PASS  mutants  2 of 2 items passed    survivors 9, 14, 20, 30 (all) and 92 (control)

The top's worst setup end in every function and capture mode is +0.277 ns at the slow corner, and
the capture-mode tester reset met without a repair in this placement. The record moved from run
base-2 in the exceptions (10 for 9, the case analysis on the isolation flop in func_iso), the
top's cells and area (34,402 function cells for 35,774, with fewer repair buffers now that no
power-control port reaches the clamps within a cycle), setup and power (32.87 mW for 32.74 mW),
and the isolation run's window (947,304 ns for 947,164 ns). The project's own checks were not run
on this build; run base-3 runs them on a clean clone.
