{
  "top": "bufflehead_rsz",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/linebuf_ram.sv",
    "build/eco/src/rtl/descriptor_ram.sv",
    "build/eco/src/rtl/reset_control.sv",
    "build/eco/src/rtl/apb_registers.sv",
    "build/eco/src/rtl/descriptor_port.sv",
    "build/eco/src/rtl/descriptor_queue.sv",
    "build/eco/src/rtl/coefficient_table.sv",
    "build/eco/src/rtl/sequencer_rows.sv",
    "build/eco/src/rtl/sequencer_pairs.sv",
    "build/eco/src/rtl/sequencer_vertical.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/pixel_input.sv",
    "build/eco/src/rtl/horizontal_filter.sv",
    "build/eco/src/rtl/line_buffer.sv",
    "build/eco/src/rtl/bank_crossbar.sv",
    "build/eco/src/rtl/vertical_filter.sv",
    "build/eco/src/rtl/color_matrix.sv",
    "build/eco/src/rtl/tensor_convert.sv",
    "build/eco/src/rtl/tensor_output.sv",
    "build/eco/src/rtl/bus_pipeline.sv",
    "build/eco/src/rtl/bufflehead_rsz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bufflehead_rsz_tb",
    "files": [
      "build/eco/src/tb/sram/fakeram_256x64.sv",
      "build/eco/src/tb/sram/fakeram7_64x256.sv",
      "build/eco/src/tb/passthrough_agent.sv",
      "build/eco/src/tb/bufflehead_rsz_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=halfload",
      "+test=large",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2 +pclk_ns=10.07",
      "+test=random +seed=3",
      "+test=edges",
      "+test=errors",
      "+test=apb",
      "+test=resets",
      "+test=resets +seed=2 +pclk_ns=9.95"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bufflehead_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
