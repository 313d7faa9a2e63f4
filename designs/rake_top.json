{
  "top": "rake_top",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_bank.sv",
    "rtl/common/sram_walsh.sv",
    "rtl/common/sram_user_state.sv",
    "rtl/finger/finger_bank_read.sv",
    "rtl/finger/finger_beamformer.sv",
    "rtl/finger/finger_code_generator.sv",
    "rtl/finger/finger_config_port.sv",
    "rtl/finger/finger_despreader.sv",
    "rtl/finger/finger_lms_correlator.sv",
    "rtl/finger/finger_multiplier_pool.sv",
    "rtl/finger/finger_port_registers.sv",
    "rtl/finger/finger_region_tags.sv",
    "rtl/finger/finger_sample_write.sv",
    "rtl/finger/finger_slot_control.sv",
    "rtl/finger/finger_user_state.sv",
    "rtl/finger/finger_walsh_write.sv",
    "rtl/finger/finger_weight_load.sv",
    "rtl/finger/finger_weight_update.sv",
    "rtl/finger/rake_finger.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/finger_band.sv",
    "rtl/top/hadamard_stage.sv",
    "rtl/top/hadamard_transform.sv",
    "rtl/top/register_file.sv",
    "rtl/top/sample_capture.sv",
    "rtl/top/soft_bit_fifo.sv",
    "rtl/top/symbol_decision.sv",
    "rtl/top/time_base.sv",
    "rtl/top/rake_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4771,
      "target_ns": 8.4771
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rake_tb",
    "files": [
      "tb/rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=converge",
      "+test=apb",
      "+test=backpressure",
      "+test=sequence",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=races",
      "+test=apb_protocol",
      "+test=adapt",
      "+test=reset_phase"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rake_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rake_finger"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rake_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
