// ============================================================================
// dbu_power_checks.sv : clock gate, SRAM enable and scan enable checks
// ============================================================================

// Every check is sampled at the core clock's rising edge, from the values
// of the cycle before it, and judges nothing while its block's reset is
// asserted. The bench's $assertoff keeps them off until the reset has acted.

// ----------------------------------------------------------------------------
// Common checks
// ----------------------------------------------------------------------------

// A group keeps its value across an edge at which its load was low
module dbu_power_hold #(
  parameter string CHECK = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             active,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  logic             last_active = 1'b0;
  logic             last_load;
  logic [WIDTH-1:0] last_value;

  always @(posedge clk) begin
    if (active && last_active && !last_load) begin
      hold: assert (value === last_value)
        else $error("power check %s: %m changed from %h to %h with its load low", CHECK, last_value, value);
    end
    last_active <= active;
    last_load   <= load;
    last_value  <= value;
  end

endmodule

// A clock gate is closed in a cycle in which its group would not change
module dbu_power_gate #(
  parameter string CHECK = ""
) (
  input logic clk,
  input logic active,
  input logic update,
  input logic enable
);

  always @(posedge clk) begin
    if (active && !update) begin
      gate: assert (!enable)
        else $error("power check %s: %m enable high with no update of its group", CHECK);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bank
// ----------------------------------------------------------------------------

module dbu_bank_power_checks
  import dbu_pkg::*;
  import dbu_slot_pkg::*;
#(
  localparam int MATCH_W      = 4 + 2 + SET_W + TAG_W + CTX_W + 2 + 1,
  localparam int WRITE_BACK_W = 3 + SET_W + TAG_W + CTX_W + 2 + 2 + 4 * FIELD_W
) (
  input logic                    clk,
  input logic                    reset,
  input logic                    issue,
  input logic                    mt_valid,
  input logic [1:0]              write_back_write,
  input logic [1:0]              sram_enable,
  input logic [1:0]              sram_write,
  input logic                    sweep_enable,
  input logic                    match_enable,
  input logic                    write_back_enable,
  input logic [MATCH_W-1:0]      match_payload,
  input logic [WRITE_BACK_W-1:0] write_back_payload
);

  localparam int SETS = 2 ** SET_W;

  // Sweep cycles counted from the reset, apart from the bank's own count
  logic [SET_W:0] sweep_cycles;
  logic           sweep;

  always @(posedge clk) begin
    if (reset) begin
      sweep_cycles <= '0;
    end else if (sweep_cycles < SETS) begin
      sweep_cycles <= sweep_cycles + 1'b1;
    end
  end

  assign sweep = sweep_cycles < SETS;

  // SRAM enables
  always @(posedge clk) begin
    if (!reset) begin
      for (int s = 0; s < 2; s++) begin
        sram_idle: assert (sram_enable[s] === 1'b0 || issue || sweep || write_back_write[s])
          else $error("power check bank_sram_idle: %m SRAM %s enabled with no read or write", s ? "b" : "a");
        sram_sweep: assert (!sweep || (sram_enable[s] === 1'b1 && sram_write[s] === 1'b1))
          else $error("power check bank_sram_sweep: %m SRAM %s not written in sweep cycle %0d (enable %b, write %b)",
                      s ? "b" : "a", sweep_cycles, sram_enable[s], sram_write[s]);
      end
    end
  end

  // Payload groups
  dbu_power_hold #(.CHECK("bank_match_hold"), .WIDTH(MATCH_W)) u_match_hold (
    .clk (clk), .active (!reset), .load (issue), .value (match_payload)
  );

  dbu_power_hold #(.CHECK("bank_write_back_hold"), .WIDTH(WRITE_BACK_W)) u_write_back_hold (
    .clk (clk), .active (!reset), .load (mt_valid), .value (write_back_payload)
  );

  // Clock gates
  dbu_power_gate #(.CHECK("bank_match_gate")) u_match_gate (
    .clk (clk), .active (!reset), .update (issue), .enable (match_enable)
  );

  dbu_power_gate #(.CHECK("bank_write_back_gate")) u_write_back_gate (
    .clk (clk), .active (!reset), .update (mt_valid), .enable (write_back_enable)
  );

  // The sweep gate is open in reset by rule, so this one check runs in it.
  dbu_power_gate #(.CHECK("bank_sweep_gate")) u_sweep_gate (
    .clk (clk), .active (1'b1), .update (reset || sweep), .enable (sweep_enable)
  );

endmodule

// ----------------------------------------------------------------------------
// Spill buffer
// ----------------------------------------------------------------------------

// An entry is granted in the cycle before its valid bit rises, so its key
// checks run one cycle behind, on delayed copies.
module dbu_spill_power_checks
  import dbu_pkg::*;
#(
  parameter  int DEPTH = 16,
  localparam int KEY_W = 1 + SET_W + TAG_W + CTX_W
) (
  input logic                     clk,
  input logic                     reset,
  input logic [DEPTH-1:0]         valid,
  input logic [1:0]               search_valid
);

  logic [DEPTH-1:0]            key_enable;
  logic [DEPTH-1:0][KEY_W-1:0] key;
  logic [1:0]                  found_enable;
  logic [1:0][2*DEPTH-1:0]     found;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry_tap
    assign key_enable[e] = g_entry[e].u_clock_gate.enable;
    assign key[e]        = {g_entry[e].key_bank, g_entry[e].key_set, g_entry[e].key_tag, g_entry[e].key_ctx};
  end

  for (genvar b = 0; b < 2; b++) begin : g_found_tap
    assign found_enable[b] = g_found[b].u_clock_gate.enable;
    assign found[b]        = {g_found[b].line_q, g_found[b].ctx_equal_q};
  end

  logic                        last_reset = 1'b1;
  logic [DEPTH-1:0]            last_valid;
  logic [DEPTH-1:0]            last_key_enable;
  logic [DEPTH-1:0][KEY_W-1:0] last_key;
  logic [DEPTH-1:0]            granted;

  always @(posedge clk) begin
    last_reset      <= reset;
    last_valid      <= valid;
    last_key_enable <= key_enable;
    last_key        <= key;
  end

  assign granted = ~last_valid & valid;

  // Entry keys
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry_check
    dbu_power_hold #(.CHECK("spill_key_hold"), .WIDTH(KEY_W)) u_hold (
      .clk (clk), .active (!last_reset), .load (granted[e]), .value (last_key[e])
    );

    dbu_power_gate #(.CHECK("spill_key_gate")) u_gate (
      .clk (clk), .active (!last_reset), .update (granted[e]), .enable (last_key_enable[e])
    );
  end

  // Search results
  for (genvar b = 0; b < 2; b++) begin : g_found_check
    dbu_power_hold #(.CHECK("spill_found_hold"), .WIDTH(2 * DEPTH)) u_hold (
      .clk (clk), .active (!reset), .load (search_valid[b]), .value (found[b])
    );

    dbu_power_gate #(.CHECK("spill_found_gate")) u_gate (
      .clk (clk), .active (!reset), .update (search_valid[b]), .enable (found_enable[b])
    );
  end

endmodule

// ----------------------------------------------------------------------------
// Wake vector
// ----------------------------------------------------------------------------

module dbu_wake_vec_power_checks
  import dbu_pkg::*;
#(
  parameter int SOURCES = 24
) (
  input logic               clk,
  input logic               reset,
  input logic [SOURCES-1:0] wake,
  input logic [NCTX-1:0]    wake_vec,
  input logic               vector_enable
);

  dbu_power_gate #(.CHECK("wake_vector_gate")) u_gate (
    .clk    (clk),
    .active (1'b1),
    .update (reset || wake != '0 || wake_vec != '0),
    .enable (vector_enable)
  );

endmodule

// ----------------------------------------------------------------------------
// Bank input FIFO
// ----------------------------------------------------------------------------

// The entry at the write pointer loads in every cycle unless the FIFO is
// full, because its valid is an input pin. Pointer and fill are kept here
// from push and pop.
module dbu_req_fifo_power_checks #(
  parameter int WIDTH = 60
) (
  input logic clk,
  input logic reset,
  input logic push,
  input logic pop
);

  logic [3:0]            entry_enable;
  logic [3:0][WIDTH-1:0] entry;
  logic [1:0]            write_pointer;
  logic [2:0]            fill;
  logic [3:0]            open;

  for (genvar k = 0; k < 4; k++) begin : g_entry_tap
    assign entry_enable[k] = g_entry[k].u_clock_gate.enable;
    assign entry[k]        = g_entry[k].data_q;
    assign open[k]         = fill != 3'd4 && write_pointer == 2'(k);
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      fill          <= fill + 3'(push) - 3'(pop);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry_check
    dbu_power_hold #(.CHECK("fifo_entry_hold"), .WIDTH(WIDTH)) u_hold (
      .clk (clk), .active (!reset), .load (open[k]), .value (entry[k])
    );

    dbu_power_gate #(.CHECK("fifo_entry_gate")) u_gate (
      .clk (clk), .active (!reset), .update (open[k]), .enable (entry_enable[k])
    );
  end

endmodule

// ----------------------------------------------------------------------------
// Port queue
// ----------------------------------------------------------------------------

// An entry loads only with a push at the write pointer, which is kept here
// from push alone.
module dbu_voq_power_checks #(
  parameter int WIDTH = 44,
  parameter int DEPTH = 2
) (
  input logic clk,
  input logic rst_n,
  input logic push
);

  logic [DEPTH-1:0]            entry_enable;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [$clog2(DEPTH)-1:0]    write_pointer;
  logic [DEPTH-1:0]            load;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry_tap
    assign entry_enable[k] = gen_entry[k].u_clock_gate.enable;
    assign entry[k]        = gen_entry[k].data_q;
    assign load[k]         = push && write_pointer == k;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer == DEPTH - 1 ? '0 : write_pointer + 1'b1;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry_check
    dbu_power_hold #(.CHECK("queue_entry_hold"), .WIDTH(WIDTH)) u_hold (
      .clk (clk), .active (rst_n), .load (load[k]), .value (entry[k])
    );

    dbu_power_gate #(.CHECK("queue_entry_gate")) u_gate (
      .clk (clk), .active (rst_n), .update (load[k]), .enable (entry_enable[k])
    );
  end

endmodule

// ----------------------------------------------------------------------------
// Counter snapshot
// ----------------------------------------------------------------------------

// A snapshot is taken in the cycle before its acknowledge rises, so these
// checks run one cycle behind, on delayed copies. The snapshot also clears
// in reset.
module dbu_counters_power_checks
  import dbu_pkg::*;
#(
  localparam int SNAPSHOT_W = 8 * 32 + 2 * (1 + 3 + SET_W)
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  snap_ack,
  input logic                  snapshot_enable,
  input logic [SNAPSHOT_W-1:0] snapshot
);

  logic                  last_rst_n = 1'b0;
  logic                  last_ack;
  logic                  last_enable;
  logic [SNAPSHOT_W-1:0] last_snapshot;
  logic                  taken;

  always @(posedge clk) begin
    last_rst_n    <= rst_n;
    last_ack      <= snap_ack;
    last_enable   <= snapshot_enable;
    last_snapshot <= snapshot;
  end

  assign taken = !last_ack && snap_ack;

  dbu_power_hold #(.CHECK("snapshot_hold"), .WIDTH(SNAPSHOT_W)) u_hold (
    .clk (clk), .active (last_rst_n), .load (taken), .value (last_snapshot)
  );

  dbu_power_gate #(.CHECK("snapshot_gate")) u_gate (
    .clk (clk), .active (1'b1), .update (!last_rst_n || taken), .enable (last_enable)
  );

endmodule

// ----------------------------------------------------------------------------
// Bank arbiter
// ----------------------------------------------------------------------------

// A launch shows on req_valid one edge later, so these checks run one cycle
// behind, on delayed copies.
module dbu_bank_arb_power_checks
  import dbu_pkg::*;
#(
  localparam int PAYLOAD_W = 2 + 3 + 2 + SET_W + TAG_W + CTX_W + 2
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 req_valid,
  input logic                 launch_enable,
  input logic [PAYLOAD_W-1:0] payload
);

  logic                 last_rst_n = 1'b0;
  logic                 last_enable;
  logic [PAYLOAD_W-1:0] last_payload;

  always @(posedge clk) begin
    last_rst_n   <= rst_n;
    last_enable  <= launch_enable;
    last_payload <= payload;
  end

  dbu_power_hold #(.CHECK("arb_payload_hold"), .WIDTH(PAYLOAD_W)) u_hold (
    .clk (clk), .active (last_rst_n), .load (req_valid), .value (last_payload)
  );

  dbu_power_gate #(.CHECK("arb_launch_gate")) u_gate (
    .clk (clk), .active (last_rst_n), .update (req_valid), .enable (last_enable)
  );

endmodule

// ----------------------------------------------------------------------------
// Counters and error records
// ----------------------------------------------------------------------------

// A counter gate is judged one cycle behind, from the change of its count,
// because every increment changes it. The records may load an equal value,
// so their gates are judged from the error events.
module dbu_counters_gate_checks
  import dbu_pkg::*;
#(
  parameter  int COUNTERS = 8,
  localparam int RECORD_W = 1 + 3 + SET_W
) (
  input logic                         clk,
  input logic                         rst_n,
  input logic [COUNTERS-1:0][3:0]     increment,
  input logic                         double_error,
  input logic                         single_error,
  input logic                         record_enable,
  input logic                         corrected_enable,
  input logic [RECORD_W-1:0]          record,
  input logic [RECORD_W-1:0]          corrected
);

  logic [COUNTERS-1:0]        count_enable;
  logic [COUNTERS-1:0][31:0]  count;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count_tap
    assign count_enable[i] = gen_count[i].u_clock_gate.enable;
    assign count[i]        = gen_count[i].count_q;
  end

  logic                       last_rst_n = 1'b0;
  logic [COUNTERS-1:0]        last_count_enable;
  logic [COUNTERS-1:0][31:0]  last_count;

  always @(posedge clk) begin
    last_rst_n        <= rst_n;
    last_count_enable <= count_enable;
    last_count        <= count;
  end

  // Counts
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count_check
    dbu_power_hold #(.CHECK("counter_hold"), .WIDTH(32)) u_hold (
      .clk (clk), .active (rst_n), .load (increment[i] != 4'd0), .value (count[i])
    );

    dbu_power_gate #(.CHECK("counter_gate")) u_gate (
      .clk    (clk),
      .active (1'b1),
      .update (!last_rst_n || count[i] != last_count[i]),
      .enable (last_count_enable[i])
    );
  end

  // Double-error record
  dbu_power_hold #(.CHECK("record_hold"), .WIDTH(RECORD_W)) u_record_hold (
    .clk (clk), .active (rst_n), .load (double_error), .value (record)
  );

  dbu_power_gate #(.CHECK("record_gate")) u_record_gate (
    .clk (clk), .active (1'b1), .update (!rst_n || double_error), .enable (record_enable)
  );

  // Corrected-error record
  dbu_power_hold #(.CHECK("corrected_hold"), .WIDTH(RECORD_W)) u_corrected_hold (
    .clk (clk), .active (rst_n), .load (single_error), .value (corrected)
  );

  dbu_power_gate #(.CHECK("corrected_gate")) u_corrected_gate (
    .clk (clk), .active (1'b1), .update (!rst_n || single_error), .enable (corrected_enable)
  );

endmodule

// ----------------------------------------------------------------------------
// Arm ordering
// ----------------------------------------------------------------------------

// The slot and response loads show on issue_valid and arm_rsp_valid one
// edge later, and an acceptance reaches the withheld mask two edges later,
// so these checks run on delayed copies of the enables.
module dbu_arm_order_power_checks
  import dbu_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             accept,
  input logic [NBANK-1:0] issue_valid,
  input logic             arm_rsp_valid,
  input logic             slot_enable,
  input logic             rsp_enable,
  input logic             withheld_enable
);

  logic last_rst_n = 1'b0;
  logic last_accept;
  logic second_accept;
  logic last_slot_enable;
  logic last_rsp_enable;
  logic last_withheld_enable;

  always @(posedge clk) begin
    last_rst_n           <= rst_n;
    last_accept          <= accept;
    second_accept        <= last_accept;
    last_slot_enable     <= slot_enable;
    last_rsp_enable      <= rsp_enable;
    last_withheld_enable <= withheld_enable;
  end

  dbu_power_gate #(.CHECK("arm_slot_gate")) u_slot_gate (
    .clk (clk), .active (last_rst_n), .update (issue_valid != '0), .enable (last_slot_enable)
  );

  dbu_power_gate #(.CHECK("arm_rsp_gate")) u_rsp_gate (
    .clk (clk), .active (last_rst_n), .update (arm_rsp_valid), .enable (last_rsp_enable)
  );

  dbu_power_gate #(.CHECK("arm_withheld_gate")) u_withheld_gate (
    .clk    (clk),
    .active (1'b1),
    .update (!last_rst_n || second_accept || arm_rsp_valid),
    .enable (last_withheld_enable)
  );

endmodule

// ----------------------------------------------------------------------------
// Scan enable
// ----------------------------------------------------------------------------

// The slice's layout mode does not time scan_en to the gates' test enables,
// which holds only while scan_en stays put in functional operation. Every
// gate therefore checks that its test enable is known and never changes.
module dbu_clock_gate_power_checks (
  input logic clk,
  input logic test_enable
);

  logic started = 1'b0;
  logic last_test_enable;

  always @(posedge clk) begin
    if (started) begin
      scan_static: assert (!$isunknown(test_enable) && test_enable === last_test_enable)
        else $error("power check scan_enable_static: %m test enable went from %b to %b",
                    last_test_enable, test_enable);
    end
    started          <= 1'b1;
    last_test_enable <= test_enable;
  end

endmodule

// ----------------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------------

bind dbu_bank dbu_bank_power_checks u_power_checks (
  .clk                (clk),
  .reset              (reset),
  .issue              (issue),
  .mt_valid           (mt_valid),
  .write_back_write   ({wb_write_b, wb_write_a}),
  .sram_enable        ({u_sram_b.enable, u_sram_a.enable}),
  .sram_write         ({u_sram_b.write, u_sram_a.write}),
  .sweep_enable       (u_sweep_clock_gate.enable),
  .match_enable       (u_match_clock_gate.enable),
  .write_back_enable  (u_write_back_clock_gate.enable),
  .match_payload      ({mt_fires, mt_kind, mt_set, mt_tag, mt_ctx, mt_flip, mt_same_set}),
  .write_back_payload ({wb_status, wb_set, wb_tag, wb_ctx, wb_kind, wb_flip, wb_corrected})
);

bind dbu_spill dbu_spill_power_checks #(.DEPTH (DEPTH)) u_power_checks (
  .clk          (clk),
  .reset        (reset),
  .valid        (valid),
  .search_valid (search_valid)
);

bind dbu_wake_vec dbu_wake_vec_power_checks #(.SOURCES (SOURCES)) u_power_checks (
  .clk           (clk),
  .reset         (reset),
  .wake          (wake),
  .wake_vec      (wake_vec),
  .vector_enable (u_clock_gate.enable)
);

bind dbu_req_fifo dbu_req_fifo_power_checks #(.WIDTH (WIDTH)) u_power_checks (
  .clk   (clk),
  .reset (reset),
  .push  (push),
  .pop   (pop)
);

bind dbu_voq dbu_voq_power_checks #(.WIDTH (WIDTH), .DEPTH (DEPTH)) u_power_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .push  (push)
);

bind dbu_counters dbu_counters_power_checks u_power_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .snap_ack        (snap_ack),
  .snapshot_enable (u_snap_clock_gate.enable),
  .snapshot        ({snap_count_q, snap_record_valid_q, snap_record_bank_q, snap_record_set_q,
                     snap_record_corrected_valid_q, snap_record_corrected_bank_q, snap_record_corrected_set_q})
);

bind dbu_bank_arb dbu_bank_arb_power_checks u_power_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .req_valid     (req_valid),
  .launch_enable (u_launch_clock_gate.enable),
  .payload       ({req_op_q, req_src_q, req_kind_q, req_set_q, req_tag_q, req_ctx_q, req_flip_q})
);

bind dbu_counters dbu_counters_gate_checks #(.COUNTERS (COUNTERS)) u_gate_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .increment        (increment),
  .double_error     (|ecc_double_q),
  .single_error     (|ecc_single_q),
  .record_enable    (u_record_clock_gate.enable),
  .corrected_enable (u_corrected_clock_gate.enable),
  .record           ({record_valid_q, record_bank_q, record_set_q}),
  .corrected        ({corrected_valid_q, corrected_bank_q, corrected_set_q})
);

bind dbu_arm_order dbu_arm_order_power_checks u_power_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .accept          (accept),
  .issue_valid     (issue_valid),
  .arm_rsp_valid   (arm_rsp_valid),
  .slot_enable     (u_slot_clock_gate.enable),
  .rsp_enable      (u_rsp_clock_gate.enable),
  .withheld_enable (u_withheld_clock_gate.enable)
);

bind dbu_clock_gate dbu_clock_gate_power_checks u_power_checks (
  .clk         (clk),
  .test_enable (test_enable)
);
