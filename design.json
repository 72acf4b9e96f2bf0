{
  "top": "jujuy_sf",
  "files": [
    "rtl/jsf_pkg.sv",
    "rtl/jsf_bist_pkg.sv",
    "rtl/jsf_bist_signatures_pkg.sv",
    "rtl/jsf_ahb_slave.sv",
    "rtl/jsf_bist_collar.sv",
    "rtl/jsf_bist_sequencer.sv",
    "rtl/jsf_cand_stage.sv",
    "rtl/jsf_clock_gate.sv",
    "rtl/jsf_core.sv",
    "rtl/jsf_core_control.sv",
    "rtl/jsf_core_regs.sv",
    "rtl/jsf_divider.sv",
    "rtl/jsf_hit_buffer.sv",
    "rtl/jsf_hit_intake.sv",
    "rtl/jsf_lane.sv",
    "rtl/jsf_multiply_accumulate.sv",
    "rtl/jsf_peak.sv",
    "rtl/jsf_ram_acc.sv",
    "rtl/jsf_ram_hit.sv",
    "rtl/jsf_ram_rt.sv",
    "rtl/jsf_refit.sv",
    "rtl/jsf_reset_sync.sv",
    "rtl/jsf_secant_root.sv",
    "rtl/jsf_seed_unit.sv",
    "rtl/jsf_seg_out.sv",
    "rtl/jsf_sync.sv",
    "rtl/jsf_vote_array.sv",
    "rtl/jujuy_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jujuy_sf_tb",
    "files": [
      "tb/jsf_tb_model_pkg.sv",
      "tb/jsf_tb_records_pkg.sv",
      "tb/jsf_tb_report_pkg.sv",
      "tb/jsf_tb_workload_pkg.sv",
      "tb/cells/sg13g2_slgcp_1.v",
      "tb/jsf_tb_ahb_master.sv",
      "tb/jsf_tb_ahb_monitor.sv",
      "tb/jsf_tb_candidate_bus.sv",
      "tb/jsf_tb_handshake_checker.sv",
      "tb/jsf_tb_scoreboard.sv",
      "tb/jsf_tb_segment_sink.sv",
      "tb/jsf_tb_stream_source.sv",
      "tb/jujuy_sf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained +period_ns=6.667",
      "+test=virus",
      "+test=hit_counts +period_ns=6.667",
      "+test=stalls +period_ns=6.667",
      "+test=edges +period_ns=6.667",
      "+test=registers +period_ns=6.667",
      "+test=core_reset +period_ns=6.667",
      "+test=fabric_reset +period_ns=6.667",
      "+test=reset_phases +period_ns=6.667",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+2 +period_ns=6.667",
      "+test=mbist +period_ns=6.667",
      "+test=random +period_ns=6.667"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jujuy_sf.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
