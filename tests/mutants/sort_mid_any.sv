module sort_mid_any (
  input logic clk_core
);

  localparam int LANES = 4;

  // the other inputs, left open, become free in the proof
  eval_chain #(
    .LANES (LANES)
  ) gold (
    .clk_core (clk_core)
  );

  logic        head_valid;
  logic [7:0]  head_slot;
  logic [4:0]  head_subch;
  logic [4:0]  head_level;
  logic [2:0]  head_prio;
  logic [12:0] head_rssi;
  logic        settled;

  sre_sort_mutant #(
    .LANES (LANES)
  ) u_sort (
    .clk        (clk_core),
    .rst_n      (gold.core_rst_n),
    .start      (gold.eval_start),
    .cand_valid (gold.cand_valid),
    .cand_level (gold.cand_level),
    .cand_prio  (gold.cand_prio),
    .cand_rssi  (gold.cand_rssi),
    .cand_subch (gold.cand_subch),
    .cand_slot  (gold.cand_slot[7:0]),
    .cand_last  (gold.cand_last),
    .pop        (gold.sort_pop),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .head_subch (head_subch),
    .head_level (head_level),
    .head_prio  (head_prio),
    .head_rssi  (head_rssi),
    .settled    (settled)
  );

  // the mutated sort gives what the design's sort gives
  always_comb begin
    assert (head_valid == gold.u_sort.head_valid);
    assert (head_slot == gold.head_slot);
    assert (head_subch == gold.head_subch);
    assert (head_level == gold.head_level);
    assert (head_prio == gold.head_prio);
    assert (head_rssi == gold.head_rssi);
    assert (settled == gold.sort_settled);
    assert (u_sort.mid_any == gold.u_sort.mid_any);
    assert (u_sort.group_any == gold.u_sort.group_any);
    assert (u_sort.list_invalid == gold.u_sort.list_invalid);
    assert (u_sort.list_entry == gold.u_sort.list_entry);
  end

endmodule
