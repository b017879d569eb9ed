# Ticino-BF beamformer

THREADS ?= 6
SYNTH_DIR = build/synth
SKY130_DIR = build/synth_sky130
FLOW_DIR = build/flow
EQUIVALENCE_DIR = build/equivalence
CONFIG = signoff/beamformer.toml

include tools/tools.mk

RTL = $(sort $(wildcard rtl/*.v))
IHP_RTL = $(RTL) $(sort $(wildcard rtl/ihp/*.v))
SKY130_RTL = $(RTL) $(sort $(wildcard rtl/sky130/*.v))
SDC = $(wildcard constraints/*.sdc)
FLOW_COMMON = flow/settings.tcl flow/common.tcl
stage = $(if $(STRICT),$(call layout_stage_strict,$(1)),$(call layout_stage,$(1)))

.PHONY: all synth synth-sky130 floorplan place early ci-flow ci-early check-floorplan equivalence clean

all: place

# Synthesis for IHP, and the sky130 reference netlist
synth: $(SYNTH_DIR)/beamformer.v

$(SYNTH_DIR)/beamformer.v: $(IHP_RTL) $(SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,ihp,$(SYNTH_DIR))

synth-sky130: $(SKY130_DIR)/beamformer.v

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

$(FLOW_DIR)/4_global.odb: $(FLOW_DIR)/3_grid.odb flow/global_place.tcl flow/checks.tcl
	$(call layout_stage,global_place)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_global.odb flow/place.tcl flow/checks.tcl flow/report_timing.tcl
	$(call layout_stage,place)
	@head -17 $(FLOW_DIR)/reports/setup.txt

# Each stage writes its DEF beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

floorplan: $(FLOW_DIR)/3_grid.odb

place: $(FLOW_DIR)/5_place.odb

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
	$(MAKE) STRICT=1 -W $(SYNTH_DIR)/beamformer.v $(FLOW_DIR)/4_global.odb

ci-early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_DIR)/4_global.def

equivalence: ci-flow
	$(call prove_equivalence,$(FLOW_DIR)/4_global.v,$(EQUIVALENCE_DIR))

clean:
	rm -rf $(SYNTH_DIR) $(SKY130_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR)
