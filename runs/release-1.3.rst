#########################################################################
Release 1.3: clean-clone make release of commit 4de6f56
#########################################################################

Release 1.3 is commit 4de6f56. ``make release`` ran on a clean clone of it with eight layout
threads and twelve sign-off jobs and took 64 minutes. It rebuilt both levels of the Release 1.2
base from synthesis to GDS, ECOs included, and the base check found their final databases, DEFs
and undated GDS equal to the digests that ``eco/r13_base.tsv`` records from a clean-clone build of
f6ff92b. It then made the patched copy and its synthesis, the metal change, the mask list and the
proofs, ran every check's cases, signed off the partition and the changed top with the release
bars, and ran every project check on the changed netlist and layout, the hand-off folder with its
mask list and its read-back. The change's DEF and netlist are identical to those of run change-1.

.. code-block:: text

   base check: PASS, 6 of 6 digests equal the base's
   r13 change: 68 s   PASS (24 touched, 1640 clock nets and every untouched net equal to the base)
   mask list: PASS (Metal2 to Metal5 and Via1 to Via4 differ)
   R13 PROOF PASS (flag, rule, cases)   R13 EQUIV PASS
   SIGNOFF PASS orc_cal: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS orc_top_r13: 31 passed; not applicable: lock, rebuilt, faults
   check_floorplan: PASS, 0 faults   CLAMPS PASS   REVISION 0x02   ISO PASS   SCAN PASS
   netlist: RESET4 PASS   IDDQ PASS (VDD_CAL up and down)   FLAT TIMING PASS
   IR PASS (partition on)   IR PASS (partition off)
   correlate: orc_top func_cal: largest difference 0.0114 ns, 0 of 40 ends beyond the aim of 0.020 ns
   power_report: PASS 32.913 mW summed over the levels, bound 33.000 mW
   HANDOFF DONE (408 files, the mask list included)   READBACK PASS (slow, typ, fast)
   every case of the base check, layout comparison, mask list, proofs, checks and power bound
   failed as expected

The table below sets the figures against Release 1.2 (run route-20 and ``runs/release-1.2.rst``).

==========================================  ==========================  ==========================
Figure                                      Release 1.2                 Release 1.3
==========================================  ==========================  ==========================
Power, both levels, typical                 32.90 mW                    32.91 mW
Power, orc_top own / orc_cal                20.44 / 12.46 mW            20.45 / 12.46 mW
orc_top cells as placed / function cells    36,912 / 35,939             36,912 / 35,948
Spares in the top's spare map / used        957 / 0                     948 / 9 (groups 3 and 5)
orc_top / orc_cal cell area                 654,443 / 209,743 um2       654,443 / 209,743 um2
Setup, orc_top / orc_cal                    +0.189 / +0.611 ns          +0.189 / +0.611 ns
Hold, orc_top / orc_cal                     +0.108 / +0.129 ns          +0.105 / +0.129 ns
IR at 1x, sign-off, top VSS / VDD /         0.422% / 0.367% /           0.422% / 0.367% /
VDD_CAL; partition                          0.132%; 0.033%              0.132%; 0.033%
IR at 1.25x, partition on, top VSS / VDD;   0.528% / 0.458%;            0.528% / 0.458%;
summed VSS / VDD_CAL; partition             0.573% / 0.224%; 0.058%     0.573% / 0.224%; 0.058%
IR at 1.25x, partition off, VSS / VDD       0.476% / 0.455%             0.476% / 0.455%
Frozen: cells added / removed / resized /   none                        0 / 0 / 0 / 0
moved
Nets rerouted (sign-off) / listed touched   none                        23 / 24
Wire added, Metal2 / Metal3 / Metal4 /      none                        176.9 / 421.5 / 223.5 /
Metal5                                                                  618.4 um, 1,440.2 um in all
Vias added, Via1 / Via2 / Via3 / Via4       none                        7 / 29 / 13 / 14
Layers changed (mask list)                  none                        Metal2 to Metal5, Via1 to
                                                                        Via4
REVISION, ID                                0x01, 0x4F524301            0x02, 0x4F524302
==========================================  ==========================  ==========================

IR at 1.25x comes from the project's script and is an estimate at the typical corner. The
partition is not changed, and its figures are those of its own sign-off in this run. The top's
power goal is the top's own figure; the bound of 33.0 mW for both levels is judged by the power
breakdown on the sum. What changed from Release 1.2, and why, is in the README.

Spares used by group
====================

The change takes nine spares of the top into use. Their cells count as function cells from now on,
and the change's spare map keeps the other 948 spare and tie cells.

=====  =========================================================  ===================================
Group  Spares used                                                Use
=====  =========================================================  ===================================
3      flop0, gate0, inv0, inv1, nor0, aoi1, mux0, buf0           THRESHOLDS_CHANGED, its clock, its
                                                                  logic and its scan input
5      buf0                                                       the table write enable's run west
=====  =========================================================  ===================================

What was not run
================

* The first clean-clone ``make release``, of commit 3015618, passed everything above except
  sign-off's record check of the changed top, which found no row of it in ``runs/signoff.csv``. A
  ``signoff run --record`` on that clone's build (SIGNOFF PASS, 30 checks) gave the rows, which
  commit 4de6f56 adds; this run is of 4de6f56 and starts again from an empty build.
* The lock check has nothing to compare on a clone outside the project's working folder and
  reports N/A there. ``signoff lock`` passed on the working tree (90 locked files).
* ``make signoff`` and ``make release-1.2``, which judge the Release 1.2 base alone, were not run
  again after the hand-off, correlation and read-back scripts learned FINAL_DIR, whose default is
  the base's own folder, and after the isolation and reset simulations learned REVISION, whose
  default is 0x01. The reset and isolation simulations of the base's final netlist passed with
  them in run change-1's build.
* The kit's antenna deck on the change's merged GDS is not part of make; it ran once outside it
  (0 items in 31 rules, 25 minutes).
* CI (``.ci/run``, which calls ``make ci``) ran on its own clean clone of a72bdc9, whose code is
  that of 4de6f56, beside this run and passed in 36 minutes; it was not part of it.
