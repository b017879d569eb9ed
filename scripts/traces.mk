# Trace comparison of the IHP and sky130 netlists

TRACES_DIR = build/traces

.PHONY: traces

# Synthesis first, so that both netlists follow the RTL of the moment
traces:
	$(MAKE) synth synth-sky130
	TRACE_BUILD=$(CURDIR)/$(TRACES_DIR) scripts/compare_traces.sh
