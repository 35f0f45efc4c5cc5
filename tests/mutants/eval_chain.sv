module eval_chain #(
  parameter int LANES = 4
) (
  input  logic                clk_core,
  input  logic                rst_core_n,

  input  logic                mac_req_valid,
  output logic                mac_req_ready,
  input  logic [15:0]         mac_req_start,
  input  logic [8:0]          mac_req_length,
  input  logic [4:0]          mac_req_subch,
  input  logic [2:0]          mac_req_priority,
  input  logic [9:0]          mac_req_period,
  output logic                mac_res_valid,
  input  logic                mac_res_ready,
  output logic [7:0]          mac_res_slot,
  output logic [4:0]          mac_res_subch,
  output logic [4:0]          mac_res_level,
  output logic [2:0]          mac_res_priority,
  output logic [12:0]         mac_res_rssi,
  output logic                mac_res_last,
  output logic                mac_res_empty,
  output logic [4:0]          mac_res_threshold,
  output logic                mac_res_short,
  input  logic                dmd_slot_valid,

  output logic                core_rst_n,
  output logic                port_rst_n,

  input  logic                table_ready,
  input  logic                map_ready,
  output logic                sweep_done,
  input  logic                cfg_valid,
  input  logic                cfg_pending,
  input  logic [511:0]        cfg_thr,
  input  logic [4:0]          cfg_pool,
  input  logic [4:0]          cfg_top,
  output logic                cfg_idle,
  input  logic                intake_busy,
  input  logic                record_pending,
  input  logic [15:0]         intake_now,
  output logic                proj_active,
  output logic                eval_active,
  output logic [15:0]         pass_start,
  output logic [8:0]          pass_length,
  output logic [4:0]          pass_subch,
  output logic [9:0]          pass_period,
  output logic [15:0]         pass_now,
  output logic [4:0]          pass_pool,
  output logic [4:0]          pass_top,
  output logic [63:0]         pass_thr_row,
  output logic                proj_start,
  input  logic [LANES-1:0]    lane_idle,
  input  logic                xbar_idle,
  input  logic                map_idle,
  output logic                eval_start,
  input  logic                thresh_done,
  input  logic [4:0]          thresh_k,
  input  logic                thresh_short,
  input  logic [13:0]         thresh_candidates,
  input  logic [13:0]         thresh_survivors,
  output logic                pass_done,
  output logic [4:0]          done_k,
  output logic                done_short,
  output logic [13:0]         done_candidates,
  output logic [13:0]         done_survivors,

  output logic                map_rd_valid,
  output logic [6:0]          map_rd_word,
  input  logic                map_row_valid,
  input  logic [255:0]        map_row0,
  input  logic [255:0]        map_row1,
  output logic                hist_rd_valid,
  output logic [8:0]          hist_rd_addr,
  input  logic [255:0]        hist_rd_data,
  input  logic                hist_rd_written,

  output logic [LANES-1:0]    cand_valid,
  output logic [5*LANES-1:0]  cand_level,
  output logic                cand_last,
  output logic                sort_settled
);

  sre_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_n    (core_rst_n)
  );

  sre_reset_sync u_port_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_n    (port_rst_n)
  );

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

  logic [5*LANES-1:0]  cand_subch;
  logic [3*LANES-1:0]  cand_prio;
  logic [13*LANES-1:0] cand_rssi;
  logic [LANES-1:0]    lane_last;
  logic [8*LANES-1:0]  cand_slot;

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
      .out_last  (lane_last[l]),
      .out_slot  (cand_slot[8*l +: 8]),
      .out_subch (cand_subch[5*l +: 5]),
      .out_level (cand_level[5*l +: 5]),
      .out_prio  (cand_prio[3*l +: 3]),
      .out_rssi  (cand_rssi[13*l +: 13])
    );
  end

  assign cand_last = lane_last[0];

  logic        sort_pop;
  logic [7:0]  head_slot;
  logic [4:0]  head_subch;
  logic [4:0]  head_level;
  logic [2:0]  head_prio;
  logic [12:0] head_rssi;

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
    .cand_last  (cand_last),
    .pop        (sort_pop),
    .head_valid (),
    .head_slot  (head_slot),
    .head_subch (head_subch),
    .head_level (head_level),
    .head_prio  (head_prio),
    .head_rssi  (head_rssi),
    .settled    (sort_settled)
  );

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
    .eval_done         (cand_last),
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

  // cycles in which the clears at the start of a pass could matter
  logic sort_any;
  logic reset_last;
  logic feed_hazard;
  logic sort_hazard;

  always_ff @(posedge clk_core) begin
    sort_any <= core_rst_n && !eval_start && |cand_valid;
    reset_last <= !core_rst_n && step_last;
  end

  assign feed_hazard = (eval_start && step_last) || (reset_last && core_rst_n);
  assign sort_hazard = core_rst_n && eval_start && sort_any;

  // invariants of the sequencer, the slot stepping and the lane pipeline
  logic [2:0] phase;
  logic [2:0] state;
  logic [3:0] steps;
  logic [7:1] pulses;
  logic [7:0] slot;
  logic [2:0] cycle;
  logic [2:0] step;
  logic [7:0] final_slot;
  logic [LANES-1:0] mid_valid;
  logic [LANES-1:0] mid_last;
  logic [LANES-1:0] late_valid;
  logic [LANES-1:0] late_last;
  logic       avg_quiet;
  logic       lanes_quiet;
  logic       mid_quiet;
  logic       late_quiet;
  logic       out_quiet;
  logic [7:1] run_pulses;
  logic [7:0] run_step_slot;
  logic [3:0] run_step;
  logic       run_stepping;

  assign phase = 3'(u_ctrl.phase);
  assign state = 3'(u_avg.state);
  assign steps = {1'b0, u_avg.last_cycle} + 4'd1;
  assign pulses = u_avg.slot_delay;
  assign slot = u_avg.slot;
  assign cycle = u_avg.cycle;
  assign step = u_avg.step;
  assign final_slot = 8'(u_avg.length - 9'd1);

  assign avg_quiet = state == 3'd0 && pulses == '0 && !step_valid && !step_last;
  assign lanes_quiet = feed_valid == '0 && !feed_last;

  for (genvar l = 0; l < LANES; l++) begin : g_stage
    assign mid_valid[l] = g_eval[l].u_eval.mid_valid;
    assign mid_last[l] = g_eval[l].u_eval.mid_last;
    assign late_valid[l] = g_eval[l].u_eval.late_valid;
    assign late_last[l] = g_eval[l].u_eval.late_last;
  end

  assign mid_quiet = mid_valid == '0 && mid_last == '0;
  assign late_quiet = late_valid == '0 && late_last == '0;
  assign out_quiet = cand_valid == '0 && lane_last == '0;

  // slot s, cycle c of the run: the pulses of slots s and s - 1 and the steps of the last slot taken
  always_comb begin
    run_pulses = '0;
    if (cycle != 3'd0) begin
      run_pulses[cycle] = 1'b1;
    end
    if (slot != 8'd0 && {1'b0, cycle} + steps <= 4'd7) begin
      run_pulses[{1'b0, cycle} + steps] = 1'b1;
    end
    if ({1'b0, cycle} + steps >= 4'd8) begin
      run_step_slot = slot - 8'd1;
      run_step = {1'b0, cycle} + steps - 4'd8;
    end else begin
      run_step_slot = slot - 8'd2;
      run_step = {1'b0, cycle} + 4'd2 * steps - 4'd8;
    end
    run_stepping = slot > 8'd1 || (slot == 8'd1 && {1'b0, cycle} + steps >= 4'd8);
  end

  always_comb begin
    assert (state <= 3'd4);
    assert (phase <= 3'd5);
    if (!u_avg.step_valid) begin
      assert (!step_last);
      assert (step_lanes == '0);
    end
    if (state == 3'd1 || state == 3'd2 || state == 3'd3) begin
      assert (slot == 8'd0 && cycle == 3'd0 && pulses == '0 && !step_valid && step_slot == 8'hff);
    end
    if (state == 3'd3 || state == 3'd4 || pulses != '0 || step_valid) begin
      assert (u_avg.last_cycle >= 3'd3);
    end
    if (state == 3'd4) begin
      assert (cycle <= u_avg.last_cycle);
      assert (slot <= final_slot);
      assert (pulses == run_pulses);
      assert (step_slot == (run_stepping ? run_step_slot : 8'hff));
      assert (step_valid == run_stepping);
      if (run_stepping) begin
        assert ({1'b0, step} == run_step);
      end
    end
    if (state == 3'd0 && pulses != '0) begin
      assert (final_slot == slot - 8'd1);
      assert (step_slot == slot - 8'd2);
      assert (step_valid == (slot != 8'd1));
      for (int p = 1; p <= 7; p++) begin
        if (pulses[p]) begin
          assert (pulses == 7'(1 << (p - 1)) && 4'(p) >= steps);
          if (slot != 8'd1) begin
            assert ({1'b0, step} == 4'(p) + steps - 4'd8);
          end
        end
      end
    end
    if (state == 3'd0 && pulses == '0 && step_valid) begin
      assert (final_slot == slot - 8'd1);
      assert (step_slot == slot - 8'd1);
      assert (step <= u_avg.last_cycle);
    end
    if (step_last) begin
      assert (state == 3'd0 && pulses == '0 && step == u_avg.last_cycle);
    end

    assert (mid_last == '0 || mid_last == '1);
    assert (late_last == '0 || late_last == '1);
    assert (lane_last == '0 || lane_last == '1);
    if (feed_last) begin
      assert (avg_quiet);
    end
    if (mid_last[0]) begin
      assert (avg_quiet && lanes_quiet);
    end
    if (late_last[0]) begin
      assert (avg_quiet && lanes_quiet && mid_quiet);
    end
    if (lane_last[0]) begin
      assert (avg_quiet && lanes_quiet && mid_quiet && late_quiet);
    end
    if (u_ctrl.eval_done_q) begin
      assert (avg_quiet && lanes_quiet && mid_quiet && late_quiet && out_quiet);
    end
    if (phase != 3'd3 || u_ctrl.eval_seen || eval_start) begin
      assert (avg_quiet && lanes_quiet && mid_quiet && late_quiet && out_quiet);
    end
    if (phase != 3'd3 || u_ctrl.eval_seen) begin
      assert (!u_ctrl.eval_done_q);
    end
    if (eval_start) begin
      assert (phase == 3'd3 && !u_ctrl.eval_seen);
    end

    assert (!feed_hazard);
    assert (!sort_hazard);
  end

endmodule
