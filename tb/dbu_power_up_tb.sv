// ============================================================================
// dbu_power_up_tb.sv : power-ups checked for a false double-error interrupt
// ============================================================================

module dbu_power_up_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 0.8888;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real AHB_DRIVE_NS   = 0.4;
  localparam real EDGE_MARGIN_NS = 0.05;
  localparam int  CLK_START_GAP  = 4;
  localparam int  READY_POLLS    = 300;
  localparam int  BUSY_POLLS     = 40;
  localparam int  IRQ_WAIT       = 4;
  localparam real WATCHDOG_NS    = 4000.0;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_SNAPSHOT   = 12'h014;
  localparam logic [11:0] REG_ECC_RECORD = 12'h018;
  localparam logic [11:0] REG_COUNT7     = 12'h03C;
  localparam logic [31:0] ID_VALUE       = 32'h4442_5502;

  string trial       = "a";
  int    reset_edges = 2;
  int    seed        = 1;
  int    failures    = 0;

  // drawn per run
  real   clk_phase_ns;
  real   hclk_phase_ns;
  real   rst_rise_ns;
  real   hresetn_rise_ns;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b0;
  bit   clk_on  = 1'b0;
  bit   hclk_on = 1'b0;
  int   clk_edges  = 0;
  int   hclk_edges = 0;

  logic        ahb_sel   = 1'b0;
  logic [11:0] ahb_addr  = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size  = 3'd2;
  logic [31:0] ahb_wdata = '0;
  wire         ahb_ready;
  wire         ahb_readyout;
  wire  [31:0] ahb_rdata;
  wire         ahb_resp;
  wire         ahb_irq;

  wire  [4:0]  obs_ready;
  wire         arm_ready;
  wire         arm_rsp_valid;
  wire  [7:0]  arm_rsp_ctx;
  wire  [2:0]  arm_rsp_status;
  wire         wake_valid;
  wire  [7:0]  wake_ctx;
  wire  [20:0] scan_out;

  // the unit is the only slave on the bus
  assign ahb_ready = ahb_readyout;

  dbu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .snp_valid      (1'b0),
    .snp_ready      (obs_ready[0]),
    .snp_op         (2'b00),
    .snp_addr       (46'd0),
    .dw0_valid      (1'b0),
    .dw0_ready      (obs_ready[1]),
    .dw0_addr       (46'd0),
    .dw1_valid      (1'b0),
    .dw1_ready      (obs_ready[2]),
    .dw1_addr       (46'd0),
    .dw2_valid      (1'b0),
    .dw2_ready      (obs_ready[3]),
    .dw2_addr       (46'd0),
    .dw3_valid      (1'b0),
    .dw3_ready      (obs_ready[4]),
    .dw3_addr       (46'd0),
    .arm_valid      (1'b0),
    .arm_ready      (arm_ready),
    .arm_op         (1'b0),
    .arm_addr       (46'd0),
    .arm_ctx        (8'd0),
    .arm_kind       (2'b00),
    .arm_rsp_valid  (arm_rsp_valid),
    .arm_rsp_ctx    (arm_rsp_ctx),
    .arm_rsp_status (arm_rsp_status),
    .wake_valid     (wake_valid),
    .wake_ready     (1'b1),
    .wake_ctx       (wake_ctx),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp),
    .ahb_irq        (ahb_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  initial begin : core_clock
    wait (clk_on);
    #(clk_phase_ns);
    forever begin
      clk = 1'b1;
      clk_edges++;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  initial begin : fabric_clock
    wait (hclk_on);
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      hclk_edges++;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void fail(string what);
    failures++;
    $display("POWER UP ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void finish_run();
    string name;
    name = $sformatf("trial %s%0d seed %0d (clk %0.3f ns, hclk %0.3f ns, rst_n %0.3f ns, hresetn %0.3f ns)",
                     trial, reset_edges, seed, clk_phase_ns, hclk_phase_ns, rst_rise_ns, hresetn_rise_ns);
    if (failures == 0) begin
      $display("POWER UP TRIAL PASS %s", name);
    end else begin
      $error("POWER UP TRIAL FAIL %s, %0d errors", name, failures);
    end
    $finish;
  endfunction

  // From the first hclk edge on, ahb_irq must be 0 for the whole run, and
  // the idle slave ready with OKAY until the first transfer.
  bit irq_seen  = 1'b0;
  bit idle_seen = 1'b0;
  bit bus_used  = 1'b0;

  always @(negedge hclk) begin
    if (hclk_edges > 0 && ahb_irq !== 1'b0 && !irq_seen) begin
      irq_seen = 1'b1;
      fail($sformatf("ahb_irq is %b after hclk edge %0d", ahb_irq, hclk_edges));
    end
    if (hclk_edges > 0 && !bus_used && {ahb_readyout, ahb_resp} !== 2'b10 && !idle_seen) begin
      idle_seen = 1'b1;
      fail($sformatf("idle slave drives HREADYOUT %b, HRESP %b after hclk edge %0d", ahb_readyout, ahb_resp, hclk_edges));
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Called a little after an hclk edge, and returns the same way.
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bus_used  = 1'b1;
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr  = addr;
    ahb_size  = 3'd2;
    do begin
      @(posedge hclk);
    end while (ahb_ready !== 1'b1);
    #(AHB_DRIVE_NS);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = wdata;
    do begin
      @(posedge hclk);
    end while (ahb_ready !== 1'b1);
    rdata = ahb_rdata;
    if (ahb_resp !== 1'b0) begin
      fail($sformatf("%s of register %h ended with HRESP %b", write ? "write" : "read", addr, ahb_resp));
    end
    #(AHB_DRIVE_NS);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(1'b1, addr, data, ignored);
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // Every flip-flop of the double-error request and acknowledge starts at
  // 1, over the drawn state of the rest of the unit. A force released at
  // once leaves the value to the flip-flop's own next edge.
  initial begin : pending_state
    force dut.u_counters.ecc_pending_q         = 1'b1;
    force dut.u_counters.ecc_seen_q            = 1'b1;
    force dut.u_counters.u_irq_ack_sync.meta_q = 1'b1;
    force dut.u_counters.u_irq_ack_sync.sync_q = 1'b1;
    force dut.u_ahb_regs.u_pending_sync.meta_q = 1'b1;
    force dut.u_ahb_regs.u_pending_sync.sync_q = 1'b1;
    force dut.u_ahb_regs.irq_ack_q             = 1'b1;
    force dut.u_ahb_regs.ecc_double_q          = 1'b1;
    force dut.u_ahb_regs.irq_q                 = 1'b1;

    release dut.u_counters.ecc_pending_q;
    release dut.u_counters.ecc_seen_q;
    release dut.u_counters.u_irq_ack_sync.meta_q;
    release dut.u_counters.u_irq_ack_sync.sync_q;
    release dut.u_ahb_regs.u_pending_sync.meta_q;
    release dut.u_ahb_regs.u_pending_sync.sync_q;
    release dut.u_ahb_regs.irq_ack_q;
    release dut.u_ahb_regs.ecc_double_q;
    release dut.u_ahb_regs.irq_q;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n steps from 1 to 0 at time 0 so that the asynchronous clears act
  // from power-up, as they do in silicon. The unit in two states would
  // otherwise see no edge and keep its drawn values until a clock edge.
  task automatic power_up_core_reset();
    #0;
    rst_n = 1'b0;
    #(EDGE_MARGIN_NS / 10.0);
    if ({dut.u_core_reset_sync.meta_q, dut.u_core_reset_sync.sync_q,
         dut.u_ahb_regs.u_core_alive.meta_q, dut.u_ahb_regs.u_core_alive.sync_q} !== 4'b0000) begin
      fail("the step of rst_n at time 0 left a reset synchronizer set");
    end
  endtask

  // rst_n rises between the last low clk edge and the next, clear of both.
  // The design's assertions come on here, once the reset has reached the
  // banks, because the banks start from drawn values.
  task automatic release_core(int low_edges);
    wait (clk_edges == low_edges);
    #(rst_rise_ns);
    rst_n = 1'b1;
    $asserton;
  endtask

  task automatic release_fabric(int low_edges);
    wait (hclk_edges == low_edges);
    #(hresetn_rise_ns);
    hresetn = 1'b1;
  endtask

  // (a) both clocks from power-up, hresetn low at the first hclk edge
  task automatic power_up_both();
    clk_on  = 1'b1;
    hclk_on = 1'b1;
    fork
      release_core(reset_edges);
      release_fabric(1);
    join
  endtask

  // (b) hclk first, clk four hclk cycles behind the release of hresetn
  task automatic power_up_fabric_first();
    hclk_on = 1'b1;
    release_fabric(reset_edges);
    #(real'(CLK_START_GAP) * HCLK_PERIOD_NS - hresetn_rise_ns);
    clk_on = 1'b1;
    release_core(2);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic check_unit();
    logic [31:0] data;
    int polls;

    @(posedge hclk iff hresetn === 1'b1);
    #(AHB_DRIVE_NS);
    expect_read(REG_ID, '1, ID_VALUE, "ID after the fabric reset");

    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < READY_POLLS);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h after %0d reads, CORE_READY never set", data, polls));
      return;
    end
    if (obs_ready !== '1 || arm_ready !== 1'b1) begin
      fail($sformatf("CORE_READY reads 1 with the ready outputs at %b/%b", obs_ready, arm_ready));
    end

    reg_write(REG_CTRL, 32'h3);
    expect_read(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS once the core is ready");
    repeat (IRQ_WAIT) @(posedge hclk);
    #(AHB_DRIVE_NS);
    if (ahb_irq !== 1'b0) begin
      fail($sformatf("ahb_irq is %b with IRQ_EN set", ahb_irq));
    end

    reg_write(REG_SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
    end while (data[1] !== 1'b0 && polls < BUSY_POLLS);
    if (data[1] !== 1'b0) begin
      fail($sformatf("SNAP_BUSY still set after %0d reads", polls));
      return;
    end
    expect_read(REG_COUNT7, '1, 32'h0, "COUNT7 of the snapshot");
    expect_read(REG_ECC_RECORD, 32'h8000_0000, 32'h0, "ECC_RECORD.VALID of the snapshot");
  endtask

  initial begin : run
    void'($value$plusargs("trial=%s", trial));
    void'($value$plusargs("edges=%d", reset_edges));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $assertoff;

    clk_phase_ns    = EDGE_MARGIN_NS + (CLK_PERIOD_NS - 2.0 * EDGE_MARGIN_NS) * real'($urandom_range(1000)) / 1000.0;
    hclk_phase_ns   = EDGE_MARGIN_NS + (HCLK_PERIOD_NS - 2.0 * EDGE_MARGIN_NS) * real'($urandom_range(1000)) / 1000.0;
    rst_rise_ns     = EDGE_MARGIN_NS + (CLK_PERIOD_NS - 2.0 * EDGE_MARGIN_NS) * real'($urandom_range(1000)) / 1000.0;
    hresetn_rise_ns = EDGE_MARGIN_NS + (HCLK_PERIOD_NS - 2.0 * EDGE_MARGIN_NS) * real'($urandom_range(1000)) / 1000.0;

    power_up_core_reset();
    if (trial == "a") begin
      fork
        power_up_both();
        check_unit();
      join
    end else if (trial == "b") begin
      fork
        power_up_fabric_first();
        check_unit();
      join
    end else begin
      fail($sformatf("unknown trial %s", trial));
    end
    finish_run();
  end

endmodule
