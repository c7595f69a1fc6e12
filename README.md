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

**Release 1.3 (commit 4de6f56) is the released design.** It is a metal-only change on the
Release 1.2 base (commit f6ff92b): status word bit 18, THRESHOLDS_CHANGED, and REVISION 0x02
(runs/release-1.3.rst). The repository's HEAD holds the first step of Release 2.0, the next
all-layer base of the block, which is not released:

- Release 1.3's change folded into the sources, with REVISION 0x10, so ID reads 0x4F524310. The
  folded RTL is proved equal to the Release 1.3 copy outside REVISION of an ID read, and the bench,
  cases and model differ from 1.3's in the listed places alone (run fold-1).
- Its sign-off at the standard grade of 115 MHz. `make signoff` on a clean clone of eeb8593 gave
  SIGNOFF PASS at both levels, and every project check passed (run base-2, 64 minutes). Run base-1
  on 57de48c, before the GDS merge's fix for the flat DRC, gave the same figures.
- A trial at the fast grade of 125 MHz (8.000 ns) through clock trees and global route, which
  names every failing path class with its cause and planned fix (run trial-125-1). The RTL and
  layout changes for speed, and the release of 2.0, are the next step.

CI passed in 8.9 minutes on a clean clone of fb63abc (`.ci/run`); the later commits change only the
README.

## What changed from Release 1.3, and why

The chip's next tape-out takes a new all-layer base, which carries Release 1.3's function in its
RTL. The changes are listed below.

| Change | Where | Why |
|---|---|---|
| eco/r13.patch applied to the RTL, model, bench and cases' generator, and the cases generated again | `rtl/`, `model/`, `tb/orc_tb.sv`, `tests/cases/` | the new base carries the function of Release 1.3 |
| REVISION 0x10: bit 4 on its high tie cell, every other bit on its low one; the high nibble counts all-layer bases and the low nibble the metal revisions on a base | `rtl/orc_revision.sv`, `rtl/orc_apb_pkg.sv`, interface specification section 4.5, integration notes section 10 | software tells the base from Releases 1.2 (0x01) and 1.3 (0x02) |
| The resets run sweeps a core reset across a weight write and judges the next frame against the weights read back | `tb/orc_tb.sv`, run fold-1 | mutant 101 of the draw (weights marked ready before the start copy is reloaded) survived and is observable |
| The fold's comparison with Release 1.3 and its proofs, built from the repository's history | `make r13-copy`, `make fold-compare`, `make fold-proofs` | the bench must not be weakened and the function must not change beyond REVISION |
| Release 1.3's patch, stage, configurations and targets leave HEAD; the tools of a metal-only change serve any base | `eco/README.rst`, specification section 12, `make metal-*` | they applied only to Release 1.2's sources |
| The core period chosen by SPEED_GRADE (115 or 125) in both levels' constraints, with sign-off configurations of the 125 MHz grade | `constraints/`, `signoff/orc_*_125.toml`, `designs/orc_*_125.json`, specification section 13 | one layout is to be signed off at two grades |
| Sign-off goals: the top's function cells at most 37,000, both levels' power at most 33.0 mW at 115 MHz and 35.9 mW at 125 MHz | `signoff/orc_top.toml`, `signoff/orc_top_125.toml` | Release 2.0's bars (specification, sections 10.5 and 13.5) |
| The GDS merge shrinks pin boxes that lie off the 5 nm grid onto it, inside their drawn metal | `scripts/merge_gds.py`, integration notes section 9, run drc-flat-1 | one Metal1 pin box of the kit's SRAM sub-cell RM_IHPSG13_1P_BLDRV lies 1 nm off the grid, which the kit's deck marks 4,096 times in the top read with the partition flat |
| CI runs its parts side by side and leaves the checks' cases and the proofs about earlier releases to `make signoff` | `Makefile` | CI took 36 minutes against an aim of 20 |
| The check of Release 1.2 against Release 1.1 is retired | `tools/README.rst`, design review section 6 | the folded bridge reads 0x10 on purpose, and every module changed since 1.1 is proved against 1.0 |

## Rebuilding earlier releases

A clean clone of f6ff92b with `make release` rebuilds and signs off Release 1.2 (61 minutes in run
release-1.2), and a clean clone of 4de6f56 with `make release` rebuilds Release 1.3, the 1.2 base
with its metal change (64 minutes in run release-1.3). eco/README.rst says where 1.3's patch and
stage are kept.

## Targets and results

Every figure below comes from run base-2 (`runs/base-2.rst`), `make signoff` on a clean clone of
eeb8593, at 115 MHz, unless the row names another run. The bench, coverage and mutation figures are
the sign-off command's. IR figures of the project's script are estimates at the typical corner, and
power rests on the kit's abstract SRAM model, so it is an estimate too. Release 1.3's figure is
that of run release-1.3.

| Target | Bound | Measured | Release 1.3 | Source | State |
|---|---|---|---|---|---|
| Whole sign-off, orc_cal | SIGNOFF PASS | SIGNOFF PASS, 28 checks (lock not applicable on a clone) | SIGNOFF PASS | `signoff run signoff/orc_cal.toml` | met |
| Whole sign-off, orc_top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, goals and record included | SIGNOFF PASS (orc_top_r13) | `signoff run signoff/orc_top.toml` | met |
| Folded RTL against the Release 1.3 copy | equal outside REVISION of an ID read | proved on every output and SRAM input in every cycle, whole top with the partition; cases with ID bit 8, status bit 19 or table reads changed fail at that output | none | `make fold-proofs`, `fold-proofs-cases` | met |
| Bench, model and cases against Release 1.3 | differ in the listed places alone | bench: ID_VALUE line and the new sweep; model: ID and its two checks; cases: the nine ID words (run fold-1) | none | `make fold-compare`, `fold-compare-cases` | met |
| THRESHOLDS_CHANGED and the move sequencer's rule on the folded RTL | proved | 6 flag properties; at most 13 status words untaken at any threshold read, 12 refuted | same, on the copy | `make fold-proofs` | met |
| Revision field | REVISION 0x10 from the tie cells | 0x10, bit 4 on its high cell; 16 of 16 ties feed the read logic; the reset and isolation simulations read 0x4F524310 | 0x02 | `check-revision`, reset and isolation simulations | met |
| Power over the sustained frames, typical, both levels | at most 33.0 mW | 32.74 mW (top 20.28, partition 12.46) | 32.91 | sign-off `power` and `goals`, `power_report.py --max-total-mw` | met |
| orc_top function cells (placed, less spares and revision ties) | at most 37,000 | 35,774 | 35,948 | sign-off `goals`, floorplan check | met |
| Setup, every mode and corner | at least +0.10 ns | +0.202 ns top, +0.611 ns partition | +0.189, +0.611 | sign-off `slack` | met |
| Hold, every mode and corner | at least 0 | +0.109 ns top, +0.129 ns partition | +0.105, +0.129 | sign-off `slack` | met |
| Flat timing of both levels | slack at least 0 | +0.232 ns setup, +0.093 ns hold | +0.189, +0.105 | `make flat-timing` | met |
| Flow slack against sign-off's, 20 worst setup and hold ends | aim 20 ps | within 0.9 ps at the top and 9.5 ps in the partition | 11.4 ps | `make correlation` | met |
| Static IR drop at workload power, sign-off | 1.2% top, 0.4% partition | VSS 0.414%, VDD 0.362%, VDD_CAL 0.132%; partition 0.033% | VSS 0.422%; partition 0.033% | sign-off `ir` | met |
| Static IR drop at 1.25 x sustained power, partition on | 1.5% top, 0.5% partition, 2% summed | VSS 0.518% top and 0.563% summed, VDD 0.451%, VDD_CAL 0.224% summed; partition 0.058% | summed VSS 0.573% | `make ir-scaled` | met, estimate |
| Static IR drop at 1.25 x sustained power, partition off | 1.5% top, 2% summed | VSS 0.466%, VDD 0.448%, VDD_CAL unpowered | VSS 0.476% | `make ir-iso` | met, estimate |
| DRC, LVS | clean | 0 markers, LVS clean, at both levels (the partition read as a macro at the top) | clean | sign-off `drc`, `lvs` | met |
| Merged top read flat, partition included | no DRC marker | no marker: sign-off `drc` PASS, 3 of 3 items, with the partition read flat, on the route-21 layouts merged with the fix (run drc-flat-1, 87 minutes) | 4,096 off-grid Metal1 pin markers (run change-1) | sign-off `drc` with the partition read flat (run drc-flat-1) | met |
| Frame period, move latency, fit cycles | 2,048, 12, 44 | 2,048, 10, 40.06 (refit_cycles 41,021) | same | sign-off `bench`, `goals` | met |
| Testbench on RTL | ten runs, about 40 s in all | 10 of 10 in 26.3 s (run fold-1) | 25.4 s | sign-off `bench` | met |
| Testbench from random start states | every run passes | gate level: 20 of 20 | 20 of 20 | sign-off `gatesim` | met |
| Coverage, top | 90% of lines and branches | 99.6% and 98.8% | same | sign-off `coverage` | met |
| Mutants, top | 85% of all, 70% in control | 27 of 30 (90%), 19 of 20 (95%) | 27 of 30, 18 of 20 | sign-off `mutants` | met |
| Mutants, partition | 85% of all, 70% in control | 30 of 30, 19 of 20 | same | sign-off `mutants` | met |
| Scan, clamps, isolation, IDDQ states, reset | pass; ID reads 0x4F524310 | pass: 16 chains shifted, clamps 74 of 74, IDDQ with VDD_CAL up and down, reset on RTL and netlists | pass (0x4F524302) | `make signoff` | met |
| Hand-off views read back | within 10 ps a port | pass at every corner, worst 3.7 ps | 8.7 ps | `make readback` | met |
| CI time on a clean clone | aim 20 minutes | 8.9 minutes (fb63abc); 9.7 minutes (ee45015) | 36 minutes | `.ci/run` | met |

### The 125 MHz trial

Run trial-125-1 built both levels at 8.000 ns with the current floorplan and settings, through the
top's global route (and, as a layout-only trial, its detailed route and extraction). The partition
passed sign-off's slack, clocks and electrical checks at the grade (+0.285 ns setup, +0.124 ns
hold). The top missed by 0.428 ns, and every failing end starts at pmu_cal_iso or pmu_cal_rst_n.
The classes below 0.1 ns of slack are given below, from the routed trial at the slow corner, with
the planned fix. The record gives every class, the clock trees and the SRAM clock lead trial.

| Class | Slack (ns) | Cause | Planned fix |
|---|---|---|---|
| pmu_cal_iso to the partition's clock gate enable | -0.428 | the gate's clock arrives 1.85 ns before the mean register arrival, and the input crosses about 2 mm of buffers | a register on pmu_cal_iso by its pin: one cycle more of isolation response, none of the 12-cycle latency |
| pmu_cal_rst_n to the clock gate enable | -0.352 | as above | a register on pmu_cal_rst_n by its pin |
| pmu_cal_iso through the clamps to the APB response | -0.166 | about 0.6 ns of wire after the clamps | the registered input above |
| pmu_cal_iso through the clamps to the compare unit | -0.131 | as above | the registered input above |
| 512-word SRAM read, weight bank 2 | +0.089 | read register placed by its loads, 0.59 ns of buffers after DOUT | the register at the macro's DOUT pins; a macro clock lead as the second choice |
| Scan capture (the same weight bank read) | +0.089 | as above | as above |

The bench fails its resets run at 8.000 ns, because its presetn sweep spans a fixed ten pclk edges
and at a clock ratio of exactly 2.5 every transfer ends at the tenth. The design answers as
specified. A sweep that runs until a transfer completes is planned for the second step, before the
bench is locked again (run trial-125-1).

## What is closed and what is open

Closed: the fold of Release 1.3's change with REVISION 0x10, its proofs against the Release 1.3 copy
and the comparison of its bench, cases and model, the bench run for mutant 101, the standard
grade's sign-off of both levels from a clean clone with every project check, the cases of every
project check in `make signoff`, the metal-change tools on the current base with their cases, the
merged top's DRC with the partition read flat, the 125 MHz trial's record, the specification's
grade section and Release 2.0's bars, and CI within its aim.

Open:

- The 125 MHz grade is not met. The top misses by 0.428 ns on the pmu_cal_iso and pmu_cal_rst_n
  paths, the weight bank reads keep 0.089 ns, and the bench fails its resets run at 8.000 ns. These
  are the second step's work (run trial-125-1, specification section 13.6).
- The bench's presetn sweep passes at 8.695 ns on one of its twenty points only, and the core
  sweep never resets in the last two core cycles of a transfer at 8.000 ns. Both are bench
  weaknesses, to be mended with the sweep change above.
- The bench and its cases are out of the sign-off lock for this step, as planned. They are to be
  locked again from the folded files of this commit before the second step.
- No digest of the new base has been recorded for a future metal-only change. It is to be taken
  from the clean-clone build of the released 2.0 with `make metal-base-record`.
- The move sequencer's rule of 13 status words is proved. The shorter rule after good frames and
  the settled rule after a refit or an abort rest on reasoning (interface specification, section
  3.1).
- The synchronizer MTBF figures of specification section 13.4 are estimates from a schematic-level
  simulation of the first stage.
- The spares cover 1.84% of the top's standard-cell area, below the 2 to 3% expected. Nothing in
  the base guarantees a scan enable leaf with room near every group (specification, section 9.8).
- The SRAM wrappers' proofs against 1.0 stay open by design, and orc_top, orc_apb_bridge and the
  revision wrapper are open in the proofs against Release 1.0 with their reasons
  (`tools/README.rst`).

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
| Power breakdown | `power-report`, `power-report-case` | both levels at most 33.0 mW, power by unit and group, register banks' gate-open and change shares, inserted buffers by repair | a bound of 30 mW below the sum; a power table with an unparsable row, a missing activity file or layout log, a netlist and DEF that don't match the power table |
| Changed modules against 1.0 | `equiv-release`, `equiv-release-cases` | every RTL module changed since 8521123 against its released text, gates read as enables; a listed module stays open with its reason, and the fold's new ports are named (thr_write left out or held low) | the writer with the flag as released, and with the flag set by reset; a gate without its stats clear; a gate that loads on any write; an SRAM box whose test pin is driven by another net |
| Revision field | `check-revision`, `check-revision-cases` | the sixteen tie cells of `u_apb.u_bridge.u_revision`, exactly one cell of each pair feeding read logic, REVISION against the low byte of ID_VALUE | a netlist whose bit 0 read logic is fed by a tie cell outside its pair |
| Power-up proof | `powerup-proof`, `powerup-proof-cases` | orc_top without the write-back gate and the flag's wire thr_write is its Release 1.1 text; with cal_rst_n low every clamped partition output carries its reset value, and no register, SRAM input or port depends on any group of them in the cycle before the partition's first clock edge; scan outputs left out, since the tester reads them only in shift | the partition's valid flag cleared to 1; a compare unit fed from the ungated valid; one bad input for each output group |
| Mutant 13 of the Release 1.1 draw | `mutant-13-proof`, `mutant-13-proof-cases` | the released and mutated site fetch with its fit lane, at one lane, give the same outputs to the rest of the partition in every cycle (one-step induction with a stated invariant) | the claim's third term stuck at 1 instead, which differs in cycle 40 |
| Correlation | `correlation` | the flow's slack on sign-off's 20 worst setup and hold ends of each level, against the repairs' margin | the route-2 top with the flow's own parasitics (0.346 ns apart) |
| Hand-off folder | `handoff` | every view and report present, built from the final databases, Liberty arcs through pmu_cal_iso, merged GDS holding the partition's, chains against the reports | a missing SPEF, an isolation run on the placed netlist, a Liberty written in func_iso, a GDS with the partition emptied, an IR input left from an earlier run |
| Hand-off views | `readback` | the top's LEF placed alone in an empty die, and each corner's Liberty timed in a wrapper against the routed top's port timing, within 10 ps | the fast Liberty given as slow, one arc's table scaled by 1.1, a LEF without one pin, a Liberty without one input's slew limit |
| Fold against Release 1.3 | `fold-proofs`, `fold-proofs-cases` | the whole folded top, partition included, against the Release 1.3 copy made from commit 4de6f56 and its patch, every output and SRAM input in every cycle from a shared start, outside REVISION of an ID answer (with a witness that REVISION differs); THRESHOLDS_CHANGED against a count of table writes; at most 13 status words untaken at a threshold read | ID bit 8, status bit 19 or table reads changed too; five bad flags, a queue hold of 4 tags, a rule of 12 words |
| Fold comparison | `fold-compare`, `fold-compare-cases` | the bench, model and cases against Release 1.3's, built from its commit: only the ID lines and the listed bench changes differ | an ID check's mask loosened, the new sweep's check off, a wrong ID_VALUE, a case word changed, an ID word left at 1.3's value, a renamed case file, the model's flag moved |
| Base check | `metal-base-check DIGESTS=FILE`, `metal-base-check-cases` | both levels' final database, DEF and GDS (dates zeroed) against recorded digests | a cell moved in the top's DEF and in its GDS, a missing DEF, an empty table; a GDS with new dates alone passes |
| Metal change stage | `metal-change`, `metal-route-cases` | pin moves only, touched nets routed in a scratch session with every other net held, spliced and checked | a VSS short on a touched net in the scratch route; a routed net with another pin refused by the splice |
| Layout comparison | `metal-compare-cases` | a change's DEF against the base: every cell, pin, row and special net, every untouched net and every clock net unchanged | a spare moved and a clock wire shifted |
| Mask list | `metal-masks`, `metal-masks-cases` | the merged GDS of base and change layer by layer; only Metal1 to TopMetal1 and Via1 to TopVia1 may differ | a GDS with one cell moved; a TopMetal2 strap added |

## Known weaknesses of the tests

- Survivors of the mutation check. The folded top's draw repeats the survivors of runs route-19,
  route-20 and release-1.3 by number, and the bench run for mutant 101 (run fold-1) kills it now:
  - At the top, four: a lost reset of the fit scan's pending flag (9, the partition clock always
    runs an edge under reset), the first two terms of a lane's claim in orc_fit_fetch.sv line 74
    stuck at 1 (14, 13 in Release 1.1's draw), the clamp enable of a partition scan output (20, its
    RTL input is tied 0; the isolation simulation covers it on netlists), the write-back's ready
    forced high in the compare (92, it reaches only the SRAM's data and mask pins during a read).
    Mutants 9, 20 and 92 are judged unobservable by reasoning. Mutant 14 is proved unobservable at
    one fit lane by `make mutant-13-proof`, which runs in `make signoff`: the released and the mutated site fetch, each with its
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
- No mutant of sign-off's draw falls in THRESHOLDS_CHANGED's logic, so the mutation check says
  nothing about it. Release 1.3's bench, which the folded bench keeps, was seen to fail on five bad
  copies of the patched RTL (run change-1), and the formal properties of `make fold-proofs` cover
  the flag in every cycle.
- The bench leaves bit 18 free where the model, which settles a refit between frames,
  cannot give it: around a THRESHOLDS write made during a frame, in the workload's refit (status
  words 3 to 26), and in the first status word after a refit cut by isolation or a partition reset.
  It allows 32 core cycles between REFIT_BUSY reading 0 and the refit's last write, which the
  specification does not bound.
- The metal-change stage's checks for opens in the scratch route, and the last session's DRC,
  wiring and antenna checks, were not seen to fail on a bad input; the scratch route's violation
  check and the splice were (`make metal-route-cases`). The stage has run only on test edits on the
  current base.
- The ten bench runs took 26.3 s in run fold-1. On a heavily loaded machine a whole pass of
  Release 1.3's bench reached 41.2 s, just over the 40 s that sign-off allows.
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
  layout. The logic spares, ties and tie nets are dont_touch, and a metal change clears it on
  each cell and net that it edits and sets it again.
- The read-back compares one load and slew point a port arc, in func_cal, and not the clock arcs.
  An input is compared with every other input at its slew limit, where the model is made, so the
  model's margin against faster inputs (up to 11.2 ps, integration notes, section 8) is not judged.

## Building and testing

The landing test is

    make ci

which `.ci/run` calls on a clean clone. It runs three parts side by side. The first synthesizes both
levels, places the partition and then the top with the partition's views, checks the floorplan
and scan targets, runs the early sign-off of both levels, proves the placed netlists equal to the
RTL and checks the revision field's tie cells. The second runs the proofs that guard the current
RTL: the fold against Release 1.3, the flag and the sequencer's rule (`make fold-proofs`), and the
power-up proof (`make powerup-proof`). The third runs the sign-off command's `lock`, `design`,
`bench`, `mutants` and `coverage` checks at both levels.

`make signoff` builds both levels to GDS at 115 MHz from a clean checkout, runs the whole sign-off
of the partition and the top, and every project check on the final netlists and layouts, the
hand-off folder `build/handoff` and the read-back of its views. Beside the sign-off runs it runs
`make signoff-cases`: the cases of every project check, the proofs about earlier releases
(`make equiv-release`, `make mutant-13-proof`), the fold's comparison (`make fold-compare`) and the
metal-change tools' cases. `make release` is the same with the sign-off command's release bars.
`make SPEED_GRADE=125` builds at the fast grade, and `signoff/orc_top_125.toml` and
`signoff/orc_cal_125.toml` judge it. `make doc-picture` redraws the picture above from the layouts
with ImageMagick. `tests/run_bench.sh` runs the bench alone and `python3 model/test_orc_model.py`
tests the reference model.

The project needs the installed sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS is signed off), the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow's
IHP platform under `$FLOW_HOME`, OpenROAD, KLayout's Python module, Yosys with SBY, Verilator and
Python 3. The synthesis, layout, simulation and equivalence tools, their versions and which one
runs each step are listed in `tools/README.rst`; all their commands stand in `tools/`. A clone
needs the repository's history, since the fold's checks read Release 1.3 from commit 4de6f56.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table, integration notes |
| `model/` | bit-accurate reference model and its self-test |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `tests/` | testbench, generated cases with their generator, isolation, reset, scan, IDDQ and read-back tests |
| `constraints/` | SDC of both levels by mode and interface |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts per level, and the metal-change stage of the top |
| `upf/` | power intent |
| `scripts/` | pin table, floorplan and clamp checks, flat timing, IR, power breakdown, correlation, hand-off, base check, mask list, a metal change's splice and layout comparison |
| `signoff/`, `designs/` | sign-off configurations of both grades (`*_125.toml` for 125 MHz), locked limits, open items, design descriptions |
| `eco/` | notes on metal-only changes; Release 1.3's patch is kept at commit 4de6f56 |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis scripts, equivalence jobs, router hooks, tool notes |
