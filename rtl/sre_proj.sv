module sre_proj #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [15:0]  win_start,
  input  logic [8:0]   win_len,
  input  logic [4:0]   pool_n,
  input  logic [63:0]  thr_row,
  output logic [1:0]   tab_rd_valid,
  output logic [7:0]   tab_rd_addr,
  input  logic [127:0] tab_rd_data,
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [2:0]   upd_bank,
  output logic [6:0]   upd_word,
  output logic         upd_half,
  output logic [3:0]   upd_mask,
  output logic [7:0]   upd_entry,
  output logic         idle
);

  // the lane reads bank LANE and, when it exists, bank LANE + LANES
  localparam int BANKS = (LANE + LANES < 8) ? 2 : 1;
  localparam int DEPTH = 8;

  typedef struct packed {
    logic [9:0]  period;
    logic [9:0]  remainder;
    logic [10:0] dividend;
    logic [4:0]  first;
    logic [4:0]  last;
    logic [4:0]  level;
    logic [2:0]  prio;
  } divide_t;

  typedef struct packed {
    logic [7:0] offset;
    logic [9:0] period;
    logic [4:0] first;
    logic [4:0] last;
    logic [4:0] level;
    logic [2:0] prio;
  } occurrence_t;

  typedef struct packed {
    logic [2:0] bank;
    logic [6:0] word;
    logic       half;
    logic [3:0] mask;
    logic [7:0] entry;
  } update_t;

  // the trial stays below twice the period, so bit 10 of the difference is
  // its sign and serves as the compare
  function automatic logic [9:0] remainder_step(input logic [9:0] remainder, input logic next_bit, input logic [9:0] period);
    logic [10:0] trial;
    logic [10:0] difference;
    trial = {remainder, next_bit};
    difference = trial - {1'b0, period};
    remainder_step = difference[10] ? trial[9:0] : difference[9:0];
  endfunction

  // x * 171 >> 9 equals x / 3 for every 8-bit x
  function automatic logic [4:0] level_of(input logic [7:0] excess);
    if (excess >= 8'd91) begin
      level_of = 5'd31;
    end else begin
      level_of = 5'((17'(excess) + 17'd2) * 17'd171 >> 9);
    end
  endfunction

  logic        active;
  logic        busy;
  logic        skid_valid;
  logic        read_more;
  logic        read_bank;
  logic [7:0]  read_word;
  logic [3:0]  reserved;
  logic        issue;
  logic        fetch_valid;
  logic        fetch_bank;
  logic        record_valid;
  logic [47:0] record_data;
  logic        decode_keep;
  logic        decode_drop;
  logic        select_keep;
  logic        select_drop;
  logic        post_keep;
  logic        post_drop;
  logic        fifo_push;
  logic        fifo_pop;

  // table reads, issued only against free lane space
  assign issue = active && read_more && reserved != 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_more <= 1'b0;
      read_bank <= 1'b0;
      read_word <= '0;
      tab_rd_valid <= '0;
    end else begin
      tab_rd_valid <= {issue && read_bank, issue && !read_bank};
      if (start) begin
        active <= 1'b1;
        read_more <= 1'b1;
        read_bank <= 1'b0;
        read_word <= '0;
      end else begin
        if (issue) begin
          read_word <= read_word + 8'd1;
          if (read_word == 8'd255) begin
            if (read_bank || BANKS == 1) begin
              read_more <= 1'b0;
            end else begin
              read_bank <= 1'b1;
            end
          end
        end
        if (active && !read_more && reserved == '0 && !busy && !upd_valid && !skid_valid) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tab_rd_addr <= read_word;
  end

  assign idle = !active;

  // space held by reads in flight, records in the pipeline and queue entries.
  // Dropped records give their space back a cycle late, off the decode path.
  logic       decode_dropped;
  logic       select_dropped;
  logic       post_dropped;
  logic [2:0] released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_dropped <= 1'b0;
      select_dropped <= 1'b0;
      post_dropped <= 1'b0;
      reserved <= '0;
    end else begin
      decode_dropped <= decode_drop;
      select_dropped <= select_drop;
      post_dropped <= post_drop;
      reserved <= reserved + 4'(issue) - 4'(released);
    end
  end

  assign released = 3'(decode_dropped) + 3'(select_dropped) + 3'(post_dropped) + 3'(fifo_pop);

  // record capture straight from the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      fetch_valid <= |tab_rd_valid;
      record_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= tab_rd_valid[1];
    record_data <= fetch_bank ? tab_rd_data[111:64] : tab_rd_data[47:0];
  end

  // decode, differences
  logic [15:0] record_slot;
  logic [4:0]  record_first;
  logic [4:0]  record_count;
  logic [9:0]  record_period;
  logic [2:0]  record_prio;
  logic [7:0]  record_rsrp;
  logic        record_used;
  logic [7:0]  threshold;

  assign record_slot = record_data[15:0];
  assign record_first = record_data[20:16];
  assign record_count = record_data[25:21];
  assign record_period = record_data[35:26];
  assign record_prio = record_data[38:36];
  assign record_rsrp = record_data[46:39];
  assign record_used = record_data[47];
  assign threshold = thr_row[8*record_prio +: 8];

  assign decode_keep = record_used && record_period != '0 && record_count != '0;
  assign decode_drop = record_valid && !decode_keep;

  logic        stage0_valid;
  logic [10:0] stage0_distance;
  logic        stage0_borrow;
  logic [4:0]  stage0_upper;
  logic [8:0]  stage0_excess;
  logic [9:0]  stage0_period;
  logic [4:0]  stage0_first;
  logic [5:0]  stage0_end;
  logic [2:0]  stage0_prio;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= record_valid && decode_keep;
    end
  end

  always_ff @(posedge clk) begin
    {stage0_borrow, stage0_distance} <= {1'b0, win_start[10:0]} - {1'b0, record_slot[10:0]};
    stage0_upper <= win_start[15:11] - record_slot[15:11];
    stage0_excess <= {1'b0, record_rsrp} - {1'b0, threshold};
    stage0_period <= record_period;
    stage0_first <= record_first;
    stage0_end <= {1'b0, record_first} + {1'b0, record_count} - 6'd1;
    stage0_prio <= record_prio;
  end

  // window, level and pool checks
  logic [4:0] last_channel;

  assign last_channel = (stage0_end < {1'b0, pool_n}) ? stage0_end[4:0] : pool_n - 5'd1;
  // the distance is split at bit 11 to keep its carry chain short. Its upper
  // bits are zero when the upper difference equals the borrow.
  assign select_keep = stage0_distance != '0
                    && stage0_upper == 5'(stage0_borrow)
                    && !stage0_excess[8]
                    && stage0_excess[7:0] != '0
                    && stage0_first < pool_n;
  assign select_drop = stage0_valid && !select_keep;

  // remainder of the distance by the period, three bits then two bits a stage
  logic    divide_valid [1:5];
  divide_t divide [1:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_valid[1] <= 1'b0;
    end else begin
      divide_valid[1] <= stage0_valid && select_keep;
    end
  end

  always_ff @(posedge clk) begin
    divide_t next;
    next.period = stage0_period;
    next.remainder = '0;
    next.dividend = stage0_distance;
    for (int i = 0; i < 3; i++) begin
      next.remainder = remainder_step(next.remainder, next.dividend[10], next.period);
      next.dividend = next.dividend << 1;
    end
    next.first = stage0_first;
    next.last = last_channel;
    next.level = level_of(stage0_excess[7:0]);
    next.prio = stage0_prio;
    divide[1] <= next;
  end

  for (genvar k = 2; k <= 5; k++) begin : g_divide
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        divide_valid[k] <= 1'b0;
      end else begin
        divide_valid[k] <= divide_valid[k-1];
      end
    end

    always_ff @(posedge clk) begin
      divide_t next;
      next = divide[k-1];
      for (int i = 0; i < 2; i++) begin
        next.remainder = remainder_step(next.remainder, next.dividend[10], next.period);
        next.dividend = next.dividend << 1;
      end
      divide[k] <= next;
    end
  end

  // first occurrence in the window
  logic [9:0]  first_offset;
  occurrence_t post_entry;

  assign first_offset = (divide[5].remainder == '0) ? 10'd0 : divide[5].period - divide[5].remainder;
  assign post_keep = first_offset < {1'b0, win_len};
  assign post_drop = divide_valid[5] && !post_keep;
  assign fifo_push = divide_valid[5] && post_keep;

  assign post_entry.offset = first_offset[7:0];
  assign post_entry.period = divide[5].period;
  assign post_entry.first = divide[5].first;
  assign post_entry.last = divide[5].last;
  assign post_entry.level = divide[5].level;
  assign post_entry.prio = divide[5].prio;

  // occurrence queue
  occurrence_t fifo_entry [DEPTH];
  occurrence_t fifo_head;
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_write + 3'(fifo_push);
      fifo_read <= fifo_read + 3'(fifo_pop);
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= post_entry;
    end
  end

  assign fifo_head = fifo_entry[fifo_read];

  // update emitter, one bank word a cycle
  logic [7:0]  occ;
  logic [10:0] occ_next;
  logic [9:0]  period;
  logic [2:0]  group;
  logic [4:0]  first;
  logic [4:0]  last;
  logic [4:0]  level;
  logic [2:0]  prio;
  logic        emit;
  logic        last_group;
  logic        more_occ;
  logic        record_end;
  update_t     emitted;
  update_t     skid;

  assign emit = busy && !skid_valid;
  assign last_group = group == last[4:2];
  assign more_occ = occ_next < {2'b0, win_len};
  assign record_end = last_group && !more_occ;
  assign fifo_pop = fifo_count != '0 && (!busy || (emit && record_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (fifo_pop) begin
      busy <= 1'b1;
    end else if (emit && record_end) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      occ <= fifo_head.offset;
      occ_next <= {3'b0, fifo_head.offset} + {1'b0, fifo_head.period};
      period <= fifo_head.period;
      group <= fifo_head.first[4:2];
      first <= fifo_head.first;
      last <= fifo_head.last;
      level <= fifo_head.level;
      prio <= fifo_head.prio;
    end else if (emit) begin
      if (!last_group) begin
        group <= group + 3'd1;
      end else if (more_occ) begin
        occ <= occ_next[7:0];
        occ_next <= occ_next + {1'b0, period};
        group <= first[4:2];
      end
    end
  end

  assign emitted.bank = group + occ[3:1];
  assign emitted.word = occ[7:1];
  assign emitted.half = occ[0];
  assign emitted.entry = {level, prio};

  assign emitted.mask = ((group == first[4:2]) ? 4'b1111 << first[1:0] : 4'b1111)
                      & ((group == last[4:2]) ? 4'b1111 >> (2'd3 - last[1:0]) : 4'b1111);

  // output register with a skid entry, so that the far ready only steers muxes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!upd_valid || upd_ready) begin
      upd_valid <= skid_valid || emit;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!upd_valid || upd_ready) begin
      {upd_bank, upd_word, upd_half, upd_mask, upd_entry} <= skid_valid ? skid : emitted;
    end else if (emit) begin
      skid <= emitted;
    end
  end

endmodule
