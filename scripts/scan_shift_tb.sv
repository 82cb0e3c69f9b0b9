// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

module scan_shift_tb;

  localparam int CHAINS    = 21;
  localparam int LONGEST   = 4096;
  localparam int CYCLES    = LONGEST + 1024;
  localparam int FLUSH     = 64;

  logic              clk;
  logic              rst_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  bit   [CHAINS-1:0] sent     [CYCLES];
  bit   [CHAINS-1:0] received [CYCLES];
  int                length   [CHAINS];
  int                broken;

  // Both clocks shift together, as in shift mode at the tester.
  dbu_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (clk),
    .hresetn   (rst_n),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Pattern of each chain from its own shift register
  function automatic bit [31:0] next_state(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    bit [31:0] state [CHAINS];
    bit        match;
    clk     = 1'b0;
    rst_n   = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
    end

    // Shift in the pattern and sample every chain's end before each edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = (cycle < FLUSH) ? 1'b0 : state[chain][0];
      end
      sent[cycle] = scan_in;
      #4;
      received[cycle] = scan_out;
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // The length of a chain is the one delay at which its end repeats its
    // input for the whole run. A chain with no such delay is broken.
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int delay = 1; delay <= LONGEST && length[chain] < 0; delay++) begin
        match = 1'b1;
        for (int cycle = delay + FLUSH; cycle < CYCLES && match; cycle++) begin
          match = (received[cycle][chain] == sent[cycle - delay][chain]);
        end
        if (match) begin
          length[chain] = delay;
        end
      end
      if (length[chain] < 0) begin
        $display("CHAIN %0d BROKEN", chain);
        broken++;
      end else begin
        $display("CHAIN %0d LENGTH %0d", chain, length[chain]);
      end
    end

    if (broken != 0) begin
      $display("SCAN FAIL %0d chains broken", broken);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
