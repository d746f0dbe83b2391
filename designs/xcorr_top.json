{
  "top": "xcorr_top",
  "files": [
    "rtl/xcorr_clock_gate.sv",
    "rtl/xcorr_sram_512x16.sv",
    "rtl/xcorr_sram_512x32.sv",
    "rtl/xcorr_sram_512x64.sv",
    "rtl/xcorr_sine_rom.sv",
    "rtl/xcorr_nco.sv",
    "rtl/xcorr_mixer.sv",
    "rtl/xcorr_cic.sv",
    "rtl/xcorr_descriptor_queue.sv",
    "rtl/xcorr_lane.sv",
    "rtl/xcorr_lanes.sv",
    "rtl/xcorr_correlator.sv",
    "rtl/xcorr_complex_mult.sv",
    "rtl/xcorr_rotate_acc.sv",
    "rtl/xcorr_part_cfg.sv",
    "rtl/xcorr_bist_check.sv",
    "rtl/xcorr_bist_collar.sv",
    "rtl/xcorr_part.sv",
    "rtl/xcorr_reset_bypass.sv",
    "rtl/xcorr_reset_sync.sv",
    "rtl/xcorr_clock_div.sv",
    "rtl/xcorr_axi_slave.sv",
    "rtl/xcorr_bridge.sv",
    "rtl/xcorr_regs.sv",
    "rtl/xcorr_mbist.sv",
    "rtl/xcorr_control.sv",
    "rtl/xcorr_ingress.sv",
    "rtl/xcorr_time_base.sv",
    "rtl/xcorr_doppler.sv",
    "rtl/xcorr_relay.sv",
    "rtl/xcorr_part_port.sv",
    "rtl/xcorr_magnitude.sv",
    "rtl/xcorr_mag_store.sv",
    "rtl/xcorr_peak_search.sv",
    "rtl/xcorr_report.sv",
    "rtl/xcorr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcorr_tb",
    "files": [
      "tb/xcorr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tests/template_len"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tag,ring_wrap",
      "+test=marks,template_len",
      "+test=longint,decimator_range",
      "+test=backpressure",
      "+test=axi",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_axi +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+14",
      "+test=mbist",
      "+test=mark_reset,queue_depth +verilator+rand+reset+2 +verilator+seed+21"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/xcorr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "xcorr_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xcorr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
