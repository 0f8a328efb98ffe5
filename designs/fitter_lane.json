{
  "top": "fitter_lane",
  "files": [
    "rtl/fitter_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/count_floor.sv",
    "rtl/weight_table.sv",
    "rtl/phase_multiplier.sv",
    "rtl/sum_pair.sv",
    "rtl/residual_weight.sv",
    "rtl/normal_sums.sv",
    "rtl/accumulator_control.sv",
    "rtl/accumulator.sv",
    "rtl/decay_filter.sv",
    "rtl/generator.sv",
    "rtl/lane_control.sv",
    "rtl/fitter_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fitter_tb",
    "files": [
      "rtl/solver_program_pkg.sv",
      "rtl/fp32_leading_zeros.sv",
      "rtl/fp32_fma.sv",
      "rtl/fp32_recip.sv",
      "rtl/fp32_max.sv",
      "rtl/solver_regfile.sv",
      "rtl/solver_rom.sv",
      "rtl/solver_core.sv",
      "rtl/solver.sv",
      "rtl/fp32_from_int.sv",
      "rtl/sums_store.sv",
      "rtl/pixel_state.sv",
      "rtl/lane_scheduler.sv",
      "rtl/sequencer.sv",
      "rtl/ingest.sv",
      "rtl/release_queue.sv",
      "rtl/result_output.sv",
      "rtl/register_file.sv",
      "rtl/axil_slave.sv",
      "rtl/control.sv",
      "rtl/bist_access.sv",
      "rtl/fitter.sv",
      "tb/fitter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=backpressure",
      "+test=axil",
      "+test=bist",
      "+test=numeric",
      "+test=framing",
      "+test=clamp",
      "+test=stalls +seed=5",
      "+test=extreme",
      "+test=release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fitter_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fitter_lane/config.mk",
    "sdc": [
      "constraints/fitter_lane.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
