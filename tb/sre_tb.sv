module sre_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5352_4501;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1B1F;
  localparam int CASE_WORDS = 1 << 20;
  localparam int PASS_LIMIT = 20000;
  localparam int FIGURE_LIMIT = 3072;
  localparam int SWEEP_CYCLES = 256;
  localparam int RECOVERY_CYCLES = 300;
  localparam int AHB_HOLD_LIMIT = 6000;
  localparam int POLL_LIMIT = 8000;
  localparam int BURST_LIMIT = 8;
  localparam int RELEASE_PHASES = 7;
  localparam real IRQ_MARGIN_PS = 48000.0;
  localparam real PRESAMPLE_PS = 20.0;
  localparam real DRIVE_PS = 30.0;
  localparam int RES_ALWAYS = 0;
  localparam int RES_RANDOM = 1;
  localparam int RES_HOLD_LAST = 2;

  typedef struct packed {
    logic [7:0] slot;
    logic [4:0] subch;
    logic [4:0] level;
    logic [7:0] mask;
    logic [12:0] rssi;
    logic last;
    logic empty;
    logic [4:0] threshold;
    logic short_pass;
  } expected_beat_t;

  typedef struct packed {
    logic [7:0] slot;
    logic [4:0] subch;
    logic [4:0] level;
    logic [2:0] priority_field;
    logic [12:0] rssi;
    logic last;
    logic empty;
    logic [4:0] threshold;
    logic short_pass;
  } seen_beat_t;

  typedef struct packed {
    logic [4:0] top;
    logic [4:0] pool;
    logic [511:0] thr;
  } config_t;

  typedef struct packed {
    logic [15:0] slot;
    logic [4:0] first;
    logic [4:0] count;
    logic [9:0] period;
    logic [2:0] priority_field;
    logic [6:0] rsrp;
  } record_t;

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

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int fabric_phase_ps;
  int sweep_step;
  int sweep_first;
  bit random_timing;
  bit verbose;
  bit started;
  real core_period_ps;
  real fabric_period_ps;

  // clock bookkeeping
  event core_pre;
  event fabric_pre;
  event core_drive;
  event fabric_drive;
  longint core_cycle;
  longint fabric_cycle;
  real core_rise_ps;
  real fabric_rise_ps;

  // reset bookkeeping
  int core_epoch;
  int fabric_epoch;
  int forks_left [5];
  int midpass_pc;
  longint core_assert_cycle;
  longint core_release_cycle;
  longint fabric_assert_cycle;
  longint fabric_release_cycle;
  longint core_grace_cycle;
  longint fabric_grace_cycle;
  bit core_armed;
  bit fabric_armed;
  real core_release_ps;
  real fabric_assert_ps;
  real fabric_release_ps;

  // samples taken just before each rising edge
  logic sample_ctrl_ready;
  logic sample_req_ready;
  logic sample_hreadyout;
  logic [31:0] sample_hrdata;

  // result stream state
  int result_mode;
  int backpressure_percent;
  bit last_release;
  bit last_waiting;
  bit pass_active;
  int pass_epoch;
  longint pass_accept_cycle;
  longint last_pass_done_cycle;
  real last_pass_done_ps;
  int passes_done;
  bit hold_pending;
  int hold_epoch;
  logic [41:0] hold_fields;
  seen_beat_t seen_q [$];

  // register shadows
  bit irq_enable_shadow;
  longint irq_enable_change_cycle;
  real irq_clear_ps;
  bit ahb_busy;

  // pulse inputs
  bit est_active;
  longint last_strobe_cycle;

  // case replay
  logic [63:0] case_mem [0:CASE_WORDS-1];
  expected_beat_t expected_q [$];
  int block_start_q [$];
  int block_threshold_q [$];
  int block_short_q [$];
  int block_candidates_q [$];
  int block_survivors_q [$];
  bit figure_armed;
  int figure_id;

  // model of the resets run
  config_t fabric_config;
  config_t config_candidates [$];
  bit core_wants_copy;
  bit copy_inflight;
  record_t table_q [$];
  int records_since_reset;
  bit slot_open_ok;
  bit rsrp_set_done;
  bit snapshot_ok;
  logic [15:0] bg_slot_num;
  logic [15:0] window_base;
  bit bg_hold;
  bit bg_idle;
  bit bg_stop;
  longint last_record_cycle;
  logic [63:0] pass_summaries [$];
  logic [63:0] last_summaries [$];
  logic [31:0] summary_status;
  logic [31:0] summary_counts;
  logic [4:0] map_level [0:255][0:31];
  logic [7:0] map_mask [0:255][0:31];
  logic [4:0] cand_level [0:255][0:31];
  logic [7:0] cand_mask [0:255][0:31];

  // reset offsets of the sweep
  int sweep_offsets [$];
  bit sweep_in_every_run [$];

  // pipelined transfers
  int burst_count;
  bit burst_write [BURST_LIMIT];
  logic [11:0] burst_address [BURST_LIMIT];
  logic [31:0] burst_wdata [BURST_LIMIT];
  logic [31:0] burst_rdata [BURST_LIMIT];
  int burst_waits [BURST_LIMIT];
  int release_iterations;
  int release_waits;

  // early request presented at a core release
  int iterations;
  int held_completed;
  int held_aborted;
  int early_requests;
  bit early_armed;
  logic [15:0] early_start;
  logic [8:0] early_length;
  logic [4:0] early_subch;
  logic [2:0] early_priority;

  // helpers
  function automatic real now_ps();
    return $realtime / 1ps;
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (core cycle %0d, fabric cycle %0d)", message, core_cycle, fabric_cycle);
    $error("%s", message);
    $finish;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit near_edge(input real time_ps, input real next_rise, input real period);
    real phase;
    phase = time_ps - next_rise;
    phase = phase - period * $floor(phase / period);
    return phase > period - PRESAMPLE_PS - 12.0 || phase < DRIVE_PS + 6.0;
  endfunction

  // moves an asynchronous event away from the sampling point of both clocks
  task automatic safe_delay(input real delay_ps);
    real target;
    target = now_ps() + delay_ps;
    for (int attempt = 0; attempt < 40; attempt++) begin
      if (!near_edge(target, core_rise_ps, core_period_ps) && !near_edge(target, fabric_rise_ps, fabric_period_ps))
        break;
      target = target + 37.0;
    end
    if (target > now_ps())
      #((target - now_ps()) * 1ps);
  endtask

  function automatic int db_code(input logic [31:0] value);
    int frac_table [32] = '{0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
                            19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31};
    int exponent;
    int fraction;
    logic [63:0] wide;
    if (value == 0)
      return 0;
    exponent = 31;
    while (!value[exponent])
      exponent--;
    wide = {32'b0, value} << 5;
    wide = wide >> exponent;
    fraction = int'(wide[4:0]);
    return ((32 * exponent + frac_table[fraction]) * 771) >>> 13;
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    wait (started);
    core_rise_ps = core_period_ps;
    forever begin
      if (core_rise_ps - PRESAMPLE_PS > now_ps())
        #((core_rise_ps - PRESAMPLE_PS - now_ps()) * 1ps);
      core_cycle = core_cycle + 1;
      ->core_pre;
      #((core_rise_ps - now_ps()) * 1ps);
      clk_core = 1'b1;
      core_rise_ps = core_rise_ps + core_period_ps;
      #(DRIVE_PS * 1ps);
      ->core_drive;
      #((core_rise_ps - core_period_ps / 2.0 - now_ps()) * 1ps);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    wait (started);
    fabric_rise_ps = fabric_period_ps + real'(fabric_phase_ps % 4000);
    forever begin
      #((fabric_rise_ps - PRESAMPLE_PS - now_ps()) * 1ps);
      fabric_cycle = fabric_cycle + 1;
      ->fabric_pre;
      #((fabric_rise_ps - now_ps()) * 1ps);
      clk_fabric = 1'b1;
      fabric_rise_ps = fabric_rise_ps + fabric_period_ps;
      #(DRIVE_PS * 1ps);
      ->fabric_drive;
      #((fabric_rise_ps - fabric_period_ps / 2.0 - now_ps()) * 1ps);
      clk_fabric = 1'b0;
    end
  end

  // resets
  // the optimized model of Verilator 5.046 left logic behind an asynchronous reset unsettled until the next clock
  // edge when the asserting process went straight back to waiting, so the process pauses 1 ps after an assertion
  task automatic settle_reset();
    #(1ps);
  endtask

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_epoch++;
    core_assert_cycle = core_cycle;
    pass_active = 1'b0;
    hold_pending = 1'b0;
    last_waiting = 1'b0;
    model_core_reset();
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    core_release_ps = now_ps();
  endtask

  task automatic assert_fabric_reset();
    rst_fabric_n = 1'b0;
    fabric_epoch++;
    fabric_assert_cycle = fabric_cycle;
    fabric_assert_ps = now_ps();
    irq_enable_shadow = 1'b0;
    irq_enable_change_cycle = fabric_cycle;
    irq_clear_ps = now_ps();
    model_fabric_reset();
  endtask

  task automatic release_fabric_reset();
    rst_fabric_n = 1'b1;
    fabric_release_cycle = fabric_cycle;
    fabric_release_ps = now_ps();
  endtask

  task automatic core_reset_pulse(input int cycles, input bit wait_edge);
    real offset;
    if (wait_edge)
      @(core_drive);
    offset = real'(random_range(40, int'(core_period_ps) - 80));
    safe_delay(offset);
    assert_core_reset();
    settle_reset();
    repeat (cycles) @(core_drive);
    safe_delay(offset);
    release_core_reset();
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    real offset;
    @(fabric_drive);
    offset = real'(random_range(40, int'(fabric_period_ps) - 80));
    safe_delay(offset);
    assert_fabric_reset();
    settle_reset();
    repeat (cycles) @(fabric_drive);
    safe_delay(offset);
    release_fabric_reset();
  endtask

  // monitors of the core side
  always @(core_pre) begin
    core_presample();
  end

  task automatic core_presample();
    logic outputs_unknown;
    bit in_reset_window;
    logic [41:0] fields;
    string where;

    if (core_cycle % 256 == 0 && result_mode != RES_ALWAYS) begin
      case ($urandom % 5)
        0: backpressure_percent = 100;
        1: backpressure_percent = 85;
        2: backpressure_percent = 50;
        3: backpressure_percent = 25;
        default: backpressure_percent = 8;
      endcase
    end
    if (result_mode == RES_ALWAYS)
      mac_res_ready = 1'b1;
    else begin
      mac_res_ready = ($urandom % 100) < backpressure_percent;
      if (result_mode == RES_HOLD_LAST && mac_res_valid === 1'b1 && mac_res_last === 1'b1) begin
        mac_res_ready = last_release;
        if (!last_release)
          last_waiting = 1'b1;
      end
    end
    if (random_timing)
      scan_in = 16'($urandom);

    sample_ctrl_ready = dmd_ctrl_ready;
    sample_req_ready = mac_req_ready;

    if (!core_armed && rst_core_n === 1'b1 && core_cycle > core_release_cycle + 2)
      core_armed = 1'b1;
    outputs_unknown = $isunknown({dmd_ctrl_ready, mac_req_ready, mac_res_valid, mac_res_slot, mac_res_subch,
                                  mac_res_level, mac_res_priority, mac_res_rssi, mac_res_last, mac_res_empty,
                                  mac_res_threshold, mac_res_short, scan_out});
    if (core_armed && outputs_unknown)
      fail($sformatf({"unknown value on a core output: ctrl_ready %b req_ready %b res_valid %b slot %b subch %b",
                      " level %b priority %b rssi %b last %b empty %b threshold %b short %b scan_out %b"},
                     dmd_ctrl_ready, mac_req_ready, mac_res_valid, mac_res_slot, mac_res_subch, mac_res_level,
                     mac_res_priority, mac_res_rssi, mac_res_last, mac_res_empty, mac_res_threshold,
                     mac_res_short, scan_out));

    in_reset_window = rst_core_n !== 1'b1 || core_cycle <= core_release_cycle + SWEEP_CYCLES;
    if (in_reset_window && core_cycle > core_grace_cycle) begin
      where = rst_core_n !== 1'b1 ? $sformatf("%0d cycles into the core reset", core_cycle - core_assert_cycle)
                                  : $sformatf("%0d cycles after the core reset release", core_cycle - core_release_cycle);
      if (dmd_ctrl_ready !== 1'b0)
        fail({"dmd_ctrl_ready high ", where});
      if (mac_req_ready !== 1'b0)
        fail({"mac_req_ready high ", where});
      if (mac_res_valid !== 1'b0)
        fail({"mac_res_valid high ", where});
    end

    fields = {mac_res_slot, mac_res_subch, mac_res_level, mac_res_priority, mac_res_rssi, mac_res_last,
              mac_res_empty, mac_res_threshold, mac_res_short};
    if (rst_core_n === 1'b1 && core_armed) begin
      if (mac_res_valid === 1'b1) begin
        if (!pass_active)
          fail("mac_res_valid high outside a pass");
        if (hold_pending && hold_epoch == core_epoch && fields !== hold_fields)
          fail($sformatf("result beat changed before it was taken: was %h, now %h", hold_fields, fields));
      end else if (hold_pending && hold_epoch == core_epoch)
        fail("mac_res_valid dropped before the beat was taken");
    end
    hold_pending = mac_res_valid === 1'b1 && mac_res_ready !== 1'b1;
    hold_fields = fields;
    hold_epoch = core_epoch;

    if (mac_res_valid === 1'b1 && mac_res_ready === 1'b1 && pass_active && rst_core_n === 1'b1) begin
      seen_q.push_back(seen_beat_t'(fields));
      if (mac_res_last === 1'b1) begin
        pass_active = 1'b0;
        passes_done++;
        last_pass_done_cycle = core_cycle;
        last_pass_done_ps = now_ps();
      end
    end

    if (mac_req_valid === 1'b1 && mac_req_ready === 1'b1 && rst_core_n === 1'b1) begin
      if (pass_active)
        fail("request accepted during a pass");
      pass_active = 1'b1;
      pass_epoch = core_epoch;
      pass_accept_cycle = core_cycle;
      seen_q.delete();
    end
  endtask

  // monitors of the fabric side
  always @(fabric_pre) begin
    fabric_presample();
  end

  task automatic fabric_presample();
    sample_hreadyout = ahb_hreadyout;
    sample_hrdata = ahb_hrdata;
    if (!fabric_armed && rst_fabric_n === 1'b1 && fabric_cycle > fabric_release_cycle + 2)
      fabric_armed = 1'b1;
    if (fabric_armed) begin
      if ($isunknown({ahb_hrdata, ahb_hreadyout, ahb_hresp, irq}))
        fail($sformatf("unknown value on a fabric output: hrdata %b hreadyout %b hresp %b irq %b", ahb_hrdata,
                       ahb_hreadyout, ahb_hresp, irq));
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp not OKAY");
    end
    if (rst_fabric_n !== 1'b1 && fabric_cycle > fabric_grace_cycle) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low during the fabric reset");
      if (fabric_cycle > fabric_assert_cycle + 1 && irq !== 1'b0)
        fail("irq high during the fabric reset");
    end
    if (fabric_armed && rst_fabric_n === 1'b1 && irq === 1'b1 && fabric_cycle > fabric_release_cycle + 1) begin
      if (!irq_enable_shadow && fabric_cycle > irq_enable_change_cycle + 2)
        fail("irq high while IRQ_ENABLE is clear");
      if (!(last_pass_done_ps > irq_clear_ps - IRQ_MARGIN_PS))
        fail("irq high with no pass finished since IRQ_STATUS was last cleared (made-up pass-done event)");
    end
  endtask

  // watchdog
  initial begin
    wait (started);
    forever begin
      #(1000000 * 1ps);
      if (core_cycle > 6000000)
        fail("watchdog: run longer than 6,000,000 core cycles");
    end
  end

  // core port drivers
  task automatic end_estimates();
    if (est_active) begin
      @(core_drive);
      dmd_est_valid <= 1'b0;
      est_active = 1'b0;
    end
  endtask

  task automatic drive_estimate(input bit kind, input logic [4:0] subch, input logic [95:0] i_value, input logic [95:0] q_value);
    @(core_drive);
    dmd_est_valid <= 1'b1;
    dmd_est_kind <= kind;
    dmd_est_subch <= subch;
    dmd_est_i <= i_value;
    dmd_est_q <= q_value;
    est_active = 1'b1;
  endtask

  task automatic drive_strobe(input logic [15:0] number);
    end_estimates();
    while (core_cycle < last_strobe_cycle + 64)
      @(core_drive);
    @(core_drive);
    dmd_slot_valid <= 1'b1;
    dmd_slot_num <= number;
    @(core_drive);
    dmd_slot_valid <= 1'b0;
    if (random_timing)
      dmd_slot_num <= 16'($urandom);
    last_strobe_cycle = core_cycle;
  endtask

  // returns 0 when withdrawn because of a core reset
  task automatic drive_record(input logic [63:0] record, input bit withdraw_on_reset, output bit accepted);
    int epoch;
    longint start;
    epoch = core_epoch;
    @(core_drive);
    dmd_ctrl_valid <= 1'b1;
    dmd_ctrl_data <= record;
    start = core_cycle;
    accepted = 1'b0;
    forever begin
      @(core_drive);
      if (sample_ctrl_ready === 1'b1) begin
        accepted = 1'b1;
        break;
      end
      if (withdraw_on_reset && core_epoch != epoch)
        break;
      if (core_cycle - start > 40000)
        fail("control record not accepted within 40,000 cycles");
    end
    dmd_ctrl_valid <= 1'b0;
    if (random_timing)
      dmd_ctrl_data <= {$urandom, $urandom};
    last_record_cycle = core_cycle;
  endtask

  task automatic present_request(input logic [15:0] start, input logic [8:0] length, input logic [4:0] subch,
                                 input logic [2:0] priority_value, input logic [9:0] period, input bit immediate,
                                 output longint accept_cycle);
    longint begin_cycle;
    @(core_drive);
    mac_req_valid <= 1'b1;
    mac_req_start <= start;
    mac_req_length <= length;
    mac_req_subch <= subch;
    mac_req_priority <= priority_value;
    mac_req_period <= period;
    begin_cycle = core_cycle;
    forever begin
      @(core_drive);
      if (sample_req_ready === 1'b1)
        break;
      if (immediate)
        fail("request not accepted in the first possible cycle");
      if (core_cycle - begin_cycle > 40000)
        fail("request not accepted within 40,000 cycles");
    end
    accept_cycle = core_cycle;
    mac_req_valid <= 1'b0;
    if (random_timing) begin
      mac_req_start <= 16'($urandom);
      mac_req_length <= 9'($urandom);
      mac_req_subch <= 5'($urandom);
      mac_req_priority <= 3'($urandom);
      mac_req_period <= 10'($urandom);
    end
  endtask

  // waits for the end of the pass; returns 0 when a core reset ended it
  task automatic wait_pass(input longint accept_cycle, output bit completed);
    int epoch;
    epoch = pass_epoch;
    completed = 1'b0;
    forever begin
      if (!pass_active || core_epoch != epoch)
        break;
      @(core_drive);
      if (core_cycle - accept_cycle > PASS_LIMIT)
        fail($sformatf("pass accepted in cycle %0d has not ended after %0d cycles", accept_cycle, PASS_LIMIT));
    end
    completed = core_epoch == epoch && !pass_active;
  endtask

  // fabric port driver
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit special,
                            output logic [31:0] rdata);
    int epoch;
    longint begin_cycle;
    logic [2:0] size;
    while (ahb_busy)
      @(fabric_drive);
    ahb_busy = 1'b1;
    if (!special) begin
      @(fabric_drive);
      while (rst_fabric_n !== 1'b1 || fabric_cycle < fabric_release_cycle + 4)
        @(fabric_drive);
    end
    epoch = fabric_epoch;
    size = 3'b010;
    if (random_timing && ($urandom % 4) == 0)
      size = 3'($urandom % 3);
    if (special) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = size;
    end else begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= address;
      ahb_hwrite <= write;
      ahb_hsize <= size;
    end
    begin_cycle = fabric_cycle;
    forever begin
      @(fabric_drive);
      if (sample_hreadyout === 1'b1)
        break;
      if (fabric_cycle - begin_cycle > AHB_HOLD_LIMIT)
        fail("AHB address phase not taken");
    end
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    if (random_timing) begin
      ahb_hsel <= 1'($urandom);
      ahb_haddr <= 12'($urandom);
      ahb_hwrite <= 1'($urandom);
    end else
      ahb_hsel <= 1'b0;
    begin_cycle = fabric_cycle;
    forever begin
      @(fabric_drive);
      if (sample_hreadyout === 1'b1)
        break;
      if (fabric_cycle - begin_cycle > AHB_HOLD_LIMIT)
        fail($sformatf("AHB %s of %h held in wait states for %0d fabric cycles", write ? "write" : "read ",
                       address, AHB_HOLD_LIMIT));
    end
    rdata = sample_hrdata;
    if (random_timing)
      ahb_hwdata <= $urandom;
    ahb_busy = 1'b0;
    if (write)
      note_write(address, wdata, epoch == fabric_epoch);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    ahb_access(1'b1, address, wdata, 1'b0, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    ahb_access(1'b0, address, 32'b0, 1'b0, rdata);
  endtask

  task automatic note_write(input logic [11:0] address, input logic [31:0] wdata, input bit took_effect);
    config_t updated;
    if (address == ADDR_IRQ_STATUS && wdata[0] && took_effect)
      irq_clear_ps = now_ps();
    if (address == ADDR_IRQ_ENABLE && took_effect) begin
      irq_enable_shadow = wdata[0];
      irq_enable_change_cycle = fabric_cycle;
    end
    if (address == ADDR_CONFIG || address[11:6] == 6'b000001) begin
      updated = fabric_config;
      if (address == ADDR_CONFIG) begin
        updated.top = wdata[4:0];
        updated.pool = wdata[12:8];
      end else
        updated.thr[address[5:2] * 32 +: 32] = wdata;
      if (took_effect) begin
        fabric_config = updated;
        copy_inflight = 1'b1;
      end
      add_candidate(updated);
    end
  endtask

  task automatic poll_status();
    logic [31:0] status;
    longint begin_cycle;
    begin_cycle = fabric_cycle;
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (!status[16] && status[24])
        break;
      if (fabric_cycle - begin_cycle > POLL_LIMIT)
        fail($sformatf("STATUS still %h after %0d fabric cycles of polling", status, POLL_LIMIT));
    end
  endtask

  task automatic burst_add(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    if (burst_count >= BURST_LIMIT)
      fail("too many pipelined transfers");
    burst_write[burst_count] = write;
    burst_address[burst_count] = address;
    burst_wdata[burst_count] = wdata;
    burst_rdata[burst_count] = 32'b0;
    burst_waits[burst_count] = 0;
    burst_count++;
  endtask

  // The transfers of burst_add run back to back, each address phase in the data phase of the one before. The
  // first address phase is driven at once, so it is sampled at the next fabric edge, and must be taken there.
  task automatic ahb_burst(input string label);
    int epoch;
    int address_index;
    int data_index;
    if (ahb_busy)
      fail({label, ": bus busy at the start of pipelined transfers"});
    if (burst_count == 0)
      return;
    ahb_busy = 1'b1;
    epoch = fabric_epoch;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = burst_address[0];
    ahb_hwrite = burst_write[0];
    ahb_hsize = 3'b010;
    address_index = 0;
    data_index = -1;
    forever begin
      @(fabric_drive);
      if (sample_hreadyout !== 1'b1) begin
        if (data_index < 0)
          fail($sformatf("%s: address phase of %h not taken at the first edge", label, burst_address[0]));
        burst_waits[data_index]++;
        if (burst_waits[data_index] > AHB_HOLD_LIMIT)
          fail($sformatf("%s: AHB %s of %h held in wait states for %0d fabric cycles", label,
                         burst_write[data_index] ? "write" : "read ", burst_address[data_index], AHB_HOLD_LIMIT));
        continue;
      end

      // the data phase ends and the next address phase is taken
      if (data_index >= 0) begin
        burst_rdata[data_index] = sample_hrdata;
        if (burst_write[data_index])
          note_write(burst_address[data_index], burst_wdata[data_index], epoch == fabric_epoch);
      end
      data_index = address_index < burst_count ? address_index : -1;
      address_index++;
      if (data_index < 0)
        break;
      if (burst_write[data_index])
        ahb_hwdata <= burst_wdata[data_index];
      else if (random_timing)
        ahb_hwdata <= $urandom;
      if (address_index < burst_count) begin
        ahb_haddr <= burst_address[address_index];
        ahb_hwrite <= burst_write[address_index];
      end else begin
        ahb_htrans <= 2'b00;
        ahb_hsel <= 1'b0;
      end
    end
    ahb_busy = 1'b0;
    burst_count = 0;
  endtask

  task automatic random_gap(input int chance);
    int cycles;
    if (!random_timing || ($urandom % 100) >= chance)
      return;
    end_estimates();
    cycles = ($urandom % 16 == 0) ? random_range(20, 120) : random_range(1, 6);
    repeat (cycles) @(core_drive);
  endtask

  // comparison of a result stream with expected blocks
  function automatic bit beat_matches(input expected_beat_t expected, input seen_beat_t seen);
    return expected.slot == seen.slot && expected.subch == seen.subch && expected.level == seen.level &&
           expected.mask[seen.priority_field] && expected.rssi == seen.rssi && expected.last == seen.last &&
           expected.empty == seen.empty && expected.threshold == seen.threshold &&
           expected.short_pass == seen.short_pass;
  endfunction

  function automatic string expected_text(input expected_beat_t beat);
    return $sformatf("slot %0d subch %0d level %0d priority mask %b rssi %0d last %0d empty %0d k %0d short %0d",
                     beat.slot, beat.subch, beat.level, beat.mask, beat.rssi, beat.last, beat.empty,
                     beat.threshold, beat.short_pass);
  endfunction

  function automatic string seen_text(input seen_beat_t beat);
    return $sformatf("slot %0d subch %0d level %0d priority %0d rssi %0d last %0d empty %0d k %0d short %0d",
                     beat.slot, beat.subch, beat.level, beat.priority_field, beat.rssi, beat.last, beat.empty,
                     beat.threshold, beat.short_pass);
  endfunction

  // returns the matching block, or -1 after printing the first mismatch; a prefix is enough when partial
  function automatic int match_blocks(input string label, input bit partial);
    int best_block;
    int best_prefix;
    int first;
    int size;
    int prefix;
    best_block = 0;
    best_prefix = -1;
    for (int block = 0; block < block_start_q.size(); block++) begin
      first = block_start_q[block];
      size = (block + 1 < block_start_q.size()) ? block_start_q[block + 1] - first : expected_q.size() - first;
      prefix = 0;
      while (prefix < size && prefix < seen_q.size() && beat_matches(expected_q[first + prefix], seen_q[prefix]))
        prefix++;
      if (prefix == seen_q.size() && (partial || prefix == size))
        return block;
      if (prefix > best_prefix) begin
        best_prefix = prefix;
        best_block = block;
      end
    end
    first = block_start_q[best_block];
    size = (best_block + 1 < block_start_q.size()) ? block_start_q[best_block + 1] - first : expected_q.size() - first;
    $display("%s: %0d expected block(s), %0d beats seen; closest block %0d has %0d beats and matches the first %0d",
             label, block_start_q.size(), seen_q.size(), best_block, size, best_prefix);
    if (best_prefix < size)
      $display("  beat %0d expected: %s", best_prefix, expected_text(expected_q[first + best_prefix]));
    else
      $display("  beat %0d expected: none", best_prefix);
    if (best_prefix < seen_q.size())
      $display("  beat %0d seen:     %s", best_prefix, seen_text(seen_q[best_prefix]));
    else
      $display("  beat %0d seen:     none", best_prefix);
    return -1;
  endfunction

  // case replay
  task automatic run_case();
    string file_name;
    int handle;
    int pc;
    bit finished;

    file_name = {"tests/cases/", test_name, ".hex"};
    handle = $fopen(file_name, "r");
    if (handle == 0)
      fail({"cannot open ", file_name});
    $fclose(handle);
    $readmemh(file_name, case_mem);

    pc = 0;
    finished = 1'b0;
    while (!finished)
      replay_event(pc, finished);
  endtask

  // replays the event at pc and moves pc past it
  task automatic replay_event(inout int pc, output bit finished);
    logic [63:0] word;
    logic [7:0] op;
    bit handled;

    finished = 1'b0;
    if (pc >= CASE_WORDS)
      fail("case ends without END");
    word = case_mem[pc];
    op = word[63:56];
    if ($isunknown(word))
      fail($sformatf("case word %0d is unknown (no END before it?)", pc));
    if (op != 8'h04)
      end_estimates();
    if (op != 8'hFF)
      random_gap(op == 8'h04 ? 6 : 30);
    case (op)
      8'h06: begin
        case_request(pc);
      end
      8'h0A: begin
        core_reset_pulse(int'(word[15:0]), 1'b1);
        pc++;
      end
      8'h0C: begin
        poll_status();
        pc++;
      end
      8'h0D: begin
        figure_armed = 1'b1;
        figure_id = int'(word[7:0]);
        pc++;
      end
      8'hFF: begin
        finished = 1'b1;
      end
      default: begin
        replay_simple_event(pc, handled);
        if (!handled)
          fail($sformatf("unknown opcode %h in case word %0d", op, pc));
      end
    endcase
  endtask

  // events that may also stand inside a midpass block; kept apart from
  // replay_event so that no task calls itself through case_request
  task automatic replay_simple_event(inout int pc, output bit handled);
    logic [63:0] word;
    logic [31:0] rdata;
    bit accepted;

    word = case_mem[pc];
    handled = 1'b1;
    case (word[63:56])
      8'h01: begin
        ahb_write(word[43:32], word[31:0]);
        pc++;
      end
      8'h02: begin
        ahb_read(word[43:32], rdata);
        if ((rdata & case_mem[pc + 1][31:0]) !== (word[31:0] & case_mem[pc + 1][31:0]))
          fail($sformatf("AHB read of %h (case word %0d): expected %h, seen %h, mask %h", word[43:32], pc,
                         word[31:0], rdata, case_mem[pc + 1][31:0]));
        pc += 2;
      end
      8'h03: begin
        drive_strobe(word[15:0]);
        pc++;
      end
      8'h04: begin
        drive_estimate(word[8], word[4:0], {case_mem[pc + 2][31:0], case_mem[pc + 1]},
                       {case_mem[pc + 3], case_mem[pc + 2][63:32]});
        pc += 4;
      end
      8'h05: begin
        drive_record(case_mem[pc + 1], 1'b0, accepted);
        pc += 2;
      end
      8'h09: begin
        repeat (word[31:0]) @(core_drive);
        pc++;
      end
      8'h0B: begin
        fabric_reset_pulse(int'(word[15:0]));
        pc++;
      end
      default: handled = 1'b0;
    endcase
  endtask

  task automatic case_request(inout int pc);
    logic [63:0] word;
    logic [63:0] next;
    bit abort;
    int abort_delay;
    longint accept_cycle;
    bit completed;
    int cycles;
    int request_pc;
    bit midpass;
    int midpass_delay;
    bit handled;

    word = case_mem[pc];
    request_pc = pc;
    abort = word[43];
    abort_delay = int'(word[55:44]);
    pc++;
    expected_q.delete();
    block_start_q.delete();
    block_start_q.push_back(0);
    forever begin
      next = case_mem[pc];
      if (next[63:56] == 8'h07) begin
        expected_q.push_back(expected_beat_t'({next[7:0], next[12:8], next[17:13], next[25:18], next[38:26],
                                               next[39], next[40], next[45:41], next[46]}));
        pc++;
      end else if (next[63:56] == 8'h08) begin
        block_start_q.push_back(expected_q.size());
        pc++;
      end else
        break;
    end
    if (!abort && expected_q.size() == 0)
      fail($sformatf("request at case word %0d has no expected beat", request_pc));
    midpass = case_mem[pc][63:56] == 8'h0E;
    if (midpass && abort)
      fail($sformatf("MIDPASS after an aborted request at case word %0d", request_pc));

    present_request(word[15:0], word[24:16], word[29:25], word[32:30], word[42:33], 1'b0, accept_cycle);

    if (abort) begin
      while (core_cycle < accept_cycle + abort_delay)
        @(core_drive);
      core_reset_pulse(8, 1'b0);
      if (seen_q.size() != 0)
        fail($sformatf("request at case word %0d: %0d result beats before the core reset that aborts it",
                       request_pc, seen_q.size()));
      figure_armed = 1'b0;
      return;
    end

    if (midpass) begin
      midpass_delay = int'(case_mem[pc][15:0]);
      pc++;
      // join_none and a count: the simulator's split code loses the sync of a plain join
      midpass_pc = pc;
      forks_left[0] = 2;
      fork
        begin
          wait_pass(accept_cycle, completed);
          forks_left[0]--;
        end
        begin
          while (core_cycle < accept_cycle + midpass_delay)
            @(core_drive);
          while (case_mem[midpass_pc][63:56] != 8'h0F) begin
            if (midpass_pc >= CASE_WORDS || $isunknown(case_mem[midpass_pc]))
              fail($sformatf("midpass block of the request at case word %0d has no end", request_pc));
            if (case_mem[midpass_pc][63:56] != 8'h04)
              end_estimates();
            replay_simple_event(midpass_pc, handled);
            if (!handled)
              fail($sformatf("opcode %h not allowed inside MIDPASS (case word %0d)", case_mem[midpass_pc][63:56], midpass_pc));
          end
          end_estimates();
          midpass_pc++;
          forks_left[0]--;
        end
      join_none
      wait (forks_left[0] == 0);
      pc = midpass_pc;
    end else
      wait_pass(accept_cycle, completed);
    if (!completed)
      fail($sformatf("request at case word %0d ended without its last beat", request_pc));
    if (match_blocks($sformatf("request at case word %0d (start %0d, length %0d, subchannels %0d, priority %0d, period %0d)",
                               request_pc, word[15:0], word[24:16], word[29:25], word[32:30], word[42:33]), 1'b0) < 0)
      fail($sformatf("result of the request at case word %0d differs from the expected block", request_pc));
    if (figure_armed) begin
      cycles = int'(last_pass_done_cycle - accept_cycle);
      if (figure_id == 1)
        $display("FIGURE selection_cycles_narrow %0d", cycles);
      else if (figure_id == 2)
        $display("contended selection %0d cycles", cycles);
      else
        $display("FIGURE selection_cycles %0d", cycles);
      if (cycles > FIGURE_LIMIT)
        fail($sformatf("selection took %0d cycles, more than %0d", cycles, FIGURE_LIMIT));
      figure_armed = 1'b0;
    end
  endtask

  // model of the resets run: configuration candidates, table and snapshot
  function automatic config_t default_config();
    config_t value;
    value.top = 5'd31;
    value.pool = 5'd27;
    value.thr = {64{8'h50}};
    return value;
  endfunction

  task automatic add_candidate(input config_t value);
    foreach (config_candidates[index])
      if (config_candidates[index] == value)
        return;
    config_candidates.push_back(value);
  endtask

  task automatic model_core_reset();
    config_candidates.delete();
    config_candidates.push_back(fabric_config);
    core_wants_copy = 1'b1;
    table_q.delete();
    records_since_reset = 0;
    slot_open_ok = 1'b0;
    rsrp_set_done = 1'b0;
    snapshot_ok = 1'b0;
  endtask

  task automatic model_fabric_reset();
    fabric_config = default_config();
    if (core_wants_copy || copy_inflight)
      add_candidate(fabric_config);
    summary_status = 32'b0;
    summary_counts = 32'b0;
  endtask

  task automatic model_checkpoint();
    config_candidates.delete();
    config_candidates.push_back(fabric_config);
    core_wants_copy = 1'b0;
    copy_inflight = 1'b0;
  endtask

  function automatic int rsrp_amplitude(input int subch);
    return 40 + 37 * subch;
  endfunction

  function automatic int record_rsrp(input int first, input int count);
    logic [31:0] sum;
    int used;
    int code;
    sum = 0;
    used = 0;
    if (!snapshot_ok)
      return 0;
    for (int subch = first; subch < first + count && subch < 32; subch++) begin
      sum = sum + 32'(8 * rsrp_amplitude(subch) * rsrp_amplitude(subch));
      used++;
    end
    if (used == 0)
      return 0;
    code = db_code(sum) - db_code(32'(used));
    return code < 0 ? 0 : code;
  endfunction

  // appends the expected block of one configuration
  task automatic build_expected(input config_t cfg, input logic [15:0] start, input int window, input int subch_count,
                                input int priority_value, input int records);
    int pool;
    int top;
    int candidates;
    int histogram [32];
    int cumulative;
    int threshold;
    bit short_pass;
    int survivors;
    int sent;
    int distance;
    int thr;
    int level;
    int offset;
    int rssi;
    int best;
    logic [7:0] best_mask;
    record_t record;
    expected_beat_t beat;

    pool = int'(cfg.pool);
    top = int'(cfg.top);
    for (int slot = 0; slot < 256; slot++)
      for (int subch = 0; subch < 32; subch++) begin
        map_level[slot][subch] = 5'd0;
        map_mask[slot][subch] = 8'd1;
      end

    // projection
    for (int index = 0; index < records; index++) begin
      record = table_q[index];
      if (record.count == 0 || record.period == 0)
        continue;
      distance = int'(16'(start - record.slot));
      if (distance < 1 || distance > 2047)
        continue;
      thr = int'(cfg.thr[(priority_value * 8 + int'(record.priority_field)) * 8 +: 8]);
      if (int'(record.rsrp) <= thr)
        continue;
      level = (int'(record.rsrp) - thr + 2) / 3;
      if (level > 31)
        level = 31;
      offset = (int'(record.period) - distance % int'(record.period)) % int'(record.period);
      for (int slot = offset; slot < window; slot += int'(record.period))
        for (int subch = int'(record.first); subch < int'(record.first) + int'(record.count); subch++) begin
          if (subch >= pool)
            continue;
          if (level > int'(map_level[slot][subch])) begin
            map_level[slot][subch] = 5'(level);
            map_mask[slot][subch] = 8'd1 << record.priority_field;
          end else if (level == int'(map_level[slot][subch]))
            map_mask[slot][subch] = map_mask[slot][subch] | (8'd1 << record.priority_field);
        end
    end

    // candidates and threshold
    candidates = (subch_count >= 1 && subch_count <= pool) ? window * (pool - subch_count + 1) : 0;
    for (int value = 0; value < 32; value++)
      histogram[value] = 0;
    if (candidates > 0)
      for (int slot = 0; slot < window; slot++)
        for (int first = 0; first + subch_count <= pool; first++) begin
          best = -1;
          best_mask = 8'd1;
          for (int subch = first; subch < first + subch_count; subch++)
            if (int'(map_level[slot][subch]) > best) begin
              best = int'(map_level[slot][subch]);
              best_mask = map_mask[slot][subch];
            end
          cand_level[slot][first] = 5'(best);
          cand_mask[slot][first] = best == 0 ? 8'd1 : best_mask;
          histogram[best]++;
        end
    threshold = 0;
    short_pass = 1'b0;
    cumulative = 0;
    if (candidates > 0) begin
      threshold = -1;
      for (int value = 0; value <= top; value++) begin
        cumulative += histogram[value];
        if (5 * cumulative >= candidates) begin
          threshold = value;
          break;
        end
      end
      if (threshold < 0) begin
        threshold = top;
        short_pass = 1'b1;
      end
    end
    survivors = 0;
    if (candidates > 0)
      for (int value = 0; value <= threshold; value++)
        survivors += histogram[value];

    // sorted result; every metric is 255 per subchannel because the request has no period
    rssi = 255 * subch_count;
    block_start_q.push_back(expected_q.size());
    block_threshold_q.push_back(threshold);
    block_short_q.push_back(int'(short_pass));
    block_candidates_q.push_back(candidates);
    block_survivors_q.push_back(survivors);
    sent = 0;
    if (survivors == 0) begin
      beat = '0;
      beat.mask = 8'd1;
      beat.last = 1'b1;
      beat.empty = 1'b1;
      beat.threshold = 5'(threshold);
      beat.short_pass = short_pass;
      expected_q.push_back(beat);
    end else begin
      for (int value = 0; value <= threshold && sent < 64; value++)
        for (int slot = 0; slot < window && sent < 64; slot++)
          for (int first = 0; first + subch_count <= pool && sent < 64; first++)
            if (int'(cand_level[slot][first]) == value) begin
              beat = '0;
              beat.slot = 8'(slot);
              beat.subch = 5'(first);
              beat.level = 5'(value);
              beat.mask = cand_mask[slot][first];
              beat.rssi = 13'(rssi);
              beat.threshold = 5'(threshold);
              beat.short_pass = short_pass;
              sent++;
              beat.last = sent == 64 || sent == survivors;
              expected_q.push_back(beat);
            end
    end
  endtask

  task automatic build_all_expected(input logic [15:0] start, input int window, input int subch_count,
                                    input int priority_value, input int records);
    expected_q.delete();
    block_start_q.delete();
    block_threshold_q.delete();
    block_short_q.delete();
    block_candidates_q.delete();
    block_survivors_q.delete();
    foreach (config_candidates[index])
      build_expected(config_candidates[index], start, window, subch_count, priority_value, records);
  endtask

  function automatic logic [31:0] block_status(input int block);
    return {23'b0, 1'(block_short_q[block]), 3'b0, 5'(block_threshold_q[block])};
  endfunction

  function automatic logic [31:0] block_counts(input int block);
    return {2'b0, 14'(block_survivors_q[block]), 2'b0, 14'(block_candidates_q[block])};
  endfunction

  // background traffic of the resets run
  task automatic bg_strobe();
    int epoch;
    logic [95:0] i_value;
    if ($urandom % 32 == 0)
      bg_slot_num = 16'($urandom);
    else
      bg_slot_num = bg_slot_num + 16'd1;
    epoch = core_epoch;
    drive_strobe(bg_slot_num);
    if (epoch != core_epoch || rst_core_n !== 1'b1)
      return;
    snapshot_ok = slot_open_ok && rsrp_set_done;
    slot_open_ok = 1'b1;
    rsrp_set_done = 1'b0;
    for (int subch = 0; subch < 32; subch++) begin
      i_value = {8{12'(rsrp_amplitude(subch))}};
      drive_estimate(1'b1, 5'(subch), i_value, 96'b0);
      if ($urandom % 4 == 0)
        drive_estimate(1'b0, 5'($urandom), {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
    end
    end_estimates();
    if (epoch == core_epoch && rst_core_n === 1'b1)
      rsrp_set_done = slot_open_ok;
  endtask

  // drives one record and enters it into the model
  task automatic model_record(input logic [15:0] slot, input int first, input int count, input int period,
                              input int priority_value, output bit accepted);
    logic [63:0] record;
    record_t entry;
    record = {$urandom, $urandom};
    record[15:0] = slot;
    record[20:16] = 5'(first);
    record[25:21] = 5'(count);
    record[35:26] = 10'(period);
    record[38:36] = 3'(priority_value);
    drive_record(record, period != 0, accepted);
    if (!accepted)
      return;
    records_since_reset++;
    if (count == 0)
      return;
    entry.slot = slot;
    entry.first = 5'(first);
    entry.count = 5'(count);
    entry.period = 10'(period);
    entry.priority_field = 3'(priority_value);
    entry.rsrp = 7'(period == 0 ? 0 : record_rsrp(first, count));
    table_q.push_back(entry);
  endtask

  task automatic bg_record();
    logic [15:0] slot;
    int first;
    int count;
    int period;
    int priority_value;
    bit accepted;

    case ($urandom % 8)
      0: slot = window_base;
      1: slot = window_base - 16'(random_range(2048, 60000));
      default: slot = window_base - 16'(random_range(1, 300));
    endcase
    first = random_range(0, 26);
    count = ($urandom % 16 == 0) ? 0 : random_range(1, 6);
    case ($urandom % 6)
      0: period = 0;
      1: period = random_range(1, 4);
      2: period = random_range(5, 20);
      3: period = 100;
      4: period = 1023;
      default: period = random_range(20, 60);
    endcase
    if (!snapshot_ok)
      period = 0;
    priority_value = random_range(0, 7);
    model_record(slot, first, count, period, priority_value, accepted);
  endtask

  task automatic bg_traffic();
    int choice;
    forever begin
      if (bg_stop) begin
        bg_idle = 1'b1;
        return;
      end
      if (bg_hold) begin
        bg_idle = 1'b1;
        @(core_drive);
        continue;
      end
      bg_idle = 1'b0;
      choice = int'($urandom % 100);
      if (choice < 35 && rst_core_n === 1'b1 && core_cycle >= core_release_cycle + RECOVERY_CYCLES &&
          core_cycle >= last_strobe_cycle + 64 && core_cycle >= last_record_cycle + 48)
        bg_strobe();
      else if (choice < 75 && core_cycle >= last_strobe_cycle + 16 && records_since_reset < 1500)
        bg_record();
      else if (choice < 85) begin
        repeat (random_range(1, 4))
          drive_estimate(1'b0, 5'($urandom), {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
        end_estimates();
      end else
        repeat (random_range(1, 20)) @(core_drive);
    end
  endtask

  task automatic bg_quiesce();
    bg_hold = 1'b1;
    @(core_drive);
    while (!bg_idle)
      @(core_drive);
    while (core_cycle < last_record_cycle + 48 || core_cycle < last_strobe_cycle + 120 ||
           core_cycle < core_release_cycle + RECOVERY_CYCLES || rst_core_n !== 1'b1)
      @(core_drive);
  endtask

  // the resets run
  task automatic random_request(output logic [15:0] start, output int window, output int subch_count,
                                output int priority_value);
    start = window_base + 16'(random_range(0, 40));
    window = random_range(1, 2);
    subch_count = ($urandom % 4 == 0) ? random_range(1, 4) : random_range(5, 31);
    priority_value = random_range(0, 7);
  endtask

  function automatic bit block_matches(input int block, input bit partial);
    int first;
    int size;
    first = block_start_q[block];
    size = (block + 1 < block_start_q.size()) ? block_start_q[block + 1] - first : expected_q.size() - first;
    if (seen_q.size() > size || (!partial && seen_q.size() != size))
      return 1'b0;
    for (int index = 0; index < seen_q.size(); index++)
      if (!beat_matches(expected_q[first + index], seen_q[index]))
        return 1'b0;
    return 1'b1;
  endfunction

  // several configurations can give the same beats with different summaries, so all of them are kept
  task automatic check_pass_result(input string label, input bit completed, output int block);
    block = match_blocks(label, !completed);
    if (block < 0)
      fail({label, ": result differs from every configuration the core may hold"});
    pass_summaries.delete();
    for (int index = 0; index < block_start_q.size(); index++)
      if (block_matches(index, !completed))
        pass_summaries.push_back({block_status(index), block_counts(index)});
  endtask

  function automatic bit summary_allowed(input logic [31:0] status, input logic [31:0] counts);
    foreach (last_summaries[index])
      if (status[8:0] === last_summaries[index][40:32] && counts === last_summaries[index][31:0])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string summary_text();
    string text;
    text = "";
    foreach (last_summaries[index])
      text = {text, $sformatf(" %h/%h", last_summaries[index][63:32], last_summaries[index][31:0])};
    return text;
  endfunction

  task automatic rt_clean_request(input string label);
    logic [15:0] start;
    int window;
    int subch_count;
    int priority_value;

    bg_quiesce();
    repeat (16) @(core_drive);
    random_request(start, window, subch_count, priority_value);
    model_request(label, start, window, subch_count, priority_value, 1'b1);
  endtask

  // one request checked against the model, with its summary and interrupt
  task automatic model_request(input string label, input logic [15:0] start, input int window, input int subch_count,
                               input int priority_value, input bit immediate);
    longint accept_cycle;
    bit completed;
    int block;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] counts;
    longint begin_cycle;

    present_request(start, 9'(window), 5'(subch_count), 3'(priority_value), 10'd0, immediate, accept_cycle);
    build_all_expected(start, window, subch_count, priority_value, table_q.size());
    bg_hold = 1'b0;
    wait_pass(accept_cycle, completed);
    if (!completed)
      fail({label, ": pass ended without its last beat"});
    check_pass_result(label, 1'b1, block);

    // the summary and the interrupt must follow
    begin_cycle = fabric_cycle;
    while (irq !== 1'b1) begin
      @(fabric_drive);
      if (fabric_cycle - begin_cycle > 40)
        fail({label, ": no pass-done interrupt within 40 fabric cycles of the last beat"});
    end
    last_summaries = pass_summaries;
    ahb_read(ADDR_STATUS, status);
    ahb_read(ADDR_COUNTS, counts);
    if (!summary_allowed(status, counts))
      fail($sformatf("%s: STATUS %h COUNTS %h, expected STATUS/COUNTS among%s", label, status, counts,
                     summary_text()));
    summary_status = status;
    summary_counts = counts;
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    ahb_read(ADDR_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS %h after its clear", label, value));
    repeat (2) @(fabric_drive);
    if (irq !== 1'b0)
      fail({label, ": irq still high after IRQ_STATUS was cleared"});
  endtask

  task automatic rt_checkpoint();
    logic [31:0] value;
    int word;
    value = CONFIG_RESET;
    if ($urandom % 2 == 0) begin
      value[12:8] = 5'(random_range(4, 27));
      value[4:0] = ($urandom % 2 == 0) ? 5'd31 : 5'(random_range(0, 30));
    end
    if (fabric_config.thr == {64{8'h50}} || $urandom % 4 == 0) begin
      word = random_range(0, 15);
      ahb_write(12'h040 + 12'(4 * word), {8'(random_range(0, 90)), 8'(random_range(0, 90)),
                                          8'(random_range(0, 90)), 8'(random_range(0, 90))});
    end
    ahb_write(ADDR_CONFIG, value);
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    poll_status();
    model_checkpoint();
  endtask

  task automatic rt_config_write();
    logic [31:0] value;
    int word;
    if ($urandom % 2 == 0) begin
      value = {19'b0, 5'(random_range(4, 27)), 3'b0, ($urandom % 2 == 0) ? 5'd31 : 5'(random_range(0, 30))};
      ahb_write(ADDR_CONFIG, value);
    end else begin
      word = random_range(0, 15);
      ahb_write(12'h040 + 12'(4 * word), {8'(random_range(0, 90)), 8'(random_range(0, 90)),
                                          8'(random_range(0, 90)), 8'(random_range(0, 90))});
    end
  endtask

  // A fabric reset of 8 cycles, released phase_ps after a fabric edge, with a write to a THR word at the first
  // edge after the release and a write to CONFIG or IRQ_ENABLE at the second. Both data phases may wait for the
  // register logic to leave its reset, and the CONFIG write also for the copy that the THR write starts.
  task automatic rt_release_transfers(input int phase_ps, input bit config_second);
    string label;
    string second_name;
    logic [11:0] thr_address;
    logic [31:0] thr_value;
    logic [11:0] second_address;
    logic [31:0] second_value;
    logic [31:0] value;
    real phase;

    thr_address = 12'h040 + 12'(4 * random_range(0, 15));
    thr_value = {8'(random_range(0, 90)), 8'(random_range(0, 90)), 8'(random_range(0, 90)), 8'(random_range(0, 90))};
    if (config_second) begin
      second_name = "CONFIG";
      second_address = ADDR_CONFIG;
      second_value = {19'b0, 5'(random_range(4, 27)), 3'b0, ($urandom % 2 == 0) ? 5'd31 : 5'(random_range(0, 30))};
    end else begin
      second_name = "IRQ_ENABLE";
      second_address = ADDR_IRQ_ENABLE;
      second_value = 32'h1;
    end

    // reset
    @(fabric_drive);
    safe_delay(real'(phase_ps) - DRIVE_PS);
    phase = now_ps() - (fabric_rise_ps - fabric_period_ps);
    assert_fabric_reset();
    settle_reset();
    while (fabric_cycle < fabric_assert_cycle + 8) begin
      @(fabric_drive);
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout low %0d fabric cycles into the fabric reset",
                       fabric_cycle - fabric_assert_cycle));
    end
    safe_delay(phase - DRIVE_PS);
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low at the end of the fabric reset");
    release_fabric_reset();
    label = $sformatf("fabric release %0.0f ps after an edge, writes to %h and %s",
                      now_ps() - (fabric_rise_ps - fabric_period_ps), thr_address, second_name);
    if (verbose)
      $display("sre_tb: %s", label);

    // writes at the first two edges, then read-back
    burst_add(1'b1, thr_address, thr_value);
    burst_add(1'b1, second_address, second_value);
    burst_add(1'b0, ADDR_STATUS, 32'b0);
    burst_add(1'b0, thr_address, 32'b0);
    burst_add(1'b0, second_address, 32'b0);
    burst_add(1'b0, ADDR_ID, 32'b0);
    ahb_burst(label);
    release_iterations++;
    release_waits += burst_waits[0] + burst_waits[1];
    if (verbose)
      $display("sre_tb: %s: wait states %0d and %0d", label, burst_waits[0], burst_waits[1]);
    if (burst_rdata[3] !== thr_value)
      fail($sformatf("%s: THR word %h reads %h, expected %h", label, thr_address, burst_rdata[3], thr_value));
    if (burst_rdata[4] !== second_value)
      fail($sformatf("%s: %s reads %h, expected %h", label, second_name, burst_rdata[4], second_value));
    if (burst_rdata[2][16] !== 1'b1)
      fail($sformatf("%s: STATUS %h, no configuration copy pending after the writes", label, burst_rdata[2]));
    if (burst_rdata[5] !== ID_VALUE)
      fail($sformatf("%s: ID reads %h", label, burst_rdata[5]));
    for (int index = 2; index < 6; index++)
      if (burst_waits[index] != 0)
        fail($sformatf("%s: read of %h held for %0d fabric cycles", label, burst_address[index], burst_waits[index]));

    // the copy of the new configuration, then a pass on it
    poll_status();
    model_checkpoint();
    ahb_read(ADDR_CONFIG, value);
    if (value !== {19'b0, fabric_config.pool, 3'b0, fabric_config.top})
      fail($sformatf("%s: CONFIG reads %h, expected %h", label, value, {19'b0, fabric_config.pool, 3'b0, fabric_config.top}));
    if (config_second)
      ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    rt_clean_request({label, ", request after it"});
  endtask

  // asserts the chosen resets in cycle at_cycle, for exactly the minimum length
  task automatic sweep_reset(input bit do_core, input bit do_fabric, input longint at_cycle);
    real offset;
    real core_phase;
    real fabric_phase;
    logic [31:0] value;
    while (core_cycle < at_cycle)
      @(core_drive);
    offset = real'(random_range(40, int'(core_period_ps) - 80));
    safe_delay(offset);
    core_phase = now_ps() - (core_rise_ps - core_period_ps);
    fabric_phase = now_ps() - (fabric_rise_ps - fabric_period_ps);
    if (do_fabric)
      assert_fabric_reset();
    if (do_core)
      assert_core_reset();
    settle_reset();
    // join_none and a count: the simulator's split code loses the sync of a plain join
    forks_left[1] = 3;
    fork
      begin
        if (do_core) begin
          repeat (8) @(core_drive);
          safe_delay(core_phase - DRIVE_PS);
          release_core_reset();
          if (early_armed) begin
            bg_hold = 1'b1;
            mac_req_valid = 1'b1;
            mac_req_start = early_start;
            mac_req_length = early_length;
            mac_req_subch = early_subch;
            mac_req_priority = early_priority;
            mac_req_period = 10'd0;
          end
        end
        forks_left[1]--;
      end
      begin
        if (do_fabric) begin
          // a write during the reset must be ignored
          @(fabric_drive);
          safe_delay(fabric_period_ps / 2.0);
          if (!ahb_busy)
            ahb_access(1'b1, ADDR_IRQ_ENABLE, 32'h1, 1'b1, value);
          while (fabric_cycle < fabric_assert_cycle + 8)
            @(fabric_drive);
          safe_delay(fabric_phase - DRIVE_PS);
          release_fabric_reset();
          // an access in the first cycle after the release
          if (!ahb_busy) begin
            ahb_access(1'b0, ADDR_ID, 32'b0, 1'b1, value);
            if (value !== ID_VALUE)
              fail($sformatf("ID read in the first cycle after the fabric reset gave %h", value));
          end
        end
        forks_left[1]--;
      end
      begin
        if (do_core && !do_fabric) begin
          // an access in the first fabric cycle after the core release
          wait (rst_core_n === 1'b1);
          if (ahb_busy) begin
            while (ahb_busy)
              @(fabric_drive);
            safe_delay(fabric_period_ps / 2.0);
          end
          ahb_access(1'b0, ADDR_ID, 32'b0, 1'b1, value);
          if (value !== ID_VALUE)
            fail($sformatf("ID read in the first fabric cycle after the core reset gave %h", value));
        end
        forks_left[1]--;
      end
    join_none
    wait (forks_left[1] == 0);
  endtask

  task automatic rt_iteration(input int kind, input bit status_mode, input int offset);
    bit do_core;
    bit do_fabric;
    string label;
    string reset_name;
    string handshake_name;
    longint reference;
    longint accept_cycle;
    longint early_accept;
    logic [15:0] start;
    int window;
    int subch_count;
    int priority_value;
    bit completed;
    int block;
    int passes_before;
    bit last_known;
    real last_end_ps;
    real resets_end_ps;
    logic [31:0] status;
    logic [31:0] counts;
    logic [31:0] irq_status;
    logic [31:0] value;
    int early_window;
    int early_count;
    int early_priority_value;

    do_core = kind != 1;
    do_fabric = kind != 0;
    if (kind == 0)
      reset_name = "core";
    else if (kind == 1)
      reset_name = "fabric";
    else
      reset_name = "core and fabric";
    handshake_name = status_mode ? "status return" : "configuration copy";
    label = $sformatf("%s reset, %s, offset %0d", reset_name, handshake_name, offset);
    if (verbose)
      $display("sre_tb: %s", label);
    passes_before = passes_done;
    last_known = 1'b0;
    last_end_ps = 0.0;

    early_armed = do_core;
    random_request(early_start, early_window, early_count, early_priority_value);
    early_length = 9'(early_window);
    early_subch = 5'(early_count);
    early_priority = 3'(early_priority_value);

    if (!status_mode) begin
      reference = core_cycle + 12;
      // join_none and a count: the simulator's split code loses the sync of a plain join
      forks_left[2] = 2;
      fork
        begin
          while (core_cycle < reference)
            @(core_drive);
          rt_config_write();
          forks_left[2]--;
        end
        begin
          sweep_reset(do_core, do_fabric, reference + offset);
          forks_left[2]--;
        end
      join_none
      wait (forks_left[2] == 0);
    end else begin
      bg_quiesce();
      random_request(start, window, subch_count, priority_value);
      present_request(start, 9'(window), 5'(subch_count), 3'(priority_value), 10'd0, 1'b0, accept_cycle);
      build_all_expected(start, window, subch_count, priority_value, table_q.size());
      bg_hold = 1'b0;
      result_mode = RES_HOLD_LAST;
      last_release = 1'b0;
      last_waiting = 1'b0;
      while (!last_waiting && pass_active) begin
        @(core_drive);
        if (core_cycle - accept_cycle > PASS_LIMIT)
          fail({label, ": pass did not offer its last beat"});
      end
      if (!last_waiting)
        fail({label, ": pass ended without offering a held last beat"});
      reference = core_cycle + 6;
      // join_none and a count: the simulator's split code loses the sync of a plain join
      forks_left[3] = 2;
      fork
        begin
          while (core_cycle < reference - 1)
            @(core_drive);
          last_release = 1'b1;
          forks_left[3]--;
        end
        begin
          sweep_reset(do_core, do_fabric, reference + offset);
          forks_left[3]--;
        end
      join_none
      wait (forks_left[3] == 0);
      @(core_drive);
      result_mode = RES_RANDOM;
      last_release = 1'b0;
      completed = passes_done != passes_before;
      if (pass_active && core_epoch == pass_epoch)
        fail({label, ": pass still active after its last beat was released"});
      check_pass_result({label, ", held pass"}, completed, block);
      if (completed)
        held_completed++;
      else
        held_aborted++;
      if (completed) begin
        last_known = 1'b1;
        last_summaries = pass_summaries;
        last_end_ps = last_pass_done_ps;
      end
    end

    // the early request presented at the core release
    iterations++;
    if (do_core) begin
      early_requests++;
      while (!(mac_req_valid === 1'b1 && pass_active && pass_epoch == core_epoch)) begin
        @(core_drive);
        if (core_cycle - core_release_cycle > 40000)
          fail({label, ": request presented at the release was never accepted"});
      end
      mac_req_valid <= 1'b0;
      early_accept = pass_accept_cycle;
      early_armed = 1'b0;
      build_all_expected(early_start, early_window, early_count, early_priority_value, table_q.size());
      bg_hold = 1'b0;
      wait_pass(early_accept, completed);
      if (!completed)
        fail({label, ": pass of the request presented at the release did not end"});
      check_pass_result({label, ", request presented at the release"}, 1'b1, block);
      last_known = 1'b1;
      last_summaries = pass_summaries;
      last_end_ps = last_pass_done_ps;
    end
    early_armed = 1'b0;

    // recovery
    while (rst_core_n !== 1'b1 || rst_fabric_n !== 1'b1 || core_cycle < core_release_cycle + RECOVERY_CYCLES)
      @(core_drive);
    resets_end_ps = do_core ? core_release_ps : 0.0;
    if (do_fabric && fabric_release_ps > resets_end_ps)
      resets_end_ps = fabric_release_ps;
    poll_status();
    repeat (12) @(fabric_drive);

    // the report of the last pass, and nothing made up
    ahb_read(ADDR_IRQ_STATUS, irq_status);
    ahb_read(ADDR_STATUS, status);
    ahb_read(ADDR_COUNTS, counts);
    if (!last_known) begin
      if (irq_status[0] !== 1'b0)
        fail({label, ": IRQ_STATUS set with no pass finished (made-up pass-done event)"});
      if (status[8:0] !== summary_status[8:0] || counts !== summary_counts)
        fail($sformatf("%s: STATUS %h COUNTS %h changed with no pass finished (expected %h %h)", label, status,
                       counts, summary_status, summary_counts));
    end else if (last_end_ps > resets_end_ps || (do_fabric && !do_core && last_end_ps > fabric_assert_ps)) begin
      if (irq_status[0] !== 1'b1 || !summary_allowed(status, counts))
        fail($sformatf("%s: pass report missing: IRQ_STATUS %h STATUS %h COUNTS %h, expected 1 and among%s", label,
                       irq_status, status, counts, summary_text()));
    end else if (irq_status[0] === 1'b1) begin
      if (!summary_allowed(status, counts))
        fail($sformatf("%s: IRQ_STATUS set but STATUS %h COUNTS %h, expected among%s", label, status, counts,
                       summary_text()));
    end else if (status[8:0] !== summary_status[8:0] || counts !== summary_counts)
      fail($sformatf("%s: IRQ_STATUS clear but STATUS %h COUNTS %h, expected %h %h", label, status, counts,
                     summary_status, summary_counts));
    if (do_fabric) begin
      ahb_read(ADDR_IRQ_ENABLE, value);
      if (value !== 32'h0)
        fail($sformatf("%s: IRQ_ENABLE %h after the fabric reset (a write during the reset took effect?)", label, value));
      if (irq !== 1'b0)
        fail({label, ": irq high after the fabric reset"});
    end
    ahb_read(ADDR_CONFIG, value);
    if (value !== {19'b0, fabric_config.pool, 3'b0, fabric_config.top})
      fail($sformatf("%s: CONFIG reads %h, expected %h", label, value, {19'b0, fabric_config.pool, 3'b0, fabric_config.top}));
    ahb_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("%s: ID reads %h", label, value));
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    summary_status = status;
    summary_counts = counts;

    rt_clean_request({label, ", request after recovery"});
    rt_checkpoint();
  endtask

  // offsets in core cycles from the crossing's reference, shared out between the runs
  task automatic add_offsets(input int low, input int high, input int step);
    for (int offset = low; offset <= high; offset += step) begin
      sweep_offsets.push_back(offset);
      sweep_in_every_run.push_back(1'b0);
    end
  endtask

  // an offset that stands for a whole stretch, taken by every run
  task automatic add_every_run(input int offset);
    sweep_offsets.push_back(offset);
    sweep_in_every_run.push_back(1'b1);
  endtask

  // The copy's request reaches the core in cycle 20 or 21 and its handshake is at rest after cycle 48. The status
  // return is at rest after cycle 34. tb/README.rst gives the reason for each list.
  task automatic plan_sweep(input int kind, input bit status_mode);
    sweep_offsets.delete();
    sweep_in_every_run.delete();
    if (!status_mode) begin
      case (kind)
        // core reset, configuration copy
        0: begin
          add_every_run(-8);
          add_offsets(-3, 17, 5);
          add_offsets(18, 28, 1);
          add_offsets(30, 48, 2);
          add_every_run(52);
        end

        // fabric reset, configuration copy
        1: begin
          add_every_run(-8);
          add_offsets(6, 11, 5);
          add_offsets(15, 27, 1);
          add_offsets(31, 46, 5);
          add_every_run(52);
        end

        // both resets, configuration copy
        default: begin
          add_every_run(-8);
          add_offsets(2, 42, 10);
          add_every_run(52);
        end
      endcase
    end else begin
      case (kind)
        // core reset, status return
        0: begin
          add_every_run(-3);
          add_offsets(-1, 4, 1);
          add_offsets(8, 36, 4);
          add_every_run(40);
        end

        // fabric reset, status return
        1: begin
          add_every_run(-3);
          add_offsets(0, 36, 3);
          add_every_run(40);
        end

        // both resets, status return
        default: begin
          add_every_run(-3);
          add_offsets(0, 0, 1);
          add_offsets(4, 31, 9);
          add_every_run(40);
        end
      endcase
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    longint begin_cycle;
    int share;
    result_mode = RES_RANDOM;
    window_base = 16'($urandom);
    bg_slot_num = 16'($urandom);
    fabric_config = default_config();
    model_checkpoint();
    core_wants_copy = 1'b1;

    // set-up: thresholds, pool, interrupt
    poll_status();
    ahb_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    ahb_read(ADDR_CONFIG, value);
    if (value !== CONFIG_RESET)
      fail($sformatf("CONFIG reads %h after reset", value));
    for (int word = 0; word < 16; word++)
      ahb_write(12'h040 + 12'(4 * word), {8'(random_range(0, 90)), 8'(random_range(0, 90)),
                                          8'(random_range(0, 90)), 8'(random_range(0, 90))});
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    poll_status();
    model_checkpoint();
    summary_status = 32'b0;
    summary_counts = 32'b0;

    // two slots give the first RSRP snapshot
    bg_strobe();
    bg_strobe();
    if (!snapshot_ok)
      fail("no RSRP snapshot after two slots");

    fork
      bg_traffic();
    join_none
    begin_cycle = core_cycle;
    while (!snapshot_ok || table_q.size() < 6) begin
      @(core_drive);
      if (core_cycle - begin_cycle > 20000)
        fail("background traffic did not start");
    end
    rt_clean_request("first request");
    rt_checkpoint();

    // transfers at the fabric release, at phases spread over the fabric cycle
    for (int index = 0; index < RELEASE_PHASES; index++)
      rt_release_transfers(100 + 550 * index + 275 * (sweep_first % 2), ((index + sweep_first) % 2) == 1);
    $display("sre_tb: %0d fabric releases with writes at the first two edges, %0d wait states in their data phases",
             release_iterations, release_waits);

    // of the shared offsets, the sweep_first-th of each list and every sweep_step-th after it
    for (int kind = 0; kind < 3; kind++)
      for (int status_mode = 0; status_mode < 2; status_mode++) begin
        plan_sweep(kind, 1'(status_mode));
        share = 0;
        foreach (sweep_offsets[index])
          if (sweep_in_every_run[index])
            rt_iteration(kind, 1'(status_mode), sweep_offsets[index]);
          else begin
            if (share % sweep_step == sweep_first % sweep_step)
              rt_iteration(kind, 1'(status_mode), sweep_offsets[index]);
            share++;
          end
      end
    bg_stop = 1'b1;
    while (!bg_idle)
      @(core_drive);
    $display("sre_tb: %0d reset iterations, %0d held passes completed and %0d aborted, %0d requests at a core release, %0d records",
             iterations, held_completed, held_aborted, early_requests, table_q.size());
  endtask

  // wide requests, whose last candidate groups of each slot leave lanes idle
  task automatic run_wide_requests();
    int subch_count [3] = '{20, 18, 23};
    int window [3] = '{3, 2, 2};
    int first [3] = '{20, 9, 22};
    int count [3] = '{7, 4, 5};
    int level [3] = '{6, 3, 11};
    logic [15:0] start;
    logic [7:0] thr [3];
    logic [31:0] word;
    bit accepted;

    // a core reset empties the table, so that the model knows all of it
    end_estimates();
    core_reset_pulse(8, 1'b1);
    while (core_cycle < core_release_cycle + RECOVERY_CYCLES)
      @(core_drive);
    bg_strobe();
    bg_strobe();
    if (!snapshot_ok)
      fail("wide requests: no RSRP snapshot after two slots");

    // one reservation in every slot of the window for each request
    start = 16'($urandom);
    for (int index = 0; index < 3; index++) begin
      model_record(start - 16'd1, first[index], count[index], 1, index + 1, accepted);
      if (!accepted)
        fail("wide requests: record not accepted");
      if (int'(table_q[index].rsrp) < 3 * level[index] - 1)
        fail($sformatf("wide requests: RSRP %0d too low for level %0d", table_q[index].rsrp, level[index]));
      thr[index] = 8'(int'(table_q[index].rsrp) - 3 * level[index] + 1);
    end

    // request priority n gives reservation n + 1 its level and the others none
    for (int row = 0; row < 3; row++)
      for (int half = 0; half < 2; half++) begin
        for (int column = 0; column < 4; column++)
          word[8 * column +: 8] = (4 * half + column == row + 1) ? thr[row] : 8'hFF;
        ahb_write(12'h040 + 12'(8 * row + 4 * half), word);
      end
    ahb_write(ADDR_CONFIG, CONFIG_RESET);
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    poll_status();
    model_checkpoint();

    for (int index = 0; index < 3; index++) begin
      repeat (16) @(core_drive);
      model_request($sformatf("wide request %0d (subchannels %0d, level %0d)", index, subch_count[index], level[index]),
                    start, window[index], subch_count[index], index, 1'b0);
    end
  endtask

  // main
  task automatic initial_reset();
    core_assert_cycle = 0;
    fabric_assert_cycle = 0;
    // join_none and a count: the simulator's split code loses the sync of a plain join
    forks_left[4] = 2;
    fork
      begin
        repeat (random_timing ? random_range(10, 24) : 12) @(core_drive);
        safe_delay(real'(random_range(40, int'(core_period_ps) - 80)));
        release_core_reset();
        forks_left[4]--;
      end
      begin
        repeat (random_timing ? random_range(9, 14) : 10) @(fabric_drive);
        safe_delay(real'(random_range(40, 3900)));
        release_fabric_reset();
        forks_left[4]--;
      end
    join_none
    wait (forks_left[4] == 0);
  endtask

  initial begin
    // inputs at rest
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    dmd_ctrl_valid = 1'b0;
    dmd_ctrl_data = 64'b0;
    dmd_est_valid = 1'b0;
    dmd_est_kind = 1'b0;
    dmd_est_subch = 5'b0;
    dmd_est_i = 96'b0;
    dmd_est_q = 96'b0;
    dmd_slot_valid = 1'b0;
    dmd_slot_num = 16'b0;
    mac_req_valid = 1'b0;
    mac_req_start = 16'b0;
    mac_req_length = 9'b0;
    mac_req_subch = 5'b0;
    mac_req_priority = 3'b0;
    mac_req_period = 10'b0;
    mac_res_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'b0;

    // bench state
    core_cycle = 0;
    fabric_cycle = 0;
    core_rise_ps = 0.0;
    fabric_rise_ps = 0.0;
    core_epoch = 0;
    fabric_epoch = 0;
    core_assert_cycle = 0;
    fabric_assert_cycle = 0;
    core_release_cycle = 1000000000;
    fabric_release_cycle = 1000000000;
    core_grace_cycle = 3;
    fabric_grace_cycle = 3;
    core_armed = 1'b0;
    fabric_armed = 1'b0;
    core_release_ps = 0.0;
    fabric_assert_ps = 0.0;
    fabric_release_ps = 0.0;
    sample_ctrl_ready = 1'b0;
    sample_req_ready = 1'b0;
    sample_hreadyout = 1'b0;
    sample_hrdata = 32'b0;
    result_mode = RES_ALWAYS;
    backpressure_percent = 100;
    last_release = 1'b0;
    last_waiting = 1'b0;
    pass_active = 1'b0;
    pass_epoch = 0;
    pass_accept_cycle = 0;
    last_pass_done_cycle = 0;
    last_pass_done_ps = -1.0e15;
    passes_done = 0;
    hold_pending = 1'b0;
    hold_epoch = 0;
    hold_fields = '0;
    irq_enable_shadow = 1'b0;
    irq_enable_change_cycle = 0;
    irq_clear_ps = 0.0;
    ahb_busy = 1'b0;
    est_active = 1'b0;
    last_strobe_cycle = -1000;
    figure_armed = 1'b0;
    figure_id = 0;
    core_wants_copy = 1'b1;
    copy_inflight = 1'b0;
    records_since_reset = 0;
    slot_open_ok = 1'b0;
    rsrp_set_done = 1'b0;
    snapshot_ok = 1'b0;
    bg_slot_num = 16'b0;
    window_base = 16'b0;
    bg_hold = 1'b0;
    bg_idle = 1'b1;
    bg_stop = 1'b0;
    last_record_cycle = -1000;
    summary_status = 32'b0;
    summary_counts = 32'b0;
    iterations = 0;
    held_completed = 0;
    held_aborted = 0;
    early_requests = 0;
    early_armed = 1'b0;
    early_start = 16'b0;
    early_length = 9'b0;
    early_subch = 5'b0;
    early_priority = 3'b0;
    fabric_config = default_config();
    burst_count = 0;
    release_iterations = 0;
    release_waits = 0;

    // plusargs
    test_name = "";
    seed = 1;
    period_ns = 0.8138;
    fabric_phase_ps = 0;
    sweep_step = 2;
    sweep_first = 0;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fabric_phase_ps=%d", fabric_phase_ps));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("sweep_first=%d", sweep_first));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    random_timing = test_name != "workload" && test_name != "narrow";
    core_period_ps = period_ns * 1000.0;
    fabric_period_ps = 4000.0;
    if (fabric_phase_ps < 0)
      fabric_phase_ps = -fabric_phase_ps;
    if (sweep_step < 1)
      sweep_step = 1;
    if (sweep_first < 0)
      sweep_first = 0;
    $display("sre_tb: test %s, seed %0d, core period %0.4f ns, fabric phase %0d ps", test_name, seed, period_ns,
             fabric_phase_ps);
    started = 1'b1;

    // reset both domains, longer than the minimum and released at unrelated times
    initial_reset();
    core_grace_cycle = 0;
    fabric_grace_cycle = 0;
    result_mode = random_timing ? RES_RANDOM : RES_ALWAYS;

    if (test_name == "resets")
      run_resets();
    else
      run_case();
    if (test_name == "empty")
      run_wide_requests();

    // settle and look for stray beats
    repeat (64) @(core_drive);
    if (pass_active)
      fail("a pass is still active at the end of the run");
    $display("sre_tb: %0d passes, %0d core cycles", passes_done, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
