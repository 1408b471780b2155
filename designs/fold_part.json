{
  "top": "fold_part",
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
    "rtl/fold_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hawfinch_tb",
    "files": [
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
      "rtl/hawfinch.sv",
      "tb/hawfinch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_fold0",
    "plusargs": [
      "+test=workload",
      "+test=dwell",
      "+test=track",
      "+test=power",
      "+test=reset_ro+reset_core",
      "+test=ahb+reset_ahb",
      "+test=bist",
      "+test=edges",
      "+test=hypotheses",
      "+test=dwell_cut",
      "+test=frame_cut",
      "+test=commit_mid"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hawfinch_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fold_part/config.mk",
    "sdc": [
      "constraints/fold_part_acq.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}