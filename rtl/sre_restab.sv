module sre_restab (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [10:0]  wr_index,
  input  logic [63:0]  wr_data,
  input  logic [7:0]   rd_valid,
  input  logic [63:0]  rd_addr,
  output logic [511:0] rd_data,
  output logic         ready
);

  logic        sweep_active;
  logic [7:0]  sweep_word;
  logic        write_valid;
  logic [10:0] write_index;
  logic [63:0] write_data;

  // reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_word <= '0;
      ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_word <= sweep_word + 8'd1;
      if (sweep_word == 8'd255) begin
        sweep_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // write port, registered near the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= wr_index;
    write_data <= wr_data;
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       bank_write;
    logic       bank_ce;
    logic       bank_we;
    logic [7:0] bank_addr;
    logic [63:0] bank_wdata;

    assign bank_write = write_valid && write_index[2:0] == 3'(b);
    assign bank_ce = sweep_active || bank_write || rd_valid[b];
    assign bank_we = sweep_active || bank_write;
    assign bank_addr = sweep_active ? sweep_word : bank_write ? write_index[10:3] : rd_addr[8*b +: 8];
    assign bank_wdata = sweep_active ? 64'd0 : write_data;

    sre_sram_sp u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (rd_data[64*b +: 64])
    );
  end

endmodule
