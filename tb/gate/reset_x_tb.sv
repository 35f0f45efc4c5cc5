module reset_x_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CORE_PERIOD = 0.8138ns;
  localparam realtime FABRIC_PERIOD = 4ns;
  localparam realtime FABRIC_PHASE = 1.3ns;
  localparam realtime SAMPLE_LEAD = 20ps;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam int RESET_CYCLES = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int WINDOW_CYCLES = 2048;
  localparam int AHB_START = 8;
  localparam int AHB_LIMIT = 64;
  localparam int REPORT_LIMIT = 4;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h5352_4501;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1B1F;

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
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  // outputs checked for unknown bits, by port
  localparam int CORE_OUTPUTS = 12;
  localparam int FABRIC_OUTPUTS = 4;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"dmd_ctrl_ready", "mac_req_ready", "mac_res_valid", "mac_res_last",
    "mac_res_empty", "mac_res_short", "mac_res_threshold", "mac_res_slot", "mac_res_subch", "mac_res_level",
    "mac_res_priority", "mac_res_rssi"};
  localparam string FABRIC_NAMES [FABRIC_OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp", "irq", "ahb_hrdata"};

  function automatic bit core_unknown(input int index);
    case (index)
      0: return $isunknown(dmd_ctrl_ready);
      1: return $isunknown(mac_req_ready);
      2: return $isunknown(mac_res_valid);
      3: return $isunknown(mac_res_last);
      4: return $isunknown(mac_res_empty);
      5: return $isunknown(mac_res_short);
      6: return $isunknown(mac_res_threshold);
      7: return $isunknown(mac_res_slot);
      8: return $isunknown(mac_res_subch);
      9: return $isunknown(mac_res_level);
      10: return $isunknown(mac_res_priority);
      default: return $isunknown(mac_res_rssi);
    endcase
  endfunction

  function automatic bit fabric_unknown(input int index);
    case (index)
      0: return $isunknown(ahb_hreadyout);
      1: return $isunknown(ahb_hresp);
      2: return $isunknown(irq);
      default: return $isunknown(ahb_hrdata);
    endcase
  endfunction

  // clocks at their functional periods, unrelated in phase
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2);
      clk_fabric = ~clk_fabric;
    end
  end

  // idle inputs
  initial begin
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
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // both resets from time 0 for the minimum length, released on a falling edge of their own clock
  realtime core_release_time;
  realtime fabric_release_time;
  bit core_released;
  bit fabric_released;

  initial begin
    rst_core_n = 1'b0;
    core_released = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_released = 1'b1;
  end

  initial begin
    rst_fabric_n = 1'b0;
    fabric_released = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fabric_release_time = $realtime;
    fabric_released = 1'b1;
  end

  // core side, sampled just before each rising edge
  int core_cycles;
  int core_unknowns [CORE_OUTPUTS];
  int core_first_unknown [CORE_OUTPUTS];
  int sweep_violations;
  int valid_violations;
  logic end_ctrl_ready;
  logic end_req_ready;
  bit core_done;

  initial begin
    core_cycles = 0;
    sweep_violations = 0;
    valid_violations = 0;
    core_done = 1'b0;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknowns[index] = 0;
      core_first_unknown[index] = -1;
    end
  end

  always @(negedge clk_core) begin
    #(CORE_PERIOD / 2 - SAMPLE_LEAD);
    if (core_released && !core_done)
      core_sample();
  end

  task automatic core_sample();
    core_cycles++;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (!core_unknown(index))
        continue;
      core_unknowns[index]++;
      if (core_first_unknown[index] < 0)
        core_first_unknown[index] = core_cycles;
    end
    if (core_cycles <= SWEEP_CYCLES
        && (dmd_ctrl_ready !== 1'b0 || mac_req_ready !== 1'b0 || mac_res_valid !== 1'b0)) begin
      sweep_violations++;
      if (sweep_violations <= REPORT_LIMIT)
        $display("reset_x_tb: core cycle %0d after release: dmd_ctrl_ready %b mac_req_ready %b mac_res_valid %b",
                 core_cycles, dmd_ctrl_ready, mac_req_ready, mac_res_valid);
    end
    if (core_cycles > SWEEP_CYCLES && mac_res_valid !== 1'b0) begin
      valid_violations++;
      if (valid_violations <= REPORT_LIMIT)
        $display("reset_x_tb: core cycle %0d after release: mac_res_valid %b with no request", core_cycles,
                 mac_res_valid);
    end
    if (core_cycles == WINDOW_CYCLES) begin
      end_ctrl_ready = dmd_ctrl_ready;
      end_req_ready = mac_req_ready;
      core_done = 1'b1;
    end
  endtask

  // fabric side, sampled just before each rising edge
  int fabric_cycles;
  int fabric_unknowns [FABRIC_OUTPUTS];
  int fabric_first_unknown [FABRIC_OUTPUTS];
  int fabric_violations;
  logic sampled_hreadyout;
  logic [31:0] sampled_hrdata;

  initial begin
    fabric_cycles = 0;
    fabric_violations = 0;
    for (int index = 0; index < FABRIC_OUTPUTS; index++) begin
      fabric_unknowns[index] = 0;
      fabric_first_unknown[index] = -1;
    end
  end

  always @(negedge clk_fabric) begin
    #(FABRIC_PERIOD / 2 - SAMPLE_LEAD);
    sampled_hreadyout = ahb_hreadyout;
    sampled_hrdata = ahb_hrdata;
    if (fabric_released && !core_done)
      fabric_sample();
  end

  task automatic fabric_sample();
    fabric_cycles++;
    for (int index = 0; index < FABRIC_OUTPUTS; index++) begin
      if (!fabric_unknown(index))
        continue;
      fabric_unknowns[index]++;
      if (fabric_first_unknown[index] < 0)
        fabric_first_unknown[index] = fabric_cycles;
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
      fabric_violations++;
      if (fabric_violations <= REPORT_LIMIT)
        $display("reset_x_tb: fabric cycle %0d after release: ahb_hreadyout %b ahb_hresp %b irq %b", fabric_cycles,
                 ahb_hreadyout, ahb_hresp, irq);
    end
  endtask

  // fabric port driver; reads are never held, so the data phase ends on the first edge with hreadyout high
  task automatic wait_ready(output bit taken);
    taken = 1'b0;
    for (int cycle = 0; cycle < AHB_LIMIT && !taken; cycle++) begin
      @(posedge clk_fabric);
      taken = sampled_hreadyout === 1'b1;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit taken);
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    wait_ready(taken);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    data = 'x;
    if (!taken)
      return;
    wait_ready(taken);
    data = sampled_hrdata;
  endtask

  logic [31:0] id_read;
  logic [31:0] config_read;
  bit id_taken;
  bit config_taken;

  initial begin
    id_read = 'x;
    config_read = 'x;
    id_taken = 1'b0;
    config_taken = 1'b0;
    wait (fabric_released);
    repeat (AHB_START) @(posedge clk_fabric);
    ahb_read(ADDR_ID, id_read, id_taken);
    ahb_read(ADDR_CONFIG, config_read, config_taken);
  end

  // the netlist starts from unknown state, as the count of unknown output bits before the first edge shows
  wire [79:0] observed = {dmd_ctrl_ready, mac_req_ready, mac_res_valid, mac_res_slot, mac_res_subch, mac_res_level,
                          mac_res_priority, mac_res_rssi, mac_res_last, mac_res_empty, mac_res_threshold, mac_res_short,
                          ahb_hrdata, ahb_hreadyout, ahb_hresp, irq};
  int unknown_at_start;

  initial begin
    unknown_at_start = 0;
    #(CORE_PERIOD / 4);
    foreach (observed[index])
      if ($isunknown(observed[index]))
        unknown_at_start++;
  end

  // report
  int checks;
  int failed;

  task automatic report(input bit ok, input string text);
    $display("%s %s", ok ? "PASS" : "FAIL", text);
    checks++;
    if (!ok)
      failed++;
  endtask

  function automatic string unknown_text(input string name, input int count, input int cycles, input int first,
                                         input string clock);
    if (count == 0)
      return $sformatf("%s known in all %0d %s cycles after release", name, cycles, clock);
    return $sformatf("%s unknown in %0d of %0d %s cycles after release, first in cycle %0d", name, count, cycles, clock,
                     first);
  endfunction

  initial begin
    checks = 0;
    failed = 0;
    wait (core_done);
    $display("reset_x_tb: %0d of %0d output bits unknown before the first clock edge", unknown_at_start,
             $bits(observed));
    $display("reset_x_tb: core reset released at %0.3f ns, fabric reset at %0.3f ns, after %0d cycles of each clock",
             core_release_time, fabric_release_time, RESET_CYCLES);
    for (int index = 0; index < CORE_OUTPUTS; index++)
      report(core_unknowns[index] == 0, unknown_text(CORE_NAMES[index], core_unknowns[index], core_cycles,
                                                     core_first_unknown[index], "core"));
    for (int index = 0; index < FABRIC_OUTPUTS; index++)
      report(fabric_unknowns[index] == 0, unknown_text(FABRIC_NAMES[index], fabric_unknowns[index], fabric_cycles,
                                                       fabric_first_unknown[index], "fabric"));
    report(sweep_violations == 0,
           $sformatf("dmd_ctrl_ready, mac_req_ready and mac_res_valid low in the first %0d core cycles (%0d differ)",
                     SWEEP_CYCLES, sweep_violations));
    report(valid_violations == 0, $sformatf("mac_res_valid low with no request (%0d cycles differ)", valid_violations));
    report(fabric_violations == 0, $sformatf("ahb_hreadyout high, ahb_hresp and irq low (%0d cycles differ)",
                                             fabric_violations));
    report(end_ctrl_ready === 1'b1 && end_req_ready === 1'b1,
           $sformatf("dmd_ctrl_ready %b and mac_req_ready %b after %0d core cycles", end_ctrl_ready, end_req_ready,
                     WINDOW_CYCLES));
    report(id_taken && id_read === ID_VALUE, $sformatf("AHB read of ID gives %h", id_read));
    report(config_taken && config_read === CONFIG_RESET, $sformatf("AHB read of CONFIG gives %h", config_read));
    if (failed == 0) begin
      $display("RESET X PASS: every output known and every check met after the minimum reset");
    end else begin
      $display("RESET X FAIL: %0d of %0d checks failed", failed, checks);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
