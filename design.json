{
  "top": "figbird_wde",
  "files": [
    "rtl/wde_pkg.sv",
    "rtl/figbird_wde.sv",
    "rtl/wde_ahb_regs.sv",
    "rtl/wde_align.sv",
    "rtl/wde_clock_gate.sv",
    "rtl/wde_core_regs.sv",
    "rtl/wde_ctx_pipe.sv",
    "rtl/wde_desc_intake.sv",
    "rtl/wde_done_queue.sv",
    "rtl/wde_fifo_ram_64x64.sv",
    "rtl/wde_frame_build.sv",
    "rtl/wde_pass_stage.sv",
    "rtl/wde_pending_store.sv",
    "rtl/wde_port_buf.sv",
    "rtl/wde_port_link.sv",
    "rtl/wde_prefetch.sv",
    "rtl/wde_sched.sv",
    "rtl/wde_sge_walk.sv",
    "rtl/wde_sram_256x256.sv",
    "rtl/wde_sram_256x64.sv",
    "rtl/wde_sync.sv",
    "rtl/wde_write_copy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fab_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "link_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "figbird_wde_tb",
    "files": [
      "tb/wde_tb_pkg.sv",
      "tb/wde_host_axi.sv",
      "tb/wde_link_model.sv",
      "tb/wde_ahb_master.sv",
      "tb/wde_desc_source.sv",
      "tb/wde_tb_failed_grant.sv",
      "tb/figbird_wde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random_sgl",
      "+test=random_sgl +seed=2",
      "+test=random_sgl +seed=3",
      "+test=registers",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=link_reset",
      "+test=errors",
      "+test=first_burst",
      "+test=round_trip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wde_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
