#########################################################################
Run route-20: sign-off with the write-back gate
#########################################################################

Run route-20 is ``make signoff SIGNOFF_FLAGS=--record`` on commit fa63b24, which rebuilt the top
from the RTL with the partition's write-back valid gated by the partition reset (commit 02b0c44,
specification section 7.2), in 61 minutes on eight layout threads and eight sign-off jobs. The
partition's netlist and layout are those of run route-19. ``runs/signoff.csv`` holds its figures.
Both levels are signed off, and every project check passed.

Results
=======

.. code-block:: text

   SIGNOFF PASS orc_cal: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS orc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  gatesim      20 of 20 items passed, 561 s          (orc_top)
   check_floorplan: PASS, 0 faults (placed and final)   CLAMPS PASS   ISO PASS   SCAN PASS
   rtl: RESET4 PASS   netlist: RESET4 PASS   IDDQ PASS (VDD_CAL up and down)   FLAT TIMING PASS
   IR, partition on   IR PASS        IR, partition off  IR PASS
   correlate: orc_cal func: largest difference 0.0095 ns, 0 of 40 ends beyond the aim of 0.020 ns
   correlate: orc_top func_cal: largest difference 0.0114 ns, 0 of 40 ends beyond the aim of 0.020 ns
   HANDOFF DONE (406 files and the manifest)
   READBACK slow PASS (worst +8.7 ps)   typ PASS (+7.8 ps)   fast PASS (+5.0 ps)

The read-back ran with the check of commit cb91ddb, which times each input of the routed top with
every other input at its slew limit, as the timing model is made. Its earlier form missed on the
setup arcs of paddr[10] to paddr[15] in run route-19.

How the layout was reached
==========================

The gate changes orc_top alone. Synthesized like the Release 1.1 synthesis, as before, the top has
24,608 cells (24,630 in run route-19), and its layout is a new draw. The first ECO of that draw,
with the flow of run route-19, gave these figures at sign-off (``signoff run --only`` on the
layout):

============================  ==============  ======================================
Figure                        First ECO       Note
============================  ==============  ======================================
Setup / hold (ns)             +0.171, +0.108  met
Power, both levels (mW)       33.01           over the 33.0 of the release order
Top power (mW)                20.55           20.45 in run route-19
============================  ==============  ======================================

Against run route-19 the top's power moved mostly in the clock tree (+0.095 mW) and in logic that
setup repair rebuilt (+0.143 mW), with less in setup repair buffers (-0.093 mW). The clock tree
builder made 1,182 leaves for 5,751 sinks, against 1,400 for 5,750 in run route-19, and the clock
stage then sized 377 of them up to buf_4 (171 in run route-19), because their register pins saw
more than 0.12 ns of slew on the placement's estimate.

Two ECO changes were tried, each on the same routed layout.

1. Power recovery in the ECO after setup repair, with cells sized down on paths above 0.30 ns of
   slack. The repair took it back: the worst end, u_cal/scan_en at +0.074 ns in the flow's timing,
   lies below that margin, so the step counted as a loss of slack. The layout was unchanged, and
   the step was removed.
2. The clock leaves back to buf_2 where the routed wires allow. On the extracted wires, 151 of the
   377 buf_4 leaves keep their register pins within 0.12 ns at the slow corner as buf_2, and go
   back to it before the ECO's repairs (commit 38e08cf). Top power fell from 20.55 to 20.44 mW,
   both levels from 33.01 to 32.90 mW; setup rose to +0.189 ns, hold stayed at +0.108 ns, and the
   clocks and electrical checks passed. This is the layout that was signed off.

Random start states
===================

The top's gate-level runs from random start states, 4 of 20 failing in run route-19, all pass.
Before the layout, the RTL with the gate ran every bench run from random start seeds 1 to 24 in the
simulator with random register values (``+verilator+rand+reset+2``): 240 of 240 passed, where the
RTL without it fails the apb run from seed 6. ``make powerup-proof`` shows that the gate changes no
value in any state of the hardware.

Figures
=======

============================================  =================  =================
Figure                                        orc_top            orc_cal
============================================  =================  =================
Setup, worst mode (ns)                        +0.189             +0.611
Hold, worst mode (ns)                         +0.108             +0.129
Power, sustained frames, typical (mW)         32.90 (both)       12.46
Placed cells / function cells                 36,912 / 35,939    12,024 / 11,595
Cell area (um2)                               654,443            209,743
Spare cells, area, share                      957, 12,049 um2,   429, 5,401 um2,
                                              1.84%              2.58%
Largest distance to a group (um)              271.3              287.6
IR at workload power, sign-off                VSS 0.422%, VDD    0.033%
                                              0.367%, VDD_CAL
                                              0.132%
IR at 1.25 x, partition on (estimate)         VSS 0.528%, VDD    0.058%
                                              0.458%; summed
                                              VSS 0.573%,
                                              VDD_CAL 0.224%
IR at 1.25 x, partition off (estimate)        VDD 0.455%, VSS    off
                                              0.476%
Flat timing, setup / hold (ns)                +0.189 / +0.108
Clock insertion at slow, top's tree (ns)      2.001 to 2.588
Coverage, lines and branches                  99.6%, 98.8%       99.6%, 98.6%
Mutants, all and control                      27 of 30, 18 of    30 of 30, 19 of
                                              20                 20
============================================  =================  =================

The top's power by group (``make power-report``), in mW: registers' clock pins 5.39, registers'
data 4.01, clock tree 3.47, clock gates 0.25, setup repair 1.05, design and hold repair and port
buffers 1.26, other logic 2.76, SRAMs 2.25; 20.44 in all.
