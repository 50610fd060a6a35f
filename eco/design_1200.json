{
  "top": "granadilla",
  "files": [
    "build/grade_1200/src/rtl/allocator.sv",
    "build/grade_1200/src/rtl/clock_gate.sv",
    "build/grade_1200/src/rtl/control_path.sv",
    "build/grade_1200/src/rtl/crossbar.sv",
    "build/grade_1200/src/rtl/engine_output.sv",
    "build/grade_1200/src/rtl/estimator.sv",
    "build/grade_1200/src/rtl/exchange.sv",
    "build/grade_1200/src/rtl/key_hash.sv",
    "build/grade_1200/src/rtl/lane.sv",
    "build/grade_1200/src/rtl/lane_buffer.sv",
    "build/grade_1200/src/rtl/output_staging.sv",
    "build/grade_1200/src/rtl/partition_buffer.sv",
    "build/grade_1200/src/rtl/phase_control.sv",
    "build/grade_1200/src/rtl/register_file.sv",
    "build/grade_1200/src/rtl/replication_queue.sv",
    "build/grade_1200/src/rtl/row_input.sv",
    "build/grade_1200/src/rtl/sketch_hash.sv",
    "build/grade_1200/src/rtl/sketch_merge.sv",
    "build/grade_1200/src/rtl/sketch_update.sv",
    "build/grade_1200/src/rtl/sram_partition.sv",
    "build/grade_1200/src/rtl/sram_queue.sv",
    "build/grade_1200/src/rtl/sram_sketch.sv",
    "build/grade_1200/src/rtl/synchronizer.sv",
    "build/grade_1200/src/rtl/granadilla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/grade_1200/src/tb/granadilla_tb_pkg.sv",
      "build/grade_1200/src/tb/granadilla_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade_1200/src/tb/vectors"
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
  "model": "build/grade_1200/src/model/granadilla_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/granadilla_1200_func.sdc"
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
