module sre_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [11:2]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  output logic         cfg_req,
  output logic [511:0] cfg_thr,
  output logic [4:0]   cfg_top,
  output logic [4:0]   cfg_pool,
  input  logic         cfg_ack,
  input  logic         core_need,
  input  logic         core_cfg_valid,

  input  logic         stat_done,
  input  logic [4:0]   stat_k,
  input  logic         stat_short,
  input  logic [13:0]  stat_cand,
  input  logic [13:0]  stat_surv,
  output logic         stat_ack
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_COUNTS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [5:0] ADDR_THR_ROW = 6'h01;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h5352_4501;
  localparam logic [31:0] THR_RESET = 32'h5050_5050;

  logic        dp_valid;
  logic        dp_write;
  logic [9:0]  dp_addr;
  logic        dp_copy_target;
  logic        write_wait;
  logic        write_done;
  logic        pending;

  logic        copy_start;
  logic        dirty;

  logic        ack_sync;
  logic        need_sync;
  logic        valid_sync;
  logic        done_sync;
  logic        done_seen;
  logic        capture;
  logic        status_gclk;

  logic [4:0]  last_k;
  logic        last_short;
  logic [13:0] last_cand;
  logic [13:0] last_surv;
  logic        irq_status;
  logic        irq_enable;

  logic [31:0] thr_word [16];

  // crossing inputs, each bit on its own
  sre_sync #(
    .WIDTH (4)
  ) u_core_sync (
    .clk (clk),
    .d   ({cfg_ack, core_need, core_cfg_valid, stat_done}),
    .q   ({ack_sync, need_sync, valid_sync, done_sync})
  );

  // address phase
  // No reset here: a transfer sampled in the two cycles after the release,
  // while the logic is still in reset, must be kept.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      dp_valid <= ahb_hsel && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
      dp_write <= ahb_hwrite;
      dp_addr <= ahb_haddr;
    end
  end

  // data phase; a write to the copied registers waits while a copy is pending
  assign pending = dirty || cfg_req;
  assign dp_copy_target = (dp_addr == ADDR_CONFIG) || (dp_addr[9:4] == ADDR_THR_ROW);
  assign write_wait = dp_valid && dp_write && dp_copy_target && pending;
  assign write_done = dp_valid && dp_write && !write_wait;

  // A data phase that starts in the two cycles after the release waits until
  // the logic is out of reset. Both resets are low at once when the pin falls,
  // so the slave is ready throughout the reset itself.
  assign ahb_hreadyout = !(dp_valid && (rst_n ? write_wait : rst_early_n));
  assign ahb_hresp = 1'b0;

  always_comb begin
    ahb_hrdata = '0;
    if (dp_valid && !dp_write) begin
      case (dp_addr)
        ADDR_ID:         ahb_hrdata = ID_VALUE;
        ADDR_CONFIG:     ahb_hrdata = {19'd0, cfg_pool, 3'd0, cfg_top};
        ADDR_STATUS:     ahb_hrdata = {7'd0, valid_sync, 7'd0, pending, 7'd0, last_short, 3'd0, last_k};
        ADDR_COUNTS:     ahb_hrdata = {2'd0, last_surv, 2'd0, last_cand};
        ADDR_IRQ_STATUS: ahb_hrdata = {31'd0, irq_status};
        ADDR_IRQ_ENABLE: ahb_hrdata = {31'd0, irq_enable};
        default: begin
          if (dp_addr[9:4] == ADDR_THR_ROW) begin
            ahb_hrdata = thr_word[dp_addr[3:0]];
          end
        end
      endcase
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_top <= 5'd31;
      cfg_pool <= 5'd27;
    end else if (write_done && dp_addr == ADDR_CONFIG) begin
      cfg_top <= ahb_hwdata[4:0];
      cfg_pool <= ahb_hwdata[12:8];
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_thr
    logic        gclk;
    logic        load;
    logic [31:0] word;

    assign load = write_done && (dp_addr == {ADDR_THR_ROW, 4'(w)});

    sre_clock_gate u_gate (
      .clk     (clk),
      .en      (load || !rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= rst_n ? ahb_hwdata : THR_RESET;
    end

    assign thr_word[w] = word;
    assign cfg_thr[32*w +: 32] = word;
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
    end else begin
      if (capture) begin
        irq_status <= 1'b1;
      end else if (write_done && dp_addr == ADDR_IRQ_STATUS && ahb_hwdata[0]) begin
        irq_status <= 1'b0;
      end
      if (write_done && dp_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[0];
      end
    end
  end

  assign irq = rst_n && irq_status && irq_enable;

  // configuration copy, four-phase: the request rises only once the last
  // acknowledge has fallen, and while it is high the copied registers hold,
  // since writes to them wait; the core samples them after seeing the
  // request through its synchronizer, so they have been stable for two
  // core cycles at least. A fabric reset can still change them, which the
  // core detects during its guard cycles.
  assign copy_start = !cfg_req && !ack_sync && (dirty || need_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      dirty <= 1'b0;
    end else begin
      if (copy_start) begin
        cfg_req <= 1'b1;
      end else if (ack_sync) begin
        cfg_req <= 1'b0;
      end
      if (write_done && dp_copy_target) begin
        dirty <= 1'b1;
      end else if (copy_start) begin
        dirty <= 1'b0;
      end
    end
  end

  // status return, four-phase: the core holds done and the summary until
  // it sees the acknowledge, which rises in the cycle after the capture
  assign capture = done_sync && !done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_sync;
    end
  end

  assign stat_ack = done_seen;

  sre_clock_gate u_status_gate (
    .clk     (clk),
    .en      (capture || !rst_n),
    .test_en (scan_en),
    .gclk    (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    if (!rst_n) begin
      last_k <= '0;
      last_short <= 1'b0;
      last_cand <= '0;
      last_surv <= '0;
    end else begin
      last_k <= stat_k;
      last_short <= stat_short;
      last_cand <= stat_cand;
      last_surv <= stat_surv;
    end
  end

endmodule
