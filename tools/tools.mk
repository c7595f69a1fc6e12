# -----------------------------------------------------------------------------
# tools.mk
# Synthesis, layout, simulation and equivalence commands
# -----------------------------------------------------------------------------

# Tools -----------------------------------------------------------------------

SYNTH          ?= gatesyn
PNR            ?= laypnr
SIM            ?= poppy
SIM_GATES       = $(SIM) sim -nospecify --threads 2
export SIM_GATES
EQUIV          ?= eqcheck
PYTHON         ?= python3
TOOL_THREADS    = $(or $(THREADS),4)

# The SDC sources sign-off's arrival helper, which lies beside its command.
SIGNOFF_HOME   ?= $(realpath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME
export SYNTH_THREADS = $(TOOL_THREADS)

# Kit views -------------------------------------------------------------------

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CORNER    := slow_1p08V_125C
SLOW_STDCELLS  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(SLOW_CORNER).lib
SRAMS_orc_cal  := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMS_orc_top  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
slow_srams      = $(foreach macro,$(SRAMS_$(1)),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(SLOW_CORNER).lib)

# Synthesis -------------------------------------------------------------------

RTL_LIST       := rtl/files.f
RTL_SOURCES     = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' $(RTL_LIST))
SYNTH_SCRIPT   := tools/synth.tcl
FIT_LANES      ?=

build/%/synth.v: $(SYNTH_SCRIPT) $(RTL_LIST) $(RTL_SOURCES) constraints/%.sdc
	mkdir -p build/$*/synth
	$(SYNTH) $(SYNTH_SCRIPT) $* build/$*/synth $@ $(FIT_LANES) > build/$*/synth/synth.log 2>&1 \
	    || { tail -20 build/$*/synth/synth.log; exit 1; }

build/orc_top/synth.v: $(wildcard constraints/orc_top_*.sdc)

# The top is built like the synthesis of the last release, so that a small
# change of the text leaves the cells of the units that it does not touch as
# they were. The release's sources are synthesized again by the current
# script for the choices file.
SYNTH_BASE     := eb051f0
BASE_SYNTH     := build/synth_base/orc_top

$(BASE_SYNTH)/choices.txt: $(SYNTH_SCRIPT)
	rm -rf $(BASE_SYNTH) && mkdir -p $(BASE_SYNTH)/src
	git archive $(SYNTH_BASE) rtl constraints | tar -x -C $(BASE_SYNTH)/src
	cd $(BASE_SYNTH)/src && SYNTH_LIKE= $(SYNTH) $(abspath $(SYNTH_SCRIPT)) orc_top $(abspath $(BASE_SYNTH)) \
	    $(abspath $(BASE_SYNTH))/synth.v > $(abspath $(BASE_SYNTH))/synth.log 2>&1 \
	    || { tail -20 $(abspath $(BASE_SYNTH))/synth.log; exit 1; }

build/orc_top/synth.v: $(BASE_SYNTH)/choices.txt
build/orc_top/synth.v: export SYNTH_LIKE = $(abspath $(BASE_SYNTH))/choices.txt

.PHONY: synth synth-orc_cal synth-orc_top
synth: synth-orc_cal synth-orc_top
synth-orc_cal: build/orc_cal/synth.v
synth-orc_top: build/orc_top/synth.v

# FIT_LANES trial -------------------------------------------------------------

# The partition is built at each lane count, and the totals with the top and
# the SRAM hold repair allowance are compared against the planned size.
FIT_TRIAL      := build/fit_lanes

.PHONY: fit-lanes
fit-lanes: build/orc_top/synth.v
	for lanes in 1 2 3 4; do \
	    mkdir -p $(FIT_TRIAL)/lanes_$$lanes && \
	    $(SYNTH) $(SYNTH_SCRIPT) orc_cal $(FIT_TRIAL)/lanes_$$lanes $(FIT_TRIAL)/lanes_$$lanes/orc_cal.v $$lanes \
	        > $(FIT_TRIAL)/lanes_$$lanes/synth.log 2>&1 || exit 1; \
	done
	$(PYTHON) tools/cell_counts.py --top build/orc_top/synth/units.tsv \
	    --partition $(foreach lanes,1 2 3 4,$(FIT_TRIAL)/lanes_$(lanes)/units.tsv) | tee $(FIT_TRIAL)/summary.txt

# Equivalence -----------------------------------------------------------------

# Each proof runs in the real folder of its job, with its inputs one folder
# below, because eqcheck refuses paths through the build link.
EQUIV_WALL     ?= 3600
CLOCKS_orc_cal := clk
CLOCKS_orc_top := clk pclk
NETLIST        ?=

.PHONY: equiv-synth
equiv-synth: equiv-synth-orc_cal equiv-synth-orc_top

equiv-synth-%: build/%/synth.v
	$(PYTHON) tools/eqcheck_job.py --top $* --netlist $< \
	    --reference build/$*/synth/reference.v --findings build/$*/synth/reference.findings \
	    --stages build/$*/synth/stages --liberty $(SLOW_STDCELLS) $(call slow_srams,$*) --clock $(CLOCKS_$*) \
	    --wall $(EQUIV_WALL) --threads $(TOOL_THREADS) --folder build/$*/equiv_synth
	cd "$$(realpath build/$*/equiv_synth)" && $(EQUIV) --config job.yaml

# A placed or routed netlist carries the scan chains: scan_en is held low and
# scan_out, which stitching rewires, leaves both designs.
equiv-netlist-%: build/%/synth.v
	test -n "$(NETLIST)" || { echo "equiv-netlist-$*: name the netlist with NETLIST=FILE"; exit 1; }
	mkdir -p build/$*/equiv_netlist_reference
	$(SYNTH) ref --top $* --lib $(SLOW_STDCELLS) $(foreach lib,$(call slow_srams,$*),--lib $(lib)) \
	    $(if $(filter orc_top,$*),--blackbox orc_cal) $(if $(and $(filter orc_cal,$*),$(FIT_LANES)),-G FIT_LANES=$(FIT_LANES)) \
	    --remove-port scan_out --findings build/$*/equiv_netlist_reference/reference.findings \
	    -o build/$*/equiv_netlist_reference/reference.v $(RTL_SOURCES)
	$(PYTHON) tools/eqcheck_job.py --top $* --netlist $(NETLIST) --scan \
	    --reference build/$*/equiv_netlist_reference/reference.v \
	    --findings build/$*/equiv_netlist_reference/reference.findings \
	    --stages build/$*/synth/stages --liberty $(SLOW_STDCELLS) $(call slow_srams,$*) --clock $(CLOCKS_$*) \
	    --wall $(EQUIV_WALL) --threads $(TOOL_THREADS) --folder build/$*/equiv_netlist
	cd "$$(realpath build/$*/equiv_netlist)" && $(EQUIV) --config job.yaml

# Equivalence against the release ---------------------------------------------

# Every module whose text differs from Release 1.0 is proved against the
# released RTL, with each new clock gate read as the load enable it replaces.
# Modules that change behaviour on purpose stand in tools/equiv_release_open.txt
# with their reason and are reported open. In the proofs of the modules that
# hold them they stay black boxes with their released ports. A port added on
# purpose, listed there too, is held low or left out of the candidate.
RELEASE_BASE   ?= 8521123
EQUIV_RELEASE   = $(PYTHON) tools/eqcheck_release.py --base $(RELEASE_BASE) \
                  --liberty $(SLOW_STDCELLS) $(call slow_srams,orc_top) --synth $(SYNTH) --equiv $(EQUIV) \
                  --wall $(EQUIV_WALL) --threads $(TOOL_THREADS)

.PHONY: equiv-release equiv-release-cases
equiv-release:
	mkdir -p build/equiv_release
	$(EQUIV_RELEASE) --folder build/equiv_release

# Each case patches the released RTL. The loss counters of the writer are
# gated once as the release loads them and once without the stats clear,
# which the check must find. The writer gains THRESHOLDS_CHANGED, with the
# port thr_write that the open list adds, once as Release 1.3 made it and
# once with the flag set by reset, which the check must find. The planner
# takes the memory reset on its output valid, with the port rst_mem_n that
# the open list drives by rst_n, and a valid one stage early, which the
# check must find.
equiv-release-cases:
	mkdir -p build/equiv_release_cases/loss_gate build/equiv_release_cases/dropped_clear \
	    build/equiv_release_cases/flag build/equiv_release_cases/flag_reset_set \
	    build/equiv_release_cases/memory_stage
	$(EQUIV_RELEASE) --patch tests/cases/equiv_release_loss_gate.patch --expect pass \
	    --folder build/equiv_release_cases/loss_gate
	$(EQUIV_RELEASE) --patch tests/cases/equiv_release_dropped_clear.patch --expect difference \
	    --folder build/equiv_release_cases/dropped_clear
	$(EQUIV_RELEASE) --patch tests/cases/equiv_release_flag.patch --expect pass \
	    --folder build/equiv_release_cases/flag
	$(EQUIV_RELEASE) --patch tests/cases/equiv_release_flag_reset_set.patch --expect difference \
	    --folder build/equiv_release_cases/flag_reset_set
	$(EQUIV_RELEASE) --patch tests/cases/equiv_release_memory_stage.patch --expect difference \
	    --folder build/equiv_release_cases/memory_stage

# Layout and simulation -------------------------------------------------------

# Layout scripts take OpenROAD's commands and run one stage a session. The
# router's own options are set in the hooks that each stage reads first.
export PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN         = $(PNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# The simulator compiles and runs in one call, in four states.
SIM_RUN        := $(SIM) sim
