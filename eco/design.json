{
  "top": "beamformer",
  "files": [
    "build/eco/src/rtl/beam_combiner.v",
    "build/eco/src/rtl/beam_demod.v",
    "build/eco/src/rtl/beam_output.v",
    "build/eco/src/rtl/beam_slots.v",
    "build/eco/src/rtl/beam_unit.v",
    "build/eco/src/rtl/beamformer.v",
    "build/eco/src/rtl/correlator.v",
    "build/eco/src/rtl/correlator_delay.v",
    "build/eco/src/rtl/correlator_energy.v",
    "build/eco/src/rtl/correlator_mac.v",
    "build/eco/src/rtl/correlator_metrics.v",
    "build/eco/src/rtl/correlator_slot.v",
    "build/eco/src/rtl/covariance.v",
    "build/eco/src/rtl/covariance_accumulator.v",
    "build/eco/src/rtl/covariance_cmul.v",
    "build/eco/src/rtl/detector.v",
    "build/eco/src/rtl/memory_compare.v",
    "build/eco/src/rtl/memory_test.v",
    "build/eco/src/rtl/ram_arbiter.v",
    "build/eco/src/rtl/register_block.v",
    "build/eco/src/rtl/register_core.v",
    "build/eco/src/rtl/register_host.v",
    "build/eco/src/rtl/reset_seen.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/snapshot_writer.v",
    "build/eco/src/rtl/solver.v",
    "build/eco/src/rtl/sync_bit.v",
    "build/eco/src/rtl/ihp/clock_gate.v",
    "build/eco/src/rtl/ihp/reset_mux.v",
    "build/eco/src/rtl/ihp/sram_1024x64.v",
    "build/eco/src/rtl/ihp/sram_256x64.v",
    "build/eco/src/rtl/ihp/sram_512x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beamformer_tb",
    "files": [
      "build/eco/src/tb/beamformer_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=nominal +stamps=544 +seed=2",
      "+test=simultaneous +case=burst +seed=3",
      "+test=stalls +seed=4",
      "+test=overrun +seed=5",
      "+test=registers +stamps=544 +seed=6",
      "+test=core_reset +stamps=544 +seed=7",
      "+test=reg_reset +stamps=544 +seed=8",
      "+test=lost +case=burst +seed=9",
      "+test=reset_min +seed=10 +verilator+rand+reset+2",
      "+test=reset_min +seed=23 +verilator+rand+reset+2",
      "+test=late_channel +case=saturate +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bfmodel",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/beamformer_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
