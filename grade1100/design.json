{
  "top": "jihlava_psr",
  "files": [
    "build/grade1100/src/rtl/jihlava_psr.sv",
    "build/grade1100/src/rtl/psr_ahb_regs.sv",
    "build/grade1100/src/rtl/psr_clock_island.sv",
    "build/grade1100/src/rtl/psr_core_regs.sv",
    "build/grade1100/src/rtl/psr_edit_capture.sv",
    "build/grade1100/src/rtl/psr_edit_matcher.sv",
    "build/grade1100/src/rtl/psr_edit_path.sv",
    "build/grade1100/src/rtl/psr_edit_table.sv",
    "build/grade1100/src/rtl/psr_emit.sv",
    "build/grade1100/src/rtl/psr_emit_merger.sv",
    "build/grade1100/src/rtl/psr_emit_rotator.sv",
    "build/grade1100/src/rtl/psr_emit_skid.sv",
    "build/grade1100/src/rtl/psr_emit_walker.sv",
    "build/grade1100/src/rtl/psr_field_encoder.sv",
    "build/grade1100/src/rtl/psr_icg.sv",
    "build/grade1100/src/rtl/psr_index_writer.sv",
    "build/grade1100/src/rtl/psr_ingest.sv",
    "build/grade1100/src/rtl/psr_ingress.sv",
    "build/grade1100/src/rtl/psr_mbist.sv",
    "build/grade1100/src/rtl/psr_memory_steer.sv",
    "build/grade1100/src/rtl/psr_parser.sv",
    "build/grade1100/src/rtl/psr_parser_events.sv",
    "build/grade1100/src/rtl/psr_parser_lane.sv",
    "build/grade1100/src/rtl/psr_parser_select.sv",
    "build/grade1100/src/rtl/psr_sizing.sv",
    "build/grade1100/src/rtl/psr_slot_control.sv",
    "build/grade1100/src/rtl/psr_sram_128x64.sv",
    "build/grade1100/src/rtl/psr_sram_256x128.sv",
    "build/grade1100/src/rtl/psr_sram_256x32.sv",
    "build/grade1100/src/rtl/psr_sram_64x256.sv",
    "build/grade1100/src/rtl/psr_sync.sv",
    "build/grade1100/src/rtl/psr_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jihlava_psr_tb",
    "files": [
      "tb/psr_tb_stream_source.sv",
      "tb/psr_tb_stream_sink.sv",
      "tb/psr_tb_ahb_master.sv",
      "tb/psr_tb_tap_master.sv",
      "tb/jihlava_psr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=peak",
      "+test=idle",
      "+test=wake",
      "+test=edits",
      "+test=malformed",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=resets",
      "+test=ahb",
      "+test=mbist",
      "+test=mbist_fail"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade1100/flow/config.mk",
    "sdc": [
      "grade1100/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_message_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
