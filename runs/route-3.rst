#########################################################################
Run route-3: repair on sign-off's parasitics and the correlation margin
#########################################################################

Run route-3 rebuilt both levels with the routed stages timed on sign-off's parasitics. Before it,
the flow's own extraction had read the 20 worst setup ends of func_cal on the route-2 layout up to
0.35 ns better than sign-off, which is why the route and ECO stages kept 0.25 ns of setup in hand.

Correlation on the route-2 layout
=================================

The route-2 top was timed by the router's timer in func_cal, one session with both corners, on
three sets of parasitics and compared with sign-off's slack on its 20 worst setup ends at slow and
20 worst hold ends at fast.

=========================================================  ===================  ==================
Parasitics                                                 Setup, flow less     Hold, flow less
                                                           sign-off (ns)        sign-off (ns)
=========================================================  ===================  ==================
the flow's own (router's extraction, platform via values)  +0.061 to +0.346     -0.005 to +0.028
the router's extraction, kit rules, x1.12 and x0.88         -0.252 to +0.046     -0.006 to +0.021
OpenROAD's extraction, as sign-off extracts               -0.009 to -0.000     -0.004 to +0.000
=========================================================  ===================  ==================

The timer was therefore sound and the extraction was not. The routed stages now write their DEF,
extract it with OpenROAD as sign-off does and read one SPEF a corner (``flow/lib/parasitics.tcl``);
the estimates before routing take the same capacitance factors per corner.

The worst route-2 path ran from u_fe.u_weights.rsp2_bank_select[2] through the weight select
(x = 1,084 um, beside the bank registers) to the multipliers of u_fe.u_sums (x = 142 um). One
buf_4 drove 285 fF and one nand2_2 drove 115 fF with a stage of 0.96 ns:

.. code-block:: text

     1  284.6919    0.4455    0.4281    3.5098 ^ rebuffer57074/X (sg13g2_buf_4)
     3  115.4438    0.6249    0.9624    4.4722 v remap66286/Y (sg13g2_nand2_2)
                                        0.0376   slack (MET)

Placement and the tree stage of the top now give wires over 500 um repeaters, and the repairs aim
at 0.10 ns of setup, the specification's aim, plus a correlation margin, first taken as 0.01 ns.

Result and what it decided
==========================

Sign-off's slack, electrical and clocks checks on the route-3 layout gave +0.314 ns setup and
+0.102 ns hold at the top, +0.922 and +0.124 in the partition, so the weight path no longer binds.
The correlation of the route-3 top then showed the 20 worst setup ends, all behind pmu_cal_iso,
read 0.021 to 0.061 ns better by the flow than by sign-off:

.. code-block:: text

   setup  u_cmp.thr_addr[5]$_DFFE_PP_/D   signoff 0.3853  flow 0.4461  +0.0608

The two timers agree up to u_iso._043_ (sg13g2_o21ai_1); there sign-off takes the worst slew of
the output, 0.121 ns from another input, into every path through it, while the router takes the
path's own, 0.048 ns. The difference is the tools', not the parasitics', and is confined to the
paths from pmu_cal_iso and pmu_cal_rst_n. The correlation margin was raised to 0.07 ns, which
covers it (run route-4). Hold agreed within 0.008 ns. The partition agreed within 0.014 ns.
