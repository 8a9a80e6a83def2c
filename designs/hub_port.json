{
  "top": "hub_port",
  "files": [
    "rtl/hub_pkg.sv",
    "rtl/hub_bus_pkg.sv",
    "rtl/hub_clock_gate.sv",
    "rtl/hub_credit.sv",
    "rtl/hub_desc_queue.sv",
    "rtl/hub_port.sv",
    "rtl/hub_port_clocks.sv",
    "rtl/hub_port_counters.sv",
    "rtl/hub_reset_sync.sv",
    "rtl/hub_rx_framing.sv",
    "rtl/hub_rx_gearbox.sv",
    "rtl/hub_rx_header.sv",
    "rtl/hub_rx_payload.sv",
    "rtl/hub_rx_readout.sv",
    "rtl/hub_tagging.sv",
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
      "port": "clk_d2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_d4",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_port_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "hub_tb",
    "files": [
      "rtl/hub.sv",
      "rtl/hub_ahb_slave.sv",
      "rtl/hub_clock_mux.sv",
      "rtl/hub_mailbox.sv",
      "rtl/hub_merge.sv",
      "rtl/hub_regs.sv",
      "rtl/hub_ring.sv",
      "rtl/hub_router.sv",
      "rtl/hub_sink.sv",
      "rtl/hub_slice.sv",
      "rtl/hub_source.sv",
      "rtl/hub_sram_256x64.sv",
      "rtl/hub_sync2.sv",
      "rtl/hub_top_clocks.sv",
      "models/fakeram_256x64.sv",
      "tb/hub_tb_pkg.sv",
      "tb/hub_link_pkg.sv",
      "tb/hub_link_partner.sv",
      "tb/hub_ahb_master.sv",
      "tb/hub_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hub_port/config.mk",
    "sdc": [
      "sdc/hub_port_func.sdc",
      "sdc/hub_port_shift.sdc"
    ]
  },
  "goal": {
    "figure": "all_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
