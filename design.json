{
  "top": "mha",
  "files": [
    "rtl/mha_sram_128x64.sv",
    "rtl/mha_sram_256x128.sv",
    "rtl/mha_sram_64x256.sv",
    "rtl/mha_sram_256x64.sv",
    "rtl/mha_clock_gate.sv",
    "rtl/mha_sync.sv",
    "rtl/mha_reset_sync.sv",
    "rtl/mha_fifo.sv",
    "rtl/mha_find_first.sv",
    "rtl/mha_reg_port.sv",
    "rtl/mha_config.sv",
    "rtl/mha_range_decode.sv",
    "rtl/mha_ingress.sv",
    "rtl/mha_write_buffer.sv",
    "rtl/mha_order.sv",
    "rtl/mha_tracker.sv",
    "rtl/mha_early_ack.sv",
    "rtl/mha_link_packer.sv",
    "rtl/mha_link_rx.sv",
    "rtl/mha_read_buffer.sv",
    "rtl/mha_response.sv",
    "rtl/mha_byte_mask.sv",
    "rtl/mha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mha_tb",
    "files": [
      "tb/mha_tb_pkg.sv",
      "tb/mha_traffic.sv",
      "tb/mha_ref_regs.sv",
      "tb/mha_ref.sv",
      "tb/mha_mesh_stop.sv",
      "tb/mha_link_ctrl.sv",
      "tb/mha_reg_host.sv",
      "tb/mha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=order_retry",
      "+test=retry_limit",
      "+test=early_ack",
      "+test=credits",
      "+test=errors",
      "+test=range_change",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/mha_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
