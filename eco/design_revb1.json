{
  "top": "granadilla",
  "files": [
    "build/revb1/src/rtl/allocator.sv",
    "build/revb1/src/rtl/clock_gate.sv",
    "build/revb1/src/rtl/control_path.sv",
    "build/revb1/src/rtl/crossbar.sv",
    "build/revb1/src/rtl/engine_output.sv",
    "build/revb1/src/rtl/estimator.sv",
    "build/revb1/src/rtl/exchange.sv",
    "build/revb1/src/rtl/key_hash.sv",
    "build/revb1/src/rtl/lane.sv",
    "build/revb1/src/rtl/lane_buffer.sv",
    "build/revb1/src/rtl/output_staging.sv",
    "build/revb1/src/rtl/partition_buffer.sv",
    "build/revb1/src/rtl/phase_control.sv",
    "build/revb1/src/rtl/register_file.sv",
    "build/revb1/src/rtl/replication_queue.sv",
    "build/revb1/src/rtl/row_input.sv",
    "build/revb1/src/rtl/sketch_hash.sv",
    "build/revb1/src/rtl/sketch_merge.sv",
    "build/revb1/src/rtl/sketch_update.sv",
    "build/revb1/src/rtl/sram_partition.sv",
    "build/revb1/src/rtl/sram_queue.sv",
    "build/revb1/src/rtl/sram_sketch.sv",
    "build/revb1/src/rtl/synchronizer.sv",
    "build/revb1/src/rtl/granadilla.sv"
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
      "build/revb1/src/tb/granadilla_tb_pkg.sv",
      "build/revb1/src/tb/granadilla_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tb/vectors"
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
  "model": "build/eco/src/model/granadilla_model.py",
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
