{
  "top": "batiste_fst",
  "files": [
    "rtl/batiste_fst.sv",
    "rtl/fst_async_fifo.sv",
    "rtl/fst_buffer.sv",
    "rtl/fst_capture.sv",
    "rtl/fst_clock_gate.sv",
    "rtl/fst_clock_mux.sv",
    "rtl/fst_control.sv",
    "rtl/fst_descriptor_table.sv",
    "rtl/fst_fragment_setup.sv",
    "rtl/fst_ingress.sv",
    "rtl/fst_joiner.sv",
    "rtl/fst_joiner_window.sv",
    "rtl/fst_lane.sv",
    "rtl/fst_output.sv",
    "rtl/fst_reader.sv",
    "rtl/fst_recip_rom.sv",
    "rtl/fst_regs.sv",
    "rtl/fst_reset_sync.sv",
    "rtl/fst_sram.sv",
    "rtl/fst_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dclk",
      "period_ns": 12.698,
      "target_ns": 12.698
    },
    {
      "port": "rclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "cfgclk",
      "period_ns": 25.396,
      "target_ns": 25.396
    },
    {
      "port": "tclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "drst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "crst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "batiste_fst_tb",
    "files": [
      "tb/fst_model_pkg.sv",
      "tb/batiste_fst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=shifts +seed=2",
      "+test=vectors",
      "+test=credits +seed=4",
      "+test=order +seed=5",
      "+test=regs,format,fullscale +seed=6",
      "+test=resets,testmode +seed=7",
      "+test=partial,long +seed=8",
      "+test=table,cut +seed=9",
      "+test=flushes +seed=10",
      "+test=backlog,stall +seed=11",
      "+test=short +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fst_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
