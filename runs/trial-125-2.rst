#########################################################################
Run trial-125-2: both levels at 125 MHz on the registered power controls
#########################################################################

Run trial-125-2 builds both levels at the fast grade's core period of 8.000 ns on the RTL and
constraints of commit 57eacdd, in which pass, and with it the clamps, the partition's clock gate
enable and cal_ready, takes pmu_cal_iso and pmu_cal_rst_n only through registers in function mode.
The floorplan, clock trees, scan, clock gates, on-chip variation and uncertainty are those of the
115 MHz flow. It repeats the classes, figures and layout-only trials of run trial-125-1, and was
made with ``make SPEED_GRADE=125`` at 8 threads, in a build folder of its own, on commit aca5972
(57eacdd with the trial targets below). Figures marked global rest on the flow's estimates of the
global routes.

The partition went first. It synthesized to 8,504 cells at 8.000 ns, and ``make route-cal eco-cal``
took it through its ECO stage in 133 s, with synthesis. Its RTL is that of trial-125-1, and every
figure of it repeated to the picosecond. The top synthesized to 25,166 cells (24,831 in
trial-125-1). ``make place-top build/orc_top/5_route.odb`` took 167 s, with synthesis, and stopped,
as intended, at the route stage's check that setup is met on the global routes:

.. code-block:: text

   orc_top global:  slow setup slack -0.166 tns -0.166   hold slack 0.298
                    fast setup slack  1.882 tns  0.000   hold slack 0.100
                    cells 36832   area 658830 um2
   routing: setup misses by 0.166 ns on the global routes, more than the 0.000 ns that detailed
            routing may start from
   orc_cal eco:     slow setup slack  0.284   hold slack 0.339;  fast hold slack 0.124
                    cells 12617   area 214174 um2
                    0 routing violations, 0 antenna violations

The one failing end is the partition's clock gate enable, reached from pmu_cal_iso. That path does
not exist in function mode, but the synthesized netlist hides this from the timer, as set out under
the power controls below. The fix is in the RTL and belongs to this step.

Trial targets
=============

The layout-only trials of trial-125-1 are now make targets, and every figure below is made again
by the target named with it. Each trial reads the global routes that the route stage writes before
its setup gate, so it runs where the gate stops the flow, and writes to ``build/trial`` only.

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
with write_sdc beside its report. trial-125-1 did not record how its classes were drawn, so a class
that it did not name by its ends (the compare unit, the move and log writer) may not be drawn alike.

1. Routed (``route-trial-top``, 7 minutes with its classes). The route stage's own sections after
   the gate ran on the top's global routes: detailed route (0 violations), extraction as sign-off
   extracts, and the stage's repair round on those parasitics (15 slew buffers, 161 setup buffers
   and 363 resized cells, 234 hold buffers), then the routes again (0 violations, no antenna
   violation). Setup read -0.175 ns (TNS -0.313) before the repair and -0.165 ns (TNS -0.211) after
   it, hold at the fast corner +0.080 and +0.109 ns. The layout was extracted again for its classes.
2. SRAM clock lead (``lead-trial-top``, 13 s). On the top's global routes, each SRAM clock pin
   left its leaf for a new buf_8 fed from the net higher up the same tree whose arrival comes
   nearest to a lead of 0.5 ns. A tap is taken only on a net with fewer than 8 loads, and a buffer
   whose measured lead falls more than 0.1 ns short moves one net up. Two rounds moved five taps,
   and the leads came to 0.468 to 0.504 ns at the slow corner. Every SRAM had a leaf of its own, so
   the eight leaves were removed. No clock net has more than 8 loads (0 of 1,616), so the kit's
   fanout limit is kept, unlike in trial-125-1. Nothing was repaired afterwards.

``signoff run --early`` of both levels at the grade passed lock, exceptions, constrained and sdc
(SIGNOFF PARTIAL), in 23 and 88 s with ``-j 4``, each with ``--out`` a folder of its own. The top's
run was on its placed DEF with the partition's placed views (``-D cal_views=build/orc_cal/views``).

.. code-block:: text

   orc_cal_125 early:  PASS lock 3 of 3, exceptions 3 of 3, constrained 26 of 26, sdc 29 of 29
   orc_top_125 early:  PASS lock 3 of 3, exceptions 3 of 3, constrained 33 of 33, sdc 39 of 39
                       timed_endpoints=55281 exceptions=10 excepted_endpoints=5056

Power controls
==============

The three power-control ports are timed against their 4.4 ns budget from the mean clock arrival,
with no false path, multicycle path or max or min delay on them in function mode. The SDC that
each session wrote (``build/trial/classes/global/MODE_CORNER.sdc``) and sign-off's effective SDC of
the early run hold the same lines:

.. code-block:: text

   func_cal:  set_input_delay 4.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [...]
                  [get_ports {pmu_cal_iso}]
              set_case_analysis 0 [get_ports {scan_en}]
              set_case_analysis 0 [get_ports {test_mode}]
   func_iso:  set_case_analysis 0 [get_pins {u_iso.iso_open$_DFF_PP0_/Q}]
              set_case_analysis 1 [get_ports {pmu_cal_iso}]
              set_case_analysis 0 [get_ports {scan_en}]
              set_case_analysis 0 [get_ports {test_mode}]

The exceptions of both function modes are the crossings, the reset ports and the scan ports alone.
The ends that each port reaches in func_cal at the slow corner are given below, with the worst
setup slack of each end in ns and the worst hold slack at the fast corner.

=============  ==============================  ===========  ===========  ===========  ==========
Port           Ends reached                    Worst end    Global       Routed       Hold, fast
=============  ==============================  ===========  ===========  ===========  ==========
pmu_cal_rst_n  u_iso.rst_request alone         rst_request  +2.169       +2.172       +0.176
pmu_cal_ack    u_iso.on_flag alone             on_flag      +2.222       +2.113       +0.119
pmu_cal_iso    148 ends: u_iso.iso_open        clock gate   -0.136       -0.166       +0.159
               (+2.052) and u_iso.on_flag      enable
               (+2.185), and through pass the
               clock gate enable, pass_late,
               and the clamped paths into the
               compare unit and the APB core
=============  ==============================  ===========  ===========  ===========  ==========

So pmu_cal_rst_n and pmu_cal_ack end at their registers, and pmu_cal_iso does not, although no
function-mode path leaves it in the RTL. Synthesis built the test-mode choice of pass (``test_mode
? ~pmu_cal_iso : iso_open & on_flag & rst_request``) as a two-way select with a redundant term:

.. code-block:: text

   _1129_ nand3   N = ~(rst_request & on_flag & iso_open)
   _1132_ nand2   ~(N & ~test_mode)
   _1133_ o21ai   ~((~test_mode | ~pmu_cal_iso) & _1132_)     = N when test_mode is 0
   _1134_ a21o    (pmu_cal_iso & N) | _1133_                  = N when test_mode is 0
   _1135_ inv     pass

With test_mode at 0 the second term of _1134_ covers the first, so pmu_cal_iso has no effect, but
no single cell holds a constant that stops it, and the timer times pmu_cal_iso through A1 of _1134_
into the clock gate enable and the 74 clamps. The flow's global report shows the same path as the
top's worst (-0.166 ns in the layout mode). The constraints are right. The fix is in the RTL of
this step: pass takes its test-mode choice through ``orc_test_mux``, the kit multiplexer kept as
placed, as cal_rst_n already does for the same hazard. The paths that then remain start at the
registers, and they keep a wide margin now:

============================================  ===========  ===========
Registered power controls (ns)                Global       Routed
============================================  ===========  ===========
To the partition's clock gate enable          +3.336       +3.376
Through the clamps to the APB response        +3.449       +3.703
Through the clamps to the compare unit        +3.531       +3.653
============================================  ===========  ===========

func_iso still times the clamped paths as closed. There the case value reaches every clamp
enable and the clock gate enable, and no path runs through a clamp:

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
512-word SRAM read, weight banks (bank 1, bank 3)      +0.198    +0.089    +0.172    +0.249
512-word SRAM read, loss log into its register         +0.722    +0.361    +0.028    +0.248
256-word SRAM read, occupancy images                   +0.261    +0.197    +1.124    +0.851
256-word SRAM read, threshold table                    +0.954    +0.536    +1.451    +1.258
256-word SRAM read, target masks                       +1.001    +0.771    +1.519    +0.953
pmu_cal_iso to the partition's clock gate enable       -0.342    -0.428    -0.136    -0.166
pmu_cal_rst_n to the partition's clock gate enable     -0.280    -0.352    no path   no path
pmu_cal_iso through the clamps to the APB response     -0.221    -0.166    -0.004    +0.174
pmu_cal_iso through the clamps to the compare unit     -0.111    -0.131    +0.079    +0.105
Pixel input (s_pix_tuser, s_pix_tvalid)                +0.506    +0.265    +0.365    +0.551
Pixel output, s_pix_tready                             +1.509    +1.934    +1.940    +2.139
Move input, m_move_tready                              +0.335    +0.325    +0.307    +0.238
Move output, m_move_tdata                              +2.495    +2.410    +2.584    +2.502
APB input (pclk)                                       +7.499    +7.491    +7.508    +7.486
APB output (pclk)                                      +8.900    +8.899    +8.882    +8.836
Power output, pmu_cal_req                              +0.626    +0.904    +0.774    +1.170
Front end, product sums                                +1.118    +1.274    +0.950    +0.926
Front end, accumulation                                +1.469    +1.461    +1.106    +1.191
Front end, bank select into the products               +0.245    +0.250    +0.309    -0.024
Compare unit, register to register                     +1.267    +1.566    +2.858    +2.938
Planner, occupancy row into the source columns         +0.418    +0.551    +0.936    +0.863
Move and log writer, register to register              +0.984    +1.084    +1.005    +0.633
Partition, worst (histogram bank 2 read)               +0.325    +0.284    +0.325    +0.284
Partition, logic (fit fetch)                                     +0.574              +0.574
Top into the partition (reset synchronizer)            +1.355    +1.112    +0.966    +0.964
Partition out to the top                               +5.042    +5.066    +4.497    +4.790
Scan capture, worst                                    +0.198    +0.089    +0.028    -0.024
Scan capture, tester reset into the partition                              +0.788    +0.725
Scan shift, worst                                                +4.152    +4.849    +4.893
Crossing clk to pclk, bound 8.000 ns                   +4.207    +4.152    +4.849    +4.893
Crossing pclk to clk                                   +5.804    +5.900    +6.077    +6.073
Reset ports, bound 8.000 ns                            +4.259    +4.214    +2.589    +2.647
func_iso, worst                                                  +0.089    +0.028    -0.024
Hold at the fast corner, whole top                     +0.081    +0.099    +0.078    +0.109
=====================================================  ========  ========  ========  ========

The worst reset port path ends at the tester's input of the partition's reset multiplexer, where
test_mode's case value stops it, so it counts only against the 8.000 ns bound. The tester's reset
into the partition in capture is a class of its own, because the flow's layout mode holds test_mode
at 0 and never sees it. There the partition's view asks 2.9 ns of setup at u_cal/rst_n, and the
path from pass_late through the reset hold and the multiplexer runs on buf_1 wires that no repair
has sized.

What limits each class
======================

The classes under 0.3 ns of slack, and those that a change of the third step serves, are given
below with their slack, their cause now and the change that is planned for them.

==========================  ========================================  ==============================
Class                       Limited now by                            Change
==========================  ========================================  ==============================
pmu_cal_iso paths           the redundant term of the synthesized     RTL of this step: pass's
                            test-mode select (-0.166 routed), into a  test-mode choice through
                            gate whose clock arrives 1.9 ns before    orc_test_mux. The registered
                            the mean                                  paths keep +3.3 ns, so no
                                                                      layout change
Loss log read               two buffers (buf_2, buf_1, 0.57 ns) from  read registers at the SRAMs'
                            DOUT[8] to a read register placed by its  DOUT pins, with the SRAM clock
                            loads, and 0.42 ns of setup at its 0.35   lead as the second choice
                            ns slew (+0.028 global)                   (+0.582 with the lead)
Weight bank reads           two buf_1 (0.41 ns) from DOUT[45] of      read registers at the DOUT
                            bank 1 to its read register (+0.172       pins, with the lead as the
                            global)                                   second choice
Bank select, products       a nand2_1 driving the select across the   the port fanout's sizing of
                            products (0.78 ns at 0.8 ns of slew),     fanout trees, and the routed
                            left by the routed repair round (-0.024   repair once the power-control
                            routed)                                   miss is gone
Scan capture                the bank select path above (-0.024        as above
                            routed)
Move input                  30 levels of logic from m_move_tready     the port fanout, with the
                            into the writer's frame counters (+0.238  logic kept by the west pins,
                            routed)                                   and a skid register if not
Pixel input                 an a21oi_2 driving 0.18 pF into a weight  the port fanout (fanout trees
                            bank's address register, 0.93 ns (+0.365  by the west pins)
                            global)
Partition, histogram reads  two buffers after DOUT, as in             read registers at the DOUT
                            trial-125-1 (+0.284 routed)               pins
Tester reset, capture       buf_1 wires in capture, which the layout  a layout mode that times it,
                            mode does not see (+0.725 routed)         or the reset multiplexer
                                                                      placed by u_cal/rst_n
Clock arrival               the stock tree, with the SRAM pins at     a clock tree designed from the
                            2.16 to 2.28 ns at the slow corner and    floorplan
                            the partition's clock gate at 0.54 ns
==========================  ========================================  ==============================

The 256-word reads gained 0.2 to 0.9 ns on trial-125-1 and the planner 0.3 to 0.5 ns, and the
compare unit's own logic keeps 2.9 ns, so these leave the watch list. The product sums lost 0.2 to
0.35 ns and keep over 0.9 ns, and the partition is unchanged.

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
SRAM clock arrival, slow                    2.20-2.43     1.70-1.87     2.159-2.277   1.668-1.743
SRAM clock arrival, fast                                                0.888-0.950   0.677-0.745
Read into registers, worst                  +0.198        +0.703        +0.028        +0.582
Enables' setup, worst (loss log A_WEN)      +1.307        +0.668        +0.840        +0.306
Enables' setup, weight and table banks      +5.1-6.3      +4.5-5.8      +4.697-6.038  +4.053-5.432
Inputs' hold, slow, worst                   +0.213        +0.737        +0.300        +0.828
Inputs' hold, fast, worst                   +0.085        +0.286        +0.091        +0.292
Whole top, hold at the fast corner          +0.081        +0.062        +0.078        +0.027
Fanout limit of 8 on clock nets             kept          broken        kept          kept
==========================================  ============  ============  ============  ============

The lead gives back 0.55 ns on every read and the same at the SRAM inputs' hold, as in trial-125-1,
now within the fanout limit. Its cost stays at the enables: the loss log's write enable comes from
the move queue's row count and keeps +0.306 ns with the lead. The whole top's hold at the fast
corner fell to +0.027 ns, on a scan data input in the compare unit (u_cmp.u_tgt.rdata[0]), and the
cause was not looked into. It was not repaired here, and the flow's hold repair would see it. The
lead stays the second choice behind the read registers at the DOUT pins.

Cells
=====

The flow counts 36,832 cells at the top's global route and 37,245 after the routed trial's repair
round. Less the 957 spares and 16 revision ties, that is 35,859 and 36,272 function cells, against
the bar of 37,000. These are the flow's counts before the finish and ECO stages, not sign-off's.

What failed or was not run
==========================

* The top was not routed by the flow, since setup fails on the global routes on the power-control
  path above, and no sign-off timing ran on it. Its routed figures come from the layout-only trial.
* The worst path from pmu_cal_iso does not end at its register. The RTL fix above was not made
  here, and no run of this record uses it.
* The bench, power and sign-off's slack checks were not run at either grade. The partition's
  sign-off checks were not run again, since its layout repeated trial-125-1's to the picosecond.
* The clock lead was not repaired or routed, and hold was judged at the fast corner on the flow's
  reports and the trial sessions only.
