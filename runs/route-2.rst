#########################################################################
Run route-2: the top rebuilt for the partition reset, and whole sign-off
#########################################################################

Run route-2 rebuilt the top level from synthesis to GDS with four threads, from the RTL of
commit b65a24f, and left the partition as routed in run route-1 (its synthesized netlist came out
unchanged, so no stage of it ran again). The whole sign-off command then ran on both levels with
``--record``, and the project's own checks ran on both final netlists. The stage figures are in
``runs/runs.csv``.

What the first whole run of the top found
=========================================

The whole top run on the route-1 layout left three checks open, besides DRC, which had not
finished:

* structure: 13 output bits held at 0 (bits 21 to 23, 26 to 31 and 59 to 62 of m_move_tdata,
  reserved in both word formats of the interface specification, section 3.1). They are now
  listed under ``[[allow]]`` with that reason.
* crossings: scan_in[15:12] reached the partition's scan inputs through the holds in func_cal and
  capture, where the SDC cuts their setup paths. They are listed as static in those modes: the
  tester drives them only in shift, and with scan_en held at 0 no scan flop takes them.
* crossings: rst_n reached the partition's reset pin in func_cal and, through the partition's
  timing arcs, the owed-acknowledge flag. Synthesis had built the test-mode select of the
  partition reset as three NAND2 and one NAND3 gates, which include the redundant term
  rst_test AND rst_released; a held test_mode of 0 does not block that term, so the raw reset
  had a structural path past the synchronizer. Commit b65a24f makes the select one kit
  multiplexer (orc_test_mux), which case analysis blocks.
* lvs: the partition's own pass was not under the sign-off folder that the top reads; the whole
  partition run now goes there before the top's.

The final netlists also put an antenna diode on each partition pin, which the project's clamp
check and isolation probes first took for an unclamped load (148 misses). Commit 1f37e39 counts
those diodes apart; both checks still fail on a copy whose diode is a buffer.

Results
=======

.. code-block:: text

   orc_cal  SIGNOFF PASS orc_cal: 28 passed; not applicable: frozen, rebuilt, levels, goals,
            faults, record
            setup_slack_ns=0.46359 hold_slack_ns=0.079604 power_mw=9.0624
   orc_top  PASS  structure    7 of 7 items passed
            PASS  crossings    13 of 13 items passed
            PASS  slack        87 of 87 items passed
            PASS  lvs          14 of 14 items passed
            PASS  drc          3 of 3 items passed, 2687 s
            PASS  levels       1 of 1 items passed
            SIGNOFF PASS orc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
            setup_slack_ns=0.037643 hold_slack_ns=0.057305 power_mw=22.997 synth_cells=26381

The project's checks on the final netlists, ``make signoff``'s list:

.. code-block:: text

   check-floorplan  flat 52.3% as synthesized, 58.9% placed                         pass
   check-clamps     74 outputs clamped, 121 inputs held, clock gated, reset held   CLAMPS PASS
   iso-sim          74 probes, 3536 samples with the rail down, 12 chains shifted  ISO PASS
   scan-sim         16 chains, 1614 shift cycles                                   SCAN PASS
   reset-sim        RTL and final netlists, 326 edges from the end of reset        RESET4 PASS
   flat-timing      worst setup +0.0376 ns (slow), hold +0.0530 ns (fast)          FLAT TIMING PASS
   ir-scaled        summed at 1.25 x: VSS 1.331%, VDD_CAL 0.745%; VDD 0.912%       IR PASS

A stricter variant of the kit's antenna deck, derived from it at run time so that a small diode
earns no credit, was run once by hand on the top's GDS and found no marker. It is not part of
``make signoff``. The flat timing script was also seen to fail on this layout with the core
period 50 ps shorter (setup -0.012 ns at the slow corner).

The new multiplexer brought a surviving mutant (its select inverted), which commit 2acba6d's
power run now catches. Both whole runs were repeated on the tree of that commit, with the same
figures, SIGNOFF PASS at both levels, and 28 of 30 mutants caught at the top (18 of 20 in
control).

Finally ``make signoff`` ran on a clean clone of commit d910a4e, from synthesis to both whole
sign-off runs and the project's checks, in 81 minutes with four layout threads and eight sign-off
jobs. It gave the same top DEF bit for bit, SIGNOFF PASS at both levels with the recorded figures
(``record`` 20 of 20 and 22 of 22), and every project check passing, with exit status 0.

The table below compares the top's sign-off figures of the two routed runs.

=========  ==========  ==========  ===========  ===========================================
Run        Setup (ns)  Hold (ns)   Cells        Whole run
=========  ==========  ==========  ===========  ===========================================
route-1    +0.098      +0.056      37,793       structure, crossings and lvs open
route-2    +0.038      +0.057      38,191       SIGNOFF PASS
=========  ==========  ==========  ===========  ===========================================

The new placement lost 60 ps of setup on the worst path, which now runs inside the front end
(u_fe.u_weights.rsp2_bank_select[2] to u_fe.u_sums.products[167]); the route stage's 0.25 ns of
margin held it positive. The flat run over both levels agrees with the top's figure to within
a picosecond. Metal density was not checked, and the drop at 1.25 times power is an estimate whose
logic activity is propagated, not simulated.
