module sre_map (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   bank_valid,
  input  logic [55:0]  bank_word,
  input  logic [7:0]   bank_half,
  input  logic [31:0]  bank_mask,
  input  logic [63:0]  bank_entry,
  input  logic         rd_valid,
  input  logic [6:0]   rd_word,
  output logic         row_valid,
  output logic [255:0] row0,
  output logic [255:0] row1,
  output logic         ready,
  output logic         idle
);

  logic [63:0] bank_data [8];
  logic [7:0]  bank_ready;
  logic [7:0]  bank_idle;
  logic        read_valid [1:2];
  logic [2:0]  read_rotation [1:2];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sre_map_bank u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .upd_valid (bank_valid[b]),
      .upd_word  (bank_word[7*b +: 7]),
      .upd_half  (bank_half[b]),
      .upd_mask  (bank_mask[4*b +: 4]),
      .upd_entry (bank_entry[8*b +: 8]),
      .rd_valid  (rd_valid),
      .rd_word   (rd_word),
      .rd_data   (bank_data[b]),
      .ready     (bank_ready[b]),
      .idle      (bank_idle[b])
    );
  end

  assign ready = &bank_ready;
  assign idle = &bank_idle;

  // row read, rotation by the word's low bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      read_valid[1] <= rd_valid;
      read_valid[2] <= read_valid[1];
      row_valid <= read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    read_rotation[1] <= rd_word[2:0];
    read_rotation[2] <= read_rotation[1];
  end

  // group g of the word sits in bank g + w[2:0]
  for (genvar g = 0; g < 8; g++) begin : g_group
    localparam logic [2:0] GROUP = 3'(g);
    logic [2:0] source;

    assign source = GROUP + read_rotation[2];

    always_ff @(posedge clk) begin
      if (read_valid[2]) begin
        row0[32*g +: 32] <= bank_data[source][31:0];
        row1[32*g +: 32] <= bank_data[source][63:32];
      end
    end
  end

endmodule
