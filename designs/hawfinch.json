{
  "top": "hawfinch",
  "files": [
    "rtl/hawfinch_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/booth_recode.sv",
    "rtl/slot_mult.sv",
    "rtl/lane_inc.sv",
    "rtl/part_in.sv",
    "rtl/slot_pipe.sv",
    "rtl/bank_ctl.sv",
    "rtl/search.sv",
    "rtl/part_bist.sv",
    "rtl/fold_part.sv",
    "rtl/iso_clamp.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/ahb_bridge.sv",
    "rtl/ahb_regs.sv",
    "rtl/ev_fifo.sv",
    "rtl/win_filter.sv",
    "rtl/dwell_seq.sv",
    "rtl/fold_if.sv",
    "rtl/trk_count.sv",
    "rtl/seq_divider.sv",
    "rtl/centroid.sv",
    "rtl/loop_ctl.sv",
    "rtl/pwr_ctl.sv",
    "rtl/mbist_ctl.sv",
    "rtl/hawfinch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_ro",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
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
      "port": "ro_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawfinch_tb",
    "files": [
      "tb/hawfinch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dwell",
      "+test=track+track_leave+track_leave_late",
      "+test=power+timeout_write+power_redo",
      "+test=reset_ro+reset_core",
      "+test=ahb+reset_ahb+read_reset",
      "+test=bist+bist_power",
      "+test=edges",
      "+test=hypotheses",
      "+test=dwell_cut+loop_abort",
      "+test=frame_cut",
      "+test=commit_mid+copy_commit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hawfinch_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fold_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hawfinch/config.mk",
    "sdc": [
      "constraints/hawfinch_acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fold_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}