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

.PHONY: model ci-function ci-early signoff synth floorplan scan pdn place stitch cts groute route antenna eco finish \
  clock-report stage-table unit-picture check-floorplan check-pin-order check-pin-order-swap pin-tables scan-sim clean FORCE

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

PIN_ORDER := constraints/greenshank_eq.pin_order

$(BUILD)/stamps/floorplan: FORCE
	$(call stamp,$@,flow/floorplan.tcl flow/route_layers.tcl flow/pin_order.tcl $(PIN_ORDER) $(STAGE_COMMON),threads=$(THREADS))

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

$(BUILD)/stamps/stitch: FORCE
	$(call stamp,$@,flow/stitch.tcl $(STAGE_COMMON),threads=$(THREADS))

$(BUILD)/5_stitch.odb: $(BUILD)/5_place.odb $(BUILD)/stamps/stitch
	$(STAGE) flow/stitch.tcl 2>&1 | tee $(BUILD)/logs/5_stitch.log

$(BUILD)/5_stitch.v $(BUILD)/reports/scan_chains.rpt: $(BUILD)/5_stitch.odb

# Clock tree, routing and GDS start from the stitched scan chains; the time and peak memory of
# each of these stages end its log
TIMED_STAGE = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen /usr/bin/time -f "stage time %e s, peak memory %M kB" \
  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

$(BUILD)/stamps/cts: FORCE
	$(call stamp,$@,flow/cts.tcl flow/macro_side.tcl flow/talk_skew.tcl flow/loop_clock.tcl flow/parasitics.tcl $(STAGE_COMMON),threads=$(THREADS))

$(BUILD)/6_cts.odb: $(BUILD)/5_stitch.odb $(BUILD)/stamps/cts
	$(TIMED_STAGE) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/6_cts.log

$(BUILD)/stamps/groute: FORCE
	$(call stamp,$@,flow/groute.tcl flow/route_layers.tcl flow/parasitics.tcl flow/route_repair.tcl $(STAGE_COMMON),threads=$(THREADS))

$(BUILD)/7_groute.odb: $(BUILD)/6_cts.odb $(BUILD)/stamps/groute
	$(TIMED_STAGE) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/7_groute.log

$(BUILD)/stamps/route: FORCE
	$(call stamp,$@,flow/droute.tcl flow/reroute.tcl flow/route_layers.tcl flow/route_retry.tcl $(STAGE_COMMON),threads=$(THREADS))

# A route left with violations is run again from its saved database in a session of its own
# (flow/reroute.tcl), as in the antenna stage and the ECO
$(BUILD)/8_route.odb: $(BUILD)/7_groute.odb $(BUILD)/stamps/route
	rm -f $(BUILD)/8_route_failed.odb
	$(TIMED_STAGE) flow/droute.tcl 2>&1 | tee $(BUILD)/logs/8_route.log || { \
	  test -f $(BUILD)/8_route_failed.odb && \
	  REROUTE_STAGE=8_route $(TIMED_STAGE) flow/reroute.tcl 2>&1 | tee $(BUILD)/logs/8_route_reroute_stage.log; }

$(BUILD)/stamps/finish: FORCE
	$(call stamp,$@,flow/finish.tcl $(STAGE_COMMON) $(FLOW_CONFIG),threads=$(THREADS))

# GDS: the routed DEF streamed with the cells' and SRAMs' layouts by the platform's klayout script.
# The technology file names its LEFs relative to the DEF's folder, or the GDS loses its vias.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
PYTHON_EXE ?= python3
# The SRAM layouts' bit-cell kit holds empty cells by design
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/9_final.odb: $(BUILD)/8_2_eco.odb $(BUILD)/stamps/finish
	$(TIMED_STAGE) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/9_final.log
	mkdir -p $(BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/objects/9_final.lyt --lef-files $(GDS_LEFS) --reference-dir $$(realpath $(BUILD)) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=greenshank_eq \
	  -rd in_def=$$(realpath $(BUILD))/9_final.def -rd in_files="$(GDS_INPUTS)" -rd seal_file="" \
	  -rd out_file=$(BUILD)/9_final.gds -rd tech_file=$(BUILD)/objects/9_final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/9_final_gds.log

$(BUILD)/9_final.v $(BUILD)/9_final.def $(BUILD)/9_final.gds: $(BUILD)/9_final.odb

$(BUILD)/stamps/antenna: FORCE
	$(call stamp,$@,flow/antenna.tcl flow/reroute.tcl flow/route_layers.tcl flow/route_retry.tcl flow/route_repair.tcl $(STAGE_COMMON),threads=$(THREADS))

# A route that the stage leaves with violations is run again from its saved database in a session of
# its own (flow/reroute.tcl)
$(BUILD)/8_1_antenna.odb: $(BUILD)/8_route.odb $(BUILD)/stamps/antenna
	rm -f $(BUILD)/8_1_antenna_failed.odb
	$(TIMED_STAGE) flow/antenna.tcl 2>&1 | tee $(BUILD)/logs/8_1_antenna.log || { \
	  test -f $(BUILD)/8_1_antenna_failed.odb && \
	  REROUTE_STAGE=8_1_antenna $(TIMED_STAGE) flow/reroute.tcl 2>&1 | tee $(BUILD)/logs/8_1_antenna_reroute_stage.log; }

$(BUILD)/stamps/eco: FORCE
	$(call stamp,$@,flow/eco.tcl flow/eco_pass.tcl flow/eco_steps.tcl flow/loop_stages.tcl flow/reroute.tcl \
  flow/extract_spef.tcl flow/route_layers.tcl flow/route_retry.tcl flow/route_repair.tcl flow/parasitics.tcl \
  flow/talk_skew.tcl flow/loop_clock.tcl flow/eco_clock.tcl $(STAGE_COMMON),threads=$(THREADS))

# The ECO runs in passes, each in a session of its own and each routed again in a second session
# where its route leaves violations, as in the antenna stage. Every later session first times the
# pass before on that pass's own extraction (reports/8_2_eco_pass<N>.rpt) and then either repairs
# again or copies the pass that it keeps to 8_2_eco.odb. The test for a failed database and the
# second session are two commands, not an && list, since bash ignores -e inside such a list and the
# loop would then go on after a session that failed outright.
ECO_REROUTE = test -f $(BUILD)/8_2_eco_pass$${pass}_failed.odb; REROUTE_STAGE=8_2_eco_pass$$pass \
  $(TIMED_STAGE) flow/reroute.tcl 2>&1 | tee $(BUILD)/logs/8_2_eco_pass$${pass}_reroute_stage.log
$(BUILD)/8_2_eco.odb: $(BUILD)/8_1_antenna.odb $(BUILD)/stamps/eco
	rm -f $@ $(BUILD)/8_2_eco_pass*.odb
	pass=1; $(TIMED_STAGE) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_2_eco_pass1.log || { $(ECO_REROUTE); }
	pass=2; until test -f $@; do \
	  ECO_PASS=$$pass $(TIMED_STAGE) flow/eco_pass.tcl 2>&1 | tee $(BUILD)/logs/8_2_eco_pass$$pass.log || { $(ECO_REROUTE); }; \
	  pass=$$((pass + 1)); \
	done

cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
antenna: $(BUILD)/8_1_antenna.odb
eco: $(BUILD)/8_2_eco.odb
finish: $(BUILD)/9_final.odb

# Skew, insertion delay, sinks and fanout of the clock trees on the furthest database
CLOCK_DB ?= $(lastword $(wildcard $(BUILD)/6_cts.odb $(BUILD)/7_groute.odb $(BUILD)/8_route.odb $(BUILD)/8_2_eco.odb $(BUILD)/9_final.odb))
clock-report:
	test -n "$(CLOCK_DB)"
	CLOCK_STAGE=$(basename $(notdir $(CLOCK_DB))) $(STAGE) scripts/clock_report.tcl 2>&1 \
	  | tee $(BUILD)/logs/clock_report_$(basename $(notdir $(CLOCK_DB))).log

# Worst slack of each level-loop stage on one database (TABLE_STAGE=1_synth, 5_place, 6_cts, 7_groute
# or 9_final; the final one is read with the slow SPEF that the clock report extracts)
TABLE_STAGE ?= 5_place
TABLE_SPEF ?= $(if $(filter 9_final 8_%,$(TABLE_STAGE)),$(BUILD)/clock_report_$(TABLE_STAGE)_slow.spef)
stage-table:
	TABLE_STAGE=$(TABLE_STAGE) TABLE_SPEF=$(TABLE_SPEF) $(STAGE) scripts/stage_table.tcl 2>&1 \
	  | tee $(BUILD)/logs/stage_table_$(TABLE_STAGE).log

# Placement picture with the units in colours of their own
UNIT_DB ?= $(BUILD)/5_stitch.odb
UNIT_PICTURE ?= $(BUILD)/placed_units.png
unit-picture:
	UNIT_DB=$(UNIT_DB) UNIT_PICTURE=$(UNIT_PICTURE) $(STAGE) scripts/unit_picture.tcl

floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
stitch: $(BUILD)/5_stitch.odb

check-floorplan: $(BUILD)/5_stitch.odb
	$(STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Pins of a layout against the pin order file, by default the final one
PIN_DB ?= $(BUILD)/9_final.odb
check-pin-order: $(PIN_DB)
	@mkdir -p $(BUILD)/logs
	CHECK_DB=$(PIN_DB) PIN_ORDER=$(abspath $(PIN_ORDER)) $(STAGE) scripts/check_pin_order.tcl 2>&1 \
	  | tee $(BUILD)/logs/check_pin_order_$(basename $(notdir $(PIN_DB))).log

# The pin order check must fail when two pins trade places in the file
PIN_SWAP_DIR := build/pin_order_swap
check-pin-order-swap: $(PIN_DB)
	rm -rf $(PIN_SWAP_DIR)
	mkdir -p $(PIN_SWAP_DIR)
	sed 's/^pins psel penable /pins penable psel /' $(PIN_ORDER) > $(PIN_SWAP_DIR)/greenshank_eq.pin_order
	! cmp -s $(PIN_ORDER) $(PIN_SWAP_DIR)/greenshank_eq.pin_order
	if CHECK_DB=$(PIN_DB) PIN_ORDER=$(abspath $(PIN_SWAP_DIR))/greenshank_eq.pin_order $(STAGE) \
	    scripts/check_pin_order.tcl > $(PIN_SWAP_DIR)/check.log 2>&1; then \
	  echo "FAIL: psel and penable exchanged, not caught"; exit 1; \
	fi
	grep '^FAIL' $(PIN_SWAP_DIR)/check.log
	grep -q '^FAIL control in order' $(PIN_SWAP_DIR)/check.log
	@echo "PASS: psel and penable exchanged, caught"

# Pin tables of the integration notes, from the final database of the run named
PIN_TABLES := doc/integration_pins.rst
pin-tables: $(PIN_DB)
	@test -n "$(PIN_RUN)" -a -n "$(PIN_COMMIT)" || { echo "give PIN_RUN and PIN_COMMIT of the database"; exit 1; }
	@mkdir -p $(BUILD)/logs
	PIN_RUN=$(PIN_RUN) PIN_COMMIT=$(PIN_COMMIT) PIN_TABLES=$(abspath $(PIN_TABLES)) CHECK_DB=$(PIN_DB) \
	  $(STAGE) scripts/pin_tables.tcl 2>&1 | tee $(BUILD)/logs/pin_tables.log

# Scan shift on the stitched netlist with the kit's cell models
scan-sim: $(BUILD)/5_stitch.v $(BUILD)/reports/scan_chains.rpt
	scripts/scan_shift_sim $(BUILD)/5_stitch.v $(BUILD)/reports/scan_chains.rpt 2>&1 | tee $(BUILD)/logs/scan_shift_sim.log

# Reference model: its own tests, and the committed vectors held to it
model:
	python3 -m unittest discover -s model
	python3 model/write_cases.py --check

# Sign-off checks that need only the sources
SIGNOFF_CONFIG := signoff/greenshank_eq.toml
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Constraints and taps on the placed and stitched database
ci-early: $(BUILD)/5_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_stitch.odb --out build/signoff_early

# Everything from the sources to GDS, then the own checks and the whole sign-off run. The IR sources
# are written again from the final grid first, since the sign-off run reads them. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/9_final.odb
	@failed=0; \
	for target in check-floorplan check-pin-order scan-sim clock-report check-tm2 check-antenna-gds formal xcheck check-liberty; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory ir-sources IR_DB=$(BUILD)/9_final.odb || { echo "FAIL ir-sources"; failed=1; }; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff || { echo "FAIL signoff run"; failed=1; }; \
	exit $$failed

clean:
	rm -rf $(BUILD)

# Own checks: IR sources, TopMetal2, formal proofs, four-state simulation

.PHONY: ir-sources check-tm2 check-antenna-gds check-antenna-gds-case formal formal-mutants xcheck xcheck-mutant

# Sources where the chip's TopMetal2 lines cross the TopMetal1 straps, from the grid in the database
IR_DB ?= $(BUILD)/5_place.odb
IR_SOURCES := signoff/greenshank_eq.sources.toml
ir-sources: $(IR_DB)
	@mkdir -p $(BUILD)/logs
	IR_DB=$(IR_DB) IR_SOURCES=$(IR_SOURCES) $(STAGE) scripts/ir_sources.tcl 2>&1 | tee $(BUILD)/logs/ir_sources.log

# No shape of the block on TopMetal2
TM2_GDS ?= $(BUILD)/9_final.gds
PYTHON_EXE ?= python3
check-tm2:
	$(PYTHON_EXE) scripts/check_no_topmetal2.py $(TM2_GDS)

# Strict antenna check on a GDS, by default the final one. The kit's antenna deck is copied at run
# time into the check's folder and edited so that a diode or driver protects a gate only from the
# metal layer on which it joins the gate's wires, and no gate counts as having a diode; it then sees
# the gates and wires inside the SRAMs, which the flow's antenna checker does not. The deck runs
# again only when the GDS, the edited deck or the top cell changed (it takes over half an hour on the
# block); scripts/check_antenna_gds.py reads its report and fails on any gate over its limit.
ANTENNA_GDS ?= $(BUILD)/9_final.gds
ANTENNA_DEF ?= $(BUILD)/9_final.def
ANTENNA_TOP ?= greenshank_eq
ANTENNA_DIR ?= build/antenna_gds
ANTENNA_THREADS ?= 4
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
check-antenna-gds:
	@test -f $(ANTENNA_GDS) || { echo "ANTENNA GDS FAIL: no GDS $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	inputs=$$({ sha256sum < $(ANTENNA_GDS); sha256sum < $(ANTENNA_DIR)/strict.drc; echo $(ANTENNA_TOP); } | sha256sum); \
	if [ "$$inputs" != "$$(cat $(ANTENNA_DIR)/inputs 2>/dev/null)" ]; then \
	  rm -f $(ANTENNA_DIR)/inputs $(ANTENNA_DIR)/strict.lyrdb; \
	  /usr/bin/time -f "deck time %e s, peak memory %M kB" klayout -b -r $(ANTENNA_DIR)/strict.drc \
	    -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR))/strict.lyrdb \
	    -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/strict.log 2>&1; \
	  echo "$$inputs" > $(ANTENNA_DIR)/inputs; \
	else echo "strict antenna deck: report of the same GDS and deck kept"; fi
	python3 scripts/check_antenna_gds.py --deck $(ANTENNA_DIR)/strict.drc --log $(ANTENNA_DIR)/strict.log \
	  --report $(ANTENNA_DIR)/strict.lyrdb $(if $(ANTENNA_DEF),--def $(ANTENNA_DEF) $(GDS_LEFS:%=--lef %)) \
	  2>&1 | tee $(ANTENNA_DIR)/check.log

# The strict antenna check must fail on a gate whose Metal4 plate joins its driver only through
# Metal5 at a ratio of about 285, which the kit's deck passes, list a smaller plate at about 209 as
# standing, and pass once a Metal4 wire joins plate and driver (scripts/antenna_case.py)
ANTENNA_CASE_DIR := build/antenna_case
check-antenna-gds-case:
	rm -rf $(ANTENNA_CASE_DIR)
	mkdir -p $(ANTENNA_CASE_DIR)
	for kind in bad near good; do \
	  klayout -b -r scripts/antenna_case.py -rd out=$(ANTENNA_CASE_DIR)/$$kind.gds -rd kind=$$kind; \
	done
	if $(MAKE) --no-print-directory check-antenna-gds ANTENNA_GDS=$(ANTENNA_CASE_DIR)/bad.gds ANTENNA_DEF= \
	    ANTENNA_TOP=antenna_case ANTENNA_DIR=$(ANTENNA_CASE_DIR)/bad > $(ANTENNA_CASE_DIR)/bad.log 2>&1; then \
	  echo "FAIL: Metal4 plate joined only through Metal5 not caught"; exit 1; \
	fi
	grep -q '^ANTENNA GDS FAIL: 1 gates over' $(ANTENNA_CASE_DIR)/bad.log
	grep -E 'over: gate at .*: Ant.b_Metal4 2[3-9][0-9]\.[0-9] against 200' $(ANTENNA_CASE_DIR)/bad.log
	$(MAKE) --no-print-directory check-antenna-gds ANTENNA_GDS=$(ANTENNA_CASE_DIR)/near.gds ANTENNA_DEF= \
	  ANTENNA_TOP=antenna_case ANTENNA_DIR=$(ANTENNA_CASE_DIR)/near > $(ANTENNA_CASE_DIR)/near.log 2>&1
	grep -E 'standing: gate at .*: Ant.b_Metal4 2[01][0-9]\.[0-9] against 200' $(ANTENNA_CASE_DIR)/near.log
	grep -q '^ANTENNA GDS PASS: .*(1 gates over 200' $(ANTENNA_CASE_DIR)/near.log
	$(MAKE) --no-print-directory check-antenna-gds ANTENNA_GDS=$(ANTENNA_CASE_DIR)/good.gds ANTENNA_DEF= \
	  ANTENNA_TOP=antenna_case ANTENNA_DIR=$(ANTENNA_CASE_DIR)/good > $(ANTENNA_CASE_DIR)/good.log 2>&1
	grep -q '^ANTENNA GDS PASS: .*(0 gates over 200' $(ANTENNA_CASE_DIR)/good.log
	@echo "PASS: plate joined through Metal5 caught, smaller plate standing, plate joined on Metal4 passed"

# Proofs: tree registers hold after a stall, pass-through delay in the unit and at the top.
# The full tree proof (PDR on the whole datapath) takes about 9 minutes, the rest about 2.
FORMAL_DIR := $(abspath build/formal)
FORMAL_RUNS ?= eq_tree_hold:cut eq_tree_hold:full eq_tree_hold:cover eq_tree_schedule:prove eq_tree_schedule:cover \
  eq_pass_through:unit eq_pass_through:top
formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; for run in $(FORMAL_RUNS); do \
	  proof=$${run%%:*}; task=$${run##*:}; \
	  if (cd tb/formal && sby -f -d $(FORMAL_DIR)/$$proof-$$task $$proof.sby $$task \
	      > $(FORMAL_DIR)/$$proof-$$task.log 2>&1); then \
	    echo "PASS $$proof $$task"; \
	  else \
	    echo "FAIL $$proof $$task: $$(grep -m1 -E 'failed assertion|ERROR|UNKNOWN|TIMEOUT' $(FORMAL_DIR)/$$proof-$$task.log)"; \
	    failed=1; \
	  fi; \
	done; exit $$failed

# Each proof must fail on a mutated copy of the RTL: FILE@FROM@TO@PROOF:TASK
FORMAL_MUTANTS := \
  'eq_tree_control.sv@e2_enable = !stall@e2_enable = !scan_en@eq_tree_hold:cut' \
  'eq_tree_control.sv@e2_enable = !stall@e2_enable = !scan_en@eq_tree_hold:full' \
  'eq_tree_control.sv@(phase\[1\] | phase\[3\])@(phase[2] | phase[3])@eq_tree_schedule:prove' \
  'eq_pass_through.sv@out_data <= stage1_data;@out_data <= in_data;@eq_pass_through:unit' \
  'eq_pass_through.sv@out_valid <= stage1_valid;@out_valid <= in_valid;@eq_pass_through:top'
formal-mutants:
	@failed=0; number=0; for mutant in $(FORMAL_MUTANTS); do \
	  number=$$((number + 1)); copy=$(FORMAL_DIR)/mutant$$number; \
	  IFS='@' read -r file from to run <<< "$$mutant"; \
	  proof=$${run%%:*}; task=$${run##*:}; \
	  rm -rf $$copy; mkdir -p $$copy/tb; cp -r rtl $$copy/rtl; cp -r tb/formal $$copy/tb/formal; \
	  sed -i "s/$$from/$$to/" $$copy/rtl/$$file; \
	  if cmp -s rtl/$$file $$copy/rtl/$$file; then echo "FAIL mutant $$number: $$file unchanged"; failed=1; continue; fi; \
	  if (cd $$copy/tb/formal && sby -f -d $$copy/run $$proof.sby $$task > $$copy/run.log 2>&1); then \
	    status=0; else status=$$?; fi; \
	  if [ $$status -eq 2 ] && grep -q 'failed assertion' $$copy/run.log; then \
	    echo "PASS mutant $$number ($$file) caught: $$(grep -m1 'failed assertion' $$copy/run.log | sed 's/.*failed assertion //')"; \
	  else \
	    echo "FAIL mutant $$number ($$file) not caught, sby status $$status"; failed=1; \
	  fi; \
	done; exit $$failed

# Four-state simulation after both resets. Icarus 13 cannot elaborate the tree's control, lanes,
# sorter and survivors (array parameters, variable indices into packed arrays), so those four are
# simulated as Yosys elaborates them, with the lanes' adders inside; every other module is simulated
# from its RTL.
XCHECK_RTL ?= rtl
XCHECK_DIR ?= build/xcheck
XCHECK_CYCLES ?= 3000
XCHECK_SEEDS ?= 1 2
XCHECK_ELABORATED := eq_tree_control eq_lane eq_sorter eq_survivors
XCHECK_INNER := eq_lookahead_adder
XCHECK_SOURCES = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(filter-out $(XCHECK_ELABORATED:%=rtl/%.sv) \
  $(XCHECK_INNER:%=rtl/%.sv),$(RTL_FILES)))
KIT_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_, \
    2P_512x32_c2_bm_bist.v 1P_64x64_c2_bm_bist.v 1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v)
xcheck:
	@mkdir -p $(XCHECK_DIR)
	TMPDIR=/tmp $(YOSYS) -q -l $(XCHECK_DIR)/elaborate.log -p "read_slang $(XCHECK_ELABORATED:%=--top %) \
	  --blackboxed-module eq_clock_gate $(XCHECK_RTL)/eq_pkg.sv $(XCHECK_RTL)/eq_clock_gate.sv \
	  tb/formal/sg13g2_slgcp_1.sv $(XCHECK_INNER:%=$(XCHECK_RTL)/%.sv) $(XCHECK_ELABORATED:%=$(XCHECK_RTL)/%.sv); \
	  proc; bwmuxmap; memory; opt_clean; \
	  select $(XCHECK_ELABORATED); write_verilog -noattr -selected $(XCHECK_DIR)/tree_elaborated.v"
	sed -i '/^module eq_\(sorter\|survivors\)(/a\  parameter LIST_SIZE = 6;' $(XCHECK_DIR)/tree_elaborated.v
	iverilog -g2012 -gno-assertions -DSYNTHESIS -s greenshank_eq_xcheck_tb -o $(XCHECK_DIR)/xcheck.vvp \
	  tb/xcheck/greenshank_eq_xcheck_tb.sv $(XCHECK_DIR)/tree_elaborated.v $(XCHECK_SOURCES) $(KIT_MODELS) \
	  2> $(XCHECK_DIR)/iverilog.log
	@for seed in $(XCHECK_SEEDS); do \
	  vvp -n $(XCHECK_DIR)/xcheck.vvp +cycles=$(XCHECK_CYCLES) +seed=$$seed > $(XCHECK_DIR)/seed$$seed.log 2>&1; \
	  echo "seed $$seed: $$(grep -m1 '^checked' $(XCHECK_DIR)/seed$$seed.log)"; \
	  grep -m3 -E 'X (on|in) ' $(XCHECK_DIR)/seed$$seed.log || true; \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/seed$$seed.log || { echo "XCHECK FAIL seed $$seed"; exit 1; }; \
	done; echo "XCHECK PASS"

# The X check must fail when a control register loses its reset
xcheck-mutant:
	rm -rf build/xcheck_mutant
	mkdir -p build/xcheck_mutant
	cp -r rtl build/xcheck_mutant/rtl
	sed -i '0,/^      head_valid <= 1.b0;/{/^      head_valid <= 1.b0;/d}' build/xcheck_mutant/rtl/eq_level_input.sv
	! cmp -s rtl/eq_level_input.sv build/xcheck_mutant/rtl/eq_level_input.sv
	if $(MAKE) --no-print-directory xcheck XCHECK_RTL=build/xcheck_mutant/rtl XCHECK_DIR=build/xcheck_mutant \
	    XCHECK_SEEDS=1; then echo "FAIL: lost reset of head_valid not caught"; exit 1; \
	else echo "PASS: lost reset of head_valid caught"; fi

# Hand-off views from the final layout: GDS, LEF, netlist, and for each corner SPEF, Liberty and
# the SDC of each mode

.PHONY: handoff check-liberty

HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_STAGE = HANDOFF_DIR=$(abspath $(HANDOFF)) $(TIMED_STAGE)
HANDOFF_VIEWS := $(HANDOFF)/greenshank_eq.gds $(HANDOFF)/greenshank_eq.lef $(HANDOFF)/greenshank_eq.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/greenshank_eq_$(corner).spef $(HANDOFF)/greenshank_eq_$(corner).lib \
    $(HANDOFF)/greenshank_eq_$(corner)_min.lib \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/greenshank_eq_$(mode)_$(corner).sdc))

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/greenshank_eq.gds: $(BUILD)/9_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/greenshank_eq.v: $(BUILD)/9_final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/greenshank_eq.lef: $(BUILD)/9_final.odb flow/handoff_lef.tcl flow/handoff_lef.py
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_STAGE) flow/handoff_lef.tcl 2>&1 | tee $(HANDOFF)/logs/lef.log
	python3 flow/handoff_lef.py $(HANDOFF)/work/greenshank_eq_abstract.lef $@ 2>&1 | tee -a $(HANDOFF)/logs/lef.log

HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF)/greenshank_eq_%.spef) \
  $(foreach side,early late,$(HANDOFF_CORNERS:%=$(HANDOFF)/work/greenshank_eq_%_$(side).spef))
$(HANDOFF_SPEFS) &: $(BUILD)/9_final.odb flow/handoff_spef.tcl constraints/greenshank_eq.func.sdc
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_STAGE) flow/handoff_spef.tcl 2>&1 | tee $(HANDOFF)/logs/spef.log

# One session for each corner and view, each with only that corner's libraries and SPEF
HANDOFF_COMMON := flow/handoff_common.tcl $(BUILD)/9_final.odb
HANDOFF_MODELS := $(foreach delays,late early,$(HANDOFF_CORNERS:%=$(HANDOFF)/work/greenshank_eq_%_$(delays).lib))
$(HANDOFF_MODELS): $(HANDOFF)/work/greenshank_eq_%.lib: $(HANDOFF_SPEFS) $(HANDOFF_COMMON) \
    flow/handoff_liberty.tcl flow/handoff_derate.py constraints/greenshank_eq.func.sdc
	HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) HANDOFF_DELAYS=$(word 2,$(subst _, ,$*)) $(HANDOFF_STAGE) \
	  flow/handoff_liberty.tcl 2>&1 | tee $(HANDOFF)/logs/liberty_$*.log

# The max model takes the late delays; the min model takes the early clock-to-output delays
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF)/greenshank_eq_%.lib)
$(HANDOFF_LIBS): $(HANDOFF)/greenshank_eq_%.lib: $(HANDOFF)/work/greenshank_eq_%_late.lib \
    $(HANDOFF)/work/greenshank_eq_%_early.lib flow/handoff_liberty.py
	python3 flow/handoff_liberty.py $(HANDOFF)/work/greenshank_eq_$*_late.lib $(HANDOFF)/work/greenshank_eq_$*_early.lib \
	  $@ $(HANDOFF)/greenshank_eq_$*_min.lib

$(HANDOFF_CORNERS:%=$(HANDOFF)/greenshank_eq_%_min.lib): $(HANDOFF)/greenshank_eq_%_min.lib: $(HANDOFF)/greenshank_eq_%.lib
	test -f $@

$(HANDOFF)/greenshank_eq_func_%.sdc: $(HANDOFF)/greenshank_eq_%.spef $(HANDOFF_COMMON) flow/handoff_sdc.tcl \
    constraints/greenshank_eq.func.sdc
	HANDOFF_CORNER=$* HANDOFF_MODE=func $(HANDOFF_STAGE) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/func_$*.log

$(HANDOFF)/greenshank_eq_shift_%.sdc: $(HANDOFF)/greenshank_eq_%.spef $(HANDOFF_COMMON) flow/handoff_sdc.tcl \
    constraints/greenshank_eq.shift.sdc
	HANDOFF_CORNER=$* HANDOFF_MODE=shift $(HANDOFF_STAGE) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/shift_$*.log

# Each corner's Liberty models against the flat block's own port timing at that corner. Models of
# another origin can be given for one corner, with the min model named alike:
# make check-liberty LIBERTY_MODEL_fast=build/handoff/greenshank_eq_slow.lib
$(foreach corner,$(HANDOFF_CORNERS),$(eval LIBERTY_MODEL_$(corner) ?= $(HANDOFF)/greenshank_eq_$(corner).lib))
check-liberty: $(HANDOFF_VIEWS)
	@failed=0; \
	$(foreach corner,$(HANDOFF_CORNERS),python3 scripts/check_liberty.py --corner $(corner) \
	  --model $(LIBERTY_MODEL_$(corner)) --min-model $(LIBERTY_MODEL_$(corner):.lib=_min.lib) \
	  --db $(BUILD)/9_final.odb --sdc $(HANDOFF)/greenshank_eq_func_$(corner).sdc \
	  --spef $(HANDOFF)/greenshank_eq_$(corner).spef --work $(HANDOFF)/check || failed=1;) \
	exit $$failed

# Each hand-off SDC against the block's own SDC of its mode, on the flat routed block at the SDC's
# corner: every signal port's setup and hold slack within 1 ps under both
.PHONY: check-handoff-sdc
check-handoff-sdc: $(HANDOFF_VIEWS)
	@failed=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),python3 scripts/check_handoff_sdc.py \
	  --corner $(corner) --mode $(mode) --block-sdc constraints/greenshank_eq.$(mode).sdc \
	  --handoff-sdc $(HANDOFF)/greenshank_eq_$(mode)_$(corner).sdc --spef $(HANDOFF)/greenshank_eq_$(corner).spef \
	  --db $(BUILD)/9_final.odb --work $(HANDOFF)/check_sdc || failed=1;)) \
	exit $$failed
