{
  "top": "cal_partition",
  "files": [
    "rtl/cal_pkg.sv",
    "rtl/partition/cal_solver_pkg.sv",
    "rtl/common/cal_clock_gate.sv",
    "rtl/common/cal_clock_mux.sv",
    "rtl/common/cal_nonscan_flop.sv",
    "rtl/common/cal_reset_sync.sv",
    "rtl/common/cal_sync2.sv",
    "rtl/partition/cal_bist_engine.sv",
    "rtl/partition/cal_correlator.sv",
    "rtl/partition/cal_inverter.sv",
    "rtl/partition/cal_inverter_round.sv",
    "rtl/partition/cal_normal_acc.sv",
    "rtl/partition/cal_partition.sv",
    "rtl/partition/cal_reciprocal.sv",
    "rtl/partition/cal_regs.sv",
    "rtl/partition/cal_sampler.sv",
    "rtl/partition/cal_sequencer.sv",
    "rtl/partition/cal_solver.sv",
    "rtl/partition/cal_sram_1p.sv",
    "rtl/partition/cal_sram_2p.sv",
    "rtl/partition/cal_term_engine.sv",
    "rtl/partition/cal_update.sv",
    "rtl/partition/cal_weight_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "grysbok_cal_tb",
    "files": [
      "rtl/top/cal_beam_pipe.sv",
      "rtl/top/cal_bist_seq.sv",
      "rtl/top/cal_bridge_core.sv",
      "rtl/top/cal_bridge_ring.sv",
      "rtl/top/cal_merge_queue.sv",
      "rtl/top/cal_ring_node.sv",
      "rtl/top/cal_shift_clock_gen.sv",
      "rtl/top/cal_scan_link.sv",
      "rtl/top/cal_tap.sv",
      "rtl/top/cal_vector_dealer.sv",
      "rtl/top/cal_weight_merge.sv",
      "rtl/top/cal_weight_output.sv",
      "rtl/top/grysbok_cal.sv",
      "tb/tb_pkg.sv",
      "tb/vector_source.sv",
      "tb/beam_checker.sv",
      "tb/weight_sink.sv",
      "tb/ring_master.sv",
      "tb/tap_master.sv",
      "tb/grysbok_cal_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload",
      "tests/cases/r1",
      "tests/cases/r2",
      "tests/cases/saturation",
      "tests/cases/singular",
      "tests/cases/zero_then_normal",
      "tests/cases/channel_map",
      "tests/cases/long_solve"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure",
      "+test=ring",
      "+test=bist",
      "+test=saturation",
      "+test=singular",
      "+test=accumulators",
      "+test=test_clocks"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/grysbok/partition.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cal_partition/config.mk",
    "sdc": [
      "constraints/cal_partition/func.sdc"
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
