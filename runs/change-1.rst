#########################################################################
Run change-1: the Release 1.3 change in the working build
#########################################################################

Run change-1 is the first whole pass of the Release 1.3 change through the working build, on
commits 30d12b6 to 3015618, whose change stage, configuration and checks are those of the release
commit. The Release 1.2 base in that build is the one of run route-20: the base check found its
final databases, DEFs and GDS equal to the digests of a clean-clone build of f6ff92b. The run
decided the release's make rules, the power bound of both levels, the fixes of the read-back and
hand-off for a change's folder, and the REVISION of the isolation and reset simulations.

Change stage
============

``make r13-src synth-r13 r13-base-check r13-change r13-masks`` took 2 min 22 s, of which the change
stage itself took about one minute on eight threads. Its comparison with the base:

.. code-block:: text

   nets      36746 in the base, 36753 in the change
   touched   24 listed, 16 changed, 8 added, 1 removed (spare_g03_closed)
   untouched 36729 nets equal to the base
   clocks    1640 clock nets, 0 differ from the base

   layer         base um  change um   added um
   Metal2          126.0      302.8      176.9
   Metal3          535.7      957.1      421.5
   Metal4           68.5      292.0      223.5
   Metal5          163.9      782.3      618.4
   total           894.1     2334.2     1440.2
   PASS

The spares used are spare_g03_flop0 (THRESHOLDS_CHANGED), spare_g03_gate0 and spare_g03_inv0 (its
clock opened), spare_g03_nor0, spare_g03_inv1, spare_g03_aoi1 and spare_g03_mux0 (the logic),
spare_g03_buf0 (the flag's scan input) and spare_g05_buf0 (the table write enable's 595 um run
west). The copy's synthesis gave 24,987 cells against 24,608 for the released RTL.

Sign-off
========

The whole sign-off of ``signoff/orc_top_r13.toml`` passed every check that finished in 17 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed        base_layers, pins, outline, TopMetal2, TopVia2: 0 changes
   PASS  bench        14 of 14 items passed      ten runs, 25.4 s of simulation
   PASS  equiv        6 of 6 items passed        PASS  rtl          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed      PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed        27 of 30, 18 of 20 in control (the draw of Release 1.2)
   PASS  slack        87 of 87 items passed      PASS  electrical   37 of 37 items passed
   PASS  antenna, routing, grid, ir, power, clocks, crossings, structure, macros, corners, sdc

Its DRC had not finished after 73 minutes and was stopped. The partition's sign-off run in that
build had judged an earlier write of the partition's GDS, whose layout is the same but whose dates
differ, so the top's levels check did not find it, and the DRC read the partition flat with the top.
Its back-end deck reported 4,096 metal1_pin_Offgrid markers, all inside the partition. The
partition's own sign-off passed its DRC on the same layout (run route-20); why the two readings of
the partition differ was not looked into. The clean-clone release run signs the partition off
first on its own GDS (``runs/release-1.3.rst``). LVS did not finish either.

A sign-off run with ``--only power,parasitics,slack,frozen,placement,goals`` then gave the figures
below. Its goals check failed only because that run measured no bench figure.

.. code-block:: text

   figures: power_mw=20.452 setup_slack_ns=0.18886 hold_slack_ns=0.10505 function_cells=35948
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 23

Project checks
==============

.. code-block:: text

   check_floorplan: PASS, 0 faults   (36912 placed, 35948 function cells, 9 used spares)
   CLAMPS PASS   REVISION 0x02, expected 0x02   ISO PASS   netlist: RESET4 PASS   FLAT TIMING PASS
   SCAN PASS (16 chains, 57 and 26 spare flops off them)   IDDQ PASS (VDD_CAL up and down)
   IR PASS (partition on: VSS 0.528%, summed VSS 0.573%, VDD 0.458%, summed VDD_CAL 0.224%)
   IR PASS (partition off: VSS 0.476%, VDD 0.455%)
   power_report: PASS 32.913 mW summed over the levels, bound 33.000 mW
   correlate: orc_top func_cal: largest difference 0.0114 ns, 0 of 40 ends beyond the aim of 0.020 ns
   HANDOFF DONE (408 files, the mask list included)   READBACK PASS (worst +8.7, +7.9, +5.0 ps)
   mask list: PASS (Metal2 to Metal5 and Via1 to Via4 differ)
   r13-proofs: R13 PROOF PASS; r13-proofs-cases, r13-checks-cases, r13-power-case: every case failed as expected

Failures on the way
===================

- The isolation and reset simulations expected ID 0x4F524301 and failed on the change's 0x4F524302.
  Both now take the REVISION that the ID read returns.
- The hand-off views, timing reports and correlation read the base's database until the change's
  final folder was passed to them by FINAL_DIR, and the read-back did the same.
- The power goal of the change's configuration bounds sign-off's power_mw. In this build the
  partition's own sign-off had judged an earlier write of its GDS, so sign-off counted no power for
  it and read 20.452 mW, the top's own. In the release run, which finds the partition's run,
  power_mw holds both levels (32.913 mW). The power breakdown now also bounds the two levels' sum.
