// ============================================================================
// dbu_top_ports.sv : top ports with payloads masked by their valid
// ============================================================================

// Release 1.4 loads the arm response's context and status only with a
// response, so these outputs may hold other values while arm_rsp_valid is
// low. Both releases are compared through this wrapper, which drives each
// of them to 0 in those cycles. Every other port passes unchanged.
module dbu_top_ports
  import dbu_pkg::*;
#(
  parameter int VOQ_DEPTH = 2
) (
  // clocks and resets
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              hresetn,

  // snoop port
  input  logic              snp_valid,
  output logic              snp_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]        snp_op,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ADDR_W-1:0] snp_addr,

  // device-write ports
  input  logic              dw0_valid,
  output logic              dw0_ready,
  input  logic [ADDR_W-1:0] dw0_addr,
  input  logic              dw1_valid,
  output logic              dw1_ready,
  input  logic [ADDR_W-1:0] dw1_addr,
  input  logic              dw2_valid,
  output logic              dw2_ready,
  input  logic [ADDR_W-1:0] dw2_addr,
  input  logic              dw3_valid,
  output logic              dw3_ready,
  input  logic [ADDR_W-1:0] dw3_addr,

  // arm/disarm port and response
  input  logic              arm_valid,
  output logic              arm_ready,
  input  logic              arm_op,
  input  logic [ADDR_W-1:0] arm_addr,
  input  logic [CTX_W-1:0]  arm_ctx,
  input  logic [1:0]        arm_kind,
  output logic              arm_rsp_valid,
  output logic [CTX_W-1:0]  arm_rsp_ctx,
  output logic [2:0]        arm_rsp_status,

  // wake handoff
  output logic              wake_valid,
  input  logic              wake_ready,
  output logic [CTX_W-1:0]  wake_ctx,

  // AHB-Lite
  input  logic              ahb_sel,
  input  logic [11:0]       ahb_addr,
  input  logic [1:0]        ahb_trans,
  input  logic              ahb_write,
  input  logic [2:0]        ahb_size,
  input  logic [31:0]       ahb_wdata,
  input  logic              ahb_ready,
  output logic              ahb_readyout,
  output logic [31:0]       ahb_rdata,
  output logic              ahb_resp,
  output logic              ahb_irq,

  // test
  input  logic              scan_en,
  input  logic              test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]       scan_out
);

  logic [CTX_W-1:0] arm_rsp_ctx_raw;
  logic [2:0]       arm_rsp_status_raw;

  dbu_top #(
    .VOQ_DEPTH (VOQ_DEPTH)
  ) u_top (
    .*,
    .arm_rsp_ctx    (arm_rsp_ctx_raw),
    .arm_rsp_status (arm_rsp_status_raw)
  );

  // payload masks
  assign arm_rsp_ctx    = arm_rsp_valid ? arm_rsp_ctx_raw : '0;
  assign arm_rsp_status = arm_rsp_valid ? arm_rsp_status_raw : '0;

endmodule
