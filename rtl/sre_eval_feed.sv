module sre_eval_feed #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               step_valid,
  input  logic               step_load,
  input  logic               step_last,
  input  logic [7:0]         step_slot,
  input  logic [5:0]         step_base,
  input  logic [31:0]        step_window,
  input  logic [LANES-1:0]   step_lanes,
  input  logic [255:0]       step_avg,
  input  logic               map_row_valid,
  input  logic [255:0]       map_row0,
  input  logic [255:0]       map_row1,
  output logic [LANES-1:0]   lane_valid,
  output logic               lane_last,
  output logic [7:0]         lane_slot,
  output logic [5:0]         lane_base,
  output logic [31:0]        lane_window,
  output logic [255:0]       lane_row,
  output logic [255:0]       lane_avg
);

  // odd row of the word, used one slot later
  logic [255:0] odd_row;

  always_ff @(posedge clk) begin
    if (map_row_valid) begin
      odd_row <= map_row1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      lane_row <= step_slot[0] ? odd_row : map_row0;
      lane_avg <= step_avg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lane_valid <= '0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= step_valid ? step_lanes : '0;
      lane_last <= step_last;
    end
  end

  always_ff @(posedge clk) begin
    lane_slot <= step_slot;
    lane_base <= step_base;
    lane_window <= step_window;
  end

endmodule
