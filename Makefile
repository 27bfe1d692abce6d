# -----------------------------------------------------------------------------
# Makefile : implementation flow of dalkey_ddc
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN   := dalkey_ddc
BUILD    := build/$(DESIGN)
HB1_TAPS ?= 15
THREADS  ?= 8
# The router's last iteration, in the detailed route and in the ECO round.
# TritonRoute stops earlier once no violation is left. Run X1 went from
# 46,317 to 3,879 violations in its second iteration; 30 bounds the time of a
# route that stops converging, whose database is then kept for the ECO round.
DROUTE_END_ITER ?= 30

# Sources in the order of design.json, packages first without it
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/ddc_pkg.sv rtl/halfband_coefficients_pkg.sv \
             $(filter-out rtl/ddc_pkg.sv rtl/halfband_coefficients_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export BUILD_DIR := $(BUILD)
export THREADS HB1_TAPS RTL_FILES DROUTE_END_ITER

SETTINGS     := flow/settings.tcl
NETLIST      := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PDN_DB       := $(BUILD)/pdn/$(DESIGN).odb
PLACE_DB     := $(BUILD)/place/$(DESIGN).odb
SCAN_DB      := $(BUILD)/scan/$(DESIGN).odb
CTS_DB       := $(BUILD)/cts/$(DESIGN).odb
GROUTE_DB    := $(BUILD)/groute/$(DESIGN).odb
DROUTE_DB    := $(BUILD)/droute/$(DESIGN).odb
ECO_DB       := $(BUILD)/eco/$(DESIGN).odb
FINAL_DB     := $(BUILD)/final/$(DESIGN).odb
FINAL_GDS    := $(BUILD)/final/$(DESIGN).gds

.PHONY: synth floorplan pdn place scan cts groute droute eco final gds views handoff readme-picture signoff \
        check-floorplan check-placed ci ci-model ci-function ci-flow clean-flow FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
place:     $(PLACE_DB)
scan:      $(SCAN_DB)
cts:       $(CTS_DB)
groute:    $(GROUTE_DB)
droute:    $(DROUTE_DB)
eco:       $(ECO_DB)
final:     $(FINAL_DB)
gds:       $(FINAL_GDS)

# =============================================================================
# Input stamps
# =============================================================================

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their hashes and is rewritten only when one of them differs, so make
# sees a new date on the stamp exactly then. The new hashes go to a file of
# this shell's own, which is then renamed over the stamp in one step, so two
# makes that read the same stamp at once neither share nor lose that file.
define stamp
	@mkdir -p $(@D); new=$$(mktemp $@.new.XXXXXX); \
	{ sha256sum $(1); echo "$(2)"; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv -f $$new $@; echo "$(@D): inputs changed"; fi
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(SETTINGS),HB1_TAPS=$(HB1_TAPS))

$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl $(SETTINGS),)

$(BUILD)/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/pdn.tcl $(SETTINGS),)

$(BUILD)/place/inputs.sha: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) flow/place.tcl $(SETTINGS) constraints/func.sdc,THREADS=$(THREADS))

$(BUILD)/scan/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/scan.tcl $(SETTINGS) constraints/func.sdc,)

$(BUILD)/cts/inputs.sha: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) flow/cts.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc,THREADS=$(THREADS))

$(BUILD)/groute/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/groute.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc,THREADS=$(THREADS))

$(BUILD)/droute/inputs.sha: $(GROUTE_DB) FORCE
	$(call stamp,$(GROUTE_DB) flow/droute.tcl $(SETTINGS),THREADS=$(THREADS) DROUTE_END_ITER=$(DROUTE_END_ITER))

$(BUILD)/eco/inputs.sha: $(DROUTE_DB) FORCE
	$(call stamp,$(DROUTE_DB) flow/eco.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc,THREADS=$(THREADS) DROUTE_END_ITER=$(DROUTE_END_ITER))

$(BUILD)/final/inputs.sha: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(BUILD)/eco/$(DESIGN).spef flow/final.tcl flow/power.tcl flow/gds.py $(SETTINGS),THREADS=$(THREADS))

# =============================================================================
# Stages
# =============================================================================

# Each run keeps its log beside the checkpoint and a dated copy in logs/
define run_stage
	@mkdir -p $(BUILD)/$(1) $(BUILD)/logs
	@echo "$(1): $(2)"
	@status=0; $(2) > $(BUILD)/$(1)/$(1).log 2>&1 || status=$$?; \
	cp $(BUILD)/$(1)/$(1).log $(BUILD)/logs/$(1)-$$(date +%Y%m%d-%H%M%S).log; \
	grep -E "$(3)" $(BUILD)/$(1)/$(1).log || true; \
	exit $$status
	@test -s $@
endef

$(NETLIST): $(BUILD)/synth/inputs.sha
	$(call run_stage,synth,yosys -c flow/synth.tcl,^ERROR|Chip area)

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,openroad -no_init -no_splash -exit flow/floorplan.tcl,ERROR|^scan flops|^cells)

$(PDN_DB): $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,openroad -no_init -no_splash -exit flow/pdn.tcl,ERROR|PSM-0040)

$(PLACE_DB): $(BUILD)/place/inputs.sha
	$(call run_stage,place,openroad -no_init -no_splash -exit flow/place.tcl,ERROR|WNS|_clk |^fclk|Design area)

$(SCAN_DB): $(BUILD)/scan/inputs.sha
	$(call run_stage,scan,openroad -no_init -no_splash -exit flow/scan.tcl,ERROR|^chain)

$(CTS_DB): $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,openroad -no_init -no_splash -exit flow/cts.tcl,ERROR|WNS|_clk |^fclk)

$(GROUTE_DB): $(BUILD)/groute/inputs.sha
	$(call run_stage,groute,openroad -no_init -no_splash -exit flow/groute.tcl,ERROR|overflow|WNS|_clk |^fclk)

$(DROUTE_DB): $(BUILD)/droute/inputs.sha
	$(call run_stage,droute,openroad -no_init -no_splash -exit flow/droute.tcl,ERROR|violations|WNS|_clk |^fclk)

$(ECO_DB): $(BUILD)/eco/inputs.sha
	$(call run_stage,eco,openroad -no_init -no_splash -exit flow/eco.tcl,ERROR|violations|WNS|_clk |^fclk)

# The database and its GDS are written by one stage, so that the GDS always
# matches the database that sign-off reads
$(FINAL_DB): $(BUILD)/final/inputs.sha
	$(call run_stage,final,openroad -no_init -no_splash -exit flow/final.tcl,ERROR|fill)
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds.py,ERROR|Error)

$(FINAL_GDS): $(FINAL_DB)

# The README's layout picture, reduced from the image of ECO 1's layout
readme-picture:
	@test -s build/$(DESIGN)_eco1/final/$(DESIGN).png || { echo "readme-picture: run make eco1 first"; exit 1; }
	convert build/$(DESIGN)_eco1/final/$(DESIGN).png -resize 900x -colors 64 -strip PNG8:doc/layout_routed.png

# =============================================================================
# ECO 1
# =============================================================================

# The frozen sources still rebuild release 1.0, so the patch is applied to a
# copy of them. The patched RTL is synthesized with the release's script, and
# eco/eco1/eco.tcl copies the cones of every register input that changed into
# the released final database.
ECO1         := build/$(DESIGN)_eco1
ECO1_PATCH   := eco/eco1/eco1.patch
ECO1_SOURCES := $(ECO1)/src/patched
ECO1_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco1/design.json"))["files"]))' 2>/dev/null)
ECO1_NETLIST := $(ECO1)/synth/$(DESIGN).v
ECO1_DB      := $(ECO1)/final/$(DESIGN).odb
ECO1_GDS     := $(ECO1)/final/$(DESIGN).gds
ECO1_SPEF    := $(ECO1)/final/$(DESIGN).spef
ECO1_SDC_DIR := $(ECO1)/src/constraints

.PHONY: eco1-sources eco1-synth eco1

eco1-sources: $(ECO1_SOURCES)
eco1-synth:   $(ECO1_NETLIST)
eco1:         $(ECO1_GDS)

$(ECO1)/src.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv constraints/*.sdc)) $(ECO1_PATCH),)

$(ECO1_SOURCES): $(ECO1)/src.sha
	@rm -rf $(ECO1)/src
	@mkdir -p $(ECO1)/src
	@cp -r rtl tb constraints $(ECO1)/src/
	patch -s -d $(ECO1)/src -p1 < $(ECO1_PATCH)
	@touch $@

$(ECO1)/synth/inputs.sha: $(ECO1_SOURCES) FORCE
	$(call stamp,$(ECO1_RTL) flow/synth.tcl $(SETTINGS),HB1_TAPS=$(HB1_TAPS))

$(ECO1_NETLIST): $(ECO1)/synth/inputs.sha
	$(call run_eco1_stage,synth,yosys -c flow/synth.tcl,^ERROR|Chip area)

# The stage reads the release's final database, parasitics and synthesized
# netlist, and writes the patched database, its views and its GDS
$(ECO1)/final/inputs.sha: $(ECO1_NETLIST) $(FINAL_DB) FORCE
	$(call stamp,$(ECO1_NETLIST) $(NETLIST) $(FINAL_DB) $(FINAL_SPEF) eco/eco1/eco.tcl eco/eco1/netlist.tcl \
	    $(SETTINGS) $(ECO1_SDC_DIR)/func.sdc $(ECO1_SDC_DIR)/shift.sdc flow/gds.py,THREADS=$(THREADS) DROUTE_END_ITER=$(DROUTE_END_ITER))

$(ECO1_DB): $(ECO1)/final/inputs.sha
	$(call run_eco1_stage,final,/usr/bin/time -v openroad -no_init -no_splash -exit eco/eco1/eco.tcl,ERROR|changed registers|cells added|touched|violations|WNS|_clk |^fclk|Maximum resident|Elapsed)
	$(call run_eco1_stage,gds,$(PYTHON_EXE) flow/gds.py,ERROR|Error)

$(ECO1_GDS): $(ECO1_DB)

# Like run_stage, in the ECO's folder and with the ECO's inputs
define run_eco1_stage
	@mkdir -p $(ECO1)/$(1) $(ECO1)/logs
	@echo "eco1 $(1): $(2)"
	@status=0; BUILD_DIR=$(ECO1) RTL_FILES="$(ECO1_RTL)" RELEASE_DB=$(FINAL_DB) RELEASE_SPEF=$(FINAL_SPEF) \
	    RELEASE_NETLIST=$(NETLIST) ECO_SDC_DIR=$(ECO1_SDC_DIR) $(2) > $(ECO1)/$(1)/$(1).log 2>&1 || status=$$?; \
	cp $(ECO1)/$(1)/$(1).log $(ECO1)/logs/$(1)-$$(date +%Y%m%d-%H%M%S).log; \
	grep -E "$(3)" $(ECO1)/$(1)/$(1).log || true; \
	exit $$status
	@test -s $@
endef

# =============================================================================
# Hand-off
# =============================================================================

# The views and the package are ECO 1's: its final database and GDS as its
# sign-off read them, with its patched constraints. Make never rebuilds that
# database for them. Every stage's stamp holds THREADS, so a hand-off run
# with another thread count would otherwise remake the whole flow and leave
# the sign-off reports behind.
VIEWS         := $(ECO1)/views
VIEW_CORNERS  := SS TT FF
VIEWS_LEF     := $(VIEWS)/$(DESIGN).lef
VIEWS_NETLIST := $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v
VIEWS_LIB     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEWS_SHIFT   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner)_shift.lib)
HANDOFF_RUN   ?=

.PHONY: check-handoff

views: $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIB) $(VIEWS_SHIFT)

$(VIEWS)/inputs.sha: FORCE
	@for file in $(ECO1_DB) $(ECO1_SPEF) $(ECO1_SDC_DIR)/func.sdc $(ECO1_SDC_DIR)/shift.sdc; do \
	    test -s $$file || { echo "views: $$file is missing, run make signoff first"; exit 1; }; \
	done
	$(call stamp,$(ECO1_DB) $(ECO1_SPEF) flow/views.tcl flow/liberty.tcl $(SETTINGS) \
	    $(ECO1_SDC_DIR)/func.sdc $(ECO1_SDC_DIR)/shift.sdc,)

$(VIEWS_LEF) $(VIEWS_NETLIST) &: $(VIEWS)/inputs.sha
	$(call run_eco1_stage,views,openroad -no_init -no_splash -exit flow/views.tcl,ERROR|^wrote)
	@for file in $(VIEWS_LEF) $(VIEWS_NETLIST); do test -s $$file; done

# One session for each corner and mode
define liberty_view
	@echo "liberty $(1) $(2): openroad -no_init -no_splash -exit flow/liberty.tcl"
	@BUILD_DIR=$(ECO1) VIEW_SDC_DIR=$(ECO1_SDC_DIR) VIEW_CORNER=$(1) VIEW_MODE=$(2) \
	    openroad -no_init -no_splash -exit flow/liberty.tcl > $(VIEWS)/liberty_$(1)_$(2).log 2>&1 || \
	    { grep -E "ERROR" $(VIEWS)/liberty_$(1)_$(2).log || tail -n 5 $(VIEWS)/liberty_$(1)_$(2).log; exit 1; }
	@grep -E "ERROR|^wrote" $(VIEWS)/liberty_$(1)_$(2).log
	@test -s $@
endef

# The shift rule has the shorter stem, so make takes it for the shift views
$(VIEWS)/$(DESIGN)_%_shift.lib: $(VIEWS)/inputs.sha
	$(call liberty_view,$*,shift)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/inputs.sha
	$(call liberty_view,$*,func)

# The package for chip integration, from the views and the reports that make
# signoff left in $(ECO1)/checks and build/signoff
HANDOFF_ENV := HANDOFF_LEVEL=$(DESIGN)_eco1 BUILD_DIR=$(ECO1) SDC_DIR=$(ECO1_SDC_DIR) \
               SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco1/report.json

handoff: views
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, make handoff HANDOFF_RUN=name"; exit 1; }
	$(HANDOFF_ENV) HANDOFF_RUN=$(HANDOFF_RUN) scripts/handoff.sh

# The package holds ECO 1's signed-off layout, netlist, parasitics and
# constraints. handoff.sh runs the same check before it moves the package
# into place.
HANDOFF_DIR ?= $(ECO1)/handoff

check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF_DIR) build/signoff/$(DESIGN)_eco1/report.json $(ECO1) $(ECO1_SDC_DIR)

# =============================================================================
# Checks
# =============================================================================

check-floorplan: $(PLACE_DB)
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log

# The shift mode is checked with ECO 1's constraints, which time the
# registers behind the root clock gates; the release's do not
check-placed: $(PLACE_DB) $(ECO1_SOURCES)
	CHECK_MODE=func openroad -no_init -no_splash -exit scripts/check_placed.tcl 2>&1 \
	    | tee $(BUILD)/place/check_placed.log
	CHECK_MODE=shift CHECK_SDC_DIR=$(ECO1_SDC_DIR) openroad -no_init -no_splash -exit scripts/check_placed.tcl 2>&1 \
	    | tee $(BUILD)/place/check_placed_shift.log
	@! sed -n '/^sdc read begins/,/^sdc read ends/p' $(BUILD)/place/check_placed.log $(BUILD)/place/check_placed_shift.log \
	    | grep -E 'WARNING STA|ERROR'

# =============================================================================
# Sign-off
# =============================================================================

# The sign-off command checks the final database, its GDS and the RTL. The
# project's own scripts measure the targets that it does not, and every one
# of them runs even when an earlier one fails.
FINAL_SPEF := $(BUILD)/final/$(DESIGN).spef
CHAINS     := $(BUILD)/scan/chains.txt
OWN_CHECKS := check-scan-shift check-four-state check-clock-tree check-lane-timing \
              check-idle-ratio check-vt-mix check-floorplan-final check-agc-mutant check-switch-time

.PHONY: $(OWN_CHECKS) own-checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=

# Both levels are judged once ECO 1 is built, so that no router shares the
# machine with a sign-off run. Two chains then run side by side: the sign-off
# runs of the release and of ECO 1, one after the other, and the own checks of
# the release and of ECO 1, one after the other. A sign-off run of this block
# peaks near 16 GB, so two at once with the own checks beside them do not fit
# in 47 GB; one sign-off run beside one make of own checks does. The sign-off
# runs also both write runs/signoff.csv with --record. Each chain's output goes
# to logs under each level's checks folder and is printed when both have
# ended. Note that make -n runs this recipe too, because it names $(MAKE).
#
# The databases and sources that the checks read are built by then. The makes
# of the own checks are told not to remake them (-o), so they walk no stage
# stamp and rebuild no stage under a sign-off run.
SIGNOFF_THREADS ?= 7
SIGNOFF_BUILT   := $(FINAL_DB) $(ECO1_DB) $(ECO1_SOURCES)
SIGNOFF_SUBMAKE := $(MAKE) -k $(addprefix -o ,$(SIGNOFF_BUILT))

signoff: $(FINAL_GDS) $(ECO1_GDS)
	@status=0; mkdir -p $(BUILD)/checks $(ECO1)/checks; \
	{ own=0; \
	  $(SIGNOFF_SUBMAKE) own-checks > $(BUILD)/checks/own_checks.log 2>&1 || own=1; \
	  $(SIGNOFF_SUBMAKE) eco1-own-checks > $(ECO1)/checks/own_checks.log 2>&1 || own=1; \
	  exit $$own; } & own=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	    > $(BUILD)/checks/signoff.log 2>&1 || status=1; \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	    > $(ECO1)/checks/signoff.log 2>&1 || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/checks/signoff.log $(BUILD)/checks/own_checks.log; \
	cat $(ECO1)/checks/signoff.log $(ECO1)/checks/own_checks.log; \
	exit $$status

own-checks: $(OWN_CHECKS)

check-scan-shift: $(FINAL_DB)
	SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(CHAINS) OUT_DIR=$(BUILD)/checks/scan scripts/scan_shift.sh

check-four-state:
	OUT_DIR=$(BUILD)/checks/four_state scripts/four_state_reset.sh

check-clock-tree: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl

check-lane-timing: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) openroad -no_init -no_splash -exit scripts/check_lane_timing.tcl

check-idle-ratio: $(FINAL_DB)
	POWER_DB=$(FINAL_DB) POWER_SPEF_SS=$(FINAL_SPEF) POWER_SPEF_TT=$(FINAL_SPEF) OUT_DIR=$(BUILD)/checks/power \
	    scripts/idle_power.sh

check-vt-mix: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) openroad -no_init -no_splash -exit scripts/check_vt_mix.tcl

check-floorplan-final: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) CHECK_CHAINS=$(CHAINS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The AGC mutant that the bench cannot catch, proved equal to the design
check-agc-mutant:
	scripts/agc_mutant_equiv.sh $(BUILD)/checks/agc_equiv

# The switch time measured on the engine's issue stream, not read from
# SWITCH_TIME_MAX
check-switch-time:
	OUT_DIR=$(BUILD)/checks/switch_time scripts/switch_time.sh

# ECO 1 keeps the release's scan chains, and its RTL leaves the AGC as it was
ECO1_CHECKS := eco1-check-scan-shift eco1-check-four-state eco1-check-clock-tree eco1-check-lane-timing \
               eco1-check-idle-ratio eco1-check-vt-mix eco1-check-floorplan-final eco1-check-reset-sync \
               eco1-check-switch-time
ECO1_ENV    := BUILD_DIR=$(ECO1) CHECK_DB=$(ECO1_DB) CHECK_SPEF=$(ECO1_SPEF) CHECK_SDC_DIR=$(ECO1_SDC_DIR)

.PHONY: $(ECO1_CHECKS) eco1-own-checks check-reset-sync check-switch-time

eco1-own-checks: $(ECO1_CHECKS)

eco1-check-scan-shift: $(ECO1_DB)
	SCAN_DB=$(ECO1_DB) SCAN_CHAINS=$(CHAINS) OUT_DIR=$(ECO1)/checks/scan scripts/scan_shift.sh

eco1-check-four-state: $(ECO1_SOURCES)
	RTL_FILES="$(ECO1_RTL)" OUT_DIR=$(ECO1)/checks/four_state scripts/four_state_reset.sh

eco1-check-clock-tree: $(ECO1_DB)
	$(ECO1_ENV) openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl

eco1-check-lane-timing: $(ECO1_DB)
	$(ECO1_ENV) openroad -no_init -no_splash -exit scripts/check_lane_timing.tcl

eco1-check-idle-ratio: $(ECO1_DB)
	POWER_DB=$(ECO1_DB) POWER_SPEF_SS=$(ECO1_SPEF) POWER_SPEF_TT=$(ECO1_SPEF) OUT_DIR=$(ECO1)/checks/power \
	    scripts/idle_power.sh

eco1-check-vt-mix: $(ECO1_DB)
	$(ECO1_ENV) openroad -no_init -no_splash -exit scripts/check_vt_mix.tcl

eco1-check-floorplan-final: $(ECO1_DB)
	$(ECO1_ENV) CHECK_CHAINS=$(CHAINS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Only the asynchronous stages of a reset synchronizer take its pin. The
# release's RTL fails this check, and ECO 1 repairs it.
eco1-check-reset-sync: $(ECO1_SOURCES)
	RTL_FILES="$(ECO1_RTL)" timeout 300 yosys -q -c scripts/check_reset_sync.tcl

check-reset-sync:
	timeout 300 yosys -q -c scripts/check_reset_sync.tcl

eco1-check-switch-time: $(ECO1_SOURCES)
	RTL_FILES="$(ECO1_RTL)" OUT_DIR=$(ECO1)/checks/switch_time scripts/switch_time.sh

# =============================================================================
# Continuous integration
# =============================================================================

# A signoff run with --only ends on SIGNOFF PARTIAL and exits 0 unless a check
# fails, so its exit code is the verdict here.
SIGNOFF_CI := build/signoff/ci

# The function checks of both levels run beside synthesis, which uses one
# core for most of its time
ci:
	$(MAKE) -j 4 ci-model ci-function ci-eco1 ci-flow

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/function -j 5

ci-eco1: eco1-sources
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/eco1_function -j 5
	$(MAKE) eco1-check-reset-sync eco1-check-switch-time

# Both levels' early runs read the release's placed database, since ECO 1
# changes no port, clock, clock gate or scan flop
ci-flow: check-placed
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log
	@status=0; mkdir -p $(SIGNOFF_CI); \
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DB) --out $(SIGNOFF_CI)/early -j 4 \
	    > $(SIGNOFF_CI)/early.log 2>&1 & release=$$!; \
	signoff run signoff/$(DESIGN)_eco1.toml --early $(PLACE_DB) --out $(SIGNOFF_CI)/eco1_early -j 4 \
	    > $(SIGNOFF_CI)/eco1_early.log 2>&1 || status=1; \
	wait $$release || status=1; \
	cat $(SIGNOFF_CI)/early.log $(SIGNOFF_CI)/eco1_early.log; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place
