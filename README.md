# Millinery-ORC

Millinery-ORC is the occupancy re-image and repair controller of a neutral-atom array chip. After
each move round it takes a 128 x 128 pixel image of the 32 x 32 site tweezer array over AXI4-Stream,
sums each 4 x 4 box into a weighted site count, decides occupancy against a threshold per site,
logs lost atoms, and plans the repair moves of each site row as soon as the row is complete. A
calibration partition on the switched rail VDD_CAL histograms the site counts, fits two Gaussians
per site and writes the equal-error thresholds back. The block is built in IHP SG13G2 for 115 MHz
at the slow corner (1.08 V, 125 C), with 12 SRAMs and two levels: `orc_top` and the hardened
partition `orc_cal`.

![Routed top level with the partition as a block (left) and the routed partition (right)](doc/images/orc_routed.png)

**Release 1.3 is commit 4de6f56.** It is the first metal-only change on the Release 1.2 base
(commit f6ff92b): status word bit 18, THRESHOLDS_CHANGED, tells the move sequencer that the
threshold table was written since the previous status word was taken, and REVISION steps from 0x01
to 0x02, so ID reads 0x4F524302 (interface specification, sections 3.1 and 4.5). The change is made
in Metal2 to Metal5 and Via1 to Via4 alone: every cell of the base keeps its master, place and
orientation, and nine spare cells of the base are taken into use. `make release` on a clean clone
of 4de6f56 rebuilt the Release 1.2 base, checked it against the digests recorded in
`eco/r13_base.tsv`, made the change and gave SIGNOFF PASS with the sign-off command's release bars
for the unchanged partition `orc_cal` and for the changed top `orc_top_r13`, whose [frozen] check
found no cell added, removed, resized or moved; every project check, the mask list, the hand-off
folder and its read-back passed (run release-1.3, `runs/release-1.3.rst`). Run change-1
(`runs/change-1.rst`) is the same change judged in the working build. CI passed in 36 minutes on a clean
clone of a72bdc9, whose code is that of 4de6f56; the later commits change records and documents.

The repository's RTL, locked bench and cases stay those of Release 1.2, so that make still
rebuilds the base unchanged. The change's edits of the RTL, the reference model, the bench and the
cases' generator are the patch `eco/r13.patch`, which `make r13-src` applies to a copy in the build
folder (specification, section 12.5), and the metal change is the script stage `make r13-change` on
the base's routed top (specification, section 12.6).

## What changed from Release 1.2, and why

During a refit the partition writes thresholds back while frames keep arriving, and the move
sequencer could not tell from the move stream when the table had settled. A base with spares is
only known to be ready for metal-only changes once one change has gone through it, so this one is
made in metal, as a chip team would after a base tape-out. The changes are listed below.

| Change | Where | Why |
|---|---|---|
| THRESHOLDS_CHANGED in status bit 18: 1 when the compare unit's table write enable was high since the previous status word was taken, the take cycle included | `eco/r13.patch` (`orc_movelog`, `orc_compare`, `orc_top`), interface specification section 3.1 | the sequencer learns when a round may have been judged with mixed thresholds |
| The move sequencer's rule: round f was judged with one table if bit 18 is 0 in status word f and the 13 before it | interface specification section 3.1, integration notes section 6 | rows of later frames can be judged while a status word waits in the queue; 13 is proved on the whole top and 12 is refuted (`make r13-proofs`) |
| REVISION 0x02: bits 0 and 1 moved to the other tie cell of their pairs | `eco/r13.patch` (`orc_revision`), `flow/orc_top/change_r13.tcl` | software tells 1.2 from 1.3 |
| The patched copy of the sources, its regenerated cases, its synthesis and its bench | `make r13-src`, `make synth-r13`, `signoff/orc_top_r13.toml` | the released sources and the locked bench stay as they are |
| The metal change: pin moves on the routed base, a scratch route of the 24 touched nets with every other net held as special wiring, the splice, and a comparison with the base net by net | `flow/orc_top/change_r13*.tcl`, `scripts/splice_nets.py`, `scripts/compare_layout.py` | an incremental route moves untouched wires and clock trunks |
| The change's flag is spare_g03_flop0 behind its opened spare gate, whose test enable moves to a scan enable leaf of 7 loads; a spare buf_4 holds the flag's scan input | specification section 9.8 | the scan shift check requires scan_en on every clock gate of a chain's flop; hold on the new scan link (+0.066 ns without the buffer) |
| The base check against recorded digests, and the mask list of the merged GDS | `make r13-base-check`, `make r13-masks`, `eco/r13_base.tsv` | a change must start from the released base and alter Metal1 to TopMetal1 and Via1 to TopVia1 alone |
| The power-up proof on every clamped output of the partition | `make powerup-proof`, specification section 7.2 | Release 1.2 proved the write-back valid alone |
| The floorplan check takes a change's used spares; the isolation and reset simulations take the REVISION an ID read returns, and the reset simulation checks the first status word after reset | `scripts/check_floorplan.py`, `tests/iso`, `tests/reset4` | the project's checks run on the changed netlist and layout |

## Rebuilding Release 1.2 alone

`make signoff` builds the Release 1.2 base of both levels to GDS from the committed sources and
runs its sign-off and project checks, and `make release-1.2` does so with the release bars. A
clean checkout of f6ff92b with `make release` does the same from Release 1.2's own commit.

## Targets and results

Every figure below comes from the clean-clone release run release-1.3 (`runs/release-1.3.rst`),
`make release` on commit 4de6f56, unless the row names run change-1 (`runs/change-1.rst`), the same
change judged in the working build, or run route-20, which holds the unchanged partition's figures
of Release 1.2. The bench, coverage and mutation figures are the sign-off command's. IR figures of
the project's script are estimates at the typical corner. Release 1.2's figure is given where it
changed.

| Target | Bound | Measured | Release 1.2 | Source | State |
|---|---|---|---|---|---|
| Whole sign-off, orc_cal | SIGNOFF PASS | SIGNOFF PASS, 28 checks | same | `signoff run signoff/orc_cal.toml` | met |
| Whole sign-off, changed top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, frozen and levels included; gatesim 20 of 20 | SIGNOFF PASS, 30 checks | `signoff run signoff/orc_top_r13.toml` | met |
| Base layers unchanged | [frozen]: base_layers, pins, outline, TopMetal2, TopVia2 | 0 cells added, removed, resized or moved; 0 changes to pins, outline, TopMetal2 and TopVia2 | none | sign-off `frozen` | met |
| Nets rerouted | at most the 24 nets that the change stage lists | 23 (the two idle revision nets carry no wiring; spare_g03_closed removed) | none | sign-off `frozen`, `goals` | met |
| Masks changed | Metal1 to TopMetal1 and Via1 to TopVia1 only | Metal2 to Metal5 and Via1 to Via4, 9 to 95 XOR polygons a layer | none | `make r13-masks` | met |
| Clock wiring | every clock net as in the base | 1,640 of 1,640 clock nets and every untouched net equal to the base | none | `make r13-change` (layout comparison) | met |
| Base check | the rebuilt Release 1.2 layouts equal the recorded digests | 6 of 6 (both levels' final database, DEF and undated GDS) | none | `make r13-base-check` | met |
| Changed netlist against its RTL | proved | sign-off `equiv` against the synthesized patched copy and `rtl` against the patched RTL | | sign-off `equiv`, `rtl` | met |
| Patched RTL against Release 1.2 | equal outside bit 18 of a status word and REVISION of an ID read | proved; every other file equal by text | none | `make r13-proofs` | met |
| THRESHOLDS_CHANGED, cycle-exact cases | write in the take cycle, held take, reset | 6 of 6 properties proved on orc_movelog | none | `make r13-proofs` | met |
| The move sequencer's rule | sound | at most 13 status words untaken at any threshold read, proved on the whole top; 12 refuted | none | `make r13-proofs` | met |
| Power over the sustained frames, typical, both levels | at most 33.0 mW | 32.91 mW (top 20.45, partition 12.46) | 32.90 | sign-off `power` and `goals`, `power_report.py --max-total-mw` | met |
| orc_top function cells (placed, less spares and revision ties, used spares counted) | at most 36,000 | 35,948 | 35,939 | sign-off `goals`, floorplan check | met |
| Spares used | within reach of the logic they join | 9: group 3 (flop, gate, 2 inverters, NOR2, AOI21, MUX2, buf_4) and group 5 (buf_4) | none | `make r13-change` | met |
| Setup, every mode and corner | at least +0.10 ns | +0.189 ns top, +0.611 ns partition | +0.189, +0.611 | sign-off `slack` | met |
| Hold, every mode and corner | at least 0 | +0.105 ns top, +0.129 ns partition | +0.108, +0.129 | sign-off `slack` | met |
| New paths (flow's timer, change-1) | met | flag D +2.26 ns setup, +0.29 ns hold; bit-18 D +2.05, +0.43; the flag's scan input +0.105 ns hold | none | `make r13-change` timing reports | met |
| Flat timing of both levels | slack at least 0 | +0.189 ns setup, +0.105 ns hold | +0.189, +0.108 | `make r13-checks` | met |
| Flow slack against sign-off's, 20 worst setup and hold ends | aim 20 ps | within 11.4 ps at the top | 11 ps | `make r13-checks` | met |
| Static IR drop at workload power, sign-off | 1.2% top, 0.4% partition | VSS 0.422%, VDD 0.367%, VDD_CAL 0.132%; partition 0.033% | VSS 0.422%, VDD 0.367%, VDD_CAL 0.132%; 0.033% | sign-off `ir` | met |
| Static IR drop at 1.25 x sustained power, partition on | 1.5% top, 0.5% partition, 2% summed | VSS 0.528% top and 0.573% summed, VDD 0.458%, VDD_CAL 0.224% summed; partition 0.058% | same | `make r13-checks` | met, estimate |
| Static IR drop at 1.25 x sustained power, partition off | 1.5% top, 2% summed | VSS 0.476%, VDD 0.455%, VDD_CAL unpowered | same | `make r13-checks` | met, estimate |
| Revision field | REVISION 0x02 from the tie cells | 0x02, bits 0 and 1 on the other cell of their pairs; 16 of 16 ties feed the read logic | 0x01 | `check_revision.py --revision 0x02` | met |
| Antennas | clean, repaired only by spare diodes or a change of layer | 0 violations in check_antennas and sign-off's `antenna`; no diode needed | 0 | `make r13-change`, sign-off `antenna` | met |
| DRC, LVS | clean | 0 markers, LVS clean, at both levels | 0 markers, LVS clean | sign-off `drc`, `lvs` | met |
| Frame period, move latency, fit cycles | 2,048, 12, 44 | 2,048, 10, 40.06 (refit_cycles 41,021) | same | the patched copy's bench | met |
| Testbench on the patched RTL | ten runs, about 40 s in all | 10 of 10 in 25.4 s (run change-1) | 10 of 10 | sign-off `bench` | met |
| Testbench from random start states | every run passes | gate level: 20 of 20 (sign-off `gatesim`) | same | sign-off `gatesim` | met |
| Coverage, changed top | 90% of lines and branches | 99.6% and 98.8% | same | sign-off `coverage` | met |
| Mutants, changed top | 85% of all, 70% in control | 27 of 30 (90%), 18 of 20 (90%); no mutant drawn in the new logic | same | sign-off `mutants` | met |
| Scan shift through every chain | 16 chains, the flag on chain 0 | 16 of 16; chain 0 holds 522 flops with the flag; 57 and 26 spare flops off the chains | 16 of 16 | `make r13-checks` | met |
| Clamps, isolation, IDDQ states, reset | as in Release 1.2; the first status word after reset known with bit 18 at 0 | pass; the isolation and reset simulations read ID 0x4F524302 | pass | `make r13-checks` | met |
| Power-up proof | every clamped partition output | reset values and one dependence proof a group, scan outputs left out with the reason | the write-back valid alone | `make powerup-proof` | met |
| Hand-off views read back | within 10 ps a port | pass at every corner, worst 8.7 ps | 8.7 ps | `make r13-checks` | met |

The power of each level by group, in mW, from the power breakdown on the sign-off power runs
(`runs/power-1.0.rst` gives the method; the register split is an estimate), for Release 1.2 (run
route-20) and the changed top (run change-1). The partition is unchanged. The change adds about
0.014 mW at the top: the opened gate of group 3 clocks its two flops in every cycle, and the used
spares switch with the function.

| Group | orc_top 1.2 | orc_top 1.3 | orc_cal 1.2 and 1.3 |
|---|---|---|---|
| Registers, clock pin | 5.39 | 5.40 | 3.31 |
| Registers, data | 4.01 | 4.01 | 0.97 |
| Clock tree buffers | 3.47 | 3.47 | 1.91 |
| Clock gates | 0.25 | 0.25 | 0.12 |
| Setup repair | 1.05 | 1.05 | 0.18 |
| Design, hold repair and port buffers | 1.26 | 1.26 | 0.63 |
| Other logic | 2.76 | 2.76 | 1.19 |
| SRAMs | 2.25 | 2.25 | 4.16 |
| Total | 20.44 | 20.45 | 12.46 |

The IR figures of `make ir-scaled` and `make ir-iso` give each instance the power of the sign-off
power run over the workload's sustained frames, and the partition's instance at the top the
partition's own total, or nothing with its rail down, scaled by 1.25. The partition still reads a
little above the sign-off check, because the script feeds it only where the top's straps cross its
pins. Metal density was not checked, because fill is left to chip integration (integration notes,
section 9).

## What is closed and what is open

Closed: the specification (`doc/`), the reference model, the RTL of the Release 1.2 base and the
patched copy of Release 1.3 with its proofs against Release 1.2, the testbench (locked) and the
change's bench on the copy, constraints by mode, UPF, synthesis and equivalence, floorplan, scan,
clock trees, routing, ECO and GDS of both levels, the spare groups, the revision field, the metal
change with its base check, layout comparison and mask list, the whole sign-off of the partition
and the changed top and the clean-clone release run, power and cell targets, IR of both power
states, IDDQ states, the hand-off folder with the spare maps and the mask list and its read-back,
the power-up proof on every clamped output, and mutant 13 of Release 1.1's draw (14 in this one),
which `make mutant-13-proof` proves unobservable at one fit lane.

Open:

- The move sequencer's rule of 13 status words is proved. The shorter rule after good frames (bit
  18 at 0 in the status words since the last good frame's) and the settled rule after a refit or an
  abort, which the bench applies, are derived by reasoning and not proved: the lemma that a good
  frame ends with every earlier status word taken did not close in 20 minutes of solver time
  (interface specification, section 3.1).
- Margins are small and come from one layout draw. The top's function cells have 52 to spare
  (35,948 against 36,000) and the two levels' power 0.09 mW (32.91 against 33.0 mW). A later metal
  change spends both: each spare taken into use counts as a function cell, and an opened spare gate
  clocks its two flops.
- The spares cover 1.84% of the top's standard-cell area, below the 2 to 3% that the Release 1.2
  order expected; the change used 9 of the 957 spare and tie cells at the top.
- Section 9.8 of the specification was corrected in the doing: the spare gate's test enable must
  move to a scan enable net of fewer than 8 loads, and nothing in the base guarantees such a net
  near every group. Group 3 found one 35 um away with 6 loads.
- The write-back gate of Release 1.2 and the change itself are RTL changes after the freeze, each
  with its proof. The equivalence jobs against Releases 1.0 and 1.1 still list orc_top open with
  the gate as the reason.
- The SRAM wrappers' proofs against 1.0 stay open by design, and the modules whose gates also open
  while rst_n is low are proved with the clock edge at reset release left to timing, as in
  Release 1.2.
- The front-end accumulators still draw about 2 mW in their data part, and the top's clock
  insertion delay is 2.00 to 2.59 ns at slow (run route-20).

## Project checks

Besides the sign-off command, the project judges the points below with its own scripts. Each was
seen to fail on the bad input in the last column.

| Check | Make target | Judges | Seen to fail on |
|---|---|---|---|
| Floorplan | `check-floorplan` | utilization, pin sides, keep-outs, macro orientation, routing layers, no TopMetal2, taps, scan chain lengths | a placed top with one weight bank flipped to FS |
| Spares | `check-floorplan`, `check-spares-final`, `spare-cases` | spare group count and mix, largest distance from a function cell to a group, no floating spare input, tie fanout, the spare map against the DEF, the spares' load on the reset, scan enable and clock nets, function cells less spares and revision ties; exactly the spare map's flops off the chains | a group removed, a spare input left open, a tie with 9 loads, a function flop taken off its chain |
| Clamps | `check-clamps` | one clamp per partition output, one hold per input, clamp and hold enables, partition clock and reset, against the UPF | a hold-enable flop made a scan flop; an antenna diode swapped for a buffer |
| Isolation | `iso-sim` | no unknown past a clamp with the rail down and during power-up, always-on chains shifted with the rail down | a clamp removed, swapped or inverted; an antenna diode swapped for a buffer |
| Scan shift | `scan-sim` | all 16 chains traced and shifted at 40 ns, with exactly the spare map's flops off them | a chain broken, two flops swapped, a scan enable tied off, a function flop taken off its chain |
| Reset | `reset-sim` | no control output unknown after reset, RTL and netlists | a clamp removed, swapped or inverted |
| IDDQ states | `iddq-sim` | no unknown always-on net after a scan load with the clocks stopped, VDD_CAL up and down, no open input pin, partition inputs low with the rail down, the partition's nets with the rail up, every spare input of both levels | a clamp enable or an input hold cut to an undriven net, a tie cell removed, a cell input left open, a spare input left open |
| Flat timing | `flat-timing` | both netlists and SPEFs, every mode, slow and fast, and the insertion delay and skew of each clock tree with the partition's clock latency against its view | constraints with the core period 50 ps shorter (setup -0.012 ns), the partition's clock pin left open, a view without its latest clock tree path |
| IR at 1.25 x power | `ir-scaled`, `ir-iso` | static drop on VDD, VDD_CAL and VSS of both levels with the partition on, and on VDD and VSS with it off, from the sign-off power runs | a power table with an unparsable row, one without a filler cell's row, a session with Liberty read before the powers are set |
| Power breakdown | `power-report` | power by unit and group, register banks' gate-open and change shares, inserted buffers by repair | a power table with an unparsable row, a missing activity file or layout log, a netlist and DEF that don't match the power table |
| Changed modules against 1.0 | `equiv-release`, `equiv-release-cases` | every RTL module changed since 8521123 against its released text, gates read as enables; a listed module stays open with its reason | a gate without its stats clear; a gate that loads on any write; an SRAM box whose test pin is driven by another net |
| Changed modules against 1.1 | `equiv-release-1.1`, `equiv-release-1.1-cases` | every RTL module changed since eb051f0 against its released text, a new module inside the changed one that holds it | the revision wrapper added to the 1.1 RTL with bit 3 on its high tie cell |
| Revision field | `check-revision`, `check-revision-cases` | the sixteen tie cells of `u_apb.u_bridge.u_revision`, exactly one cell of each pair feeding read logic, REVISION against the low byte of ID_VALUE | a netlist whose bit 0 read logic is fed by a tie cell outside its pair; the Release 1.1 netlist |
| Power-up proof | `powerup-proof`, `powerup-proof-cases` | orc_top without the write-back gate is its Release 1.1 text; with cal_rst_n low every clamped partition output carries its reset value, and no register, SRAM input or port depends on any group of them in the cycle before the partition's first clock edge; scan outputs left out, since the tester reads them only in shift | the partition's valid flag cleared to 1; a compare unit fed from the ungated valid; one bad input for each output group |
| Mutant 13 of the Release 1.1 draw | `mutant-13-proof`, `mutant-13-proof-cases` | the released and mutated site fetch with its fit lane, at one lane, give the same outputs to the rest of the partition in every cycle (one-step induction with a stated invariant) | the claim's third term stuck at 1 instead, which differs in cycle 40 |
| Correlation | `correlation` | the flow's slack on sign-off's 20 worst setup and hold ends of each level, against the repairs' margin | the route-2 top with the flow's own parasitics (0.346 ns apart) |
| Hand-off folder | `handoff` | every view and report present, built from the final databases, Liberty arcs through pmu_cal_iso, merged GDS holding the partition's, chains against the reports | a missing SPEF, an isolation run on the placed netlist, a Liberty written in func_iso, a GDS with the partition emptied, an IR input left from an earlier run |
| Hand-off views | `readback` | the top's LEF placed alone in an empty die, and each corner's Liberty timed in a wrapper against the routed top's port timing, within 10 ps | the fast Liberty given as slow, one arc's table scaled by 1.1, a LEF without one pin, a Liberty without one input's slew limit |
| Base check | `r13-base-check`, `r13-base-check-cases` | both levels' final database, DEF and GDS (dates zeroed) against the digests recorded from a clean-clone build of f6ff92b | a cell moved in the top's DEF and in its GDS, a missing DEF; a GDS with new dates alone passes |
| Layout comparison | `r13-change`, `r13-change-cases` | the change's DEF against the base: every cell, pin, row and special net, every untouched net and every clock net unchanged, the changed nets exactly the touched list | a spare moved one site and a clock wire moved one track |
| Mask list | `r13-masks`, `r13-masks-cases` | the merged GDS of both releases layer by layer; only Metal1 to TopMetal1 and Via1 to TopVia1 may differ | a GDS with one cell moved; a TopMetal2 strap added |
| Change of function | `r13-proofs`, `r13-proofs-cases` | THRESHOLDS_CHANGED against a count of table writes (take cycle, held take, reset); at most 13 status words untaken at a threshold read, on the whole top; the patched RTL equal to Release 1.2 outside bit 18 of a status word and REVISION of an ID read | five bad flags, a queue hold of 4 tags, a rule of 12 words, bit 19 changed, a compare unit changed beyond its new output |
| Checks of the changed top | `r13-checks`, `r13-checks-cases`, `r13-power-case` | every check of `make signoff` on the changed netlist and layout with its spare map and used spares, REVISION 0x02, the first status word after reset, both levels' power against 33.0 mW | the flag's reset held off (the status word reads X); a used spare left off the list; a power bound below the sum |

## Known weaknesses of the tests

- Survivors of the mutation check, with the sign-off draw of runs route-19 and route-20, which the
  changed top's draw repeats with the same verdicts (the revision wrapper renumbers the draw against
  Release 1.1's by one from 13 on):
  - At the top, five: a lost reset of the fit scan's pending flag (9, the partition clock always
    runs an edge under reset), the first two terms of a lane's claim in orc_fit_fetch.sv line 74
    stuck at 1 (14, 13 in Release 1.1's draw), the clamp enable of a partition scan output (20, its
    RTL input is tied 0; the isolation simulation covers it on netlists), the write-back's ready
    forced high in the compare (92, it reaches only the SRAM's data and mask pins during a read), and
    the weight refresh's primed condition forced true (101, it raises s_pix_tready earlier after a
    core reset, within the specified 16 cycles). Mutant 14 is proved unobservable at one fit lane by
    `make mutant-13-proof`, which runs in CI: the released and the mutated site fetch, each with its
    fit lane as the partition connects them, restart and flush as one signal, scan_en held low, the
    histogram grant, read data and divider take free, and both starting from one power-up state
    with rst_n low in the first cycle. One-step induction (signal correspondence in ABC) proves that
    every register but the lane's claimed flag stays equal, that a site in flight keeps both claimed
    flags set, and that the flags differ only while the site count is exhausted, so the outputs
    towards the rest of the partition are equal in every cycle. That the rest of the partition sees
    the pair only through those outputs is an argument, not a proof. A search under the same
    assumptions sees the released lane offer a site in cycle 45, so they are not vacuous. The
    equivalence tool gave no answer on the whole partition (`tools/README.rst`).
  - In the partition, one: the solve's run flag kept up at its last step (107), which only leaves an
    idle accumulator running after a refit restart, as in 1.0.
- Sign-off runs the gate-level bench from three random starts. Before the write-back gate, Releases
  1.0 and 1.1 passed them by the chance of their draws, and the RTL failed from random start seed 6.
  With the gate, the RTL passed 240 runs from random starts (seeds 1 to 24, every bench run), which
  is a sample, not a proof.
- The power-up proof leaves out the partition's scan outputs (read by the tester only in shift),
  test mode, a cycle in which the partition reset falls mid-transfer, and power-control sequences
  that pulse pmu_cal_iso or pmu_cal_rst_n around the rise of pmu_cal_ack, whose timing rests on the
  two-flop reset synchronizer by reasoning. It takes the asynchronous clears as acting at their
  level, as the kit's Liberty describes its flops; the simulators' gate-level models act on the
  falling edge.
- No mutant of sign-off's draw falls in the change's new logic, so the mutation check says nothing
  about it. The change's bench was seen to fail on five bad copies of the patched RTL: bit 18 blind
  to APB writes, to refit write-backs, or leaking into move words, the flag not cleared by a take,
  and a write in the take cycle lost. The last is found only by the apb run's take sweep, which
  depends on how long an APB write takes to cross; the formal property of `make r13-proofs` covers
  it in every cycle.
- The change's bench leaves bit 18 free where the model, which settles a refit between frames,
  cannot give it: around a THRESHOLDS write made during a frame, in the workload's refit (status
  words 3 to 26), and in the first status word after a refit cut by isolation or a partition reset.
  It allows 32 core cycles between REFIT_BUSY reading 0 and the refit's last write, which the
  specification does not bound.
- The proof against Release 1.2 compares the unchanged files by text, and proves orc_movelog and
  orc_apb_bridge by miters. The proofs cover functional mode only.
- The change stage's check for violations on the touched nets in the scratch route was not seen to
  fail on a bad input, and the splice's checks were seen to fail only by hand. The kit's antenna
  deck ran once on the change's merged GDS outside make (0 items in its 31 rules, 25 minutes);
  make runs check_antennas in the stage and sign-off's `antenna` check.
- The change's ten bench runs took 25.4 s in run change-1. On a heavily loaded machine a whole
  pass reached 41.2 s, just over the 40 s that sign-off allows.
- No run reaches the saturation of LOSS_COUNT at 65,535. A site row of 64 beats writes at most 32
  loss entries, so it needs at least 131,070 core cycles of frames. A trial run with a full
  reference frame and 67 empty frames broken in their last beat reached it and passed, but took
  3.1 s in Verilator, which the bench's budget of 40 s for all runs, repeated for gates and
  mutants, does not leave room for. REFIT_CYCLES is not taken to its saturation at 1,048,575
  either.
- Sign-off's rtl check proves the final netlists against the RTL except for some product bits of
  the front-end sums and the fit scan (about 130 and 60 compare points), which rest on 20,000
  random cycles, as in Release 1.0.
- The bench runs in the simulator only with registers started at 0. From unknown start values the
  weight banks that most runs leave unloaded read unknown, and in four-state simulation an unknown
  weight times a pixel of 0 makes the count unknown, so seven of the runs fail there. Verilator,
  which sign-off uses, is two-state.
- The bench sees the partition reset only through the ports. The power run checks that each power
  control releases it after the same delay, by the first frame that the histograms sample after
  each release, but not the absolute delay, since the specification gives no latency from a
  frame's first beat to the decision to sample it. The fall of the partition reset is not
  checked, because the clamps close and the partition clock stops in the cycle the control
  changes, so the ports cannot show it.
- The clamp check and the isolation probes count antenna diodes (sg13g2_antennanp, no output) on
  the partition's outputs apart from the loads they judge.
- The IDDQ simulation gives the SRAMs random words after a first load, because the kit's model
  writes unknown data while the chains still hold unknown bits. With VDD_CAL down it uses the
  isolation test's stand-in for the partition, and with it up it judges the partition's nets and
  spare inputs too. Four states show no leakage inside cells.
- The spare flops and gates are not held by dont_touch, since the trees and the reset repair must
  reconnect their pins, so their survival rests on the floorplan check's counts of the final
  layout. The logic spares, ties and tie nets are dont_touch, and the change stage clears it on
  each cell and net that it edits and sets it again.
- The DRC of run change-1 was stopped, and its reading of the partition flat with the top reported
  off-grid Metal1 pins inside the partition, which the partition's own sign-off does not
  (`runs/change-1.rst`); the cause was not looked into.
- The read-back compares one load and slew point a port arc, in func_cal, and not the clock arcs.
  An input is compared with every other input at its slew limit, where the model is made, so the
  model's margin against faster inputs (up to 11.2 ps, integration notes, section 8) is not judged.

## Building and testing

The landing test is

    make ci

which `.ci/run` calls on a clean clone. It synthesizes both levels, places the partition and then
the top with the partition's views, checks the floorplan and scan targets, runs the clamp check,
the scan shift simulation and the four-state simulations, runs the early sign-off of both levels,
proves the placed netlists equal to the RTL and every module changed since Release 1.0 or Release
1.1 equal to its released text (`make equiv-release`, `make equiv-release-1.1` and their `-cases`
targets), checks the revision field's tie cells (`make check-revision`, `make
check-revision-cases`), checks the spare groups and their bad copies (`make spare-cases`), proves
the Release 1.1 draw's mutant 13 harmless (`make mutant-13-proof`) and the write-back gate and the
clamped outputs harmless in the hardware (`make powerup-proof`, `make powerup-proof-cases`), runs
the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks at both levels,
and for Release 1.3 makes the patched copy (`make r13-src`), runs its proofs and their cases (`make
r13-proofs`, `make r13-proofs-cases`) and its bench on RTL (`signoff/orc_top_r13.toml`, `lock`,
`design` and `bench`).

`make release` builds Release 1.3 from a clean checkout: both levels of the Release 1.2 base to
GDS, the base check, the copy and its synthesis, the metal change, the mask list, the proofs and
every check's cases, the whole sign-off of the partition and of the changed top with the release
bars, and every project check on the changed netlist and layout, the hand-off folder
`build/r13/handoff` with its manifest and mask list, and the read-back of its views (`make
signoff-r13` without the release bars). `make signoff` and `make release-1.2` build and judge the
Release 1.2 base alone. `make doc-picture` redraws the picture above from the layouts with
ImageMagick. `tests/run_bench.sh` runs the locked bench alone and `python3 model/test_orc_model.py`
tests the reference model.

The project needs the installed sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS is signed off), the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow's
IHP platform under `$FLOW_HOME`, OpenROAD, KLayout's Python module, Yosys with SBY, Verilator and
Python 3. The synthesis, layout, simulation and equivalence tools, their versions and which one
runs each step are listed in `tools/README.rst`; all their commands stand in `tools/`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table, integration notes |
| `model/` | bit-accurate reference model and its self-test |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `tests/` | testbench, generated cases with their generator, isolation, reset, scan, IDDQ and read-back tests |
| `constraints/` | SDC of both levels by mode and interface |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts per level, and the metal change of the top |
| `upf/` | power intent |
| `scripts/` | pin table, floorplan and clamp checks, flat timing, IR, power breakdown, correlation, hand-off, base check, mask list, the change's splice and layout comparison |
| `signoff/`, `designs/` | sign-off configurations (the changed top's in `orc_top_r13.toml`), locked limits, open items, design descriptions |
| `eco/` | the Release 1.3 change's patch of the sources and the digests of the Release 1.2 base |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis scripts, equivalence jobs, router hooks, tool notes |
