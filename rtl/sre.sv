module sre #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  input  logic         dmd_ctrl_valid,
  output logic         dmd_ctrl_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  dmd_ctrl_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         dmd_est_valid,
  input  logic         dmd_est_kind,
  input  logic [4:0]   dmd_est_subch,
  input  logic [95:0]  dmd_est_i,
  input  logic [95:0]  dmd_est_q,
  input  logic         dmd_slot_valid,
  input  logic [15:0]  dmd_slot_num,

  input  logic         mac_req_valid,
  output logic         mac_req_ready,
  input  logic [15:0]  mac_req_start,
  input  logic [8:0]   mac_req_length,
  input  logic [4:0]   mac_req_subch,
  input  logic [2:0]   mac_req_priority,
  input  logic [9:0]   mac_req_period,

  output logic         mac_res_valid,
  input  logic         mac_res_ready,
  output logic [7:0]   mac_res_slot,
  output logic [4:0]   mac_res_subch,
  output logic [4:0]   mac_res_level,
  output logic [2:0]   mac_res_priority,
  output logic [12:0]  mac_res_rssi,
  output logic         mac_res_last,
  output logic         mac_res_empty,
  output logic [4:0]   mac_res_threshold,
  output logic         mac_res_short,

  input  logic         ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  ahb_haddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic fabric_rst_n;
  logic fabric_early_n;

  sre_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_in_n    (rst_core_n),
    .rst_n       (core_rst_n),
    .rst_early_n ()
  );

  // The port handshakes drop at once on a core reset. A copy of the core
  // reset synchronizer drives only their gates, so that the gates stay off
  // the reset tree of the core logic.
  logic port_rst_n;

  sre_reset_sync u_port_reset (
    .clk         (clk_core),
    .rst_in_n    (rst_core_n),
    .rst_n       (port_rst_n),
    .rst_early_n ()
  );

  sre_reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .rst_in_n    (rst_fabric_n),
    .rst_n       (fabric_rst_n),
    .rst_early_n (fabric_early_n)
  );

  // test controls
  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // pass settings
  logic [15:0] pass_start;
  logic [8:0]  pass_length;
  logic [4:0]  pass_subch;
  logic [9:0]  pass_period;
  logic [15:0] pass_now;
  logic [4:0]  pass_pool;
  logic [4:0]  pass_top;
  logic [63:0] pass_thr_row;

  // sequencing
  logic sweep_done;
  logic proj_active;
  logic eval_active;
  logic proj_start;
  logic eval_start;
  logic table_ready;
  logic map_ready;
  logic xbar_idle;
  logic map_idle;
  logic [LANES-1:0] lane_idle;

  // intake
  logic         intake_busy;
  logic         record_pending;
  logic [15:0]  intake_now;
  logic         table_wr_valid;
  logic [10:0]  table_wr_index;
  logic [63:0]  table_wr_data;
  logic         hist_wr_valid;
  logic [8:0]   hist_wr_addr;
  logic [255:0] hist_wr_data;
  logic         hist_clear;

  sre_intake u_intake (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (test_enable),
    .dmd_ctrl_valid (dmd_ctrl_valid),
    .dmd_ctrl_ready (dmd_ctrl_ready),
    .dmd_ctrl_data  (dmd_ctrl_data[38:0]),
    .dmd_est_valid  (dmd_est_valid),
    .dmd_est_kind   (dmd_est_kind),
    .dmd_est_subch  (dmd_est_subch),
    .dmd_est_i      (dmd_est_i),
    .dmd_est_q      (dmd_est_q),
    .dmd_slot_valid (dmd_slot_valid),
    .dmd_slot_num   (dmd_slot_num),
    .sweep_done     (sweep_done),
    .proj_active    (proj_active),
    .eval_active    (eval_active),
    .now            (intake_now),
    // verilator lint_off PINCONNECTEMPTY
    .now_open       (),
    // verilator lint_on PINCONNECTEMPTY
    .busy           (intake_busy),
    .record_pending (record_pending),
    .wr_valid       (table_wr_valid),
    .wr_index       (table_wr_index),
    .wr_data        (table_wr_data),
    .hist_wr_valid  (hist_wr_valid),
    .hist_wr_addr   (hist_wr_addr),
    .hist_wr_data   (hist_wr_data),
    .hist_clear     (hist_clear)
  );

  // reservation table
  logic [7:0]   table_rd_valid;
  logic [63:0]  table_rd_addr;
  logic [511:0] table_rd_data;

  sre_restab u_restab (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .wr_valid (table_wr_valid),
    .wr_index (table_wr_index),
    .wr_data  (table_wr_data),
    .rd_valid (table_rd_valid),
    .rd_addr  (table_rd_addr),
    .rd_data  (table_rd_data),
    .ready    (table_ready)
  );

  // projection lanes; lane l reads bank l and bank l + LANES
  logic [2*LANES-1:0]   lane_rd_valid;
  logic [8*LANES-1:0]   lane_rd_addr;
  logic [128*LANES-1:0] lane_rd_data;
  logic [LANES-1:0]     upd_valid;
  logic [LANES-1:0]     upd_ready;
  logic [3*LANES-1:0]   upd_bank;
  logic [7*LANES-1:0]   upd_word;
  logic [LANES-1:0]     upd_half;
  logic [4*LANES-1:0]   upd_mask;
  logic [8*LANES-1:0]   upd_entry;

  for (genvar b = 0; b < 8; b++) begin : g_table_port
    assign table_rd_valid[b] = lane_rd_valid[2 * (b % LANES) + b / LANES];
    assign table_rd_addr[8*b +: 8] = lane_rd_addr[8 * (b % LANES) +: 8];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_rd_data[128*l +: 64] = table_rd_data[64*l +: 64];
    if (l + LANES < 8) begin : g_second
      assign lane_rd_data[128*l+64 +: 64] = table_rd_data[64*(l+LANES) +: 64];
    end else begin : g_single
      assign lane_rd_data[128*l+64 +: 64] = '0;
    end

    sre_proj #(
      .LANES (LANES),
      .LANE  (l)
    ) u_proj (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .start        (proj_start),
      .win_start    (pass_start),
      .win_len      (pass_length),
      .pool_n       (pass_pool),
      .thr_row      (pass_thr_row),
      .tab_rd_valid (lane_rd_valid[2*l +: 2]),
      .tab_rd_addr  (lane_rd_addr[8*l +: 8]),
      .tab_rd_data  (lane_rd_data[128*l +: 128]),
      .upd_valid    (upd_valid[l]),
      .upd_ready    (upd_ready[l]),
      .upd_bank     (upd_bank[3*l +: 3]),
      .upd_word     (upd_word[7*l +: 7]),
      .upd_half     (upd_half[l]),
      .upd_mask     (upd_mask[4*l +: 4]),
      .upd_entry    (upd_entry[8*l +: 8]),
      .idle         (lane_idle[l])
    );
  end

  // crossbar
  logic [7:0]  bank_valid;
  logic [55:0] bank_word;
  logic [7:0]  bank_half;
  logic [31:0] bank_mask;
  logic [63:0] bank_entry;

  sre_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_bank   (upd_bank),
    .upd_word   (upd_word),
    .upd_half   (upd_half),
    .upd_mask   (upd_mask),
    .upd_entry  (upd_entry),
    .bank_valid (bank_valid),
    .bank_word  (bank_word),
    .bank_half  (bank_half),
    .bank_mask  (bank_mask),
    .bank_entry (bank_entry),
    .idle       (xbar_idle)
  );

  // margin map
  logic         map_rd_valid;
  logic [6:0]   map_rd_word;
  logic         map_row_valid;
  logic [255:0] map_row0;
  logic [255:0] map_row1;

  sre_map u_map (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .bank_valid (bank_valid),
    .bank_word  (bank_word),
    .bank_half  (bank_half),
    .bank_mask  (bank_mask),
    .bank_entry (bank_entry),
    .rd_valid   (map_rd_valid),
    .rd_word    (map_rd_word),
    .row_valid  (map_row_valid),
    .row0       (map_row0),
    .row1       (map_row1),
    .ready      (map_ready),
    .idle       (map_idle)
  );

  // rssi history
  logic         hist_rd_valid;
  logic [8:0]   hist_rd_addr;
  logic [255:0] hist_rd_data;
  logic         hist_rd_written;

  sre_rssi_hist u_hist (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .wr_valid   (hist_wr_valid),
    .wr_addr    (hist_wr_addr),
    .wr_data    (hist_wr_data),
    .clear      (hist_clear),
    .rd_valid   (hist_rd_valid),
    .rd_addr    (hist_rd_addr),
    .rd_data    (hist_rd_data),
    .rd_written (hist_rd_written)
  );

  // slot stepping and rssi averages
  logic             step_valid;
  logic             step_load;
  logic             step_last;
  logic [7:0]       step_slot;
  logic [5:0]       step_base;
  logic [31:0]      step_window;
  logic [LANES-1:0] step_lanes;
  logic [255:0]     step_avg;

  sre_rssi_avg #(
    .LANES (LANES)
  ) u_avg (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .start           (eval_start),
    .win_start       (pass_start),
    .win_len         (pass_length),
    .now             (pass_now),
    .period          (pass_period),
    .subch_l         (pass_subch),
    .pool_n          (pass_pool),
    .map_rd_valid    (map_rd_valid),
    .map_rd_word     (map_rd_word),
    .hist_rd_valid   (hist_rd_valid),
    .hist_rd_addr    (hist_rd_addr),
    .hist_rd_data    (hist_rd_data),
    .hist_rd_written (hist_rd_written),
    .step_valid      (step_valid),
    .step_load       (step_load),
    .step_last       (step_last),
    .step_slot       (step_slot),
    .step_base       (step_base),
    .step_window     (step_window),
    .step_lanes      (step_lanes),
    .step_avg        (step_avg)
  );

  // row and average broadcast
  logic [LANES-1:0] feed_valid;
  logic             feed_last;
  logic [7:0]       feed_slot;
  logic [5:0]       feed_base;
  logic [31:0]      feed_window;
  logic [255:0]     feed_row;
  logic [255:0]     feed_avg;

  sre_eval_feed #(
    .LANES (LANES)
  ) u_feed (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (eval_start),
    .step_valid    (step_valid),
    .step_load     (step_load),
    .step_last     (step_last),
    .step_slot     (step_slot),
    .step_base     (step_base),
    .step_window   (step_window),
    .step_lanes    (step_lanes),
    .step_avg      (step_avg),
    .map_row_valid (map_row_valid),
    .map_row0      (map_row0),
    .map_row1      (map_row1),
    .lane_valid    (feed_valid),
    .lane_last     (feed_last),
    .lane_slot     (feed_slot),
    .lane_base     (feed_base),
    .lane_window   (feed_window),
    .lane_row      (feed_row),
    .lane_avg      (feed_avg)
  );

  // evaluation lanes
  logic [LANES-1:0]    cand_valid;
  logic [5*LANES-1:0]  cand_subch;
  logic [5*LANES-1:0]  cand_level;
  logic [3*LANES-1:0]  cand_prio;
  logic [13*LANES-1:0] cand_rssi;

  // every lane carries the same slot and last flag; lane 0's are used
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]    cand_last;
  logic [8*LANES-1:0]  cand_slot;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar l = 0; l < LANES; l++) begin : g_eval
    sre_eval #(
      .LANE (l)
    ) u_eval (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .start     (eval_start),
      .in_valid  (feed_valid[l]),
      .in_last   (feed_last),
      .in_slot   (feed_slot),
      .in_base   (feed_base),
      .in_window (feed_window),
      .in_row    (feed_row),
      .in_avg    (feed_avg),
      .out_valid (cand_valid[l]),
      .out_last  (cand_last[l]),
      .out_slot  (cand_slot[8*l +: 8]),
      .out_subch (cand_subch[5*l +: 5]),
      .out_level (cand_level[5*l +: 5]),
      .out_prio  (cand_prio[3*l +: 3]),
      .out_rssi  (cand_rssi[13*l +: 13])
    );
  end

  // threshold search and sorted list
  logic        sort_settled;
  logic        thresh_done;
  logic [4:0]  thresh_k;
  logic        thresh_short;
  logic [13:0] thresh_candidates;
  logic [13:0] thresh_survivors;
  logic        sort_pop;
  logic [7:0]  head_slot;
  logic [4:0]  head_subch;
  logic [4:0]  head_level;
  logic [2:0]  head_prio;
  logic [12:0] head_rssi;

  sre_thresh #(
    .LANES (LANES)
  ) u_thresh (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start        (eval_start),
    .top_level    (pass_top),
    .cand_valid   (cand_valid),
    .cand_level   (cand_level),
    .cand_last    (cand_last[0]),
    .sort_settled (sort_settled),
    .done         (thresh_done),
    .k            (thresh_k),
    .short_pass   (thresh_short),
    .cand_count   (thresh_candidates),
    .surv_count   (thresh_survivors)
  );

  sre_sort #(
    .LANES (LANES)
  ) u_sort (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .start      (eval_start),
    .cand_valid (cand_valid),
    .cand_level (cand_level),
    .cand_prio  (cand_prio),
    .cand_rssi  (cand_rssi),
    .cand_subch (cand_subch),
    .cand_slot  (cand_slot[7:0]),
    .cand_last  (cand_last[0]),
    .pop        (sort_pop),
    // verilator lint_off PINCONNECTEMPTY
    .head_valid (),
    // verilator lint_on PINCONNECTEMPTY
    .head_slot  (head_slot),
    .head_subch (head_subch),
    .head_level (head_level),
    .head_prio  (head_prio),
    .head_rssi  (head_rssi),
    .settled    (sort_settled)
  );

  // core configuration
  logic         cfg_valid;
  logic         cfg_pending;
  logic         cfg_idle;
  logic [511:0] cfg_thr;
  logic [4:0]   cfg_pool;
  logic [4:0]   cfg_top;

  // pass summary
  logic        pass_done;
  logic [4:0]  done_k;
  logic        done_short;
  logic [13:0] done_candidates;
  logic [13:0] done_survivors;

  // sequencer
  sre_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .mac_req_valid     (mac_req_valid),
    .mac_req_ready     (mac_req_ready),
    .mac_req_start     (mac_req_start),
    .mac_req_length    (mac_req_length),
    .mac_req_subch     (mac_req_subch),
    .mac_req_priority  (mac_req_priority),
    .mac_req_period    (mac_req_period),
    .mac_res_valid     (mac_res_valid),
    .mac_res_ready     (mac_res_ready),
    .mac_res_slot      (mac_res_slot),
    .mac_res_subch     (mac_res_subch),
    .mac_res_level     (mac_res_level),
    .mac_res_priority  (mac_res_priority),
    .mac_res_rssi      (mac_res_rssi),
    .mac_res_last      (mac_res_last),
    .mac_res_empty     (mac_res_empty),
    .mac_res_threshold (mac_res_threshold),
    .mac_res_short     (mac_res_short),
    .table_ready       (table_ready),
    .map_ready         (map_ready),
    .sweep_done        (sweep_done),
    .cfg_valid         (cfg_valid),
    .cfg_pending       (cfg_pending),
    .cfg_thr           (cfg_thr),
    .cfg_pool          (cfg_pool),
    .cfg_top           (cfg_top),
    .cfg_idle          (cfg_idle),
    .slot_strobe       (dmd_slot_valid),
    .intake_busy       (intake_busy),
    .record_pending    (record_pending),
    .intake_now        (intake_now),
    .proj_active       (proj_active),
    .eval_active       (eval_active),
    .pass_start        (pass_start),
    .pass_length       (pass_length),
    .pass_subch        (pass_subch),
    .pass_period       (pass_period),
    .pass_now          (pass_now),
    .pass_pool         (pass_pool),
    .pass_top          (pass_top),
    .pass_thr_row      (pass_thr_row),
    .proj_start        (proj_start),
    .lane_idle         (lane_idle),
    .xbar_idle         (xbar_idle),
    .map_idle          (map_idle),
    .eval_start        (eval_start),
    .eval_done         (cand_last[0]),
    .thresh_done       (thresh_done),
    .thresh_k          (thresh_k),
    .thresh_short      (thresh_short),
    .thresh_candidates (thresh_candidates),
    .thresh_survivors  (thresh_survivors),
    .sort_idle         (sort_settled),
    .sort_pop          (sort_pop),
    .head_slot         (head_slot),
    .head_subch        (head_subch),
    .head_level        (head_level),
    .head_priority     (head_prio),
    .head_rssi         (head_rssi),
    .pass_done         (pass_done),
    .done_k            (done_k),
    .done_short        (done_short),
    .done_candidates   (done_candidates),
    .done_survivors    (done_survivors)
  );

  // configuration copy and status return
  logic         cfg_req;
  logic         cfg_ack;
  logic         core_need;
  logic [511:0] fabric_thr;
  logic [4:0]   fabric_top;
  logic [4:0]   fabric_pool;
  logic         stat_done;
  logic [4:0]   stat_k;
  logic         stat_short;
  logic [13:0]  stat_cand;
  logic [13:0]  stat_surv;
  logic         stat_ack;

  sre_cfg_core u_cfg (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (test_enable),
    .fabric_rst_n (fabric_rst_n),
    .cfg_req      (cfg_req),
    .src_thr      (fabric_thr),
    .src_top      (fabric_top),
    .src_pool     (fabric_pool),
    .cfg_ack      (cfg_ack),
    .core_need    (core_need),
    .idle         (cfg_idle),
    .cfg_valid    (cfg_valid),
    .cfg_pending  (cfg_pending),
    .thr          (cfg_thr),
    .top          (cfg_top),
    .pool_n       (cfg_pool),
    .pass_done    (pass_done),
    .pass_k       (done_k),
    .pass_short   (done_short),
    .pass_cand    (done_candidates),
    .pass_surv    (done_survivors),
    .stat_done    (stat_done),
    .stat_k       (stat_k),
    .stat_short   (stat_short),
    .stat_cand    (stat_cand),
    .stat_surv    (stat_surv),
    .stat_ack     (stat_ack)
  );

  // registers on the fabric clock
  sre_regs u_regs (
    .clk            (clk_fabric),
    .rst_n          (fabric_rst_n),
    .rst_early_n    (fabric_early_n),
    .scan_en        (test_enable),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[11:2]),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .cfg_req        (cfg_req),
    .cfg_thr        (fabric_thr),
    .cfg_top        (fabric_top),
    .cfg_pool       (fabric_pool),
    .cfg_ack        (cfg_ack),
    .core_need      (core_need),
    .core_cfg_valid (cfg_valid),
    .stat_done      (stat_done),
    .stat_k         (stat_k),
    .stat_short     (stat_short),
    .stat_cand      (stat_cand),
    .stat_surv      (stat_surv),
    .stat_ack       (stat_ack)
  );

endmodule
