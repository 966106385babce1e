{
  "top": "odc",
  "files": [
    "rtl/odc_clock_gate.sv",
    "rtl/odc_sync.sv",
    "rtl/odc_reset_sync.sv",
    "rtl/odc_sram_sp256x32.sv",
    "rtl/odc_sram_dp256x32.sv",
    "rtl/odc_sram_sp64x64.sv",
    "rtl/odc_probe.sv",
    "rtl/odc_corr_lane.sv",
    "rtl/odc_iso.sv",
    "rtl/odc_corr.sv",
    "rtl/odc_butterfly.sv",
    "rtl/odc_fft.sv",
    "rtl/odc_growth.sv",
    "rtl/odc_gain.sv",
    "rtl/odc_reg_port.sv",
    "rtl/odc_rev_code.sv",
    "rtl/odc_regs.sv",
    "rtl/odc_mbist_collar.sv",
    "rtl/odc_mbist.sv",
    "rtl/odc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.5104,
      "target_ns": 6.5104
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "ODC_153MHZ"
  ],
  "bench": {
    "top": "odc_tb",
    "files": [
      "tb/odc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +sample_cycles=10",
      "+test=idle +sample_cycles=10",
      "+test=reset_core,reset_cfg +sample_cycles=10",
      "+test=slot_edge +sample_cycles=10",
      "+test=settle +sample_cycles=10",
      "+test=margin +sample_cycles=10",
      "+test=margin_long +sample_cycles=10",
      "+test=echo_change +sample_cycles=10",
      "+test=profile +sample_cycles=10",
      "+test=steady_tone,growth +sample_cycles=10",
      "+test=gain_write,gain_step,level_write,probe_reset,probe_slot,mbist_strobe,mbist_latch +sample_cycles=10",
      "+test=mbist_run,mbist_slot,mbist_refuse,mbist_reset,mbist_regs,mbist_status,mbist_hold,config_153mhz +sample_cycles=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/odc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/odc_153mhz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_gain_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Long Short-term Memory for Radio Frequency Spectral Prediction and its Real-time FPGA Implementation",
      "Real-time Anomaly Detection for Flight Testing using AutoEncoder and LSTM"
    ]
  }
}
