{
  "top": "wgu",
  "files": [
    "rtl/wgu_pkg.sv",
    "rtl/wgu_sync.sv",
    "rtl/wgu_reset_sync.sv",
    "rtl/wgu_clock_gate.sv",
    "rtl/wgu_async_fifo.sv",
    "rtl/wgu_sram_256x128.sv",
    "rtl/wgu_regfile_64x64.sv",
    "rtl/wgu_crc32.sv",
    "rtl/wgu_write_in.sv",
    "rtl/wgu_group_table.sv",
    "rtl/wgu_conflict.sv",
    "rtl/wgu_staging_bank.sv",
    "rtl/wgu_staging.sv",
    "rtl/wgu_read_out.sv",
    "rtl/wgu_intent.sv",
    "rtl/wgu_commit.sv",
    "rtl/wgu_return_path.sv",
    "rtl/wgu_media_write.sv",
    "rtl/wgu_media_read.sv",
    "rtl/wgu_media_ack.sv",
    "rtl/wgu_apb_regs.sv",
    "rtl/wgu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_media",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_media_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wgu_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/wgu_ref.sv",
      "tb/wgu_stimulus.sv",
      "tb/wgu_media_model.sv",
      "tb/wgu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=burst",
      "+test=workload",
      "+test=forward",
      "+test=read_states",
      "+test=timeout",
      "+test=apb",
      "+test=core_reset",
      "+test=media_reset",
      "+test=apb_reset",
      "+test=same_base",
      "+test=group_sizes",
      "+test=log_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wgu_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wgu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_cycles_per_1000_beats",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
