// ============================================================================
// arm_order_miter.sv : arm path against its mutant, from one state
// ============================================================================

// Arm port register and arm ordering, wired as in the top.
module arm_path
  import dbu_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     enable,
  input  logic                     arm_valid,
  input  logic [ADDR_W+CTX_W+2:0]  arm_data,
  output logic                     arm_ready,
  output logic [NBANK-1:0]         issue_valid,
  output logic [1:0]               issue_op,
  output logic [1:0]               issue_kind,
  output logic [SET_W-1:0]         issue_set,
  output logic [TAG_W-1:0]         issue_tag,
  output logic [CTX_W-1:0]         issue_ctx,
  output logic [1:0]               issue_flip,
  input  logic [NBANK-1:0]         issue_grant,
  input  logic [NBANK-1:0]         rsp_valid,
  input  logic [NBANK-1:0][2:0]    rsp_status,
  output logic                     arm_rsp_valid,
  output logic [CTX_W-1:0]         arm_rsp_ctx,
  output logic [2:0]               arm_rsp_status,
  output logic [NCTX-1:0]          withheld_next,
  input  logic                     inj_req,
  input  logic [1:0]               inj_setting,
  output logic                     inj_ack
);

  logic                    accept;
  logic                    room;
  logic                    port_valid;
  logic [ADDR_W+CTX_W+2:0] port_data;
  logic                    port_take;

  dbu_port_in #(
    .WIDTH (ADDR_W + CTX_W + 3)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .room      (room),
    .in_valid  (arm_valid),
    .in_ready  (arm_ready),
    .in_data   (arm_data),
    .accept    (accept),
    .out_valid (port_valid),
    .out_data  (port_data),
    .out_take  (port_take)
  );

  if (MUTANT) begin : g_order
    dbu_arm_order_mutant u_order (.*,
      .accept_ctx  (arm_data[ADDR_W+CTX_W-1:ADDR_W]),
      .port_disarm (port_data[ADDR_W+CTX_W+2]),
      .port_kind   (port_data[ADDR_W+CTX_W+1:ADDR_W+CTX_W]),
      .port_ctx    (port_data[ADDR_W+CTX_W-1:ADDR_W]),
      .port_addr   (port_data[ADDR_W-1:0])
    );
  end else begin : g_order
    dbu_arm_order u_order (.*,
      .accept_ctx  (arm_data[ADDR_W+CTX_W-1:ADDR_W]),
      .port_disarm (port_data[ADDR_W+CTX_W+2]),
      .port_kind   (port_data[ADDR_W+CTX_W+1:ADDR_W+CTX_W]),
      .port_ctx    (port_data[ADDR_W+CTX_W-1:ADDR_W]),
      .port_addr   (port_data[ADDR_W-1:0])
    );
  end

endmodule

module arm_order_miter
  import dbu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     enable,
  input  logic                     arm_valid,
  input  logic [ADDR_W+CTX_W+2:0]  arm_data,
  input  logic [NBANK-1:0]         issue_grant,
  input  logic [NBANK-1:0]         rsp_valid,
  input  logic [NBANK-1:0][2:0]    rsp_status,
  input  logic                     inj_req,
  input  logic [1:0]               inj_setting
);

  localparam int ENTRIES = 8;
  localparam int OUT_W   = 1 + NBANK + 2 + 2 + SET_W + TAG_W + CTX_W + 2 + 1 + CTX_W + 3 + NCTX + 1;

  logic [OUT_W-1:0] original_out;
  logic [OUT_W-1:0] mutant_out;

  // ==========================================================================
  // Both copies
  // ==========================================================================

  arm_path #(.MUTANT (1'b0)) original (
    .clk, .rst_n, .test_enable, .enable, .arm_valid, .arm_data, .issue_grant, .rsp_valid, .rsp_status,
    .inj_req, .inj_setting,
    .arm_ready      (original_out[0]),
    .issue_valid    (original_out[1+:NBANK]),
    .issue_op       (original_out[1+NBANK+:2]),
    .issue_kind     (original_out[3+NBANK+:2]),
    .issue_set      (original_out[5+NBANK+:SET_W]),
    .issue_tag      (original_out[5+NBANK+SET_W+:TAG_W]),
    .issue_ctx      (original_out[5+NBANK+SET_W+TAG_W+:CTX_W]),
    .issue_flip     (original_out[5+NBANK+SET_W+TAG_W+CTX_W+:2]),
    .arm_rsp_valid  (original_out[7+NBANK+SET_W+TAG_W+CTX_W]),
    .arm_rsp_ctx    (original_out[8+NBANK+SET_W+TAG_W+CTX_W+:CTX_W]),
    .arm_rsp_status (original_out[8+NBANK+SET_W+TAG_W+2*CTX_W+:3]),
    .withheld_next  (original_out[11+NBANK+SET_W+TAG_W+2*CTX_W+:NCTX]),
    .inj_ack        (original_out[OUT_W-1])
  );

  arm_path #(.MUTANT (1'b1)) mutant (
    .clk, .rst_n, .test_enable, .enable, .arm_valid, .arm_data, .issue_grant, .rsp_valid, .rsp_status,
    .inj_req, .inj_setting,
    .arm_ready      (mutant_out[0]),
    .issue_valid    (mutant_out[1+:NBANK]),
    .issue_op       (mutant_out[1+NBANK+:2]),
    .issue_kind     (mutant_out[3+NBANK+:2]),
    .issue_set      (mutant_out[5+NBANK+:SET_W]),
    .issue_tag      (mutant_out[5+NBANK+SET_W+:TAG_W]),
    .issue_ctx      (mutant_out[5+NBANK+SET_W+TAG_W+:CTX_W]),
    .issue_flip     (mutant_out[5+NBANK+SET_W+TAG_W+CTX_W+:2]),
    .arm_rsp_valid  (mutant_out[7+NBANK+SET_W+TAG_W+CTX_W]),
    .arm_rsp_ctx    (mutant_out[8+NBANK+SET_W+TAG_W+CTX_W+:CTX_W]),
    .arm_rsp_status (mutant_out[8+NBANK+SET_W+TAG_W+2*CTX_W+:3]),
    .withheld_next  (mutant_out[11+NBANK+SET_W+TAG_W+2*CTX_W+:NCTX]),
    .inj_ack        (mutant_out[OUT_W-1])
  );

  // ==========================================================================
  // State of each copy
  // ==========================================================================

  logic                    first = 1'b1;
  logic                    started;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign started = !first;

  // original
  logic [ENTRIES-1:0]      valid;
  logic [ENTRIES-1:0]      routed;
  logic [ENTRIES-1:0]      answered;
  logic [2:0]              alloc_ptr;
  logic [2:0]              route_ptr;
  logic [2:0]              head_ptr;
  logic [3:0]              count;
  logic                    main_valid;
  logic                    skid_valid;
  logic                    ready;
  logic [3:0]              waiting_count;

  assign valid      = original.g_order.u_order.entry_valid_q;
  assign routed     = original.g_order.u_order.entry_routed_q;
  assign answered   = original.g_order.u_order.entry_answered_q;
  assign alloc_ptr  = original.g_order.u_order.alloc_ptr_q;
  assign route_ptr  = original.g_order.u_order.route_ptr_q;
  assign head_ptr   = original.g_order.u_order.head_ptr_q;
  assign count      = original.g_order.u_order.count_q;
  assign main_valid = original.u_port.main_valid_q;
  assign skid_valid = original.u_port.skid_valid_q;
  assign ready      = original.u_port.ready_q;

  // requests accepted and not yet routed
  assign waiting_count = 4'(main_valid) + 4'(skid_valid);

  // Every register of the copies, except the status of unanswered entries,
  // which the copies may load differently at a reset edge and never read.
  logic same_port;
  logic same_order;
  logic same_entries;

  assign same_port = original.u_port.ready_q      == mutant.u_port.ready_q
                  && original.u_port.main_valid_q == mutant.u_port.main_valid_q
                  && original.u_port.main_data_q  == mutant.u_port.main_data_q
                  && original.u_port.skid_valid_q == mutant.u_port.skid_valid_q
                  && original.u_port.skid_data_q  == mutant.u_port.skid_data_q;

  assign same_order = original.g_order.u_order.slot_target_q    == mutant.g_order.u_order.slot_target_q
                   && original.g_order.u_order.slot_disarm_q    == mutant.g_order.u_order.slot_disarm_q
                   && original.g_order.u_order.slot_kind_q      == mutant.g_order.u_order.slot_kind_q
                   && original.g_order.u_order.slot_set_q       == mutant.g_order.u_order.slot_set_q
                   && original.g_order.u_order.slot_tag_q       == mutant.g_order.u_order.slot_tag_q
                   && original.g_order.u_order.slot_ctx_q       == mutant.g_order.u_order.slot_ctx_q
                   && original.g_order.u_order.entry_valid_q    == mutant.g_order.u_order.entry_valid_q
                   && original.g_order.u_order.entry_routed_q   == mutant.g_order.u_order.entry_routed_q
                   && original.g_order.u_order.entry_answered_q == mutant.g_order.u_order.entry_answered_q
                   && original.g_order.u_order.alloc_ptr_q      == mutant.g_order.u_order.alloc_ptr_q
                   && original.g_order.u_order.route_ptr_q      == mutant.g_order.u_order.route_ptr_q
                   && original.g_order.u_order.head_ptr_q       == mutant.g_order.u_order.head_ptr_q
                   && original.g_order.u_order.count_q          == mutant.g_order.u_order.count_q
                   && original.g_order.u_order.rsp_valid_q      == mutant.g_order.u_order.rsp_valid_q
                   && original.g_order.u_order.rsp_status_q     == mutant.g_order.u_order.rsp_status_q
                   && original.g_order.u_order.arm_rsp_valid_q  == mutant.g_order.u_order.arm_rsp_valid_q
                   && original.g_order.u_order.arm_rsp_ctx_q    == mutant.g_order.u_order.arm_rsp_ctx_q
                   && original.g_order.u_order.arm_rsp_status_q == mutant.g_order.u_order.arm_rsp_status_q
                   && original.g_order.u_order.withheld_q       == mutant.g_order.u_order.withheld_q
                   && original.g_order.u_order.accept_q         == mutant.g_order.u_order.accept_q
                   && original.g_order.u_order.inj_seen_low_q   == mutant.g_order.u_order.inj_seen_low_q
                   && original.g_order.u_order.inj_active_q     == mutant.g_order.u_order.inj_active_q
                   && original.g_order.u_order.inj_ack_q        == mutant.g_order.u_order.inj_ack_q
                   && original.g_order.u_order.inj_flip_q       == mutant.g_order.u_order.inj_flip_q
                   && original.g_order.u_order.u_inj_req_sync.meta_q == mutant.g_order.u_order.u_inj_req_sync.meta_q
                   && original.g_order.u_order.u_inj_req_sync.sync_q == mutant.g_order.u_order.u_inj_req_sync.sync_q;

  always_comb begin
    same_entries = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      same_entries &= original.g_order.u_order.entry_ctx_q[e]  == mutant.g_order.u_order.entry_ctx_q[e];
      same_entries &= original.g_order.u_order.entry_bank_q[e] == mutant.g_order.u_order.entry_bank_q[e];
      same_entries &= !answered[e]
                      || original.g_order.u_order.entry_status_q[e] == mutant.g_order.u_order.entry_status_q[e];
    end
  end

  // ==========================================================================
  // Table invariant of the original
  // ==========================================================================

  // The valid entries run from the head, the last of them not yet routed
  // are those still in the port register, and every routed entry that is
  // unanswered is valid.
  logic table_shape;
  logic routed_valid;

  always_comb begin
    table_shape = count <= 4'(ENTRIES)
               && alloc_ptr == head_ptr + count[2:0]
               && route_ptr == alloc_ptr - waiting_count[2:0]
               && waiting_count <= count
               && (!skid_valid || (main_valid && !ready))
               && (!ready || count < 4'(ENTRIES));
    routed_valid = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      table_shape &= valid[e] == ({1'b0, 3'(3'(e) - head_ptr)} < count);
      table_shape &= !valid[e] || routed[e] == ({1'b0, 3'(3'(e) - head_ptr)} < count - waiting_count);
      table_shape &= !answered[e] || routed[e];
      routed_valid &= !routed[e] || answered[e] || valid[e];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Both copies start from the same state, in the reset or in a state that
  // meets the invariant (the all-zero state does).
  logic start_state;
  logic same_outputs;

  always_comb begin
    start_state = same_port && same_order && same_entries && (!rst_n || (table_shape && routed_valid));
    for (int e = 0; e < ENTRIES; e++) begin
      start_state &= original.g_order.u_order.entry_status_q[e] == mutant.g_order.u_order.entry_status_q[e];
    end
  end

  assign same_outputs = original_out == mutant_out;

endmodule
