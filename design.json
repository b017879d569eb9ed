{
  "top": "beamformer",
  "files": [
    "rtl/beam_combiner.v",
    "rtl/beam_demod.v",
    "rtl/beam_output.v",
    "rtl/beam_slots.v",
    "rtl/beam_unit.v",
    "rtl/beamformer.v",
    "rtl/correlator.v",
    "rtl/correlator_delay.v",
    "rtl/correlator_energy.v",
    "rtl/correlator_mac.v",
    "rtl/correlator_metrics.v",
    "rtl/correlator_slot.v",
    "rtl/covariance.v",
    "rtl/covariance_accumulator.v",
    "rtl/covariance_cmul.v",
    "rtl/detector.v",
    "rtl/memory_compare.v",
    "rtl/memory_test.v",
    "rtl/ram_arbiter.v",
    "rtl/register_block.v",
    "rtl/register_core.v",
    "rtl/register_host.v",
    "rtl/reset_sync.v",
    "rtl/snapshot_writer.v",
    "rtl/solver.v",
    "rtl/sync_bit.v",
    "rtl/ihp/clock_gate.v",
    "rtl/ihp/reset_mux.v",
    "rtl/ihp/sram_1024x64.v",
    "rtl/ihp/sram_256x64.v",
    "rtl/ihp/sram_512x64.v"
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
      "tb/beamformer_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=burst +seed=9",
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
