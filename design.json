{
  "top": "lumut_fh",
  "files": [
    "rtl/lumut_fh_pkg.sv",
    "rtl/lumut_ahb_slave.sv",
    "rtl/lumut_bank_ram.sv",
    "rtl/lumut_book.sv",
    "rtl/lumut_clock_gate.sv",
    "rtl/lumut_event_queue.sv",
    "rtl/lumut_extractor.sv",
    "rtl/lumut_fh.sv",
    "rtl/lumut_framer.sv",
    "rtl/lumut_ingress.sv",
    "rtl/lumut_key_map.sv",
    "rtl/lumut_msg_queue.sv",
    "rtl/lumut_parser.sv",
    "rtl/lumut_regs.sv",
    "rtl/lumut_reset_sync.sv",
    "rtl/lumut_return_tree.sv",
    "rtl/lumut_secded_decode.sv",
    "rtl/lumut_secded_encode.sv",
    "rtl/lumut_sub_ram.sv",
    "rtl/lumut_sync.sv",
    "rtl/lumut_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lumut_fh_tb",
    "files": [
      "tb/lumut_fh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=sequence +then=tvalid_toggle",
      "+test=malformed",
      "+test=fill",
      "+test=conflicts",
      "+test=replace",
      "+test=ahb_traffic",
      "+test=resets",
      "+test=reset_packet",
      "+test=event_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lumut_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}