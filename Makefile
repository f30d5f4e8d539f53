# designs
# Each design has a settings file, a design file and a build folder of its own,
# and all of them build the same top. The three-lane design is the RTL's default,
# so it is synthesized without a define.
DESIGN ?= annaba_fls
TOP := annaba_fls
BUILD := build/$(DESIGN)
NUM_CORES ?= 8
export DESIGN

DESIGN_SETTINGS := flow/designs/$(DESIGN).tcl
setting = $(shell sed -n 's/^set $(1) \([^ ]*\)$$/\1/p' $(DESIGN_SETTINGS))
LANES := $(call setting,lanes)
DESIGN_FILE := $(call setting,design_file)
VERILOG_DEFINES := $(if $(filter-out 3,$(LANES)),-DFLS_LANES=$(LANES))

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))" 2>/dev/null)
SDC_FILE ?= constraints/func.sdc

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(abspath $(BUILD))
export SDC_FILE := $(abspath $(SDC_FILE))
# shift constraints, for the hold repair of the scan paths from the clock tree on
export SHIFT_SDC_FILE := $(abspath constraints/shift.sdc)
export NUM_CORES

ORFS_WORK := $(BUILD_DIR)/orfs
FINAL := $(BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base

# DFFHQx4 has no scan twin, and the platform resets this list, so it goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(SDC_FILE) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(VERILOG_DEFINES),VERILOG_DEFINES="$(VERILOG_DEFINES)")

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TIMED = /usr/bin/time -f "%e s elapsed, %M KB peak" -o $(BUILD)/logs/$(1).time

# save_image renders without a display
export QT_QPA_PLATFORM := offscreen

STAGE_SCRIPTS := flow/common.tcl flow/design.tcl $(DESIGN_SETTINGS)

.PHONY: synth floorplan pdn scan slices global place groute-place cts groute route eco final check check-selftest ci signoff own-checks clean

synth: $(BUILD)/synth/$(DESIGN).synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
slices: $(BUILD)/slices.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(FINAL)/$(DESIGN).gds $(BUILD)/reports/congestion_map.png

# ORFS does not see a change of its settings, so the canonical netlist is
# removed to force a new synthesis.
$(BUILD)/synth/$(DESIGN).synth.v: $(RTL_FILES) $(SDC_FILE) flow/config.mk flow/synth_canonicalize.tcl
	mkdir -p $(BUILD)/synth $(BUILD)/logs $(BUILD)/reports
	rm -f $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil
	$(call TIMED,synth) $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/$(TOP)/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/$(TOP)/base/1_2_yosys.log $(BUILD)/logs/synth.log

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

$(BUILD)/placed.odb: $(BUILD)/global.odb flow/place.tcl flow/stage_procs.tcl $(STAGE_SCRIPTS)
	$(call TIMED,place) $(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl

# global route of the placed database, outside the flow order, to judge the placement
groute-place: $(BUILD)/reports/groute_place_map.png

$(BUILD)/groute_place.def: $(BUILD)/placed.odb flow/groute_place.tcl flow/stage_procs.tcl $(STAGE_SCRIPTS)
	$(call TIMED,groute_place) $(OPENROAD) -log $(BUILD)/logs/groute_place.log flow/groute_place.tcl

$(BUILD)/reports/groute_place_map.png: $(BUILD)/groute_place.def flow/congestion_map.py
	klayout -zz -rd def_path=$< -rd report=$(BUILD)/reports/groute_place_congestion.rpt \
	  -rd out=$@ -r flow/congestion_map.py

$(BUILD)/cts.odb: $(BUILD)/placed.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/cts.tcl flow/clock_tree.tcl flow/restitch.tcl flow/stage_procs.tcl $(STAGE_SCRIPTS)
	$(call TIMED,cts) $(OPENROAD) -log $(BUILD)/logs/cts.log flow/cts.tcl

$(BUILD)/groute.odb: $(BUILD)/cts.odb $(SHIFT_SDC_FILE) flow/groute.tcl flow/stage_procs.tcl $(STAGE_SCRIPTS)
	$(call TIMED,groute) $(OPENROAD) -log $(BUILD)/logs/groute.log flow/groute.tcl

$(BUILD)/route.odb: $(BUILD)/groute.odb flow/route.tcl flow/stage_procs.tcl $(STAGE_SCRIPTS)
	$(call TIMED,route) $(OPENROAD) -log $(BUILD)/logs/route.log flow/route.tcl

ECO_SCRIPTS := $(SHIFT_SDC_FILE) flow/eco.tcl flow/extract.tcl flow/macro_clocks.tcl flow/check_common.tcl flow/stage_procs.tcl $(STAGE_SCRIPTS)

# two rounds, each a session of its own (flow/eco.tcl)
# A round's detailed route that stops on DRT-1231 or leaves violations writes
# eco_roundN_retry.odb and ends; the next attempt, up to the fourth, reads it in a
# new session. A round is done when it has written its database.
define ECO_ROUND
	rm -f $(BUILD)/eco_round$(1)_retry.odb $(2)
	for attempt in 1 2 3 4; do \
	  suffix=$$(test $$attempt = 1 || echo _attempt$$attempt); \
	  $(call TIMED,eco_round$(1)$$suffix) env ECO_ROUND=$(1) ECO_ATTEMPT=$$attempt \
	    $(OPENROAD) -log $(BUILD)/logs/eco_round$(1)$$suffix.log flow/eco.tcl || exit 1; \
	  test -f $(2) && exit 0; \
	  test -f $(BUILD)/eco_round$(1)_retry.odb || { echo "eco round $(1), attempt $$attempt: no database and no retry"; exit 1; }; \
	done; \
	echo "eco round $(1): four attempts and no database"; exit 1
endef

$(BUILD)/eco_round1.odb: $(BUILD)/route.odb $(ECO_SCRIPTS)
	$(call ECO_ROUND,1,$@)

$(BUILD)/eco.odb: $(BUILD)/eco_round1.odb $(ECO_SCRIPTS)
	$(call ECO_ROUND,2,$@)

# The final database comes from the ECO stage. FINAL_FROM=route takes the routed
# database as it stands, for a sign-off run ahead of the ECO round.
FINAL_FROM ?= eco
export FINAL_FROM

$(FINAL)/$(DESIGN).final.odb $(FINAL)/$(DESIGN).final.def $(FINAL)/$(DESIGN).final.v &: $(BUILD)/$(FINAL_FROM).odb flow/final.tcl flow/stage_procs.tcl $(STAGE_SCRIPTS)
	$(call TIMED,final) $(OPENROAD) -log $(BUILD)/logs/final.log flow/final.tcl

# The layer technology for the stream-out is generated with the LEF paths counted
# from the DEF's folder, as KLayout reads them.
$(FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(FINAL)
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FINAL)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FINAL)/klayout_tech.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --reference-dir $(abspath $(FINAL))

# The SRAM abstracts have no layout, so the stream-out leaves them as empty cells.
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).final.odb $(FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(call TIMED,gds) klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(FINAL)/$(DESIGN).final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1

# hand-off views
# They come from the final database unless VIEWS_ODB names another. On a database
# without routing, VIEWS_PARASITICS=placement gives trial views from estimates.
VIEWS_ODB ?= $(FINAL)/$(DESIGN).final.odb
VIEWS_DIR ?= $(BUILD)/views
VIEWS_PARASITICS ?= extracted
VIEWS_WORK = $(VIEWS_DIR)_work
VIEWS_TIMED = /usr/bin/time -f "%e s elapsed, %M KB peak" -o $(VIEWS_WORK)/$(1).time
export VIEWS_ODB VIEWS_DIR VIEWS_PARASITICS

VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.v .spef .lef _func.sdc _shift.sdc _ss.lib _ff.lib)

.PHONY: views views-selftest

views: $(VIEWS)
	tclsh flow/check_views.tcl $(VIEWS_DIR)

views-selftest: $(VIEWS)
	tclsh flow/check_views.tcl --broken $(VIEWS_DIR)

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_WORK)/$(DESIGN).stock.lef $(VIEWS_WORK)/$(DESIGN).shapes.lef &: \
    $(VIEWS_ODB) flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	$(call VIEWS_TIMED,views) $(OPENROAD) -log $(VIEWS_WORK)/views.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_WORK)/$(DESIGN).stock.lef $(VIEWS_WORK)/$(DESIGN).shapes.lef flow/abstract.tcl
	tclsh flow/abstract.tcl $(VIEWS_WORK)/$(DESIGN).stock.lef $(VIEWS_WORK)/$(DESIGN).shapes.lef $@

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc $(VIEWS_DIR)/$(DESIGN).spef flow/views_sdc.tcl
	$(call VIEWS_TIMED,sdc_$*) env VIEWS_MODE=$* $(OPENROAD) -log $(VIEWS_WORK)/sdc_$*.log flow/views_sdc.tcl

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN).spef flow/views_timing.tcl
	$(call VIEWS_TIMED,timing_$*) env VIEWS_CORNER=$* $(OPENROAD) -log $(VIEWS_WORK)/timing_$*.log flow/views_timing.tcl

# port figures for the integration notes
# Each corner is reported in a session of its own, with that corner's Liberty
# only, on the views' database and SPEF. PORT_REPORT_RUN names the run that the
# figures are cited by.
PORT_REPORT_RUN ?=
PORT_REPORT_CORNERS := ss tt ff
PORT_REPORTS := $(foreach corner,$(PORT_REPORT_CORNERS),$(BUILD)/reports/port_report_$(corner).txt)
PORT_REPORT_SELFTEST := $(BUILD)/port_report_selftest
export PORT_REPORT_RUN

.PHONY: port-report port-report-selftest

port-report: $(BUILD)/reports/port_report.txt

$(BUILD)/reports/port_report.txt: $(PORT_REPORTS) flow/port_summary.tcl
	tclsh flow/port_summary.tcl $@ $(PORT_REPORTS)

$(BUILD)/reports/port_report_%.txt: $(VIEWS_ODB) $(VIEWS_DIR)/$(DESIGN).spef constraints/func.sdc constraints/shift.sdc flow/port_report.tcl
	mkdir -p $(BUILD)/logs
	$(call TIMED,port_report_$*) env PORT_REPORT_CORNER=$* $(OPENROAD) -log $(BUILD)/logs/port_report_$*.log flow/port_report.tcl

# A missing SPEF and a func SDC without the input stream's budget must each stop
# the report with its own message and leave no report behind.
port-report-selftest: $(VIEWS_ODB) $(VIEWS_DIR)/$(DESIGN).spef constraints/func.sdc flow/port_report.tcl
	mkdir -p $(PORT_REPORT_SELFTEST)
	grep -v "s_axis_tdata" constraints/func.sdc > $(PORT_REPORT_SELFTEST)/no_budget.sdc
	env PORT_REPORT_CORNER=ss PORT_REPORT_RUN=selftest PORT_REPORT_OUT=$(PORT_REPORT_SELFTEST)/spef.txt \
	  PORT_REPORT_SPEF=$(PORT_REPORT_SELFTEST)/missing.spef \
	  $(OPENROAD) -log $(PORT_REPORT_SELFTEST)/spef.log flow/port_report.tcl > $(PORT_REPORT_SELFTEST)/spef.out 2>&1; \
	  status=$$?; test $$status -ne 0 && test ! -e $(PORT_REPORT_SELFTEST)/spef.txt \
	  && grep "cannot read .*missing.spef" $(PORT_REPORT_SELFTEST)/spef.out \
	  || { echo "port_report: a missing SPEF did not stop the report (exit $$status)"; exit 1; }
	env PORT_REPORT_CORNER=ss PORT_REPORT_RUN=selftest PORT_REPORT_OUT=$(PORT_REPORT_SELFTEST)/budget.txt \
	  PORT_REPORT_FUNC_SDC=$(PORT_REPORT_SELFTEST)/no_budget.sdc \
	  $(OPENROAD) -log $(PORT_REPORT_SELFTEST)/budget.log flow/port_report.tcl > $(PORT_REPORT_SELFTEST)/budget.out 2>&1; \
	  status=$$?; test $$status -ne 0 && test ! -e $(PORT_REPORT_SELFTEST)/budget.txt \
	  && grep "sets no max input delay on s_axis_t" $(PORT_REPORT_SELFTEST)/budget.out \
	  || { echo "port_report: a func SDC without the input stream budget did not stop the report (exit $$status)"; exit 1; }
	@echo "port_report: every bad input stopped the report"

# the abstract at the top
TOP_SHELL_WORK := $(BUILD)/top_shell
TOP_SHELL_FAULTS := offgrid track

.PHONY: top-shell top-shell-selftest

top-shell: $(VIEWS_DIR)/$(DESIGN).lef flow/top_shell.tcl flow/check_common.tcl
	mkdir -p $(TOP_SHELL_WORK)
	TOP_SHELL_LEF=$(VIEWS_DIR)/$(DESIGN).lef TOP_SHELL_WORK=$(TOP_SHELL_WORK) \
	  $(OPENROAD) -log $(TOP_SHELL_WORK)/top_shell.log flow/top_shell.tcl

# Each fault must end in the check's own failure (exit 1), not in a step that could not run (exit 2).
top-shell-selftest: $(VIEWS_DIR)/$(DESIGN).lef flow/top_shell.tcl flow/check_common.tcl
	for fault in $(TOP_SHELL_FAULTS); do \
	  mkdir -p $(TOP_SHELL_WORK)_$$fault; \
	  TOP_SHELL_FAULT=$$fault TOP_SHELL_LEF=$(VIEWS_DIR)/$(DESIGN).lef TOP_SHELL_WORK=$(TOP_SHELL_WORK)_$$fault \
	    $(OPENROAD) -log $(TOP_SHELL_WORK)_$$fault/top_shell.log flow/top_shell.tcl > $(TOP_SHELL_WORK)_$$fault/result.txt; \
	  status=$$?; \
	  test $$status -eq 1 && grep -q "^FAIL  " $(TOP_SHELL_WORK)_$$fault/result.txt \
	    || { echo "top_shell: fault $$fault did not fail the check (exit $$status)"; exit 1; }; \
	  grep "^FAIL  " $(TOP_SHELL_WORK)_$$fault/result.txt; \
	done
	@echo "top_shell: every fault failed the check"

check: $(BUILD)/placed.odb flow/check_floorplan.tcl flow/check_common.tcl flow/design.tcl $(DESIGN_SETTINGS)
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

# Each fault must fail its own item with exit 1.
FLOORPLAN_FAULTS := outline:outline outline:grid aspect:aspect utilization:utilization m7:camera

check-selftest: $(BUILD)/placed.odb flow/check_floorplan.tcl flow/check_common.tcl flow/design.tcl $(DESIGN_SETTINGS)
	mkdir -p $(BUILD)/check_floorplan_selftest
	for pair in $(FLOORPLAN_FAULTS); do \
	  fault=$${pair%:*}; item=$${pair#*:}; \
	  CHECK_BROKEN=$$fault $(OPENROAD) -log $(BUILD)/check_floorplan_selftest/$$fault.log flow/check_floorplan.tcl \
	    > $(BUILD)/check_floorplan_selftest/$$fault.txt; \
	  status=$$?; \
	  test $$status -eq 1 && grep -q "^FAIL  $$item: " $(BUILD)/check_floorplan_selftest/$$fault.txt \
	    || { echo "check_floorplan: fault $$fault did not fail item $$item (exit $$status)"; exit 1; }; \
	done
	@echo "check_floorplan: every fault failed its item"

# testbench runs with the bound assertions, at three lanes and at four
include tb/assertions.mk tb/lanes4.mk tests/assertions4.mk

# Both designs' function checks and constraints. The four-lane design's --early run
# takes its slice database, which has the taps and the sited flops.
ci:
	signoff run signoff/annaba_fls.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/annaba_fls/signoff/function
	signoff run signoff/annaba_fls4.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/annaba_fls4/signoff/function
	$(MAKE) bench-assertions bench-lanes4 bench-assertions4
	$(MAKE) place DESIGN=annaba_fls
	signoff run signoff/annaba_fls.toml --early build/annaba_fls/placed.odb -j $(NUM_CORES) --out build/annaba_fls/signoff/early
	$(MAKE) check DESIGN=annaba_fls
	$(MAKE) slices DESIGN=annaba_fls4
	signoff run signoff/annaba_fls4.toml --early build/annaba_fls4/slices.odb -j $(NUM_CORES) --out build/annaba_fls4/signoff/early

# overflow regions of the global route over the floorplan
$(BUILD)/reports/congestion_map.png: $(BUILD)/groute.odb $(FINAL)/$(DESIGN).final.def flow/congestion_map.py
	klayout -zz -rd def_path=$(FINAL)/$(DESIGN).final.def -rd report=$(BUILD)/reports/groute_congestion.rpt \
	  -rd out=$@ -r flow/congestion_map.py

# own layout checks
LAYOUT_DB ?= $(FINAL)/$(DESIGN).final.odb
LAYOUT_STAGE ?= routed
LAYOUT_FAULTS := outline:1 clock:2 readclock:2 slvt:3 slices:4 m7:5 pins:6 macros:6

.PHONY: check-layout check-layout-selftest

check-layout: $(LAYOUT_DB) flow/check_layout.tcl flow/check_common.tcl flow/design.tcl $(DESIGN_SETTINGS)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	CHECK_DB=$(LAYOUT_DB) CHECK_STAGE=$(LAYOUT_STAGE) CHECK_REPORT=$(BUILD)/reports/check_layout.txt \
	  $(call TIMED,check_layout) $(OPENROAD) -log $(BUILD)/logs/check_layout.log flow/check_layout.tcl

# Each fault must fail its own item with exit 1, not 2, which would mean it was not measured.
check-layout-selftest: $(LAYOUT_DB) flow/check_layout.tcl flow/check_common.tcl flow/design.tcl $(DESIGN_SETTINGS)
	mkdir -p $(BUILD)/check_layout_selftest
	for pair in $(LAYOUT_FAULTS); do \
	  fault=$${pair%:*}; item=$${pair#*:}; \
	  CHECK_DB=$(LAYOUT_DB) CHECK_STAGE=$(LAYOUT_STAGE) CHECK_BROKEN=$$fault \
	    CHECK_REPORT=$(BUILD)/check_layout_selftest/$$fault.txt \
	    $(OPENROAD) -log $(BUILD)/check_layout_selftest/$$fault.log flow/check_layout.tcl; \
	  status=$$?; \
	  test $$status -eq 1 && grep -q "^FAIL  $$item " $(BUILD)/check_layout_selftest/$$fault.txt \
	    || { echo "check_layout: fault $$fault did not fail item $$item (exit $$status)"; exit 1; }; \
	done
	@echo "check_layout: every fault failed its item"

# own checks on the final netlist
# Each design has its own run folders, so that one design's checks never
# overwrite the other's.
GATE_NETLIST ?= $(FINAL)/$(DESIGN).final.v
CHECKS := $(BUILD)/checks

.PHONY: scan-flush scan-flush-broken reset-x reset-x-broken

scan-flush: $(GATE_NETLIST)
	python3 checks/scan/flush.py --design $(DESIGN) --netlist $(GATE_NETLIST) --work $(CHECKS)/scan_flush

# Each broken copy must end in the check's own failure (exit 1), not in a crash (exit 2).
scan-flush-broken: $(GATE_NETLIST)
	python3 checks/scan/flush.py --design $(DESIGN) --netlist $(GATE_NETLIST) --work $(CHECKS)/scan_flush_se --broken se; test $$? -eq 1
	python3 checks/scan/flush.py --design $(DESIGN) --netlist $(GATE_NETLIST) --work $(CHECKS)/scan_flush_si --broken si; test $$? -eq 1

reset-x: $(GATE_NETLIST)
	python3 checks/reset/reset_x.py --design $(DESIGN) --netlist $(GATE_NETLIST) --work $(CHECKS)/reset_x

reset-x-broken:
	python3 checks/reset/reset_x.py --design $(DESIGN) --work $(CHECKS)/reset_x_broken --broken; test $$? -eq 1

# the whole level, outside CI
# The own checks run after the sign-off command, each on the final database or
# netlist, and each also on its broken input, which must fail.
own-checks: scan-flush scan-flush-broken reset-x reset-x-broken check-layout check-layout-selftest views views-selftest \
  top-shell top-shell-selftest

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, and
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=

# The own checks need only the final database and run beside the sign-off
# command, with their output kept in a log and printed after the verdict.
signoff: $(FINAL)/$(DESIGN).gds
	mkdir -p $(BUILD)/logs
	status=0; \
	$(MAKE) -k own-checks DESIGN=$(DESIGN) > $(BUILD)/logs/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/logs/own_checks.log; \
	exit $$status

# clock network, insertion delay and added cells
# On the final database it reads the sign-off run's parasitics, power table and
# the stage logs; CLOCK_REPORT_DB names an earlier stage, which is then read on
# estimates alone.
CLOCK_REPORT_DB ?= $(FINAL)/$(DESIGN).final.odb
CLOCK_REPORT_SIGNOFF ?= $(BUILD)/signoff/full
.PHONY: clock-report
clock-report: $(CLOCK_REPORT_DB) flow/clock_report.tcl
	mkdir -p $(BUILD)/reports
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_OUT=$(BUILD)/reports/clock_report.txt \
	  $(if $(filter $(FINAL)/%,$(CLOCK_REPORT_DB)),CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SIGNOFF)/parasitics \
	  CLOCK_REPORT_POWER=$(CLOCK_REPORT_SIGNOFF)/power/instances.tsv CLOCK_REPORT_LOGS=$(BUILD)/logs \
	  CLOCK_REPORT_NETLIST=$(BUILD)/synth/$(DESIGN).synth.v) \
	  $(call TIMED,clock_report) $(OPENROAD) -log $(BUILD)/logs/clock_report.log flow/clock_report.tcl

clean:
	rm -rf $(BUILD)
