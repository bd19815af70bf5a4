{
  "top": "rrg",
  "files": [
    "rtl/rrg_pkg.sv",
    "rtl/rrg_secded_enc.sv",
    "rtl/rrg_secded_dec.sv",
    "rtl/rrg_sram_256x64.sv",
    "rtl/rrg_sram_256x128.sv",
    "rtl/rrg_clock_gate.sv",
    "rtl/rrg_gated_register.sv",
    "rtl/rrg_sync.sv",
    "rtl/rrg_reset_sync.sv",
    "rtl/rrg_record_masks.sv",
    "rtl/rrg_bitmap_bank.sv",
    "rtl/rrg_psn_bitmap.sv",
    "rtl/rrg_entry_picker.sv",
    "rtl/rrg_lr_table.sv",
    "rtl/rrg_sel_repeat.sv",
    "rtl/rrg_free_tag.sv",
    "rtl/rrg_tag_generation.sv",
    "rtl/rrg_read_issue.sv",
    "rtl/rrg_cmp_ingress.sv",
    "rtl/rrg_hdr_build.sv",
    "rtl/rrg_sprayer.sv",
    "rtl/rrg_egress.sv",
    "rtl/rrg_reg_bridge.sv",
    "rtl/rrg_reg_port.sv",
    "rtl/rrg_rx_pass.sv",
    "rtl/rrg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_rx",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rrg_tb",
    "files": [
      "model/rrg_model_pkg.sv",
      "tb/rrg_tb_pkg.sv",
      "tb/rrg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sack",
      "+test=nak_timer",
      "+test=credit",
      "+test=burst",
      "+test=ecc",
      "+test=core_reset",
      "+test=side_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rrg_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rrg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
