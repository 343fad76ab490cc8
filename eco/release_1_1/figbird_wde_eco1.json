{
  "top": "figbird_wde",
  "files": [
    "build/eco1/src/rtl/wde_pkg.sv",
    "build/eco1/src/rtl/figbird_wde.sv",
    "build/eco1/src/rtl/wde_ahb_regs.sv",
    "build/eco1/src/rtl/wde_align.sv",
    "build/eco1/src/rtl/wde_clock_gate.sv",
    "build/eco1/src/rtl/wde_core_regs.sv",
    "build/eco1/src/rtl/wde_ctx_pipe.sv",
    "build/eco1/src/rtl/wde_desc_intake.sv",
    "build/eco1/src/rtl/wde_done_queue.sv",
    "build/eco1/src/rtl/wde_fifo_ram_64x64.sv",
    "build/eco1/src/rtl/wde_frame_build.sv",
    "build/eco1/src/rtl/wde_pass_stage.sv",
    "build/eco1/src/rtl/wde_port_buf.sv",
    "build/eco1/src/rtl/wde_port_link.sv",
    "build/eco1/src/rtl/wde_prefetch.sv",
    "build/eco1/src/rtl/wde_sched.sv",
    "build/eco1/src/rtl/wde_sge_walk.sv",
    "build/eco1/src/rtl/wde_sram_256x256.sv",
    "build/eco1/src/rtl/wde_sram_256x64.sv",
    "build/eco1/src/rtl/wde_sync.sv",
    "build/eco1/src/rtl/wde_write_copy.sv"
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
      "build/eco1/src/tb/wde_tb_pkg.sv",
      "build/eco1/src/tb/wde_host_axi.sv",
      "build/eco1/src/tb/wde_link_model.sv",
      "build/eco1/src/tb/wde_ahb_master.sv",
      "build/eco1/src/tb/wde_desc_source.sv",
      "build/eco1/src/tb/wde_tb_failed_grant.sv",
      "build/eco1/src/tb/figbird_wde_tb.sv"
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
