{
  "top": "allreduce_engine",
  "files": [
    "rtl/ahb_register_slave.sv",
    "rtl/allreduce_engine.sv",
    "rtl/chunk_slot_table.sv",
    "rtl/clock_gate.sv",
    "rtl/column_register.sv",
    "rtl/control_registers.sv",
    "rtl/credit_counters.sv",
    "rtl/event_counters.sv",
    "rtl/fp_add_dual.sv",
    "rtl/fp_add_lane.sv",
    "rtl/fp_leading_zeros.sv",
    "rtl/grant_queue.sv",
    "rtl/host_operand_buffer.sv",
    "rtl/host_read_requester.sv",
    "rtl/host_write_assembly.sv",
    "rtl/issue_scheduler.sv",
    "rtl/message_control.sv",
    "rtl/receive_dispatch.sv",
    "rtl/reduction_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/start_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/sync_2ff.sv",
    "rtl/transmit_assembly.sv",
    "rtl/transport_ports.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "allreduce_engine_tb",
    "files": [
      "tb/allreduce_bench_float_pkg.sv",
      "tb/allreduce_bench_pkg.sv",
      "tb/transport_peers.sv",
      "tb/dma_model.sv",
      "tb/allreduce_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=special",
      "+test=short_tree1",
      "+test=starve",
      "+test=dma_stall",
      "+test=reset_engine",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_kept_grants",
      "+test=errors",
      "+test=back_to_back",
      "+test=random_latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/allreduce_model.py",
  "macros": [
    "fakeram_256x64",
    "reduction_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "flow/engine/engine.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
