// ============================================================================
// dbu_xcheck_tb.sv : control outputs known after reset, netlist
// ============================================================================

`timescale 1ns/1ps

module dbu_xcheck_tb;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #0.4444 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // inputs at rest
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        snp_valid = 1'b0;
  logic [1:0]  snp_op = '0;
  logic [45:0] snp_addr = '0;
  logic        arm_valid = 1'b0;
  logic        arm_op = 1'b0;
  logic [45:0] arm_addr = '0;
  logic [7:0]  arm_ctx = '0;
  logic [1:0]  arm_kind = '0;
  logic        wake_ready = 1'b1;
  logic [3:0]  dw_valid = '0;
  logic [45:0] dw_addr [4];
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;

  // outputs
  wire         snp_ready;
  wire         arm_ready;
  wire         arm_rsp_valid;
  wire [7:0]   arm_rsp_ctx;
  wire [2:0]   arm_rsp_status;
  wire         wake_valid;
  wire [7:0]   wake_ctx;
  wire [3:0]   dw_ready;
  wire         ahb_readyout;
  wire [31:0]  ahb_rdata;
  wire         ahb_resp;
  wire         ahb_irq;
  wire [20:0]  scan_out;

  initial begin
    for (int port = 0; port < 4; port++) begin
      dw_addr[port] = '0;
    end
  end

  dbu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_op         (snp_op),
    .snp_addr       (snp_addr),
    .arm_valid      (arm_valid),
    .arm_ready      (arm_ready),
    .arm_op         (arm_op),
    .arm_addr       (arm_addr),
    .arm_ctx        (arm_ctx),
    .arm_kind       (arm_kind),
    .arm_rsp_valid  (arm_rsp_valid),
    .arm_rsp_ctx    (arm_rsp_ctx),
    .arm_rsp_status (arm_rsp_status),
    .wake_valid     (wake_valid),
    .wake_ready     (wake_ready),
    .wake_ctx       (wake_ctx),
    .dw0_valid      (dw_valid[0]),
    .dw0_ready      (dw_ready[0]),
    .dw0_addr       (dw_addr[0]),
    .dw1_valid      (dw_valid[1]),
    .dw1_ready      (dw_ready[1]),
    .dw1_addr       (dw_addr[1]),
    .dw2_valid      (dw_valid[2]),
    .dw2_ready      (dw_ready[2]),
    .dw2_addr       (dw_addr[2]),
    .dw3_valid      (dw_valid[3]),
    .dw3_ready      (dw_ready[3]),
    .dw3_addr       (dw_addr[3]),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // control outputs
  wire [10:0] control = {snp_ready, arm_ready, dw_ready, wake_valid, arm_rsp_valid,
                         ahb_readyout, ahb_resp, ahb_irq};

  int unknown = 0;
  int checked = 0;
  bit watching = 1'b0;

  // The ready and valid outputs are gated by rst_n itself, so they must be
  // known from the first edge after its assertion, and the fabric outputs
  // from the first hclk edge of hresetn.
  always @(negedge clk) begin
    if (watching) begin
      checked++;
      if ($isunknown(control[10:3])) begin
        unknown++;
        if (unknown <= 10) begin
          $display("XCHECK unknown core control outputs %b at %0t", control[10:3], $time);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (watching && $isunknown(control[2:0])) begin
      unknown++;
      if (unknown <= 10) begin
        $display("XCHECK unknown fabric control outputs %b at %0t", control[2:0], $time);
      end
    end
  end

  // run
  initial begin
    repeat (2) @(posedge hclk);
    watching = 1'b1;
    repeat (20) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    repeat (400) @(posedge clk);
    if (snp_ready !== 1'b1) begin
      $display("XCHECK snp_ready is %b 400 cycles after reset, not 1", snp_ready);
      unknown++;
    end
    if (checked < 400) begin
      $display("XCHECK only %0d cycles were checked", checked);
      unknown++;
    end
    if (unknown == 0) begin
      $display("XCHECK PASS, %0d cycles checked", checked);
    end else begin
      $display("XCHECK FAIL, %0d unknown samples", unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
