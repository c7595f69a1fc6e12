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

**Release 1.1 is commit eb051f0.** It recovers power at the sustained workload from Release 1.0
(commit 8521123): 32.35 mW against 41.60 mW over the sustained frames at the typical corner, with
35,221 top cells as placed against 41,606. `make release` on a clean clone of eb051f0 rebuilt both
levels and gave SIGNOFF PASS with the sign-off command's release bars at both levels, the partition
`orc_cal` with 28 checks passed and the top `orc_top` with 30, in every mode and corner, and every
project check, the hand-off folder and its read-back passed in 46 minutes, with layouts identical
to those of run route-7 (`runs/release-1.1.rst`). CI passed on a clean clone of eb051f0.

## What changed from Release 1.0, and why

The sign-off power table of Release 1.0, broken down by `make power-report` in
`runs/power-1.0.rst`, showed the clock network (tree, gates and register clock pins) taking 23.1
of 41.6 mW. Of the top's 5,829 flops, 1,991 were clocked every cycle at about 4.5 uW each while
most of them rarely changed, and the trees were built of inverters 10 to 17 levels deep. The
setup repair after placement had added about 8,000 buffers and the scan enable was buffered as
chains of buf_1 up to 23 deep. The changes follow from that table.

| Change | Where | Why |
|---|---|---|
| Clock gates on the register banks that load less than every cycle, with the load condition as enable and scan_en as test enable; SRAM read registers clocked only after a read | RTL, commits dcb5524 and 2aacfcb | clock pins of quiet flops |
| Every changed module proved equal to its 1.0 RTL, with the gates read as enables | `make equiv-release` | no load term lost under a gate |
| Clock trees of buffers 800 um apart, leaves from buf_2 sized to their loads, skew limit 0.2 ns | `flow/*/clock.tcl`, `tools/pnr_hooks.tcl` | tree power and depth |
| Scan enable tree by place at both levels, SRAM tie cells shared at the top | `flow/lib/fanout.tcl` | cells |
| Setup repair first without buffers, then with; recovery of slack above 0.3 ns; placement density 0.80 | `flow/orc_top/place.tcl` | repair buffers and cells (run route-6) |
| Top synthesized at high effort | `tools/synth.tcl` | repair buffers (run route-6) |
| The scaled IR solve reads no Liberty when powers are given | `scripts/ir_scaled.tcl` | it counted every cell's power twice |

## Targets and results

Every figure below comes from run route-7 (`runs/route-7.rst`, `runs/runs.csv`): `make signoff
SIGNOFF_FLAGS=--record` on commit c71e446, whose RTL, constraints and flow are those of the release
commit eb051f0. The bench, coverage and mutation figures are the sign-off command's from the same
run, and `make ci` repeats them at every landing. IR figures of the project's script are estimates
at the typical corner, with SRAM power from the kit's scalar access energies. Release 1.0's figure
is given where it changed.

| Target | Bound | Measured | Release 1.0 | Source | State |
|---|---|---|---|---|---|
| Whole sign-off, orc_cal | SIGNOFF PASS | SIGNOFF PASS, 28 checks | same | `signoff run signoff/orc_cal.toml` | met |
| Whole sign-off, orc_top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | same | `signoff run signoff/orc_top.toml` | met |
| Power over the sustained frames, typical, both levels | at most 37.4 mW | 32.35 mW (top 20.19, partition 12.16) | 41.6 (26.9, 14.7) | sign-off `power` | met |
| Power with the partition off, typical | recorded | 19.85 mW | 26.7 | `make ir-iso` | recorded |
| orc_top cells as placed | at most 36,000 | 35,221 | 41,606 | sign-off `placement` | met |
| Setup, every mode and corner | at least +0.10 ns | +0.228 ns top, +0.631 ns partition | +0.224, +0.939 | sign-off `slack` | met |
| Hold, every mode and corner | at least 0 | +0.110 ns top, +0.105 ns partition | +0.094, +0.129 | sign-off `slack` | met |
| Flat timing of both levels, both SPEFs | slack at least 0 | +0.258 ns setup, +0.110 ns hold | +0.245, +0.094 | `make flat-timing` | met |
| Flow slack against sign-off's, 20 worst setup and hold ends | aim 20 ps | within 0.4 ps at the top and 9 ps in the partition, on all 80 ends | 44 ps on 17 ends | `make correlation` | met |
| Clock tree clk, slow | recorded | top 2.13 to 2.39 ns (skew 0.26), partition 2.10 to 2.34 ns (0.24), 0.28 ns over both levels; view and flat within 5 ps | top 2.14 to 2.43 (skew 0.29), partition 2.04 to 2.31 (0.27) | `make flat-timing` | recorded |
| Static IR drop at workload power, sign-off | 1.2% top, 0.4% partition | VSS 0.422%, VDD 0.397%, VDD_CAL 0.129%; partition 0.034% | VSS 0.502%, VDD 0.442%, VDD_CAL 0.157%; partition 0.047% | sign-off `ir` | met |
| Static IR drop at 1.25 x sustained power, partition on | 1.5% top, 0.5% partition, 2% summed | VSS 0.528% top and 0.574% summed, VDD 0.495%, VDD_CAL 0.222% summed; partition 0.060% | see below | `make ir-scaled` | met, estimate |
| Static IR drop at 1.25 x sustained power, partition off | 1.5% top, 2% summed | VSS 0.476%, VDD 0.492%, VDD_CAL unpowered | see below | `make ir-iso` | met, estimate |
| Changed modules against the 1.0 RTL | proved | 13 of 17 modules proved, the four SRAM wrappers open with their reason | | `make equiv-release` | met, 4 open on purpose |
| DRC, LVS, antenna | clean | 0 markers of 862 rules, LVS clean, 0 antenna violations | same | sign-off `drc`, `lvs`, `antenna` | met |
| Frame period | <= 2,048 cycles | 2,048 | same | bench, workload run | met |
| Move latency, last row | <= 12 cycles | 10 | same | bench, workload and latency runs | met |
| Fit cycles per site and lane | <= 44 | 40.06 (refit_cycles 41,021, FIT_LANES 1) | same | bench, workload run | met |
| Outline | rectangle 1.5:1, long edge west; 4,158,000 to 4,242,000 um2 | 1673.28 x 2509.92 um, 4,199,799 um2 | same | sign-off `goals` | met |
| Cells, orc_top / orc_cal ceilings | 44,000 / 16,000 | 23,929 / 8,163, buffers and ties aside | 25,372 / 8,567 | sign-off `size` | met |
| Clamps, holds, reset and clock of the partition | as the UPF and specification, section 7.2 | 74 outputs clamped, 121 inputs held, reset and clock gate as specified | same | `make check-clamps` | met |
| Isolation simulation on the final netlist | no unknown past a clamp | pass, 74 probes, 12 always-on chains shifted with the rail down | same | `make iso-sim` | met |
| IDDQ states on the final netlist | no unknown always-on net | pass with VDD_CAL up (16 chains) and down (12 chains) | same | `make iddq-sim` | met |
| Scan shift through every chain | 16 chains | 16 of 16 | same | `make scan-sim` | met |
| Control outputs known after reset | no unknown | pass on RTL and final netlists | same | `make reset-sim` | met |
| Hand-off views read back | within 10 ps a port | pass at slow, typical and fast | same | `make readback` | met |
| Testbench on RTL | ten runs pass | 10 of 10, every figure equal to 1.0's | same | sign-off `bench` | met |
| Coverage, orc_top / orc_cal | 90% of lines and branches | 99.6% and 98.8% / 99.6% and 98.6% | 99.6% and 98.8% / 99.6% and 98.6% | sign-off `coverage` | met |
| Mutants, orc_top | 85% of all, 70% in control | 27 of 30 (90%), 18 of 20 (90%) | 28 of 30, 18 of 20 | sign-off `mutants` | met |
| Mutants, orc_cal | 85% of all, 70% in control | 30 of 30 (100%), 19 of 20 (95%) | 30 of 30, 19 of 20 | sign-off `mutants` | met |

The power of each level by group, in mW, from `make power-report` on the sign-off power runs
(`runs/power-1.0.rst` gives the method; the register split is an estimate):

| Group | orc_top 1.0 | orc_top 1.1 | orc_cal 1.0 | orc_cal 1.1 |
|---|---|---|---|---|
| Registers, clock pin | 9.57 | 5.38 | 4.98 | 3.31 |
| Registers, data | 3.56 | 4.00 | 0.67 | 0.96 |
| Clock tree buffers | 5.54 | 3.30 | 2.83 | 1.65 |
| Clock gates | 0.12 | 0.20 | 0.04 | 0.10 |
| Setup repair | 2.20 | 0.72 | 0.20 | 0.20 |
| Design, hold repair and port buffers | 1.24 | 1.32 | 0.56 | 0.61 |
| Other logic | 2.37 | 3.00 | 1.30 | 1.17 |
| SRAMs | 2.23 | 2.26 | 4.16 | 4.16 |
| Total | 26.85 | 20.19 | 14.74 | 12.16 |

The IR figures of `make ir-scaled` and `make ir-iso` give each instance the power of the sign-off
power run over the workload's sustained frames (the refit running), and the partition's instance
at the top the partition's own total, or nothing with its rail down, scaled by 1.25. Release 1.0's
script read the timing tool's Liberty before it set these powers, and the grid analysis then added
that tool's own default-activity power of every cell (about 76 mW) to the given 41.6 mW. That was
why it read about twice the drop of the sign-off command's ir check. It now reads no Liberty when
powers are given and fails if any is loaded; on the 1.0 layout and power the top then read VSS
0.502% at 1x, equal to the sign-off check, and 0.628% at 1.25x (1.417% as released). The partition
still reads a little above the sign-off check, because the script feeds it only where the top's
straps cross its pins, while the check takes its Metal5 straps as ideal supplies. Metal density
was not checked, because fill is left to chip integration (integration notes, section 9).

## What is closed and what is open

Closed: the specification (`doc/`), the reference model, the RTL (Release 1.1 changes it for power
after the freeze of b65a24f), the testbench (locked), constraints by mode, UPF, synthesis and
equivalence, floorplan, scan, clock trees, routing, ECO and GDS of both levels, the whole sign-off
of both levels with every project check on the final netlists, the power and cell targets of
Release 1.1, the cause of the IR solve's difference from sign-off, the flow's timing on sign-off's
parasitics and its correlation, IR of both power states, IDDQ states, the hand-off folder and its
read-back.

Open:

- The clock trees are built of buffers 800 um apart in place of inverters 400 um apart, and the skew
  between any top register and any partition register fell from 0.383 to 0.284 ns, but the top's
  insertion delay is about what it was (2.13 to 2.39 ns against 2.14 to 2.43 ns), because its tree
  spans the same die from one port. The worst hold slack through the partition's output pins is
  0.385 ns at the fast corner, against 0.462 ns in 1.0.
- The SRAM wrappers change behaviour on purpose: their read register holds between reads, where
  it followed the macro's output in 1.0. Their proofs against 1.0 stay open with this reason, and
  their parents are proved with the wrappers as black boxes. That the kit's macro model holds its
  output between reads was read in the model, not proved.
- The modules whose new gates also open while rst_n is low (APB, compare, move writer, top and
  partition units) are proved with free registers from every start state, with the clock edge at
  the release of the reset left to sign-off's recovery and removal timing, not register by
  register.
- The front-end accumulators still draw about 2 mW in their data part, because every bank's D pins
  follow the shared adder outputs while its gate is closed. Holding them steady needs about 900
  more gates at the top, which the cell target does not leave room for.

The known weaknesses of the tests are listed below.

## Project checks

Besides the sign-off command, the project judges the points below with its own scripts. Each was
seen to fail on the bad input in the last column.

| Check | Make target | Judges | Seen to fail on |
|---|---|---|---|
| Floorplan | `check-floorplan` | utilization, pin sides, keep-outs, macro orientation, routing layers, no TopMetal2, taps, scan chain lengths | a placed top with one weight bank flipped to FS |
| Clamps | `check-clamps` | one clamp per partition output, one hold per input, clamp and hold enables, partition clock and reset, against the UPF | a hold-enable flop made a scan flop; an antenna diode swapped for a buffer |
| Isolation | `iso-sim` | no unknown past a clamp with the rail down and during power-up, always-on chains shifted with the rail down | a clamp removed, swapped or inverted; an antenna diode swapped for a buffer |
| Scan shift | `scan-sim` | all 16 chains traced and shifted at 40 ns | a chain broken, two flops swapped, a scan enable tied off |
| Reset | `reset-sim` | no control output unknown after reset, RTL and netlists | a clamp removed, swapped or inverted |
| IDDQ states | `iddq-sim` | no unknown always-on net after a scan load with the clocks stopped, VDD_CAL up and down, no open input pin, partition inputs low with the rail down | a clamp enable or an input hold cut to an undriven net, a tie cell removed, a cell input left open |
| Flat timing | `flat-timing` | both netlists and SPEFs, every mode, slow and fast, and the insertion delay and skew of each clock tree with the partition's clock latency against its view | constraints with the core period 50 ps shorter (setup -0.012 ns), the partition's clock pin left open, a view without its latest clock tree path |
| IR at 1.25 x power | `ir-scaled`, `ir-iso` | static drop on VDD, VDD_CAL and VSS of both levels with the partition on, and on VDD and VSS with it off, from the sign-off power runs | a power table with an unparsable row, one without a filler cell's row, a session with Liberty read before the powers are set |
| Power breakdown | `power-report` | power by unit and group, register banks' gate-open and change shares, inserted buffers by repair | a power table with an unparsable row, a missing activity file or layout log, a netlist and DEF that don't match the power table |
| Changed modules against 1.0 | `equiv-release`, `equiv-release-cases` | every RTL module changed since 8521123 against its released text, gates read as enables | a gate without its stats clear; a gate that loads on any write; an SRAM box whose test pin is driven by another net |
| Changed modules against 1.1 | `equiv-release-1.1`, `equiv-release-1.1-cases` | every RTL module changed since eb051f0 against its released text, a new module inside the changed one that holds it | the revision wrapper added to the 1.1 RTL with bit 3 on its high tie cell |
| Revision field | `check-revision`, `check-revision-cases` | the sixteen tie cells of `u_apb.u_bridge.u_revision`, exactly one cell of each pair feeding read logic, REVISION against the low byte of ID_VALUE | a netlist whose bit 0 read logic is fed by a tie cell outside its pair; the Release 1.1 netlist |
| Correlation | `correlation` | the flow's slack on sign-off's 20 worst setup and hold ends of each level, against the repairs' margin | the route-2 top with the flow's own parasitics (0.346 ns apart) |
| Hand-off folder | `handoff` | every view and report present, built from the final databases, Liberty arcs through pmu_cal_iso, merged GDS holding the partition's, chains against the reports | a missing SPEF, an isolation run on the placed netlist, a Liberty written in func_iso, a GDS with the partition emptied, an IR input left from an earlier run |
| Hand-off views | `readback` | the top's LEF placed alone in an empty die, and each corner's Liberty timed in a wrapper against the routed top's port timing, within 10 ps | the fast Liberty given as slow, one arc's table scaled by 1.1, a LEF without one pin |

## Known weaknesses of the tests

- Survivors of the mutation check, with the sign-off draw of run route-7:
  - At the top, five: a lost reset of the fit scan's pending flag (9, the partition clock always
    runs an edge under reset), the clamp enable of a partition scan output (19, its RTL input is
    tied 0; the isolation simulation covers it on netlists), the write-back's ready forced high in
    the compare (92, it reaches only the SRAM's data and mask pins during a read), the weight
    refresh's primed condition forced true (101, it raises s_pix_tready earlier after a core reset,
    within the specified 16 cycles), all of them survivors in 1.0 as well, and one new draw,
    13: orc_fit_fetch.sv line 74, the first two terms of a lane's claim stuck at 1. With one fit
    lane, a lane can want a site while the fetch is busy only after the last site has gone, and
    the claim it then makes sets a flag that nothing reads before the next refit clears it. This
    is judged by reasoning, not by a run or a proof, and no run catches it.
  - In the partition, one: the solve's run flag kept up at its last step (107), which only leaves an
    idle accumulator running after a refit restart, as in 1.0. The fit scan's start forced while
    running (105), which the check proved harmless in 1.0, was a survivor on the first build of the
    gated RTL, whose proof did not finish; on the final RTL the check proves it again.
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
  isolation test's stand-in for the partition, and with it up it reports the partition's own nets
  without judging them. Four states show no leakage inside cells.
- The read-back compares one load and slew point a port arc, in func_cal, and not the clock arcs.

## Building and testing

The landing test is

    make ci

which `.ci/run` calls on a clean clone. It synthesizes both levels, places the partition and
then the top with the partition's views, checks the floorplan and scan targets, runs the clamp
check, the scan shift simulation and the four-state simulations, runs the early sign-off of both
levels, proves the placed netlists equal to the RTL and every module changed since Release 1.0
or Release 1.1 equal to its released text (`make equiv-release`, `make equiv-release-1.1` and
their `-cases` targets), checks the revision field's tie cells in the synthesized top (`make
check-revision`, `make check-revision-cases`), and runs the sign-off command's `lock`, `design`,
`bench`, `mutants` and `coverage` checks at both levels.

`make signoff` rebuilds both levels to GDS, ECOs included, runs the whole sign-off of each level
and the project's checks on the final netlists, compares the flow's slack with sign-off's
(`make correlation`), breaks the power down (`make power-report`), and assembles the hand-off folder `build/handoff` with its manifest (`make
handoff`) and reads its views back (`make readback`). `make release` does the same with the
sign-off command's release bars. `make doc-picture` redraws the picture above from the layouts
with ImageMagick. `tests/run_bench.sh` runs the bench alone and `python3 model/test_orc_model.py`
tests the reference model.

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
