module sre_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         dmd_ctrl_valid,
  output logic         dmd_ctrl_ready,
  input  logic [38:0]  dmd_ctrl_data,
  input  logic         dmd_est_valid,
  input  logic         dmd_est_kind,
  input  logic [4:0]   dmd_est_subch,
  input  logic [95:0]  dmd_est_i,
  input  logic [95:0]  dmd_est_q,
  input  logic         dmd_slot_valid,
  input  logic [15:0]  dmd_slot_num,

  input  logic         sweep_done,
  input  logic         proj_active,
  input  logic         eval_active,
  output logic [15:0]  now,
  output logic         now_open,
  output logic         busy,
  output logic         record_pending,

  output logic         wr_valid,
  output logic [10:0]  wr_index,
  output logic [63:0]  wr_data,

  output logic         hist_wr_valid,
  output logic [8:0]   hist_wr_addr,
  output logic [255:0] hist_wr_data,
  output logic         hist_clear
);

  localparam int KIND_RSSI = 0;
  localparam int KIND_RSRP = 1;

  typedef enum logic [2:0] {
    REC_IDLE,
    REC_WAIT,
    REC_SUM,
    REC_CONVERT,
    REC_WRITE
  } rec_state_t;

  function automatic logic [11:0] magnitude(input logic [11:0] value);
    return value[11] ? 12'(-$signed(value)) : value;
  endfunction

  // input registers
  logic        in_valid;
  logic [5:0]  in_entry;
  logic [95:0] in_i;
  logic [95:0] in_q;
  logic        in_strobe;
  logic [15:0] in_num;
  logic        in_after_sweep;
  logic        in_gclk;

  // slot tracking
  logic        slot_received;
  logic        finish;
  logic        next_in_order;
  logic        write_hold;
  logic        pass_finish_seen;
  logic        holding_busy;
  logic        second_finish;
  logic        start_convert;
  logic        drop_all;
  logic        beat_accept;

  // power pipeline
  logic        mag_valid;
  logic        mag_strobe;
  logic [5:0]  mag_entry;
  logic [11:0] mag_i [8];
  logic [11:0] mag_q [8];
  logic        mag_gclk;
  logic        sq_valid;
  logic        sq_strobe;
  logic [5:0]  sq_entry;
  logic [22:0] sq_i [8];
  logic [22:0] sq_q [8];
  logic        sq_gclk;
  logic        pair_valid;
  logic        pair_strobe;
  logic [5:0]  pair_entry;
  logic [24:0] pair_power [4];
  logic        pair_gclk;
  logic        pw_valid;
  logic        pw_strobe;
  logic [5:0]  pw_entry;
  logic [26:0] pw_power;
  logic        pw_gclk;

  // accumulation
  logic        acc_valid;
  logic        acc_strobe;
  logic [5:0]  acc_entry;
  logic [26:0] acc_power;
  logic [31:0] acc_rd_sum;
  logic [7:0]  acc_rd_cnt;
  logic        acc_gclk;
  logic [32:0] sum_full;
  logic [31:0] write_sum;
  logic [7:0]  write_cnt;
  logic        forward;
  logic [31:0] read_sum;
  logic [7:0]  read_cnt;
  logic [63:0] acc_hit;
  logic [63:0] acc_flag;
  logic [31:0] acc_sum [64];
  logic [7:0]  acc_cnt [64];

  // snapshot
  logic [63:0] snap_flag;
  logic [31:0] snap_sum [64];
  logic [7:0]  snap_cnt [64];
  logic        snap_taken;
  logic        strobe_inflight;

  // rssi conversion and holding register
  logic         convert_wait;
  logic         convert_active;
  logic         issuing;
  logic [4:0]   issue_index;
  logic [4:0]   result_count;
  logic         conv_valid;
  logic [31:0]  conv_sum;
  logic [7:0]   conv_cnt;
  logic         rssi_valid;
  logic [6:0]   rssi_code;
  logic         hold_valid;
  logic         clear_pending;
  logic         write_go;
  logic         clear_go;
  logic         hold_gclk;
  logic [223:0] hold_codes;

  // control records
  rec_state_t   rec_state;
  logic         rec_take;
  logic [15:0]  rec_slot;
  logic [4:0]   rec_first;
  logic [4:0]   rec_number;
  logic [9:0]   rec_period;
  logic [2:0]   rec_priority;
  logic [10:0]  rec_count;
  logic [5:0]   rec_end;
  logic [31:0]  rec_first_mask;
  logic [31:0]  rec_end_mask;
  logic [31:0]  rec_mask;
  logic [31:0]  rec_take_subch;
  logic         part_go;
  logic         part_gclk;
  logic [32:0]  pair_sum_next [16];
  logic [8:0]   pair_cnt_next [16];
  logic [32:0]  pair_sum [16];
  logic [8:0]   pair_cnt [16];
  logic [33:0]  quad_sum [8];
  logic [9:0]   quad_cnt [8];
  logic [34:0]  oct_sum [4];
  logic [10:0]  oct_cnt [4];
  logic [1:0]   sum_step;
  logic [36:0]  total_full;
  logic [12:0]  total_cnt_next;
  logic [31:0]  total_sum;
  logic [12:0]  total_cnt;
  logic         total_valid;
  logic         rsrp_valid;
  logic [6:0]   rsrp_code;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_strobe <= 1'b0;
    end else begin
      in_valid <= dmd_est_valid;
      in_strobe <= dmd_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dmd_est_valid) begin
      in_entry <= {dmd_est_kind, dmd_est_subch};
    end
    if (dmd_slot_valid) begin
      in_num <= dmd_slot_num;
      in_after_sweep <= sweep_done;
    end
  end

  sre_clock_gate u_in_gate (
    .clk     (clk),
    .en      (dmd_est_valid),
    .test_en (scan_en),
    .gclk    (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_i <= dmd_est_i;
    in_q <= dmd_est_q;
  end

  // slot tracking
  // a beat in the strobe's cycle belongs to the slot that the strobe opens
  assign beat_accept = in_valid && (in_strobe ? in_after_sweep : slot_received);
  assign finish = in_strobe && now_open;
  assign next_in_order = (in_num == now + 16'd1);
  assign write_hold = proj_active || eval_active;
  assign holding_busy = convert_wait || convert_active || hold_valid;

  // the holding register keeps one slot, so a slot that finishes while it
  // or a clear is waiting, or the second one within a pass, empties the
  // history
  assign second_finish = holding_busy || clear_pending || (write_hold && pass_finish_seen);
  assign drop_all = finish && (!next_in_order || second_finish);
  assign start_convert = finish && next_in_order && !second_finish && slot_received;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      now_open <= 1'b0;
      slot_received <= 1'b0;
      pass_finish_seen <= 1'b0;
    end else begin
      if (in_strobe) begin
        now <= in_num;
        now_open <= 1'b1;
        slot_received <= in_after_sweep;
      end
      pass_finish_seen <= write_hold && (pass_finish_seen || finish);
    end
  end

  // magnitudes, a stage of their own so that the squares fit the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_strobe <= 1'b0;
    end else begin
      mag_valid <= beat_accept;
      mag_strobe <= in_strobe;
    end
  end

  sre_clock_gate u_mag_gate (
    .clk     (clk),
    .en      (beat_accept),
    .test_en (scan_en),
    .gclk    (mag_gclk)
  );

  always_ff @(posedge mag_gclk) begin
    mag_entry <= in_entry;
    for (int k = 0; k < 8; k++) begin
      mag_i[k] <= magnitude(in_i[12*k +: 12]);
      mag_q[k] <= magnitude(in_q[12*k +: 12]);
    end
  end

  // squares
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_valid <= 1'b0;
      sq_strobe <= 1'b0;
    end else begin
      sq_valid <= mag_valid;
      sq_strobe <= mag_strobe;
    end
  end

  sre_clock_gate u_sq_gate (
    .clk     (clk),
    .en      (mag_valid),
    .test_en (scan_en),
    .gclk    (sq_gclk)
  );

  always_ff @(posedge sq_gclk) begin
    sq_entry <= mag_entry;
    for (int k = 0; k < 8; k++) begin
      sq_i[k] <= 23'(24'(mag_i[k]) * 24'(mag_i[k]));
      sq_q[k] <= 23'(24'(mag_q[k]) * 24'(mag_q[k]));
    end
  end

  // lane pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_strobe <= 1'b0;
    end else begin
      pair_valid <= sq_valid;
      pair_strobe <= sq_strobe;
    end
  end

  sre_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (sq_valid),
    .test_en (scan_en),
    .gclk    (pair_gclk)
  );

  always_ff @(posedge pair_gclk) begin
    pair_entry <= sq_entry;
    for (int j = 0; j < 4; j++) begin
      pair_power[j] <= 25'(sq_i[2*j]) + 25'(sq_q[2*j]) + 25'(sq_i[2*j+1]) + 25'(sq_q[2*j+1]);
    end
  end

  // beat power
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
      pw_strobe <= 1'b0;
    end else begin
      pw_valid <= pair_valid;
      pw_strobe <= pair_strobe;
    end
  end

  sre_clock_gate u_pw_gate (
    .clk     (clk),
    .en      (pair_valid),
    .test_en (scan_en),
    .gclk    (pw_gclk)
  );

  always_ff @(posedge pw_gclk) begin
    pw_entry <= pair_entry;
    pw_power <= 27'(pair_power[0]) + 27'(pair_power[1]) + 27'(pair_power[2]) + 27'(pair_power[3]);
  end

  // accumulator read with forward from the write in flight
  assign read_sum = acc_flag[pw_entry] ? acc_sum[pw_entry] : '0;
  assign read_cnt = acc_flag[pw_entry] ? acc_cnt[pw_entry] : '0;
  assign forward = acc_valid && (acc_entry == pw_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_strobe <= 1'b0;
    end else begin
      acc_valid <= pw_valid;
      acc_strobe <= pw_strobe;
    end
  end

  sre_clock_gate u_acc_stage_gate (
    .clk     (clk),
    .en      (pw_valid),
    .test_en (scan_en),
    .gclk    (acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    acc_entry <= pw_entry;
    acc_power <= pw_power;
    if (forward) begin
      acc_rd_sum <= write_sum;
      acc_rd_cnt <= write_cnt;
    end else if (acc_strobe) begin
      acc_rd_sum <= '0;
      acc_rd_cnt <= '0;
    end else begin
      acc_rd_sum <= read_sum;
      acc_rd_cnt <= read_cnt;
    end
  end

  // saturating add; the beat that travels with a strobe starts the new slot
  assign sum_full = {1'b0, acc_rd_sum} + 33'(acc_power);

  always_comb begin
    if (acc_strobe) begin
      write_sum = 32'(acc_power);
      write_cnt = 8'd1;
    end else begin
      write_sum = sum_full[32] ? '1 : sum_full[31:0];
      write_cnt = (acc_rd_cnt == 8'hff) ? 8'hff : acc_rd_cnt + 8'd1;
    end
  end

  // accumulators, one gated entry per subchannel and kind
  for (genvar e = 0; e < 64; e++) begin : g_acc
    logic        gclk;
    logic [31:0] sum;
    logic [7:0]  cnt;

    assign acc_hit[e] = acc_valid && (acc_entry == 6'(e));

    sre_clock_gate u_gate (
      .clk     (clk),
      .en      (acc_hit[e]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      sum <= write_sum;
      cnt <= write_cnt;
    end

    assign acc_sum[e] = sum;
    assign acc_cnt[e] = cnt;
  end

  // a strobe clears every flag but that of its own beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_flag <= '0;
    end else if (acc_strobe) begin
      acc_flag <= acc_hit;
    end else begin
      acc_flag <= acc_flag | acc_hit;
    end
  end

  // snapshot of the finished slot, taken behind the last write of its beats
  for (genvar g = 0; g < 8; g++) begin : g_snap
    logic        gclk;
    logic [31:0] sum [8];
    logic [7:0]  cnt [8];

    sre_clock_gate u_gate (
      .clk     (clk),
      .en      (acc_strobe),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int s = 0; s < 8; s++) begin
        sum[s] <= acc_sum[8*g + s];
        cnt[s] <= acc_cnt[8*g + s];
      end
    end

    for (genvar s = 0; s < 8; s++) begin : g_entry
      assign snap_sum[8*g + s] = sum[s];
      assign snap_cnt[8*g + s] = cnt[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_flag <= '0;
      snap_taken <= 1'b0;
    end else begin
      if (acc_strobe) begin
        snap_flag <= acc_flag;
      end
      snap_taken <= acc_strobe;
    end
  end

  assign strobe_inflight = in_strobe || mag_strobe || sq_strobe || pair_strobe || pw_strobe || acc_strobe || snap_taken;

  // rssi conversion sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_wait <= 1'b0;
      convert_active <= 1'b0;
      issuing <= 1'b0;
      issue_index <= '0;
      result_count <= '0;
      hold_valid <= 1'b0;
      clear_pending <= 1'b0;
      hist_wr_valid <= 1'b0;
      hist_clear <= 1'b0;
    end else begin
      hist_wr_valid <= write_go;
      hist_clear <= clear_go;
      if (write_go) begin
        hold_valid <= 1'b0;
      end
      if (clear_go) begin
        clear_pending <= 1'b0;
      end

      if (convert_wait && snap_taken) begin
        convert_wait <= 1'b0;
        convert_active <= 1'b1;
        issuing <= 1'b1;
        issue_index <= '0;
        result_count <= '0;
      end
      if (issuing) begin
        issue_index <= issue_index + 5'd1;
        if (issue_index == 5'd31) begin
          issuing <= 1'b0;
        end
      end
      if (rssi_valid) begin
        result_count <= result_count + 5'd1;
        if (result_count == 5'd31 && convert_active) begin
          convert_active <= 1'b0;
          hold_valid <= 1'b1;
        end
      end

      if (start_convert) begin
        convert_wait <= 1'b1;
      end
      if (drop_all) begin
        convert_wait <= 1'b0;
        convert_active <= 1'b0;
        issuing <= 1'b0;
        hold_valid <= 1'b0;
        clear_pending <= 1'b1;
        hist_wr_valid <= 1'b0;
      end
    end
  end

  assign write_go = hold_valid && !write_hold && !clear_pending;
  assign clear_go = clear_pending && !write_hold;

  always_ff @(posedge clk) begin
    if (start_convert) begin
      hist_wr_addr <= now[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conv_valid <= 1'b0;
    end else begin
      conv_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      if (snap_flag[{1'(KIND_RSSI), issue_index}]) begin
        conv_sum <= snap_sum[{1'(KIND_RSSI), issue_index}];
        conv_cnt <= snap_cnt[{1'(KIND_RSSI), issue_index}];
      end else begin
        conv_sum <= '0;
        conv_cnt <= '0;
      end
    end
  end

  sre_db_avg #(
    .COUNT_WIDTH (8)
  ) u_rssi_db (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (conv_valid),
    .sum       (conv_sum),
    .count     (conv_cnt),
    .out_valid (rssi_valid),
    .average   (rssi_code)
  );

  // holding register, filled from the top so that subchannel 0 ends in the low byte
  sre_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (rssi_valid),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_codes <= {rssi_code, hold_codes[223:7]};
  end

  for (genvar s = 0; s < 32; s++) begin : g_hold
    assign hist_wr_data[8*s +: 8] = {1'b0, hold_codes[7*s +: 7]};
  end

  assign busy = in_strobe || convert_wait || convert_active || hold_valid || clear_pending
             || hist_wr_valid || hist_clear;

  // control records
  // the port reset is a copy of the core reset synchronizer with few loads,
  // so that ready falls at the assertion without the core reset tree in its path
  assign dmd_ctrl_ready = port_rst_n && sweep_done && !proj_active && (rec_state == REC_IDLE);
  assign rec_take = dmd_ctrl_valid && dmd_ctrl_ready;
  assign record_pending = (rec_state != REC_IDLE);

  always_ff @(posedge clk) begin
    if (rec_take) begin
      rec_slot <= dmd_ctrl_data[15:0];
      rec_first <= dmd_ctrl_data[20:16];
      rec_number <= dmd_ctrl_data[25:21];
      rec_period <= dmd_ctrl_data[35:26];
      rec_priority <= dmd_ctrl_data[38:36];
    end
  end

  // the snapshot is read once no strobe is on its way to it, so a record
  // sees every strobe up to and including its own cycle
  assign part_go = (rec_state == REC_WAIT) && !strobe_inflight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_state <= REC_IDLE;
      rec_count <= '0;
      total_valid <= 1'b0;
    end else begin
      total_valid <= (rec_state == REC_SUM) && (sum_step == 2'd2);
      case (rec_state)
        REC_IDLE: begin
          if (rec_take && dmd_ctrl_data[25:21] != 5'd0) begin
            rec_state <= REC_WAIT;
          end
        end
        REC_WAIT: begin
          if (part_go) begin
            rec_state <= REC_SUM;
          end
        end
        REC_SUM: begin
          if (sum_step == 2'd2) begin
            rec_state <= REC_CONVERT;
          end
        end
        REC_CONVERT: begin
          if (rsrp_valid) begin
            rec_state <= REC_WRITE;
          end
        end
        REC_WRITE: begin
          rec_count <= rec_count + 11'd1;
          rec_state <= REC_IDLE;
        end
        default: begin
          rec_state <= REC_IDLE;
        end
      endcase
    end
  end

  // subchannel mask of the record, made at acceptance; those above 31 fall outside
  assign rec_end = {1'b0, dmd_ctrl_data[20:16]} + {1'b0, dmd_ctrl_data[25:21]};
  assign rec_first_mask = 32'hffff_ffff << dmd_ctrl_data[20:16];
  assign rec_end_mask = rec_end[5] ? 32'hffff_ffff : ~(32'hffff_ffff << rec_end[4:0]);

  always_ff @(posedge clk) begin
    if (rec_take) begin
      rec_mask <= rec_first_mask & rec_end_mask;
    end
  end

  // subchannels to add, registered ahead of the sums; the snapshot flags
  // used are those of the cycle before the sums, which equal the current
  // ones because a snapshot just taken counts as a strobe in flight
  always_ff @(posedge clk) begin
    if (rec_take) begin
      rec_take_subch <= rec_first_mask & rec_end_mask & snap_flag[KIND_RSRP*32 +: 32];
    end else if (rec_state == REC_WAIT) begin
      rec_take_subch <= rec_mask & snap_flag[KIND_RSRP*32 +: 32];
    end
  end

  sre_clock_gate u_part_gate (
    .clk     (clk),
    .en      (part_go),
    .test_en (scan_en),
    .gclk    (part_gclk)
  );

  // the 32 masked sums are added one level of pairs a cycle
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      pair_sum_next[p] = '0;
      pair_cnt_next[p] = '0;
      for (int s = 2*p; s < 2*p + 2; s++) begin
        if (rec_take_subch[s]) begin
          pair_sum_next[p] = pair_sum_next[p] + 33'(snap_sum[KIND_RSRP*32 + s]);
          pair_cnt_next[p] = pair_cnt_next[p] + 9'(snap_cnt[KIND_RSRP*32 + s]);
        end
      end
    end
  end

  always_ff @(posedge part_gclk) begin
    pair_sum <= pair_sum_next;
    pair_cnt <= pair_cnt_next;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      quad_sum[q] <= 34'(pair_sum[2*q]) + 34'(pair_sum[2*q + 1]);
      quad_cnt[q] <= 10'(pair_cnt[2*q]) + 10'(pair_cnt[2*q + 1]);
    end
    for (int o = 0; o < 4; o++) begin
      oct_sum[o] <= 35'(quad_sum[2*o]) + 35'(quad_sum[2*o + 1]);
      oct_cnt[o] <= 11'(quad_cnt[2*o]) + 11'(quad_cnt[2*o + 1]);
    end
  end

  // steps of the sum: the pairs are in, then the quads, then the octets
  always_ff @(posedge clk) begin
    if (rec_state == REC_SUM) begin
      sum_step <= sum_step + 2'd1;
    end else begin
      sum_step <= 2'd0;
    end
  end

  // saturation at the end gives the same result as saturating each addition
  always_comb begin
    total_full = '0;
    total_cnt_next = '0;
    for (int o = 0; o < 4; o++) begin
      total_full = total_full + 37'(oct_sum[o]);
      total_cnt_next = total_cnt_next + 13'(oct_cnt[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (rec_state == REC_SUM && sum_step == 2'd2) begin
      total_sum <= (total_full[36:32] != '0) ? '1 : total_full[31:0];
      total_cnt <= total_cnt_next;
    end
  end

  sre_db_avg #(
    .COUNT_WIDTH (13)
  ) u_rsrp_db (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (total_valid),
    .sum       (total_sum),
    .count     (total_cnt),
    .out_valid (rsrp_valid),
    .average   (rsrp_code)
  );

  // table write
  assign wr_valid = (rec_state == REC_WRITE);
  assign wr_index = rec_count;
  assign wr_data = {16'd0, 1'b1, 1'b0, rsrp_code, rec_priority, rec_period, rec_number, rec_first, rec_slot};

endmodule
