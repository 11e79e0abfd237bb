{
  "top": "sth_tile",
  "files": [
    "rtl/sth_clk_mux.sv",
    "rtl/sth_icg.sv",
    "rtl/sth_rst_sync.sv",
    "rtl/sth_sync.sv",
    "rtl/sth_fifo.sv",
    "rtl/sth_slot.sv",
    "rtl/sth_seq.sv",
    "rtl/sth_decomp.sv",
    "rtl/sth_compact.sv",
    "rtl/sth_compare.sv",
    "rtl/sth_tile_regs.sv",
    "rtl/sth_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_strm",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_shift",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_strm_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sth_hub_tb",
    "files": [
      "rtl/sth_clk_buf.sv",
      "rtl/sth_clk_inv.sv",
      "rtl/sth_crc16.sv",
      "rtl/sth_ingress.sv",
      "rtl/sth_egress.sv",
      "rtl/sth_station.sv",
      "rtl/sth_slot_table.sv",
      "rtl/sth_status_merge.sv",
      "rtl/sth_hub_regs.sv",
      "rtl/sth_shift_div.sv",
      "rtl/sth_phase_gen.sv",
      "rtl/sth_hub.sv",
      "model/sth_model.sv",
      "tb/sth_cluster_model.sv",
      "tb/sth_hub_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=unicast",
      "+test=unequal",
      "+test=capgap",
      "+test=expfull",
      "+test=lastfail",
      "+test=apply",
      "+test=strmreset",
      "+test=apbreset",
      "+test=crc",
      "+test=regs",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sth_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sth_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
