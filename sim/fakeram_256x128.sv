// ============================================================================
// fakeram_256x128.sv : behavioural model of the 256 x 128 SRAM macro
// ============================================================================

`ifndef FAKERAM_BACKDOOR_PKG
`define FAKERAM_BACKDOOR_PKG

// ----------------------------------------------------------------------------
// Backdoor requests from the testbench
// ----------------------------------------------------------------------------

// The testbench fills the first count entries and then raises posted.
// Every instance searches its rows for each key, XORs the mask into the
// 64-bit half that holds it, and adds itself to the hits of that entry.
package fakeram_backdoor_pkg;

  localparam int BATCH = 64;

  int unsigned posted       = 0;
  int          count        = 0;
  logic [43:0] key   [BATCH] = '{default: '0};
  logic [63:0] mask  [BATCH] = '{default: '0};
  int          hits  [BATCH] = '{default: 0};
  string       place [BATCH];
  int          served       = 0;

endpackage

`endif

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  int unsigned  backdoor_done = 0;
  string        instance_name;

  // A write replaces the row and returns its old value. With ce_in low the
  // output holds. A backdoor batch waits for an edge with ce_in low, so it
  // never meets a read or a write of the same edge.
  always @(posedge clk) begin
    if (fakeram_backdoor_pkg::posted != backdoor_done && ce_in !== 1'b1) begin
      backdoor_done = fakeram_backdoor_pkg::posted;
      instance_name = $sformatf("%m");
      fakeram_backdoor_pkg::served++;
      for (int entry = 0; entry < fakeram_backdoor_pkg::count; entry++) begin
        for (int row = 0; row < 256; row++) begin
          for (int half = 0; half < 2; half++) begin
            if (memory[row][64*half +: 44] === fakeram_backdoor_pkg::key[entry]) begin
              memory[row][64*half +: 64] = memory[row][64*half +: 64] ^ fakeram_backdoor_pkg::mask[entry];
              fakeram_backdoor_pkg::hits[entry]++;
              fakeram_backdoor_pkg::place[entry] = $sformatf("%s row %0d bits %0d:%0d", instance_name, row, 64*half + 63, 64*half);
            end
          end
        end
      end
    end

    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
