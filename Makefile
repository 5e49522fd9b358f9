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

# PCLK tree: the flow's matched levels (levels, from release 1.2) or the
# tool's builder with balancing buffers (stock, release 1.1's tree)
PCLK_TREE ?= levels

export BUILD_DIR := $(BUILD)
export EVENT_COUNTERS PHY_VIEWS FUNC_SDC RTL_FILES NUM_CORES PCLK_TREE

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

# Picture of the routed die
.PHONY: routed-picture
routed-picture: $(BUILD)/12_final.odb
	@rm -f $(BUILD)/reports/routed.png
	@PICTURE=routed XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg QT_QPA_PLATFORM=offscreen timeout 600 \
	  openroad -gui -no_init flow/report.tcl > $(BUILD)/logs/report_routed.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/report_routed.log; exit 1; }
	@test -s $(BUILD)/reports/routed.png

# Floorplan targets on the placed database, scan chains on the stitched one
check-floorplan: $(BUILD)/6_place.odb $(BUILD)/7_chains.odb
	$(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_chains.tcl

# Every bad case must make the floorplan or chain check fail
test-floorplan-check: $(BUILD)/6_place.odb $(BUILD)/7_chains.odb
	tests/cases/run_floorplan_cases.sh
	tests/cases/run_chain_cases.sh

# Every bad constraint file must make the placement gate fail
test-gate: $(BUILD)/6_place.odb
	tests/cases/run_gate_cases.sh

# CI: the flow through chain stitching, the placement gate and the floorplan
# and chain checks
ci-flow: $(BUILD)/6_place.odb $(BUILD)/7_chains.odb
	$(call run_openroad,checks)
	$(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_chains.tcl

clean-flow:
	rm -rf $(BUILD)

FORCE:

# ---------------------------------------------------------------------------
# Physical flow from placement to GDS
# ---------------------------------------------------------------------------

SHIFT_SDC ?= constraints/sshub_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
BACKEND := flow/setup.tcl flow/corners.tcl section:Design section:Kit section:Corners

export SHIFT_SDC

.PHONY: chains cts shift groute route eco final

chains: $(BUILD)/7_chains.odb
cts: $(BUILD)/8_cts.odb
shift: $(BUILD)/9_shift.odb
groute: $(BUILD)/10_groute.odb
route: $(BUILD)/11_route.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/12_final.odb

$(BUILD)/7_chains.stamp: flow/chains.tcl $(BUILD)/6_place.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(BACKEND) section:Chains

$(BUILD)/8_cts.stamp: flow/cts.tcl flow/pclk_tree.tcl flow/scan_order.tcl $(BUILD)/7_chains.odb $(SDC_FILES) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(BACKEND) section:Clock section:Tracks PCLK_TREE=$(PCLK_TREE)

$(BUILD)/9_shift.stamp: flow/shift.tcl $(BUILD)/8_cts.odb $(SDC_FILES) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(BACKEND) section:Clock section:Tracks

$(BUILD)/10_groute.stamp: flow/groute.tcl $(BUILD)/9_shift.odb $(SDC_FILES) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(BACKEND) section:Clock section:Tracks section:Routing

$(BUILD)/11_route.stamp: flow/route.tcl $(BUILD)/10_groute.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(BACKEND) section:Tracks section:Routing

# The ECO stage extracts in sessions of its own and reads the kit's rules
$(BUILD)/11_eco.stamp: flow/eco.tcl $(BUILD)/11_route.odb $(SDC_FILES) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(BACKEND) section:Clock section:Tracks section:Routing section:Views section:ECO

$(BUILD)/12_final.stamp: flow/finish.tcl $(BUILD)/11_eco.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(BACKEND) section:Routing

$(BUILD)/7_chains.odb: $(BUILD)/7_chains.stamp
	$(call run_openroad,chains)

$(BUILD)/8_cts.odb: $(BUILD)/8_cts.stamp
	$(call run_openroad,cts)

$(BUILD)/9_shift.odb: $(BUILD)/9_shift.stamp
	$(call run_openroad,shift)

$(BUILD)/10_groute.odb: $(BUILD)/10_groute.stamp
	$(call run_openroad,groute)

$(BUILD)/11_route.odb: $(BUILD)/11_route.stamp
	$(call run_openroad,route)

$(BUILD)/11_eco.odb: $(BUILD)/11_eco.stamp
	$(call run_openroad,eco)

$(BUILD)/12_final.odb: $(BUILD)/12_final.stamp
	$(call run_openroad,finish)

# GDS: the final DEF with the kit's cells, pads and SRAMs, a seal ring and fill
# The PHY is a black box drawn from its LEF: outline, pins, labels and pad openings.
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_KLAYOUT := $(KIT)/libs.tech/klayout
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_LEFS := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
  $(PLATFORM)/lef/bondpad_70x70.lef \
  $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PHY_LEF)
STREAM_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM)/gds/bondpad_70x70.gds \
  $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
  $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

.PHONY: gds views

# Seal ring, PHY outline, stream and views of one build folder's final database
define gds_rules
$(1)/sealring.gds: $(1)/12_final.odb
	@echo "Drawing the seal ring"
	@read -r width height < <(awk '/^DIEAREA/ { print $$$$7 / 1000, $$$$8 / 1000 }' $(1)/12_final.def); \
	  KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$$$width -rd height=$$$$height -rd output=$$@ > $(1)/logs/sealring.log 2>&1 \
	  || { tail -20 $(1)/logs/sealring.log; exit 1; }

$(1)/usb_ss_phy.gds: flow/phy_gds.py $(PHY_LEF)
	@mkdir -p $(1)/logs
	@python3 flow/phy_gds.py --lef $(PHY_LEF) --map $(KIT_KLAYOUT)/tech/sg13g2.map --macro usb_ss_phy \
	  --pad-layer TopMetal2 --out $$@ > $(1)/logs/phy_gds.log 2>&1 || { tail -20 $(1)/logs/phy_gds.log; exit 1; }

$(1)/sshub.gds: flow/stream.py $(1)/12_final.odb $(1)/sealring.gds $(1)/usb_ss_phy.gds
	@echo "Running stream"
	@$(TIME) $(1)/logs/stream.time python3 flow/stream.py --top sshub --def $(1)/12_final.def \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) $(1)/usb_ss_phy.gds --map $(KIT_KLAYOUT)/tech/sg13g2.map \
	  --seal $(1)/sealring.gds --boxes $(1)/12_final.boxes --black-box usb_ss_phy \
	  --out $$@ > $(1)/logs/stream.log 2>&1 || { tail -20 $(1)/logs/stream.log; exit 1; }
	@echo "Finished stream in $$$$(cat $(1)/logs/stream.time)"

# Hand-off views, each written in a session of its own
$(1)/views/sshub.gds: $(1)/sshub.gds
	@mkdir -p $(1)/views
	cp $$< $$@

$(1)/views/sshub.v: $(1)/12_final.odb
	@mkdir -p $(1)/views
	cp $(1)/12_final.v $$@

$(1)/views/sshub.lef: flow/views.tcl $(1)/12_final.odb
	$$(call run_view,$(1),VIEW=lef,$$@)

$(foreach corner,$(CORNERS),$(1)/views/sshub.$(corner).spef) &: flow/views.tcl $(1)/12_final.odb
	$$(call run_view,$(1),VIEW=spef,$(1)/views/sshub.spef)

$(1)/views/sshub_%.lib: flow/views.tcl $(1)/views/sshub.%.spef $(SDC_FILES)
	$$(call run_view,$(1),VIEW=lib CORNER=$$*,$$@)

$(1)/views/sshub_%.sdc: flow/views.tcl $(1)/views/sshub.slow.spef $(SDC_FILES)
	$$(call run_view,$(1),VIEW=sdc MODE=$$*,$$@)
endef

CORNERS := slow typ fast
view_files = $(1)/views/sshub.gds $(1)/views/sshub.lef $(1)/views/sshub.v \
  $(foreach corner,$(CORNERS),$(1)/views/sshub.$(corner).spef $(1)/views/sshub_$(corner).lib) \
  $(foreach mode,$(MODES),$(1)/views/sshub_$(mode).sdc)

# Run one view session in a build folder, keeping its log
define run_view
	@echo "Writing $(3)"
	@BUILD_DIR=$(1) $(2) $(OPENROAD) flow/views.tcl > $(1)/logs/view_$(notdir $(3)).log 2>&1 \
	  || { tail -20 $(1)/logs/view_$(notdir $(3)).log; exit 1; }
endef

$(eval $(call gds_rules,$(BUILD)))

gds: $(BUILD)/sshub.gds

views: $(call view_files,$(BUILD))

# ---------------------------------------------------------------------------
# Simulation and sign-off
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/sshub.toml
SIGNOFF_CORES ?= 4
SIGNOFF_OUT := build/signoff
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: bench unit model signoff-function signoff-early signoff-1.2 test-checks ci

# Top-level bench, every run
bench:
	BENCH_JOBS=4 BENCH_BUILD_JOBS=4 tests/bench.sh

# Unit benches of the RTL units
unit:
	tests/unit/tap/run.sh
	tests/unit/link/run.sh
	tests/unit/route/run.sh
	tests/unit/upstream/run.sh
	tests/unit/control/run.sh
	python3 tests/unit/infra/run.py
	tests/unit/phy/run.sh

# Protocol models, outside CI
model:
	model/murphi/run.sh

# Sign-off's function checks on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# Sign-off's constraint checks on the placed database
signoff-early: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

# Release 1.2's die from a clean checkout: the flow to GDS and the views,
# then the sign-off command and the project's own scripts, each of which
# runs even when one before it fails
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
signoff-1.2: views
	@status=0; \
	echo "Running the sign-off command"; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sshub || status=1; \
	echo "Checking the density windows without the PHY's footprint"; \
	python3 scripts/check_density.py $(BUILD)/sshub.gds --top sshub --jobs 4 \
	  --boxes $(BUILD)/12_final.boxes --cut blackbox_phy || status=1; \
	echo "Checking the fill against the kit's filler rules"; \
	python3 scripts/check_fill.py $(BUILD)/sshub.gds --top sshub --threads 4 --work $(BUILD)/fill_check || status=1; \
	echo "Checking the nets that are joined in place"; \
	NETS_DB=$(BUILD)/12_final.odb openroad -no_init -no_splash -exit scripts/check_nets_in_place.tcl || status=1; \
	echo "Checking the current density"; \
	python3 scripts/check_current_density.py $(SIGNOFF_OUT)/sshub || status=1; \
	echo "Simulating the final netlist in four states"; \
	FOURSTATE_BUILD=$(BUILD)/fourstate scripts/sim_fourstate.sh $(BUILD)/12_final.v || status=1; \
	echo "Running the bench for its figures"; \
	$(MAKE) bench || status=1; \
	python3 scripts/check_figures.py build/bench/run.workload.log build/bench/run.latency.log || status=1; \
	echo "Reporting the clocks of the final database"; \
	CLOCKS_DB=$(BUILD)/12_final.odb CLOCKS_SPEF=$(SIGNOFF_OUT)/sshub/parasitics openroad -no_init -no_splash -exit scripts/report_clocks.tcl || status=1; \
	echo "Checking the scan chains of the final database"; \
	CHECK_DB=$(BUILD)/12_final.odb $(OPENROAD) scripts/check_chains.tcl || status=1; \
	echo "Shifting through the scan chains of the final netlist"; \
	SCAN_BUILD=$(BUILD)/scan scripts/sim_scan.sh $(BUILD)/12_final.v $(BUILD)/reports/chains.txt || status=1; \
	echo "Running the scan simulation against its bad cases"; \
	SCAN_NETLIST=$(BUILD)/12_final.v SCAN_CHAINS=$(BUILD)/reports/chains.txt tests/cases/run_scan_cases.sh || status=1; \
	exit $$status

# The project's own check scripts against their bad cases
test-checks:
	tests/cases/run_check_cases.sh
	tests/cases/run_layout_cases.sh
	python3 tests/unit/fill/run.py
	tests/unit/tap/run.sh
	tests/unit/phy/run.sh
	tests/unit/phy/run.sh --bad-cases

# Everything CI runs
ci: signoff-function signoff-eco-function eco-formal eco-unit ci-flow signoff-early test-floorplan-check test-gate test-checks

# ---------------------------------------------------------------------------
# Release 1.3: the over-current filter as an ECO on release 1.2's die
# ---------------------------------------------------------------------------

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SIGNOFF_CONFIG := signoff/sshub_eco.toml

.PHONY: eco-sources eco-design signoff-eco-function eco-formal eco-unit eco-bench eco-synth eco-patch eco eco-antenna eco-final eco-gds eco-views signoff

eco-sources: $(ECO_SRC)/applied.stamp
eco-design: $(ECO_DIR)/design.json
eco-synth: $(ECO_FLOW)/1_synth.v
eco-patch: $(ECO_FLOW)/11_route.odb
eco: $(ECO_FLOW)/11_eco.odb
eco-antenna: $(ECO_FLOW)/11_antenna.odb
eco-final: $(ECO_FLOW)/12_final.odb
eco-gds: $(ECO_FLOW)/sshub.gds
eco-views: $(call view_files,$(ECO_FLOW))

# Apply the patches to a copy of the frozen RTL, bench, model and control
# unit benches
$(ECO_SRC)/applied.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv tests/unit/control/*.sv)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/model $(ECO_SRC)/tests/unit/control
	@cp -r rtl tb $(ECO_SRC)/
	@cp model/*.sv $(ECO_SRC)/model/
	@cp tests/unit/control/*.sv $(ECO_SRC)/tests/unit/control/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch --no-backup-if-mismatch --fuzz=0 -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Design description of the patched sources, for the ECO's sign-off
$(ECO_DIR)/design.json: eco/design.py design.json $(ECO_SRC)/applied.stamp
	python3 eco/design.py $(ECO_SRC) $@

# Sign-off's lock, design and bench checks on the patched sources
signoff-eco-function: $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco-function

# Proof that the filter's time saturating or wrapping at 255 is alike at
# every output of the register block
eco-formal: $(ECO_SRC)/applied.stamp
	tests/formal/oc_time_wrap/run.sh

# Memory test engines' unit bench with rst_n cutting a test, and the
# patched control bench with its injected faults, on the patched RTL
eco-unit: $(ECO_SRC)/applied.stamp
	python3 tests/unit/infra/run.py --rtl $(ECO_SRC)/rtl --bench tb_mbist_reset
	tests/unit/control/run.sh --inject --rtl $(ECO_SRC)/rtl --tb $(ECO_SRC)/tests/unit/control \
	  --build $(ECO_DIR)/unit_control --bench control

# Top-level bench on the patched RTL, bench and model
eco-bench: $(ECO_SRC)/applied.stamp
	BENCH_BUILD=$(ECO_DIR)/bench BENCH_RTL=$(ECO_SRC)/rtl BENCH_TB=$(ECO_SRC)/tb BENCH_MODEL=$(ECO_SRC)/model \
	  BENCH_JOBS=4 BENCH_BUILD_JOBS=4 tests/bench.sh

$(ECO_FLOW)/logs $(ECO_FLOW)/reports:
	mkdir -p $@

# Run one OpenROAD step in the ECO's build folder
define run_eco
	@echo "Running $(1) in $(ECO_FLOW)"
	@BUILD_DIR=$(ECO_FLOW) $(TIME) $(ECO_FLOW)/logs/$(1).time $(2) > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/$(1).log; exit 1; }
	@echo "Finished $(1) in $$(cat $(ECO_FLOW)/logs/$(1).time)"
endef

# Resynthesize the patched RTL with the frozen synthesis script
$(ECO_FLOW)/1_synth.stamp: flow/synth.tcl eco/netlist_json.tcl eco/delta_synth.tcl eco/rdata_delta.sv $(ECO_SRC)/applied.stamp rtl/usb_ss_phy.sv FORCE | $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@flow/stamp.sh $@ flow/synth.tcl eco/netlist_json.tcl eco/delta_synth.tcl eco/rdata_delta.sv $(ECO_RTL_FILES) rtl/usb_ss_phy.sv $(COMMON) section:Synthesis \
	  EVENT_COUNTERS=$(EVENT_COUNTERS) RTL_FILES="$(RTL_FILES)"

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.stamp
	@echo "Running synth in $(ECO_FLOW)"
	@BUILD_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" $(TIME) $(ECO_FLOW)/logs/synth.time yosys -c flow/synth.tcl \
	  > $(ECO_FLOW)/logs/synth.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/synth.log; exit 1; }
	@BUILD_DIR=$(ECO_FLOW) yosys -c eco/netlist_json.tcl > $(ECO_FLOW)/logs/netlist_json.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/netlist_json.log; exit 1; }
	@BUILD_DIR=$(ECO_FLOW) yosys -c eco/delta_synth.tcl > $(ECO_FLOW)/logs/delta_synth.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/delta_synth.log; exit 1; }
	@echo "Finished synth in $$(cat $(ECO_FLOW)/logs/synth.time)"

# Patch release 1.2's final database, place the new cells and route them
# The frozen ECO stage reads the patched die as its routed input.
$(ECO_FLOW)/11_route.stamp: eco/patch.py eco/chains.py eco/registers.txt eco/delta.txt $(ECO_FLOW)/1_synth.v $(BUILD)/12_final.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(COMMON) section:Tracks section:Routing section:Scan

$(ECO_FLOW)/11_route.odb: $(ECO_FLOW)/11_route.stamp
	$(call run_eco,patch,openroad -python -no_init eco/patch.py $(BUILD)/12_final.odb $(ECO_FLOW)/1_synth.json eco/registers.txt $(ECO_FLOW)/delta.json eco/delta.txt $(ECO_FLOW))

# Repair in every mode with the frozen ECO stage, its new cells named apart,
# then fill
$(ECO_FLOW)/11_eco.stamp: eco/repair.tcl flow/eco.tcl $(ECO_FLOW)/11_route.odb $(SDC_FILES) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(BACKEND) section:Clock section:Tracks section:Routing section:Views section:ECO

$(ECO_FLOW)/11_eco.odb: $(ECO_FLOW)/11_eco.stamp
	$(call run_eco,eco,$(OPENROAD) eco/repair.tcl)

# Put an antenna diode beside each input of the SRAMs and the PHY and beside
# each gate that their outputs drive, and route the nets that they join
$(ECO_FLOW)/11_antenna.stamp: eco/antenna.py $(ECO_FLOW)/11_eco.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(COMMON) section:Tracks section:Routing

$(ECO_FLOW)/11_antenna.odb: $(ECO_FLOW)/11_antenna.stamp
	$(call run_eco,antenna,openroad -python -no_init eco/antenna.py $(ECO_FLOW)/11_eco.odb $(ECO_FLOW))

$(ECO_FLOW)/12_final.stamp: flow/finish.tcl eco/finish.tcl eco/chains.py $(ECO_FLOW)/11_antenna.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(BACKEND) section:Routing

$(ECO_FLOW)/12_final.odb: $(ECO_FLOW)/12_final.stamp
	$(call run_eco,finish,$(OPENROAD) eco/finish.tcl)
	@openroad -python -no_init eco/chains.py $(ECO_FLOW)/12_final.odb $(ECO_FLOW)/reports/chains.txt \
	  > $(ECO_FLOW)/logs/chains.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/chains.log; exit 1; }

$(eval $(call gds_rules,$(ECO_FLOW)))

# Release 1.3 from a clean checkout: release 1.2's die, the ECO, its GDS
# and views, then the ECO's sign-off and the project's own scripts on the
# ECO'd die, each of which runs even when one before it fails
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/sshub_eco
signoff: eco-views $(ECO_DIR)/design.json
	@status=0; \
	echo "Counting the antennas of the GDS with the macros' own metal and gates, beside the sign-off command"; \
	mkdir -p $(ECO_FLOW)/antenna_check; \
	python3 scripts/check_antenna.py $(ECO_FLOW)/sshub.gds --top sshub --threads 2 --work $(ECO_FLOW)/antenna_check \
	  > $(ECO_FLOW)/antenna_check/check.log 2>&1 & antenna=$$!; \
	echo "Running the sign-off command on the ECO'd die"; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	echo "Checking the density windows without the PHY's footprint"; \
	python3 scripts/check_density.py $(ECO_FLOW)/sshub.gds --top sshub --jobs 4 \
	  --boxes $(ECO_FLOW)/12_final.boxes --cut blackbox_phy || status=1; \
	echo "Checking the fill against the kit's filler rules"; \
	python3 scripts/check_fill.py $(ECO_FLOW)/sshub.gds --top sshub --threads 4 --work $(ECO_FLOW)/fill_check || status=1; \
	echo "Checking the nets that are joined in place"; \
	NETS_DB=$(ECO_FLOW)/12_final.odb openroad -no_init -no_splash -exit scripts/check_nets_in_place.tcl || status=1; \
	echo "Checking the current density"; \
	python3 scripts/check_current_density.py $(ECO_SIGNOFF_OUT) || status=1; \
	echo "Simulating the final netlist in four states"; \
	FOURSTATE_BUILD=$(ECO_FLOW)/fourstate scripts/sim_fourstate.sh $(ECO_FLOW)/12_final.v || status=1; \
	echo "Running the patched bench for its figures"; \
	$(MAKE) eco-bench || status=1; \
	python3 scripts/check_figures.py $(ECO_DIR)/bench/run.workload.log $(ECO_DIR)/bench/run.latency.log || status=1; \
	echo "Reporting the clocks of the final database"; \
	CLOCKS_DB=$(ECO_FLOW)/12_final.odb CLOCKS_SPEF=$(ECO_SIGNOFF_OUT)/parasitics openroad -no_init -no_splash -exit scripts/report_clocks.tcl || status=1; \
	echo "Checking the scan chains of the final database"; \
	CHECK_DB=$(ECO_FLOW)/12_final.odb $(OPENROAD) scripts/check_chains.tcl || status=1; \
	echo "Shifting through the scan chains of the final netlist"; \
	SCAN_BUILD=$(ECO_FLOW)/scan scripts/sim_scan.sh $(ECO_FLOW)/12_final.v $(ECO_FLOW)/reports/chains.txt || status=1; \
	echo "Running the scan simulation against its bad cases"; \
	SCAN_NETLIST=$(ECO_FLOW)/12_final.v SCAN_CHAINS=$(ECO_FLOW)/reports/chains.txt tests/cases/run_scan_cases.sh || status=1; \
	echo "Waiting for the antenna count"; \
	wait $$antenna || status=1; \
	cat $(ECO_FLOW)/antenna_check/check.log; \
	exit $$status
