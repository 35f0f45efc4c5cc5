module feed_lane_last (
  input logic clk_core
);

  localparam int LANES = 4;

  // the other inputs, left open, become free in the proof
  eval_chain #(
    .LANES (LANES)
  ) gold (
    .clk_core (clk_core)
  );

  logic [LANES-1:0] feed_valid;
  logic             feed_last;
  logic [7:0]       feed_slot;
  logic [5:0]       feed_base;
  logic [31:0]      feed_window;
  logic [255:0]     feed_row;
  logic [255:0]     feed_avg;

  sre_eval_feed_mutant #(
    .LANES (LANES)
  ) u_feed (
    .clk           (clk_core),
    .rst_n         (gold.core_rst_n),
    .start         (gold.eval_start),
    .step_valid    (gold.step_valid),
    .step_load     (gold.step_load),
    .step_last     (gold.step_last),
    .step_slot     (gold.step_slot),
    .step_base     (gold.step_base),
    .step_window   (gold.step_window),
    .step_lanes    (gold.step_lanes),
    .step_avg      (gold.step_avg),
    .map_row_valid (gold.map_row_valid),
    .map_row0      (gold.map_row0),
    .map_row1      (gold.map_row1),
    .lane_valid    (feed_valid),
    .lane_last     (feed_last),
    .lane_slot     (feed_slot),
    .lane_base     (feed_base),
    .lane_window   (feed_window),
    .lane_row      (feed_row),
    .lane_avg      (feed_avg)
  );

  logic [LANES-1:0]    cand_valid;
  logic [LANES-1:0]    cand_last;
  logic [8*LANES-1:0]  cand_slot;
  logic [5*LANES-1:0]  cand_subch;
  logic [5*LANES-1:0]  cand_level;
  logic [3*LANES-1:0]  cand_prio;
  logic [13*LANES-1:0] cand_rssi;

  for (genvar l = 0; l < LANES; l++) begin : g_eval
    sre_eval #(
      .LANE (l)
    ) u_eval (
      .clk       (clk_core),
      .rst_n     (gold.core_rst_n),
      .start     (gold.eval_start),
      .in_valid  (feed_valid[l]),
      .in_last   (feed_last),
      .in_slot   (feed_slot),
      .in_base   (feed_base),
      .in_window (feed_window),
      .in_row    (feed_row),
      .in_avg    (feed_avg),
      .out_valid (cand_valid[l]),
      .out_last  (cand_last[l]),
      .out_slot  (cand_slot[8*l +: 8]),
      .out_subch (cand_subch[5*l +: 5]),
      .out_level (cand_level[5*l +: 5]),
      .out_prio  (cand_prio[3*l +: 3]),
      .out_rssi  (cand_rssi[13*l +: 13])
    );
  end

  // the lanes of the mutated feed give what the design's lanes give
  always_comb begin
    assert (cand_valid == gold.cand_valid);
    assert (cand_last == gold.lane_last);
    assert (cand_slot == gold.cand_slot);
    assert (cand_subch == gold.cand_subch);
    assert (cand_level == gold.cand_level);
    assert (cand_prio == gold.cand_prio);
    assert (cand_rssi == gold.cand_rssi);
    assert (u_feed.odd_row == gold.u_feed.odd_row);
    assert (feed_row == gold.feed_row);
    assert (feed_avg == gold.feed_avg);
    assert (feed_valid == gold.feed_valid);
    assert (feed_last == gold.feed_last || gold.reset_last);
  end

endmodule
