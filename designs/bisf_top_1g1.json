{
  "top": "bisf_top",
  "files": [
    "rtl/common/bisf_clock_gate.sv",
    "rtl/common/bisf_reset_sync.sv",
    "rtl/common/bisf_ring_node.sv",
    "rtl/common/bisf_sync.sv",
    "rtl/slice/bisf_alloc_tree.sv",
    "rtl/slice/bisf_bist_collar.sv",
    "rtl/slice/bisf_candidate.sv",
    "rtl/slice/bisf_commit.sv",
    "rtl/slice/bisf_completion.sv",
    "rtl/slice/bisf_filter_init.sv",
    "rtl/slice/bisf_ingress_queue.sv",
    "rtl/slice/bisf_line_match.sv",
    "rtl/slice/bisf_round_robin.sv",
    "rtl/slice/bisf_secded_check.sv",
    "rtl/slice/bisf_secded_correct.sv",
    "rtl/slice/bisf_secded_encode.sv",
    "rtl/slice/bisf_sf_decide.sv",
    "rtl/slice/bisf_sf_pipe.sv",
    "rtl/slice/bisf_slice.sv",
    "rtl/slice/bisf_slice_regs.sv",
    "rtl/slice/bisf_snoop.sv",
    "rtl/slice/bisf_sram_payload.sv",
    "rtl/slice/bisf_sram_tracker.sv",
    "rtl/slice/bisf_sram_way.sv",
    "rtl/slice/bisf_tracker_entry.sv",
    "rtl/slice/bisf_tracker_table.sv",
    "rtl/slice/bisf_way_port.sv",
    "rtl/top/bisf_top.sv",
    "rtl/top/bisf_top_arbiter.sv",
    "rtl/top/bisf_top_bist.sv",
    "rtl/top/bisf_top_commit.sv",
    "rtl/top/bisf_top_completion.sv",
    "rtl/top/bisf_top_credit_return.sv",
    "rtl/top/bisf_top_epoch.sv",
    "rtl/top/bisf_top_hash.sv",
    "rtl/top/bisf_top_ingress.sv",
    "rtl/top/bisf_top_regs.sv",
    "rtl/top/bisf_top_reset.sv",
    "rtl/top/bisf_top_response.sv",
    "rtl/top/bisf_top_ring_end.sv",
    "rtl/top/bisf_top_snoop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bisf_tb",
    "files": [
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_64x256.sv",
      "tb/sram/fakeram_32x46.sv",
      "tb/bisf_tb_pkg.sv",
      "tb/bisf_ref_model.sv",
      "tb/bisf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=collisions",
      "+test=errors",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=faults +stuck_way=u_slice_3.u_way_5.u_mem +stuck_payload=u_slice_6.u_payload.u_mem +stuck_tracker=u_slice_0.u_tracker_1.u_mem",
      "+test=faults +seed=2 +stuck_way=u_slice_1.u_way_0.u_mem +stuck_payload=u_slice_5.u_payload.u_mem +stuck_tracker=u_slice_5.u_tracker_0.u_mem"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/bisf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_32x46",
    "bisf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_bisf_top.tcl",
    "sdc": [
      "constraints/bisf_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DMMU: Dynamic Memory Management Unit"
    ]
  }
}
