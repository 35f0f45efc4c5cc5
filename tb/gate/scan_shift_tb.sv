module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam realtime SCAN_PERIOD = 10ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam realtime SAMPLE_DELAY = 9ns;
  localparam int PATTERN_MARGIN = 100;
  localparam int REPORT_LIMIT = 4;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic clk_fabric;
  logic rst_fabric_n;
  logic dmd_ctrl_valid;
  logic dmd_ctrl_ready;
  logic [63:0] dmd_ctrl_data;
  logic dmd_est_valid;
  logic dmd_est_kind;
  logic [4:0] dmd_est_subch;
  logic [95:0] dmd_est_i;
  logic [95:0] dmd_est_q;
  logic dmd_slot_valid;
  logic [15:0] dmd_slot_num;
  logic mac_req_valid;
  logic mac_req_ready;
  logic [15:0] mac_req_start;
  logic [8:0] mac_req_length;
  logic [4:0] mac_req_subch;
  logic [2:0] mac_req_priority;
  logic [9:0] mac_req_period;
  logic mac_res_valid;
  logic mac_res_ready;
  logic [7:0] mac_res_slot;
  logic [4:0] mac_res_subch;
  logic [4:0] mac_res_level;
  logic [2:0] mac_res_priority;
  logic [12:0] mac_res_rssi;
  logic mac_res_last;
  logic mac_res_empty;
  logic [4:0] mac_res_threshold;
  logic mac_res_short;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  sre dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .dmd_ctrl_valid(dmd_ctrl_valid),
    .dmd_ctrl_ready(dmd_ctrl_ready),
    .dmd_ctrl_data(dmd_ctrl_data),
    .dmd_est_valid(dmd_est_valid),
    .dmd_est_kind(dmd_est_kind),
    .dmd_est_subch(dmd_est_subch),
    .dmd_est_i(dmd_est_i),
    .dmd_est_q(dmd_est_q),
    .dmd_slot_valid(dmd_slot_valid),
    .dmd_slot_num(dmd_slot_num),
    .mac_req_valid(mac_req_valid),
    .mac_req_ready(mac_req_ready),
    .mac_req_start(mac_req_start),
    .mac_req_length(mac_req_length),
    .mac_req_subch(mac_req_subch),
    .mac_req_priority(mac_req_priority),
    .mac_req_period(mac_req_period),
    .mac_res_valid(mac_res_valid),
    .mac_res_ready(mac_res_ready),
    .mac_res_slot(mac_res_slot),
    .mac_res_subch(mac_res_subch),
    .mac_res_level(mac_res_level),
    .mac_res_priority(mac_res_priority),
    .mac_res_rssi(mac_res_rssi),
    .mac_res_last(mac_res_last),
    .mac_res_empty(mac_res_empty),
    .mac_res_threshold(mac_res_threshold),
    .mac_res_short(mac_res_short),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chains
  logic [31:0] chain_words [2*CHAINS];
  int chain_length [CHAINS];
  bit chain_parity [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int differing [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int pattern_bits;
  int longest;

  // one scan clock on both clock ports, in phase, as in shift mode
  logic scan_clock;

  initial begin
    scan_clock = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2);
      scan_clock = ~scan_clock;
    end
  end

  assign clk_core = scan_clock;
  assign clk_fabric = scan_clock;

  // functional inputs idle, resets released
  initial begin
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    dmd_ctrl_valid = 1'b0;
    dmd_ctrl_data = '0;
    dmd_est_valid = 1'b0;
    dmd_est_kind = 1'b0;
    dmd_est_subch = '0;
    dmd_est_i = '0;
    dmd_est_q = '0;
    dmd_slot_valid = 1'b0;
    dmd_slot_num = '0;
    mac_req_valid = 1'b0;
    mac_req_start = '0;
    mac_req_length = '0;
    mac_req_subch = '0;
    mac_req_priority = '0;
    mac_req_period = '0;
    mac_res_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
  end

  task automatic read_chains();
    string file_name;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN SHIFT FAIL: no +chains= file given");
      $error("no chain file");
      $finish;
    end
    for (int index = 0; index < 2 * CHAINS; index++)
      chain_words[index] = 'x;
    $readmemh(file_name, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[2*chain]) || $isunknown(chain_words[2*chain+1]) || chain_words[2*chain] == 0) begin
        $display("SCAN SHIFT FAIL: %s has no length and parity for chain %0d", file_name, chain);
        $error("chain file incomplete");
        $finish;
      end
      chain_length[chain] = chain_words[2*chain];
      chain_parity[chain] = chain_words[2*chain+1][0];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
  endtask

  task automatic draw_patterns(input int seed);
    void'($urandom(seed));
    pattern_bits = longest + PATTERN_MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_bits];
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
        pattern[chain][bit_index] = 1'($urandom);
      compared[chain] = 0;
      differing[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end
  endtask

  // after n edges, scan_out carries the bit driven n - length edges earlier
  task automatic check_outputs(input int edges);
    int bit_index;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit_index = edges - chain_length[chain];
      if (bit_index < 0 || bit_index >= pattern_bits)
        continue;
      expected = pattern[chain][bit_index] ^ chain_parity[chain];
      compared[chain]++;
      if (scan_out[chain] === expected)
        continue;
      if ($isunknown(scan_out[chain]))
        unknown[chain]++;
      else
        differing[chain]++;
      if (first_bad[chain] < 0)
        first_bad[chain] = bit_index;
      if (unknown[chain] + differing[chain] <= REPORT_LIMIT)
        $display("scan_shift_tb: chain %0d bit %0d: %b expected, %b seen after %0d edges", chain, bit_index,
                 expected, scan_out[chain], edges);
    end
  endtask

  int seed;
  int failed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    read_chains();
    draw_patterns(seed);
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d pattern bits a chain, seed %0d", CHAINS, longest,
             pattern_bits, seed);

    // edges counts the rising edges after the first one
    @(posedge scan_clock);
    for (int edges = 0; edges < pattern_bits + longest; edges++) begin
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edges < pattern_bits ? pattern[chain][edges] : 1'b0;
      #(SAMPLE_DELAY - DRIVE_DELAY);
      check_outputs(edges);
      @(posedge scan_clock);
    end

    // report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (differing[chain] == 0 && unknown[chain] == 0 && compared[chain] == pattern_bits) begin
        $display("chain %2d  %5d flops  parity %0d  %0d bits back  PASS", chain, chain_length[chain],
                 chain_parity[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %2d  %5d flops  parity %0d  %0d bits back, %0d differ, %0d unknown, first at bit %0d  FAIL",
                 chain, chain_length[chain], chain_parity[chain], compared[chain], differing[chain], unknown[chain],
                 first_bad[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d of %0d chains shift their pattern back", CHAINS, CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains do not shift their pattern back", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
