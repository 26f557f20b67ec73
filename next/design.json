{
  "top": "mha",
  "files": [
    "build/next/src/rtl/mha_sram_128x64.sv",
    "build/next/src/rtl/mha_sram_256x128.sv",
    "build/next/src/rtl/mha_sram_64x256.sv",
    "build/next/src/rtl/mha_sram_256x64.sv",
    "build/next/src/rtl/mha_clock_gate.sv",
    "build/next/src/rtl/mha_sync.sv",
    "build/next/src/rtl/mha_reset_sync.sv",
    "build/next/src/rtl/mha_fifo.sv",
    "build/next/src/rtl/mha_find_first.sv",
    "build/next/src/rtl/mha_reg_port.sv",
    "build/next/src/rtl/mha_config.sv",
    "build/next/src/rtl/mha_range_decode.sv",
    "build/next/src/rtl/mha_ingress.sv",
    "build/next/src/rtl/mha_write_buffer.sv",
    "build/next/src/rtl/mha_order.sv",
    "build/next/src/rtl/mha_tracker.sv",
    "build/next/src/rtl/mha_early_ack.sv",
    "build/next/src/rtl/mha_link_packer.sv",
    "build/next/src/rtl/mha_link_rx.sv",
    "build/next/src/rtl/mha_read_buffer.sv",
    "build/next/src/rtl/mha_response.sv",
    "build/next/src/rtl/mha_byte_mask.sv",
    "build/next/src/rtl/mha.sv"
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
      "build/next/src/tb/mha_tb_pkg.sv",
      "build/next/src/tb/mha_traffic.sv",
      "build/next/src/tb/mha_ref_regs.sv",
      "build/next/src/tb/mha_ref.sv",
      "build/next/src/tb/mha_mesh_stop.sv",
      "build/next/src/tb/mha_link_ctrl.sv",
      "build/next/src/tb/mha_reg_host.sv",
      "build/next/src/tb/mha_tb.sv"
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
