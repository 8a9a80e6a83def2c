{
  "top": "hub",
  "files": [
    "rtl/hub_pkg.sv",
    "rtl/hub_bus_pkg.sv",
    "rtl/hub.sv",
    "rtl/hub_ahb_slave.sv",
    "rtl/hub_clock_gate.sv",
    "rtl/hub_clock_mux.sv",
    "rtl/hub_credit.sv",
    "rtl/hub_desc_queue.sv",
    "rtl/hub_mailbox.sv",
    "rtl/hub_merge.sv",
    "rtl/hub_port.sv",
    "rtl/hub_port_clocks.sv",
    "rtl/hub_port_counters.sv",
    "rtl/hub_regs.sv",
    "rtl/hub_reset_sync.sv",
    "rtl/hub_ring.sv",
    "rtl/hub_router.sv",
    "rtl/hub_rx_framing.sv",
    "rtl/hub_rx_gearbox.sv",
    "rtl/hub_rx_header.sv",
    "rtl/hub_rx_payload.sv",
    "rtl/hub_rx_readout.sv",
    "rtl/hub_sink.sv",
    "rtl/hub_slice.sv",
    "rtl/hub_source.sv",
    "rtl/hub_sram_256x64.sv",
    "rtl/hub_sync2.sv",
    "rtl/hub_tagging.sv",
    "rtl/hub_top_clocks.sv",
    "rtl/hub_tx.sv",
    "rtl/hub_tx_fifo.sv",
    "rtl/hub_tx_gearbox.sv",
    "rtl/hub_tx_queue.sv",
    "rtl/hub_tx_retry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hub_tb",
    "files": [
      "tb/hub_tb_pkg.sv",
      "tb/hub_link_pkg.sv",
      "tb/hub_link_partner.sv",
      "tb/hub_ahb_master.sv",
      "tb/hub_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=errors",
      "+test=resets",
      "+test=routing",
      "+test=weights",
      "+test=gen1",
      "+test=rings",
      "+test=phase",
      "+test=pacing",
      "+test=mailbox",
      "+test=discards"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hub_reference.py",
  "macros": [
    "fakeram_256x64",
    "hub_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hub/config.mk",
    "sdc": [
      "sdc/hub_func.sdc",
      "sdc/hub_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_up_dp1024_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
