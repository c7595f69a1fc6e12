#########################################################################
Run trial-125-1: both levels at 125 MHz with the current floorplan
#########################################################################

Run trial-125-1 builds both levels of the folded Release 1.3 sources (REVISION 0x10) at the fast
grade's core period of 8.000 ns, with the floorplan, clock trees, scan, clock gates, on-chip
variation and uncertainty of the 115 MHz flow, and no change of RTL. It was made on commit 37b6542
with ``make THREADS=4 SPEED_GRADE=125``, which reaches synthesis and every stage, in a build folder
of its own. The run names each path class that fails or stays under 0.1 ns at 125 MHz, with its
cause and the fix planned for the second step of Release 2.0.

The partition went first. It synthesized to 8,504 cells at 8.000 ns, and ``make route-cal eco-cal``
took it through its ECO stage, because it met setup at every stage. Its timing views were written
from that database, and the top's clock and route stages used them. The top synthesized to 24,831
cells (24,608 at 8.695 ns in run route-20). ``make place-top build/orc_top/5_route.odb`` stopped, as
intended, at the route stage's check that setup is met on the global routes:

.. code-block:: text

   orc_top global:  slow setup slack -0.427 tns -1.364   hold slack 0.240
                    fast setup slack  1.753 tns  0.000   hold slack 0.101
                    cells 36553   area 659438 um2
   routing: setup misses by 0.427 ns on the global routes, more than the 0.000 ns that detailed
            routing may start from
   orc_cal eco:     slow setup slack  0.284   hold slack 0.339;  fast hold slack 0.124
                    cells 12617   area 214174 um2; 0 routing violations, 0 antenna violations

Layout-only trials
==================

Three trials went past the flow, with scripts kept outside the repository.

1. Routed. The rest of the route stage ran on the top's global routes despite the setup gate:
   detailed route (0 violations), extraction as sign-off extracts, and the stage's repair round on
   those parasitics. Setup read -0.428 ns before the repair and after it (TNS -1.405 and
   -1.412 in the stage reports), because the repair cannot shorten the misses. Hold at the fast corner was +0.099 ns. The class
   figures below come from this layout, timed one mode a session at the slow corner on its extracted
   SPEF, as the flow's ECO and correlation sessions time.
2. Partition sign-off. ``signoff run signoff/orc_cal_125.toml --only slack,clocks,electrical`` on
   the partition's ECO layout passed all three checks: setup +0.2845 ns, hold +0.1240 ns, the flow's
   figures to the picosecond.
3. SRAM clock lead. On the top's global routes, each SRAM's clock pin was moved from its leaf to a
   new buf_8 fed from a net higher up the same tree, so that it arrives 0.48 to 0.57 ns earlier at
   the slow corner (0.18 to 0.23 ns earlier at the fast corner). Nothing was repaired afterwards.
   The new buffers put up to three extra loads on leaf nets, so the kit's fanout limit of 8 was not
   kept.

``signoff run --early`` of both levels at the grade passed lock, exceptions, constrained and sdc
(SIGNOFF PARTIAL). The top's run was on its placed DEF with the partition's placed views.

.. code-block:: text

   orc_cal_125 early:  PASS lock 3 of 3, exceptions 3 of 3, constrained 26 of 26, sdc 29 of 29
   orc_top_125 early:  PASS lock 3 of 3, exceptions 3 of 3, constrained 33 of 33, sdc 39 of 39
   orc_cal_125 timing: PASS electrical 28 of 28, slack 63 of 63, clocks 15 of 15
                       period_ns=8 setup_slack_ns=0.28451 hold_slack_ns=0.12398

Path classes
============

The worst path of each class is given below at the slow corner in func_cal, on the global routes
(the flow's estimates, one mode a session) and on the routed trial's extracted parasitics. Slack is
in ns. Every failing end starts at pmu_cal_iso or pmu_cal_rst_n. In func_iso, where pmu_cal_iso is
held, the top's worst path is +0.089 ns. Where a 115 MHz figure is known, it is that of run
route-20, or of run route-5 for the loss log and the product sums.

=====================================================  ========  ========  ========
Class and worst end                                    115 MHz   Global    Routed
=====================================================  ========  ========  ========
512-word SRAM read, weight bank 2 into its register              +0.198    +0.089
512-word SRAM read, loss log into its register         +0.398    +0.722    +0.361
256-word SRAM read, occupancy images                             +0.261    +0.197
256-word SRAM read, threshold table                              +0.954    +0.536
256-word SRAM read, target masks                                 +1.001    +0.771
pmu_cal_iso to the partition's clock gate enable                 -0.342    -0.428
pmu_cal_rst_n to the partition's clock gate enable               -0.280    -0.352
pmu_cal_iso through the clamps to the APB response               -0.221    -0.166
pmu_cal_iso through the clamps to the compare unit     +0.189    -0.111    -0.131
Pixel input, s_pix_tvalid to a weight bank address               +0.506    +0.265
Pixel output, s_pix_tready                                       +1.509    +1.934
Move input, m_move_tready to the round counters                  +0.335    +0.325
Move output, m_move_tdata                                        +2.495    +2.410
APB input (pclk)                                                 +7.499    +7.491
APB output (pclk)                                                +8.900    +8.899
Power output, pmu_cal_req                                        +0.626    +0.904
Front end, product sums                                +0.742    +1.118    +1.274
Front end, accumulation                                          +1.469    +1.461
Front end, bank select into the products                         +0.245    +0.250
Compare unit                                                     +1.267    +1.566
Planner, occupancy row into distance round 0                     +0.418    +0.551
Move and log writer                                              +0.984    +1.084
Partition, worst (histogram bank 2 read)               +0.611    +0.325    +0.284
Partition, logic (fit fetch)                                               +0.574
Top into the partition                                           +1.355    +1.112
Partition out to the top                                         +5.042    +5.066
Scan capture, worst (weight bank 2 read)                         +0.198    +0.089
Scan shift, worst                                                          +4.152
Crossing clk to pclk, bound 8.000 ns                             +4.207    +4.152
Crossing pclk to clk                                             +5.804    +5.900
Reset ports, bound 8.000 ns                                      +4.259    +4.214
=====================================================  ========  ========  ========

The partition's global figure is its own stage report, and its routed figure its ECO stage and
sign-off. The 115 MHz figure for the pixel interface and the others left blank was not recorded by
class in the earlier runs.

SRAM reads
----------

The macros' access at the tree's slew is 6.80 ns derated for 512 words and 5.45 ns for 256 words
(specification, section 13.2), which leaves about 0.6 and 1.9 ns at 125 MHz for a register at the
pins. The weight banks lose most of theirs on the way: bank 2's DOUT[42] passes two inverters and
two load buffers (0.59 ns) before its register, whose placement follows the register's loads in the
front end rather than the macro. The occupancy read loses 1.69 ns in six buffers across the compare
unit. The loss log's register is fed straight (+0.662 ns before the repair round, which added a load
buffer), and the histogram banks in the partition pass two buffers (+0.284 ns). The planned fix is
in the layout: each read-data register is placed at its macro's DOUT pins, which should give back
about 0.5 ns on the weight banks and 1.6 ns on the occupancy read. The clock lead trial gained the
same on every read without touching the registers:

==========================================  ==========  ==========
Figure (global routes, ns)                  No lead     Lead
==========================================  ==========  ==========
SRAM clock arrival, slow                    2.20-2.43   1.70-1.87
Read into registers, worst                  +0.198      +0.703
Enables' setup, worst (loss log A_WEN)      +1.307      +0.668
Enables' setup, weight and table banks      +5.1-6.3    +4.5-5.8
Inputs' hold, slow, worst                   +0.213      +0.737
Inputs' hold, fast, worst                   +0.085      +0.286
Whole top, hold at the fast corner          +0.081      +0.062
==========================================  ==========  ==========

The lead is held back as the second choice. Its cost is at the enables, whose worst path comes from
the move queue in 24 levels, and in the tree, whose leaves must stay within 8 loads. A lead also
relaxes the inputs' hold by as much at the slow corner, so part of the hold repair on the SRAM
inputs could go.

pmu_cal_iso and pmu_cal_rst_n
-----------------------------

The port's budget of 4.4 ns counts from the mean clock arrival at the registers, 2.44 ns at the slow
corner, so pmu_cal_iso arrives at 6.99 ns. From the north edge it runs about 2 mm south through
three buf_16 (0.38 ns), the pass logic (0.44 ns), 0.42 ns of long-wire buffers and the clamp
enable's buffer tree (0.58 ns). The partition's clock gate sits near the root of the tree, because
the top balances the partition's own insertion, so its enable is checked against a clock at 0.59 ns,
1.85 ns before the mean: -0.428 ns with 17 levels, 1.54 ns of cells and 0.09 ns of wire. The clamped
write-back leaves the band at 8.96 ns and crosses 0.6 ns of wire and two NANDs of the write-back mux
into u_cmp.thr_wdata (-0.131 ns, 23 levels), and the clamped bus response takes the same way into
u_apb.u_core.xfer_rdata (-0.166 ns). At 115 MHz the same paths had the 0.695 ns more.

The planned fix is an RTL register stage: pmu_cal_iso and pmu_cal_rst_n each pass one flop beside
their pins, and the pass logic, the clamp enable and the clock gate enable take the registered
values. It costs one core cycle in the isolation response and none of the 12 cycles of the image to
move latency, because no frame path passes it. The paths then start at a register at the mean
arrival, and the estimate is about +3.5 ns at the clamped ends and +3.9 ns at the gate. The clamps
then close one cycle after pmu_cal_iso rises, but the rule that VDD_CAL may be switched off four
cycles after it stays, because only pass takes the new registers while the partition-on flag and the
reset request keep sampling the ports, so the partition reset still falls three cycles after
pmu_cal_iso rises (design review, section 7, finding G1). A register in the clamp band on the
write-back and the response alone would keep the present rules and give about +0.8 ns at those ends,
but the clock gate's enable would still need its own register.

Ports, front end, compare, planner and partition
------------------------------------------------

The port registers lie within -0.09 and +0.15 ns of the mean arrival at the slow corner, so the port
budgets are spent in the paths themselves. s_pix_tvalid fans out through five buffers into the
weight refresh, where a nor2_1 drives a long wire (0.58 ns). m_move_tready takes the queue's pop
decision through 22 levels into the round counters. Both keep about 0.3 ns, and the planned fix is
in the layout (sizing the fanout trees and keeping the logic by the west pins). If the layout does
not give 0.1 ns more, a skid register on m_move_tready costs one cycle of back-pressure response and
no cycle of the latency. The move output keeps 2.41 ns of its 3.9 ns, so the registers by the pins
are not needed.

The front end's product sums (33 levels of adder, 6.00 ns of cells and 0.02 ns of wire) keep +1.27
ns, against +0.742 ns in run route-5 (the cause was not looked into), and the bank select into the
products keeps +0.25 ns. The compare unit keeps +1.57 ns and the planner +0.55 ns over 35 levels
from the occupancy row into round 0. These stay under watch. If the planner falls under 0.1 ns, a
fourth planner stage uses one of the two reserve cycles (10 of 12) and should give about half a
stage. The partition meets sign-off at +0.285 ns, worst on a histogram read through two buffers, and
its logic keeps +0.57 ns. The path into the partition keeps +1.11 ns behind a hold chain of 14
buf_1.

Scan capture has no path of its own below the functional ones, and shift keeps +4.15 ns. The
crossings keep over 4 ns against their bound of 8.000 ns.

Clock trees
===========

Insertion delays of the routed trial are given below in ns, measured from the clock port without
on-chip derates, on the extracted parasitics. The partition's tree is measured on its ECO database
from its clock pin.

=====================================  =====  ====================  =====  ====================  =====
Tree                                   Sinks  Slow min, mean, max   Skew   Fast min, mean, max   Skew
=====================================  =====  ====================  =====  ====================  =====
clk, always-on registers               5,801  2.353, 2.439, 2.859   0.506  0.948, 0.985, 1.165   0.217
clk, SRAM clock pins                   8      2.250, 2.290, 2.321   0.072  0.908, 0.922, 0.949   0.042
clk, port to the partition's pin       1      0.974                        0.389
clk, partition's clock gate            1      0.587                        0.232
clk, partition pin to its sinks        1,749  1.226, 1.356, 1.581   0.355  0.511, 0.553, 0.629   0.118
pclk                                   95     0.353, 0.373, 0.388   0.035  0.145, 0.153, 0.160   0.015
=====================================  =====  ====================  =====  ====================  =====

The stock tree gave 2.25 to 2.86 ns at the slow corner, against 2.00 to 2.59 ns in run route-20, so
the tree designed from the floorplan that the plan calls for is still to come.

Cells
=====

The flow counts 36,553 cells at the top's global route and 36,761 after the routed trial's repair
round. Less the 957 spares and 16 revision ties, that is 35,580 and 35,788 function cells, against
the bar of 37,000. These are the flow's counts before the finish and ECO stages, not sign-off's.

Bench at 8.000 ns
=================

``signoff run signoff/orc_top_125.toml -j 2 --only design,bench`` on commit 99f13d4 failed as before:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 82 s
           fail run/test=resets: BENCH FAIL at 758578.389 ns: reset sweep on side 2 did not span
           the transfer (0 normal, 20 refused)

Side 2 is the presetn sweep of the resets run, which reads and writes the threshold word at 0x1134
and asserts presetn 1 ns after the setup edge and after each of the next nine pclk edges, so its
last point lies 180 ns into the transfer at any core period. A transfer that follows another waits
for the previous acknowledge to fall before it crosses the handshake, and it took 8 to 11 pclk edges
at the core periods tried. At 8.000 ns the clocks keep a ratio of exactly 2.5, so every pclk edge
falls 2.611 ns before or 1.389 ns after a core edge, and every transfer completes at the tenth edge,
one edge after the sweep's last point. All 20 points therefore met a transfer in flight, which a
presetn reset ends without a response (interface specification, section 6.2), and every word and
neighbour check of the run passed, so the design behaves as specified and the sweep is at fault.
A copy of the bench with prints, not committed, showed that the sweep passes at 8.695 ns on a
single point (the write at the last offset, answered at the ninth edge) and fails at 8.8 and 9.0 ns
as well, and that the core reset sweep (side 1, 24 core edges) stops two core edges before the end
of the transfer at 8.000 ns. The planned fix for the second step is a bench change in both sweeps:
the offsets run on until a read and a write at one offset have both completed before the reset
asserts, at most 48 offsets with a failure past them, and both outcomes stay required, so every
cycle of the transfer is swept at any core period. With that change the copy passed the resets run
at core periods of 7.5 to 9.0 ns, ending the presetn sweep after 9 to 11 offsets and the core sweep
after 23 to 28. The fixed ratio also leaves the crossing only two phases at 8.000 ns, so a step of
the APB clock's phase between sweep points is planned with it and is not yet tried.

What failed or was not run
==========================

* The top was not routed by the flow, since setup fails on the global routes, and no sign-off timing
  ran on it. Its routed figures come from the layout-only trial.
* The bench at the grade, ``signoff run signoff/orc_top_125.toml --only bench``, failed one run of
  ten: ``run/test=resets: BENCH FAIL at 758578.389 ns: reset sweep on side 2 did not span the
  transfer (0 normal, 20 refused)``. Every other run passed, with 2,048 frame cycles, a move latency
  of 10 cycles and 41,020 refit cycles. The APB reset sweep was not looked into further.
* Power was not measured at either grade, and the clock lead trial was not repaired or routed.
* Hold was judged at the fast corner on the flow's reports and the trial sessions only.
