module sre_thresh #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [4:0]         top_level,
  input  logic [LANES-1:0]   cand_valid,
  input  logic [5*LANES-1:0] cand_level,
  input  logic               cand_last,
  input  logic               sort_settled,
  output logic               done,
  output logic [4:0]         k,
  output logic               short_pass,
  output logic [13:0]        cand_count,
  output logic [13:0]        surv_count
);

  // input registers
  logic [LANES-1:0]   in_valid;
  logic [5*LANES-1:0] in_level;
  logic               in_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      in_valid <= '0;
      in_last <= 1'b0;
    end else begin
      in_valid <= cand_valid;
      in_last <= cand_last;
    end
  end

  always_ff @(posedge clk) begin
    in_level <= cand_level;
  end

  // candidates of each level in one group
  logic [3:0] level_count [32];
  logic [3:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < LANES; i++) begin
      valid_count = valid_count + {3'b0, in_valid[i]};
    end
    for (int l = 0; l < 32; l++) begin
      level_count[l] = '0;
      for (int i = 0; i < LANES; i++) begin
        level_count[l] = level_count[l] + {3'b0, in_valid[i] && in_level[5*i +: 5] == 5'(l)};
      end
    end
  end

  logic [3:0] group_count [32];
  logic [3:0] group_total;
  logic       group_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_last <= 1'b0;
      group_total <= '0;
      for (int l = 0; l < 32; l++) begin
        group_count[l] <= '0;
      end
    end else begin
      group_last <= in_last;
      group_total <= valid_count;
      group_count <= level_count;
    end
  end

  // histogram, shifted down level by level during the search
  logic [13:0] hist [32];
  logic        search;
  logic        found;
  logic [4:0]  level;
  logic [13:0] cum;
  logic [15:0] cum5;
  logic [13:0] cum_next;
  logic [15:0] cum5_next;
  logic        enough;

  assign cum_next = cum + hist[0];
  assign cum5_next = cum5 + {hist[0], 2'b00} + {2'b00, hist[0]};
  assign enough = cum5_next >= {2'b00, cand_count};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int l = 0; l < 32; l++) begin
        hist[l] <= '0;
      end
    end else if (search) begin
      for (int l = 0; l < 31; l++) begin
        hist[l] <= hist[l+1];
      end
      hist[31] <= '0;
    end else begin
      for (int l = 0; l < 32; l++) begin
        hist[l] <= hist[l] + {10'b0, group_count[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cand_count <= '0;
      search <= 1'b0;
      found <= 1'b0;
      level <= '0;
      cum <= '0;
      cum5 <= '0;
      k <= '0;
      short_pass <= 1'b0;
      surv_count <= '0;
    end else begin
      cand_count <= cand_count + {10'b0, group_total};
      if (group_last) begin
        search <= 1'b1;
      end
      if (search) begin
        level <= level + 5'd1;
        cum <= cum_next;
        cum5 <= cum5_next;
        if (enough || level == top_level) begin
          search <= 1'b0;
          found <= 1'b1;
          k <= level;
          short_pass <= !enough;
          surv_count <= cum_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
    end else begin
      done <= found && sort_settled;
    end
  end

endmodule
