diff -ruN a/tb/heathfield_tb.sv b/tb/heathfield_tb.sv
--- a/tb/heathfield_tb.sv
+++ b/tb/heathfield_tb.sv
@@ -1,6 +1,8 @@
 // Heathfield-OC testbench
 
-module heathfield_tb;
+module heathfield_tb #(
+  parameter int COLLECTORS = 8
+);
   timeunit 1ns;
   timeprecision 1ps;
 
@@ -28,7 +30,9 @@
   logic [4:0] wb_tag = '0;
   logic [255:0] wb_data = '0;
 
-  heathfield dut (
+  heathfield #(
+    .COLLECTORS(COLLECTORS)
+  ) dut (
     .clk(clk),
     .scan_clk(scan_clk),
     .rst_n(rst_n),
@@ -76,6 +80,10 @@
   // in cycle n+6 after that result arrived in cycle n.
   localparam int LIMIT_RELEASE_CYCLES = 6;
 
+  // Most cycles from a waiting instruction's operands being ready to its
+  // cycle on the dispatch port, under any traffic
+  localparam int DISPATCH_WAIT_BOUND = 2000;
+
   // run settings
   string test_name = "workload";
   int seed = 1;
@@ -2948,6 +2956,295 @@
     send_throttle(0);
   endtask
 
+  // starvation tests
+
+  // background traffic of one warp
+  localparam int BACKGROUND_NONE = 0;
+  localparam int BACKGROUND_STREAM = 1;
+  localparam int BACKGROUND_LOADS = 2;
+  localparam int BACKGROUND_WRITERS = 3;
+  localparam int BACKGROUND_PAIRS = 4;
+
+  // A try sends victims for this long, so that a pattern which starves a
+  // background instruction also has time to form.
+  localparam int STARVE_TRY_CYCLES = 10000;
+
+  // What an instruction of a try waits for besides the block: the results of
+  // its producers, and the dispatch of every older instruction of its warp
+  // that it may not pass, which is each one for a memory instruction
+  class starve_watch;
+    heathfield_instruction item;
+    heathfield_instruction producers[$];
+    heathfield_instruction older[$];
+    bit victim;
+  endclass
+
+  int background_kind[WARPS] = '{default: 0};
+  int background_index[WARPS] = '{default: 0};
+  longint background_from[WARPS] = '{default: 0};
+  int background_latency = 8;
+  starve_watch watched[$];
+  heathfield_instruction last_writer[WARPS][REGISTERS];
+  bit try_starved = 0;
+  int worst_victim_wait = 0;
+  int worst_background_wait = 0;
+  int peak_loads = 0;
+  int peak_results = 0;
+
+  function automatic bit reads(heathfield_instruction item, int register_number);
+    return (item.a_valid && item.a_reg == register_number) || (item.b_valid && item.b_reg == register_number) ||
+           (item.c_valid && item.c_reg == register_number);
+  endfunction
+
+  function automatic bit conflicts(heathfield_instruction item, heathfield_instruction older);
+    if (item.memory) return 1;
+    if (item.dst_valid && (reads(older, item.dst) || (older.dst_valid && older.dst == item.dst))) return 1;
+    return older.dst_valid && reads(item, older.dst);
+  endfunction
+
+  function automatic void watch(heathfield_instruction item, bit victim);
+    starve_watch entry;
+    entry = new();
+    entry.item = item;
+    entry.victim = victim;
+    for (int r = 0; r < REGISTERS; r++) begin
+      if (reads(item, r) && last_writer[item.warp][r] != null) entry.producers.push_back(last_writer[item.warp][r]);
+    end
+    foreach (watched[i]) begin
+      if (watched[i].item.warp == item.warp && conflicts(item, watched[i].item)) begin
+        entry.older.push_back(watched[i].item);
+      end
+    end
+    if (item.dst_valid) last_writer[item.warp][item.dst] = item;
+    watched.push_back(entry);
+  endfunction
+
+  // The cycle from which the instruction waits for the block alone, or -1
+  // while it still waits for a result or an older instruction. A result
+  // counts from its cycle at the writeback port. An older instruction counts
+  // from its cycle on the port, which is late for a register conflict, since
+  // the younger one may pass it once it is renamed, so the wait of an
+  // instruction that passed is taken without it.
+  function automatic longint ready_cycle(starve_watch entry, bit with_older);
+    longint ready;
+    if (!entry.item.accepted) return -1;
+    ready = entry.item.accept_cycle;
+    foreach (entry.producers[i]) begin
+      if (!entry.producers[i].returned) return -1;
+      if (entry.producers[i].writeback_cycle > ready) ready = entry.producers[i].writeback_cycle;
+    end
+    if (!with_older) return ready;
+    foreach (entry.older[i]) begin
+      if (entry.older[i].appear_cycle < 0) return -1;
+      if (entry.older[i].appear_cycle > ready) ready = entry.older[i].appear_cycle;
+    end
+    return ready;
+  endfunction
+
+  // Every instruction of a try, the victim and the background alike, must be
+  // on the port within the bound of being ready. The first that is not ends
+  // the try.
+  function automatic void check_waits(string what);
+    longint ready;
+    int waited;
+    for (int i = watched.size() - 1; i >= 0 && !try_starved; i--) begin
+      ready = ready_cycle(watched[i], 1);
+      if (watched[i].item.appear_cycle >= 0) begin
+        if (ready < 0) ready = ready_cycle(watched[i], 0);
+        waited = int'(watched[i].item.appear_cycle - ready);
+        if (watched[i].victim) begin
+          if (waited > worst_victim_wait) worst_victim_wait = waited;
+        end else if (waited > worst_background_wait) begin
+          worst_background_wait = waited;
+        end
+        watched.delete(i);
+      end else if (ready >= 0 && cycle - ready > DISPATCH_WAIT_BOUND) begin
+        fail($sformatf("%s: %s%s not on the dispatch port within %0d cycles of its operands being ready", what,
+                       watched[i].victim ? "victim " : "", watched[i].item.describe(), DISPATCH_WAIT_BOUND));
+        waited = int'(cycle - ready);
+        if (watched[i].victim && waited > worst_victim_wait) worst_victim_wait = waited;
+        if (!watched[i].victim && waited > worst_background_wait) worst_background_wait = waited;
+        try_starved = 1;
+      end
+    end
+  endfunction
+
+  // Keeps two packets queued for every background warp, so that decode sends
+  // to each one as soon as it holds a credit. Instruction k of a warp reads
+  // r2k and r2k+1, modulo 16, which lie in different banks under hash
+  // function 0. A pair warp alternates a writer of r1, r2 or r3 and a reader
+  // of that register and r10.
+  function automatic void feed_background();
+    heathfield_instruction item;
+    int k;
+    int r;
+    for (int w = 0; w < WARPS; w++) begin
+      while (background_kind[w] != BACKGROUND_NONE && cycle >= background_from[w] && send_queue[w].size() < 2) begin
+        k = background_index[w];
+        background_index[w]++;
+        r = 2 * (k % 8);
+        case (background_kind[w])
+          BACKGROUND_STREAM: item = add(w, -1, r, r + 1, -1, 0, 0);
+          BACKGROUND_LOADS: item = add(w, 16 + k % 8, r, -1, -1, 1, background_latency);
+          BACKGROUND_WRITERS: item = add(w, 16 + k % 8, r, r + 1, -1, 0, background_latency);
+          default: begin
+            if (k % 2 == 0) item = add(w, 1 + k / 2 % 3, -1, -1, -1, 0, background_latency);
+            else item = add(w, -1, 1 + k / 2 % 3, 10, -1, 0, 0);
+          end
+        endcase
+        watch(item, 0);
+      end
+    end
+  endfunction
+
+  // Each background warp starts at a random cycle among the next eight.
+  function automatic void start_background(logic [7:0] streams, logic [7:0] others, int kind, int latency);
+    int delay;
+    background_latency = latency;
+    for (int w = 0; w < WARPS; w++) begin
+      delay = random.range(0, 7);
+      background_kind[w] = streams[w] ? BACKGROUND_STREAM : (others[w] ? kind : BACKGROUND_NONE);
+      background_index[w] = 0;
+      background_from[w] = cycle + delay;
+    end
+  endfunction
+
+  // Drops the packets not yet sent, which are then never watched.
+  function automatic void stop_background();
+    for (int w = 0; w < WARPS; w++) begin
+      if (background_kind[w] != BACKGROUND_NONE) send_queue[w].delete();
+      background_kind[w] = BACKGROUND_NONE;
+    end
+    for (int i = watched.size() - 1; i >= 0; i--) begin
+      if (!watched[i].item.accepted) watched.delete(i);
+    end
+  endfunction
+
+  task automatic starve_step(string what);
+    if (outstanding_loads > peak_loads) peak_loads = outstanding_loads;
+    if (outstanding_count > peak_results) peak_results = outstanding_count;
+    feed_background();
+    tick();
+    check_waits(what);
+  endtask
+
+  // Sends one victim, with its producer for the waiting case.
+  function automatic heathfield_instruction send_victim(int kind);
+    heathfield_instruction victim;
+    case (kind)
+      BACKGROUND_LOADS: victim = add(0, 20, 4, -1, -1, 1, background_latency);
+      BACKGROUND_WRITERS: victim = add(0, 20, 4, 5, -1, 0, 8);
+      default: begin
+        watch(add(0, 5, -1, -1, -1, 0, 5), 0);
+        victim = add(0, -1, 5, 6, -1, 0, 0);
+      end
+    endcase
+    watch(victim, 1);
+    return victim;
+  endfunction
+
+  // One try of a starvation run. Memory: loads of warps 4 to 7 keep twelve
+  // result entries held by memory instructions, warps 1 to 3 stream, and a
+  // load of warp 0 waits for a memory result entry. Results: writers of warps
+  // 3 to 7 keep every result entry in use, warps 1 and 2 stream, and a writer
+  // of warp 0 waits for a result entry. Waiting: warps 1 to 10 - COLLECTORS
+  // stream, the pair warps from 11 - COLLECTORS on, one more than there are
+  // waiting collectors, keep a dependent ready for each one that frees, and
+  // the reader of warp 0 finds its source pending at rename and parks.
+  // Warp 0 sends its victims one at a time, each a random number of cycles
+  // after the last one is gone, so that they meet the background in many
+  // phases.
+  task automatic starve_try(int kind, int latency, int lead, string what);
+    heathfield_instruction victim;
+    logic [7:0] streams;
+    longint first;
+    longint next_send;
+    int victims;
+    int worst;
+    watched.delete();
+    try_starved = 0;
+    foreach (last_writer[w, r]) last_writer[w][r] = null;
+    case (kind)
+      BACKGROUND_LOADS: streams = 8'h0e;
+      BACKGROUND_WRITERS: streams = 8'h06;
+      default: streams = 8'((1 << (11 - COLLECTORS)) - 2);
+    endcase
+    start_background(streams, ~(streams | 8'h01), kind, latency);
+    repeat (lead) starve_step(what);
+
+    // send the victims
+    worst = worst_victim_wait;
+    worst_victim_wait = 0;
+    peak_loads = 0;
+    peak_results = 0;
+    victim = send_victim(kind);
+    victims = 1;
+    first = cycle;
+    next_send = -1;
+    while (!finished && !try_starved && (cycle < first + STARVE_TRY_CYCLES || !victim.gone)) begin
+      starve_step(what);
+      if (next_send < 0 && victim.gone) next_send = cycle + random.range(0, 63);
+      if (next_send >= 0 && cycle >= next_send && cycle < first + STARVE_TRY_CYCLES) begin
+        victim = send_victim(kind);
+        victims++;
+        next_send = -1;
+      end
+    end
+    note($sformatf("%s: %0d victims, the worst on the port %0d cycles after its operands were ready", what,
+                   victims, worst_victim_wait));
+    note($sformatf("%s: at most %0d loads and %0d results outstanding at the lanes", what, peak_loads,
+                   peak_results));
+    if (worst > worst_victim_wait) worst_victim_wait = worst;
+    if (kind == BACKGROUND_LOADS && peak_loads != MEMORY_RESULT_LIMIT) begin
+      fail($sformatf("testbench: %s: at most %0d loads outstanding", what, peak_loads));
+    end
+    if (kind == BACKGROUND_WRITERS && peak_results != RESULTS) begin
+      fail($sformatf("testbench: %s: at most %0d results outstanding", what, peak_results));
+    end
+
+    // drain with the checks still on
+    stop_background();
+    while (!finished && !try_starved && watched.size() != 0) begin
+      tick();
+      check_waits(what);
+    end
+    wait_drained(what);
+  endtask
+
+  task automatic starve_run(int kind, string name, int latencies[4]);
+    int lead;
+    string what;
+    define_registers(8'hff, 0, REGISTERS - 1);
+    wait_drained("registers");
+    worst_victim_wait = 0;
+    worst_background_wait = 0;
+    foreach (latencies[i]) begin
+      lead = 300 + random.range(0, 63);
+      what = $sformatf("%s: try %0d", name, i + 1);
+      note($sformatf("%s: COLLECTORS %0d, lane latency %0d, victim after %0d cycles", what, COLLECTORS,
+                     latencies[i], lead));
+      starve_try(kind, latencies[i], lead, what);
+    end
+    $display("FIGURE %s_worst_wait_cycles %0d", name, worst_victim_wait);
+    $display("FIGURE %s_worst_background_wait_cycles %0d", name, worst_background_wait);
+  endtask
+
+  task automatic test_starve_memory();
+    starve_run(BACKGROUND_LOADS, "starve_memory", '{30, 60, 30, 60});
+  endtask
+
+  task automatic test_starve_results();
+    starve_run(BACKGROUND_WRITERS, "starve_results", '{124, 132, 108, 124});
+  endtask
+
+  // The pair writers take the lane latency that starves the parked reader at
+  // each build.
+  task automatic test_starve_waiting();
+    int latency;
+    latency = COLLECTORS <= 5 ? 20 : 72;
+    starve_run(BACKGROUND_PAIRS, "starve_waiting", '{latency, latency, latency, latency});
+  endtask
+
   // run
 
   initial begin
@@ -3075,6 +3372,18 @@
         cycle_limit = 10000;
         test_throttle_ready();
       end
+      "starve_memory": begin
+        cycle_limit = 60000;
+        test_starve_memory();
+      end
+      "starve_results": begin
+        cycle_limit = 60000;
+        test_starve_results();
+      end
+      "starve_waiting": begin
+        cycle_limit = 60000;
+        test_starve_waiting();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drained("end of test");
