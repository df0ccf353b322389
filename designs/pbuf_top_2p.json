{
  "top": "pbuf_top",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/common/pbuf_clock_gate.sv",
    "rtl/common/pbuf_clock_mux.sv",
    "rtl/common/pbuf_gray_sync.sv",
    "rtl/common/pbuf_reset_sync.sv",
    "rtl/common/pbuf_sram_pointer.sv",
    "rtl/common/pbuf_sram_return.sv",
    "rtl/common/pbuf_sync.sv",
    "rtl/cluster/*.sv",
    "rtl/top/pbuf_alloc.sv",
    "rtl/top/pbuf_apb_slave.sv",
    "rtl/top/pbuf_desc_pipe.sv",
    "rtl/top/pbuf_pointers.sv",
    "rtl/top/pbuf_regs.sv",
    "rtl/top/pbuf_return_queue.sv",
    "rtl/top/pbuf_rotator.sv",
    "rtl/top/pbuf_sched_in.sv",
    "rtl/top_2p/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "port_clk[0]",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk[1]",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk[2]",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk[3]",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk[4]",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk[5]",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk[6]",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk[7]",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "mc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "tb/pbuf_ref_pkg.sv",
      "tb/pbuf_sched_model.sv",
      "tb/pbuf_mc_model.sv",
      "tb/pbuf_mac_model.sv",
      "tb/pbuf_apb_master.sv",
      "tb/pbuf_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=corereset2",
      "+test=mcreset",
      "+test=portreset",
      "+test=stall",
      "+test=tagerr",
      "+test=rr17",
      "+test=rr32",
      "+test=latency",
      "+test=apb",
      "+test=shortq"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/pbuf_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "pbuf_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pbuf_top_2p/settings.tcl",
    "sdc": [
      "constraints/pbuf_top_2p.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
