{
  "top": "pcie_rp_txn",
  "files": [
    "rtl/pcie_rp_pkg.sv",
    "rtl/axi_read_port.sv",
    "rtl/axi_sub_port.sv",
    "rtl/axi_write_port.sv",
    "rtl/clock_gate.sv",
    "rtl/cpl_build.sv",
    "rtl/ecrc_check.sv",
    "rtl/ecrc_gen.sv",
    "rtl/fence_fifo.sv",
    "rtl/mbx_port.sv",
    "rtl/mmio.sv",
    "rtl/mmio_skid.sv",
    "rtl/order_point.sv",
    "rtl/queue_ram.sv",
    "rtl/read_issue.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_parse.sv",
    "rtl/rx_port.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_build.sv",
    "rtl/write_tracker.sv",
    "rtl/pcie_rp_txn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcie_rp_txn_tb",
    "files": [
      "tb/sram/sram_fault_pkg.sv",
      "tb/pcie_tb_pkg.sv",
      "tb/tb_axi_memory.sv",
      "tb/tb_link.sv",
      "tb/tb_mailbox_sink.sv",
      "tb/tb_mmio_host.sv",
      "tb/tb_reg_master.sv",
      "tb/pcie_rp_txn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read250",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg +cfg_phase=2.13",
      "+test=ecrc,rx_size,rx_kind,rx_counters",
      "+test=sram",
      "+test=ordering",
      "+test=mmio,mmio_lanes,timeout_floor",
      "+test=stress,unaligned_rate +seed=1",
      "+test=stress +seed=2 +cfg_phase=3.71",
      "+test=lock,table_markers,table_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcie_rp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
