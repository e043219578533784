rtl/cse_clock_gate.sv
rtl/cse_sync.sv
rtl/cse_reset_sync.sv
rtl/cse_sram_256x128.sv
rtl/cse_sram_256x64.sv
rtl/cse_sram_128x64.sv
rtl/cse_sram_32x46.sv
rtl/cse_shift_queue.sv
rtl/cse_ingest.sv
rtl/cse_capbuf.sv
rtl/cse_corr_lane.sv
rtl/cse_correlator.sv
rtl/cse_peak.sv
rtl/cse_dispatch.sv
rtl/cse_sss_rx.sv
rtl/cse_sss_soft.sv
rtl/cse_butterfly.sv
rtl/cse_fht_regfile.sv
rtl/cse_fht.sv
rtl/cse_result.sv
rtl/cse_ring.sv
rtl/cse_config.sv
rtl/cse_passthrough.sv
rtl/ubedal_cse.sv
