DESIGN := annaba_fls
BUILD := build/$(DESIGN)
NUM_CORES ?= 8

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SDC_FILE ?= constraints/func.sdc

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(abspath $(BUILD))
export SDC_FILE := $(abspath $(SDC_FILE))
export NUM_CORES

ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base

# DFFHQx4 has no scan twin, and the platform resets this list, so it goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(SDC_FILE) \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TIMED = /usr/bin/time -f "%e s elapsed, %M KB peak" -o $(BUILD)/logs/$(1).time

# save_image renders without a display
export QT_QPA_PLATFORM := offscreen

STAGE_SCRIPTS := flow/common.tcl

.PHONY: synth floorplan pdn scan slices global place check ci clean

synth: $(BUILD)/synth/$(DESIGN).synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
slices: $(BUILD)/slices.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb

$(BUILD)/synth/$(DESIGN).synth.v: $(RTL_FILES) $(SDC_FILE) flow/config.mk
	mkdir -p $(BUILD)/synth $(BUILD)/logs $(BUILD)/reports
	$(call TIMED,synth) $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/$(DESIGN)/base/1_2_yosys.log $(BUILD)/logs/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/synth/$(DESIGN).synth.v $(SDC_FILE) flow/floorplan.tcl $(STAGE_SCRIPTS)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call TIMED,floorplan) $(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl $(STAGE_SCRIPTS)
	$(call TIMED,pdn) $(OPENROAD) -log $(BUILD)/logs/pdn.log flow/pdn.tcl

$(BUILD)/scan.odb: $(BUILD)/pdn.odb flow/scan.tcl $(STAGE_SCRIPTS)
	$(call TIMED,scan) $(OPENROAD) -log $(BUILD)/logs/scan.log flow/scan.tcl

$(BUILD)/slices.odb: $(BUILD)/scan.odb flow/slices.tcl $(STAGE_SCRIPTS)
	$(call TIMED,slices) $(OPENROAD) -log $(BUILD)/logs/slices.log flow/slices.tcl

$(BUILD)/global.odb: $(BUILD)/slices.odb $(SDC_FILE) flow/global_place.tcl flow/chains.tcl $(STAGE_SCRIPTS)
	$(call TIMED,global) $(OPENROAD) -log $(BUILD)/logs/global.log flow/global_place.tcl

$(BUILD)/placed.odb: $(BUILD)/global.odb flow/place.tcl $(STAGE_SCRIPTS)
	$(call TIMED,place) $(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl

check: $(BUILD)/placed.odb flow/check_floorplan.tcl
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/function
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early
	$(MAKE) check

clean:
	rm -rf $(BUILD)
