// ============================================================================
// dbu_slice_ports.sv : slice ports with payloads masked by their valid
// ============================================================================

// Release 1.4 loads the response status and the ECC event set only with a
// valid operation, so these outputs may hold other values while their valid
// is low. Both releases are compared through this wrapper, which drives
// each of them to 0 in those cycles. Every other port passes unchanged.
module dbu_slice_ports
  import dbu_pkg::*;
#(
  parameter int SPILL_DEPTH = 23
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out,

  input  logic               req0_valid,
  input  logic [1:0]         req0_op,
  input  logic [2:0]         req0_src,
  input  logic [1:0]         req0_kind,
  input  logic [SET_W-1:0]   req0_set,
  input  logic [TAG_W-1:0]   req0_tag,
  input  logic [CTX_W-1:0]   req0_ctx,
  input  logic [1:0]         req0_flip,
  output logic               req0_credit,
  output logic               rsp0_valid,
  output logic [2:0]         rsp0_status,
  output logic               evt0_ecc_single,
  output logic               evt0_ecc_double,
  output logic [SET_W-1:0]   evt0_ecc_set,

  input  logic               req1_valid,
  input  logic [1:0]         req1_op,
  input  logic [2:0]         req1_src,
  input  logic [1:0]         req1_kind,
  input  logic [SET_W-1:0]   req1_set,
  input  logic [TAG_W-1:0]   req1_tag,
  input  logic [CTX_W-1:0]   req1_ctx,
  input  logic [1:0]         req1_flip,
  output logic               req1_credit,
  output logic               rsp1_valid,
  output logic [2:0]         rsp1_status,
  output logic               evt1_ecc_single,
  output logic               evt1_ecc_double,
  output logic [SET_W-1:0]   evt1_ecc_set,

  input  logic               cfg_spill_en,
  output logic               init_done,
  output logic [NCTX-1:0]    wake_vec
);

  logic [2:0]       rsp0_status_raw;
  logic [2:0]       rsp1_status_raw;
  logic [SET_W-1:0] evt0_ecc_set_raw;
  logic [SET_W-1:0] evt1_ecc_set_raw;

  dbu_slice #(
    .SPILL_DEPTH (SPILL_DEPTH)
  ) u_slice (
    .*,
    .rsp0_status  (rsp0_status_raw),
    .rsp1_status  (rsp1_status_raw),
    .evt0_ecc_set (evt0_ecc_set_raw),
    .evt1_ecc_set (evt1_ecc_set_raw)
  );

  // payload masks
  assign rsp0_status  = rsp0_valid ? rsp0_status_raw : '0;
  assign rsp1_status  = rsp1_valid ? rsp1_status_raw : '0;
  assign evt0_ecc_set = (evt0_ecc_single || evt0_ecc_double) ? evt0_ecc_set_raw : '0;
  assign evt1_ecc_set = (evt1_ecc_single || evt1_ecc_double) ? evt1_ecc_set_raw : '0;

endmodule
