{
  "top": "tms_top",
  "files": [
    "rtl/tms_top_pkg.sv",
    "rtl/tms_clock_gate.sv",
    "rtl/tms_frame_ram.sv",
    "rtl/tms_slice.sv",
    "rtl/tms_slice_fetch_tracker.sv",
    "rtl/tms_slice_fifo.sv",
    "rtl/tms_slice_first_set.sv",
    "rtl/tms_slice_flow_pipe.sv",
    "rtl/tms_slice_frame_reader.sv",
    "rtl/tms_slice_pick.sv",
    "rtl/tms_slice_queue_state.sv",
    "rtl/tms_state_rf.sv",
    "rtl/tms_sync.sv",
    "rtl/tms_top.sv",
    "rtl/tms_top_ahb_slave.sv",
    "rtl/tms_top_cfg_crossing.sv",
    "rtl/tms_top_cfg_fanout.sv",
    "rtl/tms_top_credit.sv",
    "rtl/tms_top_deq_merge.sv",
    "rtl/tms_top_enq_fifo.sv",
    "rtl/tms_top_enq_router.sv",
    "rtl/tms_top_fetch_merge.sv",
    "rtl/tms_top_fetch_steer.sv",
    "rtl/tms_top_merge_leaf.sv",
    "rtl/tms_top_merge_node.sv",
    "rtl/tms_top_port_stage.sv",
    "rtl/tms_top_regs.sv",
    "rtl/tms_top_slot_timer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "bus_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tms_tb",
    "files": [
      "tb/tms_ref_model.sv",
      "tb/tms_tb_ahb_master.sv",
      "tb/tms_tb_queue_manager.sv",
      "tb/tms_tb_link_memory.sv",
      "tb/tms_tb_packet_reader.sv",
      "tb/tms_tb_port_fifos.sv",
      "tb/tms_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=shaping",
      "+test=long_queue",
      "+test=credit",
      "+test=swap",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=enq_flood",
      "+test=fetch",
      "+test=idle_slots",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tms_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "tms_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tms_top/config.mk",
    "sdc": [
      "constraints/tms_top_1ghz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_deq_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Class of Shaped Deficit Round-Robin (SDRR) Schedulers"
    ]
  }
}
