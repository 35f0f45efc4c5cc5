module sre_eval #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [7:0]   in_slot,
  input  logic [5:0]   in_base,
  input  logic [31:0]  in_window,
  input  logic [255:0] in_row,
  input  logic [255:0] in_avg,
  output logic         out_valid,
  output logic         out_last,
  output logic [7:0]   out_slot,
  output logic [4:0]   out_subch,
  output logic [4:0]   out_level,
  output logic [2:0]   out_prio,
  output logic [12:0]  out_rssi
);

  // the window of lane 0 moved up by the lane index
  logic [31:0] window;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      window[j] = j >= LANE ? in_window[j >= LANE ? j - LANE : 0] : 1'b0;
    end
  end

  // masked entries
  logic [4:0] level [32];
  logic [2:0] prio [32];
  logic [7:0] avg [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      level[j] = window[j] ? in_row[8*j+3 +: 5] : 5'd0;
      prio[j] = window[j] ? in_row[8*j +: 3] : 3'd0;
      avg[j] = window[j] ? in_avg[8*j +: 8] : 8'd0;
    end
  end

  // highest level, the lower subchannel wins a tie
  logic [4:0] level_half [16];
  logic [2:0] prio_half [16];
  logic [4:0] level_quarter [8];
  logic [2:0] prio_quarter [8];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (level[2*j+1] > level[2*j]) begin
        level_half[j] = level[2*j+1];
        prio_half[j] = prio[2*j+1];
      end else begin
        level_half[j] = level[2*j];
        prio_half[j] = prio[2*j];
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (level_half[2*j+1] > level_half[2*j]) begin
        level_quarter[j] = level_half[2*j+1];
        prio_quarter[j] = prio_half[2*j+1];
      end else begin
        level_quarter[j] = level_half[2*j];
        prio_quarter[j] = prio_half[2*j];
      end
    end
  end

  // partial rssi sums of four subchannels
  logic [9:0] part_sum [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      part_sum[g] = '0;
      for (int j = 0; j < 4; j++) begin
        part_sum[g] = part_sum[g] + {2'b0, avg[4*g+j]};
      end
    end
  end

  // stage a registers
  logic        mid_valid;
  logic        mid_last;
  logic [7:0]  mid_slot;
  logic [4:0]  mid_subch;
  logic [4:0]  mid_level [8];
  logic [2:0]  mid_prio [8];
  logic [9:0]  mid_sum [8];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mid_valid <= 1'b0;
      mid_last <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      mid_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    mid_slot <= in_slot;
    mid_subch <= 5'(in_base + 6'(LANE));
    mid_level <= level_quarter;
    mid_prio <= prio_quarter;
    mid_sum <= part_sum;
  end

  // rest of the tree
  logic [4:0]  level_eighth [4];
  logic [2:0]  prio_eighth [4];
  logic [4:0]  level_pair [2];
  logic [2:0]  prio_pair [2];
  logic [4:0]  level_max;
  logic [2:0]  prio_max;
  logic [10:0] rssi_half [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (mid_level[2*j+1] > mid_level[2*j]) begin
        level_eighth[j] = mid_level[2*j+1];
        prio_eighth[j] = mid_prio[2*j+1];
      end else begin
        level_eighth[j] = mid_level[2*j];
        prio_eighth[j] = mid_prio[2*j];
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (level_eighth[2*j+1] > level_eighth[2*j]) begin
        level_pair[j] = level_eighth[2*j+1];
        prio_pair[j] = prio_eighth[2*j+1];
      end else begin
        level_pair[j] = level_eighth[2*j];
        prio_pair[j] = prio_eighth[2*j];
      end
    end
    if (level_pair[1] > level_pair[0]) begin
      level_max = level_pair[1];
      prio_max = prio_pair[1];
    end else begin
      level_max = level_pair[0];
      prio_max = prio_pair[0];
    end
    for (int j = 0; j < 4; j++) begin
      rssi_half[j] = 11'(mid_sum[2*j]) + 11'(mid_sum[2*j+1]);
    end
  end

  // stage b registers; the rssi sum takes one more stage to fit the cycle
  logic        late_valid;
  logic        late_last;
  logic [7:0]  late_slot;
  logic [4:0]  late_subch;
  logic [4:0]  late_level;
  logic [2:0]  late_prio;
  logic [10:0] late_half [4];
  logic [12:0] rssi_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      late_valid <= 1'b0;
      late_last <= 1'b0;
    end else begin
      late_valid <= mid_valid;
      late_last <= mid_last;
    end
  end

  always_ff @(posedge clk) begin
    late_slot <= mid_slot;
    late_subch <= mid_subch;
    late_level <= level_max;
    late_prio <= prio_max;
    late_half <= rssi_half;
  end

  always_comb begin
    rssi_sum = '0;
    for (int j = 0; j < 4; j++) begin
      rssi_sum = rssi_sum + 13'(late_half[j]);
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= late_valid;
      out_last <= late_last;
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= late_slot;
    out_subch <= late_subch;
    out_level <= late_level;
    out_prio <= late_prio;
    out_rssi <= rssi_sum;
  end

endmodule
