{
  "top": "ieper_dec",
  "files": [
    "rtl/ieper_dec_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/bank_crossbar.sv",
    "rtl/lane/boundary_finder.sv",
    "rtl/lane/byte_decoder.sv",
    "rtl/lane/chunk_scheduler.sv",
    "rtl/lane/column_regions.sv",
    "rtl/lane/dec_lane.sv",
    "rtl/lane/flush_buffers.sv",
    "rtl/lane/heap_writer.sv",
    "rtl/lane/ingress_queue.sv",
    "rtl/lane/lane_decode.sv",
    "rtl/lane/lane_store.sv",
    "rtl/lane/offset_network.sv",
    "rtl/lane/promotion_unit.sv",
    "rtl/lane/record_framer.sv",
    "rtl/lane/schema_lookup.sv",
    "rtl/lane/schema_table.sv",
    "rtl/lane/segment_index.sv",
    "rtl/lane/window_control.sv",
    "rtl/top/boundary_merge.sv",
    "rtl/top/commit_sequencer.sv",
    "rtl/top/flush_merger.sv",
    "rtl/top/flush_port_register.sv",
    "rtl/top/ieper_dec.sv",
    "rtl/top/ingress_reader.sv",
    "rtl/top/length_decoder.sv",
    "rtl/top/output_fifo.sv",
    "rtl/top/record_ingress.sv",
    "rtl/top/record_splitter.sv",
    "rtl/top/reg_frontend.sv",
    "rtl/top/schema_ctrl.sv",
    "rtl/top/segment_control.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "ieper_dec_tb",
    "files": [
      "tb/ieper_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strings",
      "+test=errors",
      "+test=backpressure",
      "+test=commit",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=commit_core_reset",
      "+test=commit_reg_reset",
      "+test=idle",
      "+test=registers",
      "+test=dropped"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ieper_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "dec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/ieper_dec.tcl",
    "sdc": [
      "flow/constraints/ieper_dec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_values_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
