#########################################################################
Run trial-125-2: both levels at 125 MHz on the registered power controls
#########################################################################

Run trial-125-2 builds both levels at the fast grade's core period of 8.000 ns on the RTL and
constraints of commit 33d3508. There pass, and with it the clamps, the partition's clock gate
enable and cal_ready, takes pmu_cal_iso and pmu_cal_rst_n only through registers in function mode,
its test-mode select is the kit multiplexer of ``orc_test_mux`` (commit 440eda3), and the partition
reset synchronizer is fed only in function mode and kept off the scan chains (commit 3df5517). The
floorplan, clock trees, scan, clock gates, on-chip variation and uncertainty are those of the
115 MHz flow. The run repeats the classes, figures and layout-only trials of run trial-125-1, and
was made with ``make SPEED_GRADE=125`` at 8 threads, in a build folder of its own. Figures marked
global rest on the flow's estimates of the global routes.

A first pass of this run, on commit aca5972 with the RTL of 57eacdd, stopped at the route stage's
setup gate at -0.166 ns. Synthesis had built the test-mode select of pass from gates with a
redundant term (``_1134_ a21o``, whose second term covers the first while test_mode is 0), so
pmu_cal_iso still reached 148 ends in func_cal: the partition's clock gate enable at -0.136 ns
global and -0.166 ns routed, and the clamped paths into the APB core (-0.004 ns) and the compare
unit (+0.079 ns). pmu_cal_rst_n and pmu_cal_ack ended at their registers (+2.169 and +2.222 ns).
Commit 440eda3 fixed the select, and every figure below comes from the repeat on 33d3508.

The partition went first. Its netlist header records a hash of the RTL sources, so its stages ran
again, and it synthesized to 8,504 cells as in trial-125-1. Every figure of it repeated
trial-125-1's to the picosecond. The top synthesized to 24,813 cells (24,831 in trial-125-1).
``make SPEED_GRADE=125 place-top build/orc_top/5_route.odb`` took 12 min 57 s with both synthesis
runs and the partition's stages, and the top reached its global routes after 6 min 30 s. Setup is
now met there, so the route stage went past its gate, routed the top (0 violations), ran its
repair round on extracted wires and routed again (0 violations, no antenna violation):

.. code-block:: text

   orc_top clock:   slow setup slack -0.043 tns -0.043   hold slack 0.268
                    fast setup slack  2.360 tns  0.000   hold slack 0.090
                    worst u_fe.u_sums.products[95]
   orc_top global:  slow setup slack  0.204 tns  0.000   hold slack 0.292
                    fast setup slack  2.403 tns  0.000   hold slack 0.100
                    worst u_fe.u_sums.products[119]
                    cells 36355   area 651778 um2
   route: 0 violations left
   route: 0 violations left after repair
   orc_cal eco:     slow setup slack  0.284   hold slack 0.339;  fast hold slack 0.124
                    cells 12617   area 214174 um2
                    0 routing violations, 0 antenna violations

The route stage does not extract its layout after the repair round, so the routed figures of this
record come from the routed trial below, which runs the same sections on the global routes that
the stage wrote. Its repair placed one hold buffer fewer than the stage's own (302 against 303).

Trial targets
=============

The layout-only trials of trial-125-1 are make targets, and every figure below is made again by
the target named with it. Each trial reads the global routes that the route stage writes before
its setup gate, and writes to ``build/trial`` only.

==========================================  ====================================================
Target                                      Made
==========================================  ====================================================
``make SPEED_GRADE=125 trial-classes``      classes of the partition after its ECO on its
                                            extracted wires, and of the top on its global routes
``make SPEED_GRADE=125 route-trial-top``    routed trial, and its classes on its extracted wires
``make SPEED_GRADE=125 lead-trial-top``     SRAM clock lead, and the SRAM figures with and
                                            without it
``make SPEED_GRADE=125 path-classes``       classes of any database (``CLASS_DB``, ``CLASS_SPEF``,
                                            ``CLASS_LEVEL``)
==========================================  ====================================================

The classes are listed with their modes and objects in ``flow/orc_top/path_classes.tcl`` and
``flow/orc_cal/path_classes.tcl``. Each is timed one mode and corner a session, with on-chip
variation as the flow's ECO and correlation sessions time, and each session writes its constraints
with write_sdc beside its report. ``trial-classes`` took 14 s. trial-125-1 did not record how its
classes were drawn, so a class that it did not name by its ends (the compare unit, the move and
log writer) may not be drawn alike.

1. Routed (``route-trial-top``, 8 minutes with its classes). The route stage's sections after the
   gate ran on the top's global routes: detailed route (0 violations), extraction as sign-off
   extracts, and the stage's repair round on those parasitics (14 resized cells and 11 buffers for
   slew, 14 resized cells for setup, 302 hold buffers and 6 resized cells), then the routes again
   (0 violations, no antenna violation). Setup read -0.048 ns (TNS -0.078) before the repair and
   +0.183 ns after it, hold at the fast corner +0.068 and +0.114 ns. The layout was extracted
   again for its classes.
2. SRAM clock lead (``lead-trial-top``, 19 s). On the top's global routes, each SRAM clock pin left
   its leaf for a new buf_8 fed from the net higher up the same tree whose arrival comes nearest to
   a lead of 0.5 ns. A tap is taken only on a net with fewer than 8 loads, and a buffer whose
   measured lead falls more than 0.1 ns short moves one net up. Two rounds moved three taps (the
   target masks and threshold table, then the occupancy images), and the leads came to 0.449 to
   0.593 ns at the slow corner. Every SRAM had a leaf of its own, so the eight leaves were removed.
   No clock net has more than 8 loads (0 of 1,654). Nothing was repaired afterwards.

``signoff run --early`` of both levels at the grade passed lock, exceptions, constrained and sdc
(SIGNOFF PARTIAL), in 35 and 126 s with ``-j 4``, each with ``--out`` a folder of its own. The top's
run was on its placed DEF with the partition's placed views (``-D cal_views=build/orc_cal/views``).

.. code-block:: text

   orc_cal_125 early:  PASS lock 3 of 3, exceptions 3 of 3, constrained 26 of 26, sdc 29 of 29
   orc_top_125 early:  PASS lock 3 of 3, exceptions 3 of 3, constrained 33 of 33, sdc 39 of 39
                       timed_endpoints=55272 exceptions=10 excepted_endpoints=5080

Power controls
==============

The three power-control ports are timed against their 4.4 ns budget from the mean clock arrival,
with no false path, multicycle path or max or min delay on them in function mode. The SDC that
each class session wrote on the global routes (``build/trial/classes/global/MODE_CORNER.sdc``)
holds the lines below, and sign-off's effective SDC of the early run holds the same lines without
the reference pin, since its clocks are ideal:

.. code-block:: text

   func_cal:  set_input_delay 4.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [...]
                  [get_ports {pmu_cal_iso}]                    (pmu_cal_rst_n, pmu_cal_ack alike)
              set_case_analysis 0 [get_ports {scan_en}]
              set_case_analysis 0 [get_ports {test_mode}]
   func_iso:  set_case_analysis 0 [get_pins {u_iso.iso_open$_DFF_PP0_/Q}]
              set_case_analysis 1 [get_ports {pmu_cal_iso}]
              set_case_analysis 0 [get_ports {scan_en}]
              set_case_analysis 0 [get_ports {test_mode}]

The two function modes' files differ in these two case lines alone. Their exceptions are the
crossings, the reset ports and the scan ports. The ends that each port reaches in func_cal at the
slow corner are given below, with the worst setup slack of each end in ns and the worst hold slack
at the fast corner.

=============  =========================  ===========  ========  ========  ========  ========
Port           Ends reached               Worst end    Global    Routed    Hold,     Hold,
                                                                           global    routed
=============  =========================  ===========  ========  ========  ========  ========
pmu_cal_iso    u_iso.iso_open, and        iso_open     +1.863    +1.918    +0.227    +0.189
               u_iso.on_flag (+1.913
               global, +1.972 routed)
pmu_cal_rst_n  u_iso.rst_request alone    rst_request  +2.083    +2.160    +0.204    +0.160
pmu_cal_ack    u_iso.on_flag alone        on_flag      +2.021    +2.064    +0.233    +0.200
=============  =========================  ===========  ========  ========  ========  ========

So the worst path from each port ends at its register, and no path from the three ports reaches
the partition's clock gate enable or a clamp in func_cal. In the class sessions the worst path to
the clock gate enable and through the clamps starts at u_iso.rst_request, and find_timing_paths
in a session set up the same way (not a make target) found no path from any of the three ports to
the clock gate enable or through the 74 clamp enables. There the select pin of
``u_iso.u_pass_mux.u_cell`` holds 0 by case analysis, so pmu_cal_iso stops at the mux's test
input. The worst path from pmu_cal_iso on the global routes is short:

.. code-block:: text

   clock network delay (mean arrival)              2.42
   input external delay                   4.40     6.82
   pmu_cal_iso (in)                                6.84
   input72610/X       sg13g2_dlygate4sd3_1  0.67     7.51
   u_iso._032_/Y      sg13g2_inv_2          0.08     7.59
   max_length57089/X  sg13g2_buf_1          0.27     7.86
   u_iso.iso_open$_DFF_PP0_/D                      7.86   required 9.73   slack +1.86

The flow's own reports show the same. The clock stage's and the global route's lists of the 30
worst setup ends of clk hold no end in u_iso. The registered paths keep a margin:

============================================  ===========  ===========
From the registers of u_iso (ns)              Global       Routed
============================================  ===========  ===========
To the partition's clock gate enable          +2.978       +3.134
Through the clamps to the APB response        +0.938       +1.558
Through the clamps to the compare unit        +1.656       +1.544
============================================  ===========  ===========

The clamped paths into the APB core keep the least. Most of their delay lies after the clamps,
in the APB core's read select, where an a22oi_1 and a nand2_1 drive 0.05 to 0.06 pF at
0.5 to 0.7 ns of slew into xfer_rdata[31]. Repair leaves them, because they meet with more than
its margin of 0.17 ns.

func_iso still times the clamped paths as closed. There the case value reaches every clamp
enable and the clock gate enable, and no path runs through a clamp. Its worst path is the weight
bank read that limits func_cal (+0.288 global, +0.183 routed):

.. code-block:: text

   func_iso, isolation flop output          constant   0 on 1 pin
   func_iso, clamp enables                  constant   0 on 74 pins
   func_iso, partition clock gate enable    constant   0 on 1 pin
   func_iso, clamps to the APB response     untimed (no path through the clamp enables)
   func_iso, partition out to the top       untimed (no path from the partition's outputs)
   func_cal, clamp enables                  X on 74 pins

Path classes
============

The worst path of each class of trial-125-1 is given below at the slow corner in func_cal, on the
global routes and on the routed trial's extracted wires, beside trial-125-1's figures. Slack is in
ns, and global figures are the flow's estimates. The partition's global figure is its own stage
report, and its routed figure its ECO stage.

=====================================================  ========  ========  ========  ========
Class and worst end now                                trial-125-1         trial-125-2
-----------------------------------------------------  ------------------  ------------------
\                                                      Global    Routed    Global    Routed
=====================================================  ========  ========  ========  ========
512-word SRAM read, weight banks (bank 1)              +0.198    +0.089    +0.288    +0.183
512-word SRAM read, loss log into its register         +0.722    +0.361    +0.375    +0.566
256-word SRAM read, occupancy images                   +0.261    +0.197    +0.843    +0.727
256-word SRAM read, threshold table                    +0.954    +0.536    +0.917    +0.507
256-word SRAM read, target masks                       +1.001    +0.771    +0.856    +0.632
pmu_cal_iso to the partition's clock gate enable       -0.342    -0.428    no path   no path
pmu_cal_rst_n to the partition's clock gate enable     -0.280    -0.352    no path   no path
pmu_cal_iso through the clamps to the APB response     -0.221    -0.166    no path   no path
pmu_cal_iso through the clamps to the compare unit     -0.111    -0.131    no path   no path
Pixel input (s_pix_tvalid)                             +0.506    +0.265    +0.362    +0.184
Pixel output, s_pix_tready                             +1.509    +1.934    +2.105    +2.280
Move input, m_move_tready                              +0.335    +0.325    +0.471    +0.488
Move output, m_move_tdata                              +2.495    +2.410    +2.654    +2.695
APB input (pclk)                                       +7.499    +7.491    +7.221    +7.250
APB output (pclk)                                      +8.900    +8.899    +8.891    +8.832
Power output, pmu_cal_req                              +0.626    +0.904    +0.884    +1.181
Front end, product sums                                +1.118    +1.274    +0.956    +1.061
Front end, accumulation                                +1.469    +1.461    +1.324    +1.375
Front end, bank select into the products               +0.245    +0.250    +0.364    +0.209
Compare unit, register to register                     +1.267    +1.566    +3.269    +3.224
Planner, occupancy row into the source columns         +0.418    +0.551    +0.926    +1.162
Move and log writer, register to register              +0.984    +1.084    +0.601    +0.752
Partition, worst (histogram bank read)                 +0.325    +0.284    +0.325    +0.284
Partition, logic (fit fetch)                                     +0.574              +0.574
Top into the partition (reset synchronizer)            +1.355    +1.112    +1.253    +1.324
Partition out to the top (bus_ack)                     +5.042    +5.066    +2.529    +3.067
Scan capture, worst (tester reset into the partition)  +0.198    +0.089    -0.009    +0.134
Scan shift, worst                                                +4.152    +5.113    +5.081
Crossing clk to pclk, bound 8.000 ns                   +4.207    +4.152    +5.113    +5.081
Crossing pclk to clk                                   +5.804    +5.900    +5.948    +5.916
Reset ports, bound 8.000 ns                            +4.259    +4.214    +1.714    +2.094
func_iso, worst                                                  +0.089    +0.288    +0.183
Hold at the fast corner, whole top                     +0.081    +0.099    +0.059    +0.114
=====================================================  ========  ========  ========  ========

The worst reset port path ends at the tester's input of the partition's reset multiplexer, where
test_mode's case value stops it, so it counts only against the 8.000 ns bound.

Capture mode
============

The worst path in capture is the tester's reset into the partition. The flow's layout mode holds
test_mode at 0 and never times it, and it misses by 0.009 ns on the global routes. It starts at
pass_late, runs through the reset hold and the reset multiplexer on buf_1 wires that no repair has
sized, and ends at u_cal/rst_n, where the partition's view asks 2.93 ns of setup against a
partition clock that arrives 1.7 ns before pass_late's. The lines below are from report_checks in
a capture session on the global routes, set up as the class sessions are:

.. code-block:: text

   u_iso.pass_late$_DFF_PP0_/CLK                          2.63
   u_iso.pass_late$_DFF_PP0_/Q     sg13g2_dfrbpq_1  0.40    3.02
   u_iso.u_rst_hold.u_cell/X       sg13g2_and2_1    0.20    3.23
   two buffers                     sg13g2_buf_1     0.89    4.11
   u_iso.u_rst_mux.u_cell/X        sg13g2_mux2_1    0.44    4.55
   three buffers                   sg13g2_buf_1     1.23    5.78   at u_cal/rst_n
   u_cal/clk                                                8.90
   uncertainty, pessimism, setup of the partition's view   -3.13    5.77   slack -0.009

The routed trial gives +0.134 ns on the same path. The top's ECO stage, which the trial stops
before, now repairs setup in capture mode and then restores the layout mode's constraints (commit
216488b). At 115 MHz this path had missed by 0.276 ns at sign-off before that repair, as that
commit records. Its repair at 8.000 ns was not run here.

What limits each class
======================

The classes under 0.3 ns of slack, and those that a change of the third step serves, are given
below with their slack, their cause now and the change that is planned for them.

==========================  ========================================  ==============================
Class                       Limited now by                            Change
==========================  ========================================  ==============================
Weight bank reads           6.80 ns of access, then two buf_1 (0.45   read registers at the DOUT
                            ns) from DOUT[54] of bank 1 to its read   pins, with the SRAM clock lead
                            register placed by its loads (+0.183      as the second choice (+0.750
                            routed)                                   global with the lead)
Pixel input                 s_pix_tvalid through 11 gates and 9       the port fanout (fanout trees
                            buffers, with an a21oi_1 driving 0.07 pF  by the west pins)
                            at 0.94 ns of slew into a weight bank
                            address register (+0.184 routed)
Bank select, products       an a22oi_1 driving the select across the  the port fanout's sizing of
                            products (1.30 ns at 1.66 ns of slew),    fanout trees
                            which the routed repair round left in
                            place when it resized 14 cells on these
                            ends (-0.048 before it, +0.209 after)
Tester reset, capture       buf_1 wires in capture, which the layout  the top's ECO stage repairs it
                            mode does not see (-0.009 global, +0.134  in capture mode (216488b); the
                            routed)                                   reset multiplexer placed by
                                                                      u_cal/rst_n as a further step
Loss log enables, lead      the read enable from the move queue's     read registers at the DOUT
                            row count, +0.623 without the lead and    pins first, so that the lead
                            +0.035 with it                            is not needed there
Move input                  21 cells, buffers included, from          the port fanout, with the
                            m_move_tready into the queue's tag count  logic kept by the west pins,
                            (+0.488 routed)                           and a skid register if not
Partition, histogram reads  two buffers after DOUT, as in             read registers at the DOUT
                            trial-125-1 (+0.284 routed)               pins
Hold, fast corner           the threshold table's A_DIN[63], which    the flow's hold repair, whose
                            asks 0.40 ns of hold (+0.059 global),     routed round leaves +0.114 on
                            and the partition reset synchronizer      the synchronizer
                            (+0.114 routed)
Clock arrival               the stock tree, with the SRAM pins at     a clock tree designed from the
                            2.42 to 2.43 ns at the slow corner        floorplan
                            (routed) and the partition's clock gate
                            at 0.68 ns
==========================  ========================================  ==============================

The power-control paths leave this list. They end at their registers with +1.86 ns or more, and
the registered paths keep +0.94 ns or more, so no layout change is planned for them. The 256-word
reads keep +0.51 to +0.73 ns routed, the compare unit's own logic +3.2 ns, the planner +1.16 ns
and the product sums about +1.0 ns, and the partition is unchanged.

SRAM clock lead
===============

The lead's figures on the global routes are given below in ns, at the slow corner in func_cal one
corner a session unless named, beside those of trial-125-1. Clock arrivals are those of the rising
edge with the late derate.

==========================================  ============  ============  ============  ============
Figure (global routes)                      trial-125-1                 trial-125-2
------------------------------------------  --------------------------  --------------------------
\                                           No lead       Lead          No lead       Lead
==========================================  ============  ============  ============  ============
SRAM clock arrival, slow                    2.20-2.43     1.70-1.87     2.283-2.398   1.734-1.829
SRAM clock arrival, fast                                                0.953-0.990   0.695-0.765
Read into registers, worst                  +0.198        +0.703        +0.288        +0.750
Enables' setup, worst (loss log)            +1.307        +0.668        +0.623        +0.035
Enables' setup, weight and table banks      +5.1-6.3      +4.5-5.8      +4.733-6.159  +4.075-5.636
Inputs' hold, slow, worst                   +0.213        +0.737        +0.275        +0.858
Inputs' hold, fast, worst                   +0.085        +0.286        +0.059        +0.295
Whole top, hold at the fast corner          +0.081        +0.062        +0.059        +0.026
Fanout limit of 8 on clock nets             kept          broken        kept          kept
==========================================  ============  ============  ============  ============

The lead gives back 0.46 ns on the reads and, at the slow corner, 0.58 ns at the SRAM inputs'
hold, within the fanout limit. Its cost is at the loss log, whose read enable comes from the move
queue's row count and keeps only +0.035 ns with the lead (the loss log's lead is the largest,
0.593 ns). The whole top's hold at the fast corner falls to +0.026 ns on a scan data input of the
target masks' read register (u_cmp.u_tgt.rdata[50]). Four of the new taps hang on
clknet_5_0__f_clk, which raises the load of its buf_8 from 0.03 to 0.20 pF, so the read
register's clock, taken lower on the same branch, comes 0.05 ns later at the fast corner, while
its scan neighbour in u_cmp.u_limits is clocked from another branch. It was not repaired here, and
the flow's hold repair would see it. The lead stays the second choice behind the read registers
at the DOUT pins.

Cells
=====

The flow counts 36,355 cells at the top's global route and 36,673 after the routed trial's repair
round. Less the 957 spares and 16 revision ties, that is 35,382 and 35,700 function cells, against
the bar of 37,000. These are the flow's counts before the finish and ECO stages, not sign-off's.

What failed or was not run
==========================

* The top's route stage routed it, but the finish and ECO stages were not run, and no sign-off
  timing ran on it. The routed figures come from the layout-only trial, on a layout one hold
  buffer apart from the stage's own.
* The tester reset into the partition misses by 0.009 ns in capture on the global routes. The ECO
  stage that repairs it was not run at 8.000 ns.
* The path reports quoted under the power controls and capture mode, and the search for paths
  from the ports to the clock gate enable and the clamp enables, were drawn in sessions set up as
  the class sessions are, with report_checks and find_timing_paths. These are not a make target.
  The class tables are.
* The bench, power and sign-off's slack checks were not run at either grade. The partition's
  sign-off checks were not run again, since its layout repeated trial-125-1's to the picosecond.
* The clock lead was not repaired or routed, and hold was judged at the fast corner on the flow's
  reports and the trial sessions only.
