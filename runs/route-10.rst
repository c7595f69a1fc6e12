#########################################################################
Runs route-9 to route-12: spares, the revision field and the clock tree
#########################################################################

These runs took both levels to the ECO stage with the fixes of run route-8 and then with the
revision field's RTL (commit 57f274a), to see what the spares cost in cells and power. Power is
sign-off's power check over the sustained frames at the typical corner, both levels together.
Function cells are the top's cells less the spare map's 957 and the 16 revision ties.

Runs
====

The runs are listed below. Runs route-10 to route-12 used the same synthesized netlists.

=========  ===============================================  =========  ========  ======  ======
Run        Change                                           Function   Power     Setup   Hold
                                                            cells      (mW)      top     top
=========  ===============================================  =========  ========  ======  ======
route-9    route-8 with the resets and hook fixed           35,754     -         +0.404  +0.104
route-10   revision RTL; spare gates as clock tree sinks    36,819     33.12     +0.167  +0.113
route-11   revision RTL, no spares (spare stage off)        35,552     32.53     +0.178  +0.113
route-12   route-10 with the spare gates put on the built   36,103     33.24     +0.171  +0.112
           tree's leaves
=========  ===============================================  =========  ========  ======  ======

Findings
========

The revision field's 16 tie cells made synthesis draw the whole top anew: 25,096 cells against
24,798, 202 of them more in the planner, which the field does not touch. Run route-11 shows what
that draw alone costs after layout: 35,552 cells and 32.53 mW against Release 1.1's 35,221 and
32.35.

As tree sinks, the 29 spare gates drew the top's tree out to the groups in the SRAM channels. The
tree builder reported the registers' arrivals 725.5 ps apart, against 483.9 ps without spares,
and 182,638 um of tree wire against 172,372. The clock stage now takes the gates off while the
tree is built and puts each on the nearest leaf that drives fewer than eight pins.

The spares' own power is small: the 42 spare gates' clock pins draw 0.05 mW at the top and 0.02
mW in the partition, and the spare flops, behind closed gates, and the tied logic draw leakage
only. The rest of the differences, up to 0.32 mW in the top's ungated tree (2.17 mW in run
route-11, 2.44 mW in run route-12), come with the new placement and tree, and move either way
from run to run.
