// ============================================================================
// bank_miter.sv : bank against its mutant, from one state
// ============================================================================

module bank_miter
  import dbu_pkg::*;
#(
  parameter int SPILL_DEPTH = 23
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         spill_enable,
  input  logic                         req_valid,
  input  logic [1:0]                   req_op,
  input  logic [2:0]                   req_src,
  input  logic [1:0]                   req_kind,
  input  logic [SET_W-1:0]             req_set,
  input  logic [TAG_W-1:0]             req_tag,
  input  logic [CTX_W-1:0]             req_ctx,
  input  logic [1:0]                   req_flip,
  input  logic [SPILL_DEPTH-1:0]       spill_line,
  input  logic [SPILL_DEPTH-1:0]       spill_ctx_equal,
  input  logic [SPILL_DEPTH-1:0][1:0]  spill_kind,
  input  logic                         spill_found,
  input  logic                         spill_granted
);

  localparam int OUT_W = 1 + 1 + 1 + 3 + 1 + 1 + SET_W
                       + 2 * (SET_W + TAG_W + CTX_W)
                       + SET_W + TAG_W + CTX_W + 2 + 2 * SPILL_DEPTH + 1
                       + 4 + 4 * CTX_W + SPILL_DEPTH + 1;

  logic [OUT_W-1:0] original_out;
  logic [OUT_W-1:0] mutant_out;

  // Functional mode only. In scan shift every gated register loads from
  // its data pin, and the request FIFO's held entries take the idle bus.
  logic test_enable;

  assign test_enable = 1'b0;

  // ==========================================================================
  // Both copies
  // ==========================================================================

  dbu_bank #(
    .SPILL_DEPTH (SPILL_DEPTH)
  ) original (
    .clk, .reset, .test_enable, .spill_enable, .req_valid, .req_op, .req_src, .req_kind, .req_set, .req_tag,
    .req_ctx, .req_flip, .spill_line, .spill_ctx_equal, .spill_kind, .spill_found, .spill_granted,
    .req_credit     (original_out[0]),
    .ready          (original_out[1]),
    .rsp_valid      (original_out[2]),
    .rsp_status     (original_out[3+:3]),
    .evt_ecc_single (original_out[6]),
    .evt_ecc_double (original_out[7]),
    .evt_ecc_set    (original_out[8+:SET_W]),
    .search_set     (original_out[8+SET_W+:SET_W]),
    .search_tag     (original_out[8+2*SET_W+:TAG_W]),
    .search_ctx     (original_out[8+2*SET_W+TAG_W+:CTX_W]),
    .match_set      (original_out[8+2*SET_W+TAG_W+CTX_W+:SET_W]),
    .match_tag      (original_out[8+3*SET_W+TAG_W+CTX_W+:TAG_W]),
    .match_ctx      (original_out[8+3*SET_W+2*TAG_W+CTX_W+:CTX_W]),
    .write_set      (original_out[8+3*SET_W+2*TAG_W+2*CTX_W+:SET_W]),
    .write_tag      (original_out[8+4*SET_W+2*TAG_W+2*CTX_W+:TAG_W]),
    .write_ctx      (original_out[8+4*SET_W+3*TAG_W+2*CTX_W+:CTX_W]),
    .write_kind     (original_out[8+4*SET_W+3*TAG_W+3*CTX_W+:2]),
    .spill_clear    (original_out[10+4*SET_W+3*TAG_W+3*CTX_W+:SPILL_DEPTH]),
    .spill_update   (original_out[10+4*SET_W+3*TAG_W+3*CTX_W+SPILL_DEPTH+:SPILL_DEPTH]),
    .spill_insert   (original_out[10+4*SET_W+3*TAG_W+3*CTX_W+2*SPILL_DEPTH]),
    .way_wake       (original_out[11+4*SET_W+3*TAG_W+3*CTX_W+2*SPILL_DEPTH+:4]),
    .way_ctx        (original_out[15+4*SET_W+3*TAG_W+3*CTX_W+2*SPILL_DEPTH+:4*CTX_W]),
    .spill_wake     (original_out[15+4*SET_W+3*TAG_W+7*CTX_W+2*SPILL_DEPTH+:SPILL_DEPTH]),
    .search_valid   (original_out[OUT_W-1])
  );

  dbu_bank_mutant #(
    .SPILL_DEPTH (SPILL_DEPTH)
  ) mutant (
    .clk, .reset, .test_enable, .spill_enable, .req_valid, .req_op, .req_src, .req_kind, .req_set, .req_tag,
    .req_ctx, .req_flip, .spill_line, .spill_ctx_equal, .spill_kind, .spill_found, .spill_granted,
    .req_credit     (mutant_out[0]),
    .ready          (mutant_out[1]),
    .rsp_valid      (mutant_out[2]),
    .rsp_status     (mutant_out[3+:3]),
    .evt_ecc_single (mutant_out[6]),
    .evt_ecc_double (mutant_out[7]),
    .evt_ecc_set    (mutant_out[8+:SET_W]),
    .search_set     (mutant_out[8+SET_W+:SET_W]),
    .search_tag     (mutant_out[8+2*SET_W+:TAG_W]),
    .search_ctx     (mutant_out[8+2*SET_W+TAG_W+:CTX_W]),
    .match_set      (mutant_out[8+2*SET_W+TAG_W+CTX_W+:SET_W]),
    .match_tag      (mutant_out[8+3*SET_W+TAG_W+CTX_W+:TAG_W]),
    .match_ctx      (mutant_out[8+3*SET_W+2*TAG_W+CTX_W+:CTX_W]),
    .write_set      (mutant_out[8+3*SET_W+2*TAG_W+2*CTX_W+:SET_W]),
    .write_tag      (mutant_out[8+4*SET_W+2*TAG_W+2*CTX_W+:TAG_W]),
    .write_ctx      (mutant_out[8+4*SET_W+3*TAG_W+2*CTX_W+:CTX_W]),
    .write_kind     (mutant_out[8+4*SET_W+3*TAG_W+3*CTX_W+:2]),
    .spill_clear    (mutant_out[10+4*SET_W+3*TAG_W+3*CTX_W+:SPILL_DEPTH]),
    .spill_update   (mutant_out[10+4*SET_W+3*TAG_W+3*CTX_W+SPILL_DEPTH+:SPILL_DEPTH]),
    .spill_insert   (mutant_out[10+4*SET_W+3*TAG_W+3*CTX_W+2*SPILL_DEPTH]),
    .way_wake       (mutant_out[11+4*SET_W+3*TAG_W+3*CTX_W+2*SPILL_DEPTH+:4]),
    .way_ctx        (mutant_out[15+4*SET_W+3*TAG_W+3*CTX_W+2*SPILL_DEPTH+:4*CTX_W]),
    .spill_wake     (mutant_out[15+4*SET_W+3*TAG_W+7*CTX_W+2*SPILL_DEPTH+:SPILL_DEPTH]),
    .search_valid   (mutant_out[OUT_W-1])
  );

  // ==========================================================================
  // State of each copy
  // ==========================================================================

  logic first = 1'b1;
  logic started;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign started = !first;

  // Every register of the copies except mt_fires, which they load
  // differently for sources 6 and 7.
  logic same_fifo;
  logic same_match;
  logic same_write_back;
  logic same_fires;

  assign same_fifo = original.u_fifo.entries       == mutant.u_fifo.entries
                  && original.u_fifo.write_pointer == mutant.u_fifo.write_pointer
                  && original.u_fifo.read_pointer  == mutant.u_fifo.read_pointer
                  && original.u_fifo.count         == mutant.u_fifo.count
                  && original.u_fifo.credit        == mutant.u_fifo.credit
                  && original.sweep_count          == mutant.sweep_count;

  assign same_match = original.mt_valid    == mutant.mt_valid
                   && original.mt_lookup   == mutant.mt_lookup
                   && original.mt_arm      == mutant.mt_arm
                   && original.mt_disarm   == mutant.mt_disarm
                   && original.mt_kind     == mutant.mt_kind
                   && original.mt_set      == mutant.mt_set
                   && original.mt_tag      == mutant.mt_tag
                   && original.mt_ctx      == mutant.mt_ctx
                   && original.mt_flip     == mutant.mt_flip
                   && original.mt_same_set == mutant.mt_same_set;

  assign same_write_back = original.wb_write_a      == mutant.wb_write_a
                        && original.wb_write_b      == mutant.wb_write_b
                        && original.wb_response     == mutant.wb_response
                        && original.wb_insert       == mutant.wb_insert
                        && original.wb_single       == mutant.wb_single
                        && original.wb_double       == mutant.wb_double
                        && original.wb_fire         == mutant.wb_fire
                        && original.wb_clear        == mutant.wb_clear
                        && original.wb_write_slot   == mutant.wb_write_slot
                        && original.wb_place        == mutant.wb_place
                        && original.wb_spill_fire   == mutant.wb_spill_fire
                        && original.wb_spill_clear  == mutant.wb_spill_clear
                        && original.wb_spill_update == mutant.wb_spill_update
                        && original.wb_status       == mutant.wb_status
                        && original.wb_set          == mutant.wb_set
                        && original.wb_tag          == mutant.wb_tag
                        && original.wb_ctx          == mutant.wb_ctx
                        && original.wb_kind         == mutant.wb_kind
                        && original.wb_flip         == mutant.wb_flip
                        && original.wb_corrected    == mutant.wb_corrected
                        && original.rsp_valid       == mutant.rsp_valid
                        && original.rsp_status      == mutant.rsp_status
                        && original.evt_ecc_single  == mutant.evt_ecc_single
                        && original.evt_ecc_double  == mutant.evt_ecc_double
                        && original.evt_ecc_set     == mutant.evt_ecc_set;

  assign same_fires = !original.mt_lookup || original.mt_fires == mutant.mt_fires;

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // The SRAM macros are cut out. Both copies read the same free data, which
  // is sound while they send the same commands, checked below.
  logic same_read_data;
  logic same_commands;

  assign same_read_data = original.u_sram_a.read_data == mutant.u_sram_a.read_data
                       && original.u_sram_b.read_data == mutant.u_sram_b.read_data;

  assign same_commands = original.u_sram_a.enable     == mutant.u_sram_a.enable
                      && original.u_sram_a.write      == mutant.u_sram_a.write
                      && original.u_sram_a.address    == mutant.u_sram_a.address
                      && original.u_sram_a.write_data == mutant.u_sram_a.write_data
                      && original.u_sram_b.enable     == mutant.u_sram_b.enable
                      && original.u_sram_b.write      == mutant.u_sram_b.write
                      && original.u_sram_b.address    == mutant.u_sram_b.address
                      && original.u_sram_b.write_data == mutant.u_sram_b.write_data;

  // ==========================================================================
  // Lookup sources
  // ==========================================================================

  // What the spine sends: a lookup never carries source 6 or 7.
  logic lookup_source;

  assign lookup_source = reset || !(req_valid && req_op == OP_LOOKUP) || req_src <= 3'd5;

  // Each FIFO entry that is held carries such a request too. Above four
  // entries every slot is held. The fields of an entry are op, then source.
  logic [3:0][2:0] held_src;
  logic [3:0][1:0] held_op;
  logic [2:0]      fifo_count;
  logic [1:0]      fifo_read;
  logic [1:0]      fifo_write;
  logic            fifo_sources;

  assign fifo_count = original.u_fifo.count;
  assign fifo_read  = original.u_fifo.read_pointer;
  assign fifo_write = original.u_fifo.write_pointer;

  always_comb begin
    fifo_sources = fifo_write == fifo_read + fifo_count[1:0];
    for (int i = 0; i < 4; i++) begin
      held_op[i]  = original.u_fifo.entries[i][1:0];
      held_src[i] = original.u_fifo.entries[i][4:2];
      if (fifo_count >= 3'd4 || {1'b0, 2'(2'(i) - fifo_read)} < fifo_count) begin
        fifo_sources &= held_op[i] != OP_LOOKUP || held_src[i] <= 3'd5;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Both copies start from the same state, in the reset or in a state that
  // meets the invariant (the all-zero state does).
  logic start_state;
  logic same_outputs;

  assign start_state = same_fifo && same_match && same_write_back
                    && original.mt_fires == mutant.mt_fires
                    && (reset || fifo_sources);

  assign same_outputs = original_out == mutant_out;

endmodule
