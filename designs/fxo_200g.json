{
  "top": "fxo_200g",
  "files": [
    "rtl/fxo_ahb_slave.sv",
    "rtl/fxo_align_control.sv",
    "rtl/fxo_clock_gate.sv",
    "rtl/fxo_config_receiver.sv",
    "rtl/fxo_config_sender.sv",
    "rtl/fxo_control.sv",
    "rtl/fxo_crossbar.sv",
    "rtl/fxo_deskew_lane.sv",
    "rtl/fxo_distributor.sv",
    "rtl/fxo_ingress_fifo.sv",
    "rtl/fxo_lane_lock.sv",
    "rtl/fxo_mapper.sv",
    "rtl/fxo_read_gearbox.sv",
    "rtl/fxo_regfile_128x64.sv",
    "rtl/fxo_regfile_64x64.sv",
    "rtl/fxo_register_bank.sv",
    "rtl/fxo_reset_stretch.sv",
    "rtl/fxo_reset_sync.sv",
    "rtl/fxo_rs_encoder.sv",
    "rtl/fxo_rx.sv",
    "rtl/fxo_scrambler.sv",
    "rtl/fxo_sof_tracker.sv",
    "rtl/fxo_status_collector.sv",
    "rtl/fxo_status_receiver.sv",
    "rtl/fxo_status_sender.sv",
    "rtl/fxo_sync.sv",
    "rtl/fxo_tx.sv",
    "rtl/fxo_tx_lane_map.sv",
    "rtl/fxo_write_gearbox.sv",
    "rtl/fxo.sv"
  ],
  "inc": [],
  "defines": [
    "FXO_200G"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fxo_tb",
    "files": [
      "model/fxo_model_pkg.sv",
      "tb/fxo_tb_pkg.sv",
      "tb/fxo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lock_offsets",
      "+test=sof",
      "+test=fabric_reset",
      "+test=core_reset",
      "+test=stall",
      "+test=backpressure",
      "+test=handshake_reset",
      "+test=skew",
      "+test=line_errors",
      "+test=lane_maps",
      "+test=registers"
    ],
    "defines": [
      "FXO_200G"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fxo_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fxo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
