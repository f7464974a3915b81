{
  "top": "ulm_top",
  "files": [
    "rtl/common/ulm_sync.sv",
    "rtl/common/ulm_reset_sync.sv",
    "rtl/common/ulm_clock_gate.sv",
    "rtl/common/ulm_clock_mux.sv",
    "rtl/common/ulm_sram_256x64.sv",
    "rtl/common/ulm_crc16_64.sv",
    "rtl/port/ulm_rx_capture.sv",
    "rtl/port/ulm_elastic_buffer.sv",
    "rtl/port/ulm_deskew.sv",
    "rtl/port/ulm_rx_queue.sv",
    "rtl/port/ulm_dl_rx.sv",
    "rtl/port/ulm_replay.sv",
    "rtl/port/ulm_dl_tx.sv",
    "rtl/port/ulm_tx_fifo.sv",
    "rtl/port/ulm_hibernate.sv",
    "rtl/port/ulm_port_regs.sv",
    "rtl/port/ulm_port.sv",
    "rtl/top/ulm_row_pipe.sv",
    "rtl/top/ulm_skid_buffer.sv",
    "rtl/top/ulm_credit_fifo.sv",
    "rtl/top/ulm_frame_bank.sv",
    "rtl/top/ulm_frame_store.sv",
    "rtl/top/ulm_ingress.sv",
    "rtl/top/ulm_crossbar.sv",
    "rtl/top/ulm_host_if.sv",
    "rtl/top/ulm_ahb_regs.sv",
    "rtl/top/ulm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p0_tx_symclk",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p0_rx_symclk0",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p0_rx_symclk1",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p1_tx_symclk",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p1_rx_symclk0",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p1_rx_symclk1",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p2_tx_symclk",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p2_rx_symclk0",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p2_rx_symclk1",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p3_tx_symclk",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p3_rx_symclk0",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p3_rx_symclk1",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p4_tx_symclk",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p4_rx_symclk0",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p4_rx_symclk1",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p5_tx_symclk",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p5_rx_symclk0",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p5_rx_symclk1",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p6_tx_symclk",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p6_rx_symclk0",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p6_rx_symclk1",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p7_tx_symclk",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p7_rx_symclk0",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "p7_rx_symclk1",
      "period_ns": 1.3717,
      "target_ns": 1.3717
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulm_top_tb",
    "files": [
      "tb/common/ulm_tb_pkg.sv",
      "tb/common/ulm_device.sv",
      "tb/top/ulm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=park",
      "+test=full",
      "+test=close",
      "+test=sameport",
      "+test=shortframes",
      "+test=ahb",
      "+test=ahbreset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=testmode",
      "+test=egress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulm_link.py",
  "macros": [
    "fakeram_256x64",
    "ulm_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulm_top/config.mk",
    "sdc": [
      "constraints/ulm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}