{
  "top": "savu_engine",
  "files": [
    "rtl/sram_2p_256x32.v",
    "rtl/sram_1p_256x64.v",
    "rtl/bist_collar.v",
    "rtl/clk_gate.v",
    "rtl/sync_2ff.v",
    "rtl/bucket_queue.v",
    "rtl/hit_loader.v",
    "rtl/bucket_context.v",
    "rtl/seed_gen.v",
    "rtl/interp.v",
    "rtl/window_match.v",
    "rtl/scorer.v",
    "rtl/dup_filter.v",
    "rtl/cand_store.v",
    "rtl/track_out.v",
    "rtl/savu_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "savu_tf_tb",
    "files": [
      "rtl/clk_mux.v",
      "rtl/rst_sync.v",
      "rtl/rst_pipe.v",
      "rtl/hit_port.v",
      "rtl/bin_ram.v",
      "rtl/bucket_sorter.v",
      "rtl/dispatcher.v",
      "rtl/engine_repeat.v",
      "rtl/track_buffer.v",
      "rtl/track_merger.v",
      "rtl/track_fifo.v",
      "rtl/reg_port.v",
      "rtl/cfg_sync.v",
      "rtl/bist_repeat.v",
      "rtl/bist_ctrl.v",
      "rtl/savu_tf.v",
      "tb/track_model.sv",
      "tb/track_scoreboard.sv",
      "tb/savu_tf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=bist",
      "+test=dup",
      "+test=edges",
      "+test=stall",
      "+test=config",
      "+test=resets",
      "+test=banks",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/track_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/savu_engine/setup.tcl",
    "sdc": [
      "constraints/savu_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_bucket_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
