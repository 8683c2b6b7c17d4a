{
  "top": "kieserite_tile",
  "files": [
    "rtl/kieserite_adder.sv",
    "rtl/kieserite_agu.sv",
    "rtl/kieserite_alu.sv",
    "rtl/kieserite_chain_stage.sv",
    "rtl/kieserite_clock_gate.sv",
    "rtl/kieserite_context_store.sv",
    "rtl/kieserite_link_decode.sv",
    "rtl/kieserite_link_mux.sv",
    "rtl/kieserite_loop_unit.sv",
    "rtl/kieserite_lsu.sv",
    "rtl/kieserite_mul.sv",
    "rtl/kieserite_operand_select.sv",
    "rtl/kieserite_pe.sv",
    "rtl/kieserite_predicate_select.sv",
    "rtl/kieserite_tile.sv",
    "rtl/kieserite_tile_params.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.0,
      "target_ns": 6.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kieserite_tb",
    "files": [
      "rtl/kieserite.sv",
      "rtl/kieserite_async_fifo.sv",
      "rtl/kieserite_config.sv",
      "rtl/kieserite_context_banks.sv",
      "rtl/kieserite_egress_mux.sv",
      "rtl/kieserite_feeder_in.sv",
      "rtl/kieserite_feeder_out.sv",
      "rtl/kieserite_kernel_ctrl.sv",
      "rtl/kieserite_loader.sv",
      "rtl/kieserite_memory.sv",
      "rtl/kieserite_packet_parser.sv",
      "rtl/kieserite_reset_sync.sv",
      "rtl/kieserite_sram.sv",
      "rtl/kieserite_status.sv",
      "rtl/kieserite_stream_in.sv",
      "rtl/kieserite_stream_out.sv",
      "rtl/kieserite_sync2.sv",
      "rtl/kieserite_sync3.sv",
      "tb/models/*.sv",
      "tb/kieserite_tb_pkg.sv",
      "tb/kieserite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fir"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=alu",
      "+test=pred",
      "+test=loops",
      "+test=lsu",
      "+test=conflict",
      "+test=clash",
      "+test=kernels",
      "+test=framing",
      "+test=core_reset",
      "+test=fabric_reset"
    ],
    "seconds": 10
  },
  "spec": "doc/interface.rst",
  "model": "model/kieserite_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/kieserite_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scaling Kernel Speedup to Application-Level Performance with CGRAs: Stream Programs",
      "A Low-Energy Heterogeneous Reconfigurable DSP IC"
    ]
  }
}
