#########################################################################
Run route-17: a sign-off run that the partition's clock check stopped
#########################################################################

Run route-17 was ``make signoff SIGNOFF_FLAGS=--record`` on commit 92b8a91, the flow of run
route-16. It rebuilt both levels with DEFs identical to run route-16's. The partition's sign-off
failed one check, and the run was stopped during the project checks once the cause was found.

.. code-block:: text

   FAIL  clocks       13 of 15 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.60049 ns (at most 0.5), spare_g02_flop0/CLK
              at 0.7216, mean 1.322; 2 of 876 port registers over
   SIGNOFF FAIL orc_cal (not signed off): 27 passed; failed: clocks

Cause
=====

The partition's flops are reset from its rst_n port through a buffer tree, so the spare flops on
that tree are port registers, whose clock sign-off holds within 0.5 ns of the port registers'
mean arrival. The clock stage had put spare_g02's gate on clknet_leaf_2_clk, the nearest net named
as a leaf with room. That net drives the read gates of u_hist0 and u_hist1, which the tree clocks
early for the SRAMs behind them, so the spare flops were clocked at 0.72 ns against a mean of 1.32
ns. The same early clock made the partition's timing view ask for its rst_n pin earlier, and the
top's worst setup in capture mode fell to +0.058 ns, from u_iso.pass_late to u_cal/rst_n. Every
other check of both levels that had run passed: the top's whole sign-off with +0.191 ns of setup in
func_cal and +0.112 ns of hold, 32.72 mW over both levels, and the floorplan, clamp, revision and
isolation checks.

Fix
===

The partition's spare gates stay sinks of its clock tree, which balances them with its registers,
as in run route-8, where its clock check passed. At the top the gates join only a leaf
that drives flops and no buffer. Run route-18 took both levels through the flow with this fix, and
its clock, power and slack checks passed.
