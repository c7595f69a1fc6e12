#########################################################################
Run route-23: first layout of the repaired RTL, without record
#########################################################################

Run route-23 builds both levels of commit 22da873 in the working build (``make eco-cal route-cal
eco-top route-top``, 8 threads), which holds the repairs of the fit fetch, the partition-ready
status fields, the reopening of the clamps after a short close, the memory reset and the capture
bound on the reset ports. The sign-off command then ran at both levels without ``--record``, and
flat timing was run on the same layout with the memory reset's assertion timed through preset and
clear arcs.

.. code-block:: text

   orc_cal eco:  slow setup slack 0.528   fast hold slack 0.132
   orc_top eco:  slow setup slack 0.115   fast hold slack 0.108   cells 35578
                 capture-mode repair: 119 ends, WNS -3.177 ns to +0.175 ns (83 buffers, 177 resizes)
   SIGNOFF FAIL orc_cal: 28 passed; failed: record (wire_length_um 8.0427e+05 for 7.8158e+05)
   SIGNOFF FAIL orc_top: 28 passed; failed: clocks, levels, record
       fail slew/func_cal/typ_1p20V_25C: 190.38 ps (at most 150), u_apb.u_core.u_req_sync.meta/CLK
   flat  capture slow setup -0.2692 at u_cal/spare_g10_flop1/RESET_B        FLAT TIMING FAIL
         memory reset, func_cal slow setup -3.0552 at u_mlw.u_log.u_mem/A_REN

The top's capture-mode repair in the ECO stage met the restored one-period bound on rst_n and
presetn (sign-off slack +0.116 ns in every mode at slow), with 83 buffers on the tester's reset
from the port through the hold and mux into the partition. Three faults remained, each mended
before run route-24:

1. Clock slew at typical: clkbuf_leaf_74_clk, a buf_4 leaf, drove the two APB request
   synchronizer flops and six spare groups' clock gates over 0.157 pF of wire (0.319 ns at slow).
   The ECO stage chose only between buf_2 and buf_4. It now takes the smallest of buf_2 to buf_16
   that keeps each leaf's pins within 0.12 ns at slow (f8d24a8).
2. Flat capture: the tester's reset reached the partition's pin at 5.16 ns and two spare flops at
   8.74 ns through a chain of 15 weak buffers, against 8.47 ns. The top's own check passed on the
   partition's view, which folds the partition's clock latency into the pin's recovery
   constraint. The partition's constraints now give its reset half of the core period from its
   pin in capture and in the layout mode (219a2bb).
3. Memory reset: from the held flop through the OR and a 13-buffer tree (3.17 ns) to the move
   log's queue registers, their RESET_B to Q arcs and 6.58 ns of logic, the loss log's A_REN was
   reached 3.055 ns after the next edge's setup. The loss log's enable is now ANDed with a copy
   of the memory reset on a net of its own (fc77c0c), and flat timing holds that copy at 0 for
   setup, as it is once the memory reset has asserted (c0a20fa). The other seven SRAMs met setup
   (least +0.347 ns at u_cmp.u_occ).

The top's drc, lvs, equivalence, crossings, bench, coverage and mutants passed on this layout
(mutants 2 of 2 items). The levels check failed only because the partition's run failed its
record check.
