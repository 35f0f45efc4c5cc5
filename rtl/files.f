rtl/sre_reset_sync.sv
rtl/sre_sync.sv
rtl/sre_clock_gate.sv
rtl/sre_sram_sp.sv
rtl/sre_rf_2p.sv
rtl/sre_db_code.sv
rtl/sre_db_avg.sv
rtl/sre_intake.sv
rtl/sre_restab.sv
rtl/sre_rssi_hist.sv
rtl/sre_proj.sv
rtl/sre_xbar.sv
rtl/sre_map_bank.sv
rtl/sre_map.sv
rtl/sre_rssi_avg.sv
rtl/sre_eval_feed.sv
rtl/sre_eval.sv
rtl/sre_thresh.sv
rtl/sre_sort.sv
rtl/sre_ctrl.sv
rtl/sre_cfg_core.sv
rtl/sre_regs.sv
rtl/sre.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_128x64.sv
