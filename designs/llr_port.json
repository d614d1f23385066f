{
  "top": "llr_port",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/llr_sync.sv",
    "rtl/llr_port_cdc_fifo.sv",
    "rtl/llr_port_credit.sv",
    "rtl/llr_port_link.sv",
    "rtl/llr_port_pcs.sv",
    "rtl/llr_port_replay.sv",
    "rtl/llr_port_rx_check.sv",
    "rtl/llr_port_rx_deliver.sv",
    "rtl/llr_port_status.sv",
    "rtl/llr_port_store.sv",
    "rtl/llr_port_tx_input.sv",
    "rtl/llr_port_tx_mux.sv",
    "rtl/llr_port_tx_stamp.sv",
    "rtl/llr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pcs_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "pcs_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "llr_tile_tb",
    "files": [
      "rtl/llr_reset_sync.sv",
      "rtl/llr_clock_gate.sv",
      "rtl/llr_sram_256x64.sv",
      "rtl/llr_tile_clock_control.sv",
      "rtl/llr_tile_free_accumulator.sv",
      "rtl/llr_tile_port_config.sv",
      "rtl/llr_tile_register_block.sv",
      "rtl/llr_tile_register_port.sv",
      "rtl/llr_tile_slot.sv",
      "rtl/llr_tile_store.sv",
      "rtl/llr_tile.sv",
      "tb/fakeram_256x64.sv",
      "tb/ICGx2_ASAP7_75t_R.sv",
      "tb/llr_ref_model.sv",
      "tb/llr_bench_pkg.sv",
      "tb/llr_xbar_source.sv",
      "tb/llr_xbar_sink.sv",
      "tb/llr_link_partner.sv",
      "tb/llr_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=replay_nak",
      "+test=errors",
      "+test=credit",
      "+test=reset_core",
      "+test=reset_pcs",
      "+test=reset_cfg",
      "+test=link_down",
      "+test=registers",
      "+test=gating_link",
      "+test=gating_software",
      "+test=model_cases"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/llr_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/llr_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
