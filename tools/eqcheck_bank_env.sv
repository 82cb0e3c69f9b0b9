// ============================================================================
// eqcheck_bank_env.sv : the bank behind the spine's lookup sources
// ============================================================================

// The spine never sends a lookup with source 6 or 7. Outside reset such a
// lookup is sent on as source 5, so that every input the wrapper takes
// gives the bank an input that the spine can send, and every such input is
// given for one. Built with BANK_MUTANT, it wraps the bank's mutant. No
// make rule reads it: it is the input of the attempt that README.rst,
// section 5, and logs/eqcheck_mutants.txt record.
module dbu_bank_env
  import dbu_pkg::*;
#(
  parameter int SPILL_DEPTH = 23
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         spill_enable,
  input  logic                         req_valid,
  input  logic [1:0]                   req_op,
  input  logic [2:0]                   req_src,
  input  logic [1:0]                   req_kind,
  input  logic [SET_W-1:0]             req_set,
  input  logic [TAG_W-1:0]             req_tag,
  input  logic [CTX_W-1:0]             req_ctx,
  input  logic [1:0]                   req_flip,
  output logic                         req_credit,
  output logic                         ready,
  output logic                         rsp_valid,
  output logic [2:0]                   rsp_status,
  output logic                         evt_ecc_single,
  output logic                         evt_ecc_double,
  output logic [SET_W-1:0]             evt_ecc_set,
  output logic                         search_valid,
  output logic [SET_W-1:0]             search_set,
  output logic [TAG_W-1:0]             search_tag,
  output logic [CTX_W-1:0]             search_ctx,
  output logic [SET_W-1:0]             match_set,
  output logic [TAG_W-1:0]             match_tag,
  output logic [CTX_W-1:0]             match_ctx,
  input  logic [SPILL_DEPTH-1:0]       spill_line,
  input  logic [SPILL_DEPTH-1:0]       spill_ctx_equal,
  input  logic [SPILL_DEPTH-1:0][1:0]  spill_kind,
  input  logic                         spill_found,
  output logic [SET_W-1:0]             write_set,
  output logic [TAG_W-1:0]             write_tag,
  output logic [CTX_W-1:0]             write_ctx,
  output logic [1:0]                   write_kind,
  output logic [SPILL_DEPTH-1:0]       spill_clear,
  output logic [SPILL_DEPTH-1:0]       spill_update,
  output logic                         spill_insert,
  input  logic                         spill_granted,
  output logic [3:0]                   way_wake,
  output logic [3:0][CTX_W-1:0]        way_ctx,
  output logic [SPILL_DEPTH-1:0]       spill_wake
);

  logic [2:0] sent_src;

  assign sent_src = (!reset && req_valid && req_op == OP_LOOKUP && req_src > 3'd5) ? 3'd5 : req_src;

`ifdef BANK_MUTANT
  dbu_bank_mutant #(
`else
  dbu_bank #(
`endif
    .SPILL_DEPTH (SPILL_DEPTH)
  ) u_bank (
    .*,
    .req_src (sent_src)
  );

endmodule
