#########################################################################
Runs route-13 to route-15: other ways to insert the spares
#########################################################################

After run route-12 the top had 36,103 function cells and both levels 33.24 mW, over the release's
limits of 36,000 cells and 33.0 mW. These runs tried changes that could lower either, on the
synthesized netlists of runs route-10 to route-12. None was kept.

Runs
====

The runs are listed below.

=========  ======================================================  ============================
Run        Change against run route-12                             Result
=========  ======================================================  ============================
route-13   no reserved boxes; spares inserted after the placement  partition: 1 gcell edge over
           repairs, each flop's reset and scan enable on the       capacity on the global routes
           nearest leaf of its tree with fewer than 8 loads        (net _0631_, over u_hist0);
                                                                   top on route-12's partition:
                                                                   36,885 function cells
route-14   boxes reserved again, spares inserted after the         top: setup -0.280 ns on the
           placement repairs on leaves with room                   global routes at u_cal/scan_en
route-15   route-14, and the setup repair on the global routes     top: -0.236 ns at u_cal/scan_en;
           aimed at zero slack                                     with route-12's insertion the
                                                                   partition missed by 0.237 ns
=========  ======================================================  ============================

Findings
========

Inserting the spares after the placement repairs left the function's placement and repairs
untouched up to that point, but legalizing the function cells out of 42 boxes moved enough of
them to change every later stage. It gave no fewer cells.

With the spare flops on the leaves of the partition's scan enable tree, a flop in a channel was
joined to a leaf up to a few hundred microns away. The partition's timing view then required
scan_en 1.1 ns earlier at its pin (5.57 ns against 6.65), and the top's path from the scan_en port
on the north edge to the partition on the south edge missed. With the spares inserted before the
trees are built, as in run route-12, the trees take them in by place.

The setup repair on the global routes aims at the sign-off margin. Aimed at zero, the incremental
routing after the repair left both levels short of the slack that the flow requires before
detailed routing. A recovery pass in the ECO stage of run route-12, on sign-off's parasitics,
found 0.5% of area to give back but was taken back by the router, since it cost the last 7 ps of
the setup margin.
