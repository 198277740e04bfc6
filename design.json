{
  "top": "bufflehead_rsz",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/linebuf_ram.sv",
    "rtl/descriptor_ram.sv",
    "rtl/reset_control.sv",
    "rtl/apb_registers.sv",
    "rtl/descriptor_port.sv",
    "rtl/descriptor_queue.sv",
    "rtl/coefficient_table.sv",
    "rtl/sequencer_rows.sv",
    "rtl/sequencer_pairs.sv",
    "rtl/sequencer_vertical.sv",
    "rtl/sequencer.sv",
    "rtl/pixel_input.sv",
    "rtl/horizontal_filter.sv",
    "rtl/line_buffer.sv",
    "rtl/bank_crossbar.sv",
    "rtl/vertical_filter.sv",
    "rtl/color_matrix.sv",
    "rtl/tensor_convert.sv",
    "rtl/tensor_output.sv",
    "rtl/bus_pipeline.sv",
    "rtl/bufflehead_rsz.sv"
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
      "build/bench/tb/sram/fakeram_256x64.sv",
      "build/bench/tb/sram/fakeram7_64x256.sv",
      "build/bench/tb/passthrough_agent.sv",
      "build/bench/tb/bufflehead_rsz_tb.sv"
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
