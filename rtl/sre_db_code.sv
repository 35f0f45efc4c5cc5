module sre_db_code #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             load,
  input  logic             step,
  input  logic [WIDTH-1:0] value,
  output logic [6:0]       code
);

  // round(32 * log2(1 + f / 32))
  function automatic logic [4:0] log2_frac(input logic [4:0] f);
    case (f)
      5'd0:    return 5'd0;
      5'd1:    return 5'd1;
      5'd2:    return 5'd3;
      5'd3:    return 5'd4;
      5'd4:    return 5'd5;
      5'd5:    return 5'd7;
      5'd6:    return 5'd8;
      5'd7:    return 5'd9;
      5'd8:    return 5'd10;
      5'd9:    return 5'd11;
      5'd10:   return 5'd13;
      5'd11:   return 5'd14;
      5'd12:   return 5'd15;
      5'd13:   return 5'd16;
      5'd14:   return 5'd17;
      5'd15:   return 5'd18;
      5'd16:   return 5'd19;
      5'd17:   return 5'd20;
      5'd18:   return 5'd21;
      5'd19:   return 5'd22;
      5'd20:   return 5'd22;
      5'd21:   return 5'd23;
      5'd22:   return 5'd24;
      5'd23:   return 5'd25;
      5'd24:   return 5'd26;
      5'd25:   return 5'd27;
      5'd26:   return 5'd27;
      5'd27:   return 5'd28;
      5'd28:   return 5'd29;
      5'd29:   return 5'd30;
      5'd30:   return 5'd31;
      default: return 5'd31;
    endcase
  endfunction

  // widths that the largest value needs
  localparam int LEAD_WIDTH = (WIDTH > 16) ? 5 : (WIDTH > 8) ? 4 : 3;
  localparam int CODE_MAX = ((32 * WIDTH - 1) * 771) >> 13;
  localparam int CODE_WIDTH = (CODE_MAX > 63) ? 7 : (CODE_MAX > 31) ? 6 : 5;

  logic [4:0]       lead;
  logic [LEAD_WIDTH-1:0] lead_q;
  logic [CODE_WIDTH-1:0] code_q;
  logic [4:0]       frac_q;
  logic [9:0]       log2_value;

  // leading one and the five bits below it
  always_comb begin
    lead = '0;
    for (int b = 0; b < WIDTH; b++) begin
      if (value[b]) begin
        lead = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lead_q <= LEAD_WIDTH'(lead);
      frac_q <= 5'({value, 5'b0} >> lead);
    end
  end

  // code of zero comes out as zero without a special case
  assign log2_value = {5'(lead_q), log2_frac(frac_q)};
  always_ff @(posedge clk) begin
    if (step) begin
      code_q <= CODE_WIDTH'((20'(log2_value) * 20'd771) >> 13);
    end
  end

  assign code = 7'(code_q);

endmodule
