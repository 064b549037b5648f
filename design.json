{
  "top": "lda_top",
  "files": [
    "rtl/lda_pkg.sv",
    "rtl/lda_arbiter.sv",
    "rtl/lda_axil_regs.sv",
    "rtl/lda_bist_collar.sv",
    "rtl/lda_bucket_bank.sv",
    "rtl/lda_bist_ctrl.sv",
    "rtl/lda_clear.sv",
    "rtl/lda_clock_gate.sv",
    "rtl/lda_counters.sv",
    "rtl/lda_digest_port.sv",
    "rtl/lda_digest_register.sv",
    "rtl/lda_divider.sv",
    "rtl/lda_dma_buffer.sv",
    "rtl/lda_epoch_timer.sv",
    "rtl/lda_export_engine.sv",
    "rtl/lda_export_pair.sv",
    "rtl/lda_export_queue.sv",
    "rtl/lda_hash.sv",
    "rtl/lda_port_stage.sv",
    "rtl/lda_rx_buffer.sv",
    "rtl/lda_slice.sv",
    "rtl/lda_spine_station.sv",
    "rtl/lda_sram_128x64.sv",
    "rtl/lda_stream_out.sv",
    "rtl/lda_sync.sv",
    "rtl/lda_top.sv",
    "rtl/lda_update_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lda_tb",
    "files": [
      "tb/lda_tb_pkg.sv",
      "tb/lda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=hazards",
      "+test=saturation",
      "+test=epochs",
      "+test=backpressure",
      "+test=bist",
      "+test=bist_fault +macro_fault",
      "+test=resets",
      "+test=axil",
      "+test=waits",
      "+test=bist_fault +macro_fault=u_bank_p1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lda_model.py",
  "macros": [
    "fakeregfile_128x64",
    "lda_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lda_top/config.mk",
    "sdc": [
      "constraints/lda_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_digests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
