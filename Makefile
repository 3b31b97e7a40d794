THREADS ?= 4
CONTEXTS ?=
KIT ?= /opt/orfs/flow/platforms/asap7
RTL_LIST ?= rtl/files.f
RTL_FILES ?= $(shell cat $(RTL_LIST) 2>/dev/null)

BLOCK_DIR := flow/kofu_tme
BUILD := build/flow
PLATFORM := build/platform
STAMPS := $(BUILD)/stamps
STAMP := flow/lib/stamp.sh
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF_CONFIG ?= signoff/kofu_tme.toml

export BLOCK_DIR BUILD PLATFORM THREADS RTL_FILES CONTEXTS

.DELETE_ON_ERROR:
.PHONY: platform synth floorplan place cts grt route eco final views signoff final-checks check-layout-cases images checks check-floorplan check-constraints check-cells check-cases early ci ci-flow model FORCE

# PLATFORM COPY WITH THE GRADE
GRADE := grade/aging.tcl grade/transitions.tcl grade/trunks.tcl

$(STAMPS)/platform.hash: FORCE
	@$(STAMP) $@ $(GRADE) flow/lib/gate_pins.tcl

$(PLATFORM)/grade/done: $(STAMPS)/platform.hash
	rm -rf $(PLATFORM)
	mkdir -p $(dir $(PLATFORM))
	cp -rs $(KIT) $(PLATFORM)
	mkdir -p $(PLATFORM)/grade
	tclsh grade/aging.tcl $(PLATFORM)
	tclsh grade/transitions.tcl $(PLATFORM)
	tclsh grade/trunks.tcl $(PLATFORM)
	tclsh flow/lib/gate_pins.tcl $(PLATFORM)
	touch $@

platform: $(PLATFORM)/grade/done

# SYNTHESIS
SETUP := $(BLOCK_DIR)/setup.tcl

$(STAMPS)/synth.hash: $(PLATFORM)/grade/done FORCE
	@STAMP_VALUES="CONTEXTS=$(CONTEXTS)" $(STAMP) $@ $(RTL_FILES) flow/lib/synth.tcl $(SETUP) $(STAMPS)/platform.hash

$(BUILD)/synth.v: $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(RTL_LIST)"; exit 1; }
	yosys -q -l $(BUILD)/synth.log -c flow/lib/synth.tcl
	@grep -A40 "=== $$(sed -n 's/^set design //p' $(SETUP)) ===" $(BUILD)/synth_stat.txt | grep -iE "cells|area" | head -4

synth: $(BUILD)/synth.v

# FLOORPLAN, SCAN AND POWER GRID
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/lib/load.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl $(BLOCK_DIR)/floorplan.tcl $(SETUP) constraints/func.sdc grade/aging.tcl

$(STAMPS)/floorplan.hash: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/lib/floorplan.tcl

$(STAMPS)/pdn.hash: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.odb flow/lib/load.tcl flow/lib/pdn.tcl $(SETUP)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) -log $(BUILD)/pdn.log flow/lib/pdn.tcl

floorplan: $(BUILD)/pdn.odb

# PLACEMENT
$(STAMPS)/place_global.hash: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/pdn.odb flow/lib/load.tcl flow/lib/place_global.tcl flow/lib/scan.tcl $(SETUP) constraints/func.sdc grade/aging.tcl

$(BUILD)/place_global.odb: $(STAMPS)/place_global.hash
	$(OPENROAD) -log $(BUILD)/place_global.log flow/lib/place_global.tcl

$(STAMPS)/place.hash: $(BUILD)/place_global.odb FORCE
	@$(STAMP) $@ $(BUILD)/place_global.odb flow/lib/load.tcl flow/lib/place.tcl $(SETUP) constraints/func.sdc grade/aging.tcl

$(BUILD)/place.odb: $(STAMPS)/place.hash
	$(OPENROAD) -log $(BUILD)/place.log flow/lib/place.tcl

place: $(BUILD)/place.odb

# CLOCK TREE
$(STAMPS)/cts.hash: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.odb flow/lib/load.tcl flow/lib/scan.tcl flow/lib/cts.tcl $(BLOCK_DIR)/clock.tcl flow/lib/balance.tcl $(SETUP) constraints/func.sdc grade/aging.tcl $(STAMPS)/platform.hash

$(BUILD)/cts_setup.odb: $(STAMPS)/cts.hash
	$(OPENROAD) -log $(BUILD)/cts.log flow/lib/cts.tcl

$(STAMPS)/cts_hold.hash: $(BUILD)/cts_setup.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts_setup.odb flow/lib/load.tcl flow/lib/cts_hold.tcl flow/lib/scan.tcl flow/lib/scan_order.tcl flow/lib/balance.tcl $(SETUP) constraints/func.sdc grade/aging.tcl

$(BUILD)/cts.odb: $(STAMPS)/cts_hold.hash
	$(OPENROAD) -log $(BUILD)/cts_hold.log flow/lib/cts_hold.tcl

cts: $(BUILD)/cts.odb

# ROUTING
$(STAMPS)/grt.hash: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.odb flow/lib/load.tcl flow/lib/grt.tcl flow/lib/scan_order.tcl flow/lib/grt_settings.tcl flow/lib/balance.tcl $(SETUP) constraints/func.sdc grade/aging.tcl

$(BUILD)/grt_setup.odb: $(STAMPS)/grt.hash
	$(OPENROAD) -log $(BUILD)/grt.log flow/lib/grt.tcl

$(STAMPS)/grt_hold.hash: $(BUILD)/grt_setup.odb FORCE
	@$(STAMP) $@ $(BUILD)/grt_setup.odb flow/lib/load.tcl flow/lib/grt_hold.tcl flow/lib/scan_order.tcl flow/lib/grt_settings.tcl flow/lib/hold.tcl $(SETUP) constraints/func.sdc grade/aging.tcl

$(BUILD)/grt.odb: $(STAMPS)/grt_hold.hash
	$(OPENROAD) -log $(BUILD)/grt_hold.log flow/lib/grt_hold.tcl

grt: $(BUILD)/grt.odb

# ROUTE_ITERATIONS is the router's last pass (its -droute_end_iter). The
# default, 64, is the router's own: it stops at the first pass that ends with
# no violation, so a routed run goes to convergence. A smaller cap (0 runs
# the first pass alone) gives a routed database with the violations that are
# left, for trials of the stages after it; the cap is part of the stage's
# stamp. Route-03 ran the first pass alone and route-04 and route-05 ran
# passes 0 and 1, on the earlier default of 1.
ROUTE_ITERATIONS ?= 64
export ROUTE_ITERATIONS
# Detailed routing takes most of the run, so it gets most of the cores; its
# result repeats at a fixed thread count.
ROUTE_THREADS ?= 14

$(STAMPS)/route.hash: $(BUILD)/grt.odb FORCE
	@STAMP_VALUES="ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" $(STAMP) $@ $(BUILD)/grt.odb flow/lib/load.tcl flow/lib/route.tcl flow/lib/scan_order.tcl $(SETUP)

$(BUILD)/route.odb: $(STAMPS)/route.hash
	openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(BUILD)/route.log flow/lib/route.tcl

route: $(BUILD)/route.odb

# ECO AND FINAL VIEWS
# ECO_ROUNDS sets the rounds of repair on the routed database
# ($(BLOCK_DIR)/eco.tcl). Every round ends in a detailed route of the whole
# block, so the stage runs with the router's threads.
ECO_ROUNDS ?= 1
export ECO_ROUNDS

$(STAMPS)/eco.hash: $(BUILD)/route.odb FORCE
	@STAMP_VALUES="ECO_ROUNDS=$(ECO_ROUNDS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" $(STAMP) $@ $(BUILD)/route.odb flow/lib/load.tcl flow/lib/eco.tcl flow/lib/scan_order.tcl flow/lib/hold.tcl flow/lib/eco_round.tcl flow/lib/extract.tcl flow/lib/grt_settings.tcl $(BLOCK_DIR)/eco.tcl $(SETUP) constraints/func.sdc grade/aging.tcl

$(BUILD)/eco.odb: $(STAMPS)/eco.hash
	openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(BUILD)/eco.log flow/lib/eco.tcl

eco: $(BUILD)/eco.odb

# The threshold swap keeps every wire, so the final stage routes nothing.
# It reads the round's extraction (eco.spef), written with eco.odb.
$(STAMPS)/final.hash: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco.odb $(BUILD)/eco.spef flow/lib/load.tcl flow/lib/swap.tcl flow/lib/scan_order.tcl flow/lib/eco_round.tcl $(SETUP) constraints/func.sdc grade/aging.tcl

$(BUILD)/final.odb: $(STAMPS)/final.hash
	openroad -no_init -no_splash -threads $(THREADS) -exit -log $(BUILD)/final.log flow/lib/swap.tcl

# The technology file lists its LEFs relative to the DEF's folder, so it is
# written beside the DEF.
KLAYOUT_TECH := $(BUILD)/klayout.lyt
ORFS_UTIL := /opt/orfs/flow/util
GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYOUT_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_256x32.lef

$(KLAYOUT_TECH): $(BUILD)/final.odb
	python3 $(ORFS_UTIL)/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $@ --lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD) --use-relative-paths

# The SRAM macros have no layout in the kit and stay empty cells. The
# stream reads a copy of the DEF with one wire segment a statement
# (scripts/def_stream.py), since the reader gives a joined path only the
# extensions of its end points.
$(BUILD)/final.gds: $(BUILD)/final.odb $(KLAYOUT_TECH) scripts/def_stream.py
	python3 scripts/def_stream.py $(BUILD)/final.def $(BUILD)/final_stream.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kofu_tme -rd in_def=$(BUILD)/final_stream.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
		-rd layer_map="" -r $(ORFS_UTIL)/def2stream.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(BUILD)/gds.log | head -20 || true

final: $(BUILD)/final.gds

# HAND-OFF VIEWS
# GDS, netlists, abstract and parasitics, the constraints of each mode, and a
# timing model at each corner, from the final database. Each corner's model
# is written in a session of its own, since with several corners loaded the
# fast model takes the slow clock to output.
$(BUILD)/views/done: $(BUILD)/final.gds flow/lib/views.tcl flow/lib/load.tcl $(SETUP) constraints/func.sdc constraints/shift.sdc grade/aging.tcl scripts/views_derate.py scripts/views_gds.py scripts/views_check.py
	rm -rf $(BUILD)/views
	mkdir -p $(BUILD)/views
	klayout -zz -rd gds=$(BUILD)/final.gds -r scripts/views_gds.py > $(BUILD)/views_gds.log 2>&1 || { cat $(BUILD)/views_gds.log; exit 1; }
	cp $(BUILD)/final.gds $(BUILD)/views/kofu_tme.gds
	VIEW_STEP=layout $(OPENROAD) -log $(BUILD)/views_layout.log flow/lib/views.tcl
	for mode in func shift; do \
		VIEW_STEP=constraints VIEW_MODE=$$mode $(OPENROAD) -log $(BUILD)/views_$$mode.log flow/lib/views.tcl || exit 1; \
	done
	for corner in slow typical fast; do \
		VIEW_STEP=model VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD)/views_$$corner.log flow/lib/views.tcl || exit 1; \
	done
	python3 scripts/views_check.py $(BUILD)/views > $(BUILD)/views_check.log 2>&1 || { cat $(BUILD)/views_check.log; exit 1; }
	cat $(BUILD)/views_check.log
	touch $@

views: $(BUILD)/views/done

# FULL SIGN-OFF
# Every check runs, and the target fails at the end if any of them failed.
SIGNOFF_OUT := build/signoff-full
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which
# is committed after a change that moves them.
SIGNOFF_ARGS ?=

signoff: $(BUILD)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log; \
	tail -1 $(BUILD)/signoff.log | grep -qE '^SIGNOFF (PASS|OPEN)' || status=1; \
	$(MAKE) final-checks || status=1; \
	exit $$status

final-checks: $(BUILD)/final.gds
	@status=0; \
	CHECK_DB=$(BUILD)/final.odb $(CHECK) -log $(BUILD)/check_cells_final.log scripts/check_cells.tcl || status=1; \
	CHECK_DB=$(BUILD)/final.odb $(CHECK) -log $(BUILD)/check_final.log scripts/check_floorplan.tcl || status=1; \
	for corner in slow typical fast; do \
		CHECK_DB=$(BUILD)/final.odb CHECK_CORNER=$$corner CHECK_TRUNKS=$(BUILD)/trunks_$$corner.txt \
			$(CHECK) -log $(BUILD)/check_clock_$$corner.log scripts/check_clock.tcl || status=1; \
	done; \
	python3 scripts/check_clock_layers.py $(BUILD)/final.def $(BUILD)/trunks_slow.txt || status=1; \
	$(MAKE) scan-sim NETLIST=$(BUILD)/final.v SCAN_SIMULATOR=verilator || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check-layout-cases || status=1; \
	exit $$status

# PICTURES
# The layout and the density map are drawn by klayout, since OpenROAD's
# pictures need a display.
$(BUILD)/%.png: $(BUILD)/%.odb flow/lib/images.tcl flow/lib/images.py
	IMAGE_DB=$< IMAGE_BOXES=$(BUILD)/$*.boxes $(CHECK) -log $(BUILD)/$*_images.log flow/lib/images.tcl
	IMAGE_BOXES=$(BUILD)/$*.boxes IMAGE_LAYOUT=$@ IMAGE_DENSITY=$(BUILD)/$*_density.png klayout -zz -r flow/lib/images.py

images: $(BUILD)/place.png

# PROJECT CHECKS
CHECK := BLOCK_DIR=$(BLOCK_DIR) BUILD=$(BUILD) PLATFORM=$(PLATFORM) $(OPENROAD)

check-floorplan: $(BUILD)/pdn.odb $(BUILD)/place_global.odb
	CHECK_DB=$(BUILD)/pdn.odb $(CHECK) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD)/place_global.odb $(CHECK) -log $(BUILD)/check_place_global.log scripts/check_floorplan.tcl

check-constraints: $(BUILD)/place_global.odb
	CHECK_DB=$< CHECK_MODE=func $(CHECK) -log $(BUILD)/check_func.log scripts/check_constraints.tcl
	CHECK_DB=$< CHECK_MODE=shift $(CHECK) -log $(BUILD)/check_shift.log scripts/check_constraints.tcl

check-cells: $(BUILD)/place.odb
	CHECK_DB=$< $(CHECK) -log $(BUILD)/check_cells.log scripts/check_cells.tcl
	CHECK_DB=$< $(CHECK) -log $(BUILD)/check_place.log scripts/check_floorplan.tcl

checks: check-floorplan check-constraints check-cells

early: $(BUILD)/place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/early

# CI
# A run counts only if its log ends on a verdict other than FAIL, so a crash
# that leaves no verdict fails too.
CI_SIGNOFF := build/signoff-ci

ci:
	mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF) 2>&1 | tee $(BUILD)/ci-signoff.log
	tail -1 $(BUILD)/ci-signoff.log | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
	$(MAKE) ci-flow
	$(MAKE) check-cases

ci-flow: $(BUILD)/place_global.odb
	$(MAKE) check-floorplan check-constraints
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place_global.odb --out $(BUILD)/ci-early 2>&1 | tee $(BUILD)/ci-early.log
	tail -1 $(BUILD)/ci-early.log | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'

# The model keeps its own build folder, which the exported BUILD would replace.
model:
	$(MAKE) -C model BUILD=../build/model

# BAD-INPUT CASES
# Each case damages a copy of a built database or brings its own constraints,
# and its check must fail.
check-cases: $(BUILD)/pdn.odb $(BUILD)/place_global.odb $(BUILD)/place.odb
	BLOCK_DIR=$(BLOCK_DIR) BUILD=$(BUILD) PLATFORM=$(PLATFORM) tclsh scripts/run_cases.tcl

# The clock cases need the tree and its global routes, so they run with the
# full sign-off.
check-layout-cases: $(BUILD)/cts.odb $(BUILD)/grt.odb
	BLOCK_DIR=$(BLOCK_DIR) BUILD=$(BUILD) PLATFORM=$(PLATFORM) tclsh scripts/run_cases.tcl tests/cases/layout

# SIMULATION CHECKS
# The scan shift runs on the gate netlist in NETLIST, which by default is
# written from SCAN_DB (the placed database of `make place`). The routed
# netlist goes in as NETLIST=build/flow/final.v. SCAN_SIMULATOR=verilator
# builds it in about 5 minutes and runs it in seconds, in two states, where
# Icarus takes about 11 minutes in four states.
SIM := build/sim
SIM_THREADS ?= 3
KIT_VERILOG ?= $(KIT)/verilog
SIM_MACROS := $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram7_256x32.v
SCAN_DB ?= $(BUILD)/place.odb
NETLIST ?= $(SIM)/place.v
SYNTH_NETLIST ?= $(BUILD)/synth.v
SIM_CELLS := $(SIM)/cells_icarus.v
SCAN_SIMULATOR ?= icarus
SCAN_CELLS := $(SIM)/cells_$(SCAN_SIMULATOR).v

.PHONY: scan-sim xcheck xcheck-rtl xcheck-synth check-sim-cases

$(SIM)/cells_%.v: scripts/sim_cells.py $(SIM_MACROS)
	python3 scripts/sim_cells.py $(KIT_VERILOG)/stdcell $@ --simulator $* --macros $(SIM_MACROS)

$(SIM)/place.v: $(SCAN_DB) scripts/write_netlist.tcl
	mkdir -p $(SIM)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -no_splash -threads $(SIM_THREADS) -exit \
		-log $(SIM)/write_netlist.log scripts/write_netlist.tcl

scan-sim: $(NETLIST) $(SCAN_CELLS)
	SIM_THREADS=$(SIM_THREADS) scripts/scan_sim.sh $(NETLIST) $(SCAN_CELLS) \
		$(SIM)/scan/$(SCAN_SIMULATOR)/$(basename $(notdir $(NETLIST))) $(SCAN_SIMULATOR)

xcheck-rtl: $(SIM_CELLS)
	@test -n "$(RTL_FILES)" || { echo "xcheck: no RTL files in $(RTL_LIST)"; exit 1; }
	scripts/xcheck.sh $(SIM)/xcheck/rtl $(SIM_CELLS) $(RTL_FILES)

xcheck-synth: $(SYNTH_NETLIST) $(SIM_CELLS)
	scripts/xcheck.sh $(SIM)/xcheck/synth $(SIM_CELLS) $(SYNTH_NETLIST)

xcheck: xcheck-rtl xcheck-synth

check-sim-cases: $(NETLIST) $(SIM_CELLS)
	SIM_PARALLEL=$(SIM_THREADS) scripts/run_sim_cases.sh $(NETLIST) $(SIM_CELLS) $(SIM)/cases
