{
  "top": "hooghly_mcs",
  "files": [
    "rtl/hooghly_pkg.sv",
    "rtl/age_matrix.sv",
    "rtl/apb_registers.sv",
    "rtl/arrival_stage.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_state.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_or.sv",
    "rtl/command_path.sv",
    "rtl/count_crossing.sv",
    "rtl/dfi_command.sv",
    "rtl/dfi_read_data.sv",
    "rtl/dfi_write_data.sv",
    "rtl/hooghly_mcs.sv",
    "rtl/issue_delay.sv",
    "rtl/lowest_one.sv",
    "rtl/queue_core.sv",
    "rtl/read_buffer.sv",
    "rtl/read_queue.sv",
    "rtl/read_return.sv",
    "rtl/regfile_64x64.sv",
    "rtl/request_fifo.sv",
    "rtl/request_ingress.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/row_predictor.sv",
    "rtl/scheduler.sv",
    "rtl/slot_release_fifo.sv",
    "rtl/sram_256x32.sv",
    "rtl/synchronizer.sv",
    "rtl/write_buffer.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fclk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "mclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hooghly_mcs_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/scoreboard.sv",
      "tb/dram_model.sv",
      "tb/ddr5_checker.sv",
      "tb/apb_agent.sv",
      "tb/mesh_agent.sv",
      "tb/hooghly_mcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=drain",
      "+test=starve",
      "+test=refresh",
      "+test=full",
      "+test=apb",
      "+test=random +seed=1",
      "+test=reset_mclk",
      "+test=reset_fclk",
      "+test=reset_pclk",
      "+test=reset_min"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hooghly_mcs.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mclk_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
