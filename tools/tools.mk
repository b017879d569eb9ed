# Tool commands

# The top Makefile calls the tools by these names only, so that a change of tools stays in this file

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck

# Stop in the recipe that first needs the platform, so that targets without it still run
flow_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_DIR = $(if $(FLOW_HOME),$(if $(wildcard $(flow_platform)/lib),$(flow_platform),$(error \
	FLOW_HOME=$(FLOW_HOME) has no platforms/ihp-sg13g2/lib)),$(error \
	FLOW_HOME is not set; set it to the flow's installation that holds platforms/ihp-sg13g2))
SRAM_MASTERS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(master)_slow_1p08V_125C.lib)

# Synthesis of one kit into a folder, with its estimate of cells, area and slack, from this checkout's RTL or
# from the rtl/ folder under SOURCE: $(call synthesize,KIT,FOLDER[,SOURCE])
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(SYNTH_THREADS) $(2) $(3) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; \
	grep -h "FLOW-040" $(2)/synth.log

# One layout stage: $(call layout_stage,SCRIPT)
layout_stage = FLOW_THREADS=$(LAYOUT_THREADS) $(LAYOUT) -exit -no_init -threads $(LAYOUT_THREADS) \
	-log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

# One layout stage with its databases in another folder: $(call layout_stage_in,SCRIPT,FOLDER)
layout_stage_in = STAGE_DIR=$(2) FLOW_THREADS=$(LAYOUT_THREADS) $(LAYOUT) -exit -no_init -threads $(LAYOUT_THREADS) \
	-log $(2)/logs/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(2)/logs/$(1).log; exit 1; }

# Hand-off views of one corner and mode, each in a session of its own: $(call layout_view,CORNER,MODE)
layout_view = VIEW_CORNER=$(1) VIEW_MODE=$(2) FLOW_THREADS=$(LAYOUT_THREADS) $(LAYOUT) -exit -no_init -threads $(LAYOUT_THREADS) \
	-log $(FLOW_DIR)/logs/views_$(2)_$(1).log flow/views.tcl > /dev/null || { tail -30 $(FLOW_DIR)/logs/views_$(2)_$(1).log; exit 1; }; \
	grep -h "written to" $(FLOW_DIR)/logs/views_$(2)_$(1).log

# A check script in the layout tool: $(call layout_check,SCRIPT,LOG,TAG). It shows the script's own lines,
# which begin with TAG in either case, and fails where the script fails or the router reports a pin that
# it found no way into (DRT-0073).
layout_check = FLOW_THREADS=$(LAYOUT_THREADS) $(LAYOUT) -exit -no_init -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null; \
	status=$$?; grep -hi "^$(3)" $(2); \
	if grep -h "DRT-0073" $(2); then status=1; fi; \
	test $$status -eq 0 || { grep -qi "^$(3).*fail" $(2) || tail -20 $(2); exit 1; }

# The same for CI: --no-guess stops at a constraint that matches nothing and at every other dropped or
# guessed object. Its checks at the end of a run judge a finished layout, so CI takes it for the stages
# before placement, which read the same constraints on the same names.
layout_stage_strict = FLOW_THREADS=$(LAYOUT_THREADS) $(LAYOUT) --no-guess -exit -no_init -threads $(LAYOUT_THREADS) \
	-log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

# Equivalence of a layout netlist with the RTL: $(call prove_equivalence,NETLIST,FOLDER).
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. Scan is held off, and scan data pins that wait for stitching are
# tied low in the copy; both clocks are listed and the pulse rule is off, since the design has two clocks.
# An x of the RTL is compared as an x (golden_x free); registers without a reset may start as the
# proof needs once the reset has been seen.
prove_equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
	$(SYNTHESIS) ref --top beamformer $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(IHP_RTL) > $(2)/ref.log 2>&1 && \
	python3 tools/equivalence_netlist.py $(1) $(2)/in/net.v && cp -r $(SYNTH_DIR)/stages $(2)/in/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'beamformer'"; \
	  echo "verilog_design2_top: 'beamformer'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "reset: {rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml && \
	cd $$(realpath $(2)) && $(EQUIVALENCE) --config job.yaml

# Worst setup slack of the sky130 netlist at ss_100C_1v60 by the synthesis estimate, with its latest
# paths: $(call sky130_timing,FOLDER,PERIOD). It fails on a missing netlist, estimate or summary, on an
# estimate made at another period, on a line it cannot read and on a negative slack.
sky130_timing = python3 tools/sky130_timing.py $(1) $(2)

comma := ,
space := $(subst ,, )
