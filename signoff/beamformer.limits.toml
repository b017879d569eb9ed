# Beamformer sign-off limits, from the requirements
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Core clock, 103 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

# Register clock, 25 MHz, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# West snapshot port
[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# East beam port
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# North register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Correlator: all hypotheses of one snapshot, at 6 lanes
[[goal]]
figure = "bench_max_corr_cycles"
max = 2150

# Solver: one unknown to the next
[[goal]]
figure = "bench_max_solve_step_cycles"
max = 4

# Beam latency, ring read to the east edge with the port ready
[[goal]]
figure = "bench_max_beam_latency_cycles"
max = 11

# The beam latency is fixed
[[goal]]
figure = "beam_latency_spread"
value = "bench_max_beam_latency_cycles - bench_min_beam_latency_cycles"
max = 0

# Candidates beamed per channel in one slot
[[goal]]
figure = "bench_slot_candidates"
min = 48

# Outline at the RTL freeze: 3314.40 x 1670.76 um, about 2:1 with the long side west to east,
# sized for 53% utilization; the die stays within 1% of it
[[goal]]
figure = "die_area_um2"
min = 5480000
max = 5540000
