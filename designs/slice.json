{
  "top": "reduction_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/fp_leading_zeros.sv",
    "rtl/fp_add_lane.sv",
    "rtl/fp_add_dual.sv",
    "rtl/sram_256x64.sv",
    "rtl/reduction_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": null,
  "bench": {
    "top": "allreduce_engine_tb",
    "files": [
      "rtl/ahb_register_slave.sv",
      "rtl/allreduce_engine.sv",
      "rtl/chunk_slot_table.sv",
      "rtl/column_register.sv",
      "rtl/control_registers.sv",
      "rtl/credit_counters.sv",
      "rtl/event_counters.sv",
      "rtl/grant_queue.sv",
      "rtl/host_operand_buffer.sv",
      "rtl/host_read_requester.sv",
      "rtl/host_write_assembly.sv",
      "rtl/issue_scheduler.sv",
      "rtl/message_control.sv",
      "rtl/receive_dispatch.sv",
      "rtl/reset_sync.sv",
      "rtl/start_crossing.sv",
      "rtl/status_crossing.sv",
      "rtl/sync_2ff.sv",
      "rtl/transmit_assembly.sv",
      "rtl/transport_ports.sv",
      "tb/allreduce_bench_float_pkg.sv",
      "tb/allreduce_bench_pkg.sv",
      "tb/transport_peers.sv",
      "tb/dma_model.sv",
      "tb/allreduce_engine_tb.sv"
    ],
    "instance": "dut.u_slice_0",
    "inc": [],
    "data": [
      "tests/cases/fp_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=special"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/allreduce_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "flow/slice/slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
