#########################################################################
Run route-16: the top synthesized like Release 1.1
#########################################################################

Run route-16 took both levels through the flow of run route-12 (spares inserted after scan
stitching into reserved boxes, spare gates put on the built clock tree's leaves) with the top
synthesized like the synthesis of Release 1.1. The make include synthesizes the release's sources
again (24,798 cells, as released) and builds the current top with gatesyn's ``-like`` on that
run's choices file (``tools/README.rst``). The top then has 24,630 cells against 25,096 when built
afresh, and the partition's netlist is unchanged.

Results
=======

The figures below are the flow's at the ECO stage and sign-off's power check, against runs
route-11 (no spares) and route-12 (the same flow, the top synthesized afresh).

======================================  ===========  ===========  ===========
Figure                                  route-11     route-12     route-16
======================================  ===========  ===========  ===========
Top cells, all                          35,568       37,076       36,939
Top function cells (less 973)           35,552       36,103       35,966
Setup, slow, top / partition (ns)       +0.178 /     +0.171 /     +0.192 /
                                        +0.631       +0.544       +0.549
Hold, fast, top / partition (ns)        +0.113 /     +0.112 /     +0.112 /
                                        +0.106       +0.128       +0.124
Power, top + partition (mW)             20.37 +      20.89 +      20.43 +
                                        12.16        12.35        12.29
Power, both levels (mW)                 32.53        33.24        32.72
======================================  ===========  ===========  ===========

Both release limits are met, the cells with 34 to spare. The count is a single draw: the runs of
this release put the top's function cells between 35,552 and 36,885 for changes that touch no
function cell directly. ``make ci`` passed on this layout, the floorplan check with the spare
groups included. The flow was committed as it ran, and run route-17 rebuilt both levels from it
with identical DEFs.
