module sre_db_avg #(
  parameter int COUNT_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [31:0]            sum,
  input  logic [COUNT_WIDTH-1:0] count,
  output logic                   out_valid,
  output logic [6:0]             average
);

  logic       valid_lead;
  logic       valid_code;
  logic       empty_lead;
  logic       empty_code;
  logic [6:0] sum_code;
  logic [6:0] count_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_lead <= 1'b0;
      valid_code <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_lead <= in_valid;
      valid_code <= valid_lead;
      out_valid <= valid_code;
    end
  end

  sre_db_code #(
    .WIDTH (32)
  ) u_sum_code (
    .clk   (clk),
    .load  (in_valid),
    .step  (valid_lead),
    .value (sum),
    .code  (sum_code)
  );

  sre_db_code #(
    .WIDTH (COUNT_WIDTH)
  ) u_count_code (
    .clk   (clk),
    .load  (in_valid),
    .step  (valid_lead),
    .value (count),
    .code  (count_code)
  );

  // empty flag alongside the codes
  always_ff @(posedge clk) begin
    if (in_valid) begin
      empty_lead <= (count == '0);
    end
    if (valid_lead) begin
      empty_code <= empty_lead;
    end
  end

  // difference, floored at zero
  always_ff @(posedge clk) begin
    if (valid_code) begin
      if (empty_code || count_code >= sum_code) begin
        average <= '0;
      end else begin
        average <= sum_code - count_code;
      end
    end
  end

endmodule
