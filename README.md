# Millinery-ORC

Millinery-ORC is the occupancy re-image and repair controller of a neutral-atom array chip. After
each move round it takes a 128 x 128 pixel image of the 32 x 32 site tweezer array over AXI4-Stream,
sums each 4 x 4 box into a weighted site count, decides occupancy against a threshold per site,
logs lost atoms, and plans the repair moves of each site row as soon as the row is complete. A
calibration partition on the switched rail VDD_CAL histograms the site counts, fits two Gaussians
per site and writes the equal-error thresholds back. The block is built in IHP SG13G2 for 115 MHz
at the slow corner (1.08 V, 125 C), with 12 SRAMs and two levels: `orc_top` and the hardened
partition `orc_cal`.

![Routed top level with the partition as a block (left) and the routed partition (right), run base-4](doc/images/orc_routed.png)

**Release 1.3 (commit 4de6f56) is the released design.** It is a metal-only change on the
Release 1.2 base (commit f6ff92b): status word bit 18, THRESHOLDS_CHANGED, and REVISION 0x02
(runs/release-1.3.rst). The repository's HEAD holds the second step of Release 2.0, the next
all-layer base of the block, with the repairs of its base, and is not released:

- Release 1.3's change folded into the sources, with REVISION 0x10, so ID reads 0x4F524310
  (first step, run fold-1).
- The power controls registered in function mode. pmu_cal_iso and pmu_cal_rst_n reach the clamps,
  the partition clock gate's enable and cal_ready only through registers by the pins
  (specification, section 7.3). `make iso-proof` relates this RTL to that of commit 303635d.
- The bench's sweeps made to span a transfer at any core period (run sweep-1), the mutation
  survivors settled by proofs or bench runs, and proofs of the bench's blind spots.
- The repairs of the base: four RTL faults and one eased constraint, laid out once (runs route-23
  and route-24). A histogram clear between a site's two fit reads no longer stores a threshold
  from half-cleared bins, the registers in front of the always-on SRAMs take a reset whose
  assertion follows a clk edge, HIST_CLEARING, HIST_FULL and HIST_FRAMES read 0 while the
  partition is not ready, the clamps reopen after a short close only once the partition has been
  reset, and the reset ports are bounded by one core period in capture again.
- Its sign-off at the standard grade of 115 MHz. `make signoff` on a clean clone of a25102f gave
  SIGNOFF PASS at both levels with the record of run route-24 (run base-4).
- The 125 MHz trial of the second step, before the repairs, through clock trees, global and
  detailed route (run trial-125-2). The third step closes both grades under the lock.

The bench and its cases are ready to be locked from this step's last commit: `tb/orc_tb.sv` and
`tests/cases/` pass every run at core periods of 7.5, 8.0, 8.3, 8.695 and 9.0 ns (the power run
with the repairs' steps again at each, and with four fit lanes), and the sweeps' bad copies fail.

## What changed in the repairs, and why

The repairs since commit 9afdd2a are listed below. Each fault has a test that fails on the RTL of
9afdd2a and passes now.

| Change | Where | Why | Test |
|---|---|---|---|
| A histogram clear that arrives after a site's first word was granted and before its second sends the fit fetch back to the first word | `rtl/orc_fit_fetch.sv`, specification 2.7, interface 8.4 | the site was fitted from its old bins 0 to 7 and cleared bins 8 to 15, and that threshold was stored | power run, clear sweep (fails at shift 19 on 9afdd2a: site 5 stored 5120 for 12054 or 12431); `make repair-proofs` |
| The 28 registers in front of the eight always-on SRAMs' pins take a memory reset, the OR of held and released, which asserts just after the first clk edge that samples the core reset low; the loss log's enable is also cut by the same function on a net of its own | `rtl/orc_reset_sync.sv` and the units that drive the SRAMs, specification 4.1 and 4.2 | an asynchronous core reset changed an SRAM's enable, address or data inside its setup and hold window, so the word being written could be left mixed, or another word written | `make mem-reset-check` (fails on the synthesized top of 9afdd2a), flat timing's memory reset section with clear arcs timed, `make repair-proofs` |
| HIST_CLEARING, HIST_FULL and HIST_FRAMES are gated with cal_ready in the register read | `rtl/orc_apb_regs.sv`, interface 7, specification 7.2 | the clamps open two cycles before the partition reset is released, and STATUS read 0x00000010 with CAL_ON 0 | power run, release reads (fails on 9afdd2a with 00000098 at offset 6); `make repair-proofs` |
| A flop reset_owed keeps the clamps closed after a close in function mode until the partition reset has been low, and holds the reset synchronizer's input low | `rtl/orc_cal_iso.sv`, specification 7.2 and 7.3 | after a one-cycle pulse on pmu_cal_iso or pmu_cal_ack the partition took an edge out of reset with its outputs passed, and an aborted refit stored a write-back after REFIT_BUSY fell | power run, close reads and abort trials (fail on 9afdd2a: THRESHOLDS_CHANGED in the status word of cycle 3); `make iso-proof` |
| rst_n and presetn are bounded by one core period in capture, as in the function modes; the partition gives its reset tree half the period from its pin in capture, and lists rst_n as a test-mode crossing there | `constraints/orc_top_control.sdc`, `constraints/orc_cal.sdc`, `signoff/orc_cal.toml`, integration notes 7 and 8 | capture is timed at the functional periods for at-speed patterns, and the 40 ns bound rested only on a tester rule | sign-off `slack` in capture, flat timing (capture at slow missed by 0.269 ns into the partition on run route-23's layout) |
| The top's ECO stage sizes each clock leaf from buf_2 up to buf_16 to keep its pins within 0.12 ns at slow | `flow/orc_top/eco.tcl` | on run route-23's layout a buf_4 leaf with six spare clock gates gave 190 ps of clock slew at typical, over the 150 ps limit | sign-off `clocks` |

## What changed in the second step, and why

The changes since the first step (commit 303635d) are listed below.

| Change | Where | Why |
|---|---|---|
| pass in function mode is iso_open & on_flag & rst_request, with iso_open a new flop of ~pmu_cal_iso kept off the scan chains and cleared to isolated; the test-mode select is a kit multiplexer | `rtl/orc_cal_iso.sv`, specification sections 7.2, 7.3 and 8 | at 125 MHz the power controls missed by 0.428 ns into the partition clock gate's enable and through the clamps (run trial-125-1); a scan load followed by a fall of test_mode must not open a clamp |
| The partition reset synchronizer is fed rst_request & on_flag & iso_open & ~test_mode and kept off the chains | `rtl/orc_cal_iso.sv`, review row G11 | in Release 1.3 a scan load could leave it at 1, and the partition reset was released into the unpowered partition when test_mode fell |
| func_iso holds the isolation flop's output at isolated by case analysis | `constraints/orc_top.sdc` | a constant on the port stops at the flop's D pin |
| The top's ECO stage repairs setup in capture mode too, and restores the layout mode's constraints | `flow/orc_top/eco.tcl`, run route-22 | the tester's reset into the partition, untimed by the flow's own mode, missed by 0.276 ns at sign-off on one placement |
| The reset and isolation sweeps run until both outcomes and the whole transfer are seen, at most 48 offsets, and the APB clock's phase steps between points | `tb/orc_tb.sv`, `make sweep-cases`, run sweep-1 | at 8.000 ns the presetn sweep never saw a completed transfer |
| Survivors 9, 20, 30, 92 and 104 of the top's base-4 draw and 107 of the partition proved to change no output, and a resets-run step that kills an earlier draw's mutant 30 (the partition reset's test-mode select inverted) | `make survivor-proofs`, `tests/survivors`, `tb/orc_tb.sv` | a survivor may no longer stand on reasoning alone |
| The bench, cases and model compared with 303635d's, every difference listed with its reason | `make bench-compare`, `tests/cases/bench_compare_expected.patch` | no comparison of the bench may be removed or loosened before it is locked |
| The clamp check, isolation, IDDQ and scan simulations judge the registered controls and the fall of test_mode after a scan load, each with cases | `scripts/check_clamps.py`, `tests/iso`, `tests/iddq`, `tests/scan`, `tests/boundary` | the hazards of review rows G3, G6 and G7 |
| Layout-only trials and the path-class table are make targets | `make path-classes`, `trial-classes`, `route-trial-top`, `lead-trial-top` | each figure of a trial's record can be made again from committed files |

## Rebuilding earlier releases

A clean clone of f6ff92b with `make release` rebuilds and signs off Release 1.2 (61 minutes in run
release-1.2), and a clean clone of 4de6f56 with `make release` rebuilds Release 1.3, the 1.2 base
with its metal change (64 minutes in run release-1.3). eco/README.rst says where 1.3's patch and
stage are kept.

## Targets and results

Every figure below comes from run base-4 (`runs/base-4.rst`), `make signoff` on a clean clone of
a25102f, at 115 MHz, unless the row names another run. Run base-4b repeated the project checks
that the later commits changed, on the same layout. The bench, coverage and mutation figures are
the sign-off command's. IR figures of the project's script are estimates at the typical corner,
and power rests on the kit's abstract SRAM model, so it is an estimate too. The column before the
repairs is that of run base-3.

| Target | Bound | Measured | Before the repairs (base-3) | Source | State |
|---|---|---|---|---|---|
| Whole sign-off, orc_cal | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record included | SIGNOFF PASS | `signoff run signoff/orc_cal.toml` | met |
| Whole sign-off, orc_top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, goals and record included | SIGNOFF PASS | `signoff run signoff/orc_top.toml` | met |
| Repaired faults | a test of the project's own fails on 9afdd2a and passes | power run's clear sweep, release reads, close reads and abort trials; the memory reset check; flat timing's memory reset section; sign-off `slack` in capture | not tested | `tests/run_bench.sh`, `make mem-reset-check`, `make flat-timing` | met |
| Repaired modules against 9afdd2a | each change proved to do what it should and nothing else | register file, fit fetch and reset synchronizer proved from any shared state with free clocks; seven bad copies refuted | none | `make repair-proofs`, `repair-proofs-cases` | met |
| Power controls in function mode | reach pass only through registers by the pins | pmu_cal_iso, pmu_cal_rst_n and pmu_cal_ack end at iso_open, rst_request and on_flag; no path to the clock gate enable or the clamps (run trial-125-2, at 8.000 ns, before the repairs) | same | flow reports, `write_sdc` | met |
| RTL against 303635d | only orc_cal_iso and the repairs' files differ, each relation proved | the other files equal; 17 relations proved with the reset owed held at 0, and 12 relations of the reset owed; cases fail as named | 17 relations | `make iso-proof`, `iso-proof-cases` | met |
| Folded RTL against the Release 1.3 copy | equal outside REVISION of an ID read | proved on every output and SRAM input in every cycle, with orc_cal_iso at its 303635d text, the register file, fetch and partition top at their 9afdd2a text and the memory reset read as the core reset | proved | `make fold-proofs`, `fold-proofs-cases` | met |
| Bench, model and cases against 303635d | differ in the listed places alone | 17 listed hunks and 10 rules for new bad copies; the cases equal the generator's output; the bad copies fail | 11 hunks, 6 rules | `make bench-compare`, `bench-compare-cases` | met |
| Bench at any core period | every run passes | the power run with the repairs' steps at 7.5, 8.0, 8.3, 8.695 and 9.0 ns and with four fit lanes; the other runs are those of run sweep-1 | all ten runs at the five periods | `tests/run_bench.sh`, `make sweep-cases` | met |
| Bench time, ten runs | within sign-off's 40 s | the bench check passed at both levels; 19.5 to 22.2 s by `tests/run_bench.sh` (four threads, loaded machine), 0.4 to 0.5 s over the bench before the repairs' steps | 28.7 s (sweep-1) | sign-off `bench` | met |
| Power over the sustained frames, typical, both levels | at most 33.0 mW | 32.83 mW (top 20.32, partition 12.51) | 32.87 mW | sign-off `power` and `goals`, `power_report.py --max-total-mw` | met |
| orc_top function cells (placed, less spares and revision ties) | at most 37,000 | 35,698 | 34,402 | sign-off `goals`, floorplan check | met |
| Setup, every mode and corner | at least +0.10 ns | +0.229 ns top, +0.468 ns partition | +0.277, +0.611 | sign-off `slack` | met |
| Hold, every mode and corner | at least 0 | +0.106 ns top, +0.114 ns partition | +0.117, +0.129 | sign-off `slack` | met |
| Reset ports in capture | one core period | met in sign-off and flat; capture +0.243 ns flat, +0.834 ns into the partition | 40 ns bound | sign-off `slack`, `make flat-timing` | met |
| Flat timing of both levels | slack at least 0 | +0.243 ns setup, +0.106 ns hold | +0.277, +0.111 | `make flat-timing` | met |
| Memory reset's assertion at the SRAMs, preset and clear arcs timed | slack at least 0 | setup +0.854 ns (slow), hold +0.690 ns (fast) | not timed | `make flat-timing` | met |
| Flow slack against sign-off's, 20 worst setup and hold ends | aim 20 ps | within 12.7 ps | 9.5 ps | `make correlation` | met |
| Static IR drop at workload power, sign-off | 1.2% top, 0.4% partition | passed at both levels (sign-off `ir`) | passed | sign-off `ir` | met |
| Static IR drop at 1.25 x sustained power | 1.5% top, 0.5% partition, 2% summed | VSS 0.541% top and 0.585% summed, VDD 0.467%, VDD_CAL 0.256% summed; partition 0.090% | summed VSS 0.570% | `make ir-scaled`, `make ir-iso` | met, estimate |
| DRC, LVS | clean | 0 markers, LVS clean, at both levels (the partition read as a macro at the top) | clean | sign-off `drc`, `lvs` | met |
| Frame period, move latency, fit cycles | 2,048, 12, 44 | 2,048, 10, 40.06 (refit_cycles 41,021) | same | sign-off `bench`, `goals` | met |
| Testbench from random start states | every run passes | gate level: 20 of 20 | 20 of 20 | sign-off `gatesim` | met |
| Coverage, top | 90% of lines and branches | 99.5% and 98.7% | 99.6%, 98.8% | sign-off `coverage` | met |
| Mutants, top | 85% of all, 70% in control | 26 of 30 (86.7%), 18 of 20 (90%), on a new draw | 27 of 30, 19 of 20 | sign-off `mutants` | met |
| Mutants, partition | 85% of all, 70% in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` | met |
| Mutation survivors | each killed by a run or proved unobservable | base-4 leaves 9, 14, 20, 30, 92 and 104 at the top and 107 in the partition; 9, 20, 30, 92, 104 and 107 proved to change no output, 14 by `make mutant-13-proof` | all settled | `make survivor-proofs` | met |
| Saturation and sequencer rules | proved | LOSS_COUNT and REFIT_CYCLES hold at their limits, at most 1,024 write-backs after a refit command and none after a reset before one, a good frame ends after its last row began; the rule after good frames undecided after 600 s, and the top's part of the settled rule not proved (run proofs-2) | same | `make blind-proofs` | open |
| Scan, clamps, isolation, IDDQ states, reset | pass, each with its cases | pass: 16 chains shifted, clamps 74 of 74, VDD_CAL dropped four cycles after pmu_cal_iso with the reset and 122 hold enables low first, test_mode fall after a load of ones with the clocks stopped, IDDQ with VDD_CAL up and down, no unknown control output after reset (base-4 and base-4b) | pass | `make signoff` | met |
| Hand-off views read back | within 10 ps a port | pass at every corner, worst 5.5 ps | 5.5 ps | `make readback` | met |
| CI time on a clean clone | aim 20 minutes | 6.1 minutes (1afa6a6) | 14.9 minutes | `.ci/run` | met |

### The 125 MHz trial

Run trial-125-2 built both levels at 8.000 ns on the second step's RTL, before the repairs, with the
floorplan and settings of that step. The partition repeats run trial-125-1 to the picosecond (+0.284
ns setup, +0.124 ns hold after its ECO). The top met setup on its global routes (+0.204 ns), so its
route stage routed it with no violation, and the routed trial's repair round gave +0.183 ns. The
worst path from pmu_cal_iso, pmu_cal_rst_n and pmu_cal_ack ends at iso_open, rst_request and on_flag
(+1.863, +2.083 and +2.021 ns on the global routes), and none reaches the clock gate enable or the
clamps. The classes with the least slack are given below, from the routed trial at the slow corner.

| Class | trial-125-1 | trial-125-2 | Third step |
|---|---|---|---|
| pmu_cal_iso to the partition clock gate enable | -0.428 | no path | none |
| pmu_cal_iso through the clamps | -0.166 | no path | none |
| 512-word SRAM read, weight bank | +0.089 | +0.183 | read registers at the DOUT pins; SRAM clock lead as the second choice |
| Pixel input | +0.265 | +0.184 | port fanout |
| Bank select into the products | +0.250 | +0.209 | fanout sizing |
| Tester reset into the partition (capture) | not recorded | +0.134 (-0.009 on the global routes) | the ECO stage's capture-mode repair |
| Partition, histogram bank read | +0.284 | +0.284 | read registers at the DOUT pins |
| Hold at the fast corner, whole top | +0.099 | +0.114 | none |

## What is closed and what is open

Closed: the four RTL faults of the base and the eased capture bound on the reset ports, each with a
test that fails on 9afdd2a, laid out once and signed off at both levels from a clean clone (run
base-4) with the record of run route-24; the checks and proofs brought up to the repaired RTL
with their cases; the documents' corrections and gaps (specification, interface specification
and integration notes). From the second step: the power controls registered in function mode, the
partition reset held low across a scan load and a fall of test_mode, the bench's sweeps at any
core period, the comparison of the bench, cases and model with 303635d, the 125 MHz trial and its
scripts as make targets, and the review table's rows for that step (design review, section 7).
Every mutation survivor of run base-4's draws is proved unobservable or killed by a bench run.

No ECO or metal-change script was written for the repairs, since the layout was built again. The
metal-change tools of Release 1.3 stay as they are (eco/README.rst).

Open:

- The 125 MHz grade is not signed off. The third step closes both grades under the lock with the
  layout changes that run trial-125-2 names (read registers at the SRAMs' DOUT pins, the port
  fanout, a clock tree designed from the floorplan), on the repaired RTL.
- The merged top has not been read flat by the sign-off command's drc on this layout. The GDS
  merge's fix that made that reading pass (run drc-flat-1) is unchanged.
- No digest of the new base has been recorded for a future metal-only change. It is to be taken
  from the clean-clone build of the released 2.0 with `make metal-base-record`.
- The synchronizer MTBF figures of specification section 13.4 are estimates from a schematic-level
  simulation of the first stage, and the memory reset's held flop has none.
- The spares cover 1.85% of the top's standard-cell area (run base-4), below the 2 to 3%
  expected. Nothing in the base guarantees a scan enable leaf with room near every group
  (specification, section 9.8).
- The SRAM wrappers' proofs against 1.0 stay open by design, and orc_top, orc_apb_bridge,
  orc_cal_iso, orc_apb_regs, orc_cal, orc_movelog and the revision wrapper are open in the proofs
  against Release 1.0 with their reasons (`tools/README.rst`).

## Project checks

Besides the sign-off command, the project judges the points below with its own scripts. Each was
seen to fail on the bad input in the last column.

| Check | Make target | Judges | Seen to fail on |
|---|---|---|---|
| Floorplan | `check-floorplan` | utilization, pin sides, keep-outs, macro orientation, routing layers, no TopMetal2, taps, scan chain lengths | a placed top with one weight bank flipped to FS |
| Spares | `check-floorplan`, `check-spares-final`, `spare-cases` | spare group count and mix, largest distance from a function cell to a group, no floating spare input, tie fanout, the spare map against the DEF, the spares' load on the reset, scan enable and clock nets, function cells less spares and revision ties; exactly the spare map's flops off the chains | a group removed, a spare input left open, a tie with 9 loads, a function flop taken off its chain |
| Clamps | `check-clamps`, `check-clamps-cases` | one clamp per partition output, one hold per input, clamp and hold enables against the registered power controls and the partition reset still owed, each power register's input and reset, iso_open, pass_late and the reset synchronizer plain flops, the kit cell of every clamp and hold, partition clock and reset, against the UPF | pass_late or iso_open made a scan flop; iso_open's loads fed from pmu_cal_iso; reset_owed's loads tied low; a buffer in a clamp's wrapper; a buffer beside a clamp |
| Isolation | `iso-sim`, `iso-sim-cases` | no unknown past a clamp with the rail down and during power-up; VDD_CAL dropped exactly four cycles after pmu_cal_iso with the partition reset, 122 hold enables, held inputs and clock gate off half a cycle before; a fall of test_mode after a load of ones, with reset_owed loaded 0, with the clocks stopped; always-on chains shifted with the rail down | a partition reset one cycle later; iso_open on a chain; a clamp made a buffer; a buffer beside a clamp |
| Scan shift | `scan-sim`, `scan-sim-cases` | all 16 chains traced and shifted at 40 ns, with exactly the spare map's flops and the listed plain flops of u_iso off them | iso_open on a chain; by hand in earlier runs, a chain broken, two flops swapped, a scan enable tied off, a function flop taken off its chain |
| Reset | `reset-sim` | no control output unknown after reset, RTL and netlists | a clamp removed, swapped or inverted |
| IDDQ states | `iddq-sim`, `iddq-sim-cases` | no unknown always-on net after a scan load with the clocks stopped, VDD_CAL up and down, no open input pin, partition inputs low with the rail down, the partition's nets with the rail up, every spare input of both levels; with the rail down, the fall of test_mode after a load of ones with reset_owed loaded 0 | iso_open on a chain; a hold enable cut; by hand in earlier runs, a tie cell removed, a cell input left open |
| Flat timing | `flat-timing` | both netlists and SPEFs, every mode, slow and fast, and the insertion delay and skew of each clock tree with the partition's clock latency against its view; in func_cal, setup and hold of the memory reset's assertion from u_core_rst_sync's held flop through a register's RESET_B to Q arc to the always-on SRAMs' input pins, with preset and clear arcs timed | constraints with the core period 50 ps shorter (setup -0.012 ns), the partition's clock pin left open, a view without its latest clock tree path; the routed layout of 22da873 (memory reset setup -3.055 ns at the loss log's SRAM); the memory reset section on the synthesized top of 9afdd2a (no held flop, no path) |
| IR at 1.25 x power | `ir-scaled`, `ir-iso` | static drop on VDD, VDD_CAL and VSS of both levels with the partition on, and on VDD and VSS with it off, from the sign-off power runs | a power table with an unparsable row, one without a filler cell's row, a session with Liberty read before the powers are set |
| Power breakdown | `power-report`, `power-report-case` | both levels at most 33.0 mW, power by unit and group, register banks' gate-open and change shares, inserted buffers by repair | a bound of 30 mW below the sum; a power table with an unparsable row, a missing activity file or layout log, a netlist and DEF that don't match the power table |
| Changed modules against 1.0 | `equiv-release`, `equiv-release-cases` | every RTL module changed since 8521123 against its released text, gates read as enables; a listed module stays open with its reason, and the new ports are named (thr_write left out or held low, the fetch's clear held low, the memory reset driven by rst_n) | the writer with the flag as released, and with the flag set by reset; a gate without its stats clear; a gate that loads on any write; an SRAM box whose test pin is driven by another net; the planner's valid on the memory reset a stage early |
| Revision field | `check-revision`, `check-revision-cases` | the sixteen tie cells of `u_apb.u_bridge.u_revision`, exactly one cell of each pair feeding read logic, REVISION against the low byte of ID_VALUE | a netlist whose bit 0 read logic is fed by a tie cell outside its pair |
| Memory reset | `mem-reset-check`, `mem-reset-check-cases` | exactly eight always-on SRAMs outside u_cal; every flop with a reset whose output reaches one of their input pins other than the clocks through logic takes the memory reset (rst_n in test mode, else held or released of u_core_rst_sync), judged by the function of its RESET_B net; held copies released and has no reset | the synthesized top of 9afdd2a (no held flop, 22 registers on the core reset); u_cmp.thr_ce moved back onto the core reset, a macro removed, an instance with positional connections, a missing netlist |
| Power-up proof | `powerup-proof`, `powerup-proof-cases` | orc_top without the write-back gate, the flag's wire thr_write and the memory reset is its Release 1.1 text; with cal_rst_n low every clamped partition output carries its reset value, and no register, SRAM input or port depends on any group of them in the cycle before the partition's first clock edge; scan outputs left out, since the tester reads them only in shift | the partition's valid flag cleared to 1; a compare unit fed from the ungated valid; one bad input for each output group; a unit's core reset taken from the memory reset |
| Mutant 13 of the Release 1.1 draw | `mutant-13-proof`, `mutant-13-proof-cases` | the released and mutated site fetch with its fit lane, at one lane, give the same outputs to the rest of the partition in every cycle (one-step induction with a stated invariant) | the claim's third term stuck at 1 instead, which differs in cycle 40 |
| Correlation | `correlation` | the flow's slack on sign-off's 20 worst setup and hold ends of each level, against the repairs' margin | the route-2 top with the flow's own parasitics (0.346 ns apart) |
| Hand-off folder | `handoff` | every view and report present, built from the final databases, setup and hold arcs from each power control to clk and no other arc from them, merged GDS holding the partition's, chains against the reports | an added combinational arc from pmu_cal_iso and a missing setup arc of pmu_cal_ack (run route-22's build); earlier, a missing SPEF, an isolation run on the placed netlist, a Liberty written in func_iso, a GDS with the partition emptied |
| Hand-off views | `readback` | the top's LEF placed alone in an empty die, and each corner's Liberty timed in a wrapper against the routed top's port timing, within 10 ps | the fast Liberty given as slow, one arc's table scaled by 1.1, a LEF without one pin, a Liberty without one input's slew limit |
| Fold against Release 1.3 | `fold-proofs`, `fold-proofs-cases` | the whole folded top, partition included, against the Release 1.3 copy made from commit 4de6f56 and its patch, with orc_cal_iso at its 303635d text, the register file and the fit fetch and partition top at their 9afdd2a text, and the memory reset read as the core reset, every output and SRAM input in every cycle from a shared start, outside REVISION of an ID answer (with a witness that REVISION differs); THRESHOLDS_CHANGED against a count of table writes; at most 13 status words untaken at a threshold read | ID bit 8, status bit 19 or table reads changed too; five bad flags, a queue hold of 4 tags, a rule of 12 words |
| Fold comparison | `fold-compare`, `fold-compare-cases` | the bench, model and cases against Release 1.3's, built from its commit: only the ID lines and the listed bench changes differ | an ID check's mask loosened, the new sweep's check off, a wrong ID_VALUE, a case word changed, an ID word left at 1.3's value, a renamed case file, the model's flag moved |
| Registered power controls | `iso-proof`, `iso-proof-cases` | every file of rtl/ but orc_cal_iso.sv equal to 303635d's, or to 22da873's for the 13 files of the repairs; orc_cal_iso's 17 relations to its 303635d text with the partition reset still owed held at 0, and 12 relations of the reset owed, in every cycle from a core reset | cal_rst_n also moved; test-mode pass registered; pmu_cal_ack registered in orc_top; the reset owed taken off the clamp enable or the synchronizer's input, or set after any close |
| Repairs | `repair-proofs`, `repair-proofs-cases` | the register file, the fit fetch and the core's reset synchronizer against their 9afdd2a text, in every step from any shared state with free clocks: the partition's three fields read 0 while it is not ready and nothing else changes; the fetch unchanged until a clear meets a site between its two words, and both words on one side of a clear; the memory reset is the core reset but for its assertion, which waits for a clk edge | HIST_FULL from the ungated count; HIST_FRAMES read as 0; the fetch kept in its second word or held in IDLE by a clear; the memory reset's flop cleared by the reset, or the memory reset taken from it alone |
| Bench against 303635d | `bench-compare`, `bench-compare-cases` | tb/, model/ and tests/cases/ against 303635d's: every hunk listed with its reason, every listed hunk made, the cases equal to the generator's output | eleven bad copies, among them a loosened comparison, an unlisted case word and a listed hunk missing (run compare-2) |
| Bench sweeps | `sweep-cases` | the resets and power runs at 8.000 ns on bad copies of the bench | the reset sweeps over their old fixed spans, sweeps that stop at the first outcome, the isolation sweep over its old 24 offsets |
| Mutation survivors | `survivor-proofs`, `survivor-proofs-cases` | mutants 20, 92, 9, 30 and 104 of the top's draw and 107 of the partition's against the RTL, from power-up with rst_n low before the core clock's first edge and one start state shared by both copies, each with its lemmas and witnesses | for each, a bad copy beside it (a data clamp inverted, a failed write, a pending flag preset, the loss log's read enable in writes alone, weight bank 0 written in every cycle or left off for bus reads, a result preset) that the same run refutes |
| Blind spots of the bench | `blind-proofs`, `blind-proofs-cases` | LOSS_COUNT and REFIT_CYCLES saturation on their units from any state, the partition's write-backs after a refit command, the sequencer's rule after good frames on the top; fails while a rule stays undecided (run proofs-2) | a wrapping loss count, a wrapping refit counter, REFIT_CYCLES latched as 0, a write-back valid set by reset |
| Path classes and trials | `path-classes`, `trial-classes`, `route-trial-top`, `lead-trial-top` | the worst path of each class one mode and corner a session; the routed and SRAM clock lead trials of the top | not a check |
| Base check | `metal-base-check DIGESTS=FILE`, `metal-base-check-cases` | both levels' final database, DEF and GDS (dates zeroed) against recorded digests | a cell moved in the top's DEF and in its GDS, a missing DEF, an empty table; a GDS with new dates alone passes |
| Metal change stage | `metal-change`, `metal-route-cases` | pin moves only, touched nets routed in a scratch session with every other net held, spliced and checked | a VSS short on a touched net in the scratch route; a routed net with another pin refused by the splice |
| Layout comparison | `metal-compare-cases` | a change's DEF against the base: every cell, pin, row and special net, every untouched net and every clock net unchanged | a spare moved and a clock wire shifted |
| Mask list | `metal-masks`, `metal-masks-cases` | the merged GDS of base and change layer by layer; only Metal1 to TopMetal1 and Via1 to TopVia1 may differ | a GDS with one cell moved; a TopMetal2 strap added |

## Known weaknesses of the tests

- Mutation survivors. The draws of run base-4 (the clean-clone sign-off of a25102f, whose RTL is
  this step's) leave 9, 14, 20, 30, 92 and 104 at the top and 107 in the partition. Mutants 9, 20,
  30, 92, 104 and 107 are proved to change no output by `make survivor-proofs`, and mutant 14 by
  `make mutant-13-proof`. Mutant 30 keeps the loss log's read register enabled in writes, where the
  macro's output follows the written word, and the bus answer masks that register until a read has
  reloaded it. The register's other contents would show on a stitched always-on scan chain, which
  the RTL's ports do not carry. Mutant 104 holds weight bank 0's enable at 1, so that the bank reads
  its held address in every idle cycle. Its proof states as lemmas that every reader of the bank
  (prefetch answer, start copy refresh, bus read) takes the read register in the second cycle after
  its own read, with the mutated bank's output not stale in between, and that the beats' bypass
  takes only an answer that arrives in that cycle: the words fetched and not yet taken are the
  frame's beats still to come, and two are under way ahead of the next beat while the fetch runs.
  The proof assumes function mode and holds the front end's sums as a box, whose pixels and weights
  are compared while it samples them. Its patch sets the enable to 1 from the memory reset on,
  where a stuck flop holds 1 from power-up, which differs only at a core edge before the first
  memory reset. With scan_en high outside a scan load the mutant's products sample other weights,
  and whether a port then differs is not decided. An earlier draw's mutant 30 (the
  partition reset's test-mode select inverted) is no longer drawn, and the resets run keeps the step
  that kills it. In the proofs a shared SRAM compares its writes alone, and the mutated copy's read
  data is free from an edge at which the copies' reads differ until they read alike again. Each
  proof starts at power-up with rst_n low and one start state shared by both copies. At the top the
  core clock's first edge comes after the reset took effect, as at a power-up with rst_n low before
  the clock starts, which the specification does not state; an earlier edge loads the registers in
  front of the SRAMs from power-up values, and mutant 92 then writes other power-up values into SRAM
  words that hold none yet. The proofs of mutants 9 and 107 assume function mode throughout
  (test_mode low), and those of 9, 30 and 92 hold the units that do not carry the mutant as shared
  black boxes, whose outputs are compared where they enter the rest. Mutant 14's proof covers one
  fit lane, and that the rest of the partition sees the lane only through its outputs is an
  argument, not a proof.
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
- The ten bench runs took 28.7 s at 8.695 ns and 28.4 s at 8.000 ns in run sweep-1, and up to 39.4 s
  (the partition's, run base-3) with other runs beside them, close to the 40 s that sign-off allows.
  Their time varies by up to 30% with the load on the machine.
- The bench's sweeps were run at 7.5, 8.0, 8.3, 8.695 and 9.0 ns, and the resets, power and apb
  runs on a grid from 7.50 to 9.00 ns in steps of 0.05 ns (run sweep-1). Other core periods were
  not tried. The start weight sweep has 1.7 core cycles to spare at 7.5 ns. The bench offers a
  pixel beat one skew after an APB transfer ends, which can land on a core edge at a core period
  whose half period in ps is odd and not a multiple of 5. The APB clock's phase steps are rounded
  to 0.1 ns to keep clear of it.
- `make blind-proofs` fails, as it should while a rule stays unproved: the move sequencer's rule
  after good frames ran 600 s of property directed reachability without a counterexample or an
  invariant, and the top's part of the rule after a refit or an abort (the compare's acceptance
  across the clamps and the STATUS read's crossing to pclk) has no proof and rests on the
  interface specification's derivation. The counters' saturation is proved on their units from
  any state, not on the whole top (run proofs-2).
- In the fold proofs' flow with one clock, a clock gate's enable is a free value while the clk
  input is high. A passing proof stays sound there, but a refutation or a witness can be spurious.
  The survivors' proofs tie clk low in that phase to avoid it.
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
  frame's first beat to the decision to sample it. The fall of the partition reset is checked by
  the isolation simulation on the netlist and by `make iso-proof` on the RTL, not by the bench.
- The isolation and IDDQ simulations judge the fall of test_mode after one scan load, of all
  ones but for reset_owed, which is loaded 0 because it alone would keep the clamps closed. They
  fail if that load does not set the partition-on flag and the reset request or leaves reset_owed
  set.
- The four-state reset simulation turns the design's own assertions off until the reset's
  minimum length has passed, because the registers on the memory reset are unknown at the first
  clk edge of a power-up reset. The fold and blind-spot proofs
  of the sequencer's rules start one edge into the core reset, with the memory reset asserted,
  and leave that edge out.
- The memory reset's held flop samples the released stage, which falls without a clock. Where
  rst_n falls at a clk edge, held can go metastable, and it has nearly a cycle to settle before
  the registers it clears reach the SRAMs' next edge. No MTBF figure is computed for it.
- A register in front of an SRAM samples logic that the core reset clears without a clock. Where
  that change meets its setup window at an edge, it can take a mix of values, and the memory reset
  clears it just after the same edge only if held saw the fall at that edge. held reads released
  over one wire, and any such register only through the reset tree, a clear arc and logic, so held
  sees the fall first. This ordering rests on reasoning and is not timed.
- Flat timing's memory reset setup holds the memory enable at 0, and relies on the timer applying
  the SRAM views' conditions on A_MEN, which take the loss log's other pins out of setup there.
  Hold is timed at every pin.
- At power-up with the clock running while rst_n is low, the registers on the memory reset keep
  their power-up values until the first clk edge, so an SRAM can take one access there. Its
  contents are undefined at power-up in any case.
- A one-cycle close of the clamps that begins one cycle after they open, while the partition
  reset is still low, leaves reset_owed clear. The partition reset is then released for one cycle
  and asserted again, and CAL_ON reads 1, 0 and 1. By reasoning, no write-back or store follows
  from it, since the partition has only just left reset. The power-up proof does not cover it.
- The bench's steps for the repaired faults hit their windows because the fetch reads the sites in
  ascending order, though their checks allow any order. The HIST_FRAMES reads of the release
  sweep cannot fail in RTL simulation, since the partition's reset clears that count, and state
  the rule only.
- The bench reaches the fit fetch's return to its first word only from the first read, where the
  clear arrives with that read's grant. The return from the second read, where a clear meets a
  read that waits for a bank, is not reached (rtl/orc_fit_fetch.sv, lines 107 and 108, uncovered
  in run base-4) and rests on `make repair-proofs`.
- The clamp check allows another cell inside a hold's wrapper where it drives that hold's data pin
  alone, as synthesis places an inverter there in holds 53 and 54.
- The capture-mode path of the tester's reset into the partition is repaired only in the top's ECO
  stage, since the flow's own mode holds test_mode at 0. Earlier stages do not see it, and at
  125 MHz it was -0.009 ns on the global routes (run trial-125-2).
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
RTL, checks the revision field's tie cells and the reset of the registers in front of the SRAMs
(`make mem-reset-check`). The second runs the proofs that guard the current
RTL: the fold against Release 1.3, the flag and the sequencer's rule (`make fold-proofs`), the
power-up proof (`make powerup-proof`), the registered power controls against 303635d
(`make iso-proof`), the repaired modules against their text before the repairs (`make
repair-proofs`), the comparison of the bench, cases and model with 303635d
(`make bench-compare`) and the survivors' proofs (`make survivor-proofs`). The third runs the
sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks at both levels.

`make signoff` builds both levels to GDS at 115 MHz from a clean checkout, runs the whole sign-off
of the partition and the top, and every project check on the final netlists and layouts, the
hand-off folder `build/handoff` and the read-back of its views. Beside the sign-off runs it runs
`make signoff-cases`: the cases of every project check, the proofs about earlier releases (`make
equiv-release`, `make mutant-13-proof`), the fold's comparison (`make fold-compare`), the bench
sweeps' bad copies (`make sweep-cases`) and the metal-change tools' cases. `make release` is the
same with the sign-off command's release bars. `make SPEED_GRADE=125` builds at the fast grade, and
`signoff/orc_top_125.toml` and `signoff/orc_cal_125.toml` judge it. `make doc-picture` redraws the
picture above from the layouts with ImageMagick. `tests/run_bench.sh` runs the bench alone and
`python3 model/test_orc_model.py` tests the reference model.

The project needs the installed sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS is signed off), the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow's
IHP platform under `$FLOW_HOME`, OpenROAD, KLayout's Python module, Yosys with SBY, Verilator and
Python 3. The synthesis, layout, simulation and equivalence tools, their versions and which one
runs each step are listed in `tools/README.rst`; all their commands stand in `tools/`. A clone
needs the repository's history, since the fold's checks read Release 1.3 from commit 4de6f56 and
the second step's checks read commit 303635d, and the repairs' checks commits 9afdd2a and fc77c0c.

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
