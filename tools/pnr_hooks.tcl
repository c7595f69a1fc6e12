# -----------------------------------------------------------------------------
# pnr_hooks.tcl
# Router options beside OpenROAD's, read by each stage
# -----------------------------------------------------------------------------

# Tree limits
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. A
# limit of 0.2 ns keeps the registers on both sides of the partition's
# boundary as close as the 1.0 trees did at 0.3 ns.
set ::clock_tree_limits {-max_skew 0.2}

# Routed repairs
# The router's setup repair rebuilds cones of logic and puts each new gate
# at the middle of its pins. In the partition that middle can lie over an
# SRAM pair, and the gate was legalized into the channel beyond it, 420 um
# from its inputs, with a 2.2 ns slew on the wire across the macros (run
# route-8). Repairs on routed wires size and buffer only.
set ::routed_setup_options {-skip_remap}
