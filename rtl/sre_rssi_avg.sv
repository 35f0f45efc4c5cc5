module sre_rssi_avg #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [15:0]        win_start,
  input  logic [8:0]         win_len,
  input  logic [15:0]        now,
  input  logic [9:0]         period,
  input  logic [4:0]         subch_l,
  input  logic [4:0]         pool_n,
  output logic               map_rd_valid,
  output logic [6:0]         map_rd_word,
  output logic               hist_rd_valid,
  output logic [8:0]         hist_rd_addr,
  input  logic [255:0]       hist_rd_data,
  input  logic               hist_rd_written,
  output logic               step_valid,
  output logic               step_load,
  output logic               step_last,
  output logic [7:0]         step_slot,
  output logic [5:0]         step_base,
  output logic [31:0]        step_window,
  output logic [LANES-1:0]   step_lanes,
  output logic [255:0]       step_avg
);

  typedef enum logic [2:0] {
    IDLE,
    OFFSET,
    DIVIDE,
    FIRST,
    RUN
  } state_t;

  // exact for sums below 768, three samples of at most 255
  function automatic logic [7:0] divide_by_three(input logic [9:0] value);
    logic [1:0] remainder;
    logic [2:0] trial;
    logic [7:0] quotient;
    remainder = value[9:8];
    quotient = '0;
    for (int i = 7; i >= 0; i--) begin
      trial = {remainder, value[i]};
      if (trial >= 3'd3) begin
        quotient[i] = 1'b1;
        remainder = 2'(trial - 3'd3);
      end else begin
        remainder = trial[1:0];
      end
    end
    return quotient;
  endfunction

  function automatic logic [7:0] average(input logic [9:0] sum, input logic [2:0] count);
    case (count)
      3'd1:    return sum[7:0];
      3'd2:    return sum[8:1];
      3'd3:    return divide_by_three(sum);
      3'd4:    return sum[9:2];
      default: return 8'd255;
    endcase
  endfunction

  state_t      state;
  logic [8:0]  length;
  logic [15:0] now_q;
  logic [9:0]  period_q;
  logic [4:0]  subch_l_q;
  logic [4:0]  pool_n_q;

  // pass settings
  logic       cand_any;
  logic [4:0] last_start;
  logic [2:0] last_cycle;
  logic       cand_any_next;
  logic [4:0] starts;
  logic [3:0] steps;

  always_comb begin
    cand_any_next = subch_l_q != 5'd0 && subch_l_q <= pool_n_q;
    starts = 5'(pool_n_q - subch_l_q + 5'd1);
    steps = 4'd4;
    if (cand_any_next) begin
      for (int d = 5; d <= 8; d++) begin
        if (int'(starts) > LANES * (d - 1)) begin
          steps = 4'(d);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      cand_any <= cand_any_next;
      last_start <= 5'(pool_n_q - subch_l_q);
      last_cycle <= 3'(steps - 4'd1);
    end
  end

  // u mod period, one quotient bit a cycle; the offset rotates back to u
  logic [15:0] offset;
  logic [9:0]  remainder;
  logic [3:0]  divide_bit;
  logic [10:0] trial;
  logic [9:0]  first_age;

  assign trial = {remainder, offset[15]};

  // slot stepping
  logic [2:0]  cycle;
  logic [7:0]  slot;
  logic        generate_slot;
  logic [7:1]  slot_delay;

  assign generate_slot = state == RUN && cycle == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= 3'd0;
      slot <= 8'd0;
      divide_bit <= 4'd0;
    end else if (start) begin
      state <= OFFSET;
      cycle <= 3'd0;
      slot <= 8'd0;
      divide_bit <= 4'd0;
    end else begin
      case (state)
        OFFSET: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          divide_bit <= divide_bit + 4'd1;
          if (divide_bit == 4'd15) begin
            state <= FIRST;
          end
        end
        FIRST: begin
          state <= RUN;
        end
        RUN: begin
          if (cycle == last_cycle) begin
            cycle <= 3'd0;
            slot <= slot + 8'd1;
            if (slot == 8'(length - 9'd1)) begin
              state <= IDLE;
            end
          end else begin
            cycle <= cycle + 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      length <= win_len;
      now_q <= now;
      period_q <= period;
      subch_l_q <= subch_l;
      pool_n_q <= pool_n;
    end
  end

  // offset is u of the slot being generated, first_age its a
  always_ff @(posedge clk) begin
    if (start) begin
      offset <= win_start;
      remainder <= '0;
    end else if (state == OFFSET) begin
      offset <= offset - now_q;
    end else if (state == DIVIDE) begin
      offset <= {offset[14:0], offset[15]};
      if (trial >= {1'b0, period_q}) begin
        remainder <= 10'(trial - {1'b0, period_q});
      end else begin
        remainder <= trial[9:0];
      end
    end else if (state == FIRST) begin
      first_age <= period_q - remainder;
    end else if (generate_slot) begin
      offset <= offset + 16'd1;
      if (offset == 16'hffff || first_age == 10'd1) begin
        first_age <= period_q;
      end else begin
        first_age <= first_age - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= {slot_delay[6:1], generate_slot};
    end
  end

  // history reads, ages a to a + 3P
  logic        read_issue;
  logic [11:0] age;
  logic [11:0] age_next;
  logic        read_used;

  assign read_issue = generate_slot || slot_delay[1] || slot_delay[2] || slot_delay[3];
  assign age_next = generate_slot ? {2'b0, first_age} : age + {2'b0, period_q};
  assign read_used = read_issue && cand_any && period_q != 10'd0 && age_next <= 12'd512;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      age <= age_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      hist_rd_valid <= 1'b0;
    end else begin
      hist_rd_valid <= read_used;
    end
  end

  always_ff @(posedge clk) begin
    hist_rd_addr <= now_q[8:0] - age_next[8:0];
  end

  // history data, registered behind the macros
  logic         used_delay;
  logic         sample_used;
  logic         sample_written;
  logic [255:0] sample;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      used_delay <= 1'b0;
      sample_used <= 1'b0;
    end else begin
      used_delay <= hist_rd_valid;
      sample_used <= used_delay;
    end
  end

  always_ff @(posedge clk) begin
    sample <= hist_rd_data;
    sample_written <= hist_rd_written;
  end

  // sums of the used samples
  logic             sample_take;
  logic [9:0]       sum [32];
  logic [2:0]       count;

  assign sample_take = sample_used && sample_written;

  always_ff @(posedge clk) begin
    if (slot_delay[3]) begin
      count <= {2'b0, sample_take};
    end else if (slot_delay[4] || slot_delay[5] || slot_delay[6]) begin
      count <= count + {2'b0, sample_take};
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_sum
    logic [7:0] code;

    assign code = sample_take ? sample[8*j +: 8] : 8'd0;

    always_ff @(posedge clk) begin
      if (slot_delay[3]) begin
        sum[j] <= {2'b0, code};
      end else if (slot_delay[4] || slot_delay[5] || slot_delay[6]) begin
        sum[j] <= sum[j] + {2'b0, code};
      end
    end

    always_ff @(posedge clk) begin
      if (slot_delay[7]) begin
        step_avg[8*j +: 8] <= average(sum[j], count);
      end
    end
  end

  // map word of an even slot, timed so that its rows arrive with step_load
  logic [7:0] map_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      map_rd_valid <= 1'b0;
      map_slot <= 8'd0;
    end else begin
      map_rd_valid <= slot_delay[4] && !map_slot[0];
      if (slot_delay[4]) begin
        map_slot <= map_slot + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    map_rd_word <= map_slot[7:1];
  end

  // lane steps of each slot
  logic [2:0]       step;
  logic             step_valid_next;
  logic [2:0]       step_next;
  logic [5:0]       base_next;
  logic [7:0]       slot_next;
  logic [6:0]       window_end;
  logic [31:0]      window_next;
  logic [LANES-1:0] lanes_next;

  always_comb begin
    step_valid_next = 1'b0;
    step_next = step;
    base_next = step_base;
    slot_next = step_slot;
    if (slot_delay[7]) begin
      step_valid_next = 1'b1;
      step_next = 3'd0;
      base_next = 6'd0;
      slot_next = step_slot + 8'd1;
    end else if (step_valid && step != last_cycle) begin
      step_valid_next = 1'b1;
      step_next = step + 3'd1;
      base_next = step_base + 6'(LANES);
    end
    window_end = {1'b0, base_next} + {2'b0, subch_l_q};
    for (int j = 0; j < 32; j++) begin
      window_next[j] = 7'(j) >= {1'b0, base_next} && 7'(j) < window_end;
    end
    for (int i = 0; i < LANES; i++) begin
      lanes_next[i] = step_valid_next && cand_any && {1'b0, base_next} + 7'(i) <= {2'b0, last_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      step_valid <= 1'b0;
      step_load <= 1'b0;
      step_last <= 1'b0;
      step_lanes <= '0;
      step_slot <= 8'hff;
    end else begin
      step_valid <= step_valid_next;
      step_load <= slot_delay[7];
      step_last <= step_valid_next && slot_next == 8'(length - 9'd1) && step_next == last_cycle;
      step_lanes <= lanes_next;
      step_slot <= slot_next;
    end
  end

  always_ff @(posedge clk) begin
    step <= step_next;
    step_base <= base_next;
    step_window <= window_next;
  end

endmodule
