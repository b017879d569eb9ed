include = "signoff/beamformer_eco.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/beamformer.v"
def = "build/eco/flow/9_final.def"
gds = "build/eco/flow/9_final.gds"

# The change touches metal and vias alone: every cell, fill cell and place of the released layout,
# its ports, pins and outline, and the grid's top layer stay as they were
[frozen]
start = "build/flow/9_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "release 1.5 is the 1.3 layout changed in metal and vias only, with spare cells"

[[mode]]
name = "func"
sdc = ["constraints/beamformer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beamformer_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The kit's behavioural core with a memory defect that the bench can arm for the memory test
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_512x64_defect.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_*.u_macro/A_DOUT*"]
reason = "the SRAM views give an output load limit of 6.4e-14 pF, farads written as picofarads; the SDC holds these pins to 0.064 pF, where their load tables end"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from reg_clk flops to clk flops; it holds the data for half a shift cycle against the skew between the two trees"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 8 chains after placement"

# Idle scan ports in operation, with the budget that the plan gives them in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_reg_reset.stage2"]
to = ["u_regs.u_core_reset_seen.stage1", "u_regs.u_reg_reset_seen.stage1"]
modes = ["func"]
reason = "each synchronized reset enters the other domain only at the data input of a two-flop synchronizer there, which synchronizes its assertion as well as its release; every use in that domain, the clears of its end of the handshake included, comes from that synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the reset pins drive the flops directly"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_host.request_toggle", "u_regs.u_core.response_toggle"]
reason = "request and response toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host.bus_kind", "u_regs.u_host.bus_addr", "u_regs.u_host.bus_data", "u_regs.u_core.response_data"]
reason = "held request and response buses, taken only after the synchronized toggle has changed"

# Core status into the register side
[[crossing]]
scheme = "synchroniser"
from = ["core_idle_q"]
reason = "registered core idle flag shown in STATUS and read by the register side before a table load"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.filling"]
reason = "channel fill flags shown in STATUS, each one bit that changes once after a core reset"

# Lost-work flag into the register side
[[crossing]]
scheme = "synchroniser"
from = ["lost"]
reason = "registered lost-work flag shown in STATUS bit 5, one bit that changes once after a core reset"

# The change's bench on the release 1.3 RTL, which has no LOST and the old ID. The 1.3 RTL has no
# rtl/reset_seen.v, so the design description drops that file.
[[fault]]
name = "change_without_rtl"
build = "rm -f eco/rtl.patch build/eco/src/patched && make eco-src && sed -i /reset_seen/d eco/design.json"
fails = "bench"

# Faults for the crossing checks of the testbench
# The sign-off bench reaches the design through its ports only, so these checks are bound
# into register_block by tb/run_bench.sh, and each fault is judged by that runner.
[[fault]]
name = "request_bus_late"
patch = "tests/faults/request_bus_late.patch"
command = "tb/run_bench.sh registers"
says = "request bus changed before the response came back"

[[fault]]
name = "request_bus_early_change"
patch = "tests/faults/request_bus_early_change.patch"
command = "tb/run_bench.sh registers"
says = "request bus changed before the core took it"

[[fault]]
name = "response_early"
patch = "tests/faults/response_early.patch"
command = "tb/run_bench.sh registers"
says = "before the register side took it"

# Faults for the register unit bench's arrival-spread cases, planted in the patched copy: the
# register side sees the core reset asynchronously again, or takes a response in the cycle in
# which it sees the core go down, or the core's control write to the memory test escapes the
# clear of its end of the handshake
[[fault]]
name = "reset_seen_async"
build = "make eco-src && patch -p1 -s -d build/eco/src < tests/faults/reset_seen_async.patch"
command = "build/eco/src/tb/unit/run_control.sh registers"
says = "no reg_ack for the access in the core reset"

[[fault]]
name = "finish_without_core_down"
build = "make eco-src && patch -p1 -s -d build/eco/src < tests/faults/finish_without_core_down.patch"
command = "build/eco/src/tb/unit/run_control.sh registers"
says = "though the core never answered"

[[fault]]
name = "control_write_uncleared"
build = "make eco-src && patch -p1 -s -d build/eco/src < tests/faults/control_write_uncleared.patch"
command = "build/eco/src/tb/unit/run_control.sh registers"
says = "test_control_write high at a clk edge after the register reset"

# Fault for the latency checks, which tb/run_bench.sh binds into beam_unit
[[fault]]
name = "beam_stage_added"
patch = "tests/faults/beam_stage_added.patch"
command = "tb/run_bench.sh nominal"
says = "has no sample in the port register 11 cycles later"

# Faults for the schedule checks of the runner: covariance and solve time per candidate, and no
# late drop in the burst runs, which the bench itself accepts
[[fault]]
name = "solve_late"
patch = "tests/faults/solve_late.patch"
command = "tb/run_bench.sh nominal"
says = "from covariance start to weights written, above 2600"

[[fault]]
name = "deadline_short"
patch = "tests/faults/deadline_short.patch"
command = "tb/run_bench.sh burst"
says = "candidates late, expected none"

# Faults for the memory test checks of the testbench: a test write bit and a test address bit of one
# IHP wrapper stuck, and one comparator that never sees a read
[[fault]]
name = "bist_din_stuck"
patch = "tests/faults/bist_din_stuck.patch"
command = "tb/run_bench.sh late_channel"
says = "address 255: register 0x16 reads 0x80510011"

[[fault]]
name = "bist_addr_stuck"
patch = "tests/faults/bist_addr_stuck.patch"
command = "tb/run_bench.sh overrun"
says = "MBIST_STATUS 0x00001802 at the end, expected 0x00000802"

[[fault]]
name = "compare_blind"
patch = "tests/faults/compare_blind.patch"
command = "tb/run_bench.sh overrun"
says = "MBIST_STATUS 0x00000002 at the end, expected 0x00000802"

# The release trace comparison, on copies of the built traces with one beam sample changed in the
# current RTL's; make signoff builds them first
[[fault]]
name = "beam_sample_changed"
build = "python3 tests/faults/change_beam_sample.py"
command = "make trace-release-compare"
says = "TRACE RELEASE FAIL"
needs = ["build/trace_release/release_small.trace", "build/trace_release/current_small.trace", "build/trace_release/release_workload.trace", "build/trace_release/current_workload.trace"]

# Planted faults for the project's own checks. The floorplan and scan commands mark the changed
# database as up to date with -o, because the copy may hold only the built files under needs, and
# make would otherwise rebuild the layout from synthesis.
[[fault]]
name = "ring_macro_turned"
build = "tests/faults/turn_macro.sh build/eco/flow/9_final.def"
command = "make -o build/eco/flow/9_final.odb check-floorplan CHECK_DEF=build/eco/flow/9_final.def"
says = "FAIL  u_ring1 orientation R0 (plan MX)"
needs = ["build/eco/flow/9_final.def"]

[[fault]]
name = "spare_input_untied"
build = "python3 tests/faults/untie_spare.py build/eco/flow/9_final.def"
command = "make -o build/eco/flow/9_final.odb check-spares"
says = "is floating, not tied"
needs = ["build/eco/flow/9_final.def", "build/eco/flow/reports/metal_change.txt"]

[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/skip_scan_flop.py build/eco/flow/9_final.v"
command = "make -o build/eco/flow/9_final.odb scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/eco/flow/9_final.v", "build/eco/flow/reports/scan_chains.txt"]

[[fault]]
name = "beam_gate_swapped"
build = "python3 tests/faults/swap_gate.py build/eco/flow/9_final.v"
command = "make traces"
says = "TRACES DIFFER"
needs = ["build/eco/flow/9_final.v", "build/eco/synth_sky130/beamformer.v"]
# Committed hand-off views, refreshed from the final layout by make views-commit
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

# View checks, each on a damaged copy of one built view
[[fault]]
name = "moved_lef_pin"
build = "tclsh tests/faults/move_pin.tcl build/views/beamformer.lef beam_valid"
command = "make check-lef"
says = "LEF CHECK FAIL"
needs = ["build/views/beamformer.lef", "build/eco/flow/9_final.def", "build/views_work/antenna.txt"]

[[fault]]
name = "dropped_model_arc"
build = "tclsh tests/faults/drop_arc.tcl build/views/beamformer_func_slow_1p08V_125C.lib snap_valid"
command = "make check-liberty"
says = "snap_valid hold: model untimed"
needs = ["build/views/beamformer_func_slow_1p08V_125C.lib", "build/views/beamformer_scan_slow_1p08V_125C.lib", "build/views/beamformer_func_typ_1p20V_25C.lib", "build/views/beamformer_scan_typ_1p20V_25C.lib", "build/views/beamformer_func_fast_1p32V_m40C.lib", "build/views/beamformer_scan_fast_1p32V_m40C.lib"]

# The tree stage's SRAM clock check, on a copy of its layout with a ring macro's clock moved to a far leaf
[[fault]]
name = "sram_clock_moved"
build = "python3 tests/faults/move_sram_clock.py"
command = "make check-sram-clocks"
says = "SRAM CLOCKS FAIL: u_ring0 (u_ring0.u_macro) at slow"
needs = ["build/flow/7_cts.def"]

# Abstract checks, each on a damaged copy of the built abstract or of one built model
[[fault]]
name = "obstructed_abstract_pin"
build = "tclsh tests/faults/obstruct_pin.tcl build/views/beamformer.lef beam_valid"
command = "make check-abstract"
says = "on an obstruction: {beam_valid on Metal3}"
needs = ["build/views/beamformer.lef", "build/views/beamformer_func_typ_1p20V_25C.lib"]

[[fault]]
name = "lowered_supply_pin"
build = "tclsh tests/faults/lower_supply_pin.tcl build/views/beamformer.lef VDD"
command = "make check-abstract"
says = "VDD has no TopMetal1 shape"
needs = ["build/views/beamformer.lef", "build/views/beamformer_func_typ_1p20V_25C.lib"]

[[fault]]
name = "obstructed_lef_pin"
build = "tclsh tests/faults/obstruct_pin.tcl build/views/beamformer.lef beam_valid"
command = "make check-lef"
says = "beam_valid: Metal3 obstruction over the pin or its way to the die edge"
needs = ["build/views/beamformer.lef", "build/eco/flow/9_final.def", "build/views_work/antenna.txt", "build/views/beamformer_func_slow_1p08V_125C.lib", "build/views/beamformer_scan_slow_1p08V_125C.lib", "build/views/beamformer_func_typ_1p20V_25C.lib", "build/views/beamformer_scan_typ_1p20V_25C.lib", "build/views/beamformer_func_fast_1p32V_m40C.lib", "build/views/beamformer_scan_fast_1p32V_m40C.lib"]

[[fault]]
name = "changed_model_area"
build = "tclsh tests/faults/change_area.tcl build/views/beamformer_func_slow_1p08V_125C.lib"
command = "make check-lef"
says = "Liberty area 5275698.256 um2 of beamformer differs from the LEF size"
needs = ["build/views/beamformer.lef", "build/eco/flow/9_final.def", "build/views_work/antenna.txt", "build/views/beamformer_func_slow_1p08V_125C.lib", "build/views/beamformer_scan_slow_1p08V_125C.lib", "build/views/beamformer_func_typ_1p20V_25C.lib", "build/views/beamformer_scan_typ_1p20V_25C.lib", "build/views/beamformer_func_fast_1p32V_m40C.lib", "build/views/beamformer_scan_fast_1p32V_m40C.lib"]

[[fault]]
name = "optimistic_model_arc"
# 30 ps: in the release 1.3 views the model reads snap_data[69]'s hold 17 ps pessimistic (1.2: 18 ps),
# and the check allows 5 ps more than the flat block, so a shift of 22 ps or less passes unseen
build = "tclsh tests/faults/optimistic_arc.tcl build/views/beamformer_func_slow_1p08V_125C.lib 'snap_data[69]' hold_rising -0.030"
command = "make check-liberty"
says = "snap_data[69] hold: model"
needs = ["build/views/beamformer_func_slow_1p08V_125C.lib", "build/views/beamformer_scan_slow_1p08V_125C.lib", "build/views/beamformer_func_typ_1p20V_25C.lib", "build/views/beamformer_scan_typ_1p20V_25C.lib", "build/views/beamformer_func_fast_1p32V_m40C.lib", "build/views/beamformer_scan_fast_1p32V_m40C.lib"]

[[fault]]
name = "internal_handoff_sdc"
build = "tclsh tests/faults/internal_sdc.tcl build/views/beamformer_func_slow_1p08V_125C.sdc"
command = "make check-handoff-sdc"
says = "'get_pins' is not a port or clock query"
needs = ["build/views/beamformer_func_slow_1p08V_125C.lib", "build/views/beamformer_scan_slow_1p08V_125C.lib", "build/views/beamformer_func_typ_1p20V_25C.lib", "build/views/beamformer_scan_typ_1p20V_25C.lib", "build/views/beamformer_func_fast_1p32V_m40C.lib", "build/views/beamformer_scan_fast_1p32V_m40C.lib"]

# The change's own comparison of the changed DEF with the released one, on a copy with one wire of an
# untouched net moved
[[fault]]
name = "held_wire_moved"
build = "python3 tests/faults/move_held_wire.py build/eco/flow/9_final.def"
command = "make eco-compare"
says = "clknet_leaf_5_reg_clk changed but is not touched"
needs = ["build/flow/9_final.def", "build/eco/flow/9_final.def", "build/eco/flow/reports/metal_change.txt"]
