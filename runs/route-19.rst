#########################################################################
Run route-19: sign-off of the spare layout
#########################################################################

Run route-19 is ``make signoff SIGNOFF_FLAGS=--record`` on commit fd4ad27, which rebuilt both
levels with DEFs identical to run route-18's, in 59 minutes on eight layout threads and eight
sign-off jobs. ``runs/signoff.csv`` holds its figures. The partition is signed off. The top passed
every sign-off check but one, and the project's read-back missed its limit on five ports. Three
project checks failed first on the spares' open outputs; their scripts were corrected in commit
2e16c43 and run again on the same layout.

Results
=======

.. code-block:: text

   SIGNOFF PASS orc_cal: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   orc_top: 29 passed; failed: gatesim (16 of 20 items)
   check_floorplan: PASS (placed and final)  CLAMPS PASS   check_revision: PASS   ISO PASS
   SCAN PASS    RESET4 PASS (rtl, netlist)   IDDQ PASS (VDD_CAL up and down)
   IR PASS (partition on)   IR PASS (partition off)
   correlate: orc_cal func: largest difference 0.0095 ns, 0 of 40 ends beyond the aim of 0.020 ns
   correlate: orc_top func_cal: largest difference 0.0119 ns, 0 of 40 ends beyond the aim of 0.020 ns
   FLAT TIMING PASS, HANDOFF DONE (406 files), after commit 2e16c43
   READBACK fast PASS, slow and typ FAIL: paddr[10] to paddr[15] setup required 10.4 to 11.2 ps
   apart (limit 10 ps)

Random start states
===================

Sign-off's gate-level runs start the final netlist from random states. Four of the bench's runs
fail from seeds 1 and 2, each with one extra move or loss in the first frames that have a
reference (for example ``word 0 is move row 0 0->2 kind 1 frame 0, expected move row 0 9->5 kind 0``
in the apb run). The failure is not the layout's: the RTL run in the simulator from random start
seed 6 fails the apb run the same way (one loss too many in frame 1, and LOSS_COUNT reads 1), and
so does the RTL of Release 1.1 (commit eb051f0) and of Release 1.0 (commit 8521123). Seeds 1 to 5
pass on the RTL, and the gate-level draws of Releases 1.0 and 1.1 and of run route-17 passed.

Zeroing the registers of one unit at a time in a copy of the RTL finds the cause. The partition's
reset comes from the flop ``u_iso.u_rst_sync``, whose output, if it starts at 0, never falls, and
an asynchronous reset acts in the simulator only on its falling edge. The partition's clock is
gated off until the partition is up, so ``u_cal.wb_valid`` keeps its start value until ``pass``
rises. The clamps open in that cycle, one cycle before the partition's first clock edge clears the
flag, and the compare unit takes the random ``wb_site`` and ``wb_threshold`` as a threshold write.
Zeroing ``u_cal.wb_valid`` alone makes all 20 failing runs of a sweep of seeds 1 to 40 over six
bench runs pass. In silicon the reset acts on its level and is held low from before VDD_CAL comes
up, so the flag is 0 there. Gating the write-back's valid with the partition reset at the top
(``wb_valid & cal_rst_n`` at u_cmp) passed 240 of 240 of those runs in a copy of the RTL. That is
a change of function, which this release's order excludes, so it is not made here, and the item
stands in ``signoff/pending``.

Read-back
=========

The read-back compares the top's hand-off Liberty with the routed top at one load and slew point
an arc. Five setup arcs of paddr[10] to paddr[15] at pclk differ by 10.4 to 11.2 ps at the slow
and typical corners, against 10 ps allowed; every other port and the fast corner agree. The cause
was not looked into. The check was first seen to fail, with the corrected script, on a count of
646 unannotated drivers against 638 open outputs, before it counted the idle revision ties' unloaded
nets as well.

Figures
=======

The figures of both levels, from sign-off and the project's scripts, are given below.

======================================  =================  =================
Figure                                  orc_top            orc_cal
======================================  =================  =================
Setup, worst mode (ns)                  +0.222 (capture)   +0.611
Setup, func_cal / func (ns)             +0.351             +0.611
Hold, worst mode (ns)                   +0.114             +0.129
Power, sustained frames, typical (mW)   32.91 (both)       12.46
Placed cells / function cells           36,778 / 35,805    12,024 / 11,595
Cell area (um2)                         655,419            209,743
Spare cells, area, share                957, 12,049 um2,   429, 5,401 um2,
                                        1.84%              2.58%
Largest distance to a group (um)        271.3              287.6
IR at workload power, sign-off          VSS 0.412%, VDD    0.033%
                                        0.359%, VDD_CAL
                                        0.132%
IR at 1.25 x, partition on (estimate)   VSS 0.514%, VDD    0.058%
                                        0.447%; summed
                                        VSS 0.560%,
                                        VDD_CAL 0.224%
IR at 1.25 x, partition off (estimate)  VDD 0.444%, VSS    off
                                        0.463%
Coverage, lines and branches            99.6%, 98.8%       99.6%, 98.6%
Mutants, all and control                27 of 30, 18 of   30 of 30, 19 of
                                        20                 20
======================================  =================  =================

Clean clone
===========

``make signoff`` on a clean clone of commit b5ccb73, which holds this record, its corrected
scripts and the open item in ``signoff/pending``, rebuilt both levels in 62 minutes with DEFs
identical to this run's. It gave SIGNOFF PASS for the partition and SIGNOFF OPEN for the top
(29 passed; open: gatesim), every project check passed but the read-back, with the same five arcs,
and the hand-off folder was built from the clean commit (406 files). No ``make release`` was run,
since its bars take nothing open.
