module sre_ctrl #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic             mac_req_valid,
  output logic             mac_req_ready,
  input  logic [15:0]      mac_req_start,
  input  logic [8:0]       mac_req_length,
  input  logic [4:0]       mac_req_subch,
  input  logic [2:0]       mac_req_priority,
  input  logic [9:0]       mac_req_period,

  output logic             mac_res_valid,
  input  logic             mac_res_ready,
  output logic [7:0]       mac_res_slot,
  output logic [4:0]       mac_res_subch,
  output logic [4:0]       mac_res_level,
  output logic [2:0]       mac_res_priority,
  output logic [12:0]      mac_res_rssi,
  output logic             mac_res_last,
  output logic             mac_res_empty,
  output logic [4:0]       mac_res_threshold,
  output logic             mac_res_short,

  input  logic             table_ready,
  input  logic             map_ready,
  output logic             sweep_done,

  input  logic             cfg_valid,
  input  logic             cfg_pending,
  input  logic [511:0]     cfg_thr,
  input  logic [4:0]       cfg_pool,
  input  logic [4:0]       cfg_top,
  output logic             cfg_idle,

  input  logic             slot_strobe,
  input  logic             intake_busy,
  input  logic             record_pending,
  input  logic [15:0]      intake_now,
  output logic             proj_active,
  output logic             eval_active,

  output logic [15:0]      pass_start,
  output logic [8:0]       pass_length,
  output logic [4:0]       pass_subch,
  output logic [9:0]       pass_period,
  output logic [15:0]      pass_now,
  output logic [4:0]       pass_pool,
  output logic [4:0]       pass_top,
  output logic [63:0]      pass_thr_row,

  output logic             proj_start,
  input  logic [LANES-1:0] lane_idle,
  input  logic             xbar_idle,
  input  logic             map_idle,

  output logic             eval_start,
  input  logic             eval_done,

  input  logic             thresh_done,
  input  logic [4:0]       thresh_k,
  input  logic             thresh_short,
  input  logic [13:0]      thresh_candidates,
  input  logic [13:0]      thresh_survivors,
  input  logic             sort_idle,

  output logic             sort_pop,
  input  logic [7:0]       head_slot,
  input  logic [4:0]       head_subch,
  input  logic [4:0]       head_level,
  input  logic [2:0]       head_priority,
  input  logic [12:0]      head_rssi,

  output logic             pass_done,
  output logic [4:0]       done_k,
  output logic             done_short,
  output logic [13:0]      done_candidates,
  output logic [13:0]      done_survivors
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_PROJECT,
    PHASE_EVALUATE,
    PHASE_SETTLE,
    PHASE_RESULT
  } phase_t;

  // lane start registers and idle reporting take a few cycles to show a
  // started unit as busy, so completion inputs are ignored for that long
  localparam logic [2:0] PROJECT_HOLDOFF = 3'd6;
  localparam logic [2:0] EVALUATE_HOLDOFF = 3'd3;

  phase_t       phase;
  logic [2:0]   pass_priority;
  logic [2:0]   wait_count;

  logic         table_ready_q;
  logic         map_ready_q;
  logic         cfg_valid_q;
  logic         cfg_pending_q;
  logic         intake_busy_q;
  logic         record_pending_q;
  logic [1:0]   strobe_q;
  logic         ready_q;
  logic         taken_q;

  logic [LANES-1:0] lane_idle_q;
  logic         xbar_idle_q;
  logic         map_idle_q;
  logic         eval_done_q;
  logic         thresh_done_q;
  logic         sort_idle_q;
  logic         eval_seen;
  logic         thresh_seen;

  logic [6:0]   beats_left;
  logic         empty_pass;
  logic [4:0]   pass_k;
  logic         pass_short;
  logic [13:0]  pass_candidates;
  logic [13:0]  pass_survivors;

  logic         out_valid;
  logic [33:0]  out_entry;
  logic         out_last;
  logic         out_empty;
  logic         skid_valid;
  logic [33:0]  skid_entry;
  logic         skid_last;
  logic         skid_empty;

  logic         accept;
  logic         ready_next;
  logic         projection_idle;
  logic         settle_done;
  logic         source_fire;
  logic [33:0]  source_entry;
  logic         source_last;
  logic         out_taken;
  logic         out_free;
  logic         final_taken;
  logic [6:0]   beats_total;

  // status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ready_q <= 1'b0;
      map_ready_q <= 1'b0;
      sweep_done <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_pending_q <= 1'b1;
      intake_busy_q <= 1'b1;
      record_pending_q <= 1'b1;
      strobe_q <= 2'b00;
      lane_idle_q <= '0;
      xbar_idle_q <= 1'b0;
      map_idle_q <= 1'b0;
      eval_done_q <= 1'b0;
      thresh_done_q <= 1'b0;
      sort_idle_q <= 1'b0;
    end else begin
      table_ready_q <= table_ready;
      map_ready_q <= map_ready;
      sweep_done <= table_ready_q & map_ready_q;
      cfg_valid_q <= cfg_valid;
      cfg_pending_q <= cfg_pending;
      intake_busy_q <= intake_busy;
      record_pending_q <= record_pending;
      strobe_q <= {strobe_q[0], slot_strobe};
      lane_idle_q <= lane_idle;
      xbar_idle_q <= xbar_idle;
      map_idle_q <= map_idle;
      eval_done_q <= eval_done;
      thresh_done_q <= thresh_done;
      sort_idle_q <= sort_idle;
    end
  end

  // request handshake
  assign accept = mac_req_valid & ready_q;

  // a strobe in this cycle or the two before blocks the request until the
  // intake's busy flag, raised by that strobe, has been sampled
  assign ready_next = (phase == PHASE_IDLE)
                    & ~taken_q
                    & ~accept
                    & sweep_done
                    & cfg_valid_q
                    & ~cfg_pending_q
                    & ~cfg_pending
                    & ~intake_busy_q
                    & ~slot_strobe
                    & ~(|strobe_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      taken_q <= 1'b0;
      cfg_idle <= 1'b0;
    end else begin
      ready_q <= ready_next;
      taken_q <= accept;
      cfg_idle <= (phase == PHASE_IDLE) & ~ready_next & ~accept & ~taken_q;
    end
  end

  assign mac_req_ready = ready_q & port_rst_n;

  // request capture
  always_ff @(posedge clk) begin
    if (accept) begin
      pass_start <= mac_req_start;
      pass_length <= mac_req_length;
      pass_subch <= mac_req_subch;
      pass_priority <= mac_req_priority;
      pass_period <= mac_req_period;
      pass_now <= intake_now;
    end
  end

  always_ff @(posedge clk) begin
    if (taken_q) begin
      pass_thr_row <= cfg_thr[64*pass_priority +: 64];
      pass_pool <= cfg_pool;
      pass_top <= cfg_top;
    end
  end

  // phase sequence
  assign projection_idle = (&lane_idle_q) & xbar_idle_q & map_idle_q;
  assign settle_done = thresh_seen & sort_idle_q;
  assign beats_total = (thresh_survivors > 14'd64) ? 7'd64 : thresh_survivors[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      wait_count <= '0;
      proj_start <= 1'b0;
      eval_start <= 1'b0;
      proj_active <= 1'b0;
      eval_active <= 1'b0;
      eval_seen <= 1'b0;
      thresh_seen <= 1'b0;
      beats_left <= '0;
      empty_pass <= 1'b0;
    end else begin
      proj_start <= 1'b0;
      eval_start <= 1'b0;
      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end

      if (wait_count == 3'd0 && eval_done_q) begin
        eval_seen <= 1'b1;
      end
      if (wait_count == 3'd0 && thresh_done_q) begin
        thresh_seen <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (accept) begin
            proj_active <= 1'b1;
          end
          if (taken_q) begin
            phase <= PHASE_CAPTURE;
          end
        end

        // a record taken before the request is written first
        PHASE_CAPTURE: begin
          if (!record_pending_q && !record_pending) begin
            proj_start <= 1'b1;
            wait_count <= PROJECT_HOLDOFF;
            phase <= PHASE_PROJECT;
          end
        end

        PHASE_PROJECT: begin
          if (wait_count == 3'd0 && projection_idle) begin
            proj_active <= 1'b0;
            eval_active <= 1'b1;
            eval_start <= 1'b1;
            eval_seen <= 1'b0;
            thresh_seen <= 1'b0;
            wait_count <= EVALUATE_HOLDOFF;
            phase <= PHASE_EVALUATE;
          end
        end

        PHASE_EVALUATE: begin
          if (eval_seen) begin
            eval_active <= 1'b0;
            phase <= PHASE_SETTLE;
          end
        end

        PHASE_SETTLE: begin
          if (settle_done) begin
            empty_pass <= (thresh_survivors == 14'd0) | (thresh_candidates == 14'd0);
            if (thresh_survivors == 14'd0 || thresh_candidates == 14'd0) begin
              beats_left <= 7'd1;
            end else begin
              beats_left <= beats_total;
            end
            phase <= PHASE_RESULT;
          end
        end

        PHASE_RESULT: begin
          if (source_fire) begin
            beats_left <= beats_left - 7'd1;
          end
          if (final_taken) begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // pass summary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_k <= '0;
      pass_short <= 1'b0;
    end else if (phase == PHASE_SETTLE && settle_done) begin
      pass_k <= thresh_k;
      pass_short <= thresh_short;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_SETTLE && settle_done) begin
      pass_candidates <= thresh_candidates;
      pass_survivors <= thresh_survivors;
    end
  end

  assign mac_res_threshold = pass_k;
  assign mac_res_short = pass_short;

  // result source from the sorted list
  assign source_fire = (phase == PHASE_RESULT) & (beats_left != 7'd0) & ~skid_valid;
  assign source_last = (beats_left == 7'd1);
  assign sort_pop = source_fire & ~empty_pass;

  always_comb begin
    if (empty_pass) begin
      source_entry = '0;
    end else begin
      source_entry = {head_slot, head_subch, head_level, head_priority, head_rssi};
    end
  end

  // result output register with skid entry
  assign out_taken = out_valid & mac_res_ready;
  assign out_free = ~out_valid | mac_res_ready;
  assign final_taken = out_taken & out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | source_fire;
      end
      if (skid_valid) begin
        if (out_free) begin
          skid_valid <= 1'b0;
        end
      end else if (source_fire && !out_free) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_empty <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_last <= skid_last;
        out_empty <= skid_empty;
      end else if (source_fire) begin
        out_last <= source_last;
        out_empty <= empty_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_entry <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_entry <= skid_entry;
      end else if (source_fire) begin
        out_entry <= source_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && source_fire && !out_free) begin
      skid_entry <= source_entry;
      skid_last <= source_last;
      skid_empty <= empty_pass;
    end
  end

  assign mac_res_valid = out_valid & port_rst_n;
  assign mac_res_slot = out_entry[33:26];
  assign mac_res_subch = out_entry[25:21];
  assign mac_res_level = out_entry[20:16];
  assign mac_res_priority = out_entry[15:13];
  assign mac_res_rssi = out_entry[12:0];
  assign mac_res_last = out_last;
  assign mac_res_empty = out_empty;

  // status return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= final_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (final_taken) begin
      done_k <= pass_k;
      done_short <= pass_short;
      done_candidates <= pass_candidates;
      done_survivors <= pass_survivors;
    end
  end

endmodule
