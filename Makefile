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

# Sources in the order of design.json, packages first without it
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/ddc_pkg.sv rtl/halfband_coefficients_pkg.sv \
             $(filter-out rtl/ddc_pkg.sv rtl/halfband_coefficients_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export BUILD_DIR := $(BUILD)
export THREADS HB1_TAPS RTL_FILES

SETTINGS     := flow/settings.tcl
NETLIST      := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PDN_DB       := $(BUILD)/pdn/$(DESIGN).odb
PLACE_DB     := $(BUILD)/place/$(DESIGN).odb

.PHONY: synth floorplan pdn place check-floorplan check-placed ci ci-model ci-function ci-flow clean-flow FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
place:     $(PLACE_DB)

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

# =============================================================================
# Checks
# =============================================================================

check-floorplan: $(PLACE_DB)
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log

check-placed: $(PLACE_DB)
	openroad -no_init -no_splash -exit scripts/check_placed.tcl 2>&1 | tee $(BUILD)/place/check_placed.log
	@! sed -n '/^sdc read begins/,/^sdc read ends/p' $(BUILD)/place/check_placed.log | grep -E 'WARNING STA|ERROR'

# =============================================================================
# Continuous integration
# =============================================================================

# A signoff run with --only ends on SIGNOFF PARTIAL and exits 0 unless a check
# fails, so its exit code is the verdict here.
SIGNOFF_CI := build/signoff/ci

ci: ci-model ci-function ci-flow

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/function -j $(THREADS)

ci-flow: check-placed
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DB) --out $(SIGNOFF_CI)/early -j $(THREADS)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place
