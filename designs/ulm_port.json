{
  "top": "ulm_port",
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
    "rtl/port/ulm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tx_symclk",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "rx_symclk0",
      "period_ns": 1.3717,
      "target_ns": 1.3717
    },
    {
      "port": "rx_symclk1",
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
    "sync": true
  },
  "bench": {
    "top": "ulm_port_tb",
    "files": [
      "tb/common/ulm_tb_pkg.sv",
      "tb/common/ulm_device.sv",
      "tb/port/ulm_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nac",
      "+test=rxerr",
      "+test=short",
      "+test=hib",
      "+test=deskew",
      "+test=rst_core",
      "+test=rst_soft",
      "+test=rst_all",
      "+test=regs",
      "+test=init",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ulm_link.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulm_port/config.mk",
    "sdc": [
      "constraints/ulm_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}