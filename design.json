{
  "top": "dockage_wto",
  "files": [
    "rtl/wto_sync.v",
    "rtl/wto_reset_sync.v",
    "rtl/wto_icg.v",
    "rtl/wto_sram_table.v",
    "rtl/wto_sram_param.v",
    "rtl/wto_sram_phase.v",
    "rtl/wto_sram_delay.v",
    "rtl/wto_secded_encode.v",
    "rtl/wto_lane_secded.v",
    "rtl/wto_halfband_rom.v",
    "rtl/wto_ahb_slave.v",
    "rtl/wto_config.v",
    "rtl/wto_sequencer.v",
    "rtl/wto_lane.v",
    "rtl/wto_mixbus.v",
    "rtl/wto_decimator.v",
    "rtl/wto_outbuf.v",
    "rtl/dockage_wto.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "aud_clk",
      "period_ns": 81.38,
      "target_ns": 81.38
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "aud_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wto_tb",
    "files": [
      "tb/wto_ahb_master.sv",
      "tb/wto_audio_port.sv",
      "tb/wto_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sync",
      "+test=pages",
      "+test=secded +then=ded_both",
      "+test=edges",
      "+test=requests +seed=1 +then=ded_half",
      "+test=reset_core +seed=2",
      "+test=reset_ahb +seed=3",
      "+test=reset_aud +seed=4 +then=ded_audio_reset",
      "+test=reset_sweep +seed=5",
      "+test=idle_config +seed=6 +then=status_idle",
      "+test=windows +seed=7 +then=ded_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wto_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dockage_wto.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
