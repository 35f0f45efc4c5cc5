module sre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n,
  output logic rst_early_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n <= stage;
    end
  end

  // released one edge ahead of rst_n, for a port that must hold off while rst_n is still low
  assign rst_early_n = stage;

endmodule
