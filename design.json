{
  "top": "granadilla",
  "files": [
    "rtl/allocator.sv",
    "rtl/clock_gate.sv",
    "rtl/control_path.sv",
    "rtl/crossbar.sv",
    "rtl/engine_output.sv",
    "rtl/estimator.sv",
    "rtl/exchange.sv",
    "rtl/key_hash.sv",
    "rtl/lane.sv",
    "rtl/lane_buffer.sv",
    "rtl/output_staging.sv",
    "rtl/partition_buffer.sv",
    "rtl/phase_control.sv",
    "rtl/register_file.sv",
    "rtl/replication_queue.sv",
    "rtl/row_input.sv",
    "rtl/sketch_hash.sv",
    "rtl/sketch_merge.sv",
    "rtl/sketch_update.sv",
    "rtl/sram_partition.sv",
    "rtl/sram_queue.sv",
    "rtl/sram_sketch.sv",
    "rtl/synchronizer.sv",
    "rtl/granadilla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "granadilla_tb",
    "files": [
      "tb/granadilla_tb_pkg.sv",
      "tb/granadilla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scatter",
      "+test=broadcast",
      "+test=latency",
      "+test=overflow",
      "+test=stall",
      "+test=backtoback",
      "+test=review2",
      "+test=registers",
      "+test=reset",
      "+test=dense",
      "+test=recovery"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/granadilla_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/granadilla_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scatter_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
