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

**Release 1.0 is commit 8521123.** `make release` on a clean clone of that commit rebuilt both
levels and gave SIGNOFF PASS with the sign-off command's release bars at both levels, the partition
`orc_cal` with 28 checks passed and the top `orc_top` with 30, in every mode and corner, and every
project check, the hand-off folder and its read-back passed (`runs/release-1.0.rst`, 51 minutes).
Its layouts are identical to those of run route-5, whose figures are recorded in
`runs/signoff.csv`. `signoff/pending` has no open row.

RTL freeze: the RTL is frozen at commit b65a24f. The die is 1673.28 x 2509.92 um
(die_area_um2 = 4,199,799, within the specification's outline goal of 4,158,000 to 4,242,000
um2), from 52% flat utilization; the synthesized cells of b65a24f fill 52.3% of it. Synthesis
gives 26,381 cells at the top and 8,890 in the partition (37,595 in all with the hold allowance
of the specification, section 11.3).

## Targets and results

Every figure below comes from run route-5 (`runs/route-5.rst`, `runs/runs.csv`): `make signoff
SIGNOFF_FLAGS=--record` on the layout of commit 1856d76, whose RTL, constraints and flow are those
of commit 8521123. The bench, coverage and mutation figures are the sign-off command's from the
same run, and `make ci` repeats them at every landing. IR figures of the project's script are
estimates at the typical corner, with SRAM power from the kit's scalar access energies.

| Target | Bound | Measured | Source | State |
|---|---|---|---|---|
| Whole sign-off, orc_cal | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/orc_cal.toml` | met |
| Whole sign-off, orc_top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `signoff run signoff/orc_top.toml` | met |
| Setup, every mode and corner | slack >= 0, aim +0.10 ns | +0.224 ns top, +0.939 ns partition | sign-off `slack` | met, aim met |
| Hold, every mode and corner | slack >= 0 | +0.094 ns top, +0.129 ns partition | sign-off `slack` | met |
| Flat timing of both levels, both SPEFs | slack >= 0 | +0.245 ns setup, +0.094 ns hold | `make flat-timing` | met |
| Flow slack against sign-off's, 20 worst setup and hold ends | aim 20 ps | hold within 0.3 ps; setup within 14 ps in the partition and 4 ps at the top, except 17 top ends behind pmu_cal_iso at 27 to 44 ps | `make correlation` | aim missed on those 17 ends, within the 70 ps margin |
| Clock tree clk, slow | recorded | top 2.14 to 2.43 ns (skew 0.29), partition 2.04 to 2.31 ns (skew 0.27); view and flat within 1 ps | `make flat-timing` | recorded |
| Static IR drop at workload power, sign-off | 1.2% top, 0.4% partition | VSS 0.502%, VDD 0.442%, VDD_CAL 0.157%; partition 0.047% | sign-off `ir` | met |
| Static IR drop at 1.25 x sustained power, partition on | 1.5% top, 0.5% partition, 2% summed | VSS 1.417% top and 1.544% summed, VDD 1.275%, VDD_CAL 0.374% summed; partition 0.178% | `make ir-scaled` | met, estimate |
| Static IR drop at 1.25 x sustained power, partition off | 1.5% top, 2% summed | VSS 1.358%, VDD 1.267%, VDD_CAL unpowered | `make ir-iso` | met, estimate |
| Power over the sustained frames, typical corner | recorded | 41.6 mW top with the partition's 14.7 mW; 26.7 mW with the partition off | sign-off `power` | recorded |
| DRC, LVS, antenna | clean | 0 markers of 862 rules, LVS clean, 0 antenna violations | sign-off `drc`, `lvs`, `antenna` | met |
| Frame period | <= 2,048 cycles | 2,048 | bench, workload run | met |
| Move latency, last row | <= 12 cycles | 10 | bench, workload and latency runs | met |
| Fit cycles per site and lane | <= 44 | 40.06 (refit_cycles 41,021, FIT_LANES 1) | bench, workload run | met |
| Starting utilization, flat | 52% | 52.3% as synthesized | `make check-floorplan` | met |
| Outline | rectangle 1.5:1, long edge west; 4,158,000 to 4,242,000 um2 | 1673.28 x 2509.92 um, 4,199,799 um2 | sign-off `goals` | met |
| Cells, orc_top / orc_cal ceilings | 44,000 / 16,000 | 25,372 / 8,567, buffers and ties aside | sign-off `size` | met |
| Size against the plan | first estimate 30,000; corrected plan 37,595 | 37,595 at synthesis with hold allowance | specification, sections 1.2 and 11.3 | corrected estimate |
| Clamps, holds, reset and clock of the partition | as the UPF and specification, section 7.2 | 74 outputs clamped, 121 inputs held, reset and clock gate as specified | `make check-clamps` | met |
| Isolation simulation on the final netlist | no unknown past a clamp | pass, 74 probes, 12 always-on chains shifted with the rail down | `make iso-sim` | met |
| IDDQ states on the final netlist | no unknown always-on net | pass with VDD_CAL up (16 chains) and down (12 chains) | `make iddq-sim` | met |
| Scan shift through every chain | 16 chains | 16 of 16 | `make scan-sim` | met |
| Control outputs known after reset | no unknown | pass on RTL and final netlists | `make reset-sim` | met |
| Hand-off views read back | within 10 ps a port | pass at slow, typical and fast | `make readback` | met |
| Testbench on RTL | ten runs pass | 10 of 10 | sign-off `bench` | met |
| Coverage, orc_top / orc_cal | 90% of lines and branches | 99.6% and 98.8% / 99.6% and 98.6% | sign-off `coverage` | met |
| Mutants, orc_top | 85% of all, 70% in control | 28 of 30 (93%), 18 of 20 (90%) | sign-off `mutants` | met |
| Mutants, orc_cal | 85% of all, 70% in control | 30 of 30 (100%), 19 of 20 (95%) | sign-off `mutants` | met |

The IR figures of `make ir-scaled` and `make ir-iso` give each instance the power of the sign-off
power run over the workload's sustained frames (the refit running), and the partition's instance
at the top the partition's own total, or nothing with its rail down, scaled by 1.25. They read
about twice the drop of the sign-off command's ir check on the same power and taps, for a reason
not found, and the higher figures are kept. The SRAM power model counts about a quarter of the
weight banks' reads; counted from the bench's accesses instead, a trial on the route-2 layout gave
1.450% VSS at the top and 1.555% summed, still within the limits. Metal density was not checked,
because fill is left to chip integration (integration notes, section 9).

## What is closed and what is open

Closed: the specification (`doc/`), the reference model, the RTL (frozen at b65a24f), the
testbench, constraints by mode, UPF, synthesis and equivalence, floorplan, scan, clock trees,
routing, ECO and GDS of both levels, the whole sign-off of both levels with every project check on
the final netlists, the flow's timing on sign-off's parasitics, the setup aim of +0.10 ns, IR of
both power states from the sustained run, IDDQ states, the hand-off folder and its read-back, and
the corrected planned size.

Open: the flow's slack reads 27 to 44 ps better than sign-off's on the 17 ends behind pmu_cal_iso,
because sign-off's timer takes a gate's worst output slew into every path (run route-3); the
repairs keep a 70 ps margin for it. The known weaknesses of the tests are listed below.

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
| IR at 1.25 x power | `ir-scaled`, `ir-iso` | static drop on VDD, VDD_CAL and VSS of both levels with the partition on, and on VDD and VSS with it off, from the sign-off power runs | a power table with an unparsable row, and one without a filler cell's row |
| Correlation | `correlation` | the flow's slack on sign-off's 20 worst setup and hold ends of each level, against the repairs' margin | the route-2 top with the flow's own parasitics (0.346 ns apart) |
| Hand-off folder | `handoff` | every view and report present, built from the final databases, Liberty arcs through pmu_cal_iso, merged GDS holding the partition's, chains against the reports | a missing SPEF, an isolation run on the placed netlist, a Liberty written in func_iso, a GDS with the partition emptied |
| Hand-off views | `readback` | the top's LEF placed alone in an empty die, and each corner's Liberty timed in a wrapper against the routed top's port timing, within 10 ps | the fast Liberty given as slow, one arc's table scaled by 1.1, a LEF without one pin |

## Known weaknesses of the tests

- Five mutants survive the bench and are judged unobservable at the ports: the clamp enable of a
  partition scan output (its RTL input is tied 0; the isolation simulation covers it on
  netlists), a lost reset of the fit scan's pending flag (the partition clock always runs an edge
  under reset), the threshold write-back's ready in the prefetch cycles (it reaches only the
  SRAM's data and mask pins during a read), an earlier rise of s_pix_tready after a core reset
  (within the specified 16 cycles), and an idle fit-solve accumulator after a refit restart.
- No run reaches the saturation of LOSS_COUNT at 65,535. A site row of 64 beats writes at most 32
  loss entries, so it needs at least 131,070 core cycles of frames. A trial run with a full
  reference frame and 67 empty frames broken in their last beat reached it and passed, but took
  3.1 s in Verilator, which the bench's budget of 40 s for all runs, repeated for gates and
  mutants, does not leave room for. REFIT_CYCLES is not taken to its saturation at 1,048,575
  either.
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
levels, proves the placed netlists equal to the RTL, and runs the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks at both levels.

`make signoff` rebuilds both levels to GDS, ECOs included, runs the whole sign-off of each level
and the project's checks on the final netlists, compares the flow's slack with sign-off's
(`make correlation`), and assembles the hand-off folder `build/handoff` with its manifest (`make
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
| `scripts/` | pin table, floorplan and clamp checks, flat timing, IR, correlation, hand-off |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design descriptions |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis script, equivalence job, tool notes |
