{
  "top": "granadilla",
  "files": [
    "build/revc/src/rtl/allocator.sv",
    "build/revc/src/rtl/clock_gate.sv",
    "build/revc/src/rtl/control_path.sv",
    "build/revc/src/rtl/crossbar.sv",
    "build/revc/src/rtl/engine_output.sv",
    "build/revc/src/rtl/estimator.sv",
    "build/revc/src/rtl/exchange.sv",
    "build/revc/src/rtl/key_hash.sv",
    "build/revc/src/rtl/lane.sv",
    "build/revc/src/rtl/lane_buffer.sv",
    "build/revc/src/rtl/output_staging.sv",
    "build/revc/src/rtl/partition_buffer.sv",
    "build/revc/src/rtl/phase_control.sv",
    "build/revc/src/rtl/register_file.sv",
    "build/revc/src/rtl/replication_queue.sv",
    "build/revc/src/rtl/row_input.sv",
    "build/revc/src/rtl/sketch_hash.sv",
    "build/revc/src/rtl/sketch_merge.sv",
    "build/revc/src/rtl/sketch_update.sv",
    "build/revc/src/rtl/sram_partition.sv",
    "build/revc/src/rtl/sram_queue.sv",
    "build/revc/src/rtl/sram_sketch.sv",
    "build/revc/src/rtl/synchronizer.sv",
    "build/revc/src/rtl/granadilla.sv"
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
      "build/revc/src/tb/granadilla_tb_pkg.sv",
      "build/revc/src/tb/granadilla_tb.sv"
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
