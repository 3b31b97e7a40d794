{
  "top": "kofu_tme",
  "files": [
    "rtl/tme_sram_256x128.sv",
    "rtl/tme_sram_256x32.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_sync.sv",
    "rtl/tme_reset_sync.sv",
    "rtl/tme_ingress.sv",
    "rtl/tme_payload_line.sv",
    "rtl/tme_aligner.sv",
    "rtl/tme_event.sv",
    "rtl/tme_apb_regs.sv",
    "rtl/tme_scheduler.sv",
    "rtl/tme_command.sv",
    "rtl/tme_context_table.sv",
    "rtl/tme_slot_valid.sv",
    "rtl/tme_walker.sv",
    "rtl/tme_matcher.sv",
    "rtl/tme_list_manager.sv",
    "rtl/tme_prefix_adder.sv",
    "rtl/tme_descriptor.sv",
    "rtl/kofu_tme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kofu_tme_tb",
    "files": [
      "tb/tme_reference_model.sv",
      "tb/kofu_tme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stalls +seed=4",
      "+test=window",
      "+test=order",
      "+test=lengths",
      "+test=blocks",
      "+test=events",
      "+test=resets +seed=5",
      "+test=bridge +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tme_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kofu_tme/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_header",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
