{
  "top": "rake_finger",
  "files": [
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
    "rtl/finger/rake_finger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4771,
      "target_ns": 8.4771
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "finger_tb",
    "files": [
      "tb/finger_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=access",
      "+test=slots",
      "+test=update",
      "+test=reset",
      "+test=read_hold",
      "+test=read_write",
      "+test=read_burst",
      "+test=read_reset",
      "+test=read_update",
      "+test=register_writeback",
      "+test=first_slot"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rake_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rake_finger.sdc"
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
