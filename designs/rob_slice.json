{
  "top": "rob_slice",
  "files": [
    "rtl/rob_sram_128x64.sv",
    "rtl/rob_frame_queue.sv",
    "rtl/rob_splitter.sv",
    "rtl/rob_tag_pool.sv",
    "rtl/rob_slot_table.sv",
    "rtl/rob_release_ptr.sv",
    "rtl/rob_aligner.sv",
    "rtl/rob_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/rob_sync.sv",
      "rtl/rob_clock_gate.sv",
      "rtl/rob_spine_station.sv",
      "rtl/rob_cpl_router.sv",
      "rtl/rob_ar_arb.sv",
      "rtl/rob_req_in.sv",
      "rtl/rob_drr.sv",
      "rtl/rob_rel_mux.sv",
      "rtl/rob_regs.sv",
      "rtl/rob_clk_div.sv",
      "rtl/rob_port_enable.sv",
      "rtl/rob_rel_fifo.sv",
      "rtl/rob_top.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=workload",
      "+test=peak",
      "+test=errors",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=3",
      "+test=aligned_late_beat",
      "+test=frame_boundary",
      "+test=disabled_ring",
      "+test=tag_reuse"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_slice.mk",
    "sdc": [
      "flow/sdc/rob_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
