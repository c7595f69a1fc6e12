# -----------------------------------------------------------------------------
# Makefile
# Synthesis, layout to global placement, and the landing checks
# -----------------------------------------------------------------------------

include tools/tools.mk

.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

BUILD          ?= build
# Layouts repeat exactly at one thread count, and the recorded ones ran at 8
THREADS        := 8
SIGNOFF_JOBS   ?= 8
CORNERS        := slow typ fast
export THREADS

CAL            := $(BUILD)/orc_cal
TOP            := $(BUILD)/orc_top

# ---- Speed grade ------------------------------------------------------------

# The grade in MHz (115 or 125) picks the core period of the constraints in
# synthesis and in every layout stage. Sign-off takes the grade from its own
# configuration, so it is not exported to other commands. The file holds the
# grade and is written only when it changes, so that stages and synthesis
# follow a change of grade.
SPEED_GRADE    ?= 115
unexport SPEED_GRADE
GRADE_FILE     := $(BUILD)/speed_grade
$(shell mkdir -p $(BUILD) && { echo $(SPEED_GRADE) | cmp -s - $(GRADE_FILE) || echo $(SPEED_GRADE) > $(GRADE_FILE); })

build/orc_cal/synth.v build/orc_top/synth.v: $(GRADE_FILE)
build/orc_cal/synth.v build/orc_top/synth.v: export SPEED_GRADE := $(SPEED_GRADE)

# ---- Stages -----------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and is rewritten only when
# their content changes, so a fresh checkout or an unchanged netlist starts
# nothing again.
define stamp
	@mkdir -p $(@D)
	@sha256sum $^ | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One stage script of a level, with its log beside the databases
define stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2) $(3)"
	@STAGE=flow/$(1)/$(2).tcl BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v \
	    CAL_VIEWS=$(CAL)/views SPEED_GRADE=$(SPEED_GRADE) $(3) $(PNR) flow/lib/stage.tcl \
	    < /dev/null > $(BUILD)/$(1)/logs/$(2)$(4).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2)$(4).log; exit 1; }
endef

# Layout picture of a placed level, drawn by OpenROAD from the DEF
define picture
	@echo "picture: $@"
	@DEF=$< IMAGE=$@ BLOCK_LEFS="$(1)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/lib/picture.tcl > $(@:.png=.log) 2>&1 \
	    || { tail -20 $(@:.png=.log); exit 1; }
endef

FLOW_LIB       := $(filter-out flow/lib/picture.tcl flow/lib/handoff_timing.tcl flow/lib/correlate.tcl \
                      flow/lib/path_classes.tcl, \
                      $(wildcard flow/lib/*.tcl)) \
                  scripts/flat_parasitics.tcl tools/pnr_hooks.tcl

# ---- Calibration partition --------------------------------------------------

CAL_SETUP      := flow/orc_cal/setup.tcl $(FLOW_LIB) constraints/orc_cal.sdc $(GRADE_FILE)
CAL_VIEWS      := $(CAL)/views/orc_cal.lef $(foreach corner,$(CORNERS),$(CAL)/views/orc_cal_$(corner).lib)

$(CAL)/floorplan.stamp: flow/orc_cal/floorplan.tcl $(CAL_SETUP) $(CAL)/synth.v
	$(stamp)
$(CAL)/pdn.stamp: flow/orc_cal/pdn.tcl $(CAL_SETUP)
	$(stamp)
$(CAL)/place.stamp: flow/orc_cal/place.tcl $(CAL_SETUP)
	$(stamp)
$(CAL)/views.stamp: flow/orc_cal/views.tcl $(CAL_SETUP)
	$(stamp)

$(CAL)/1_floorplan.odb: $(CAL)/floorplan.stamp
	$(call stage,orc_cal,floorplan)
$(CAL)/2_pdn.odb: $(CAL)/pdn.stamp $(CAL)/1_floorplan.odb
	$(call stage,orc_cal,pdn)
$(CAL)/3_place.odb: $(CAL)/place.stamp $(CAL)/2_pdn.odb
	$(call stage,orc_cal,place)
$(CAL)/3_place.def $(CAL)/3_place.guide $(CAL)/3_place.v: $(CAL)/3_place.odb

# One session a corner: with several corners loaded, every view would take
# the slow corner's clock-to-output.
$(CAL)/views/orc_cal_%.lib: $(CAL)/views.stamp $(CAL)/3_place.odb
	$(call stage,orc_cal,views,CORNER=$*,_$*)
$(CAL)/views/orc_cal.lef: $(CAL)/views/orc_cal_slow.lib

$(CAL)/3_place.png: $(CAL)/3_place.def flow/lib/picture.tcl
	$(call picture)

.PHONY: place-cal
place-cal: $(CAL)/3_place.odb $(CAL_VIEWS) $(CAL)/3_place.png

# ---- Top level --------------------------------------------------------------

TOP_SETUP      := flow/orc_top/setup.tcl $(FLOW_LIB) constraints/orc_top.sdc $(GRADE_FILE) \
                  $(wildcard constraints/orc_top_*.sdc) $(CAL_VIEWS)

$(TOP)/floorplan.stamp: flow/orc_top/floorplan.tcl $(TOP_SETUP) flow/pins_west.csv $(TOP)/synth.v
	$(stamp)
$(TOP)/pdn.stamp: flow/orc_top/pdn.tcl $(TOP_SETUP)
	$(stamp)
$(TOP)/place.stamp: flow/orc_top/place.tcl $(TOP_SETUP)
	$(stamp)

$(TOP)/1_floorplan.odb: $(TOP)/floorplan.stamp
	$(call stage,orc_top,floorplan)
$(TOP)/2_pdn.odb: $(TOP)/pdn.stamp $(TOP)/1_floorplan.odb
	$(call stage,orc_top,pdn)
$(TOP)/3_place.odb: $(TOP)/place.stamp $(TOP)/2_pdn.odb
	$(call stage,orc_top,place)
$(TOP)/3_place.def $(TOP)/3_place.guide $(TOP)/3_place.v: $(TOP)/3_place.odb

$(TOP)/3_place.png: $(TOP)/3_place.def flow/lib/picture.tcl $(CAL)/views/orc_cal.lef
	$(call picture,$(CAL)/views/orc_cal.lef)

.PHONY: place-top
place-top: $(TOP)/3_place.odb $(TOP)/3_place.png

# ---- Floorplan and scan targets ---------------------------------------------

KIT_LEFS       := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  $(foreach sram,512x64 256x64 256x32 512x32, \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)

TOP_SPARES     ?= $(TOP)/reports/spare_map.tsv
CAL_SPARES     ?= $(CAL)/reports/spare_map.tsv

.PHONY: check-floorplan check-spares-final
check-floorplan: $(TOP)/3_place.def $(CAL)/3_place.def $(CAL_VIEWS)
	$(PYTHON) scripts/pins_west.py --check
	$(PYTHON) scripts/check_floorplan.py \
	    --top-def $(TOP)/3_place.def --top-guide $(TOP)/3_place.guide \
	    --cal-def $(CAL)/3_place.def --cal-guide $(CAL)/3_place.guide \
	    --netlist $(TOP)/synth.v $(CAL)/synth.v \
	    --top-spares $(TOP_SPARES) --cal-spares $(CAL_SPARES) \
	    --lef $(KIT_LEFS) $(CAL)/views/orc_cal.lef

# Each spare check run on bad copies of the placed levels, which it must fail
.PHONY: spare-cases
spare-cases: $(TOP)/3_place.def $(CAL)/3_place.def $(TOP)/3_place.v $(CAL)/3_place.v $(CAL_VIEWS)
	LEFS="$(KIT_LEFS) $(CAL)/views/orc_cal.lef" OUT=$(BUILD)/spare_cases tests/spares/run.sh $(TOP) $(CAL)

# The spares of the final layouts after the ECO stage, with their clock trees
check-spares-final:
	$(PYTHON) scripts/check_floorplan.py --spares-only --clock-tree \
	    --top-def $(TOP)/eco/final.def --cal-def $(CAL)/eco/final.def \
	    --top-spares $(TOP)/eco/spare_map.tsv --cal-spares $(CAL)/eco/spare_map.tsv \
	    --lef $(KIT_LEFS) $(CAL)/abstract/orc_cal.lef

# ---- Power intent and four-state simulations ---------------------------------

# Each takes the netlist to judge, by default the latest placed one.
.PHONY: check-clamps iso-sim reset-sim scan-sim iddq-sim
check-clamps: $(TOP)/3_place.v
	$(PYTHON) scripts/check_clamps.py $(or $(NETLIST),$<) --upf upf/orc_top.upf
iso-sim: $(TOP)/3_place.v
	tests/iso/run.sh $(or $(NETLIST),$<)
scan-sim: $(TOP)/3_place.v $(CAL)/3_place.v
	tests/scan/run.sh $(or $(NETLIST),$(TOP)/3_place.v) $(or $(CAL_NETLIST),$(CAL)/3_place.v)
reset-sim: $(TOP)/3_place.v $(CAL)/3_place.v
	tests/reset4/run.sh rtl
	tests/reset4/run.sh netlist $(or $(NETLIST),$<) $(or $(CAL_NETLIST),$(CAL)/3_place.v)
iddq-sim: $(TOP)/3_place.v $(CAL)/3_place.v
	tests/iddq/run.sh $(or $(NETLIST),$(TOP)/3_place.v) $(or $(CAL_NETLIST),$(CAL)/3_place.v)

# Each boundary check run on bad copies of the top netlist, which it must
# fail with the line that tests/boundary/run.sh names, by default on the
# latest placed netlists
boundary_cases  = OUT=$(BUILD)/boundary_cases tests/boundary/run.sh $(1) $(or $(NETLIST),$(TOP)/3_place.v) \
                  $(or $(CAL_NETLIST),$(CAL)/3_place.v)

.PHONY: check-clamps-cases iso-sim-cases iddq-sim-cases scan-sim-cases
check-clamps-cases: $(TOP)/3_place.v $(CAL)/3_place.v
	$(call boundary_cases,clamps)
iso-sim-cases: $(TOP)/3_place.v $(CAL)/3_place.v
	$(call boundary_cases,iso)
iddq-sim-cases: $(TOP)/3_place.v $(CAL)/3_place.v
	$(call boundary_cases,iddq)
scan-sim-cases: $(TOP)/3_place.v $(CAL)/3_place.v
	$(call boundary_cases,scan)

# ---- Revision field ---------------------------------------------------------

# The sixteen tie cells of the revision field and the read logic they feed,
# by default in the synthesized top. The case takes bit 0's read logic off
# its tie cell onto a tie of its own outside the wrapper, as a constant
# merged by synthesis would be, and must fail at that bit.
REVISION_CASE  := $(BUILD)/check_revision

.PHONY: check-revision check-revision-cases
check-revision: $(TOP)/synth.v
	$(PYTHON) scripts/check_revision.py $(or $(NETLIST),$<)

check-revision-cases: $(TOP)/synth.v tests/cases/check_revision_constant.sed
	@mkdir -p $(REVISION_CASE)
	sed -E -f tests/cases/check_revision_constant.sed $< > $(REVISION_CASE)/constant.v
	@status=0; $(PYTHON) scripts/check_revision.py $(REVISION_CASE)/constant.v \
	    > $(REVISION_CASE)/constant.log 2>&1 || status=$$?; \
	cat $(REVISION_CASE)/constant.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL bit 0: 0 cells of its pair' $(REVISION_CASE)/constant.log; then \
	    echo "check-revision-cases: bit 0 fed by a constant is found, as expected"; \
	else \
	    echo "check-revision-cases: expected a failure at bit 0 (exit $$status)"; exit 1; \
	fi

# ---- Memory reset -----------------------------------------------------------

# Every register with a reset whose output reaches an input pin of an
# always-on SRAM through logic takes the memory reset, by default in the
# synthesized top. The cases move one such register back onto the core
# reset, drop a macro, add a line the netlist reader can't parse and name a
# missing file, and each must fail.
MEM_RESET_CASES := $(BUILD)/mem_reset_cases

.PHONY: mem-reset-check mem-reset-check-cases
mem-reset-check: $(TOP)/synth.v
	$(PYTHON) scripts/check_mem_reset.py $(or $(NETLIST),$<)

mem-reset-check-cases: $(TOP)/synth.v
	OUT=$(MEM_RESET_CASES) tests/memreset/run.sh $(or $(NETLIST),$<)

# ---- Mutation proofs --------------------------------------------------------

# Mutant 13 of Release 1.1's sign-off draw (14 in this one), a lane's claim
# with its first two terms stuck at 1, proved to leave the partition's
# outputs unchanged at one fit lane. The case patches the same claim with its
# third term stuck at 1, which the proof must refute.
.PHONY: mutant-13-proof mutant-13-proof-cases
mutant-13-proof:
	tests/mutant13/run.sh tests/cases/mutant13_claim.patch proved
mutant-13-proof-cases:
	tests/mutant13/run.sh tests/cases/mutant13_observable.patch refuted

# ---- Survivors of the mutation check ----------------------------------------

# Each survivor of the sign-off draws that no port shows is proved unchanged
# against the RTL: the clamp of partition scan output 3 with its enable
# inverted (top, mutant 20), the write-back ready stuck in the compare's
# write (top, 92), the fit scan's pending flag never reset (top, 9), the
# loss log's read register enabled in writes too (top, 30), weight bank 0's
# enable stuck at 1 (top, 104) and the solve's run flag kept up at its last
# step (partition, 107). Each proof
# starts at power-up with rst_n low and the clocks stopped, the core clock
# until the core reset is in effect, shares the start state and the SRAMs of
# both copies, and names its lemmas and the witnesses that show its
# assumptions are not vacuous. At the top the units away from the mutant are
# boxes shared by both copies, with their inputs compared, and the front
# end's sums can be one, whose pixels and weights are compared only while it
# samples them. A shared SRAM
# compares its writes alone, and the mutated copy's read data is free from an
# edge at which the copies' reads differ until they read alike again. The
# solve's witnesses stand on the solve
# alone, since a site reaches it only after the partition's histogram clear.
# Each case is a bad copy next to its survivor that the same run must refute.
SURVIVORS      := $(BUILD)/survivors
SURVIVOR_CAL_BOXES := orc_apb,orc_frontend,orc_compare,orc_planner,orc_movelog
SURVIVOR_CMP_BOXES := orc_cal,orc_apb,orc_frontend,orc_planner,orc_movelog
SURVIVOR_LOG_BOXES := orc_cal,orc_apb,orc_frontend,orc_compare,orc_planner
SURVIVOR_WEIGHT_BOXES := orc_cal,orc_apb,orc_compare,orc_planner,orc_movelog,orc_frontend_sums
SURVIVOR_WEIGHT_LEMMAS := lemma_credit_limit lemma_queue_ready lemma_beat_index lemma_taken_index \
                          lemma_taken_held lemma_beat_held lemma_words_owed lemma_words_ahead \
                          lemma_bank_read lemma_bank_issued lemma_bank_output lemma_bank_data \
                          lemma_queue_head lemma_queue_middle lemma_queue_tail lemma_beat_weights

SURVIVOR_RUNS  := "BOXES=$(SURVIVOR_CAL_BOXES) tests/survivors/run.sh top tests/cases/survivor_scan_clamp.patch \
                       proved reach_scan_clamp_open reach_partition_ready" \
                  "BOXES=$(SURVIVOR_CMP_BOXES) tests/survivors/run.sh top tests/cases/survivor_write_ready.patch proved \
                       lemma_alive_reset lemma_data_unwritten reach_read_written" \
                  "FUNCTION=1 BOXES=$(SURVIVOR_CAL_BOXES) tests/survivors/run.sh top tests/cases/survivor_pending_reset.patch \
                       proved lemma_pending_in_reset lemma_on_open reach_partition_ready reach_edge_in_reset \
                       reach_pending_differs reach_released_after" \
                  "FUNCTION=1 tests/survivors/run.sh cal tests/cases/survivor_solve_running.patch proved \
                       lemma_selects_idle lemma_sums_idle lemma_divide_idle lemma_result_after" \
                  "FRAMES=20 tests/survivors/run.sh solve tests/cases/survivor_solve_running.patch reached \
                       reach_solve_cut reach_solve_differs" \
                  "BOXES=$(SURVIVOR_LOG_BOXES) tests/survivors/run.sh top tests/cases/survivor_log_read.patch proved \
                       reach_log_read_written" \
                  "FUNCTION=1 BOXES=$(SURVIVOR_WEIGHT_BOXES) tests/survivors/run.sh top \
                       tests/cases/survivor_weight_enable.patch proved $(SURVIVOR_WEIGHT_LEMMAS) \
                       reach_weight_bypass reach_weight_bus_read reach_weight_differs"

SURVIVOR_CASE_RUNS := "BOXES=$(SURVIVOR_CAL_BOXES) tests/survivors/run.sh top tests/cases/survivor_ack_clamp.patch refuted" \
                      "BOXES=$(SURVIVOR_CMP_BOXES) tests/survivors/run.sh top tests/cases/survivor_write_failed.patch \
                           refuted lemma_alive_reset lemma_data_unwritten" \
                      "FUNCTION=1 BOXES=$(SURVIVOR_CAL_BOXES) tests/survivors/run.sh top \
                           tests/cases/survivor_pending_preset.patch refuted lemma_pending_in_reset lemma_on_open" \
                      "FUNCTION=1 tests/survivors/run.sh cal tests/cases/survivor_result_preset.patch refuted \
                           lemma_selects_idle lemma_sums_idle lemma_divide_idle lemma_result_after" \
                      "BOXES=$(SURVIVOR_LOG_BOXES) tests/survivors/run.sh top tests/cases/survivor_log_unread.patch refuted" \
                      "FUNCTION=1 BOXES=$(SURVIVOR_WEIGHT_BOXES) tests/survivors/run.sh top \
                           tests/cases/survivor_weight_write.patch refuted $(SURVIVOR_WEIGHT_LEMMAS)" \
                      "FUNCTION=1 BOXES=$(SURVIVOR_WEIGHT_BOXES) tests/survivors/run.sh top \
                           tests/cases/survivor_weight_unread.patch refuted $(SURVIVOR_WEIGHT_LEMMAS)"

# Every run goes ahead after a failure, and the summary lists them all with
# their times
define timed_runs
	@set -f; status=0; summary=""; \
	for run in $(1); do \
	    start=$$(date +%s); \
	    if env OUT=$(2) $$run; then result=PASS; else result=FAIL; status=1; fi; \
	    summary="$$summary$$(printf '%-4s %4d s  %s' $$result $$(($$(date +%s) - start)) "$$(echo $$run | tr -s ' ')")\n"; \
	done; \
	printf "\n$(3)\n$$summary"; \
	exit $$status
endef

.PHONY: survivor-proofs survivor-proofs-cases
survivor-proofs:
	$(call timed_runs,$(SURVIVOR_RUNS),$(SURVIVORS),survivor-proofs: the survivors of the mutation check change no output)
survivor-proofs-cases:
	$(call timed_runs,$(SURVIVOR_CASE_RUNS),$(SURVIVORS),survivor-proofs-cases: every bad copy must be refuted)

# ---- Blind spots of the bench -----------------------------------------------

# Rules that no bench run reaches, proved on the RTL. LOSS_COUNT holds at
# 65,535 and REFIT_CYCLES at 1,048,575, each on its unit from any state. The
# move sequencer's rule after good frames is checked on the top after the
# facts of the 13-word rule, and the partition's count of write-backs, which
# the rule after a refit or an abort rests on, on the partition (interface
# specification, section 3.1). Each case is a bad copy that a search must
# refute at the property named.
BLIND          := $(BUILD)/blind

BLIND_RUNS     := "tests/blind/run.sh loss none proved" \
                  "tests/blind/run.sh refit none proved" \
                  "tests/blind/run.sh settled none proved" \
                  "tests/blind/run.sh good none proved"

BLIND_CASE_RUNS := "tests/blind/run.sh loss tests/cases/blind_loss_wraps.patch refuted loss_held" \
                   "tests/blind/run.sh refit tests/cases/blind_refit_wraps.patch refuted count_held" \
                   "tests/blind/run.sh refit tests/cases/blind_cycles_wraps.patch refuted cycles_latched" \
                   "tests/blind/run.sh settled tests/cases/blind_writeback_preset.patch refuted no_more"

.PHONY: blind-proofs blind-proofs-cases
blind-proofs:
	$(call timed_runs,$(BLIND_RUNS),$(BLIND),blind-proofs: rules that no bench run reaches)
blind-proofs-cases:
	$(call timed_runs,$(BLIND_CASE_RUNS),$(BLIND),blind-proofs-cases: every bad copy must be refuted where named)

# ---- Power-up proof ---------------------------------------------------------

# The top gates the partition's write-back valid with the partition reset.
# The check shows that without the gate, the wire thr_write of
# THRESHOLDS_CHANGED and the core's memory reset, orc_top is its Release 1.1
# text. On the whole top,
# with every asynchronous clear acting at its level, it proves that
# cal_rst_n = 0 holds each clamped partition output at its reset value,
# and that in function mode no register, SRAM write or port other than those
# that run.sh lists takes a value from a clamped output while cal_rst_n is
# low. Each case names the checks that must fail on it, which run.sh runs
# with the text check.
.PHONY: powerup-proof powerup-proof-cases
powerup-proof:
	tests/powerup/run.sh none proved
powerup-proof-cases:
	tests/powerup/run.sh tests/cases/powerup_flag_preset.patch values
	tests/powerup/run.sh tests/cases/powerup_clear_idle.patch values
	tests/powerup/run.sh tests/cases/powerup_count_ungated.patch text
	tests/powerup/run.sh tests/cases/powerup_compare_ungated.patch text,wb_valid
	tests/powerup/run.sh tests/cases/powerup_scan_retimed.patch text,scan_out
	tests/powerup/run.sh tests/cases/powerup_stale_kept.patch bus_ack
	tests/powerup/run.sh tests/cases/powerup_error_data.patch bus_rdata
	tests/powerup/run.sh tests/cases/powerup_writeback_unqualified.patch wb_site,wb_threshold,wb_fail
	tests/powerup/run.sh tests/cases/powerup_config_clearing.patch st_clearing
	tests/powerup/run.sh tests/cases/powerup_enable_saturated.patch st_hist_frames
	tests/powerup/run.sh tests/cases/powerup_memory_reset_widened.patch text

# ---- Bench sweeps -----------------------------------------------------------

# The bench's reset and isolation sweeps run on until they pass the end of a
# transfer, so they span it at any core period. Each case is a bad copy of
# the bench whose run must fail at 8.000 ns, where the APB transfers of the
# resets run end at the tenth pclk edge, with the lines named.
SWEEP_PERIOD   := 8.0
SWEEP_CASES    := "tests/cases/sweep_fixed_span.patch resets \
                      'reset sweep on side 1 did not pass the end of a transfer in 24 offsets' \
                      'reset sweep on side 2 did not span the transfer (0 normal, 20 refused)'" \
                  "tests/cases/sweep_first_outcome.patch resets \
                      'reset sweep on side 1 did not pass the end of a transfer'" \
                  "tests/cases/sweep_iso_fixed_span.patch power \
                      'isolation sweep did not pass the end of the read in 24 offsets'"

.PHONY: sweep-cases
sweep-cases:
	@status=0; \
	for run in $(SWEEP_CASES); do \
	    eval PERIOD=$(SWEEP_PERIOD) tests/sweep/run.sh $$run || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "sweep-cases: every bad copy fails as expected"; fi; \
	exit $$status

# ---- Landing checks ---------------------------------------------------------

# Sign-off's early checks of constraints and taps on each placed level, and
# the proof of each placed netlist against the RTL. CI runs three jobs side
# by side: the flow to placement with its checks, the proofs that guard the
# current RTL, and the sign-off command's bench, mutation and coverage
# checks of each level. The checks' own cases and the proofs about earlier
# releases run in make signoff.
.PHONY: early early-orc_cal early-orc_top equiv-placed ci
early: early-orc_cal early-orc_top
early-orc_cal: $(CAL)/3_place.def
	signoff run signoff/orc_cal.toml -j $(THREADS) --early $<
early-orc_top: $(TOP)/3_place.def $(CAL_VIEWS)
	signoff run signoff/orc_top.toml -j $(THREADS) --early $< -D cal_views=$(CAL)/views

equiv-placed: $(CAL)/3_place.v $(TOP)/3_place.v
	$(MAKE) equiv-netlist-orc_cal NETLIST=$(CAL)/3_place.v
	$(MAKE) equiv-netlist-orc_top NETLIST=$(TOP)/3_place.v

CI_SIGNOFF_JOBS ?= 3
CI_OUT         := $(BUILD)/ci

.PHONY: ci-flow ci-proofs ci-bench-orc_cal ci-bench-orc_top
ci:
	$(MAKE) -j 4 ci-flow ci-proofs ci-bench-orc_cal ci-bench-orc_top

ci-flow: place-cal place-top check-floorplan early equiv-placed check-revision mem-reset-check

ci-proofs: fold-proofs powerup-proof iso-proof repair-proofs bench-compare survivor-proofs

ci-bench-orc_cal ci-bench-orc_top:
	signoff run signoff/$(@:ci-bench-%=%).toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	    --out $(CI_OUT)/$(@:ci-bench-%=%)

# ---- Clock tree, routing and finish -----------------------------------------

PLATFORM       := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_GDS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(foreach sram,512x64 256x64 256x32 512x32, \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(sram)_c2_bm_bist.gds)

# A routed DEF streamed with the layouts of the kit's cells and SRAMs, and
# of any hardened block with its abstract
define merge_gds
	@echo "gds: $@"
	@$(PYTHON) scripts/merge_gds.py --def $< --lyt $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(KIT_LEFS) $(1) --gds $(KIT_GDS) $(2) --out $@ > $(@:.gds=_gds.log) 2>&1 \
	    || { tail -20 $(@:.gds=_gds.log); exit 1; }
endef

# Partition. Its timing views are written from the block after its ECO, one
# corner a session, as the placed ones are.
CAL_ABSTRACT   := $(CAL)/abstract/orc_cal.lef $(foreach corner,$(CORNERS),$(CAL)/abstract/orc_cal_$(corner).lib)

$(CAL)/clock.stamp: flow/orc_cal/clock.tcl $(CAL_SETUP)
	$(stamp)
$(CAL)/route.stamp: flow/orc_cal/route.tcl $(CAL_SETUP)
	$(stamp)
$(CAL)/finish.stamp: flow/orc_cal/finish.tcl $(CAL_SETUP)
	$(stamp)
$(CAL)/abstract.stamp: $(CAL_SETUP)
	$(stamp)
$(CAL)/eco.stamp: flow/orc_cal/eco.tcl $(CAL_SETUP)
	$(stamp)

$(CAL)/4_clock.odb: $(CAL)/clock.stamp $(CAL)/3_place.odb
	$(call stage,orc_cal,clock)
$(CAL)/5_route.odb: $(CAL)/route.stamp $(CAL)/4_clock.odb
	$(call stage,orc_cal,route)
$(CAL)/final.odb: $(CAL)/finish.stamp $(CAL)/5_route.odb
	$(call stage,orc_cal,finish)
# The files written beside a database count as remade with it.
$(CAL)/final.def $(CAL)/final.v $(foreach corner,$(CORNERS),$(CAL)/final_$(corner).spef): $(CAL)/final.odb ;

$(CAL)/final.gds: $(CAL)/final.def scripts/merge_gds.py
	$(call merge_gds)
$(CAL)/final.png: $(CAL)/final.def flow/lib/picture.tcl
	$(call picture)

$(CAL)/abstract/orc_cal_%.lib: $(CAL)/abstract.stamp $(CAL)/eco/final.odb $(CAL)/eco/final_%.spef
	$(call stage,orc_cal,abstract,STAGE=flow/lib/abstract.tcl CORNER=$*,_$*)
$(CAL)/abstract/orc_cal.lef: $(CAL)/abstract/orc_cal_slow.lib

.PHONY: route-cal
route-cal: $(CAL)/final.gds $(CAL)/final.png $(CAL_ABSTRACT)

# The routed ECO of the partition, on its final database
$(CAL)/eco/final.odb: $(CAL)/eco.stamp $(CAL)/final.odb
	$(call stage,orc_cal,eco)
$(CAL)/eco/final.def $(CAL)/eco/final.v $(foreach corner,$(CORNERS),$(CAL)/eco/final_$(corner).spef): $(CAL)/eco/final.odb ;
$(CAL)/eco/final.gds: $(CAL)/eco/final.def scripts/merge_gds.py
	$(call merge_gds)

.PHONY: eco-cal
eco-cal: $(CAL)/eco/final.gds

# Top level, from the placement onward on the routed partition's views
TOP_ROUTED     := flow/orc_top/setup.tcl $(FLOW_LIB) constraints/orc_top.sdc $(GRADE_FILE) \
                  $(wildcard constraints/orc_top_*.sdc) $(CAL_ABSTRACT)
ROUTED_VIEWS   := CAL_VIEWS=$(CAL)/abstract

$(TOP)/clock.stamp: flow/orc_top/clock.tcl $(TOP_ROUTED)
	$(stamp)
$(TOP)/route.stamp: flow/orc_top/route.tcl $(TOP_ROUTED)
	$(stamp)
$(TOP)/finish.stamp: flow/orc_top/finish.tcl $(TOP_ROUTED)
	$(stamp)
$(TOP)/eco.stamp: flow/orc_top/eco.tcl $(TOP_ROUTED)
	$(stamp)

$(TOP)/4_clock.odb: $(TOP)/clock.stamp $(TOP)/3_place.odb
	$(call stage,orc_top,clock,$(ROUTED_VIEWS))
$(TOP)/5_route.odb: $(TOP)/route.stamp $(TOP)/4_clock.odb
	$(call stage,orc_top,route,$(ROUTED_VIEWS))
$(TOP)/final.odb: $(TOP)/finish.stamp $(TOP)/5_route.odb
	$(call stage,orc_top,finish,$(ROUTED_VIEWS))
$(TOP)/final.def $(TOP)/final.v $(foreach corner,$(CORNERS),$(TOP)/final_$(corner).spef): $(TOP)/final.odb ;

$(TOP)/final.gds: $(TOP)/final.def scripts/merge_gds.py $(CAL)/abstract/orc_cal.lef $(CAL)/eco/final.gds
	$(call merge_gds,$(CAL)/abstract/orc_cal.lef,$(CAL)/eco/final.gds)
$(TOP)/final.png: $(TOP)/final.def flow/lib/picture.tcl $(CAL)/abstract/orc_cal.lef
	$(call picture,$(CAL)/abstract/orc_cal.lef)

.PHONY: route-top
route-top: $(TOP)/final.gds $(TOP)/final.png

$(TOP)/eco/final.odb: $(TOP)/eco.stamp $(TOP)/final.odb
	$(call stage,orc_top,eco,$(ROUTED_VIEWS))
$(TOP)/eco/final.def $(TOP)/eco/final.v $(foreach corner,$(CORNERS),$(TOP)/eco/final_$(corner).spef): $(TOP)/eco/final.odb ;
$(TOP)/eco/final.gds: $(TOP)/eco/final.def scripts/merge_gds.py $(CAL)/abstract/orc_cal.lef $(CAL)/eco/final.gds
	$(call merge_gds,$(CAL)/abstract/orc_cal.lef,$(CAL)/eco/final.gds)

.PHONY: eco-top
eco-top: $(TOP)/eco/final.gds

# The README's picture: the routed top beside the routed partition, made from
# the two levels' layout pictures by ImageMagick
.PHONY: doc-picture
doc-picture: doc/images/orc_routed.png
doc/images/orc_routed.png: $(TOP)/final.png $(CAL)/final.png
	convert $(TOP)/final.png -resize x695 \( $(CAL)/final.png -resize 480x \) \
	    -background white -gravity north +append -colors 64 -strip $@

# ---- Path classes and layout-only trials ------------------------------------

# The worst path of each class that a class file lists, from one database of
# a level, one mode and corner a session. A session times the database on its
# extracted SPEF where a pattern is given (%s for the corner), else on its
# global routes. Arguments: level, database, SPEF pattern, folder, class file.
# The grade is the build's, so give these targets its SPEED_GRADE.
define path_classes
	@test -f $(2) || { echo "path classes: no database $(2)"; exit 1; }
	@rm -rf $(4) && mkdir -p $(4)
	@for session in $$(awk -F'"' '/^ *\{"/ { split($$3, field, " "); print field[1] "/" field[2] }' $(5) | sort -u); do \
	    mode=$${session%/*}; corner=$${session#*/}; \
	    echo "path classes: $(1) $$mode $$corner, $(2)"; \
	    STAGE=flow/lib/path_classes.tcl LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CAL_VIEWS=$(CAL)/abstract \
	        SPEED_GRADE=$(SPEED_GRADE) DB=$(2) SPEF=$(3) CLASSES=$(5) CORNER=$$corner SIGNOFF_MODE=$$mode \
	        REPORT=$(4)/$${mode}_$$corner.tsv $(PNR) flow/lib/stage.tcl \
	        < /dev/null > $(4)/$${mode}_$$corner.log 2>&1 \
	        || { tail -30 $(4)/$${mode}_$$corner.log; exit 1; }; \
	done
	@$(PYTHON) scripts/path_classes.py --title "$(1) at $(SPEED_GRADE) MHz: $(2), $(if $(3),extracted ($(3)),global routes)" \
	    --expect $$(grep -c '^ *{"' $(5)) $(4)/*.tsv > $(4)/classes.txt
	@cat $(4)/classes.txt
endef

CLASS_LEVEL    ?= orc_top
CLASS_DB       ?= $(TOP)/5_1_global.odb
CLASS_SPEF     ?=
CLASS_OUT      ?= $(BUILD)/path_classes/$(CLASS_LEVEL)

.PHONY: path-classes
path-classes:
	$(call path_classes,$(CLASS_LEVEL),$(CLASS_DB),$(CLASS_SPEF),$(CLASS_OUT),flow/$(CLASS_LEVEL)/path_classes.tcl)

# The trials of the top start from the global routes that its route stage
# writes before the setup gate, so that they run where the gate stops the
# flow. Each writes to a folder of its own under the trial folder.
TRIAL          := $(BUILD)/trial
TOP_GLOBAL     := $(TOP)/5_1_global.odb

# The classes of both levels as built: the partition after its ECO on its
# extracted wires, the top on its global routes
.PHONY: trial-classes
trial-classes:
	$(call path_classes,orc_cal,$(CAL)/eco/final.odb,$(CAL)/eco/final_%s.spef,$(TRIAL)/classes/orc_cal,flow/orc_cal/path_classes.tcl)
	$(call path_classes,orc_top,$(TOP_GLOBAL),,$(TRIAL)/classes/global,flow/orc_top/path_classes.tcl)

$(TOP_GLOBAL):
	@echo "trial: no global routes of the top; make $(TOP)/5_route.odb first"; exit 1

# One session of a trial: script, folder, settings
define trial_session
	@test $(TOP_GLOBAL) -nt $(TOP)/4_clock.odb \
	    || { echo "trial: the global routes are older than the clock stage; make $(TOP)/5_route.odb first"; exit 1; }
	@mkdir -p $(2)/logs
	@echo "layout trial: $(notdir $(1)) in $(2)"
	@STAGE=$(1) BUILD_DIR=$(TOP) TRIAL_DIR=$(2) CAL_VIEWS=$(CAL)/abstract SPEED_GRADE=$(SPEED_GRADE) $(3) \
	    $(PNR) flow/lib/stage.tcl < /dev/null > $(2)/logs/$(basename $(notdir $(1))).log 2>&1 \
	    || { tail -30 $(2)/logs/$(basename $(notdir $(1))).log; exit 1; }
endef

# Routed trial: detailed route, extraction and the repair round of the route
# stage on the top's global routes, then the classes on the extracted wires
TRIAL_ROUTED   := $(TRIAL)/routed

$(TRIAL_ROUTED)/5_route.odb: flow/orc_top/route_trial.tcl flow/orc_top/route.tcl $(TOP_ROUTED) $(TOP_GLOBAL)
	$(call trial_session,flow/orc_top/route_trial.tcl,$(@D))

.PHONY: route-trial-top
route-trial-top: $(TRIAL_ROUTED)/5_route.odb
	$(call path_classes,orc_top,$<,$(TRIAL_ROUTED)/parasitics/final/%s.spef,$(TRIAL_ROUTED)/classes,flow/orc_top/path_classes.tcl)

# SRAM clock lead: each SRAM clock pin moved onto a buffer of its own, fed
# from a net higher up its tree, on the global routes. The SRAM figures are
# made on the global routes with and without the lead.
TRIAL_LEAD     := $(TRIAL)/lead

$(TRIAL_LEAD)/5_1_global.odb: flow/orc_top/sram_lead.tcl $(TOP_ROUTED) $(TOP_GLOBAL)
	$(call trial_session,flow/orc_top/sram_lead.tcl,$(@D))

.PHONY: lead-trial-top
lead-trial-top: $(TRIAL_LEAD)/5_1_global.odb
	$(call path_classes,orc_top,$(TOP_GLOBAL),,$(TRIAL_LEAD)/without,flow/orc_top/lead_classes.tcl)
	$(call path_classes,orc_top,$<,,$(TRIAL_LEAD)/with,flow/orc_top/lead_classes.tcl)

# ---- Sign-off and project checks -------------------------------------------

# The sign-off command writes each level's run to its own default folder.
SIGNOFF_OUT    := build/signoff
SIGNOFF_FLAGS  ?=
signoff_run     = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS)

# Flat timing of both routed levels, with the clock trees of both
.PHONY: flat-timing ir-scaled ir-iso correlation
flat-timing: $(TOP)/eco/final.def $(CAL)/eco/final.def $(CAL_ABSTRACT)
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP)/eco/final.v --cal-netlist $(CAL)/eco/final.v \
	    --top-def $(TOP)/eco/final.def --cal-def $(CAL)/eco/final.def --cal-lef $(CAL)/abstract/orc_cal.lef \
	    --cal-views $(CAL)/abstract --out $(BUILD)/flat_timing --threads $(THREADS)

# Static IR drop at 1.25 times the sustained workload's power. The power of
# each instance comes from the whole sign-off run of its level, and that of
# the partition-off state from a power run of its own.
IR_POWER_TOP   := $(SIGNOFF_OUT)/orc_top/power/instances.tsv
IR_POWER_CAL   := $(SIGNOFF_OUT)/orc_cal/power/instances.tsv
IR_VIEWS       := --cal-lef $(CAL)/abstract/orc_cal.lef --cal-lib $(CAL)/abstract/orc_cal_typ.lib

ir-scaled: $(TOP)/eco/final.def $(CAL)/eco/final.def $(CAL_ABSTRACT)
	$(PYTHON) scripts/ir_scaled.py --state on --top-def $(TOP)/eco/final.def --cal-def $(CAL)/eco/final.def \
	    $(IR_VIEWS) --top-power $(IR_POWER_TOP) --cal-power $(IR_POWER_CAL) --config signoff/orc_top.toml \
	    --out $(BUILD)/ir_scaled --threads $(THREADS)
ir-iso: $(TOP)/eco/final.def $(CAL_ABSTRACT)
	@status=0; \
	signoff run signoff/orc_top_iso.toml --only power,ir -j $(SIGNOFF_JOBS) -D build=$(BUILD) \
	    --out $(BUILD)/ir_iso/signoff || status=1; \
	$(PYTHON) scripts/ir_scaled.py --state off --top-def $(TOP)/eco/final.def $(IR_VIEWS) \
	    --top-power $(BUILD)/ir_iso/signoff/power/instances.tsv --config signoff/orc_top_iso.toml \
	    --out $(BUILD)/ir_iso --threads $(THREADS) || status=1; \
	exit $$status

# The flow's slack on sign-off's worst setup and hold ends of each level's
# main mode, after a sign-off run of the level
correlation: $(TOP)/eco/final.odb $(CAL)/eco/final.odb
	$(PYTHON) scripts/correlate.py --pnr $(PNR) --level orc_cal --mode func --build $(CAL) \
	    --signoff $(SIGNOFF_OUT)/orc_cal --out $(BUILD)/correlation/orc_cal --stage-view
	CAL_VIEWS=$(CAL)/abstract $(PYTHON) scripts/correlate.py --pnr $(PNR) --level orc_top --mode func_cal \
	    --build $(TOP) --signoff $(SIGNOFF_OUT)/orc_top --out $(BUILD)/correlation/orc_top --stage-view

# Power of both levels by unit, group, register bank and repair, from the
# sign-off power runs over the sustained frames
.PHONY: power-report
# Both levels together are held to the 33.0 mW of the specification's
# section 10.5, and the case must fail at a bound below their sum.
.PHONY: power-report-case
power-report: $(TOP)/eco/final.def $(CAL)/eco/final.def
	$(PYTHON) scripts/power_report.py --out $(BUILD)/power --max-total-mw 33.0 \
	    --level orc_top $(SIGNOFF_OUT)/orc_top $(TOP)/eco $(TOP)/logs \
	    --level orc_cal $(SIGNOFF_OUT)/orc_cal $(CAL)/eco $(CAL)/logs

power-report-case: $(TOP)/eco/final.def $(CAL)/eco/final.def
	@mkdir -p $(BUILD)/power_case
	@status=0; $(PYTHON) scripts/power_report.py --out $(BUILD)/power_case --max-total-mw 30.0 \
	    --level orc_top $(SIGNOFF_OUT)/orc_top $(TOP)/eco $(TOP)/logs \
	    --level orc_cal $(SIGNOFF_OUT)/orc_cal $(CAL)/eco $(CAL)/logs > $(BUILD)/power_case/power.log 2>&1 \
	    || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'power_report: FAIL .* bound 30.000 mW' $(BUILD)/power_case/power.log; then \
	    echo "power-report-case: a bound below the sum fails, as expected"; \
	else \
	    tail -5 $(BUILD)/power_case/power.log; echo "power-report-case: expected a failure at 30 mW (exit $$status)"; exit 1; \
	fi

# ---- Hand-off ---------------------------------------------------------------

# Views of the routed top, one corner a session, each on the eco stage's SPEF
# of its corner
$(TOP)/handoff.stamp: flow/orc_top/handoff.tcl $(TOP_ROUTED)
	$(stamp)
$(TOP)/handoff/orc_top_%.lib: $(TOP)/handoff.stamp $(TOP)/eco/final.odb $(TOP)/eco/final_%.spef
	$(call stage,orc_top,handoff,$(ROUTED_VIEWS) CORNER=$* VIEWS_DIR=$(TOP)/handoff SPEF=$(TOP)/eco/final_$*.spef,_$*)
$(TOP)/handoff/orc_top.lef: $(TOP)/handoff/orc_top_slow.lib

HANDOFF_VIEWS  := $(TOP)/handoff/orc_top.lef $(foreach corner,$(CORNERS),$(TOP)/handoff/orc_top_$(corner).lib)

# Timing reports of each routed level, one mode and corner a session. The
# stem is MODE/CORNER.
TIMING         := $(BUILD)/handoff_timing
TIMING_CORNERS := slow fast
MODES_orc_top  := func_cal func_iso shift capture
MODES_orc_cal  := func shift capture
timing_reports  = $(foreach mode,$(MODES_$(1)),$(foreach corner,$(TIMING_CORNERS),$(TIMING)/$(1)/$(mode)/$(corner)/summary.rpt))

$(TIMING)/orc_top/%/summary.rpt: flow/lib/handoff_timing.tcl $(TOP_ROUTED) $(TOP)/eco/final.odb \
                                 $(TOP)/eco/final_slow.spef $(TOP)/eco/final_fast.spef
	$(call stage,orc_top,handoff_timing,$(ROUTED_VIEWS) STAGE=flow/lib/handoff_timing.tcl LEVEL=orc_top SIGNOFF_MODE=$(*D) CORNER=$(*F) SPEF=$(TOP)/eco/final_$(*F).spef REPORT_DIR=$(@D),_$(*D)_$(*F))
$(TIMING)/orc_cal/%/summary.rpt: flow/lib/handoff_timing.tcl $(CAL_SETUP) $(CAL)/eco/final.odb \
                                 $(CAL)/eco/final_slow.spef $(CAL)/eco/final_fast.spef
	$(call stage,orc_cal,handoff_timing,STAGE=flow/lib/handoff_timing.tcl LEVEL=orc_cal SIGNOFF_MODE=$(*D) CORNER=$(*F) SPEF=$(CAL)/eco/final_$(*F).spef REPORT_DIR=$(@D),_$(*D)_$(*F))

# The isolation simulation of the final netlist keeps a folder of its own,
# since make ci writes build/iso from the placed one.
ISO_FINAL      := $(BUILD)/iso_final
$(ISO_FINAL)/orc_iso_tb.log: $(TOP)/eco/final.odb $(wildcard tests/iso/*)
	OUT=$(ISO_FINAL) tests/iso/run.sh $(TOP)/eco/final.v

$(TOP)/reports/scan_chains.rpt: $(TOP)/3_place.odb ;
$(CAL)/reports/scan_chains.rpt: $(CAL)/3_place.odb ;

# The folder of GDS, views, netlists, SPEF, SDC, UPF and reports, with its
# manifest. Flat timing and both IR states are taken as they were last run.
HANDOFF        := $(BUILD)/handoff

.PHONY: handoff readback
handoff: $(HANDOFF_VIEWS) $(call timing_reports,orc_top) $(call timing_reports,orc_cal) \
         $(ISO_FINAL)/orc_iso_tb.log $(TOP)/reports/scan_chains.rpt $(CAL)/reports/scan_chains.rpt \
         $(TOP)/eco/final.gds $(CAL)/eco/final.gds scripts/handoff.py
	$(PYTHON) scripts/handoff.py --top-eco $(TOP)/eco --cal-eco $(CAL)/eco \
	    --top-spef '$(TOP)/eco/final_{corner}.spef' --cal-spef '$(CAL)/eco/final_{corner}.spef' \
	    --views $(TOP)/handoff --timing $(TIMING) --flat-timing $(BUILD)/flat_timing \
	    --ir $(BUILD)/ir_scaled --ir-off $(BUILD)/ir_iso --iso $(ISO_FINAL) \
	    --top-chains $(TOP)/reports/scan_chains.rpt --cal-chains $(CAL)/reports/scan_chains.rpt \
	    --out $(HANDOFF)

# Read-back of the top's views: its LEF placed in an empty die, and its
# Liberty timed in a wrapper against the routed top, one corner a session
readback: $(HANDOFF_VIEWS)
	PNR="$(PNR_RUN)" BLOCK=$(TOP) CAL_VIEWS=$(CAL)/abstract \
	    tests/readback/run.sh $(TOP)/handoff/orc_top.lef $(TOP)/handoff $(BUILD)/readback

# ---- Release ----------------------------------------------------------------

# Every level from a clean checkout to GDS, ECOs included, then the sign-off
# command at each level, the project's own checks on the final netlists and
# the hand-off folder. A failure of one check does not stop the others; make
# fails at the end. make release runs the sign-off command with its release
# bars.
FINAL_TOP      := $(TOP)/eco/final.v
FINAL_CAL      := $(CAL)/eco/final.v

.PHONY: signoff release
signoff: eco-cal route-cal eco-top route-top $(HANDOFF_VIEWS)
	@status=0; \
	$(MAKE) signoff-cases > $(BUILD)/signoff_cases.log 2>&1 & cases=$$!; \
	$(call signoff_run,orc_cal) || status=1; \
	$(call signoff_run,orc_top) || status=1; \
	$(MAKE) -k check-floorplan check-spares-final || status=1; \
	$(MAKE) check-clamps NETLIST=$(FINAL_TOP) || status=1; \
	$(MAKE) check-revision NETLIST=$(FINAL_TOP) || status=1; \
	$(MAKE) mem-reset-check NETLIST=$(FINAL_TOP) || status=1; \
	$(MAKE) iso-sim NETLIST=$(FINAL_TOP) || status=1; \
	TOP_CHAIN_REPORT=$(TOP)/reports/scan_chains.rpt CAL_CHAIN_REPORT=$(CAL)/reports/scan_chains.rpt \
	    $(MAKE) scan-sim NETLIST=$(FINAL_TOP) CAL_NETLIST=$(FINAL_CAL) || status=1; \
	$(MAKE) reset-sim NETLIST=$(FINAL_TOP) CAL_NETLIST=$(FINAL_CAL) || status=1; \
	$(MAKE) iddq-sim NETLIST=$(FINAL_TOP) CAL_NETLIST=$(FINAL_CAL) || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) ir-scaled || status=1; \
	$(MAKE) ir-iso || status=1; \
	$(MAKE) correlation || status=1; \
	$(MAKE) power-report || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) readback || status=1; \
	$(MAKE) power-report-case || status=1; \
	wait $$cases || status=1; \
	cat $(BUILD)/signoff_cases.log; \
	exit $$status

# The project checks' cases, each of which must fail on its bad input, the
# proofs about earlier releases and the fold's comparison with Release 1.3.
# They run beside the sign-off runs, on two threads each.
SIGNOFF_CASES  := spare-cases check-clamps-cases iso-sim-cases iddq-sim-cases scan-sim-cases \
                  check-revision-cases mem-reset-check-cases fold-proofs-cases powerup-proof-cases \
                  iso-proof-cases repair-proofs-cases mutant-13-proof mutant-13-proof-cases equiv-release \
                  equiv-release-cases \
                  fold-compare fold-compare-cases bench-compare bench-compare-cases \
                  metal-base-check-cases metal-route-cases metal-compare-cases metal-masks-cases \
                  sweep-cases survivor-proofs-cases blind-proofs-cases

.PHONY: signoff-cases
signoff-cases:
	$(MAKE) -k -j 3 THREADS=2 $(SIGNOFF_CASES)

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# ---- Release 1.3 copy, from the repository's history ------------------------

# The folded sources are judged against Release 1.3 as it was released: the
# sources of its commit with its patch applied, and that copy's cases made by
# its own patched generator. The copy is made again only when the release
# commit or this rule changes.
R13_COMMIT     := 4de6f56
R13            := $(BUILD)/r13
R13_SRC        := $(R13)/src

$(R13)/copy.stamp: Makefile
	@mkdir -p $(@D)
	@echo "$(R13_COMMIT) $$(sed -n '/^# ---- Release 1.3 copy/,/^# ---- /p' Makefile | sha256sum)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R13_SRC)/done: $(R13)/copy.stamp
	@echo "r13-copy: Release 1.3 ($(R13_COMMIT)) patched into $(R13_SRC)"
	@rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	@git rev-parse --verify --quiet $(R13_COMMIT)^{commit} > /dev/null \
	    || { echo "r13-copy: commit $(R13_COMMIT) is not in this clone's history"; exit 1; }
	@git archive $(R13_COMMIT) rtl model tb tests/cases constraints designs eco | tar -x -C $(R13_SRC)
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(R13_SRC) \
	    < $(R13_SRC)/eco/r13.patch > $(R13)/patch.log 2>&1 \
	    || { cat $(R13)/patch.log; echo "r13-copy: the release's patch does not apply to its sources"; exit 1; }
	@cd $(R13_SRC) && $(PYTHON) tests/cases/gen_cases.py > $(abspath $(R13))/gen_cases.log 2>&1 \
	    || { tail -20 $(R13)/gen_cases.log; echo "r13-copy: the copy's cases could not be generated"; exit 1; }
	@touch $@

.PHONY: r13-copy
r13-copy: $(R13_SRC)/done

# ---- Fold comparison --------------------------------------------------------

# The folded bench, model and cases against Release 1.3 as released, taken
# from its commit and its patch. They may differ in the ID alone: the bench's
# ID_VALUE line, the model's ID and the self-test's two checks of it, and the
# nine ID words of the cases. The bench's own later changes are listed as a
# patch, which must account for every other line. The changes listed since
# the folded bench are taken back first, each exactly where the list puts it.
# Each bad copy must fail with the lines named.
FOLD           := $(BUILD)/fold
FOLD_BENCH     := tests/cases/fold_compare_expected_bench.patch
STEP_CHANGES   := tests/cases/bench_compare_expected.patch
FOLD_COMPARE   := $(PYTHON) tests/fold/compare.py --release $(R13_COMMIT) --copy-cases $(R13_SRC)/tests/cases \
                  --bench-changes $(FOLD_BENCH) --step-changes $(STEP_CHANGES)

FOLD_CASES     := "tests/cases/fold_compare_bench_loosened.patch 'FAIL bench: tb/orc_tb.sv line 1214:'" \
                  "tests/cases/fold_compare_sweep_loosened.patch 'FAIL bench: tb/orc_tb.sv line 1421:'" \
                  "tests/cases/fold_compare_bench_id.patch 'FAIL bench: tb/orc_tb.sv line 89:'" \
                  "tests/cases/fold_compare_case_word.patch 'FAIL cases: power_script.hex line 26:'" \
                  "tests/cases/fold_compare_id_word.patch 'FAIL cases: apb_script.hex: 5 ID lines differ, 6 expected'" \
                  "tests/cases/fold_compare_case_renamed.patch 'FAIL cases: counters_stream.hex is missing' \
                      'FAIL cases: counters_streams.hex is extra'" \
                  "tests/cases/fold_compare_model_flag.patch 'FAIL model: model/orc_model.py line 78:'" \
                  "tests/cases/bench_compare_fold_step.patch \
                      'FAIL step: tb/orc_tb.sv @@ -1605,7 +1680,7 @@ does not match the text at line 1680'"

.PHONY: fold-compare fold-compare-cases
fold-compare: r13-copy
	$(FOLD_COMPARE)

fold-compare-cases: r13-copy
	@status=0; \
	for run in $(FOLD_CASES); do \
	    eval PYTHON=$(PYTHON) tests/fold/cases.sh $(FOLD)/cases $(R13_COMMIT) $(R13_SRC)/tests/cases $(FOLD_BENCH) \
	        $(STEP_CHANGES) $$run || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "fold-compare-cases: every bad copy fails as expected"; fi; \
	exit $$status

# ---- Bench comparison with the folded bench ---------------------------------

# The bench, model and cases against those of the folded bench, read from
# commit 303635d in the repository's history. Every hunk by which they differ
# must stand in the list with its reason, and every listed hunk must be made.
# A rule of the list may allow new bad copies for checks in tests/cases/, but
# never a case, the generator, the model or the bench. The committed cases
# must also be exactly what the generator writes. Each bad copy must fail with
# the lines named and no other, and so must a clone without the commit.
FOLDED_COMMIT  := 303635d
BENCH_COMPARE_OUT := $(BUILD)/bench_compare
BENCH_COMPARE  := $(PYTHON) tests/fold/bench_compare.py --reference $(FOLDED_COMMIT) --list $(STEP_CHANGES)

BENCH_CASE     := . $(FOLDED_COMMIT) tests/cases/bench_compare
BENCH_CASES    := "$(BENCH_CASE)_bench_loosened.patch \
                      'FAIL changes: tb/orc_tb.sv @@ -1093,7 +1113,7 @@ is not listed'" \
                  "$(BENCH_CASE)_sweep_weakened.patch \
                      'FAIL changes: tb/orc_tb.sv @@ -1289,11 +1328,18 @@ is not listed' \
                      'FAIL changes: tb/orc_tb.sv @@ -1289,11 +1328,18 @@ is listed'" \
                  "$(BENCH_CASE)_case_word.patch \
                      'FAIL changes: tests/cases/power_script.hex @@ -23,7 +23,7 @@ is not listed' \
                      'FAIL cases: power_script.hex differs from the generator'" \
                  "$(BENCH_CASE)_model_threshold.patch \
                      'FAIL changes: model/orc_model.py @@ -131,7 +131,7 @@ is not listed' \
                      'FAIL cases: the generator failed (1): latency: frame 0 row 0 occupancy'" \
                  "$(BENCH_CASE)_generator.patch \
                      'FAIL changes: tests/cases/gen_cases.py @@ -1803,7 +1897,7 @@ is not listed' \
                      'FAIL cases: the generator failed (1): apb: no base puts site'" \
                  "$(BENCH_CASE)_listed_missing.patch \
                      'FAIL changes: tb/orc_tb.sv @@ -1605,7 +1680,7 @@ is listed'" \
                  "$(BENCH_CASE)_reason.patch \
                      'FAIL list: tb/orc_tb.sv @@ -1605,7 +1680,7 @@ (list line'" \
                  "$(BENCH_CASE)_rule_unused.patch \
                      'allows no new file'" \
                  "$(BENCH_CASE)_hex_rule.patch \
                      'may allow only .patch, .sed, .tcl, .py files' \
                      'FAIL changes: tests/cases/sweep_frames.hex @@ -0,0 +1,3 @@ is not listed' \
                      'FAIL cases: sweep_frames.hex carries the generator'" \
                  "shallow $(FOLDED_COMMIT) none 'FAIL history: commit $(FOLDED_COMMIT) is not in the history'" \
                  ". 0000000 none 'FAIL history: commit 0000000 is not in the history'"

.PHONY: bench-compare bench-compare-cases bench-compare-draft
bench-compare:
	$(BENCH_COMPARE)

# The changes made, as a list that keeps the reasons already given
bench-compare-draft:
	@mkdir -p $(BENCH_COMPARE_OUT)
	-$(BENCH_COMPARE) --draft $(BENCH_COMPARE_OUT)/draft.patch

bench-compare-cases:
	@set -f; status=0; \
	for run in $(BENCH_CASES); do \
	    eval PYTHON=$(PYTHON) tests/fold/bench_cases.sh $(BENCH_COMPARE_OUT)/cases $$run || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-compare-cases: every bad copy fails as expected"; fi; \
	exit $$status

# ---- Registered power controls: proof against the earlier RTL --------------

# In function mode the clamps take pmu_cal_iso and pmu_cal_rst_n through
# registers since the commit after $(ISO_BASE), and since the commit after
# $(REPAIR_BASE) they stay closed after a close until the partition reset
# has been low. The proof holds every other file of rtl/ to its text of
# $(ISO_BASE), but for the files of the repairs up to $(REPAIRED), which it
# holds to their text there. It relates orc_cal_iso to its earlier text, and
# to itself with the reset still owed held at 0, by relations proved in
# every cycle (tests/isoproof/run.sh lists them). Each case must fail at the
# checks named: a copy that also moves the partition reset, one that
# registers pmu_cal_iso in test mode too, one that registers pmu_cal_ack in
# orc_top, and three that take the reset owed off the clamp enable or the
# synchronizer's input, or set it after any close.
ISO_BASE       := 303635d
REPAIR_BASE    := 9afdd2a
REPAIRED       := fc77c0c
ISO_PROOF      := $(BUILD)/isoproof
ISO_PROOF_RUN  := OUT=$(ISO_PROOF) BASE=$(ISO_BASE) REPAIR_BASE=$(REPAIR_BASE) REPAIRED=$(REPAIRED) tests/isoproof/run.sh

ISO_PROOF_CASES := "tests/cases/iso_proof_request_early.patch reset_function" \
                   "tests/cases/iso_proof_test_registered.patch test_equal,test_clamps,registered_pass" \
                   "tests/cases/iso_proof_ack_registered.patch text" \
                   "tests/cases/iso_proof_owed_pass_open.patch reopen_after_reset,owed_closed" \
                   "tests/cases/iso_proof_owed_sync_open.patch reset_follows_pass,owed_closed" \
                   "tests/cases/iso_proof_owed_any_close.patch owed_after_open"

.PHONY: iso-proof iso-proof-cases
iso-proof:
	$(ISO_PROOF_RUN) none proved

iso-proof-cases:
	@status=0; \
	for run in $(ISO_PROOF_CASES); do \
	    $(ISO_PROOF_RUN) $$run || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "iso-proof-cases: every bad copy fails where named"; fi; \
	exit $$status

# ---- Repairs: proofs against the RTL before them ----------------------------

# The commits after $(REPAIR_BASE) repair faults of function. Each repaired
# module is held to its text of that commit by properties proved in every
# step, with the clocks and resets free: the register file reads HIST_CLEARING,
# HIST_FULL and HIST_FRAMES as 0 while the partition is not ready and is
# unchanged otherwise; the fit fetch is unchanged until a histogram clear
# meets a site between the grants of its two words, and always reads both
# words on one side of a clear; the core's memory reset is the core reset but
# for its assertion, which waits for a rising clk edge. make iso-proof covers
# the partition boundary, and make fold-proofs reads the memory reset as the
# core reset. Each case is a bad copy that a search must refute at the
# property named.
REPAIRS        := $(BUILD)/repairs
REPAIR_PROOF   := REPAIR_BASE=$(REPAIR_BASE) tests/repairs/run.sh

REPAIR_RUNS    := "$(REPAIR_PROOF) registers none proved" \
                  "$(REPAIR_PROOF) fetch none proved" \
                  "$(REPAIR_PROOF) reset none proved"

REPAIR_CASE_RUNS := "$(REPAIR_PROOF) registers tests/cases/repair_full_ungated.patch refuted read_not_ready" \
                    "$(REPAIR_PROOF) registers tests/cases/repair_frames_zero.patch refuted read_ready" \
                    "$(REPAIR_PROOF) fetch tests/cases/repair_fetch_kept.patch refuted words_one_side" \
                    "$(REPAIR_PROOF) fetch tests/cases/repair_fetch_idle_held.patch refuted same_until_sent_back" \
                    "$(REPAIR_PROOF) reset tests/cases/repair_reset_held_cleared.patch refuted memory_at_edge" \
                    "$(REPAIR_PROOF) reset tests/cases/repair_reset_held_only.patch refuted memory_with_core" \
                    "$(REPAIR_PROOF) reset tests/cases/repair_reset_enable_core.patch refuted enable_is_memory"

.PHONY: repair-proofs repair-proofs-cases
repair-proofs:
	$(call timed_runs,$(REPAIR_RUNS),$(REPAIRS),repair-proofs: the repaired modules against their text before the repairs)
repair-proofs-cases:
	$(call timed_runs,$(REPAIR_CASE_RUNS),$(REPAIRS),repair-proofs-cases: every bad copy must be refuted where named)

# ---- Folded RTL: proofs of the change of function ---------------------------

# Formal runs on the RTL with Release 1.3's change folded in. The flag is
# proved on the writer alone against a count of table writes, and the
# sequencer's rule on the whole top (every threshold read of a frame's rows
# comes with at most 13 status words of earlier frames not yet taken, and
# before the frame's own). The whole top, partition included, is proved
# equal to the Release 1.3 copy on every output in every cycle, from any
# start state the two share, outside REVISION of an ID answer. Each case is
# a bad copy of the folded RTL that a run must refute at the property or
# output named.
FOLD_PROOFS    := $(BUILD)/fold/proofs
FOLD_COPY_RTL  := $(R13_SRC)/rtl

# The fold's equivalence relates Release 1.3 to the current RTL with four
# changes of function taken back, none of which keeps a cycle-exact equality
# with 1.3. orc_cal_iso is read at its text of $(ISO_BASE), the last commit
# before the power controls were registered. The register file, the
# partition top and the fit fetch are read at their text of $(REPAIR_BASE),
# before the repairs of the partition's fields read while it is not ready
# and of a histogram clear met by a fetch. The core's memory reset is read as
# the core reset, which leaves in every file the registers that were moved
# onto it. make iso-proof and make repair-proofs relate those texts and the
# memory reset to the current RTL.
FOLD_REPAIRED  := $(REPAIR_BASE):rtl/orc_apb_regs.sv,$(REPAIR_BASE):rtl/orc_cal.sv,$(REPAIR_BASE):rtl/orc_fit_fetch.sv
FOLD_EARLIER   := EARLIER=$(ISO_BASE):rtl/orc_cal_iso.sv,$(FOLD_REPAIRED) PLAIN_MEMORY_RESET=1

FOLD_PROOF_RUNS := "tests/fold/run.sh flag rtl none proved" \
                   "tests/fold/run.sh rule rtl none proved" \
                   "$(FOLD_EARLIER) tests/fold/equiv.sh $(FOLD_COPY_RTL) none equal"

FOLD_CASE_RUNS := "tests/fold/run.sh flag rtl tests/cases/fold_flag_take_twice.patch refuted take_once" \
                  "tests/fold/run.sh flag rtl tests/cases/fold_flag_take_lost.patch refuted take_counted" \
                  "tests/fold/run.sh flag rtl tests/cases/fold_flag_clear_waiting.patch refuted held_next" \
                  "tests/fold/run.sh flag rtl tests/cases/fold_flag_held_live.patch refuted held_kept" \
                  "tests/fold/run.sh flag rtl tests/cases/fold_flag_reset_set.patch refuted reset_clear" \
                  "tests/fold/run.sh rule rtl tests/cases/fold_rule_hold4.patch refuted read_words_open" \
                  "WORDS_OPEN=12 tests/fold/run.sh rule rtl none refuted read_words_open" \
                  "$(FOLD_EARLIER) tests/fold/equiv.sh $(FOLD_COPY_RTL) tests/cases/fold_equiv_id_bit8.patch differs prdata[8]" \
                  "$(FOLD_EARLIER) tests/fold/equiv.sh $(FOLD_COPY_RTL) tests/cases/fold_equiv_bit19.patch differs m_move_tdata[19]" \
                  "$(FOLD_EARLIER) tests/fold/equiv.sh $(FOLD_COPY_RTL) tests/cases/fold_equiv_compare_reads.patch differs m_move_tdata[18]"

# Every run goes ahead after a failure, and the summary lists them all
define fold_runs
	@set -f; status=0; summary=""; \
	for run in $(1); do \
	    start=$$(date +%s); \
	    if env OUT=$(FOLD_PROOFS) $$run; then result=PASS; else result=FAIL; status=1; fi; \
	    summary="$$summary$$(printf '%-4s %4d s  %s' $$result $$(($$(date +%s) - start)) "$$run")\n"; \
	done; \
	printf "\n$(2)\n$$summary"; \
	exit $$status
endef

.PHONY: fold-proofs fold-proofs-cases
fold-proofs: r13-copy
	$(call fold_runs,$(FOLD_PROOF_RUNS),fold-proofs: proofs of the change of function on the folded RTL)
fold-proofs-cases: r13-copy
	$(call fold_runs,$(FOLD_CASE_RUNS),fold-proofs-cases: every bad copy must be refuted where named)


# ---- Metal-only change: base check ------------------------------------------

# A metal-only change starts from the released base, so the rebuilt final
# layouts of both levels, databases, DEF and GDS, are checked against the
# digests recorded from a clean-clone build of the release (DIGESTS=FILE).
# The GDS writer stamps the time of writing, so a GDS is compared with its
# header dates set to zero. metal-base-record writes the table of the current
# build. The cases record the build's own digests into their folder and must
# then fail on a cell moved in the top's DEF or GDS, on a missing DEF and on
# an empty table, and pass a GDS redated.
METAL          := $(BUILD)/metal
METAL_BASE     := $(METAL)/base
BASE_LAYOUTS   := $(TOP)/eco/final.odb $(CAL)/eco/final.odb $(TOP)/eco/final.def $(CAL)/eco/final.def \
                  $(TOP)/eco/final.gds $(CAL)/eco/final.gds

# The stamp is named after the digests file, so that a check against another
# table runs again.
BASE_PASSED    := $(METAL_BASE)/$(basename $(notdir $(DIGESTS))).passed

$(BASE_PASSED): $(DIGESTS) scripts/base_check.py $(BASE_LAYOUTS)
	@test -n "$(DIGESTS)" || { echo "metal-base-check: name the base's digests with DIGESTS=FILE"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/base_check.py --digests $(DIGESTS) --build $(BUILD) --report $(@:.passed=.rpt)
	@touch $@

.PHONY: metal-base-record metal-base-check metal-base-check-cases
metal-base-record: $(BASE_LAYOUTS)
	$(PYTHON) scripts/base_check.py --build $(BUILD) --record $(METAL_BASE)/digests.tsv

metal-base-check: $(BASE_PASSED)

metal-base-check-cases: $(BASE_LAYOUTS) scripts/base_check.py tests/cases/base_copies.py
	PYTHON=$(PYTHON) tests/base_check/run.sh $(BUILD) $(METAL_BASE)/cases

# ---- Metal-only change: stage ----------------------------------------------

# A metal-only change on the current base's routed top. The change's own
# script (EDIT=FILE) moves pins with metal_move in the first session, which
# lists the touched nets and writes the patched DEF, and a copy with every
# other net held as special wiring. A scratch session routes the touched nets
# on that copy, their wiring is spliced into the patched DEF, and the result
# is compared with the base net by net before the last session checks it and
# writes the netlist, database, spare map and parasitics. A change starts
# only from the released base, so the base check comes first (DIGESTS=FILE).
METAL_SCRIPTS  := flow/orc_top/metal_change.tcl flow/orc_top/metal_route.tcl flow/orc_top/metal_finish.tcl \
                  scripts/splice_nets.py scripts/compare_layout.py

# One session of the stage: folder, script, settings
define metal_session
	@echo "layout: metal $(2), $(1)"
	@STAGE=flow/orc_top/$(2).tcl BASE_DIR=$(TOP)/eco CHANGE_DIR=$(1) BUILD_DIR=$(1) \
	    CAL_VIEWS=$(CAL)/abstract $(3) $(PNR) flow/lib/stage.tcl \
	    < /dev/null > $(1)/logs/$(2).log 2>&1 \
	    || { tail -30 $(1)/logs/$(2).log; exit 1; }
endef

# The whole stage: folder, edit script
define metal_change
	@rm -rf $(1) && mkdir -p $(1)/logs $(1)/reports
	@date +%s > $(1)/logs/started
	$(call metal_session,$(1),metal_change,EDIT=$(2))
	$(call metal_session,$(1),metal_route)
	$(PYTHON) scripts/splice_nets.py --patched $(1)/patched.def --routed $(1)/routed.def \
	    --nets $(1)/touched_nets.txt --out $(1)/final.def
	$(PYTHON) scripts/compare_layout.py --base $(TOP)/eco/final.def --change $(1)/final.def \
	    --nets $(1)/touched_nets.txt --report $(1)/reports/compare.rpt
	$(call metal_session,$(1),metal_finish)
	@echo "metal change: $$(( $$(date +%s) - $$(cat $(1)/logs/started) )) s"
endef

METAL_CHANGE   := $(METAL)/change
METAL_VIEWS    := $(METAL_CHANGE)/final.v $(METAL_CHANGE)/final.odb $(METAL_CHANGE)/spare_map.tsv \
                  $(METAL_CHANGE)/touched_nets.txt $(METAL_CHANGE)/spares_used.txt \
                  $(foreach corner,$(CORNERS),$(METAL_CHANGE)/final_$(corner).spef)

$(METAL_CHANGE)/final.def: $(EDIT) $(METAL_SCRIPTS) $(TOP_ROUTED) $(TOP)/eco/final.odb $(TOP)/eco/final.def \
                           $(BASE_PASSED)
	@test -n "$(EDIT)" || { echo "metal-change: name the change's edit script with EDIT=FILE"; exit 1; }
	$(call metal_change,$(@D),$(EDIT))
$(METAL_VIEWS): $(METAL_CHANGE)/final.def ;

$(METAL_CHANGE)/final.gds: $(METAL_CHANGE)/final.def scripts/merge_gds.py $(CAL)/abstract/orc_cal.lef $(CAL)/eco/final.gds
	$(call merge_gds,$(CAL)/abstract/orc_cal.lef,$(CAL)/eco/final.gds)

.PHONY: metal-change
metal-change: $(METAL_CHANGE)/final.gds $(METAL_VIEWS)

# ---- Metal-only change: cases of the stage ----------------------------------

# The stage on the current base with two edits of test cases. In the first a
# spare inverter drives two other spares of its group, and the stage must
# pass with exactly the three touched nets changed. The second draws a VSS
# box over a touched pin as well, and the scratch route must fail on the
# short. The splice must then refuse a routed DEF whose touched net has
# another pin, and the comparison of the layout must fail on a base DEF with
# one spare moved and one clock wire shifted.
METAL_CASES    := $(METAL)/cases

$(METAL_CASES)/%/final.def: tests/cases/metal_edit_%.tcl $(METAL_SCRIPTS) $(TOP_ROUTED) \
                            $(TOP)/eco/final.odb $(TOP)/eco/final.def
	$(call metal_change,$(@D),$<)

.PHONY: metal-route-cases metal-compare-cases
metal-route-cases: $(METAL_CASES)/spares/final.def
	@grep -q '^touched   3 listed, 2 changed, 1 added, 0 removed' $(METAL_CASES)/spares/reports/compare.rpt \
	    || { cat $(METAL_CASES)/spares/reports/compare.rpt; echo "metal-route-cases: expected 3 nets touched"; exit 1; }
	@echo "metal-route-cases: the spare edit passes the stage, as expected"
	@status=0; $(MAKE) --no-print-directory $(METAL_CASES)/short/final.def > $(METAL)/short.log 2>&1 || status=$$?; \
	route_log=$(METAL_CASES)/short/logs/metal_route.log; \
	grep '^change_route:' $$route_log; \
	if [ $$status -ne 0 ] && [ ! -f $(METAL_CASES)/short/routed.def ] \
	    && grep -q '^change_route: marker on metal_case_inverted' $$route_log \
	    && grep -q 'change_route: the router leaves [0-9]* violations on the touched nets' $$route_log; then \
	    echo "metal-route-cases: the short on a touched net stops the scratch route, as expected"; \
	else \
	    echo "metal-route-cases: expected the scratch route to fail on the short (make exit $$status)"; exit 1; \
	fi
	@sed 's/( spare_g01_nor0 A )/( spare_g01_nor1 A )/' $(METAL_CASES)/spares/routed.def > $(METAL_CASES)/pins.def
	@status=0; $(PYTHON) scripts/splice_nets.py --patched $(METAL_CASES)/spares/patched.def \
	    --routed $(METAL_CASES)/pins.def --nets $(METAL_CASES)/spares/touched_nets.txt \
	    --out $(METAL_CASES)/pins_spliced.def > $(METAL_CASES)/pins.log 2>&1 || status=$$?; \
	cat $(METAL_CASES)/pins.log; rm -f $(METAL_CASES)/pins.def $(METAL_CASES)/pins_spliced.def; \
	if [ $$status -eq 1 ] && grep -q '^splice: net metal_case_inverted has other pins in the routed DEF' $(METAL_CASES)/pins.log; then \
	    echo "metal-route-cases: the splice refuses a net with another pin, as expected"; \
	else \
	    echo "metal-route-cases: expected the splice to refuse metal_case_inverted (exit $$status)"; exit 1; \
	fi

metal-compare-cases: $(TOP)/eco/final.def scripts/compare_layout.py tests/cases/base_copies.py
	PYTHON=$(PYTHON) tests/metal_change/compare.sh $(TOP)/eco/final.def $(METAL)/compare_cases

# ---- Metal-only change: mask list -------------------------------------------

# The layers in which the changed top's merged GDS, partition included,
# differs from the base, flattened, with the count of XOR polygons on each.
# Only Metal1 to TopMetal1 and Via1 to TopVia1 may differ. The cases must
# list no layer for the base against itself, pass a copy rewired in metal,
# and fail a copy with one cell moved and one with a TopMetal2 strap.
METAL_MASKS    := $(METAL)/masks
KIT_LYP        := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

$(METAL_MASKS)/passed: scripts/mask_list.py $(TOP)/eco/final.gds $(METAL_CHANGE)/final.gds
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/mask_list.py --base $(TOP)/eco/final.gds --change $(METAL_CHANGE)/final.gds --lyp $(KIT_LYP) \
	    --out $(METAL_MASKS)
	@touch $@

.PHONY: metal-masks metal-masks-cases
metal-masks: $(METAL_MASKS)/passed

metal-masks-cases: $(TOP)/eco/final.gds scripts/mask_list.py tests/cases/base_copies.py
	PYTHON=$(PYTHON) LYP=$(KIT_LYP) tests/mask_list/run.sh $(TOP)/eco/final.gds $(METAL_MASKS)/cases
