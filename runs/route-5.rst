#########################################################################
Run route-5: both levels signed off with the setup aim met
#########################################################################

Run route-5 rebuilt both levels from commit 1856d76, whose partition views and merged GDS come from
the partition's ECO database, and ran ``make signoff SIGNOFF_FLAGS=--record``: the whole sign-off
of both levels, every project check on the final netlists, the correlation, the hand-off folder
and its read-back. All passed, in 72 minutes on six layout threads and eight sign-off jobs.

Results
=======

.. code-block:: text

   SIGNOFF PASS orc_cal: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS orc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   check_floorplan: PASS, 0 faults      CLAMPS PASS     ISO PASS      SCAN PASS
   RESET4 PASS (rtl, netlist)           IDDQ PASS (VDD_CAL up and down)
   FLAT TIMING PASS                     IR PASS (partition on)        IR PASS (partition off)
   HANDOFF DONE, 404 files              READBACK PASS (slow, typ, fast)

The worst slack of every mode at sign-off, in ns, is given below.

=========  ==================  ==================  ==================  ==================
Mode       orc_top setup slow  orc_top hold fast   orc_cal setup slow  orc_cal hold fast
=========  ==================  ==================  ==================  ==================
func_cal   +0.224              +0.094              (func) +0.939       (func) +0.129
func_iso   +0.398              +0.094
shift      +5.424              +0.094              +24.101             +0.129
capture    +0.398              +0.094              +0.939              +0.129
=========  ==================  ==================  ==================  ==================

The top's worst setup end is now u_cmp.thr_wdata[27], on a path from pmu_cal_iso through the
clamp enable. The front-end product path of route-2 now has +0.742 ns, and the worst path away
from pmu_cal_iso is the loss log's SRAM read into its register (+0.398 ns), which the SRAM's
clock-to-output sets.

Correlation
===========

The flow's slack, timed as sign-off times it (one corner a session, the eco stage's SPEFs, the
router's timer), against sign-off's on its 20 worst setup ends of func_cal at slow and 20 worst
hold ends at fast (``make correlation``). The aim was 20 ps. Hold meets it everywhere (within
0.3 ps). Setup meets it on the ends of the partition (within 14 ps) and on the top's ends away from
pmu_cal_iso (within 4 ps). The 17 top ends behind pmu_cal_iso read 27 to 44 ps better in the flow,
because of the slew difference of run route-3, within the correlation margin of 0.07 ns that the
repairs keep.

.. code-block:: text

   check  endpoint                                      signoff     flow     diff
   setup  u_cmp.thr_wdata[27]$_DFFE_PP_/D                0.2242   0.2512  +0.0270
   setup  u_cmp.thr_addr[3]$_DFFE_PP_/D                  0.3378   0.3649  +0.0271
   setup  u_cmp.thr_wdata[8]$_DFFE_PP_/D                 0.3445   0.3714  +0.0269
   setup  u_cmp.thr_addr[0]$_DFFE_PP_/D                  0.3535   0.3802  +0.0267
   setup  u_cmp.thr_wdata[13]$_DFFE_PP_/D                0.3571   0.3841  +0.0270
   setup  u_cmp.thr_wdata[1]$_DFFE_PP_/D                 0.3679   0.3952  +0.0273
   setup  u_iso.u_clock_gate.u_cell/GATE                 0.3700   0.4135  +0.0435
   setup  u_cmp.thr_wdata[31]$_DFFE_PP_/D                0.3748   0.4016  +0.0268
   setup  u_cmp.thr_wdata[14]$_DFFE_PP_/D                0.3760   0.4030  +0.0270
   setup  u_mlw.u_log.rdata[4]$_DFF_P_/D                 0.3982   0.3954  -0.0028
   setup  u_cmp.thr_wdata[30]$_DFFE_PP_/D                0.4002   0.4271  +0.0269
   setup  u_cmp.thr_addr[5]$_DFFE_PP_/D                  0.4007   0.4277  +0.0270
   setup  u_mlw.u_log.rdata[1]$_DFF_P_/D                 0.4019   0.3985  -0.0034
   setup  u_mlw.u_log.rdata[0]$_DFF_P_/D                 0.4021   0.4001  -0.0020
   setup  u_cmp.thr_addr[1]$_DFFE_PP_/D                  0.4037   0.4308  +0.0271
   setup  u_cmp.thr_wdata[5]$_DFFE_PP_/D                 0.4037   0.4305  +0.0268
   setup  u_cmp.bus_pending$_DFFE_PP0P_/D                0.4050   0.4318  +0.0268
   setup  u_cmp.thr_addr[6]$_DFFE_PP_/D                  0.4093   0.4361  +0.0268
   setup  u_cmp.thr_wdata[23]$_DFFE_PP_/D                0.4101   0.4372  +0.0271
   setup  u_cmp.thr_wdata[22]$_DFFE_PP_/D                0.4137   0.4406  +0.0269
   hold   u_fe.u_wt3.u_mem/A_REN                         0.0939   0.0939  +0.0000
   hold   u_mlw.u_queue.g_tag[11].slot[10]$_DFF_P_/SCD   0.1083   0.1083  +0.0000
   hold   u_fe.u_wt0.u_mem/A_ADDR[5]                     0.1091   0.1093  +0.0002
   hold   u_fe.u_wt2.u_mem/A_MEN                         0.1093   0.1095  +0.0002
   hold   u_fe.u_wt3.u_mem/A_MEN                         0.1096   0.1096  -0.0000
   hold   u_cmp.u_thr.u_mem/A_DIN[33]                    0.1100   0.1100  +0.0000
   hold   u_mlw.u_queue.g_tag[11].slot[13]$_DFF_P_/SCD   0.1101   0.1102  +0.0001
   hold   u_mlw.u_queue.g_tag[12].slot[11]$_DFF_P_/SCD   0.1103   0.1104  +0.0001
   hold   u_fe.u_wt3.u_mem/A_ADDR[1]                     0.1112   0.1113  +0.0001
   hold   u_cmp.u_thr.u_mem/A_DIN[29]                    0.1126   0.1127  +0.0001
   hold   u_mlw.u_queue.g_tag[11].slot[7]$_DFF_P_/SCD    0.1131   0.1132  +0.0001
   hold   u_mlw.u_queue.g_row[1].slot[31]$_DFF_P_/SCD    0.1133   0.1134  +0.0001
   hold   u_fe.u_accum.g_pair[9].site1[26]$_DFF_P_/SCD   0.1138   0.1138  -0.0000
   hold   u_mlw.u_queue.g_row[1].slot[209]$_DFF_P_/SCD   0.1140   0.1140  -0.0000
   hold   u_mlw.u_queue.g_row[1].slot[249]$_DFF_P_/SCD   0.1141   0.1141  +0.0000
   hold   u_cmp.u_limits.g_word[3].word[5]$_DFF_P_/SCD   0.1141   0.1141  +0.0000
   hold   u_mlw.u_queue.g_row[1].slot[250]$_DFF_P_/SCD   0.1141   0.1141  +0.0000
   hold   u_cmp.u_limits.g_word[3].word[26]$_DFF_P_/SCD   0.1144   0.1144  +0.0000
   hold   u_plan.g_stage[1].state_q[62]$_DFF_P_/SCD      0.1147   0.1147  +0.0000
   hold   u_mlw.u_queue.g_tag[11].slot[12]$_DFF_P_/SCD   0.1150   0.1150  +0.0000

Before and after
================

Route-2 is the layout of the previous sign-off, with the 0.25 ns allowance. The IR figures of the
project's script are estimates at the typical corner (SRAM power from the kit's scalar access
energies). At route-2 they rested on activity propagated from the registers, at route-5 on each
instance's power from the sign-off power run over the workload's sustained frames.

======================================  ========================  ========================
Figure                                  route-2                   route-5
======================================  ========================  ========================
orc_top setup / hold, sign-off          +0.038 / +0.057 ns        +0.224 / +0.094 ns
orc_cal setup / hold, sign-off          +0.464 / +0.080 ns        +0.939 / +0.129 ns
Flat timing setup / hold                +0.038 / +0.053 ns        +0.245 / +0.094 ns
Power at the workload, typical          23.0 mW (orc_cal 9.06)    41.6 mW (orc_cal 14.74)
IR 1x, sign-off ir, orc_top             VDD 0.176, VSS 0.226,     VDD 0.442, VSS 0.502,
                                        VDD_CAL 0.096 %           VDD_CAL 0.157 %
IR 1x, sign-off ir, orc_cal             0.023 %                   VDD_CAL 0.038, VSS 0.047 %
IR 1x, script, summed                   not computed              VDD 1.020, VSS 1.235,
                                                                  VDD_CAL 0.299 %
IR 1.25x, script, summed                VDD 0.912, VSS 1.331,     VDD 1.275, VSS 1.544,
                                        VDD_CAL 0.745 %           VDD_CAL 0.374 %
IR 1.25x, script, partition off         not computed              VDD 1.267, VSS 1.358 %
orc_top cells / cell area, placed       38,191 / 663,524 um2      41,606 / 703,044 um2
orc_cal cells / cell area, placed       11,334 / 202,262 um2      11,965 / 206,874 um2
======================================  ========================  ========================

The power rose because the window now covers only the sustained frames with the refit running,
and not the set-up before them, and the partition's ECO and the top's repeaters added cells. The
route-2 power ran over the whole workload run.

Not run or not met
==================

* The setup aim of 20 ps correlation is missed on the 17 ends behind pmu_cal_iso, for the tools'
  slew difference described above.
* The project's IR solve reads about twice the drop of sign-off's ir check on the same power and
  taps (VSS 1.133% against 0.502% at 1x); the cause was not found, and the higher figure is kept.
* The SRAM power model counts about a quarter of the weight banks' reads. Counted from the bench's
  accesses, the top's VSS drop at 1.25x rose to 1.450% and the summed VSS to 1.555% in a trial on
  the route-2 layout; both within their limits.
* Metal density was not checked; fill is left to chip integration.
