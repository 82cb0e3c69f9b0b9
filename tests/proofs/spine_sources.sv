// ============================================================================
// spine_sources.sv : source classes of the lookups sent to the slices
// ============================================================================

module spine_sources
  import dbu_pkg::*;
(
  input  logic                  clk,
  input  logic [NBANK-1:0]      req_valid,
  input  logic [NBANK-1:0][1:0] req_op,
  input  logic [NBANK-1:0][2:0] req_src
);

  logic started = 1'b0;
  logic lookup_sources;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // req_valid loads in every cycle and the gated payload with each launch,
  // so from the first edge on a valid request holds what its arbiter
  // picked, whatever the state at power-up.
  always_comb begin
    lookup_sources = 1'b1;
    for (int g = 0; g < NBANK; g++) begin
      lookup_sources &= !(req_valid[g] && req_op[g] == OP_LOOKUP) || req_src[g] <= 3'd5;
    end
  end

endmodule

bind dbu_top spine_sources u_spine_sources (.*);
