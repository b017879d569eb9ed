# Port trace comparisons

TRACES_DIR = build/traces
ROUTED_NETLIST = $(LAYOUT_DIR)/9_final.v

.PHONY: traces

# The routed netlist is taken as the layout left it, and never rebuilt or replaced here; the sky130
# netlist is synthesized first, so that it follows the RTL of the moment
traces:
	@test -s $(ROUTED_NETLIST) || { echo "missing routed netlist $(ROUTED_NETLIST); run make eco first"; exit 1; }
	$(MAKE) $(REFERENCE_DIR)/beamformer.v
	TRACE_BUILD=$(CURDIR)/$(TRACES_DIR) IHP_NETLIST=$(CURDIR)/$(ROUTED_NETLIST) \
		SKY130_NETLIST=$(CURDIR)/$(REFERENCE_DIR)/beamformer.v TRACE_SOURCE=$(CURDIR)/$(RTL_SOURCE) \
		scripts/compare_traces.sh

# Beam port of the patched RTL against the RTL of release 1.3, in the same trace testbench. The
# compare target judges the traces of the last run again without simulating.
TRACE_RELEASE_DIR = build/trace_release

.PHONY: trace-release trace-release-compare

trace-release: $(RTL_SOURCE)/patched
	TRACE_BUILD=$(CURDIR)/$(TRACE_RELEASE_DIR) TRACE_SOURCE=$(CURDIR)/$(RTL_SOURCE) scripts/trace_release.sh

trace-release-compare:
	TRACE_BUILD=$(CURDIR)/$(TRACE_RELEASE_DIR) scripts/trace_release.sh --compare
