#########################################################################
Run route-21: sign-off of the folded sources at 115 MHz
#########################################################################

Run route-21 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in the working build on
commit cde2445, the first layout of the sources with Release 1.3's change folded in and REVISION
0x10 (run fold-1 compares them with Release 1.3). The top was synthesized again, like the Release
1.1 synthesis as before, and drawn anew from the floorplan on. The partition's RTL is unchanged, so
its stages were not redone. Layouts took 8 minutes and the sign-off with every project check 72
minutes, on eight layout threads and eight sign-off jobs, with other runs sharing the machine.
``runs/signoff.csv`` holds its figures.

Results
=======

.. code-block:: text

   SIGNOFF PASS orc_cal: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS orc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   orc_top  synth_cells=24856 power_mw=32.739 setup_slack_ns=0.20207 hold_slack_ns=0.1088
   orc_cal  synth_cells=8456  power_mw=12.462 setup_slack_ns=0.61064 hold_slack_ns=0.12893
   spares: orc_top, 36747 placed cells less fill, 35774 function cells (less 957 spares and 16 revision ties)
   check_floorplan: PASS (placed and final)   CLAMPS PASS   check_revision: PASS   ISO PASS   SCAN PASS
   rtl: RESET4 PASS   netlist: RESET4 PASS   IDDQ PASS   FLAT TIMING PASS   IR PASS (on and off)
   correlate: orc_top func_cal: largest difference 0.0009 ns, 0 of 40 ends beyond the aim of 0.020 ns
   READBACK slow PASS (worst +3.7 ps)   typ PASS (-2.5 ps)   fast PASS (-1.6 ps)

The figures against Release 1.3 (run release-1.3) are given below.

============================================  ==============  ==============
Figure                                        Release 1.3     route-21
============================================  ==============  ==============
Top setup / hold (ns)                         +0.189, +0.105  +0.202, +0.109
Partition setup / hold (ns)                   +0.611, +0.129  +0.611, +0.129
Flat setup / hold (ns)                        +0.189, +0.105  +0.232, +0.093
Power, both levels, typical (mW)              32.91           32.74
Top function cells                            35,948          35,774
Top synthesized cells                         24,987          24,856
IR at 1.25x, summed VSS / VDD_CAL (estimate)  0.573%, 0.224%  0.563%, 0.224%
IR at 1.25x, partition off, VSS (estimate)    0.476%          0.466%
============================================  ==============  ==============

What was not run here
=====================

The bench's new sweep for mutant 101 (run fold-1) landed after this run, so its sign-off bench and
gate-level runs used the bench before it. ``signoff run signoff/orc_top.toml --only gatesim,bench``
on this layout with the new bench passed 14 of 14 bench items and 20 of 20 gate-level runs. The
sign-off goals on the top's function cells and both levels' power were added after the run. A run
of only placement, power and goals on this layout counted 35,774 function cells, and its goals
check failed on the bench figures, which that run did not measure. The top's power there read
20.28 mW, because that run's folder did not hold the partition's run. The release figures are
those of the clean-clone run.
