{
  "top": "tsa_tile",
  "files": [
    "rtl/common/tsa_pkg.sv",
    "rtl/common/tsa_clock_gate.sv",
    "rtl/common/tsa_clock_mux.sv",
    "rtl/common/tsa_delay_cell.sv",
    "rtl/common/tsa_lockup_latch.sv",
    "rtl/common/tsa_sync2.sv",
    "rtl/part/tsa_bist_regfile.sv",
    "rtl/part/tsa_decay_lane.sv",
    "rtl/part/tsa_deferral.sv",
    "rtl/part/tsa_ev_queue.sv",
    "rtl/part/tsa_ordering.sv",
    "rtl/part/tsa_part_regs.sv",
    "rtl/part/tsa_partition.sv",
    "rtl/part/tsa_px_out.sv",
    "rtl/part/tsa_ring_node.sv",
    "rtl/part/tsa_store.sv",
    "rtl/part/tsa_store_macro.sv",
    "rtl/part/tsa_sweep.sv",
    "rtl/top/tsa_bist_framebuf.sv",
    "rtl/top/tsa_evt_router.sv",
    "rtl/top/tsa_frame_assembly.sv",
    "rtl/top/tsa_frame_buffers.sv",
    "rtl/top/tsa_frame_output.sv",
    "rtl/top/tsa_framebuf_macro.sv",
    "rtl/top/tsa_px_receive.sv",
    "rtl/top/tsa_reorder_fifo.sv",
    "rtl/top/tsa_reset_sync.sv",
    "rtl/top/tsa_test_clocks.sv",
    "rtl/top/tsa_tile.sv",
    "rtl/top/tsa_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsa_tb",
    "files": [
      "tb/tsa_ref_model.sv",
      "tb/tsa_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering +scan_clk",
      "+test=decay",
      "+test=resets",
      "+test=prime",
      "+test=bist",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=ring +scan_clk",
      "+test=random +seed=3",
      "+test=select",
      "+test=drops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tsa_ref_model.sv",
  "macros": [
    "tsa_partition",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/floorplan.tcl",
    "sdc": [
      "constraints/tsa_tile.sdc"
    ]
  },
  "goal": {
    "figure": "frame_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
