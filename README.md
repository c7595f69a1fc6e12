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

**Release 1.3 is commit {{R13}}.** It is the first metal-only change on the Release 1.2 base
(commit f6ff92b): status word bit 18, THRESHOLDS_CHANGED, tells the move sequencer that the
threshold table was written since the previous status word was taken, and REVISION steps from 0x01
to 0x02, so ID reads 0x4F524302 (interface specification, sections 3.1 and 4.5). The change is made
in Metal2 to Metal5 and Via1 to Via4 alone: every cell of the base keeps its master, place and
orientation, and nine spare cells of the base are taken into use. `make release` on a clean clone
of {{R13}} rebuilt the Release 1.2 base, checked it against the digests recorded in
`eco/r13_base.tsv`, made the change and gave SIGNOFF PASS with the sign-off command's release bars
for the unchanged partition `orc_cal` and for the changed top `orc_top_r13`, whose [frozen] check
found no cell added, removed, resized or moved; every project check, the mask list, the hand-off
folder and its read-back passed ({{RELRUN}}, `runs/release-1.3.rst`). Run change-1
(`runs/change-1.rst`) is the same change judged in the working build. CI passed on a clean clone of
{{R13}} ({{CIRUN}}).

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

Every figure below comes from run route-20 (`runs/route-20.rst`, `runs/runs.csv`): `make signoff
SIGNOFF_FLAGS=--record` on commit fa63b24, whose RTL, constraints and flow are those of the
commit that lands. The bench, coverage and mutation figures are the sign-off command's from the
same run. IR figures of the project's script are estimates at the typical corner. Release 1.1's
figure is given where it changed.

| Target | Bound | Measured | Release 1.1 | Source | State |
|---|---|---|---|---|---|
| Whole sign-off, orc_cal | SIGNOFF PASS | SIGNOFF PASS, 28 checks | same | `signoff run signoff/orc_cal.toml` | met |
| Whole sign-off, orc_top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; gatesim 20 of 20 from random starts | same | `signoff run signoff/orc_top.toml` | met |
| Spare groups, mix and reach | specification section 9.7 | 29 and 13 groups, each mix as specified; largest distance 271.3 um top, 287.6 um partition | none | `make check-floorplan`, `check-spares-final` | met |
| Spare cells and area | about 2 to 3% of each level | 957 cells, 12,049 um2 (1.84%) top; 429 cells, 5,401 um2 (2.58%) partition | none | floorplan check | 1.84% at the top |
| Power over the sustained frames, typical, both levels | at most 33.0 mW | 32.90 mW (top 20.44, partition 12.46) | 32.35 | sign-off `power` | met |
| orc_top function cells (placed, less spares and revision ties) | at most 36,000 | 35,939 | 35,221 | sign-off `placement`, floorplan check | met |
| orc_top cells as placed, spares included | recorded | 36,912 | 35,221 | sign-off `placement` | recorded |
| Setup, every mode and corner | at least +0.10 ns | +0.189 ns top (func_cal, func_iso and capture), +0.611 ns partition | +0.228, +0.631 | sign-off `slack` | met |
| Hold, every mode and corner | at least 0 | +0.108 ns top, +0.129 ns partition | +0.110, +0.105 | sign-off `slack` | met |
| Flat timing of both levels, both SPEFs | slack at least 0 | +0.189 ns setup, +0.108 ns hold | +0.258, +0.110 | `make flat-timing` | met |
| Flow slack against sign-off's, 20 worst setup and hold ends | aim 20 ps | within 11 ps at the top and 10 ps in the partition, on all 80 ends | 0.4 and 9 ps | `make correlation` | met |
| Static IR drop at workload power, sign-off | 1.2% top, 0.4% partition | VSS 0.422%, VDD 0.367%, VDD_CAL 0.132%; partition 0.033% | VSS 0.422%, VDD 0.397%, VDD_CAL 0.129%; 0.034% | sign-off `ir` | met |
| Static IR drop at 1.25 x sustained power, partition on | 1.5% top, 0.5% partition, 2% summed | VSS 0.528% top and 0.573% summed, VDD 0.458%, VDD_CAL 0.224% summed; partition 0.058% | 0.528, 0.574, 0.495, 0.222; 0.060 | `make ir-scaled` | met, estimate |
| Static IR drop at 1.25 x sustained power, partition off | 1.5% top, 2% summed | VSS 0.476%, VDD 0.455%, VDD_CAL unpowered | 0.476, 0.492 | `make ir-iso` | met, estimate |
| Revision field | sixteen tie cells feeding the read logic | 16 of 16 in the synthesized and final netlists; REVISION 0x01 | a constant | `make check-revision` | met |
| Changed modules against the 1.1 RTL | proved | orc_apb_bridge proved with orc_revision inside it; orc_top open with its reason, the write-back gate, which `make powerup-proof` proves harmless in the hardware | | `make equiv-release-1.1`, `make powerup-proof` | met, 1 open on purpose |
| Changed modules against the 1.0 RTL | proved | 13 of 18 modules proved; the four SRAM wrappers and orc_top open with their reasons | 13 of 17 | `make equiv-release` | met, 5 open on purpose |
| DRC, LVS, antenna | clean | 0 markers, LVS clean, 0 antenna violations | same | sign-off `drc`, `lvs`, `antenna` | met |
| Frame period | <= 2,048 cycles | 2,048 | same | bench, workload run | met |
| Move latency, last row | <= 12 cycles | 10 | same | bench, workload and latency runs | met |
| Fit cycles per site and lane | <= 44 | 40.06 (refit_cycles 41,021, FIT_LANES 1) | same | bench, workload run | met |
| Outline | rectangle 1.5:1, long edge west; 4,158,000 to 4,242,000 um2 | 1673.28 x 2509.92 um, 4,199,799 um2 | same | sign-off `goals` | met |
| Cells, orc_top / orc_cal ceilings | 44,000 / 16,000 | 23,708 / 8,163, buffers and ties aside | 23,929 / 8,163 | sign-off `size` | met |
| Clamps, holds, reset and clock of the partition | as the UPF and specification, section 7.2 | 74 outputs clamped, 121 inputs held | same | `make check-clamps` | met |
| Isolation simulation on the final netlist | no unknown past a clamp | pass, 74 probes, 12 always-on chains shifted with the rail down | same | `make iso-sim` | met |
| IDDQ states on the final netlist | no unknown always-on net or spare input | pass with VDD_CAL up (both levels' nets and spares judged) and down | top only | `make iddq-sim` | met |
| Scan shift through every chain | 16 chains, only the spare map's flops off them | 16 of 16; 58 and 26 spare flops off the chains | 16 of 16 | `make scan-sim` | met |
| Control outputs known after reset | no unknown | pass on RTL and final netlists | same | `make reset-sim` | met |
| Hand-off views read back | within 10 ps a port | pass at every corner, worst 8.7 ps (scan_out[15] at slow) | pass | `make readback` | met |
| Testbench on RTL | ten runs pass | 10 of 10, every figure equal to 1.1's | same | sign-off `bench` | met |
| Testbench from random start states | every run passes | gate level: 20 of 20 at the top (sign-off `gatesim`); RTL: 240 of 240 (seeds 1 to 24, every run) | gate level passed by chance; RTL failed seed 6 | sign-off `gatesim`, `runs/route-20.rst` | met |
| Write-back gate changes no value in the hardware | proved | proved on the whole top, partition included, with free registers and clears at their level | none | `make powerup-proof` | met |
| Coverage, orc_top / orc_cal | 90% of lines and branches | 99.6% and 98.8% / 99.6% and 98.6% | same | sign-off `coverage` | met |
| Mutants, orc_top | 85% of all, 70% in control | 27 of 30 (90%), 18 of 20 (90%) | same | sign-off `mutants` | met |
| Mutants, orc_cal | 85% of all, 70% in control | 30 of 30 (100%), 19 of 20 (95%) | same | sign-off `mutants` | met |

The power of each level by group, in mW, from `make power-report` on the sign-off power runs
(`runs/power-1.0.rst` gives the method; the register split is an estimate). The spares fall in
the groups of their cells: their 42 clock gates draw about 0.07 mW at their clock pins (run
route-12), and the rest leakage only.

| Group | orc_top 1.1 | orc_top 1.2 | orc_cal 1.1 | orc_cal 1.2 |
|---|---|---|---|---|
| Registers, clock pin | 5.38 | 5.39 | 3.31 | 3.31 |
| Registers, data | 4.00 | 4.01 | 0.96 | 0.97 |
| Clock tree buffers | 3.30 | 3.47 | 1.65 | 1.91 |
| Clock gates | 0.20 | 0.25 | 0.10 | 0.12 |
| Setup repair | 0.72 | 1.05 | 0.20 | 0.18 |
| Design, hold repair and port buffers | 1.32 | 1.26 | 0.61 | 0.63 |
| Other logic | 3.00 | 2.76 | 1.17 | 1.19 |
| SRAMs | 2.26 | 2.25 | 4.16 | 4.16 |
| Total | 20.19 | 20.44 | 12.16 | 12.46 |

The IR figures of `make ir-scaled` and `make ir-iso` give each instance the power of the sign-off
power run over the workload's sustained frames, and the partition's instance at the top the
partition's own total, or nothing with its rail down, scaled by 1.25. The partition still reads a
little above the sign-off check, because the script feeds it only where the top's straps cross its
pins. Metal density was not checked, because fill is left to chip integration (integration notes,
section 9).

## What is closed and what is open

Closed: the specification (`doc/`), the reference model, the RTL (Release 1.1 changed it for power
after the freeze of b65a24f; Release 1.2 adds the revision field, which changes no function, and the
write-back gate, which changes no value in the hardware), the testbench (locked), constraints by
mode, UPF, synthesis and equivalence, floorplan, scan, clock trees, routing, ECO and GDS of both
levels, the spare groups of both levels with their map and checks, the revision field and its
netlist check, the specification of metal-only changes (section 12), the whole sign-off of both
levels and the clean-clone release run, the gate-level runs from random start states, the power and cell targets, IR of both power
states, IDDQ states of both levels, the hand-off folder with the spare maps and its read-back, and
mutant 13 of Release 1.1's draw (14 in this one), which `make mutant-13-proof` proves unobservable
at one fit lane.

Open:

- The spares cover 1.84% of the top's standard-cell area, below the 2 to 3% that the order
  expected, because the top's groups follow its rows and the top has more cell area per group.
- Margins are small and come from one layout draw. The top's function cells have 61 to spare
  (35,939 against 36,000); the runs of this release put them between 35,552 and 36,885 for changes
  that touch no function cell. Power has 0.10 mW to spare (32.90 against 33.0 mW); the first ECO of
  run route-20's draw read 33.01 mW, and the clock leaf sizing of the ECO took it under the bound.
- The write-back gate is an RTL change after the freeze, made for the release order's sign-off bar.
  The equivalence jobs against Releases 1.0 and 1.1 box the partition, so they find the gate and
  list orc_top open with that reason; `make powerup-proof` closes it by a proof on the whole top.
- The SRAM wrappers change behaviour on purpose since Release 1.1: their read register holds between
  reads. Their proofs against 1.0 stay open with this reason, and their parents are proved with the
  wrappers as black boxes.
- The modules whose gates also open while rst_n is low are proved against 1.0 with free registers
  from every start state, with the clock edge at the release of the reset left to sign-off's
  recovery and removal timing.
- The front-end accumulators still draw about 2 mW in their data part. Holding their D pins steady
  needs about 900 more gates at the top, which the cell target does not leave room for.
- The top's clock insertion delay is about what it was (2.00 to 2.59 ns at slow), because its tree
  spans the die from one port (run route-20).

The known weaknesses of the tests are listed below.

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
| Write-back gate | `powerup-proof`, `powerup-proof-cases` | orc_top without the gate is its Release 1.1 text; on the whole top with the partition, free registers and every asynchronous clear acting at its level, cal_rst_n = 0 gives a clamped write-back valid of 0 | the partition's valid flag cleared to 1 (a state is found); the fit-fail count fed from the ungated valid (the text check finds it) |
| Mutant 13 of the Release 1.1 draw | `mutant-13-proof`, `mutant-13-proof-cases` | the released and mutated site fetch with its fit lane, at one lane, give the same outputs to the rest of the partition in every cycle (one-step induction with a stated invariant) | the claim's third term stuck at 1 instead, which differs in cycle 40 |
| Correlation | `correlation` | the flow's slack on sign-off's 20 worst setup and hold ends of each level, against the repairs' margin | the route-2 top with the flow's own parasitics (0.346 ns apart) |
| Hand-off folder | `handoff` | every view and report present, built from the final databases, Liberty arcs through pmu_cal_iso, merged GDS holding the partition's, chains against the reports | a missing SPEF, an isolation run on the placed netlist, a Liberty written in func_iso, a GDS with the partition emptied, an IR input left from an earlier run |
| Hand-off views | `readback` | the top's LEF placed alone in an empty die, and each corner's Liberty timed in a wrapper against the routed top's port timing, within 10 ps | the fast Liberty given as slow, one arc's table scaled by 1.1, a LEF without one pin, a Liberty without one input's slew limit |

## Known weaknesses of the tests

- Survivors of the mutation check, with the sign-off draw of runs route-19 and route-20, which are
  the same (the revision wrapper renumbers the draw against Release 1.1's by one from 13 on):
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
  is a sample, not a proof. The other clamped partition outputs of the cycle before the partition's
  first clock edge load no register, which was read in the RTL, not proved (specification, section
  7.2); a register read made in that very cycle would show a start value in such a simulation.
- The power-up proof judges the write-back valid alone, and takes the asynchronous clears as acting
  at their level, as the kit's Liberty describes its flops; the simulators' gate-level models act on
  the falling edge.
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
  layout. A metal-only change has not been made, so the worked example of the specification's
  section 9.8 is checked only by the network figures of the floorplan check.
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
targets), checks the revision field's tie cells in the synthesized top (`make check-revision`,
`make check-revision-cases`), checks the spare groups and their bad copies (`make spare-cases`),
proves the Release 1.1 draw's mutant 13 harmless (`make mutant-13-proof`), proves the write-back
gate harmless in the hardware and its cases refuted (`make powerup-proof`, `make
powerup-proof-cases`), and runs the sign-off
command's `lock`, `design`, `bench`, `mutants` and `coverage` checks at both levels.

`make signoff` rebuilds both levels to GDS, ECOs included, runs the whole sign-off of each level
and the project's checks on the final netlists and layouts, the spare checks included, compares the
flow's slack with sign-off's (`make correlation`), breaks the power down (`make power-report`), and
assembles the hand-off folder `build/handoff` with its manifest (`make handoff`) and reads its
views back (`make readback`). `make release` does the same with the sign-off command's release
bars. `make doc-picture` redraws the picture above from the layouts with ImageMagick.
`tests/run_bench.sh` runs the bench alone and `python3 model/test_orc_model.py` tests the reference
model.

The project needs the installed sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS is signed off), the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow's
IHP platform under `$FLOW_HOME`, OpenROAD, Verilator and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`; all their commands stand in `tools/`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table, integration notes |
| `model/` | bit-accurate reference model and its self-test |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `tests/` | testbench, generated cases with their generator, isolation, reset, scan, IDDQ and read-back tests |
| `constraints/` | SDC of both levels by mode and interface |
| `flow/` | floorplan, power grid, scan and placement scripts per level |
| `upf/` | power intent |
| `scripts/` | pin table, floorplan and clamp checks, flat timing, IR, power breakdown, correlation, hand-off |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design descriptions |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis scripts, equivalence jobs, router hooks, tool notes |
