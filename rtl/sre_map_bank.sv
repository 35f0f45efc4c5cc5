module sre_map_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [6:0]  upd_word,
  input  logic        upd_half,
  input  logic [3:0]  upd_mask,
  input  logic [7:0]  upd_entry,
  input  logic        rd_valid,
  input  logic [6:0]  rd_word,
  output logic [63:0] rd_data,
  output logic        ready,
  output logic        idle
);

  // the level chain runs from the top bit down and keeps its equality term,
  // which the level select uses
  function automatic logic [7:0] merge_entry(input logic [7:0] stored, input logic [7:0] update, input logic touched);
    logic greater;
    logic equal;
    greater = 1'b0;
    equal = 1'b1;
    for (int i = 7; i >= 3; i--) begin
      greater = greater || (equal && update[i] && !stored[i]);
      equal = equal && !(update[i] ^ stored[i]);
    end
    merge_entry[7:3] = (touched && (greater || equal)) ? update[7:3] : stored[7:3];
    merge_entry[2:0] = (touched && greater) ? update[2:0] : stored[2:0];
  endfunction

  logic        sweep_active;
  logic [6:0]  sweep_word;

  logic        x_valid;
  logic [6:0]  x_word;
  logic        x_half;
  logic [3:0]  x_mask;
  logic [7:0]  x_entry;

  logic        r_update;
  logic        r_read;
  logic [6:0]  r_word;
  logic        r_half;
  logic [3:0]  r_mask;
  logic [7:0]  r_entry;

  logic        m_update;
  logic        m_read;
  logic [6:0]  m_word;
  logic        m_half;
  logic [3:0]  m_mask;
  logic [7:0]  m_entry;

  logic        w_valid;
  logic        w_whole;
  logic [6:0]  w_word;
  logic        w_half;
  logic [31:0] w_data;
  logic [7:0]  w_bytes;

  logic [31:0] last_data;

  logic [63:0] macro_wmask;

  // reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_word <= '0;
      ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_word <= sweep_word + 7'd1;
      if (sweep_word == 7'd127) begin
        sweep_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // stage x
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_word <= upd_word;
    x_half <= upd_half;
    x_mask <= upd_mask;
    x_entry <= upd_entry;
  end

  // stage r, also taking the row reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_update <= 1'b0;
      r_read <= 1'b0;
    end else begin
      r_update <= x_valid;
      r_read <= !x_valid && rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_word <= x_valid ? x_word : rd_word;
    r_half <= x_half;
    r_mask <= x_mask;
    r_entry <= x_entry;
  end

  // stage m
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_update <= 1'b0;
      m_read <= 1'b0;
    end else begin
      m_update <= r_update;
      m_read <= r_read;
    end
  end

  always_ff @(posedge clk) begin
    m_word <= r_word;
    m_half <= r_half;
    m_mask <= r_mask;
    m_entry <= r_entry;
  end

  // a read issued from r misses the write driven in the same cycle and the one
  // driven in the next. Both addresses are compared while the update is in r,
  // so that m only steers a one-hot mux in front of the merge.
  logic        w_valid_next;
  logic        w_whole_next;
  logic [6:0]  w_word_next;
  logic        select_w;
  logic        select_last;
  logic        select_high;
  logic        select_low;
  logic        match_w;
  logic        match_last;
  logic        clearing;
  logic [31:0] stored;
  logic [31:0] merged;

  assign clearing = sweep_active || !m_update;
  assign w_valid_next = sweep_active || m_update || m_read;
  assign w_whole_next = clearing;
  assign w_word_next = sweep_active ? sweep_word : m_word;

  assign match_w = w_valid_next && w_word_next == r_word && (w_whole_next || m_half == r_half);
  assign match_last = w_valid && w_word == r_word && (w_whole || w_half == r_half);

  always_ff @(posedge clk) begin
    select_w <= match_w;
    select_last <= !match_w && match_last;
    select_high <= !match_w && !match_last && r_half;
    select_low <= !match_w && !match_last && !r_half;
  end

  assign stored = ({32{select_w}} & w_data)
                | ({32{select_last}} & last_data)
                | ({32{select_high}} & rd_data[63:32])
                | ({32{select_low}} & rd_data[31:0]);

  for (genvar j = 0; j < 4; j++) begin : g_merge
    assign merged[8*j +: 8] = merge_entry(stored[8*j +: 8], m_entry, m_mask[j]);
  end

  // stage w, the write into the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= w_valid_next;
    end
  end

  // clearing writes (sweep, and behind a row read) cover the whole word
  always_ff @(posedge clk) begin
    w_whole <= w_whole_next;
    w_word <= w_word_next;
    w_half <= m_half;
    w_data <= clearing ? 32'd0 : merged;
    if (clearing) begin
      w_bytes <= 8'hff;
    end else begin
      w_bytes <= m_half ? {m_mask, 4'b0000} : {4'b0000, m_mask};
    end
  end

  // the write of the cycle before, kept for the forward
  always_ff @(posedge clk) begin
    last_data <= w_data;
  end

  for (genvar b = 0; b < 8; b++) begin : g_wmask
    assign macro_wmask[8*b +: 8] = {8{w_bytes[b]}};
  end

  sre_rf_2p u_memory (
    .clk   (clk),
    .re    (r_update || r_read),
    .raddr (r_word),
    .rdata (rd_data),
    .we    (w_valid),
    .waddr (w_word),
    .wdata ({w_data, w_data}),
    .wmask (macro_wmask)
  );

  assign idle = !(x_valid || r_update || r_read || m_update || m_read || w_valid);

endmodule
