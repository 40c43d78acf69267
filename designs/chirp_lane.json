{
  "top": "chirp_lane",
  "files": [
    "rtl/chirp_pkg.sv",
    "rtl/age_counter.sv",
    "rtl/chirp_lane.sv",
    "rtl/chirp_sender.sv",
    "rtl/chirp_tracker.sv",
    "rtl/csi_rx.sv",
    "rtl/deadline_timer.sv",
    "rtl/lane_counters.sv",
    "rtl/lane_out.sv",
    "rtl/predictor.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_fifo.sv",
    "rtl/slot_arbiter.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chirp_merger_tb",
    "files": [
      "rtl/link_slice.sv",
      "rtl/bank_writer.sv",
      "rtl/merge_readout.sv",
      "rtl/axi_slice.sv",
      "rtl/frame_relay.sv",
      "rtl/announce_relay.sv",
      "rtl/reg_port.sv",
      "rtl/reg_file.sv",
      "rtl/chirp_merger.sv",
      "tb/chirp_bench_pkg.sv",
      "tb/chirp_merger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=reset_steps +seed=4",
      "+test=review_latency +seed=5",
      "+test=review_backpressure +seed=6",
      "+test=review_directed +seed=7",
      "+test=review_silent +seed=8",
      "+test=review_frames +seed=9",
      "+test=review_deadlines +seed=10",
      "+test=mutant_steps +seed=11",
      "+test=open_frames +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/merger_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chirp_lane/config.mk",
    "sdc": [
      "constraints/chirp_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_rebuild_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
