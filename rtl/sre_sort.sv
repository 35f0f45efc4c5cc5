module sre_sort #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [LANES-1:0]     cand_valid,
  input  logic [5*LANES-1:0]   cand_level,
  input  logic [3*LANES-1:0]   cand_prio,
  input  logic [13*LANES-1:0]  cand_rssi,
  input  logic [5*LANES-1:0]   cand_subch,
  input  logic [7:0]           cand_slot,
  input  logic                 cand_last,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [7:0]           head_slot,
  output logic [4:0]           head_subch,
  output logic [4:0]           head_level,
  output logic [2:0]           head_prio,
  output logic [12:0]          head_rssi,
  output logic                 settled
);

  localparam int DEPTH = 64;
  localparam int NET = 8;

  // network entry: invalid, level, rssi, subchannel, priority
  localparam int NW = 27;

  // list entry: level, rssi, slot, subchannel, priority
  localparam int LW = 34;

  typedef logic [NW-1:0] net_entry_t;
  typedef logic [LW-1:0] list_entry_t;

  function automatic int partner(input int layer, input int index);
    logic [23:0] table_bits;
    case (layer)
      0:       table_bits = {3'd6, 3'd7, 3'd4, 3'd5, 3'd2, 3'd3, 3'd0, 3'd1};
      1:       table_bits = {3'd5, 3'd4, 3'd7, 3'd6, 3'd1, 3'd0, 3'd3, 3'd2};
      2:       table_bits = {3'd7, 3'd5, 3'd6, 3'd4, 3'd3, 3'd1, 3'd2, 3'd0};
      3:       table_bits = {3'd3, 3'd2, 3'd1, 3'd0, 3'd7, 3'd6, 3'd5, 3'd4};
      4:       table_bits = {3'd7, 3'd6, 3'd3, 3'd2, 3'd5, 3'd4, 3'd1, 3'd0};
      default: table_bits = {3'd7, 3'd5, 3'd6, 3'd3, 3'd4, 3'd1, 3'd2, 3'd0};
    endcase
    return int'(table_bits[3*index +: 3]);
  endfunction

  function automatic net_entry_t [NET-1:0] sort_layer(input net_entry_t [NET-1:0] entries, input int layer);
    net_entry_t [NET-1:0] result;
    result = entries;
    for (int i = 0; i < NET; i++) begin
      int other;
      other = partner(layer, i);
      if (other > i && other < LANES) begin
        if (entries[other][NW-1:3] < entries[i][NW-1:3]) begin
          result[i] = entries[other];
          result[other] = entries[i];
        end
      end
    end
    return result;
  endfunction

  // input registers
  logic [LANES-1:0]    in_valid;
  logic [5*LANES-1:0]  in_level;
  logic [3*LANES-1:0]  in_prio;
  logic [13*LANES-1:0] in_rssi;
  logic [5*LANES-1:0]  in_subch;
  logic [7:0]          in_slot;
  logic                in_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      in_valid <= '0;
      in_last <= 1'b0;
    end else begin
      in_valid <= cand_valid;
      in_last <= cand_last;
    end
  end

  always_ff @(posedge clk) begin
    in_level <= cand_level;
    in_prio <= cand_prio;
    in_rssi <= cand_rssi;
    in_subch <= cand_subch;
    in_slot <= cand_slot;
  end

  // invalid candidates become all ones, which sorts last
  net_entry_t [NET-1:0] net_in;

  always_comb begin
    for (int i = 0; i < NET; i++) begin
      net_in[i] = '1;
      if (i < LANES) begin
        if (in_valid[i]) begin
          net_in[i] = {1'b0, in_level[5*i +: 5], in_rssi[13*i +: 13], in_subch[5*i +: 5], in_prio[3*i +: 3]};
        end
      end
    end
  end

  // sorting network, layers 1 to 3
  net_entry_t [NET-1:0] first_half;
  net_entry_t [NET-1:0] mid_q;
  logic [7:0]           mid_slot;
  logic                 mid_any;
  logic                 mid_last;

  always_comb begin
    first_half = sort_layer(net_in, 0);
    first_half = sort_layer(first_half, 1);
    first_half = sort_layer(first_half, 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mid_any <= 1'b0;
      mid_last <= 1'b0;
    end else begin
      mid_any <= |in_valid;
      mid_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    mid_q <= first_half;
    mid_slot <= in_slot;
  end

  // sorting network, layers 4 to 6
  net_entry_t [NET-1:0] second_half;
  net_entry_t [NET-1:0] group_q;
  logic [7:0]           group_slot;
  logic                 group_any;
  logic                 group_last;

  always_comb begin
    second_half = sort_layer(mid_q, 3);
    second_half = sort_layer(second_half, 4);
    second_half = sort_layer(second_half, 5);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_any <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_any <= mid_any;
      group_last <= mid_last;
    end
  end

  always_ff @(posedge clk) begin
    group_q <= second_half;
    group_slot <= mid_slot;
  end

  // group entries in list form
  logic [LANES-1:0]  group_valid;
  list_entry_t [LANES-1:0] group_entry;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      group_valid[j] = group_any && !group_q[j][NW-1];
      group_entry[j] = {group_q[j][NW-2:8], group_slot, group_q[j][7:0]};
    end
  end

  // the list
  logic [DEPTH-1:0]        list_invalid;
  list_entry_t [DEPTH-1:0] list_entry;

  // group entry ahead of list entry
  // Every candidate of a group has a larger slot or subchannel than the
  // candidates already in the list, so only level and rssi are compared and
  // a tie keeps the list entry first.
  logic [LANES-1:0] ahead [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < LANES; j++) begin
        ahead[i][j] = group_valid[j] && (list_invalid[i] || group_entry[j][LW-1:16] < list_entry[i][LW-1:16]);
      end
    end
  end

  // merge selects
  logic [LANES:0]   take_list [DEPTH];
  logic [LANES-1:0] take_group [DEPTH];

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      for (int c = 0; c <= LANES; c++) begin
        take_list[p][c] = 1'b0;
        if (p >= c) begin
          take_list[p][c] = (c == 0 || ahead[p-c][c == 0 ? 0 : c-1]) && (c == LANES || !ahead[p-c][c == LANES ? 0 : c]);
        end
      end
      for (int j = 0; j < LANES; j++) begin
        take_group[p][j] = 1'b0;
        if (j <= p) begin
          take_group[p][j] = (p == j || !ahead[p == j ? 0 : p-j-1][j]) && ahead[p-j][j];
        end
      end
    end
  end

  // merged list
  logic [DEPTH-1:0]        next_invalid;
  list_entry_t [DEPTH-1:0] next_entry;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      logic        invalid_bit;
      list_entry_t entry;
      invalid_bit = 1'b0;
      entry = '0;
      for (int c = 0; c <= LANES; c++) begin
        if (p >= c) begin
          invalid_bit = invalid_bit | (take_list[p][c] & list_invalid[p-c]);
          entry = entry | ({LW{take_list[p][c]}} & list_entry[p-c]);
        end
      end
      for (int j = 0; j < LANES; j++) begin
        if (j <= p) begin
          entry = entry | ({LW{take_group[p][j]}} & group_entry[j]);
        end
      end
      next_invalid[p] = invalid_bit;
      next_entry[p] = entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      list_invalid <= '1;
    end else if (pop) begin
      list_invalid <= {1'b1, list_invalid[DEPTH-1:1]};
    end else if (group_any) begin
      list_invalid <= next_invalid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      list_entry <= {{LW{1'b0}}, list_entry[DEPTH-1:1]};
    end else if (group_any) begin
      list_entry <= next_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      settled <= 1'b0;
    end else if (group_last) begin
      settled <= 1'b1;
    end
  end

  assign head_valid = !list_invalid[0];
  assign head_level = list_entry[0][33:29];
  assign head_rssi = list_entry[0][28:16];
  assign head_slot = list_entry[0][15:8];
  assign head_subch = list_entry[0][7:3];
  assign head_prio = list_entry[0][2:0];

endmodule
