{
  "top": "kantele_acl",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/iso_clamp.sv",
    "rtl/scan_out_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_64x64.sv",
    "rtl/mbist_engine.sv",
    "rtl/slice_header_queue.sv",
    "rtl/slice_buffer.sv",
    "rtl/slice_context.sv",
    "rtl/prefix_table.sv",
    "rtl/slice_lookup.sv",
    "rtl/packet_merge.sv",
    "rtl/slice_bist.sv",
    "rtl/acl_slice.sv",
    "rtl/acl_ingress.sv",
    "rtl/acl_dispatch.sv",
    "rtl/acl_packet_queue.sv",
    "rtl/acl_beat_link.sv",
    "rtl/acl_merge.sv",
    "rtl/acl_reorder.sv",
    "rtl/acl_action.sv",
    "rtl/acl_top_bist.sv",
    "rtl/acl_table_seq.sv",
    "rtl/acl_cfg_port.sv",
    "rtl/acl_regs.sv",
    "rtl/acl_power_ctrl.sv",
    "rtl/acl_tdr.sv",
    "rtl/acl_bist_ctrl.sv",
    "rtl/acl_reset_stage.sv",
    "rtl/acl_enable_stage.sv",
    "rtl/kantele_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.96,
      "target_ns": 0.96
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_kantele_acl",
    "files": [
      "tb/acl_model.sv",
      "tb/tb_kantele_acl.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=short_packets +seed=2",
      "+test=long_lists +seed=3",
      "+test=latency +seed=4",
      "+test=table_traffic +seed=5",
      "+test=malformed +seed=6",
      "+test=over_32 +seed=7",
      "+test=power +seed=8",
      "+test=reset_single +seed=9",
      "+test=reset_all +seed=10",
      "+test=bist +seed=11",
      "+test=power_events +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/acl_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "acl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/kantele_acl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_elements_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
