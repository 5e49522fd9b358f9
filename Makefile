# Zaruma-SSHUB

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ---------------------------------------------------------------------------
# Physical flow through global placement
# ---------------------------------------------------------------------------

BUILD := build/flow
EVENT_COUNTERS ?= 4
PHY_VIEWS ?= views/phy
FUNC_SDC ?= constraints/sshub_func.sdc
RTL_FILES ?= rtl/sshub_pkg.sv $(filter-out rtl/sshub_pkg.sv rtl/usb_ss_phy.sv,$(sort $(wildcard rtl/*.sv)))

# Results depend on the thread count, so it is fixed
NUM_CORES := 2

export BUILD_DIR := $(BUILD)
export EVENT_COUNTERS PHY_VIEWS FUNC_SDC RTL_FILES NUM_CORES

OPENROAD := openroad -no_init -exit
TIME := /usr/bin/time -f "%e s, %M KB" -o
PHY_LEF := $(PHY_VIEWS)/usb_ss_phy.lef
PHY_LIB := $(PHY_VIEWS)/usb_ss_phy_slow_1p08V_125C.lib
COMMON := flow/setup.tcl section:Design section:Kit

# Run one OpenROAD step, keeping its log and its time and peak memory
define run_openroad
	@echo "Running $(1)"
	@$(TIME) $(BUILD)/logs/$(1).time $(OPENROAD) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@echo "Finished $(1) in $$(cat $(BUILD)/logs/$(1).time)"
endef

.PHONY: synth scan floorplan macros pdn place reports check-floorplan test-floorplan-check test-gate ci-flow clean-flow FORCE

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
macros: $(BUILD)/4_macros.odb
pdn: $(BUILD)/5_pdn.odb
place: $(BUILD)/6_place.odb

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# Each stage reruns when the content of its inputs changes
$(BUILD)/1_synth.stamp: flow/synth.tcl $(RTL_FILES) rtl/usb_ss_phy.sv FORCE | $(BUILD)/logs $(BUILD)/reports
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(COMMON) section:Synthesis \
	  EVENT_COUNTERS=$(EVENT_COUNTERS) RTL_FILES="$(RTL_FILES)"

$(BUILD)/2_scan.stamp: flow/scan.tcl $(BUILD)/1_synth.v $(PHY_LEF) $(PHY_LIB) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(COMMON) section:Scan

$(BUILD)/3_floorplan.stamp: flow/floorplan.tcl $(BUILD)/2_scan.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(COMMON) section:Floorplan section:Tracks

$(BUILD)/4_macros.stamp: flow/macros.tcl flow/rules.tcl $(BUILD)/3_floorplan.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(COMMON) section:Floorplan

$(BUILD)/5_pdn.stamp: flow/pdn.tcl $(BUILD)/4_macros.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(COMMON) section:Power section:Floorplan

$(BUILD)/6_place.stamp: flow/place.tcl flow/rules.tcl $(BUILD)/5_pdn.odb $(FUNC_SDC) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(COMMON) section:Placement section:Tracks section:Synthesis

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@echo "Running synth"
	@$(TIME) $(BUILD)/logs/synth.time yosys -c flow/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@echo "Finished synth in $$(cat $(BUILD)/logs/synth.time)"

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.stamp
	$(call run_openroad,scan)

$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.stamp
	$(call run_openroad,floorplan)

$(BUILD)/4_macros.odb: $(BUILD)/4_macros.stamp
	$(call run_openroad,macros)

$(BUILD)/5_pdn.odb: $(BUILD)/5_pdn.stamp
	$(call run_openroad,pdn)

$(BUILD)/6_place.odb: $(BUILD)/6_place.stamp
	$(call run_openroad,place)

# Timing per mode, density map and placement picture
MODES := func shift mbist
reports: $(BUILD)/6_place.odb
	@for mode in $(MODES); do \
	  sdc=constraints/sshub_$$mode.sdc; \
	  if [ ! -f $$sdc ]; then echo "Mode $$mode not timed: $$sdc is missing"; continue; fi; \
	  echo "Timing mode $$mode"; \
	  MODE=$$mode MODE_SDC=$$sdc $(OPENROAD) flow/timing.tcl > $(BUILD)/logs/timing_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/timing_$$mode.log; exit 1; }; \
	  grep -m1 "^worst slack max" $(BUILD)/reports/timing_$$mode.txt; \
	done
	@echo "Drawing the placement"
	@rm -f $(BUILD)/reports/placement.png $(BUILD)/reports/density.png $(BUILD)/reports/density.csv
	@XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg QT_QPA_PLATFORM=offscreen timeout 300 \
	  openroad -gui -no_init flow/report.tcl > $(BUILD)/logs/report.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/report.log; exit 1; }
	@test -s $(BUILD)/reports/placement.png && test -s $(BUILD)/reports/density.csv

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/6_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Every bad case must make the floorplan check fail
test-floorplan-check: $(BUILD)/6_place.odb
	tests/cases/run_floorplan_cases.sh

# Every bad constraint file must make the placement gate fail
test-gate: $(BUILD)/6_place.odb
	tests/cases/run_gate_cases.sh

# CI: the flow through placement, its gate checks and the floorplan check
ci-flow: $(BUILD)/6_place.odb
	$(call run_openroad,checks)
	$(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

FORCE:

# ---------------------------------------------------------------------------
# Simulation and sign-off
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/sshub.toml
SIGNOFF_CORES ?= 4
SIGNOFF_OUT := build/signoff
CI_CHECKS := lock,design,bench,mutants

.PHONY: bench unit model signoff-function signoff-early test-checks ci

# Top-level bench, every run
bench:
	BENCH_JOBS=4 BENCH_BUILD_JOBS=4 tests/bench.sh

# Unit benches of the RTL units
unit:
	tests/unit/link/run.sh
	tests/unit/route/run.sh
	tests/unit/upstream/run.sh
	tests/unit/control/run.sh
	python3 tests/unit/infra/run.py

# Protocol models, outside CI
model:
	model/murphi/run.sh

# Sign-off's function checks on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# Sign-off's constraint checks on the placed database
signoff-early: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

# The project's own check scripts against their bad cases
test-checks:
	tests/cases/run_check_cases.sh

# Everything CI runs
ci: signoff-function ci-flow signoff-early test-floorplan-check test-gate test-checks
