#########################################################################
Run route-8: first layout with spare groups
#########################################################################

Run route-8 took both levels of commit 544fa40 (Release 1.1's RTL and synthesized netlists) through
the first version of the spare stage: 29 groups at the top and 13 in the partition, each box
reserved by a placement blockage at the floorplan and filled after scan stitching. It found three
faults, each fixed before run route-9.

Faults
======

1. With the spare gate's GATE and SCE both on tie cells, the partition's place stage stopped in
   the flow's constraint check:

   .. code-block:: text

      Warning: There are 26 unclocked register/latch pins.
      Warning: There are 26 unconstrained endpoints.
      constraints: check_setup finds unconstrained or unclocked logic

   The timer carries the tied enable through the gate, so the two flops of each group have no
   clock. The gate's GATE now takes the first spare flop's Q, which the core reset clears and the
   flop's tied D keeps at 0. The gate is closed after reset, and the timer sees a clocked flop.

2. The partition's setup slack fell from +0.591 ns after the clock tree to -0.413 ns on the global
   routes, in five ends of ``u_fetch.site_t``. The router's setup repair had rebuilt a cone of
   logic and put the new gate ``remap11691`` at the middle of its pins, over the SRAM pair between
   the two channels. Legalized into the lower channel, it left ``_1427_`` (a22oi_1) driving 171 fF
   across the macros with a slew of 2.2 ns. The router hook now gives the partition's setup
   repairs on routed wires ``-skip_remap`` (``tools/pnr_hooks.tcl``).

3. The spare flops' RESET_B went to the net with the most RESET_B loads, which is the tie-high net
   of the flops that have no reset (4,982 loads at the top, 871 in the partition). A repair then
   split it into tie cells named after the spares. The floorplan check reported RESET_B not on a
   network and the IDDQ check 29 unknown nets at the top and 13 in the partition, one a group. The
   stage now passes over nets that tie cells drive.

Figures
=======

Both levels reached the ECO stage with the tied resets. The flow's figures at the ECO stage were
+0.325 ns setup and +0.105 ns hold at the top, with 36,570 cells (35,613 without the 957 spare
cells), and +0.668 ns and +0.121 ns in the partition with 12,257 cells. Sign-off's structure,
equiv, rtl, constrained, slack, clocks, electrical, placement and crossings checks passed at both
levels on this layout, so the scheme with the enable on the first flop's Q was kept.
