{
  "top": "ilkrx",
  "files": [
    "build/eco/tree/rtl/ilkrx_pkg.sv",
    "build/eco/tree/rtl/ilkrx.sv",
    "build/eco/tree/rtl/ilkrx_apb_bridge.sv",
    "build/eco/tree/rtl/ilkrx_buffer_control.sv",
    "build/eco/tree/rtl/ilkrx_calendar.sv",
    "build/eco/tree/rtl/ilkrx_clock_gate.sv",
    "build/eco/tree/rtl/ilkrx_compact.sv",
    "build/eco/tree/rtl/ilkrx_context.sv",
    "build/eco/tree/rtl/ilkrx_crc24_advance.sv",
    "build/eco/tree/rtl/ilkrx_crc24_array.sv",
    "build/eco/tree/rtl/ilkrx_crc24_term.sv",
    "build/eco/tree/rtl/ilkrx_decode.sv",
    "build/eco/tree/rtl/ilkrx_entry_fields.sv",
    "build/eco/tree/rtl/ilkrx_output_slice.sv",
    "build/eco/tree/rtl/ilkrx_read_control.sv",
    "build/eco/tree/rtl/ilkrx_read_side.sv",
    "build/eco/tree/rtl/ilkrx_regs.sv",
    "build/eco/tree/rtl/ilkrx_reset_sync.sv",
    "build/eco/tree/rtl/ilkrx_rx_pipe.sv",
    "build/eco/tree/rtl/ilkrx_sram.sv",
    "build/eco/tree/rtl/ilkrx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ilkrx_tb",
    "files": [
      "build/eco/tree/tb/ilkrx_tb_pkg.sv",
      "build/eco/tree/tb/ilkrx_tb_model_pkg.sv",
      "build/eco/tree/tb/ilkrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random_errors +seed=3",
      "+test=errors",
      "+test=overflow",
      "+test=stall",
      "+test=hold",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=bad_crc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilkrx_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/ilkrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Interlaken Protocol Definition, burst and idle control words"
    ]
  }
}
