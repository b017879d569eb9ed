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
reason = "release 1.4 is the 1.3 layout changed in metal and vias only, with spare cells"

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
scheme = "reset"
from = ["u_core_reset.stage2", "u_reg_reset.stage2"]
modes = ["func"]
reason = "each synchronized reset clears the other domain's end of the handshake through a synchronizer of that domain"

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

# The change's bench on the release 1.3 RTL, which has no LOST and the old ID
[[fault]]
name = "change_without_rtl"
build = "rm -f eco/rtl.patch build/eco/src/patched && make eco-src"
fails = "bench"
