diff -ru a/rtl/collector_control.sv b/rtl/collector_control.sv
--- a/rtl/collector_control.sv
+++ b/rtl/collector_control.sv
@@ -30,12 +30,17 @@
   input  logic                              load_available,
   input  logic [PAYLOAD_BITS-1:0]           payload_data,
 
+  // Parked entries
+  input  logic                              rename_parked,
+  input  logic                              parked_ready,
+
   // Rename outcome
   output logic                   rename_go,
   output logic                   rename_park,
 
   // Room and warp state for issue select
   output logic                   collector_room,
+  output logic                   collector_free,
   output logic                   waiting_room,
   output logic [WARPS-1:0]       warp_in_collector,
   output logic [WARPS-1:0]       warp_bank_wait,
@@ -116,6 +121,7 @@
   logic                       two_free;
   logic [COUNT_BITS-1:0]      waiting_count;
   logic                       needs_broadcast;
+  logic                       park_needed;
   logic                       waiting_full;
   logic                       load;
 
@@ -143,6 +149,9 @@
   assign d1_leaving = d1_valid & ~dispatch_hide;
   assign collector_room = two_free | (one_free & (d1_leaving | ~rename_valid)) | (d1_leaving & ~rename_valid);
 
+  // Count the collector leaving in D1, with none taken by rename
+  assign collector_free = one_free | d1_leaving;
+
   // Warp state for the ordering rules, from one-hot warps to keep the compare out of I1
   always_comb begin
     warp_in_collector = '0;
@@ -174,8 +183,11 @@
   assign load = rename_memory & rename_dst_valid;
 
   // Cancel when a resource is missing, and park on the waiting limit
-  assign rename_go = rename_valid & one_free & (~rename_dst_valid | result_available) & (~load | load_available) & ~(needs_broadcast & waiting_full);
-  assign rename_park = rename_valid & needs_broadcast & waiting_full;
+  // An instruction that is not parked yet also parks while a parked entry could be selected but for the waiting
+  // limit, so that it cannot take the waiting collector that the parked entry is selected for.
+  assign park_needed = needs_broadcast & (waiting_full | (~rename_parked & parked_ready));
+  assign rename_go = rename_valid & one_free & (~rename_dst_valid | result_available) & (~load | load_available) & ~park_needed;
+  assign rename_park = rename_valid & park_needed;
   assign allocate = lowest_free & {COLLECTORS{rename_go}};
 
   // Wakeup compare against the broadcast tag
diff -ru a/rtl/heathfield.sv b/rtl/heathfield.sv
--- a/rtl/heathfield.sv
+++ b/rtl/heathfield.sv
@@ -78,8 +78,10 @@
   logic [SOURCES-1:0][REG_BITS-1:0] rename_source;
   logic [SOURCES-1:0]               rename_source_bank;
   logic [SOURCES-1:0][ROW_BITS-1:0] rename_source_row;
+  logic                             rename_parked;
   logic                             rename_go;
   logic                             rename_park;
+  logic                             parked_ready;
 
   // Alias table
   logic [SOURCES-1:0]               source_pending;
@@ -89,6 +91,8 @@
   logic                             load_available;
   logic                             result_room;
   logic                             load_room;
+  logic                             result_free;
+  logic                             load_free;
   logic                             results_empty;
   logic                             bank_write;
   logic                             bank_write_bank;
@@ -99,6 +103,7 @@
 
   // Collector control
   logic                                      collector_room;
+  logic                                      collector_free;
   logic                                      waiting_room;
   logic [WARPS-1:0]                          warp_in_collector;
   logic [WARPS-1:0]                          warp_bank_wait;
@@ -187,6 +192,10 @@
     .rename_free(rename_go),
     .rename_park(rename_park),
     .rename_entry(rename_entry),
+    .rename_source_pending(source_pending),
+    .bank_write(bank_write),
+    .bank_write_bank(bank_write_bank),
+    .bank_write_row(bank_write_row),
     .payload_read(payload_read),
     .payload_entry(payload_entry),
     .payload_data(payload_data)
@@ -209,6 +218,11 @@
     .entry_blocked(entry_blocked)
   );
 
+  // Free result entries for the park rule, with none taken by rename
+  // Rename cancels a writer that finds no entry free, so the entry that the broadcast frees is not needed then.
+  assign result_free = result_room | result_available;
+  assign load_free = load_room | load_available;
+
   // Issue select and rename register
   issue_select u_select (
     .clock(clock),
@@ -229,9 +243,14 @@
     .waiting_room(waiting_room),
     .result_room(result_room),
     .load_room(load_room),
+    .collector_free(collector_free),
+    .result_free(result_free),
+    .load_free(load_free),
     .warp_in_collector(warp_in_collector),
     .warp_bank_wait(warp_bank_wait),
     .in_order(in_order),
+    .rename_go(rename_go),
+    .parked_ready(parked_ready),
     .payload_read(payload_read),
     .payload_entry(payload_entry),
     .rename_valid(rename_valid),
@@ -242,6 +261,7 @@
     .rename_dst(rename_dst),
     .rename_dst_bank(rename_dst_bank),
     .rename_memory(rename_memory),
+    .rename_parked(rename_parked),
     .rename_source_valid(rename_source_valid),
     .rename_source(rename_source),
     .rename_source_bank(rename_source_bank),
@@ -302,9 +322,12 @@
     .result_available(result_available),
     .load_available(load_available),
     .payload_data(payload_data),
+    .rename_parked(rename_parked),
+    .parked_ready(parked_ready),
     .rename_go(rename_go),
     .rename_park(rename_park),
     .collector_room(collector_room),
+    .collector_free(collector_free),
     .waiting_room(waiting_room),
     .warp_in_collector(warp_in_collector),
     .warp_bank_wait(warp_bank_wait),
diff -ru a/rtl/issue_buffer.sv b/rtl/issue_buffer.sv
--- a/rtl/issue_buffer.sv
+++ b/rtl/issue_buffer.sv
@@ -31,6 +31,12 @@
   input  logic                   rename_free,
   input  logic                   rename_park,
   input  logic [ENTRY_BITS-1:0]  rename_entry,
+  input  logic [SOURCES-1:0]     rename_source_pending,
+
+  // Bank write of a broadcast result
+  input  logic                   bank_write,
+  input  logic                   bank_write_bank,
+  input  logic [ROW_BITS-1:0]    bank_write_row,
 
   // Payload store
   input  logic                    payload_read,
@@ -47,6 +53,9 @@
   logic [ENTRIES-1:0]      free_onehot;
   logic [ENTRIES-1:0]      park_onehot;
   logic [ENTRIES-1:0]      remaining;
+  logic [ENTRIES-1:0][SOURCES-1:0] source_waiting;
+  logic [ENTRIES-1:0][SOURCES-1:0] source_written;
+  logic [ENTRIES-1:0][SOURCES-1:0] waiting_next;
 
   assign packet_warp = packet_data[PACKET_WARP +: WARP_BITS];
 
@@ -88,24 +97,49 @@
   // An entry freed in this cycle gets no age bit from the new entry
   assign remaining = entry_valid & ~free_onehot;
 
+  // Match the bank write against the sources that a parked entry waits for
+  // The bank row holds the warp and register pair and the bank the register within the pair, so the match needs no
+  // tag. The write comes only from the latest writer, which a parked entry's producer stays until the entry is renamed.
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      for (int s = 0; s < SOURCES; s++) begin
+        source_written[e][s] = bank_write && bank_write_bank == entry_source_bank[e][s] &&
+                               bank_write_row == row_of(WARP_BITS'(e / WARP_ENTRIES), entry_source[e][s][REG_BITS-1:1]);
+      end
+    end
+  end
+
+  // Park with the sources pending at rename, and leave the park when the last of them is written
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      if (write_onehot[e] || free_onehot[e]) begin
+        waiting_next[e] = '0;
+      end else if (park_onehot[e]) begin
+        waiting_next[e] = rename_source_pending;
+      end else begin
+        waiting_next[e] = source_waiting[e] & ~source_written[e];
+      end
+    end
+  end
+
   // Valid, parked and age bits
   always_ff @(posedge clock) begin
     if (reset) begin
       entry_valid <= '0;
       entry_parked <= '0;
+      source_waiting <= '0;
       entry_older <= '0;
     end else begin
       for (int e = 0; e < ENTRIES; e++) begin
+        // Keep the parked bit in a flop of its own, to keep the OR out of issue select
+        entry_parked[e] <= waiting_next[e] != '0;
+        source_waiting[e] <= waiting_next[e];
         if (write_onehot[e]) begin
           entry_valid[e] <= 1'b1;
-          entry_parked[e] <= 1'b0;
           entry_older[e] <= remaining[(e / WARP_ENTRIES) * WARP_ENTRIES +: WARP_ENTRIES];
         end else begin
           if (free_onehot[e]) begin
             entry_valid[e] <= 1'b0;
-            entry_parked[e] <= 1'b0;
-          end else if (park_onehot[e]) begin
-            entry_parked[e] <= 1'b1;
           end
           entry_older[e] <= entry_older[e] & remaining[(e / WARP_ENTRIES) * WARP_ENTRIES +: WARP_ENTRIES];
         end
diff -ru a/rtl/issue_select.sv b/rtl/issue_select.sv
--- a/rtl/issue_select.sv
+++ b/rtl/issue_select.sv
@@ -25,12 +25,19 @@
   input  logic                   waiting_room,
   input  logic                   result_room,
   input  logic                   load_room,
+  input  logic                   collector_free,
+  input  logic                   result_free,
+  input  logic                   load_free,
   input  logic [WARPS-1:0]       warp_in_collector,
   input  logic [WARPS-1:0]       warp_bank_wait,
 
   // In-order debug mode (release 1.1)
   input  logic                   in_order,
 
+  // Rename outcome and the park rule
+  input  logic                   rename_go,
+  output logic                   parked_ready,
+
   // Payload read
   output logic                   payload_read,
   output logic [ENTRY_BITS-1:0]  payload_entry,
@@ -44,15 +51,21 @@
   output logic [REG_BITS-1:0]                 rename_dst,
   output logic                                rename_dst_bank,
   output logic                                rename_memory,
+  output logic                                rename_parked,
   output logic [SOURCES-1:0]                  rename_source_valid,
   output logic [SOURCES-1:0][REG_BITS-1:0]    rename_source,
   output logic [SOURCES-1:0]                  rename_source_bank,
   output logic [SOURCES-1:0][ROW_BITS-1:0]    rename_source_row
 );
 
-  logic [WARPS-1:0]      after_last;
+  localparam int PAIRS = WARPS * (WARPS - 1) / 2;
+
+  logic [PAIRS-1:0]            served_first;
+  logic [WARPS-1:0][WARPS-1:0] served_before;
+  logic [WARPS-1:0][WARPS-1:0] select_before;
   logic [WARPS-1:0]      warp_in_rename;
   logic [ENTRIES-1:0]    eligible;
+  logic [ENTRIES-1:0]    ready_parked;
   logic [ENTRIES-1:0]    oldest;
   logic [WARPS-1:0]      warp_eligible;
   logic [WARPS-1:0]      warp_grant;
@@ -66,6 +79,7 @@
   logic                             select_dst_bank;
   logic [SOURCES-1:0]               select_source_bank;
   logic                             select_memory;
+  logic                             select_parked;
   logic [SOURCES-1:0]               select_source_valid;
   logic [SOURCES-1:0][REG_BITS-1:0] select_source;
 
@@ -85,6 +99,7 @@
       logic dst_ok;
       logic result_ok;
       logic park_ok;
+      logic free_ok;
       w = WARP_BITS'(e / WARP_ENTRIES);
       in_rename = rename_valid && rename_entry == ENTRY_BITS'(e);
       // In the in-order mode every entry meets the memory rule's ordering condition; the limits still see the memory bit.
@@ -93,6 +108,10 @@
       result_ok = !entry_dst_valid[e] || (result_room && (!entry_memory[e] || load_room));
       park_ok = !entry_parked[e] || waiting_room;
       eligible[e] = entry_valid[e] && !in_rename && !entry_blocked[e] && memory_ok && dst_ok && collector_room && result_ok && park_ok;
+
+      // A parked entry that could be selected but for the waiting limit, counting the units that rename holds as free
+      free_ok = collector_free && (!entry_dst_valid[e] || (result_free && (!entry_memory[e] || load_free)));
+      ready_parked[e] = entry_valid[e] && entry_parked[e] && !in_rename && !entry_blocked[e] && memory_ok && dst_ok && free_ok;
     end
   end
 
@@ -108,13 +127,33 @@
     end
   end
 
-  // Round robin over warps, first from those after the last one, then from all
+  // Order the warps by their last rename, with the warp in rename behind every other
   always_comb begin
-    logic [WARPS-1:0] after;
-    logic [WARPS-1:0] pool;
-    after = warp_eligible & after_last;
-    pool = after != '0 ? after : warp_eligible;
-    warp_grant = pool & (~pool + 1'b1);
+    for (int w = 0; w < WARPS; w++) begin
+      for (int v = 0; v < WARPS; v++) begin
+        if (w == v) begin
+          select_before[w][v] = 1'b0;
+        end else if (warp_in_rename[v]) begin
+          select_before[w][v] = 1'b1;
+        end else if (warp_in_rename[w]) begin
+          select_before[w][v] = 1'b0;
+        end else begin
+          select_before[w][v] = served_before[w][v];
+        end
+      end
+    end
+  end
+
+  // Grant the eligible warp that no other eligible warp comes before
+  always_comb begin
+    for (int w = 0; w < WARPS; w++) begin
+      logic passed;
+      passed = 1'b0;
+      for (int v = 0; v < WARPS; v++) begin
+        passed = passed | (warp_eligible[v] & select_before[v][w]);
+      end
+      warp_grant[w] = warp_eligible[w] & ~passed;
+    end
   end
 
   always_comb begin
@@ -134,6 +173,7 @@
     select_dst_bank = 1'b0;
     select_source_bank = '0;
     select_memory = 1'b0;
+    select_parked = 1'b0;
     select_source_valid = '0;
     select_source = '0;
     payload_entry = '0;
@@ -146,6 +186,7 @@
         select_dst_bank = select_dst_bank | entry_dst_bank[e];
         select_source_bank = select_source_bank | entry_source_bank[e];
         select_memory = select_memory | entry_memory[e];
+        select_parked = select_parked | entry_parked[e];
         select_source_valid = select_source_valid | entry_source_valid[e];
         select_source = select_source | entry_source[e];
         payload_entry = payload_entry | ENTRY_BITS'(e);
@@ -154,13 +195,41 @@
   end
 
   assign payload_read = select_any;
+  assign parked_ready = ready_parked != '0;
+
+  // Index of the pair of warps w < v in the order bits
+  function automatic int pair_index(int w, int v);
+    return w * WARPS - w * (w + 1) / 2 + v - w - 1;
+  endfunction
 
-  // Round-robin mask of the warps after the one that issued last
+  // Move a warp behind every other when rename takes its instruction
+  // A select that rename cancels leaves the order as it was, so the cancelled warp keeps its place.
   always_ff @(posedge clock) begin
-    if (reset) begin
-      after_last <= '1;
-    end else if (select_any) begin
-      after_last <= ~((warp_grant << 1) - 1'b1);
+    for (int w = 0; w < WARPS; w++) begin
+      for (int v = w + 1; v < WARPS; v++) begin
+        if (reset) begin
+          served_first[pair_index(w, v)] <= 1'b1;
+        end else if (rename_valid && rename_go && rename_warp == WARP_BITS'(w)) begin
+          served_first[pair_index(w, v)] <= 1'b0;
+        end else if (rename_valid && rename_go && rename_warp == WARP_BITS'(v)) begin
+          served_first[pair_index(w, v)] <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // Expand the order bits, the lower pair the complement of the upper
+  always_comb begin
+    for (int w = 0; w < WARPS; w++) begin
+      for (int v = 0; v < WARPS; v++) begin
+        if (w < v) begin
+          served_before[w][v] = served_first[pair_index(w, v)];
+        end else if (w > v) begin
+          served_before[w][v] = ~served_first[pair_index(v, w)];
+        end else begin
+          served_before[w][v] = 1'b0;
+        end
+      end
     end
   end
 
@@ -182,6 +251,7 @@
       rename_dst <= select_dst;
       rename_dst_bank <= select_dst_bank;
       rename_memory <= select_memory;
+      rename_parked <= select_parked;
       rename_source_valid <= select_source_valid;
       rename_source <= select_source;
       rename_source_bank <= select_source_bank;
