#########################################################################
Run route-18: the partition's spare gates as tree sinks
#########################################################################

Run route-18 took both levels of commit fd4ad27 through the flow to the ECO stage, on the
synthesized netlists of run route-16, and ran sign-off's clocks, power and slack checks on them.

==========================================  ===========  ===========
Figure                                      route-16     route-18
==========================================  ===========  ===========
Top function cells (less 973)               35,966       35,805
Top setup, worst mode, sign-off (ns)        +0.058       +0.351
Top hold, worst mode, sign-off (ns)         +0.112       +0.114
Partition setup / hold, flow (ns)           +0.549 /     +0.610 /
                                            +0.124       +0.129
Power, top + partition (mW)                 20.43 +      20.45 +
                                            12.29        12.46
Power, both levels (mW)                     32.72        32.91
Partition clocks check                      fail         pass
==========================================  ===========  ===========

The partition's tree with the spare gates as sinks costs it 0.17 mW more than the one that left
them out, and the top's new draw 0.02 mW, which leaves 0.09 mW under the limit of 33.0 mW. Run
route-19 is the sign-off run of this flow.
