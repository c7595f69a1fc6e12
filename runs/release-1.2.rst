#########################################################################
Release 1.2: clean-clone make release of commit f6ff92b
#########################################################################

Release 1.2 is commit f6ff92b. ``make release`` ran on a clean clone of it with eight layout
threads and eight sign-off jobs and took 61 minutes: both levels rebuilt from synthesis to GDS,
ECOs included, ``signoff run --release`` at both levels, every project check on the final netlists,
the correlation, the power breakdown, the hand-off folder and its read-back. Its final DEFs of both
levels are identical to those of run route-20, and the release bars left nothing open.

.. code-block:: text

   SIGNOFF PASS orc_cal: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS orc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check_floorplan: PASS (placed and final)   CLAMPS PASS   ISO PASS   SCAN PASS
   RESET4 PASS (rtl, netlist)   IDDQ PASS (VDD_CAL up and down)   FLAT TIMING PASS
   IR PASS (partition on)   IR PASS (partition off)
   correlate: orc_cal func: largest difference 0.0095 ns, 0 of 40 ends beyond the aim of 0.020 ns
   correlate: orc_top func_cal: largest difference 0.0114 ns, 0 of 40 ends beyond the aim of 0.020 ns
   orc_top: 20.437 mW, leakage 0.010 mW       (power breakdown, with orc_cal's 12.46 mW apart)
   HANDOFF DONE (406 files and the manifest, commit f6ff92b)
   READBACK PASS (slow +8.7 ps, typ +7.8 ps, fast +5.0 ps at the worst port figure)

The figures equal those of run route-20 and of ``runs/signoff.csv``, which the record check
compared. The table below sets them against Release 1.1 (run route-7 and ``runs/release-1.1.rst``).

==========================================  ==========================  ==========================
Figure                                      Release 1.1                 Release 1.2
==========================================  ==========================  ==========================
Power, both levels, typical                 32.35 mW                    32.90 mW
Power, orc_top own / orc_cal                20.19 / 12.16 mW            20.44 / 12.46 mW
orc_top cells as placed / function cells    35,221 / 35,221             36,912 / 35,939
orc_cal cells as placed / function cells    11,705 / 11,705             12,024 / 11,595
orc_top / orc_cal cell area                 638,710 / 203,590 um2       654,443 / 209,743 um2
Spare cells, orc_top                        none                        957, 12,049 um2, 1.84%
Spare cells, orc_cal                        none                        429, 5,401 um2, 2.58%
Largest distance to a group, top / cal      none                        271.3 / 287.6 um
Setup, orc_top / orc_cal                    +0.228 / +0.631 ns          +0.189 / +0.611 ns
Hold, orc_top / orc_cal                     +0.110 / +0.105 ns          +0.108 / +0.129 ns
IR at 1x, sign-off, top VSS / VDD /         0.422% / 0.397% /           0.422% / 0.367% /
VDD_CAL; partition                          0.129%; 0.034%              0.132%; 0.033%
IR at 1.25x, partition on, top VSS / VDD;   0.528% / 0.495%;            0.528% / 0.458%;
summed VSS / VDD_CAL; partition             0.574% / 0.222%; 0.060%     0.573% / 0.224%; 0.058%
IR at 1.25x, partition off, VSS / VDD       0.476% / 0.492%             0.476% / 0.455%
Gate-level runs from random starts, top     passed, by chance           20 of 20; RTL 240 of 240
==========================================  ==========================  ==========================

IR at 1.25x comes from the project's script and is an estimate at the typical corner. Release
1.1's function cells equal its placed cells, since it had no spares or revision ties. Release 1.1's
gate-level runs passed sign-off's three random starts by the chance of its draw: its RTL fails the
apb run from random start seed 6, which the write-back gate of Release 1.2 removes (run route-20).
What changed from Release 1.1, and why, is in the README.

What was not run
================

* The lock check has nothing to compare on a clone outside the project's working folder and
  reports N/A there. ``signoff lock`` passed on the working tree (90 locked files).
* CI (``.ci/run``, which calls ``make ci``) ran on its own clean clone of f6ff92b after this run and
  passed in 30 minutes; it was not part of it.
