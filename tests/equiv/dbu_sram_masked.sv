// ============================================================================
// dbu_sram_masked.sv : SRAM wrapper with write data masked by the write
// ============================================================================

// Stands in for rtl/dbu_sram.sv in the release comparison. The macro
// ignores its write data unless ce_in and we_in are both high, and release
// 1.4 may present other data in those cycles, so the data is driven to 0
// there on both sides. The macro stays a black box compared at its pins.
module dbu_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ((enable && write) ? write_data : '0),
    .rd_out  (read_data)
  );

endmodule
