{
  "top": "cockle_dde",
  "files": ["rtl/cdde_aligner.sv", "rtl/cdde_axi_slave.sv", "rtl/cdde_back_crc16.sv", "rtl/cdde_clock_gate.sv", "rtl/cdde_clock_mux.sv", "rtl/cdde_ctrl_reset_edge.sv", "rtl/cdde_delineator.sv", "rtl/cdde_descrambler.sv", "rtl/cdde_frame_store.sv", "rtl/cdde_frame_writer.sv", "rtl/cdde_regfile.sv", "rtl/cdde_remapper.sv", "rtl/cdde_reset_sync.sv", "rtl/cdde_scan_gate.sv", "rtl/cdde_scheduler.sv", "rtl/cdde_sram_1p_256x64.sv", "rtl/cdde_sram_1p_512x64.sv", "rtl/cdde_sram_2p_256x16.sv", "rtl/cdde_sram_2p_512x32.sv", "rtl/cdde_transposer.sv", "rtl/cockle_dde.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "cfg_clk",  "period_ns": 17.02, "target_ns": 17.02}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "cockle_dde_tb",
            "files": ["model/cdde_ref_model.sv", "tb/cdde_tb_pkg.sv", "tb/cockle_dde_tb.sv"],
            "inc": ["tb"], "data": [], "seconds": 20,
            "plusargs": ["+test=workload", "+test=mixed_delays", "+test=release_burst", "+test=realign",
                         "+test=header_errors", "+test=store_full", "+test=hold", "+test=registers",
                         "+test=slot_orders", "+test=resets", "+test=reset_sweep", "+test=time_wrap"]},
  "spec": "doc/interface.rst",
  "model": "model/cdde_ref_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
             "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/cockle_dde.func.sdc"]},
  "goal": {"figure": "bench_egress_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
