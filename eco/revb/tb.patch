diff --git a/tb/dbu_ref_pkg.sv b/tb/dbu_ref_pkg.sv
index 5ad3dff..386cdb4 100644
--- a/tb/dbu_ref_pkg.sv
+++ b/tb/dbu_ref_pkg.sv
@@ -56,9 +56,10 @@ package dbu_ref_pkg;
   localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] REG_INJECT     = 12'h010;
   localparam logic [11:0] REG_SNAPSHOT   = 12'h014;
-  localparam logic [11:0] REG_ECC_RECORD = 12'h018;
-  localparam logic [11:0] REG_COUNT0     = 12'h020;
-  localparam logic [31:0] ID_VALUE       = 32'h4442_5501;
+  localparam logic [11:0] REG_ECC_RECORD    = 12'h018;
+  localparam logic [11:0] REG_ECC_CORRECTED = 12'h01C;
+  localparam logic [11:0] REG_COUNT0        = 12'h020;
+  localparam logic [31:0] ID_VALUE          = 32'h4442_5502;
 
   // register fields
   localparam int CTRL_SPILL_EN   = 0;
@@ -239,6 +240,8 @@ package dbu_ref_pkg;
     int unsigned     count[COUNTERS];
     logic [255:0]    history[$];
     int              history_edge[$];
+    logic [31:0]     corrected_may[$];
+    logic [31:0]     corrected_copy[$];
 
     function new();
       errors = 0;
@@ -279,6 +282,8 @@ package dbu_ref_pkg;
       end
       mark_next = 0;
       last_mark_status = -1;
+      corrected_may = '{32'h0};
+      corrected_copy = '{32'h0};
     endfunction
 
     // ------------------------------------------------------------------------
@@ -334,6 +339,52 @@ package dbu_ref_pkg;
       end
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Corrected-error record
+    // ------------------------------------------------------------------------
+
+    // The bench names the reads that correct, since the model keeps no slot
+    // contents. Each list holds every value that the record or its copy can
+    // hold.
+    function logic [31:0] corrected_value(int bank, int set);
+      return {1'b1, 20'b0, 3'(bank), 8'(set)};
+    endfunction
+
+    function void corrected(int bank, int set);
+      corrected_may = '{corrected_value(bank, set)};
+    endfunction
+
+    // the last of several reads whose order the bench does not fix
+    function void corrected_any(int banks[$], int sets[$]);
+      corrected_may.delete();
+      foreach (banks[i]) begin
+        corrected_may.push_back(corrected_value(banks[i], sets[i]));
+      end
+    endfunction
+
+    function void snapshot();
+      corrected_copy = corrected_may;
+    endfunction
+
+    function string corrected_names();
+      string text;
+      text = "";
+      foreach (corrected_copy[i]) begin
+        text = {text, (i == 0) ? "" : " or ", $sformatf("%h", corrected_copy[i])};
+      end
+      return text;
+    endfunction
+
+    function void check_corrected(logic [31:0] seen, string what);
+      foreach (corrected_copy[i]) begin
+        if (seen === corrected_copy[i]) begin
+          return;
+        end
+      end
+      error($sformatf("%s: ECC_CORRECTED reads %h, expected %s", what, seen,
+                      (corrected_copy.size() > 4) ? $sformatf("one of %0d corrected sets", corrected_copy.size()) : corrected_names()));
+    endfunction
+
     // ------------------------------------------------------------------------
     // Monitor lookup and presence
     // ------------------------------------------------------------------------
diff --git a/tb/dbu_tb.sv b/tb/dbu_tb.sv
index 9b2c87a..2477c20 100644
--- a/tb/dbu_tb.sv
+++ b/tb/dbu_tb.sv
@@ -891,7 +891,7 @@ module dbu_tb;
   endtask
 
   // Copy the counters, wait for SNAP_BUSY to clear and compare every
-  // counter and the error record with the model.
+  // counter and both error records with the model.
   task automatic snapshot_check(string what);
     int unsigned seen [COUNTERS];
     logic [31:0] data;
@@ -906,6 +906,13 @@ module dbu_tb;
     end
     model.check_snapshot(seen, first_edge, last_edge);
     expect_read(REG_ECC_RECORD, ecc_record_expected, {what, ", ECC_RECORD"});
+    expect_corrected(what);
+  endtask
+
+  task automatic expect_corrected(string what);
+    logic [31:0] data;
+    reg_read(REG_ECC_CORRECTED, data);
+    model.check_corrected(data, what);
   endtask
 
   // Write SNAPSHOT and wait for SNAP_BUSY to clear.
@@ -921,12 +928,14 @@ module dbu_tb;
     if (data[STAT_SNAP_BUSY]) begin
       model.error($sformatf("%s: SNAP_BUSY still set after 40 reads", what));
     end
+    model.snapshot();
   endtask
 
-  // A snapshot, then ECC_RECORD and the double-error count alone.
+  // A snapshot, then both error records and the double-error count alone.
   task automatic record_check(string what);
     snapshot_request(what);
     expect_read(REG_ECC_RECORD, ecc_record_expected, {what, ", ECC_RECORD"});
+    expect_corrected(what);
     expect_read(REG_COUNT0 + 12'h1C, model.count[7], {what, ", COUNT7"});
   endtask
 
@@ -1003,6 +1012,10 @@ module dbu_tb;
   task automatic core_reset_assert(real phase);
     @(posedge clk);
     #(period_ns * phase);
+    core_reset_fall();
+  endtask
+
+  task automatic core_reset_fall();
     rst_n = 1'b0;
     model.reset();
     foreach (waiting[i]) begin
@@ -1070,6 +1083,106 @@ module dbu_tb;
     model.spill_en_may[1] = 1'b1;
   endtask
 
+  // A single error corrected by a miss and then removed by the disarm of
+  // its monitor, which writes the row back. Both reads count.
+  task automatic corrected_and_removed(int bank, int set, int ctx, string what);
+    logic [45:0] line;
+    inject(1);
+    line = fresh_line(bank, set);
+    arm_now(OP_ARM, line, ctx, KIND_ACCESS, ST_ARMED, {what, ", marked arm"});
+    expect_injection_done();
+    lookups_of_set(bank, set, 1);
+    arm_now(OP_DISARM, line, ctx, 0, ST_REMOVED, {what, ", disarm of the marked monitor"});
+    model.count[6] += 2;
+    model.corrected(bank, set);
+  endtask
+
+  // Reads of ECC_CORRECTED from the release of rst_n on. Each gives ERROR
+  // while the core sweeps, and the first that completes OKAY must find the
+  // copy cleared.
+  task automatic first_read_after_core_reset(string what);
+    logic [31:0] data;
+    bit          error_seen;
+    int          refused;
+    refused = 0;
+    ahb_align();
+    do begin
+      ahb_access(1'b0, REG_ECC_CORRECTED, '0, 3'd2, data, error_seen);
+      refused += error_seen;
+    end while (error_seen && refused < 400);
+    if (error_seen) begin
+      model.error($sformatf("%s: ECC_CORRECTED still gives ERROR after %0d reads", what, refused));
+    end else if (refused == 0) begin
+      model.error($sformatf("%s: the first read of ECC_CORRECTED after the release of rst_n gave OKAY during the sweep", what));
+    end else begin
+      model.check_corrected(data, {what, ", first read once the core is ready"});
+    end
+  endtask
+
+  // A core-side read with rst_n falling fall_ns after the hclk edge that
+  // accepts it. The fall is moved at least 30 ps away from a clk edge,
+  // where the port monitor would race it.
+  task automatic read_meets_core_reset(logic [11:0] addr, real fall_ns, string what);
+    logic [31:0] data;
+    bit          error_seen;
+    int          edges;
+    ahb_sel = 1'b1;
+    ahb_trans = 2'b10;
+    ahb_write = 1'b0;
+    ahb_addr = addr;
+    ahb_size = 3'd2;
+    do begin
+      @(posedge hclk);
+    end while (ahb_ready !== 1'b1);
+    edges = 0;
+    fork
+      begin
+        #(fall_ns);
+        while ($realtime - edge_time < 0.03 || $realtime - edge_time > period_ns - 0.03) begin
+          #0.05;
+        end
+        core_reset_fall();
+      end
+      begin
+        #(AHB_DRIVE_NS);
+        ahb_sel = 1'b0;
+        ahb_trans = 2'b00;
+        do begin
+          @(posedge hclk);
+          edges++;
+        end while (ahb_ready !== 1'b1);
+        data = ahb_rdata;
+        error_seen = (ahb_resp !== 1'b0);
+        #(AHB_DRIVE_NS);
+      end
+    join
+    if (!error_seen) begin
+      model.error($sformatf("%s: the read completed OKAY with %h, expected ERROR", what, data));
+    end
+    $display("NOTE core_reset: %s, response after %0d hclk edges", what, edges);
+  endtask
+
+  // rst_n falls in the wait state of reads of ECC_CORRECTED and of
+  // counters, at three points before the hclk edge that ends it, each
+  // time with a copy and counters that are not zero.
+  task automatic wait_state_resets();
+    logic [11:0] addrs [6] = '{REG_ECC_CORRECTED, REG_COUNT0, REG_ECC_CORRECTED, REG_COUNT0 + 12'h8,
+                               REG_ECC_CORRECTED, REG_COUNT0 + 12'h18};
+    real         falls [6] = '{0.3, 0.3, 1.0, 1.0, 1.8, 1.8};
+    for (int k = 0; k < 6; k++) begin
+      string what;
+      what = $sformatf("rst_n falling %.1f ns after the read of register %h was accepted", falls[k], addrs[k]);
+      corrected_and_removed(k, 40 + k, 222 + k, what);
+      snapshot_check({what, ", before"});
+      read_meets_core_reset(addrs[k], falls[k], what);
+      step(3);
+      core_reset_release(0.3 + 0.1 * k);
+      first_read_after_core_reset(what);
+      wait_core_ready();
+      snapshot_check({what, ", after the release"});
+    end
+  endtask
+
   // ==========================================================================
   // Run: latency
   // ==========================================================================
@@ -1447,6 +1560,58 @@ module dbu_tb;
     end
   endtask
 
+  // Every entry of a slice holds a spilled monitor, the even entries from
+  // one bank and the odd ones from the other, the banks swapping in the
+  // second round. Each is looked up twice, the second lookup meeting the
+  // bank one cycle behind the first, so that the entry is cleared in the
+  // cycle in which the second one matches it. Each monitor wakes once.
+  task automatic spill_lookup_pairs(int slice, int round);
+    int          banks [2];
+    int          sets [2];
+    logic [45:0] lines [SPILL_DEPTH];
+    int          wakes [SPILL_DEPTH];
+    int          ids [$];
+    int          expected [$];
+    int          misplaced;
+    banks[0] = 2 * slice + round;
+    banks[1] = 2 * slice + 1 - round;
+    sets[0] = 150 + 8 * slice + 2 * round;
+    sets[1] = sets[0] + 1;
+    for (int i = 0; i < 2 * WAYS; i++) begin
+      ids.push_back(push_arm(OP_ARM, random_tag_line(banks[i / WAYS], sets[i / WAYS]), 192 + i, KIND_ACCESS));
+      expected.push_back(ST_ARMED);
+    end
+    for (int e = 0; e < SPILL_DEPTH; e++) begin
+      lines[e] = random_tag_line(banks[e % 2], sets[e % 2]);
+      wakes[e] = handoff_count[200 + e];
+      ids.push_back(push_arm(OP_ARM, lines[e], 200 + e, KIND_ACCESS));
+      expected.push_back(ST_ARMED_SPILL);
+    end
+    expect_all(ids, expected, $sformatf("spill entries of slice %0d for lookups one cycle apart", slice));
+    step(4);
+
+    misplaced = 0;
+    for (int e = 0; e < SPILL_DEPTH; e++) begin
+      int first;
+      int second;
+      first = push_lookup(0, lines[e], 1);
+      step(1);
+      second = push_lookup(1 + e % 4, lines[e], 0);
+      wait_quiet();
+      step(4);
+      if (!lookup_edge.exists(first) || !lookup_edge.exists(second) || lookup_edge[second] - lookup_edge[first] != 1) begin
+        misplaced++;
+      end
+    end
+    settle();
+    for (int e = 0; e < SPILL_DEPTH; e++) begin
+      expect_wakes(200 + e, wakes[e] + 1, $sformatf("spill entry %0d of slice %0d round %0d looked up twice one cycle apart", e, slice, round));
+    end
+    if (misplaced > 0) begin
+      $display("NOTE spill: %0d lookup pairs of slice %0d were not accepted one edge apart", misplaced, slice);
+    end
+  endtask
+
   // A spilled monitor armed again, the second arm meeting the bank one or
   // two cycles after the first, must keep one entry. With the slice's spill
   // buffer empty, SPILL_DEPTH - 1 more arms then spill and the next is
@@ -1618,13 +1783,20 @@ module dbu_tb;
       spill_pairs(slice);
       resolve();
     end
+    for (int slice = 0; slice < SLICES; slice++) begin
+      for (int round = 0; round < 2; round++) begin
+        spill_lookup_pairs(slice, round);
+        resolve();
+      end
+    end
 
-    // a spilled monitor looked up twice a few cycles apart fires once
-    for (int bank = 2; bank <= 3; bank++) begin
+    // a spilled monitor looked up twice a few cycles apart fires once, in
+    // each bank of every slice
+    for (int bank = 0; bank < BANKS; bank++) begin
       int set;
       set = 40 + bank;
       for (int way = 0; way < WAYS; way++) begin
-        arm_now(OP_ARM, fresh_line(bank, set), 100 + 4 * bank + way, KIND_ACCESS, ST_ARMED, "spill fill");
+        arm_now(OP_ARM, fresh_line(bank, set), 60 + 4 * bank + way, KIND_ACCESS, ST_ARMED, "spill fill");
       end
       for (int gap = 0; gap <= 4; gap++) begin
         int first;
@@ -1936,6 +2108,7 @@ module dbu_tb;
     settle();
     expect_wakes(marked_ctx, marked_wakes + 1, "monitor with a single error beside a free way");
     model.count[6] += 6;
+    model.corrected(bank, set);
     snapshot_check($sformatf("single error counted beside a spilled monitor, bank %0d half %0d", bank, half));
   endtask
 
@@ -2229,6 +2402,7 @@ module dbu_tb;
     expect_injection_done();
     lookups_of_set(1, 200, 5);
     model.count[6] = 5;
+    model.corrected(1, 200);
     snapshot_check("five reads of a corrected row");
     lines[1] = fresh_line(1, 200);
     arm_now(OP_ARM, lines[1], 65, KIND_WRITE, ST_ARMED, "arm that writes the corrected row");
@@ -2288,10 +2462,16 @@ module dbu_tb;
 
     ecc_record_fields();
     corrected_near_misses();
+    double_left_idle();
     resolve();
     double_behind_arm();
     single_error_keys();
     resolve();
+    corrected_record();
+    corrected_banks_together();
+    corrected_in_both_srams();
+    corrected_beside_double();
+    resolve();
     snapshot_check("ecc");
   endtask
 
@@ -2420,6 +2600,7 @@ module dbu_tb;
             settle();
             expect_wakes(ctx, wakes_so_far, "lookup after the disarm of a monitor with a single error");
             model.count[6] += 2;
+            model.corrected(bank, set);
           end else begin
             // An arm one context bit away is a new monitor. Placed in the
             // same SRAM as the error it writes the corrected row back.
@@ -2438,6 +2619,7 @@ module dbu_tb;
             expect_wakes(ctx, wakes_so_far + 1, "device write after the update of a monitor with a single error");
             expect_wakes(near_ctx, near_wakes + 1, "device write to a monitor one context bit away");
             model.count[6] += (way % 2 == 1) ? 2 : 1;
+            model.corrected(bank, set);
           end
         end
       end
@@ -2481,6 +2663,335 @@ module dbu_tb;
         settle();
         expect_wakes(ctx, wakes_so_far + 1, $sformatf("line of a corrected slot, bank %0d way %0d", bank, way));
         model.count[6] += 36;
+        model.corrected(bank, set);
+      end
+    end
+  endtask
+
+  // A single error in a set of each bank, the sets giving every set bit
+  // both values. The read that corrects it must not show in ECC_CORRECTED
+  // before the next snapshot. A write to the register changes nothing, and
+  // a read while SNAP_BUSY is set gives ERROR.
+  task automatic corrected_record();
+    logic [7:0]  sets [BANKS] = '{8'h01, 8'hFE, 8'h80, 8'h7F, 8'h55, 8'hAA, 8'h33, 8'hCC};
+    logic [31:0] data;
+    bit          error_seen;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      logic [45:0] line;
+      int          set;
+      int          ctx;
+      int          wakes_so_far;
+      set = int'(sets[bank]);
+      ctx = 40 + bank;
+      wakes_so_far = handoff_count[ctx];
+      inject(1);
+      line = fresh_line(bank, set);
+      arm_now(OP_ARM, line, ctx, KIND_DEVICE, ST_ARMED, "arm with a single error for ECC_CORRECTED");
+      expect_injection_done();
+      lookups_of_set(bank, set, 1);
+      model.count[6]++;
+      expect_corrected($sformatf("corrected read in bank %0d set %h, before the snapshot", bank, set));
+      model.corrected(bank, set);
+      snapshot_check($sformatf("corrected read in bank %0d set %h", bank, set));
+
+      // the lookup that fires the monitor writes the row back
+      void'(push_lookup(1 + bank % 4, line, 0));
+      wait_quiet();
+      settle();
+      expect_wakes(ctx, wakes_so_far + 1, $sformatf("monitor with a single error in bank %0d set %h", bank, set));
+      model.count[6]++;
+    end
+
+    reg_write(REG_ECC_CORRECTED, 32'hFFFF_FFFF);
+    expect_corrected("ECC_CORRECTED after a write of all ones");
+    reg_write(REG_SNAPSHOT, 32'h1);
+    ahb_access(1'b0, REG_ECC_CORRECTED, '0, 3'd2, data, error_seen);
+    if (!error_seen) begin
+      model.error("read of ECC_CORRECTED right after a write to SNAPSHOT gave OKAY, expected ERROR while SNAP_BUSY");
+    end
+    snapshot_check("ECC_CORRECTED after a write and a busy read");
+  endtask
+
+  // Single errors in two to five banks, read by lookups accepted at one
+  // edge so that the banks correct in the same cycle. The lowest global
+  // bank is recorded, first for misses of the sets and then for the
+  // lookups that fire the marked monitors and write the rows back.
+  task automatic corrected_together(int banks [$], int first_port, string what);
+    logic [45:0] lines [$];
+    int          sets [$];
+    int          ctxs [$];
+    int          wakes [$];
+    int          ids [$];
+    foreach (banks[i]) begin
+      sets.push_back(140 + 11 * i + banks[i]);
+      ctxs.push_back(50 + i);
+      wakes.push_back(handoff_count[50 + i]);
+      inject(1);
+      lines.push_back(fresh_line(banks[i], sets[i]));
+      arm_now(OP_ARM, lines[i], ctxs[i], KIND_ACCESS, ST_ARMED, {what, ", marked arm"});
+      expect_injection_done();
+    end
+    wait_quiet();
+
+    for (int round = 0; round < 2; round++) begin
+      string reads;
+      if (round == 0) begin
+        reads = {what, ", misses"};
+      end else begin
+        reads = {what, ", lookups that fire"};
+      end
+      ids.delete();
+      foreach (banks[i]) begin
+        ids.push_back(push_lookup((first_port + i + round) % PORTS, (round == 0) ? fresh_line(banks[i], sets[i]) : lines[i], 0));
+      end
+      wait_quiet();
+      settle();
+      model.count[6] += banks.size();
+      corrected_last(banks, sets, ids, reads);
+      snapshot_check(reads);
+    end
+    foreach (banks[i]) begin
+      expect_wakes(ctxs[i], wakes[i] + 1, $sformatf("%s, monitor in bank %0d", what, banks[i]));
+    end
+  endtask
+
+  // The record after reads that were meant to meet their banks at one edge:
+  // the lowest bank among those accepted last.
+  function automatic void corrected_last(int banks [$], int sets [$], int ids [$], string what);
+    int last;
+    int pick;
+    last = -1;
+    foreach (ids[i]) begin
+      if (!lookup_edge.exists(ids[i])) begin
+        model.error($sformatf("%s: lookup %0d was not accepted", what, ids[i]));
+        return;
+      end
+      last = (lookup_edge[ids[i]] > last) ? lookup_edge[ids[i]] : last;
+    end
+    pick = -1;
+    foreach (ids[i]) begin
+      if (lookup_edge[ids[i]] != last) begin
+        $display("NOTE ecc: %s: lookups accepted at edges %0d and %0d, meant at one edge", what, lookup_edge[ids[i]], last);
+      end else if (pick < 0 || banks[i] < banks[pick]) begin
+        pick = i;
+      end
+    end
+    model.corrected(banks[pick], sets[pick]);
+  endfunction
+
+  task automatic corrected_banks_together();
+    int pairs [12] = '{0, 1,  3, 2,  4, 7,  6, 5,  1, 6,  5, 0};
+    for (int p = 0; p < 6; p++) begin
+      corrected_together('{pairs[2 * p], pairs[2 * p + 1]}, p,
+                         $sformatf("banks %0d and %0d correcting in one cycle", pairs[2 * p], pairs[2 * p + 1]));
+    end
+    corrected_together('{6, 3, 7, 4, 5}, 0, "banks 3 to 7 correcting in one cycle");
+  endtask
+
+  // A single error in each SRAM of one set. Two ways, one in each SRAM, are
+  // freed, and two marked arms take them in turn. The second arm reads the
+  // first error, and each later read counts once, whether it corrects one
+  // SRAM or both, until the lookups that fire the marked monitors write
+  // their rows back.
+  task automatic corrected_in_both_srams();
+    int first_ways [4]  = '{0, 0, 1, 1};
+    int second_ways [4] = '{2, 3, 2, 3};
+    int case_banks [4]  = '{2, 5, 0, 7};
+    for (int k = 0; k < 4; k++) begin
+      logic [45:0] ways [WAYS];
+      logic [45:0] marked [2];
+      int          ids [$];
+      int          expected [$];
+      int          bank;
+      int          set;
+      int          wakes [2];
+      string       what;
+      bank = case_banks[k];
+      set = 170 + 4 * k;
+      what = $sformatf("single errors in ways %0d and %0d of bank %0d set %0d", first_ways[k], second_ways[k], bank, set);
+      for (int w = 0; w < WAYS; w++) begin
+        ways[w] = fresh_line(bank, set);
+        ids.push_back(push_arm(OP_ARM, ways[w], 10 + 6 * k + w, KIND_ACCESS));
+        expected.push_back(ST_ARMED);
+      end
+      ids.push_back(push_arm(OP_DISARM, ways[first_ways[k]], 10 + 6 * k + first_ways[k], 0));
+      expected.push_back(ST_REMOVED);
+      ids.push_back(push_arm(OP_DISARM, ways[second_ways[k]], 10 + 6 * k + second_ways[k], 0));
+      expected.push_back(ST_REMOVED);
+      expect_all(ids, expected, {what, ", full set with two ways freed"});
+      step(12);
+
+      for (int m = 0; m < 2; m++) begin
+        inject(1);
+        marked[m] = fresh_line(bank, set);
+        wakes[m] = handoff_count[14 + 6 * k + m];
+        arm_now(OP_ARM, marked[m], 14 + 6 * k + m, KIND_ACCESS, ST_ARMED, $sformatf("%s, marked arm %0d", what, m));
+        expect_injection_done();
+      end
+      model.count[6]++;
+      model.corrected(bank, set);
+      snapshot_check({what, ", the second marked arm read the first error"});
+
+      lookups_of_set(bank, set, 1);
+      model.count[6]++;
+      snapshot_check({what, ", one read correcting both SRAMs"});
+
+      // the first marked monitor fires and its SRAM is written back
+      void'(push_lookup(1 + k % 4, marked[0], 0));
+      wait_quiet();
+      settle();
+      lookups_of_set(bank, set, 1);
+      model.count[6] += 2;
+      snapshot_check({what, ", a read that fires the first and corrects both, then a read of the second"});
+
+      void'(push_lookup(1 + (k + 1) % 4, marked[1], 0));
+      wait_quiet();
+      settle();
+      lookups_of_set(bank, set, 1);
+      model.count[6]++;
+      snapshot_check({what, ", both written back"});
+      expect_wakes(14 + 6 * k, wakes[0] + 1, {what, ", first marked monitor"});
+      expect_wakes(15 + 6 * k, wakes[1] + 1, {what, ", second marked monitor"});
+    end
+  endtask
+
+  // A single error in SRAM a and a double error in SRAM b of one set. One
+  // miss then corrects the first and clears the second, so both records and
+  // both error counters move. The lookup that fires the first marked
+  // monitor writes its row back, and the double error wakes nothing.
+  task automatic corrected_beside_double();
+    int first_ways [2]  = '{1, 0};
+    int second_ways [2] = '{2, 3};
+    int case_banks [2]  = '{3, 4};
+    for (int k = 0; k < 2; k++) begin
+      logic [45:0] ways [WAYS];
+      logic [45:0] marked [2];
+      int          ids [$];
+      int          expected [$];
+      int          bank;
+      int          set;
+      int          wakes [2];
+      string       what;
+      bank = case_banks[k];
+      set = 190 + k;
+      what = $sformatf("single error in way %0d and double error in way %0d of bank %0d set %0d", first_ways[k], second_ways[k], bank, set);
+      for (int w = 0; w < WAYS; w++) begin
+        ways[w] = fresh_line(bank, set);
+        ids.push_back(push_arm(OP_ARM, ways[w], 236 + 6 * k + w, KIND_ACCESS));
+        expected.push_back(ST_ARMED);
+      end
+      ids.push_back(push_arm(OP_DISARM, ways[first_ways[k]], 236 + 6 * k + first_ways[k], 0));
+      expected.push_back(ST_REMOVED);
+      ids.push_back(push_arm(OP_DISARM, ways[second_ways[k]], 236 + 6 * k + second_ways[k], 0));
+      expected.push_back(ST_REMOVED);
+      expect_all(ids, expected, {what, ", full set with two ways freed"});
+      step(12);
+
+      for (int m = 0; m < 2; m++) begin
+        inject(1 + m);
+        marked[m] = fresh_line(bank, set);
+        wakes[m] = handoff_count[240 + 6 * k + m];
+        arm_now(OP_ARM, marked[m], 240 + 6 * k + m, KIND_ACCESS, ST_ARMED, $sformatf("%s, marked arm %0d", what, m));
+        expect_injection_done();
+      end
+      model.count[6]++;
+      model.corrected(bank, set);
+      snapshot_check({what, ", the double-error arm read the single error"});
+
+      lookups_of_set(bank, set, 1);
+      model.count[6]++;
+      model.count[7]++;
+      ecc_record_expected = {1'b1, 20'b0, 3'(bank), 8'(set)};
+      snapshot_check({what, ", one read correcting one and clearing the other"});
+      expect_read(REG_IRQ_STATUS, 32'h1, {"IRQ_STATUS after a ", what});
+      reg_write(REG_IRQ_STATUS, 32'h1);
+
+      void'(push_lookup(1 + k, marked[0], 0));
+      wait_quiet();
+      settle();
+      void'(push_lookup(3 - k, marked[1], 0));
+      lookups_of_set(bank, set, 1);
+      wait_quiet();
+      settle();
+      model.count[6]++;
+      snapshot_check({what, ", the single error written back"});
+      expect_wakes(240 + 6 * k, wakes[0] + 1, {what, ", monitor with the single error"});
+      expect_wakes(241 + 6 * k, wakes[1], {what, ", monitor with the double error"});
+    end
+  endtask
+
+  // A double error marked into ways 1 to 3 of a set in every bank (the
+  // double errors of each bank below take way 0), with no operation on the
+  // set until a miss reads it well after the arm. The miss must clear the
+  // slot, count it once and record it, and a miss of another set of the
+  // bank, one or two cycles behind it, must leave that set's four monitors
+  // armed.
+  task automatic double_left_idle();
+    for (int bank = 0; bank < BANKS; bank++) begin
+      logic [45:0] others [WAYS];
+      int          ids [$];
+      int          expected [$];
+      int          other_wakes [WAYS];
+      int          misplaced;
+      for (int w = 0; w < WAYS; w++) begin
+        others[w] = fresh_line(bank, 112 + bank);
+        other_wakes[w] = handoff_count[180 + w];
+        ids.push_back(push_arm(OP_ARM, others[w], 180 + w, KIND_ACCESS));
+        expected.push_back(ST_ARMED);
+      end
+      expect_all(ids, expected, "full set beside double errors left idle");
+      misplaced = 0;
+
+      for (int way = 1; way < WAYS; way++) begin
+        logic [45:0] line;
+        int          set;
+        int          ctx;
+        int          first;
+        int          second;
+        int          distance;
+        set = 48 + WAYS * bank + way;
+        ctx = 20 + 3 * bank + way - 1;
+        distance = 1 + way % 2;
+        ids.delete();
+        expected.delete();
+        for (int i = 0; i < way; i++) begin
+          ids.push_back(push_arm(OP_ARM, fresh_line(bank, set), 200 + 6 * bank + way * (way - 1) / 2 + i, KIND_ACCESS));
+          expected.push_back(ST_ARMED);
+        end
+        expect_all(ids, expected, "way ahead of a double error left idle");
+        inject(2);
+        line = fresh_line(bank, set);
+        arm_now(OP_ARM, line, ctx, KIND_ACCESS, ST_ARMED, $sformatf("arm with a double error into way %0d", way));
+        expect_injection_done();
+        step(20);
+
+        first = push_lookup(0, fresh_line(bank, set), 1);
+        step(distance);
+        second = push_lookup(1 + way, fresh_line(bank, 112 + bank), 0);
+        wait_quiet();
+        settle();
+        if (!lookup_edge.exists(first) || !lookup_edge.exists(second) || lookup_edge[second] - lookup_edge[first] != distance) begin
+          misplaced++;
+        end
+        void'(push_lookup(1 + way, line, 0));
+        wait_quiet();
+        settle();
+        expect_wakes(ctx, 0, $sformatf("double error left idle in bank %0d way %0d", bank, way));
+        model.count[7]++;
+        ecc_record_expected = {1'b1, 20'b0, 3'(bank), 8'(set)};
+        record_check($sformatf("double error left idle in bank %0d way %0d", bank, way));
+      end
+
+      for (int w = 0; w < WAYS; w++) begin
+        void'(push_lookup(1 + w, others[w], 0));
+      end
+      wait_quiet();
+      settle();
+      for (int w = 0; w < WAYS; w++) begin
+        expect_wakes(180 + w, other_wakes[w] + 1, $sformatf("way %0d of a set read behind double errors in bank %0d", w, bank));
+      end
+      if (misplaced > 0) begin
+        $display("NOTE ecc: %0d misses of bank %0d were not accepted at the distance meant behind a double error", misplaced, bank);
       end
     end
   endtask
@@ -2685,11 +3196,15 @@ module dbu_tb;
     logic [63:0] masks [$];
     int          ids [$];
     int          targets [$];
+    int          banks [$];
+    int          sets [$];
     int          reads;
     reads = 0;
     foreach (slot_cases[i]) begin
       if (slot_cases[i].way == way) begin
         targets.push_back(i);
+        banks.push_back(slot_cases[i].bank);
+        sets.push_back(slot_cases[i].set);
         keys.push_back(slot_key(slot_cases[i].line, slot_cases[i].ctx));
         masks.push_back(64'(1) << slot_cases[i].position);
       end
@@ -2770,6 +3285,7 @@ module dbu_tb;
                    {c.by_disarm ? "lookup after the disarm" : "lookup", " of a monitor with a single error in ", slot_place(c)});
     end
     model.count[6] += reads;
+    model.corrected_any(banks, sets);
   endtask
 
   // --------------------------------------------------------------------------
@@ -2975,6 +3491,57 @@ module dbu_tb;
     end
   end
 
+  // Single errors in both ways of SRAM a of a set, and then in all four
+  // ways. Each read of the set counts once, however many slots it corrects.
+  // Each lookup that fires a monitor writes its own SRAM row back, so the
+  // reads behind it correct fewer slots, and the last one none.
+  task automatic corrected_in_every_slot();
+    for (int bank = 0; bank < BANKS; bank++) begin
+      logic [45:0] lines [WAYS];
+      logic [43:0] keys [$];
+      logic [63:0] masks [$];
+      int          ids [$];
+      int          expected [$];
+      int          wakes [WAYS];
+      int          set;
+      string       what;
+      set = 200 + 3 * bank;
+      what = $sformatf("single errors in every way of bank %0d set %0d", bank, set);
+      for (int w = 0; w < WAYS; w++) begin
+        lines[w] = fresh_line(bank, set);
+        wakes[w] = handoff_count[100 + WAYS * bank + w];
+        ids.push_back(push_arm(OP_ARM, lines[w], 100 + WAYS * bank + w, KIND_ACCESS));
+        expected.push_back(ST_ARMED);
+      end
+      expect_all(ids, expected, {what, ", arms"});
+
+      for (int half = 0; half < 2; half++) begin
+        keys.delete();
+        masks.delete();
+        for (int w = 2 * half; w < 2 * half + 2; w++) begin
+          keys.push_back(slot_key(lines[w], 100 + WAYS * bank + w));
+          masks.push_back(64'(1) << ((7 * bank + 16 * w + 5) % SLOT_BITS));
+        end
+        corrupt(keys, masks, $sformatf("%s, SRAM %s", what, (half == 0) ? "a" : "b"));
+        void'(push_class_lookup(fresh_line(bank, set), rng.below(3)));
+        wait_quiet();
+        step(12);
+        model.count[6]++;
+        model.corrected(bank, set);
+        snapshot_check($sformatf("%s, one read of %0d corrected slots", what, 2 + 2 * half));
+      end
+
+      for (int w = 0; w < WAYS; w++) begin
+        void'(push_lookup(1 + w, lines[w], 0));
+        wait_quiet();
+        settle();
+        expect_wakes(100 + WAYS * bank + w, wakes[w] + 1, $sformatf("%s, way %0d", what, w));
+      end
+      model.count[6] += 3;
+      snapshot_check({what, ", each written back"});
+    end
+  endtask
+
   task automatic run_ecc_slots();
     wake_policy = WAKE_TAKE;
     irq_allowed = 1'b0;
@@ -2982,6 +3549,8 @@ module dbu_tb;
     expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the single errors");
     double_errors();
     resolve();
+    corrected_in_every_slot();
+    resolve();
     snapshot_check("ecc_slots");
     $display("NOTE ecc_slots: %0d single errors (every bit of every way of every bank, under a lookup and under a disarm), %0d double errors",
              SINGLE_ROUNDS * SETS_PER_ROUND * BANKS * WAYS, double_count);
@@ -2992,8 +3561,8 @@ module dbu_tb;
   // ==========================================================================
 
   task automatic run_ahb();
-    logic [11:0] unmapped [4] = '{12'h01C, 12'h040, 12'h100, 12'hFFC};
-    logic [11:0] core_side [4] = '{REG_INJECT, REG_SNAPSHOT, REG_ECC_RECORD, REG_COUNT0 + 12'h1C};
+    logic [11:0] unmapped [4] = '{12'h05C, 12'h040, 12'h100, 12'hFFC};
+    logic [11:0] core_side [5] = '{REG_INJECT, REG_SNAPSHOT, REG_ECC_RECORD, REG_ECC_CORRECTED, REG_COUNT0 + 12'h1C};
     bit error_seen;
     logic [31:0] data;
     wake_policy = WAKE_RANDOM;
@@ -3006,6 +3575,7 @@ module dbu_tb;
     expect_read(REG_INJECT, 32'h0, "INJECT");
     expect_read(REG_SNAPSHOT, 32'h0, "SNAPSHOT");
     expect_read(REG_ECC_RECORD, 32'h0, "ECC_RECORD after reset");
+    expect_read(REG_ECC_CORRECTED, 32'h0, "ECC_CORRECTED after reset");
     for (int i = 0; i < COUNTERS; i++) begin
       expect_read(REG_COUNT0 + 12'(4 * i), 32'h0, "counter before any snapshot");
     end
@@ -3019,6 +3589,8 @@ module dbu_tb;
     expect_read(REG_ID, ID_VALUE, "ID after a write");
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     expect_read(REG_STATUS, 32'h1, "STATUS after a write");
+    reg_write(REG_ECC_CORRECTED, 32'hFFFF_FFFF);
+    expect_read(REG_ECC_CORRECTED, 32'h0, "ECC_CORRECTED after a write");
 
     // CTRL
     set_ctrl(32'h3);
@@ -3090,6 +3662,12 @@ module dbu_tb;
       model.error("read of COUNT0 right after a write to SNAPSHOT gave OKAY, expected ERROR while SNAP_BUSY");
     end
     snapshot_check("after a busy read");
+    reg_write(REG_SNAPSHOT, 32'h1);
+    ahb_access(1'b0, REG_ECC_CORRECTED, '0, 3'd2, data, error_seen);
+    if (!error_seen) begin
+      model.error("read of ECC_CORRECTED right after a write to SNAPSHOT gave OKAY, expected ERROR while SNAP_BUSY");
+    end
+    snapshot_check("after a busy read of ECC_CORRECTED");
     snapshot_exact();
 
     // core-side registers while the core is in reset and sweeping
@@ -3110,6 +3688,7 @@ module dbu_tb;
     step(8);
     ahb_align();
     expect_error(1'b0, REG_COUNT0, 3'd2, "core sweeping");
+    expect_error(1'b0, REG_ECC_CORRECTED, 3'd2, "core sweeping");
     read_status(data);
     if (data[STAT_CORE_READY]) begin
       model.error("CORE_READY set during the sweep");
@@ -3165,6 +3744,11 @@ module dbu_tb;
       model.error($sformatf("SNAPSHOT write and COUNT0 read back to back answered %s and %s, expected OKAY and ERROR",
                             error0 ? "ERROR" : "OKAY", error1 ? "ERROR" : "OKAY"));
     end
+    ahb_pair(1'b1, REG_SNAPSHOT, 32'h1, 1'b0, REG_ECC_CORRECTED, '0, ignored, error0, data, error1);
+    if (error0 || !error1) begin
+      model.error($sformatf("SNAPSHOT write and ECC_CORRECTED read back to back answered %s and %s, expected OKAY and ERROR",
+                            error0 ? "ERROR" : "OKAY", error1 ? "ERROR" : "OKAY"));
+    end
     ahb_pair(1'b1, REG_CTRL, 32'h3, 1'b0, REG_CTRL, '0, ignored, error0, data, error1);
     if (error0 || error1 || data !== 32'h3) begin
       model.error($sformatf("CTRL write and read back to back read %h, expected 3", data));
@@ -3209,6 +3793,12 @@ module dbu_tb;
     make_hot_lines();
     set_ctrl(32'h3);
 
+    // a copy of ECC_CORRECTED and a newer record behind it
+    corrected_and_removed(2, 30, 220, "record before the snapshot");
+    snapshot_check("ECC_CORRECTED copy before a core reset");
+    corrected_and_removed(5, 31, 221, "record after the snapshot");
+    expect_corrected("ECC_CORRECTED copy before a core reset");
+
     // traffic on every port, then a reset in the middle of a cycle
     traffic_mode = TRAFFIC_MIX;
     mix_valid_percent = 100;
@@ -3236,6 +3826,7 @@ module dbu_tb;
     expect_error(1'b0, REG_COUNT0, 3'd2, "counter read during a core reset");
     expect_read(REG_CTRL, 32'h3, "CTRL kept through a core reset");
     core_reset_release(0.61);
+    first_read_after_core_reset("core reset under traffic");
     wait_core_ready();
     expect_answer(held_arm, ST_ARMED, "arm held through the sweep");
     for (int p = 0; p < PORTS; p++) begin
@@ -3270,6 +3861,8 @@ module dbu_tb;
     arms_without_injection(206, 6, 52, "arms after a core reset that cancelled an injection");
     resolve();
     snapshot_check("pending injection cancelled");
+
+    wait_state_resets();
   endtask
 
   // ==========================================================================
@@ -3294,6 +3887,12 @@ module dbu_tb;
     ecc_record_expected = {1'b1, 20'b0, 3'd1, 8'd90};
     expect_read(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS before the fabric reset");
 
+    // a copy of ECC_CORRECTED and a newer record behind it
+    corrected_and_removed(4, 92, 220, "record before the snapshot");
+    snapshot_check("ECC_CORRECTED copy before a fabric reset");
+    corrected_and_removed(6, 93, 221, "record after the snapshot");
+    expect_corrected("ECC_CORRECTED copy before a fabric reset");
+
     // fabric reset under core traffic
     traffic_mode = TRAFFIC_MIX;
     step(100);
@@ -3307,6 +3906,7 @@ module dbu_tb;
     if (ahb_irq !== 1'b0) begin
       model.error("ahb_irq high after a fabric reset");
     end
+    expect_corrected("ECC_CORRECTED copy kept through a fabric reset");
     step(100);
 
     // a write in the first cycle after release
@@ -3324,6 +3924,20 @@ module dbu_tb;
     expect_read(REG_CTRL, 32'h3, "write in the first cycle after a fabric reset");
     settle_spill_enable();
     step(100);
+
+    // a read in the first cycle after release
+    ahb_align();
+    hresetn = 1'b0;
+    model.spill_en_may[0] = 1'b1;
+    model.spill_en_may[1] = 1'b1;
+    repeat (2) begin
+      @(posedge hclk);
+    end
+    #(AHB_DRIVE_NS);
+    hresetn = 1'b1;
+    expect_corrected("ECC_CORRECTED read in the first cycle after a fabric reset");
+    settle_spill_enable();
+    step(100);
     drain();
 
     // no injection after a fabric reset alone, served or pending
@@ -3834,10 +4448,10 @@ module dbu_tb;
     rng = new(longint'(seed) * 1000003 + longint'(test_name.len()));
     case (test_name)
       "workload":     watchdog_cycles = 9000;
-      "core_reset":   watchdog_cycles = 9000;
-      "spill":        watchdog_cycles = 36000;
+      "core_reset":   watchdog_cycles = 16000;
+      "spill":        watchdog_cycles = 44000;
       "order":        watchdog_cycles = 14000;
-      "ecc":          watchdog_cycles = 48000;
+      "ecc":          watchdog_cycles = 64000;
       "ecc_slots":    watchdog_cycles = 48000;
       default:        watchdog_cycles = 8000;
     endcase
