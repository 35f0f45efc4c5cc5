module sre_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // no reset, so that nothing sits in front of or between the stages; the
  // output follows the input within two cycles of any reset
  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
