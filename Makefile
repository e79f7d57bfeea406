# Greenshank-EQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

THREADS ?= 8
BUILD ?= build/flow
OPENROAD ?= openroad
YOSYS ?= yosys

export PROJECT_ROOT := $(CURDIR)
export BUILD_DIR := $(abspath $(BUILD))
export THREADS

RTL_FILES ?= rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/greenshank_eq.func.sdc
FLOW_CONFIG := flow/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  NUM_CORES=$(THREADS) \
  WORK_HOME=$(BUILD_DIR) \
  RESULTS_DIR=$(BUILD_DIR) \
  LOG_DIR=$(BUILD_DIR)/logs \
  REPORTS_DIR=$(BUILD_DIR)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/objects

STAGE = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# Content stamps: each holds a hash of a stage's inputs and settings, and is rewritten only when
# that hash changes, so file dates from a fresh checkout never force a rebuild of a kept build folder.
define stamp
	@mkdir -p $(dir $(1))
	@{ for file in $(sort $(2)); do echo "$$file $$(sha256sum < $$file)"; done; echo '$(3)'; } \
	  | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.DELETE_ON_ERROR:

.PHONY: model ci-function ci-early signoff synth floorplan scan pdn place check-floorplan clean FORCE

SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(FLOW_CONFIG) flow/synth_report.tcl
SYNTH_SETTINGS = threads=$(THREADS) flow=$(FLOW_HOME) rtl=$(RTL_FILES)
$(BUILD)/stamps/synth: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.odb: $(BUILD)/stamps/synth
	rm -f $(BUILD)/1_*
	$(ORFS) synth 2>&1 | tee $(BUILD)/synth.log > /dev/null
	TMPDIR=/tmp $(YOSYS) -q -c flow/synth_report.tcl 2>&1 | tee $(BUILD)/logs/synth_report.log
	touch $@

synth: $(BUILD)/1_synth.odb

STAGE_COMMON = flow/common.tcl $(FUNC_SDC)

$(BUILD)/stamps/floorplan: FORCE
	$(call stamp,$@,flow/floorplan.tcl $(STAGE_COMMON),threads=$(THREADS))

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(BUILD)/stamps/floorplan
	$(STAGE) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/stamps/scan: FORCE
	$(call stamp,$@,flow/scan.tcl $(STAGE_COMMON),threads=$(THREADS))

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/scan
	$(STAGE) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log

$(BUILD)/stamps/pdn: FORCE
	$(call stamp,$@,flow/pdn.tcl $(STAGE_COMMON),threads=$(THREADS))

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(BUILD)/stamps/pdn
	$(STAGE) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/4_pdn.log

$(BUILD)/stamps/place: FORCE
	$(call stamp,$@,flow/place.tcl flow/place_report.tcl $(STAGE_COMMON),threads=$(THREADS))

$(BUILD)/5_place.odb: $(BUILD)/4_pdn.odb $(BUILD)/stamps/place
	$(STAGE) flow/place.tcl 2>&1 | tee $(BUILD)/logs/5_place.log
	$(STAGE) flow/place_report.tcl 2>&1 | tee $(BUILD)/logs/5_place_report.log

floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb

check-floorplan: $(BUILD)/5_place.odb
	$(STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Reference model: its own tests, and the committed vectors held to it
model:
	python3 -m unittest discover -s model
	python3 model/write_cases.py --check

# Sign-off checks that need only the sources
SIGNOFF_CONFIG := signoff/greenshank_eq.toml
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Constraints and taps on the placed database
ci-early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.odb --out build/signoff_early

clean:
	rm -rf $(BUILD)
