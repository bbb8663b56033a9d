{
  "top": "daroca_isp",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_1p_2048x39.sv",
    "rtl/ram_1p_256x32.sv",
    "rtl/ram_2clk_128x64.sv",
    "rtl/apb_regs.sv",
    "rtl/cdc_fifo.sv",
    "rtl/column_gain.sv",
    "rtl/defect_fix.sv",
    "rtl/defect_list.sv",
    "rtl/defect_pixel.sv",
    "rtl/demosaic.sv",
    "rtl/event_handshake.sv",
    "rtl/fifo_handshake.sv",
    "rtl/line_window.sv",
    "rtl/link_crc_step.sv",
    "rtl/link_deframer.sv",
    "rtl/link_fifo_writer.sv",
    "rtl/link_payload_packer.sv",
    "rtl/link_word_align.sv",
    "rtl/pipe_control.sv",
    "rtl/pixel_unpack.sv",
    "rtl/table_engine.sv",
    "rtl/video_out.sv",
    "rtl/daroca_isp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rx",
      "period_ns": 6.2745,
      "target_ns": 6.2745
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
      "port": "rst_rx_n",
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
    "top": "daroca_isp_tb",
    "files": [
      "tb/daroca_isp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=sink",
      "+test=borders",
      "+test=link_faults",
      "+test=link_stalls",
      "+test=resets",
      "+test=reset_sweep",
      "+test=registers",
      "+test=disable",
      "+test=scan_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/daroca_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
