module sre_cfg_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fabric_rst_n,
  input  logic         cfg_req,
  input  logic [511:0] src_thr,
  input  logic [4:0]   src_top,
  input  logic [4:0]   src_pool,
  output logic         cfg_ack,
  output logic         core_need,

  input  logic         idle,
  output logic         cfg_valid,
  output logic         cfg_pending,
  output logic [511:0] thr,
  output logic [4:0]   top,
  output logic [4:0]   pool_n,

  input  logic         pass_done,
  input  logic [4:0]   pass_k,
  input  logic         pass_short,
  input  logic [13:0]  pass_cand,
  input  logic [13:0]  pass_surv,
  output logic         stat_done,
  output logic [4:0]   stat_k,
  output logic         stat_short,
  output logic [13:0]  stat_cand,
  output logic [13:0]  stat_surv,
  input  logic         stat_ack
);

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_GUARD,
    COPY_ACK
  } copy_state_t;

  localparam logic [1:0] GUARD_LAST = 2'd3;

  copy_state_t  copy_state;
  logic [1:0]   guard_count;
  logic         req_sync;
  logic         fabric_run;
  logic         ack_sync;
  logic         sample;
  logic         commit;
  logic         staging_gclk;
  logic         live_gclk;
  logic [511:0] staging_thr;
  logic [4:0]   staging_top;
  logic [4:0]   staging_pool;

  logic         next_valid;
  logic         load_hold;
  logic         next_gclk;
  logic         hold_gclk;
  logic [4:0]   next_k;
  logic         next_short;
  logic [13:0]  next_cand;
  logic [13:0]  next_surv;

  // crossing inputs; the fabric reset has a synchronizer of its own
  sre_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_sync)
  );

  sre_sync #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_rst_n),
    .q   (fabric_run)
  );

  sre_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (stat_ack),
    .q   (ack_sync)
  );

  // configuration copy: sample, guard, commit, acknowledge.
  // The fabric holds the source registers from the rise of its request
  // until it sees the acknowledge, so a sample taken after the synchronized
  // request is stable. Only a fabric reset can change them meanwhile; its
  // synchronizer shows it within three cycles, inside the four guard
  // cycles, and the staging copy is then discarded without acknowledge.
  assign sample = (copy_state == COPY_IDLE) && req_sync && idle && fabric_run;
  assign commit = (copy_state == COPY_GUARD) && req_sync && fabric_run && (guard_count == GUARD_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      guard_count <= '0;
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      core_need <= 1'b1;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (sample) begin
            guard_count <= '0;
            copy_state <= COPY_GUARD;
          end
        end
        COPY_GUARD: begin
          if (!req_sync || !fabric_run) begin
            copy_state <= COPY_IDLE;
          end else if (commit) begin
            cfg_ack <= 1'b1;
            cfg_valid <= 1'b1;
            core_need <= 1'b0;
            copy_state <= COPY_ACK;
          end else begin
            guard_count <= guard_count + 2'd1;
          end
        end
        COPY_ACK: begin
          if (!req_sync) begin
            cfg_ack <= 1'b0;
            copy_state <= COPY_IDLE;
          end
        end
        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  assign cfg_pending = (copy_state == COPY_GUARD) || ((copy_state == COPY_IDLE) && req_sync);

  sre_clock_gate u_staging_gate (
    .clk     (clk),
    .en      (sample),
    .test_en (scan_en),
    .gclk    (staging_gclk)
  );

  always_ff @(posedge staging_gclk) begin
    staging_thr <= src_thr;
    staging_top <= src_top;
    staging_pool <= src_pool;
  end

  sre_clock_gate u_live_gate (
    .clk     (clk),
    .en      (commit || !rst_n),
    .test_en (scan_en),
    .gclk    (live_gclk)
  );

  always_ff @(posedge live_gclk) begin
    if (!rst_n) begin
      thr <= '0;
      top <= '0;
      pool_n <= '0;
    end else begin
      thr <= staging_thr;
      top <= staging_top;
      pool_n <= staging_pool;
    end
  end

  // status return: a summary waits in the next register until the last
  // handshake has ended (done low and acknowledge low), then moves to the
  // outputs and done rises. The outputs change only in that step, so they
  // hold from the rise of done until the fabric has acknowledged, whatever
  // the pass length. Passes are far longer than a handshake, so the next
  // register matters only while the fabric is held in reset; it then keeps
  // the latest summary.
  assign load_hold = next_valid && !stat_done && !ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      stat_done <= 1'b0;
    end else begin
      if (pass_done) begin
        next_valid <= 1'b1;
      end else if (load_hold) begin
        next_valid <= 1'b0;
      end
      if (load_hold) begin
        stat_done <= 1'b1;
      end else if (ack_sync) begin
        stat_done <= 1'b0;
      end
    end
  end

  sre_clock_gate u_next_gate (
    .clk     (clk),
    .en      (pass_done),
    .test_en (scan_en),
    .gclk    (next_gclk)
  );

  always_ff @(posedge next_gclk) begin
    next_k <= pass_k;
    next_short <= pass_short;
    next_cand <= pass_cand;
    next_surv <= pass_surv;
  end

  // the summary outputs have no reset, so that a core reset cannot change
  // them while the fabric may be sampling
  sre_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (load_hold),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    stat_k <= next_k;
    stat_short <= next_short;
    stat_cand <= next_cand;
    stat_surv <= next_surv;
  end

endmodule
