#########################################################################
Run route-24: the repaired RTL at 115 MHz, with --record
#########################################################################

Run route-24 builds both levels of commit 219a2bb in a working build (``make eco-cal route-cal
eco-top route-top``, 8 threads), with run route-23's three mends: clock leaves sized up to buf_16
in the top's ECO stage, half the core period for the partition's reset tree in capture, and the
loss log's enable cut by the memory enable. The sign-off command ran at both levels with
``--record`` on commit 3ddc4a6, which adds only the partition's capture entry for rst_n among
the crossings, and flat timing ran on the same layout (``make flat-timing`` on 98acbcc, whose
section for the held flop takes flip-flop cells only).

.. code-block:: text

   orc_cal eco:  slow setup slack 0.469   fast hold slack 0.116   cells 11948
   orc_top eco:  slow setup slack 0.174   fast hold slack 0.106   cells 36671
                 clock leaves by size: buf_2 996, buf_4 152, buf_8 4, buf_16 2
                 clkbuf_leaf_67_clk keeps 0.127 ns of slew at sg13g2_buf_16 (slow)
   SIGNOFF PASS orc_cal: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS orc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   orc_top  setup_slack_ns=0.2294 hold_slack_ns=0.1063 power_mw=32.825 function_cells=35698
   orc_cal  setup_slack_ns=0.4676 hold_slack_ns=0.1140 power_mw=12.509
   flat     capture slow setup +0.2429, into the partition +0.8343         FLAT TIMING PASS
            memory reset, func_cal slow setup +0.8538 (u_cmp.u_occ A_DIN), hold +1.9030;
            fast setup +5.6537, hold +0.6904

The first partition run on this layout failed crossings alone: the capture budget bounds rst_n
without clock latency, so the check took it as asynchronous there and found 886 unlisted
crossings. signoff/orc_cal.toml lists it for capture, as the top lists rst_n and presetn for
shift and capture (3ddc4a6). The flat run on 219a2bb failed only on its own pattern for the held
flop, which also matched the flop's tie cell (98acbcc).

The record moved from run route-22 as follows.

=================================  ==============  ==============
Figure                             route-22        route-24
=================================  ==============  ==============
orc_top setup slack                +0.277 ns       +0.229 ns
orc_top hold slack                 +0.117 ns       +0.106 ns
orc_top power, both levels         32.875 mW       32.825 mW
orc_top function cells             34,402          35,698
orc_top excepted endpoints         5,060           5,100
orc_cal setup slack                +0.611 ns       +0.468 ns
orc_cal hold slack                 +0.129 ns       +0.114 ns
orc_cal exceptions                 1               2
orc_cal excepted endpoints         0               886
=================================  ==============  ==============

The top's extra cells are the capture-mode repair of the tester's reset paths under the restored
one-period bound (119 ends repaired in the ECO stage of run route-23's layout, again here), and
the partition's extra exception is its capture reset budget. The bench figures are unchanged. The
project's own checks were not run on this build, and the bench here is the one before the new
bench steps; run base-4 runs both on a clean clone.
