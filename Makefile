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
VIEWS_LEF    := $(BUILD)/views/$(DESIGN).lef
VIEW_CORNERS := SS TT FF
VIEWS_LIB    := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)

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
views:     $(VIEWS_LEF) $(VIEWS_LIB)

# =============================================================================
# Input stamps
# =============================================================================

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their hashes and is rewritten only when one of them differs, so make
# sees a new date on the stamp exactly then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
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

# Hand-off views: the LEF abstract and both netlists, and a Liberty view for
# each corner and mode from a session of its own. They are written from the
# final database as sign-off read it, and make never rebuilds that database
# for them. Every stage's stamp holds THREADS, so a hand-off run with another
# thread count would otherwise remake the whole flow and leave the sign-off
# reports behind.
VIEWS_NETLIST := $(BUILD)/views/$(DESIGN).v $(BUILD)/views/$(DESIGN)_physical.v
VIEWS_SHIFT   := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner)_shift.lib)
HANDOFF_RUN   ?= unnamed

views: $(VIEWS_NETLIST) $(VIEWS_SHIFT)

$(BUILD)/views/inputs.sha: FORCE
	@for file in $(FINAL_DB) $(BUILD)/final/$(DESIGN).spef; do \
	    test -s $$file || { echo "views: $$file is missing, run make signoff first"; exit 1; }; \
	done
	$(call stamp,$(FINAL_DB) $(BUILD)/final/$(DESIGN).spef flow/views.tcl flow/liberty.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc,)

$(VIEWS_LEF) $(VIEWS_NETLIST) &: $(BUILD)/views/inputs.sha
	$(call run_stage,views,openroad -no_init -no_splash -exit flow/views.tcl,ERROR|^wrote)
	@for file in $(VIEWS_LEF) $(VIEWS_NETLIST); do test -s $$file; done

define liberty_view
	@echo "liberty $(1) $(2): openroad -no_init -no_splash -exit flow/liberty.tcl"
	@VIEW_CORNER=$(1) VIEW_MODE=$(2) openroad -no_init -no_splash -exit flow/liberty.tcl \
	    > $(BUILD)/views/liberty_$(1)_$(2).log 2>&1 || \
	    { grep -E "ERROR" $(BUILD)/views/liberty_$(1)_$(2).log || tail -n 5 $(BUILD)/views/liberty_$(1)_$(2).log; exit 1; }
	@grep -E "ERROR|^wrote" $(BUILD)/views/liberty_$(1)_$(2).log
	@test -s $@
endef

# The shift rule has the shorter stem, so make takes it for the shift views
$(BUILD)/views/$(DESIGN)_%_shift.lib: $(BUILD)/views/inputs.sha
	$(call liberty_view,$*,shift)

$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/views/inputs.sha
	$(call liberty_view,$*,func)

# The README's layout picture, reduced from the final stage's image
readme-picture:
	@test -s $(BUILD)/final/$(DESIGN).png || { echo "readme-picture: run make signoff first"; exit 1; }
	convert $(BUILD)/final/$(DESIGN).png -resize 900x -colors 64 -strip PNG8:doc/layout_routed.png

# The package for chip integration, from the views and the reports that make
# signoff left in $(BUILD)/checks and build/signoff
handoff: views
	HANDOFF_RUN=$(HANDOFF_RUN) scripts/handoff.sh

# =============================================================================
# Checks
# =============================================================================

check-floorplan: $(PLACE_DB)
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log

check-placed: $(PLACE_DB)
	openroad -no_init -no_splash -exit scripts/check_placed.tcl 2>&1 | tee $(BUILD)/place/check_placed.log
	@! sed -n '/^sdc read begins/,/^sdc read ends/p' $(BUILD)/place/check_placed.log | grep -E 'WARNING STA|ERROR'

# =============================================================================
# Sign-off
# =============================================================================

# The sign-off command checks the final database, its GDS and the RTL. The
# project's own scripts measure the targets that it does not, and every one
# of them runs even when an earlier one fails.
FINAL_SPEF := $(BUILD)/final/$(DESIGN).spef
CHAINS     := $(BUILD)/scan/chains.txt
OWN_CHECKS := check-scan-shift check-four-state check-clock-tree check-lane-timing \
              check-idle-ratio check-vt-mix check-floorplan-final check-agc-mutant

.PHONY: $(OWN_CHECKS) own-checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=

# The own checks run beside the sign-off run: each uses one core for most of
# its time, and neither reads the other's results. Their output goes to
# $(BUILD)/checks/own_checks.log and is printed when both have ended. Note
# that make -n runs this recipe too, because it names $(MAKE).
signoff: $(FINAL_GDS)
	@status=0; mkdir -p $(BUILD)/checks; \
	$(MAKE) -k own-checks > $(BUILD)/checks/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/checks/own_checks.log; \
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

# =============================================================================
# Continuous integration
# =============================================================================

# A signoff run with --only ends on SIGNOFF PARTIAL and exits 0 unless a check
# fails, so its exit code is the verdict here.
SIGNOFF_CI := build/signoff/ci

# The function checks run beside synthesis, which uses one core for most of
# its time
ci:
	$(MAKE) -j 3 ci-model ci-function ci-flow

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/function -j 6

ci-flow: check-placed
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DB) --out $(SIGNOFF_CI)/early -j $(THREADS)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place
