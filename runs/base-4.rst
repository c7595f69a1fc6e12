#########################################################################
Run base-4: the clean-clone sign-off of the repaired base
#########################################################################

Run base-4 is ``make signoff SIGNOFF_JOBS=8`` on a clean clone of commit a25102f, with an empty
environment but for the tools' paths, on a machine that ran proofs and a CI clone beside it. It
took 42 minutes (2,516 s). The sign-off command passed at both levels, and its record check
compared every main figure with run route-24's: the layout and the figures repeat route-24's
exactly.

.. code-block:: text

   SIGNOFF PASS orc_cal: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS orc_top: 31 passed; not applicable: frozen, rebuilt, faults
   orc_top  setup_slack_ns=0.2294 hold_slack_ns=0.1063 power_mw=32.825 function_cells=35698
   orc_cal  setup_slack_ns=0.4676 hold_slack_ns=0.1140 power_mw=12.508
   mutants  top 26 of 30 (86.7%), 18 of 20 in control; partition 30 of 30, 19 of 20
   coverage top 99.5% of lines, 98.7% of branches; partition 99.3%, 98.1%
   flat     func_cal slow setup 0.2429  fast hold 0.1063; capture slow 0.2429       FLAT TIMING PASS
            memory reset: setup +0.8538 slow, hold +0.6904 fast (clear arcs timed)
   ir       1.25x summed VSS 0.585%  VDD 0.467%  VDD_CAL 0.256% (estimate) IR PASS (on and off)
   power_report: PASS 32.825 mW summed over the levels, bound 33.000 mW
   correlation orc_cal 12.7 ps, orc_top 7.8 ps, 0 of 40 ends beyond 20 ps each
   handoff  414 files; Liberty arcs: setup and hold to clk from the three power controls only
   READBACK PASS (worst +5.5 ps, slow)
   MEM RESET PASS: 8 always-on macros, 22 registers (150 flops), all on the memory reset

``make signoff`` exited 2. The project checks of the final layout that passed are the floorplan and
spares, the revision field, the memory reset check, the isolation, scan and IDDQ simulations,
flat timing, IR on and off, correlation, the power bound, the hand-off folder and its read-back. The ones that failed were the checks that the later commits
bring up to the repaired RTL:

- the clamp check (199 misses: it did not know reset_owed), with its cases;
- the reset simulation of the RTL, where the move queue's assertions fired at the first clk edge
  of the power-up reset (9b08e97), so that its netlist part did not run;
- the cases of the isolation, IDDQ, power-up, isolation-proof and mutant-13 checks, the release
  equivalence and the bench comparison, which the proofs' branch and later commits re-anchor.

Those checks ran again on this clone's layout after a fast-forward to commit 48f69a5, which changes
no input of synthesis or layout (run base-4b below).

The sign-off command's mutation draw changed with the RTL. Its top survivors are 9, 14, 20, 30, 92
and 104; 9, 14, 20 and 92 are the mutants settled before, while 30 (the loss log wrapper's read
enable taking writes too) and 104 (weight bank 0's enable stuck at 1) are new. The partition left
107, as before. The partition's coverage leaves out the fit fetch's return from its second read
when a clear meets it there, which the bench does not reach (lines 107 and 108 of
rtl/orc_fit_fetch.sv) and ``make repair-proofs`` covers.

Run base-4b
===========

Run base-4b fast-forwards the same clone to commit 48f69a5 and runs, on base-4's layout and with
the same empty environment, the clamp check, the reset, isolation and IDDQ simulations and the
memory reset check on the final netlists, and ``make signoff-cases``. Nothing was built again,
since no input of synthesis or layout differs. Every one passed (exit 0 after 573 s):

.. code-block:: text

   CLAMPS PASS
   rtl: RESET4 PASS          netlist: RESET4 PASS
   ISO PASS                  IDDQ PASS
   MEM RESET PASS: 8 always-on macros, 22 registers (150 flops), all on the memory reset
   signoff-cases: spares, boundary (clamps, isolation, IDDQ, scan), revision, memory reset,
     power-up, isolation proof, repair proofs, mutant 13, release equivalence (no FAIL),
     fold proofs and comparison, bench comparison, metal-change tools, sweeps, survivors and
     blind spots: every bad copy fails or is refuted as named
