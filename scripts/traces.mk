# Trace comparison of the routed IHP netlist and the sky130 reference netlist

TRACES_DIR = build/traces
ROUTED_NETLIST = $(FLOW_DIR)/9_final.v

.PHONY: traces

# The routed netlist is taken as the layout left it, and never rebuilt or replaced here; the sky130
# netlist is synthesized first, so that it follows the RTL of the moment
traces:
	@test -s $(ROUTED_NETLIST) || { echo "missing routed netlist $(ROUTED_NETLIST); run make gds first"; exit 1; }
	$(MAKE) synth-sky130
	TRACE_BUILD=$(CURDIR)/$(TRACES_DIR) IHP_NETLIST=$(CURDIR)/$(ROUTED_NETLIST) scripts/compare_traces.sh
