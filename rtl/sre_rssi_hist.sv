module sre_rssi_hist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [8:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         clear,

  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,
  output logic [255:0] rd_data,
  output logic         rd_written
);

  logic         write_en;
  logic [511:0] written;
  logic         rd_half;
  logic [63:0]  bank_rdata [8];

  // a read in the same cycle takes the banks, and the write is dropped
  assign write_en = wr_valid && !rd_valid;

  // banks 0 to 3 hold slots 0 to 255, banks 4 to 7 slots 256 to 511
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic       ce;
    logic [7:0] addr;

    assign read_here = rd_valid && (rd_addr[8] == b[2]);
    assign write_here = write_en && (wr_addr[8] == b[2]);
    assign ce = read_here || write_here;
    assign addr = rd_valid ? rd_addr[7:0] : wr_addr[7:0];

    sre_sram_sp u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (write_here),
      .addr  (addr),
      .wdata (wr_data[64*(b%4) +: 64]),
      .rdata (bank_rdata[b])
    );
  end

  // written flags
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      written <= '0;
    end else if (write_en) begin
      written[wr_addr] <= 1'b1;
    end
  end

  // flag and half select, aligned with the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_written <= 1'b0;
    end else if (rd_valid) begin
      rd_written <= written[rd_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_half <= rd_addr[8];
    end
  end

  assign rd_data = rd_half ? {bank_rdata[7], bank_rdata[6], bank_rdata[5], bank_rdata[4]}
                           : {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};

endmodule
