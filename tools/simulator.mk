# Simulator: four-state reset check (Poppy)

SIMULATOR ?= poppy
RESET_X_DIR ?= build/reset_x
# Stop in the recipe that first needs the kit, so that targets without it still run
ihp_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_KIT = $(if $(PDK_ROOT),$(if $(wildcard $(ihp_kit)/sg13g2_sram/verilog),$(ihp_kit),$(error \
	PDK_ROOT=$(PDK_ROOT) has no ihp-sg13g2/libs.ref/sg13g2_sram/verilog)),$(error \
	PDK_ROOT is not set; set it to the folder that holds the ihp-sg13g2 kit))
IHP_SRAM_MODELS = $(IHP_KIT)/sg13g2_sram/verilog
IHP_CELL_MODELS = $(IHP_KIT)/sg13g2_stdcell/verilog

# Every register starts unknown; the kit's SRAM and cell models stand in for the macros and the clock gates.
.PHONY: reset-x
reset-x: $(RTL_SOURCE)/patched
	@mkdir -p $(RESET_X_DIR)
	@{ echo +define+FUNCTIONAL; \
	   for file in $(RTL_SOURCE)/rtl/*.v $(RTL_SOURCE)/rtl/ihp/*.v; do echo $$file; done; \
	   for size in 1024x64 512x64 256x64; do echo $(IHP_SRAM_MODELS)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo $(IHP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   echo -v $(IHP_CELL_MODELS)/sg13g2_stdcell.v; \
	   echo -v $(IHP_CELL_MODELS)/sg13g2_udp.v; \
	   echo tb/reset_x_tb.sv; } > $(RESET_X_DIR)/files.f
	$(SIMULATOR) sim -f $(RESET_X_DIR)/files.f --top reset_x_tb --seed 1 > $(RESET_X_DIR)/sim.log 2>&1 \
		|| { tail -20 $(RESET_X_DIR)/sim.log; exit 1; }
	@grep -v warning $(RESET_X_DIR)/sim.log
	@grep -q "^RESET-X PASS" $(RESET_X_DIR)/sim.log
