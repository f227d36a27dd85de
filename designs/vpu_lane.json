{
  "top": "vpu_lane",
  "files": [
    "rtl/vpu_lane.sv",
    "rtl/vpu_lane_ctrl.sv",
    "rtl/vpu_rf.sv",
    "rtl/vpu_rf_bank.sv",
    "rtl/vpu_dpu*.sv",
    "rtl/vpu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vpu_top_tb",
    "files": [
      "rtl/vpu_top.sv",
      "rtl/vpu_op_queue.sv",
      "rtl/vpu_sequencer.sv",
      "rtl/vpu_scale_file.sv",
      "rtl/vpu_column.sv",
      "rtl/vpu_axil_port.sv",
      "rtl/vpu_csr.sv",
      "rtl/vpu_cfg_clock.sv",
      "rtl/vpu_reset_sync.sv",
      "rtl/vpu_sync.sv",
      "model/vpu_arith_pkg.sv",
      "model/vpu_model_pkg.sv",
      "tb/vpu_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=loads_stores",
      "+test=scales",
      "+test=banks",
      "+test=illegal",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_transfer",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpu_lane/config.mk",
    "sdc": [
      "flow/sdc/vpu_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fp8_macs_per_lane_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
