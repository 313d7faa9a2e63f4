{
  "top": "rake_top",
  "files": [
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_bank.sv",
    "build/eco/src/rtl/common/sram_walsh.sv",
    "build/eco/src/rtl/common/sram_user_state.sv",
    "build/eco/src/rtl/finger/finger_bank_read.sv",
    "build/eco/src/rtl/finger/finger_beamformer.sv",
    "build/eco/src/rtl/finger/finger_code_generator.sv",
    "build/eco/src/rtl/finger/finger_config_port.sv",
    "build/eco/src/rtl/finger/finger_despreader.sv",
    "build/eco/src/rtl/finger/finger_lms_correlator.sv",
    "build/eco/src/rtl/finger/finger_multiplier_pool.sv",
    "build/eco/src/rtl/finger/finger_port_registers.sv",
    "build/eco/src/rtl/finger/finger_region_tags.sv",
    "build/eco/src/rtl/finger/finger_sample_write.sv",
    "build/eco/src/rtl/finger/finger_slot_control.sv",
    "build/eco/src/rtl/finger/finger_user_state.sv",
    "build/eco/src/rtl/finger/finger_walsh_write.sv",
    "build/eco/src/rtl/finger/finger_weight_load.sv",
    "build/eco/src/rtl/finger/finger_weight_update.sv",
    "build/eco/src/rtl/finger/rake_finger.sv",
    "build/eco/src/rtl/top/apb_bridge.sv",
    "build/eco/src/rtl/top/finger_band.sv",
    "build/eco/src/rtl/top/hadamard_stage.sv",
    "build/eco/src/rtl/top/hadamard_transform.sv",
    "build/eco/src/rtl/top/register_file.sv",
    "build/eco/src/rtl/top/sample_capture.sv",
    "build/eco/src/rtl/top/soft_bit_fifo.sv",
    "build/eco/src/rtl/top/symbol_decision.sv",
    "build/eco/src/rtl/top/time_base.sv",
    "build/eco/src/rtl/top/rake_top.sv"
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
      "build/eco/src/tb/rake_tb.sv"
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
      "+test=finger_reads"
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
