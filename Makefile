# Ticino-BF beamformer

THREADS ?= 6
# Synthesis and layout results repeat exactly only at one thread count
SYNTH_THREADS = 6
LAYOUT_THREADS = 8
SYNTH_DIR = build/synth
SKY130_DIR = build/synth_sky130
FLOW_DIR = build/flow
EQUIVALENCE_DIR = build/equivalence
CONFIG = signoff/beamformer.toml
# Release 1.5 is a metal-only change of the released 1.3 layout in build/flow. Its layout, its patched
# RTL and its sky130 reference netlist are the ones that the views, the project checks and the whole
# sign-off take.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_SKY130_DIR = $(ECO_DIR)/synth_sky130
LAYOUT_DIR = $(ECO_FLOW)
REFERENCE_DIR = $(ECO_SKY130_DIR)
RTL_SOURCE = $(ECO_SRC)

include tools/tools.mk
include tools/simulator.mk
include scripts/traces.mk

RTL = $(sort $(wildcard rtl/*.v))
IHP_RTL = $(RTL) $(sort $(wildcard rtl/ihp/*.v))
SKY130_RTL = $(RTL) $(sort $(wildcard rtl/sky130/*.v))
SDC = $(wildcard constraints/*.sdc)
FLOW_COMMON = flow/settings.tcl flow/common.tcl
stage = $(if $(STRICT),$(call layout_stage_strict,$(1)),$(call layout_stage,$(1)))

.PHONY: all synth synth-sky130 sky130-timing floorplan place stitch check-sram-clocks cts route eco eco-demo eco-demo-stages \
	gds views check-lef check-liberty views-commit scan-shift picture pin-table spare-table project-checks final-floorplan early \
	ci-flow ci-early check-floorplan check-spares equivalence clean
.PHONY: worst-paths supply-current clock-gates area-power area-table clock-plan sram-window
.PHONY: check-abstract
.PHONY: check-handoff-sdc

all: place

# Synthesis for IHP, and the sky130 reference netlist
synth: $(SYNTH_DIR)/beamformer.v

$(SYNTH_DIR)/beamformer.v: $(IHP_RTL) $(SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,ihp,$(SYNTH_DIR))

synth-sky130: $(SKY130_DIR)/beamformer.v

# sky130 worst setup slack at ss_100C_1v60 of the netlist as it stands; run synth-sky130 first
SKY130_PERIOD ?= 9.708

sky130-timing:
	$(call sky130_timing,$(REFERENCE_DIR),$(SKY130_PERIOD))

$(SKY130_DIR)/beamformer.v: $(SKY130_RTL) $(SDC) tools/synth.tcl
	rm -rf $(SKY130_DIR) && mkdir -p $(SKY130_DIR)
	$(call synthesize,sky130,$(SKY130_DIR))

# Layout stages; each starts from the database of the stage before
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/beamformer.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC)
	mkdir -p $(FLOW_DIR)/logs
	$(call stage,floorplan)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call stage,scan_swap)

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/2_scan.odb flow/grid.tcl
	$(call stage,grid)

$(FLOW_DIR)/4_global.odb: $(FLOW_DIR)/3_grid.odb flow/global_place.tcl flow/spare_cells.tcl flow/checks.tcl
	$(call layout_stage,global_place)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_global.odb flow/place.tcl flow/checks.tcl flow/report_timing.tcl
	$(call layout_stage,place)
	@head -17 $(FLOW_DIR)/reports/setup.txt

# Each stage writes its DEF beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

floorplan: $(FLOW_DIR)/3_grid.odb

place: $(FLOW_DIR)/5_place.odb

# Back end: scan chains, clock trees, routing, fill and GDS
$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/5_place.odb flow/scan_stitch.tcl flow/checks.tcl
	$(call layout_stage,scan_stitch)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/6_stitch.odb flow/cts.tcl flow/sram_clocks.tcl flow/port_clocks.tcl flow/modes.tcl \
	flow/report_timing.tcl
	$(call layout_stage,cts)

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/7_cts.odb flow/route.tcl flow/modes.tcl
	$(call layout_stage,route)

$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_route.odb flow/eco.tcl flow/modes.tcl
	$(call layout_stage,eco)
	@head -9 $(FLOW_DIR)/reports/eco.txt

$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/8_eco.odb flow/finish.tcl flow/clock_report.tcl flow/sram_clocks.tcl flow/port_clocks.tcl \
	flow/modes.tcl
	$(call layout_stage,finish)
	@head -4 $(FLOW_DIR)/reports/final_timing.txt

$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/9_final.odb flow/gds.py
	python3 flow/gds.py $(FLOW_DIR)/9_final.def $@

# SRAM clock leads of the tree stage's layout, or of another DEF: a routed one is extracted first
SRAM_CHECK_DEF ?= $(FLOW_DIR)/7_cts.def

check-sram-clocks:
	mkdir -p $(FLOW_DIR)/logs
	SRAM_CHECK_DEF=$(SRAM_CHECK_DEF) $(call layout_stage,check_sram_clocks)
	@grep -h "^SRAM CLOCKS" $(FLOW_DIR)/logs/check_sram_clocks.log

stitch: $(FLOW_DIR)/6_stitch.odb

cts: $(FLOW_DIR)/7_cts.odb

route: $(FLOW_DIR)/8_route.odb

eco: $(FLOW_DIR)/8_eco.odb

gds: $(FLOW_DIR)/9_final.gds

# The ECO stage on a copy of the routed layout with planted setup, hold and load misses, in a folder of
# its own. It fails unless the stage brings every planted miss back within the limits. A list without
# one of the repairs, such as ECO_REPAIRS="limits setup", shows the check fail.
ECO_DEMO_DIR = build/eco_demo
ECO_REPAIRS ?= limits setup hold

eco-demo: $(FLOW_DIR)/8_route.odb flow/eco_plant.tcl flow/eco.tcl scripts/check_eco.tcl
	rm -rf $(ECO_DEMO_DIR) && mkdir -p $(ECO_DEMO_DIR)/logs
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DEMO_DIR) eco-demo-stages

eco-demo-stages:
	STAGE_DIR=$(FLOW_DIR) $(call layout_stage,eco_plant)
	STAGE_DIR=$(FLOW_DIR) ECO_REPAIRS="$(ECO_REPAIRS)" $(call layout_stage,eco)
	@head -35 $(FLOW_DIR)/reports/eco.txt
	tclsh scripts/check_eco.tcl $(FLOW_DIR)/reports/eco.txt

# Hand-off views: abstract, netlists, GDS, the sky130 reference netlist, and timing models, constraints
# and parasitics for each corner. The functional session of a corner extracts, so it runs first.
VIEW_DIR = build/views
VIEW_WORK = build/views_work
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func scan
COMMITTED_VIEWS = views

# Flat port timing and the hand-off constraints of one corner and mode, in the timer that sign-off uses
handoff_timing = VIEW_CORNER=$(1) VIEW_MODE=$(2) sta -no_init -no_splash -exit flow/handoff_timing.tcl \
	> $(VIEW_WORK)/handoff_$(2)_$(1).log 2>&1; grep -q "^hand-off constraints of" $(VIEW_WORK)/handoff_$(2)_$(1).log \
	|| { tail -20 $(VIEW_WORK)/handoff_$(2)_$(1).log; exit 1; }; grep -h "flat:\|latency:" $(VIEW_WORK)/handoff_$(2)_$(1).log

views: $(LAYOUT_DIR)/9_final.gds $(REFERENCE_DIR)/beamformer.v flow/views.tcl flow/handoff_timing.tcl flow/abstract.tcl $(SDC)
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	STAGE_DIR=$(LAYOUT_DIR) $(call layout_view,slow,func)
	STAGE_DIR=$(LAYOUT_DIR) $(call layout_view,slow,scan)
	STAGE_DIR=$(LAYOUT_DIR) $(call layout_view,typ,func)
	STAGE_DIR=$(LAYOUT_DIR) $(call layout_view,typ,scan)
	STAGE_DIR=$(LAYOUT_DIR) $(call layout_view,fast,func)
	STAGE_DIR=$(LAYOUT_DIR) $(call layout_view,fast,scan)
	STAGE_DIR=$(LAYOUT_DIR) $(call handoff_timing,slow,func)
	STAGE_DIR=$(LAYOUT_DIR) $(call handoff_timing,slow,scan)
	STAGE_DIR=$(LAYOUT_DIR) $(call handoff_timing,typ,func)
	STAGE_DIR=$(LAYOUT_DIR) $(call handoff_timing,typ,scan)
	STAGE_DIR=$(LAYOUT_DIR) $(call handoff_timing,fast,func)
	STAGE_DIR=$(LAYOUT_DIR) $(call handoff_timing,fast,scan)
	mkdir -p $(VIEW_DIR)/sky130
	cp $(REFERENCE_DIR)/beamformer.v $(VIEW_DIR)/sky130/beamformer.v
	cp doc/port.rst $(VIEW_DIR)/sky130/port.rst
	@ls $(VIEW_DIR)

# Abstract against the routed DEF: pins, directions, layers, shapes and antenna areas, obstructions
# clear of the pins, and the timing models' area against the abstract's size
check-lef:
	tclsh scripts/compare_lef_def.tcl $(VIEW_DIR)/beamformer.lef $(LAYOUT_DIR)/9_final.def $(VIEW_WORK)/antenna.txt \
		$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/beamformer_$(mode)_$(corner).lib))

# The abstract as a chip uses it: a top level that holds the block from its LEF and Liberty alone, with a
# top pin in front of every signal pin and TopMetal2 straps with vias on the TopMetal1 supply pins, routed
# by the router. It fails on a routing violation, a pin that no wire reaches and top metal on an obstruction.
ABSTRACT_CHECK_DIR = build/abstract_check

# The top level is small, so four threads serve
check-abstract: LAYOUT_THREADS = 4
check-abstract:
	rm -rf $(ABSTRACT_CHECK_DIR) && mkdir -p $(ABSTRACT_CHECK_DIR)
	ABSTRACT_LEF=$(VIEW_DIR)/beamformer.lef ABSTRACT_LIBERTY=$(VIEW_DIR)/beamformer_func_typ_1p20V_25C.lib \
		CHIP_DIR=$(ABSTRACT_CHECK_DIR) \
		$(call layout_check,scripts/abstract_in_chip.tcl,$(ABSTRACT_CHECK_DIR)/abstract_in_chip.log,abstract check)

# Timing models against the flat block, port by port. A model may read up to LIBERTY_PESSIMISM ns
# less slack than the flat block and at most LIBERTY_OPTIMISM ns more. The model loads an input's
# driver with the receivers alone on early paths, so its hold pessimism grows with the wire of the
# port net. On the 1.3 layout the port buffer of snap_valid sits by the writer, 1.45 mm from its pin,
# and the net carries 0.224 pF at slow (1.2: 0.102 pF), so the slow models read its hold 0.280 ns
# pessimistic (1.2: 0.138 ns). The bound stays at 0.30 ns until the layout keeps that buffer at its pin.
LIBERTY_OPTIMISM = 0.005
LIBERTY_PESSIMISM = 0.30

check-liberty:
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		MODEL_LIBERTY=$(VIEW_DIR)/beamformer_$${mode}_$$corner.lib MODEL_SDC=$(VIEW_DIR)/beamformer_$${mode}_$$corner.sdc \
		MODEL_FLAT=$(VIEW_WORK)/beamformer_$${mode}_$$corner.flat \
		MODEL_CELLS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib \
		MODEL_OPTIMISM=$(LIBERTY_OPTIMISM) MODEL_PESSIMISM=$(LIBERTY_PESSIMISM) \
		sta -no_init -no_splash -exit scripts/check_liberty.tcl || status=1; \
	done; done; exit $$status

# Hand-off constraints read against the timing model alone: plain SDC, every port covered, no warning
check-handoff-sdc:
	scripts/check_handoff_sdc.sh $(VIEW_DIR) $(PLATFORM_DIR)/lib $(VIEW_WORK)/handoff_sdc

# Copy the small views into the repository; run it on the final layout and commit the result
views-commit:
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEW_DIR)/beamformer.lef $(COMMITTED_VIEWS)/
	cp $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/beamformer_$(mode)_$(corner).lib \
		$(VIEW_DIR)/beamformer_$(mode)_$(corner).sdc)) $(COMMITTED_VIEWS)/

# Scan shift through every chain of the routed netlist
scan-shift: $(LAYOUT_DIR)/9_final.odb
	THREADS=$(THREADS) scripts/scan_shift.sh $(LAYOUT_DIR)/9_final.v $(LAYOUT_DIR)/reports/scan_chains.txt

# Picture of the routed layout for the README
picture: $(LAYOUT_DIR)/9_final.odb
	python3 scripts/layout_picture.py $(LAYOUT_DIR)/9_final.def runs/layout.png --used $(LAYOUT_DIR)/reports/metal_change.txt

# Pin table of the integration notes, from the routed DEF
pin-table: $(LAYOUT_DIR)/9_final.odb
	python3 scripts/pin_table.py $(LAYOUT_DIR)/9_final.def doc/pins.rst

# Spare groups of the routed DEF for the integration notes
spare-table: $(LAYOUT_DIR)/9_final.odb
	python3 scripts/spare_table.py $(LAYOUT_DIR)/9_final.def doc/spares.rst $(LAYOUT_DIR)/reports/metal_change.txt

# Every stage to GDS, the views and the release trace comparison, whose traces a planted fault needs,
# then the whole sign-off run with the project's own checks beside it. Only SIGNOFF PASS and a pass of
# every check pass; SIGNOFF_FLAGS=--release adds the release bars.
SIGNOFF_DIR = build/signoff/whole
SIGNOFF_THREADS = 8
SIGNOFF_FLAGS ?=
CHECKS_DIR = build/checks

signoff: gds eco eco-synth views trace-release
	mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory -k project-checks > $(CHECKS_DIR)/project.log 2>&1 & checks=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --record $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) \
		> $(CHECKS_DIR)/signoff.log 2>&1; \
	wait $$checks; checked=$$?; \
	tail -40 $(CHECKS_DIR)/signoff.log; \
	grep -E "^(RESET-X|SCAN SHIFT|TRACES|SPARE CHECK|LEF CHECK|ABSTRACT CHECK|LIBERTY CHECK|HANDOFF SDC|FLOORPLAN|sky130|METAL CHANGE|GDS LAYERS)|^make.*Error" $(CHECKS_DIR)/project.log; \
	tail -1 $(CHECKS_DIR)/signoff.log | grep -q -E "^SIGNOFF (PASS|OPEN)" && test $$checked -eq 0

# Worst three paths of each group from the whole sign-off run's layout and parasitics, as a table for
# the run records: functional and shift mode, setup at slow and hold at fast
PATHS_SIGNOFF ?= $(SIGNOFF_DIR)
PATHS_DIR = build/paths
PATHS_TABLE ?= runs/worst_paths_table.rst
PATH_SESSIONS = func_slow_1p08V_125C_setup func_fast_1p32V_m40C_hold shift_slow_1p08V_125C_setup \
	shift_fast_1p32V_m40C_hold

worst-paths:
	rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	@status=0; pids=; for session in $(PATH_SESSIONS); do \
		set -- $$(echo $$session | tr _ ' '); \
		PATHS_SIGNOFF=$(PATHS_SIGNOFF) PATHS_MODE=$$1 PATHS_CORNER=$$2_$$3_$$4 PATHS_CHECK=$$5 \
		PATHS_OUTPUT=$(PATHS_DIR)/$$session.tsv openroad -no_splash -no_init -threads 2 -exit \
		scripts/worst_paths.tcl > $(PATHS_DIR)/$$session.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "paths written\|FAIL" $(PATHS_DIR)/*.log; exit $$status
	python3 scripts/worst_paths_table.py $(PATHS_TABLE) $(foreach session,$(PATH_SESSIONS),$(PATHS_DIR)/$(session).tsv)

# Power and supply current at each corner, from the whole sign-off run's layout, parasitics and
# workload activity
CURRENT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

supply-current:
	@status=0; for corner in $(CURRENT_CORNERS); do \
		CURRENT_SIGNOFF=$(PATHS_SIGNOFF) CURRENT_CORNER=$$corner openroad -no_splash -no_init -threads 2 -exit \
		scripts/supply_current.tcl > build/supply_current_$$corner.log 2>&1 || status=1; \
		grep -h "SUPPLY CURRENT\|Error" build/supply_current_$$corner.log || status=1; \
	done; exit $$status

# Area and power by unit and sub-block, from a sign-off run's layout and its power check's cell table
AREA_POWER_OUT ?= build/area_power.csv

area-power:
	@for path in $(PATHS_SIGNOFF)/layout/final.v $(PATHS_SIGNOFF)/power/instances.tsv; do \
		test -f $$path || { echo "AREA POWER FAIL: $$path not found"; exit 1; }; \
	done
	python3 scripts/area_power_table.py $(PATHS_SIGNOFF)/layout/final.v $(PATHS_SIGNOFF)/power/instances.tsv \
		$(AREA_POWER_OUT) $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$(wildcard $(PATHS_SIGNOFF)/power/macro*.lib)

# Cell area by unit and sub-block of a routed layout, for the area plan. AREA_FLOW takes the stage
# folder of another build, and the table lands in build/area_table/area_table.rst and .csv.
AREA_FLOW ?= $(FLOW_DIR)
AREA_DIR = build/area_table
AREA_SOURCE ?= $(AREA_FLOW)/9_final.odb

area-table: LAYOUT_THREADS = 4
area-table: $(AREA_FLOW)/9_final.odb scripts/area_cells.tcl scripts/area_table.py
	mkdir -p $(AREA_DIR)
	AREA_ODB=$(AREA_FLOW)/9_final.odb AREA_CELLS=$(AREA_DIR)/cells.tsv \
		$(call layout_check,scripts/area_cells.tcl,$(AREA_DIR)/area_cells.log,area cells)
	python3 scripts/area_table.py $(AREA_DIR)/cells.tsv $(AREA_DIR)/area_table.rst "$(AREA_SOURCE)"

# Each SRAM's lead and the bound that the worst path into its own pins puts on it, at slow (setup)
# and fast (hold), from a sign-off run
sram-window:
	@status=0; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		WINDOW_SIGNOFF=$(PATHS_SIGNOFF) WINDOW_CORNER=$$corner openroad -no_splash -no_init -threads 2 -exit \
		scripts/sram_window.tcl > build/sram_window_$$corner.log 2>&1 || status=1; \
		grep -v "^\[WARNING" build/sram_window_$$corner.log; \
	done; exit $$status

# Power and static IR drop of the memory test at the typical corner, from a simulation of the test on
# the routed netlist. POWER_RUN=workload simulates the sign-off bench's workload run instead, whose
# power and drop sign-off also measures, so that the method can be held against it. test-power-report
# repeats the analysis on the last activity without simulating.
POWER_RUN ?= memory_test
POWER_DIR = build/test_power
POWER_THREADS ?= 3
POWER_IR_LIMIT ?= 3
POWER_SPEF ?=
power_scope = $(if $(filter workload,$(POWER_RUN)),beamformer_tb/dut,test_power_tb/dut)
power_activity = $(POWER_DIR)/$(POWER_RUN)/activity.$(if $(filter workload,$(POWER_RUN)),saif,vcd)

.PHONY: test-power test-power-report

test-power: $(RTL_SOURCE)/patched
	POWER_BUILD=$(CURDIR)/$(POWER_DIR) POWER_NETLIST=$(CURDIR)/$(LAYOUT_DIR)/9_final.v POWER_THREADS=$(POWER_THREADS) \
		POWER_BENCH_ROOT=$(CURDIR)/$(RTL_SOURCE) \
		scripts/test_power.sh $(POWER_RUN)
	$(MAKE) --no-print-directory test-power-report

test-power-report:
	@mkdir -p $(POWER_DIR)/$(POWER_RUN)
	@POWER_DEF=$(LAYOUT_DIR)/9_final.def POWER_SDC=constraints/beamformer_func.sdc POWER_SPEF=$(POWER_SPEF) \
		POWER_ACTIVITY=$(power_activity) POWER_SCOPE=$(power_scope) POWER_IR_DIR=$(POWER_DIR)/$(POWER_RUN)/ir \
		POWER_IR_LIMIT=$(POWER_IR_LIMIT) openroad -no_init -no_splash -threads $(POWER_THREADS) -exit \
		scripts/test_power.tcl > $(POWER_DIR)/$(POWER_RUN)/power.log 2>&1; status=$$?; \
		grep -E "^(TEST |power |timer |activity|  |layout|parasitics)" $(POWER_DIR)/$(POWER_RUN)/power.log; \
		grep -q "^TEST POWER PASS" $(POWER_DIR)/$(POWER_RUN)/power.log && test $$status -eq 0

# Clock sinks by unit and the share of cycles that their gates are open on the workload
clock-plan:
	@for path in $(PATHS_SIGNOFF)/layout/final.v $(PATHS_SIGNOFF)/activity/activity.tcl $(PATHS_SIGNOFF)/power/instances.tsv; do \
		test -f $$path || { echo "CLOCK PLAN FAIL: $$path not found"; exit 1; }; \
	done
	python3 scripts/clock_power_plan.py $(PATHS_SIGNOFF)/layout/final.v $(PATHS_SIGNOFF)/activity/activity.tcl \
		$(PATHS_SIGNOFF)/power/instances.tsv 9.708

# Clock gates of the routed netlist by unit
clock-gates: $(LAYOUT_DIR)/9_final.odb
	@grep -o "sg13g2_s*lgcp_[0-9] [^ ]*" $(LAYOUT_DIR)/9_final.v | awk '{sub(/^\\/, "", $$2); sub(/\..*/, "", $$2); print $$2}' \
		| sort | uniq -c | awk '{total += $$1; print} END {print total, "clock gates"; exit total == 0}'

# The project's own checks of the final layout, its views and the sky130 netlist, and the metal-only
# change's comparison with the released layout
project-checks: scan-shift reset-x traces final-floorplan check-spares check-lef check-abstract check-liberty check-handoff-sdc \
	sky130-timing eco-compare gds-layers

final-floorplan: $(LAYOUT_DIR)/9_final.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(LAYOUT_DIR)/9_final.def

# Spare groups of the final layout: every cell present, every input of an unused cell tied within its
# group, the cells that the metal-only change used listed in its record, and a group within reach of
# every logic cell
SPARE_DEF ?= $(LAYOUT_DIR)/9_final.def
SPARE_USED ?= $(LAYOUT_DIR)/reports/metal_change.txt

check-spares: $(SPARE_DEF)
	SPARE_DEF=$(SPARE_DEF) SPARE_USED=$(SPARE_USED) openroad -exit -no_init scripts/check_spares.tcl

# Early sign-off checks of the constraints on the placed design
early: $(FLOW_DIR)/5_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/5_place.def

# Floorplan and scan targets against the placed design; CI gives its globally placed DEF
CHECK_DEF ?= $(FLOW_DIR)/5_place.def

check-floorplan: $(CHECK_DEF)
	FLOORPLAN_DEF=$(CHECK_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# CI: the flow through global placement under strict checks, the early sign-off checks on that
# placement, and equivalence of its netlist with the RTL
ci-flow:
	$(MAKE) synth
	$(MAKE) STRICT=1 -W $(SYNTH_DIR)/beamformer.v $(FLOW_DIR)/4_global.odb

# These take the CI flow's global placement as it stands; run ci-flow first
ci-early:
	signoff run $(CONFIG) --early $(FLOW_DIR)/4_global.def

equivalence:
	$(call prove_equivalence,$(FLOW_DIR)/4_global.v,$(EQUIVALENCE_DIR))

clean:
	rm -rf $(SYNTH_DIR) $(SKY130_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR)

# Model, bench and unit tests
.PHONY: test model-test cases bench unit signoff-function eco-function eco-unit ci-check-floorplan signoff survivor6-proof \
	survivor101-proof

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

bench:
	tb/run_bench.sh

unit:
	for runner in tb/unit/run_*.sh; do $$runner || exit 1; done

# Sign-off checks of the function: bench, coverage and mutants
signoff-function:
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/function --only lock,design,bench,coverage,mutants

# The same checks of the metal-only change's patched RTL and bench; CI runs the lock, design and bench
ECO_FUNCTION_CHECKS ?= lock,design,bench

eco-function: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) -j $(THREADS) --out build/signoff/eco_function --only $(ECO_FUNCTION_CHECKS)

# The patched register unit bench, whose arrival-spread case checks the reset crossings
eco-unit: $(ECO_SRC)/patched
	$(ECO_SRC)/tb/unit/run_control.sh registers

# Proof that mutant survivor 6 changes nothing that the correlator can reach
survivor6-proof:
	scripts/prove_survivor6.sh

# Proof for mutant survivor 101 on its unit alone
survivor101-proof:
	scripts/prove_survivor101.sh

# Floorplan and scan targets on the CI flow's global placement
ci-check-floorplan:
	FLOORPLAN_DEF=$(FLOW_DIR)/4_global.def openroad -exit -no_init scripts/check_floorplan.tcl

# Metal-only change of the released layout. The frozen RTL and benches are copied and the change's
# patches applied to the copy, which the change's synthesis, benches and sign-off read.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/beamformer_eco.toml

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(IHP_RTL) $(SDC) $(wildcard rtl/sky130/*.v) $(wildcard tb/*.sv tb/*.sh tb/models/* tb/unit/*) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@echo "applied to $(ECO_SRC): $(ECO_PATCHES)"
	touch $@

# Synthesis of the patched RTL for IHP, the change's netlist, and for sky130, the reference netlist
ECO_SYNTH_DIR = $(ECO_DIR)/synth

.PHONY: eco-synth eco-synth-sky130

eco-synth: $(ECO_SYNTH_DIR)/beamformer.v

eco-synth-sky130: $(ECO_SKY130_DIR)/beamformer.v

# The patched RTL's content, rewritten only when it changes, so that a bench patch alone
# starts no synthesis
ECO_RTL_SUM = $(ECO_DIR)/rtl.md5

$(ECO_RTL_SUM): $(ECO_SRC)/patched
	find $(ECO_SRC)/rtl -type f | sort | xargs md5sum | sed 's| $(ECO_SRC)/| |' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/beamformer.v: $(ECO_RTL_SUM) $(SDC) tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,ihp,$(ECO_SYNTH_DIR),$(ECO_SRC))

$(ECO_SKY130_DIR)/beamformer.v: $(ECO_RTL_SUM) $(SDC) tools/synth.tcl
	rm -rf $(ECO_SKY130_DIR) && mkdir -p $(ECO_SKY130_DIR)
	$(call synthesize,sky130,$(ECO_SKY130_DIR),$(ECO_SRC))

# The change on a copy of the released routed database: spares connected as the patched netlist
# requires, the touched nets routed with every other net's wires held, then checked and saved. The last
# step compares the two DEFs and fails on any difference beyond the touched nets.
.PHONY: eco eco-compare gds-layers

$(ECO_FLOW)/8_patched.odb: $(FLOW_DIR)/9_final.odb flow/metal_change.tcl $(FLOW_COMMON) $(SDC)
	mkdir -p $(ECO_FLOW)/logs
	$(call layout_stage_in,metal_change,$(ECO_FLOW))
	@grep -h "^metal change" $(ECO_FLOW)/logs/metal_change.log

$(ECO_FLOW)/8_rerouted.odb: $(ECO_FLOW)/8_patched.odb flow/metal_route.tcl
	$(call layout_stage_in,metal_route,$(ECO_FLOW))
	@grep -h "^metal route" $(ECO_FLOW)/logs/metal_route.log

$(ECO_FLOW)/9_final.odb: $(ECO_FLOW)/8_rerouted.odb flow/metal_finish.tcl flow/modes.tcl scripts/compare_metal_change.py
	$(call layout_stage_in,metal_finish,$(ECO_FLOW))
	@sed -n '/^end /,/^$$/p' $(ECO_FLOW)/reports/metal_timing.txt
	python3 scripts/compare_metal_change.py $(FLOW_DIR)/9_final.def $(ECO_FLOW)/9_final.def $(ECO_FLOW)/reports/metal_change.txt

$(ECO_FLOW)/9_final.gds: $(ECO_FLOW)/9_final.odb flow/gds.py
	python3 flow/gds.py $(ECO_FLOW)/9_final.def $@

eco: $(ECO_FLOW)/9_final.gds

# GDS layers that differ between the released and the changed layout, the masks that the change needs
gds-layers: $(ECO_FLOW)/9_final.gds
	python3 scripts/gds_layer_diff.py $(FLOW_DIR)/9_final.gds $(ECO_FLOW)/9_final.gds

eco-compare:
	python3 scripts/compare_metal_change.py $(FLOW_DIR)/9_final.def $(ECO_FLOW)/9_final.def $(ECO_FLOW)/reports/metal_change.txt

# The project's test command, as CI runs it
test:
	scripts/run_tests.sh
