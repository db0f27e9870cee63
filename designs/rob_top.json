{
  "top": "rob_top",
  "files": [
    "rtl/rob_sync.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_128x64.sv",
    "rtl/rob_frame_queue.sv",
    "rtl/rob_splitter.sv",
    "rtl/rob_tag_pool.sv",
    "rtl/rob_slot_table.sv",
    "rtl/rob_release_ptr.sv",
    "rtl/rob_aligner.sv",
    "rtl/rob_slice.sv",
    "rtl/rob_spine_station.sv",
    "rtl/rob_cpl_router.sv",
    "rtl/rob_ar_arb.sv",
    "rtl/rob_req_in.sv",
    "rtl/rob_drr.sv",
    "rtl/rob_port_enable.sv",
    "rtl/rob_rel_fifo.sv",
    "rtl/rob_rel_mux.sv",
    "rtl/rob_regs.sv",
    "rtl/rob_clk_div.sv",
    "rtl/rob_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rob_tb",
    "files": [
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeregfile_128x64",
    "rob_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_top.mk",
    "sdc": [
      "flow/sdc/rob_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
