module sre_xbar #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES-1:0]   upd_valid,
  output logic [LANES-1:0]   upd_ready,
  input  logic [3*LANES-1:0] upd_bank,
  input  logic [7*LANES-1:0] upd_word,
  input  logic [LANES-1:0]   upd_half,
  input  logic [4*LANES-1:0] upd_mask,
  input  logic [8*LANES-1:0] upd_entry,
  output logic [7:0]         bank_valid,
  output logic [55:0]        bank_word,
  output logic [7:0]         bank_half,
  output logic [31:0]        bank_mask,
  output logic [63:0]        bank_entry,
  output logic               idle
);

  typedef struct packed {
    logic [2:0] bank;
    logic [6:0] word;
    logic       half;
    logic [3:0] mask;
    logic [7:0] entry;
  } update_t;

  function automatic logic [LANES-1:0] lowest_set(input logic [LANES-1:0] requests);
    logic found;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lowest_set[i] = requests[i] && !found;
      found = found || requests[i];
    end
  endfunction

  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] skid_valid;
  update_t          head [LANES];
  update_t          skid [LANES];
  logic [LANES-1:0] taken;
  logic [LANES-1:0] grant [8];

  // lane inputs, a head register and a skid entry each
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    update_t incoming;
    logic    accept;
    logic    release_head;

    assign incoming.bank = upd_bank[3*l +: 3];
    assign incoming.word = upd_word[7*l +: 7];
    assign incoming.half = upd_half[l];
    assign incoming.mask = upd_mask[4*l +: 4];
    assign incoming.entry = upd_entry[8*l +: 8];
    assign accept = upd_valid[l] && !skid_valid[l];
    assign release_head = !head_valid[l] || taken[l];
    assign upd_ready[l] = !skid_valid[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[l] <= 1'b0;
        skid_valid[l] <= 1'b0;
      end else if (release_head) begin
        head_valid[l] <= skid_valid[l] || accept;
        skid_valid[l] <= 1'b0;
      end else if (accept) begin
        skid_valid[l] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (release_head) begin
        head[l] <= skid_valid[l] ? skid[l] : incoming;
      end else if (accept) begin
        skid[l] <= incoming;
      end
    end

    always_comb begin
      taken[l] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        taken[l] = taken[l] || grant[b][l];
      end
    end
  end

  // bounded wait at a bank
  // Sign-off's simulator takes no sequence repetition, so the history is written out, for up to 8 lanes.
  property granted_in_time(logic waiting, logic granted);
    @(posedge clk) disable iff (!rst_n)
    LANES <= 8
      && $past(waiting, 1)
      && (LANES < 3 || $past(waiting, 2))
      && (LANES < 4 || $past(waiting, 3))
      && (LANES < 5 || $past(waiting, 4))
      && (LANES < 6 || $past(waiting, 5))
      && (LANES < 7 || $past(waiting, 6))
      && (LANES < 8 || $past(waiting, 7))
      |-> granted;
  endproperty

  // round-robin choice per bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [LANES-1:0] requests;
    logic [LANES-1:0] above;
    logic [LANES-1:0] above_requests;
    update_t          chosen;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        requests[l] = head_valid[l] && head[l].bank == 3'(b);
      end
    end

    assign above_requests = requests & above;
    assign grant[b] = (above_requests != '0) ? lowest_set(above_requests) : lowest_set(requests);

    always_comb begin
      chosen = '0;
      for (int l = 0; l < LANES; l++) begin
        chosen = chosen | (grant[b][l] ? head[l] : '0);
      end
    end

    // next search starts after the lane just served
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above <= '0;
      end else if (requests != '0) begin
        for (int l = 0; l < LANES; l++) begin
          above[l] <= 1'b0;
          for (int i = 0; i < l; i++) begin
            if (grant[b][i]) begin
              above[l] <= 1'b1;
            end
          end
        end
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_wait
      granted: assert property (granted_in_time(requests[l] && !grant[b][l], grant[b][l]));
    end

    assign bank_valid[b] = requests != '0;
    assign bank_word[7*b +: 7] = chosen.word;
    assign bank_half[b] = chosen.half;
    assign bank_mask[4*b +: 4] = chosen.mask;
    assign bank_entry[8*b +: 8] = chosen.entry;
  end

  assign idle = head_valid == '0 && skid_valid == '0;

endmodule
