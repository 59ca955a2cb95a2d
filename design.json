{
  "top": "dei_top",
  "files": [
    "rtl/common/dei_clock_gate.sv",
    "rtl/common/dei_reset_sync.sv",
    "rtl/common/dei_sram_256x48.sv",
    "rtl/common/dei_sram_256x64.sv",
    "rtl/common/dei_sram_64x64.sv",
    "rtl/common/dei_sync.sv",
    "rtl/chan/dei_chan.sv",
    "rtl/chan/dei_chan_beat_fifo.sv",
    "rtl/chan/dei_chan_down_stage.sv",
    "rtl/chan/dei_chan_engine.sv",
    "rtl/chan/dei_chan_lane_capture.sv",
    "rtl/chan/dei_chan_lane_decode.sv",
    "rtl/chan/dei_chan_lane_fifo.sv",
    "rtl/chan/dei_chan_line_assembly.sv",
    "rtl/chan/dei_chan_transport.sv",
    "rtl/chan/dei_chan_up_stage.sv",
    "rtl/chan/dei_decision.sv",
    "rtl/chan/dei_field_control.sv",
    "rtl/chan/dei_interpolator.sv",
    "rtl/chan/dei_min_tree.sv",
    "rtl/chan/dei_pass_control.sv",
    "rtl/chan/dei_running_min.sv",
    "rtl/chan/dei_sad_array.sv",
    "rtl/chan/dei_window_fetch.sv",
    "rtl/top/dei_apb_port.sv",
    "rtl/top/dei_chain_head.sv",
    "rtl/top/dei_read_buffer.sv",
    "rtl/top/dei_read_issue.sv",
    "rtl/top/dei_regs.sv",
    "rtl/top/dei_top.sv",
    "rtl/top/dei_vector_store.sv",
    "rtl/top/dei_write_buffer.sv",
    "rtl/top/dei_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "lane0_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "lane1_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "lane2_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "lane3_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dei_tb",
    "files": [
      "tb/dei_tb_memory.sv",
      "tb/dei_tb_lane.sv",
      "tb/dei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=psf_mixed",
      "+test=stalls +seed=3 +rotate=3",
      "+test=overflow",
      "+test=resets_alone +seed=1 +vector_latency=400",
      "+test=resets_min +seed=2",
      "+test=core_reset_axi +trap=yc +behind=workload +trap_rotate=2",
      "+test=lane_errors +short=14",
      "+test=full_height +then=long_field +rotate=3 +then_rotate=0 +vector_latency=400",
      "+test=residues",
      "+test=edges",
      "+test=penalties"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dei_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "dei_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/dei_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
