diff --git a/rtl/dbu_ahb_regs.sv b/rtl/dbu_ahb_regs.sv
index 5d83474..b9d0b74 100644
--- a/rtl/dbu_ahb_regs.sv
+++ b/rtl/dbu_ahb_regs.sv
@@ -35,6 +35,9 @@ module dbu_ahb_regs (
   input  logic             snap_record_valid,
   input  logic [2:0]       snap_record_bank,
   input  logic [7:0]       snap_record_set,
+  input  logic             snap_corrected_valid,
+  input  logic [2:0]       snap_corrected_bank,
+  input  logic [7:0]       snap_corrected_set,
   input  logic             ecc_pending,
   output logic             irq_ack
 );
@@ -47,9 +50,10 @@ module dbu_ahb_regs (
   localparam logic [9:0] W_INJECT     = 10'h004;
   localparam logic [9:0] W_SNAPSHOT   = 10'h005;
   localparam logic [9:0] W_ECC_RECORD = 10'h006;
+  localparam logic [9:0] W_ECC_CORRECTED = 10'h007;
   localparam logic [9:0] W_COUNT0     = 10'h008;
 
-  localparam logic [31:0] ID_VALUE = 32'h4442_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4442_5502;
 
   logic        core_alive;
   logic        init_sync;
@@ -65,6 +69,7 @@ module dbu_ahb_regs (
   logic        core_word;
   logic        snap_starting;
   logic        error_access;
+  logic        core_read;
 
   logic        readyout_q;
   logic        resp_q;
@@ -134,7 +139,7 @@ module dbu_ahb_regs (
   assign transfer      = ahb_sel & ahb_trans[1] & ahb_ready;
   assign word          = ahb_addr[11:2];
   assign counter_word  = word[9:3] == W_COUNT0[9:3];
-  assign snapshot_word = counter_word | (word == W_ECC_RECORD);
+  assign snapshot_word = counter_word | (word == W_ECC_RECORD) | (word == W_ECC_CORRECTED);
   assign core_word     = snapshot_word | (word == W_INJECT) | (word == W_SNAPSHOT);
 
   // A SNAPSHOT write in its data phase makes SNAP_BUSY 1 for the read behind it.
@@ -148,6 +153,9 @@ module dbu_ahb_regs (
   // Data phase
   // ==========================================================================
 
+  // INJECT, SNAPSHOT, the records and the counters
+  assign core_read = (addr_q[9:3] == W_COUNT0[9:3]) | (addr_q[9:2] == W_INJECT[9:2]);
+
   // Writes complete without wait. Reads take one wait state, so that read
   // data come from a register and see every earlier write. An error takes
   // the two cycles of the protocol.
@@ -165,8 +173,15 @@ module dbu_ahb_regs (
       readyout_q   <= 1'b1;
     end else if (read_wait_q) begin
       read_wait_q <= 1'b0;
-      readyout_q  <= 1'b1;
       rdata_q     <= read_value;
+      // A core reset in the wait state may clear the snapshot while it is
+      // read, so a core-side read then ends in an error.
+      if (core_read && !core_alive) begin
+        error_wait_q <= 1'b1;
+        resp_q       <= 1'b1;
+      end else begin
+        readyout_q <= 1'b1;
+      end
     end else begin
       resp_q  <= 1'b0;
       write_q <= 1'b0;
@@ -200,6 +215,9 @@ module dbu_ahb_regs (
     if (!snap_busy_q && addr_q == W_ECC_RECORD) begin
       read_value = {snap_record_valid, 20'b0, snap_record_bank, snap_record_set};
     end
+    if (!snap_busy_q && addr_q == W_ECC_CORRECTED) begin
+      read_value = {snap_corrected_valid, 20'b0, snap_corrected_bank, snap_corrected_set};
+    end
     if (!snap_busy_q && addr_q[9:3] == W_COUNT0[9:3]) begin
       read_value = snap_count[addr_q[2:0]];
     end
diff --git a/rtl/dbu_counters.sv b/rtl/dbu_counters.sv
index d3f938e..b358622 100644
--- a/rtl/dbu_counters.sv
+++ b/rtl/dbu_counters.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// dbu_counters.sv : event counters, error record and snapshot
+// dbu_counters.sv : event counters, error records and snapshot
 // ============================================================================
 
 module dbu_counters
@@ -25,6 +25,9 @@ module dbu_counters
   output logic                        snap_record_valid,
   output logic [2:0]                  snap_record_bank,
   output logic [SET_W-1:0]            snap_record_set,
+  output logic                        snap_corrected_valid,
+  output logic [2:0]                  snap_corrected_bank,
+  output logic [SET_W-1:0]            snap_corrected_set,
 
   // double-error interrupt request, acknowledge from the fabric clock domain
   output logic                        ecc_pending,
@@ -52,6 +55,10 @@ module dbu_counters
   logic [2:0]                 record_bank_q;
   logic [SET_W-1:0]           record_set_q;
   logic [2:0]                 double_bank;
+  logic                       corrected_valid_q;
+  logic [2:0]                 corrected_bank_q;
+  logic [SET_W-1:0]           corrected_set_q;
+  logic [2:0]                 single_bank;
 
   logic                       snap_req_sync;
   logic                       snap_seen_low_q;
@@ -62,6 +69,9 @@ module dbu_counters
   logic                       snap_record_valid_q;
   logic [2:0]                 snap_record_bank_q;
   logic [SET_W-1:0]           snap_record_set_q;
+  logic                       snap_record_corrected_valid_q;
+  logic [2:0]                 snap_record_corrected_bank_q;
+  logic [SET_W-1:0]           snap_record_corrected_set_q;
 
   logic                       rsp_armed;
   logic                       rsp_spilled;
@@ -117,10 +127,14 @@ module dbu_counters
   // lowest bank wins when several report in one cycle
   always_comb begin
     double_bank = '0;
+    single_bank = '0;
     for (int g = NBANK - 1; g >= 0; g--) begin
       if (ecc_double_q[g]) begin
         double_bank = 3'(g);
       end
+      if (ecc_single_q[g]) begin
+        single_bank = 3'(g);
+      end
     end
   end
 
@@ -142,6 +156,22 @@ module dbu_counters
     end
   end
 
+  // ==========================================================================
+  // Corrected-error record
+  // ==========================================================================
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      corrected_valid_q <= 1'b0;
+      corrected_bank_q  <= '0;
+      corrected_set_q   <= '0;
+    end else if (|ecc_single_q) begin
+      corrected_valid_q <= 1'b1;
+      corrected_bank_q  <= single_bank;
+      corrected_set_q   <= ecc_set_q[single_bank];
+    end
+  end
+
   // ==========================================================================
   // Snapshot
   // ==========================================================================
@@ -181,11 +211,17 @@ module dbu_counters
       snap_record_valid_q <= 1'b0;
       snap_record_bank_q  <= '0;
       snap_record_set_q   <= '0;
+      snap_record_corrected_valid_q <= 1'b0;
+      snap_record_corrected_bank_q  <= '0;
+      snap_record_corrected_set_q   <= '0;
     end else begin
       snap_count_q        <= count_q;
       snap_record_valid_q <= record_valid_q;
       snap_record_bank_q  <= record_bank_q;
       snap_record_set_q   <= record_set_q;
+      snap_record_corrected_valid_q <= corrected_valid_q;
+      snap_record_corrected_bank_q  <= corrected_bank_q;
+      snap_record_corrected_set_q   <= corrected_set_q;
     end
   end
 
@@ -194,6 +230,9 @@ module dbu_counters
   assign snap_record_valid = snap_record_valid_q;
   assign snap_record_bank  = snap_record_bank_q;
   assign snap_record_set   = snap_record_set_q;
+  assign snap_corrected_valid = snap_record_corrected_valid_q;
+  assign snap_corrected_bank  = snap_record_corrected_bank_q;
+  assign snap_corrected_set   = snap_record_corrected_set_q;
 
   // ==========================================================================
   // Double-error interrupt request
diff --git a/rtl/dbu_top.sv b/rtl/dbu_top.sv
index 6ab3a31..621843f 100644
--- a/rtl/dbu_top.sv
+++ b/rtl/dbu_top.sv
@@ -154,6 +154,9 @@ module dbu_top
   logic                                  snap_record_valid;
   logic [2:0]                            snap_record_bank;
   logic [SET_W-1:0]                      snap_record_set;
+  logic                                  snap_corrected_valid;
+  logic [2:0]                            snap_corrected_bank;
+  logic [SET_W-1:0]                      snap_corrected_set;
   logic                                  ecc_pending;
   logic                                  irq_ack;
 
@@ -422,6 +425,9 @@ module dbu_top
     .snap_record_valid (snap_record_valid),
     .snap_record_bank  (snap_record_bank),
     .snap_record_set   (snap_record_set),
+    .snap_corrected_valid (snap_corrected_valid),
+    .snap_corrected_bank  (snap_corrected_bank),
+    .snap_corrected_set   (snap_corrected_set),
     .ecc_pending       (ecc_pending),
     .irq_ack           (irq_ack)
   );
@@ -453,6 +459,9 @@ module dbu_top
     .snap_record_valid (snap_record_valid),
     .snap_record_bank  (snap_record_bank),
     .snap_record_set   (snap_record_set),
+    .snap_corrected_valid (snap_corrected_valid),
+    .snap_corrected_bank  (snap_corrected_bank),
+    .snap_corrected_set   (snap_corrected_set),
     .ecc_pending       (ecc_pending),
     .irq_ack           (irq_ack)
   );
