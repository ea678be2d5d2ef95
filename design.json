{
  "top": "bmrx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_align.sv",
    "rtl/slicer.sv",
    "rtl/volterra_slice.sv",
    "rtl/dlms_hub.sv",
    "rtl/preamble_stats.sv",
    "rtl/burst_ctrl.sv",
    "rtl/decision_out.sv",
    "rtl/bmrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.72338,
      "target_ns": 0.72338
    },
    {
      "port": "lane0_clk",
      "period_ns": 0.72338,
      "target_ns": 0.72338
    },
    {
      "port": "lane1_clk",
      "period_ns": 0.72338,
      "target_ns": 0.72338
    },
    {
      "port": "lane2_clk",
      "period_ns": 0.72338,
      "target_ns": 0.72338
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmrx_tb",
    "files": [
      "tb/bmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back:aligned_start:hold_store",
      "+test=config_race:store_cancel:swap_clear:swap_write",
      "+test=map_errors:hold_params:map_passed:map_back_to_back:map_wrap:map_chain",
      "+test=saturation:slicer_ends:hold_clamp",
      "+test=resets:resets:resets:core_reset_ignore:core_reset_ignore:core_reset_ignore:core_reset_ignore:core_reset_ignore +reset_cycle=0:0:0:0:1:2:3:4 +reset_shift=0.2:0.55:0.85:0.05:0.3:0.9:0.5:0.7 +lane_phase0=100:500:229:380:100:600:150:60 +lane_phase1=340:20:244:520:340:461:370:300 +lane_phase2=610:260:259:680:330:381:590:540",
      "+test=reset_cycles:reset_cycles:reset_cycles:reset_cycles:reset_cycles:lane_reset_stale:lane_reset_stale:lane_reset_stale +reset_cycle=0:1:2:3:4:0:1:2 +reset_shift=0.1:0.3:0.5:0.7:0.9:0.2:0.5:0.8 +lane_phase0=60:420:700:180:530:100:500:690 +lane_phase1=300:80:250:610:460:340:20:450 +lane_phase2=540:650:10:390:130:610:260:200",
      "+test=lanes_apart:lanes_apart:lanes_apart:ignore_period:ignore_period +reset_shift=0.15:0.45:0.8:0.9:0.9 +lane_phase0=30:610:350:600:400 +lane_phase1=270:110:690:100:650 +lane_phase2=520:400:180:300:100",
      "+test=phases:phases:phases:short_segment:short_segment:short_segment +lane_phase0=0:700:248:100:500:690 +lane_phase1=241:360:263:340:20:450 +lane_phase2=482:15:278:610:260:200",
      "+test=stats:record_decay:level_order:hold_zero",
      "+test=slicer_carry:reset_edges:hold_resets:hold_resets +reset_cycle=0:0:0:3 +reset_shift=0:0:0.2:0.7 +lane_phase0=150:480:100:500 +lane_phase1=370:10:340:20 +lane_phase2=590:250:610:260",
      "+test=reset_cycles:reset_edges +lane_period=724:722 +reset_shift=0.01 +lane_phase0=60:200 +lane_phase1=300:440 +lane_phase2=540:680"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bmrx_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bmrx/config.mk",
    "sdc": [
      "constraints/bmrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
