{
  "top": "jcp_partition",
  "files": [
    "rtl/jcp_clock_gate.sv",
    "rtl/jcp_sketch_ram.sv",
    "rtl/jcp_header_ram.sv",
    "rtl/jcp_desc_stage.sv",
    "rtl/jcp_epoch_timer.sv",
    "rtl/jcp_h3_hash.sv",
    "rtl/jcp_sketch_row.sv",
    "rtl/jcp_queue_monitor.sv",
    "rtl/jcp_part_regs.sv",
    "rtl/jcp_ntf_entries.sv",
    "rtl/jcp_ntf_wait_queue.sv",
    "rtl/jcp_ntf_source.sv",
    "rtl/jcp_ntf_unit.sv",
    "rtl/jcp_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jcp_tile_tb",
    "files": [
      "rtl/jcp_band.sv",
      "rtl/jcp_frame_fifo.sv",
      "rtl/jcp_frame_stage.sv",
      "rtl/jcp_holdoff_ram.sv",
      "rtl/jcp_ntf_builder.sv",
      "rtl/jcp_ring_core.sv",
      "rtl/jcp_ring_node.sv",
      "rtl/jcp_sync.sv",
      "rtl/jcp_tile.sv",
      "rtl/jcp_top_regs.sv",
      "tb/jcp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=sketch",
      "+test=entries",
      "+test=headers",
      "+test=holdoff",
      "+test=holdoff_wait",
      "+test=ring",
      "+test=marks",
      "+test=burst"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/jcp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}