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
 
@@ -2948,6 +2950,1074 @@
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
+  int wait_bound = 0;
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
+      end else if (ready >= 0 && cycle - ready > wait_bound) begin
+        fail($sformatf("%s: %s%s not on the dispatch port within %0d cycles of its operands being ready", what,
+                       watched[i].victim ? "victim " : "", watched[i].item.describe(), wait_bound));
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
+    int largest_bound;
+    string what;
+    define_registers(8'hff, 0, REGISTERS - 1);
+    wait_drained("registers");
+    worst_victim_wait = 0;
+    worst_background_wait = 0;
+    largest_bound = 0;
+    foreach (latencies[i]) begin
+      lead = 300 + random.range(0, 63);
+      what = $sformatf("%s: try %0d", name, i + 1);
+
+      // A result entry or waiting collector whose taker is selected in cycle s is free again for the select of
+      // cycle s+L+COLLECTORS+5 at the latest (rename, four cycles to the port, COLLECTORS - 1 other dispatches, lane
+      // latency L, broadcast). An instruction is renamed after at most eight such frees and is then on the port
+      // within rename, four cycles and COLLECTORS - 1 other dispatches.
+      wait_bound = 8 * (latencies[i] + COLLECTORS + 5) + COLLECTORS + 5;
+      if (wait_bound > largest_bound) largest_bound = wait_bound;
+      note($sformatf("%s: COLLECTORS %0d, lane latency %0d, wait bound %0d cycles, victim after %0d cycles", what,
+                     COLLECTORS, latencies[i], wait_bound, lead));
+      starve_try(kind, latencies[i], lead, what);
+    end
+    $display("FIGURE %s_worst_wait_cycles %0d", name, worst_victim_wait);
+    $display("FIGURE %s_worst_background_wait_cycles %0d", name, worst_background_wait);
+    $display("FIGURE %s_wait_bound_cycles %0d", name, largest_bound);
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
+  // The victim's producer returns in cycle n+6 after the freeing result in
+  // cycle n, so that the victim, renamed in n+3, still needs the freed
+  // waiting collector. A victim whose operands were ready would read the
+  // banks and need no waiting collector, and the runs could not fail.
+  localparam int PARK_PRODUCER_DELAY = 6;
+
+  // The victim must be on the port by cycle n+9, since its producer's result
+  // in n+6 wakes it in its collector and no other collector is ready then.
+  localparam int PARK_BOUND = PARK_PRODUCER_DELAY + 3;
+
+  heathfield_instruction holder_writers[$];
+
+  // Sends a writer of register r without sources, holds its result and waits
+  // until it is dispatched.
+  task automatic send_held_writer(int warp, int r, string what, output heathfield_instruction writer);
+    writer = add(warp, r, -1, -1, -1, 0, 1);
+    hold_result(writer);
+    wait_for(UNTIL_DISPATCHED, writer, 0, 100, $sformatf("%s: writer of warp %0d", what, warp));
+  endtask
+
+  // Fills every waiting collector with a reader of the COLLECTORS - 4 warps
+  // from first_warp on (the holders), each waiting on a held result of its
+  // warp.
+  task automatic fill_waiting(string what, int first_warp = 1);
+    heathfield_instruction item;
+    int w;
+    holder_writers.delete();
+    for (int i = 0; i < COLLECTORS - 4; i++) begin
+      w = (first_warp + i) % WARPS;
+      item = add(w, 20, -1, -1, -1, 0, 1);
+      hold_result(item);
+      holder_writers.push_back(item);
+      item = add(w, -1, 20, -1, -1);
+    end
+    wait_for(UNTIL_SENT, null, 0, 100, $sformatf("%s: holders sent", what));
+    foreach (holder_writers[i]) begin
+      wait_for(UNTIL_DISPATCHED, holder_writers[i], 0, 100, $sformatf("%s: holder writer", what));
+    end
+    wait_cycles(12);
+  endtask
+
+  // Returns a held result in cycle n, given in the cycle before.
+  task automatic return_at(heathfield_instruction item, longint n);
+    while (!finished && cycle < n - 1) tick();
+    release_result(item);
+  endtask
+
+  // Waits until cycle n+PARK_BOUND for the victim to reach the port, and
+  // keeps the worst count of cycles after n.
+  task automatic wait_victim(heathfield_instruction victim, longint n, string what, inout int worst);
+    int waited;
+    while (!finished && victim.appear_cycle < 0 && cycle < n + PARK_BOUND) tick();
+    if (victim.appear_cycle < 0) begin
+      fail($sformatf("%s: victim %s not on the dispatch port by cycle n+%0d after the freeing result in cycle n",
+                     what, victim.describe(), PARK_BOUND));
+      waited = PARK_BOUND + 1;
+    end else begin
+      waited = int'(victim.appear_cycle - n);
+      note($sformatf("%s: victim on the port in cycle n+%0d", what, waited));
+    end
+    if (waited > worst) worst = waited;
+  endtask
+
+  // One try of the park run. A reader of warp 0 (the victim) parks on the
+  // result of a warp 0 writer. A reader of warp 7 (the rival) whose source
+  // waits on a result is accepted in cycle a, so it is selected in a+2. One
+  // holder's result arrives in cycle n = a+1+offset and its collector no
+  // longer waits from n+2, when the victim is selected. At offset 0 the rival
+  // is selected in n+1 and must park. Warp 7 is renamed after warp 0, so the
+  // victim wins wherever the two are selected together.
+  task automatic park_try(int offset, int freed_index, string what, inout int worst);
+    heathfield_instruction producer;
+    heathfield_instruction victim;
+    heathfield_instruction rival_producer;
+    heathfield_instruction rival;
+    longint accept_at;
+    longint free_at;
+
+    // park the victim
+    fill_waiting(what);
+    send_held_writer(0, 21, what, producer);
+    victim = add(0, -1, 21, -1, -1);
+    wait_for(UNTIL_ACCEPTED, victim, 0, 100, $sformatf("%s: victim", what));
+    wait_cycles(12);
+    send_held_writer(7, 22, what, rival_producer);
+    wait_cycles(8);
+
+    // offer the rival and free one waiting collector around its select
+    rival = instruction(7, -1, 22, -1, -1);
+    accept_at = cycle + 3;
+    free_at = accept_at + 1 + offset;
+    note($sformatf("%s: rival accepted in cycle %0d, holder result in cycle %0d", what, accept_at, free_at));
+    while (!finished && cycle < accept_at - 1) begin
+      if (cycle == free_at - 1) release_result(holder_writers[freed_index]);
+      tick();
+    end
+    push(rival);
+    return_at(holder_writers[freed_index], free_at);
+    return_at(producer, free_at + PARK_PRODUCER_DELAY);
+    wait_victim(victim, free_at, what, worst);
+
+    // check the cycles that the try was built on
+    if (rival.accept_cycle != accept_at || holder_writers[freed_index].writeback_cycle != free_at ||
+        producer.writeback_cycle != free_at + PARK_PRODUCER_DELAY) begin
+      fail($sformatf("testbench: %s: rival accepted in cycle %0d, results in cycles %0d and %0d", what,
+                     rival.accept_cycle, holder_writers[freed_index].writeback_cycle, producer.writeback_cycle));
+    end
+
+    // return the held results and drain
+    foreach (holder_writers[i]) release_result(holder_writers[i]);
+    release_result(rival_producer);
+    wait_drained(what);
+  endtask
+
+  // One try of the cancel run. The rival (warp 7), the victim (warp 0) and a
+  // third reader (warp 6) park, and their warps stand in that order. A
+  // holder's result frees a collector, which the rival takes, and the victim
+  // is selected in the next cycle and cancelled. It must keep its place ahead
+  // of warp 6, so it takes the collector that the rival's own result in cycle
+  // n frees.
+  task automatic cancel_try(int freed_index, string what, inout int worst);
+    heathfield_instruction producer;
+    heathfield_instruction victim;
+    heathfield_instruction rival_producer;
+    heathfield_instruction third_producer;
+    longint free_at;
+
+    // park the three readers
+    fill_waiting(what);
+    send_held_writer(7, 22, what, rival_producer);
+    send_held_writer(0, 21, what, producer);
+    send_held_writer(6, 23, what, third_producer);
+    void'(add(7, -1, 22, -1, -1));
+    victim = add(0, -1, 21, -1, -1);
+    void'(add(6, -1, 23, -1, -1));
+    wait_for(UNTIL_SENT, null, 0, 100, $sformatf("%s: readers sent", what));
+    wait_cycles(12);
+
+    // free a collector for the rival, then the rival's for the victim
+    free_at = cycle + 2;
+    return_at(holder_writers[freed_index], free_at);
+    wait_cycles(20);
+    free_at = cycle + 2;
+    note($sformatf("%s: holder result in cycle %0d, rival producer in cycle %0d", what,
+                   holder_writers[freed_index].writeback_cycle, free_at));
+    return_at(rival_producer, free_at);
+    return_at(producer, free_at + PARK_PRODUCER_DELAY);
+    wait_victim(victim, free_at, what, worst);
+    if (rival_producer.writeback_cycle != free_at || producer.writeback_cycle != free_at + PARK_PRODUCER_DELAY) begin
+      fail($sformatf("testbench: %s: results in cycles %0d and %0d", what, rival_producer.writeback_cycle,
+                     producer.writeback_cycle));
+    end
+
+    // return the held results and drain
+    foreach (holder_writers[i]) release_result(holder_writers[i]);
+    release_result(third_producer);
+    wait_drained(what);
+  endtask
+
+  // Runs each offset from -2 to 2 twice, freeing the oldest holder and then
+  // the youngest.
+  task automatic test_starve_park();
+    int worst;
+    int tries;
+    define_registers(8'hff, 0, REGISTERS - 1);
+    wait_drained("registers");
+    worst = 0;
+    tries = 0;
+    note($sformatf("starve_park: COLLECTORS %0d, bound n+%0d after the result that frees a waiting collector",
+                   COLLECTORS, PARK_BOUND));
+    for (int offset = -2; offset <= 2; offset++) begin
+      for (int k = 0; k < 2; k++) begin
+        tries++;
+        park_try(offset, k == 0 ? 0 : COLLECTORS - 5, $sformatf("starve_park: try %0d: offset %0d", tries, offset),
+                 worst);
+      end
+    end
+    $display("FIGURE starve_park_worst_victim_cycles %0d", worst);
+    $display("FIGURE starve_park_bound_cycles %0d", PARK_BOUND);
+  endtask
+
+  // Runs four tries, freeing each holder in turn.
+  task automatic test_starve_cancel();
+    int worst;
+    define_registers(8'hff, 0, REGISTERS - 1);
+    wait_drained("registers");
+    worst = 0;
+    note($sformatf("starve_cancel: COLLECTORS %0d, bound n+%0d after the result that frees a waiting collector",
+                   COLLECTORS, PARK_BOUND));
+    for (int i = 0; i < 4; i++) begin
+      cancel_try(i % (COLLECTORS - 4), $sformatf("starve_cancel: try %0d", i + 1), worst);
+    end
+    $display("FIGURE starve_cancel_worst_victim_cycles %0d", worst);
+    $display("FIGURE starve_cancel_bound_cycles %0d", PARK_BOUND);
+  endtask
+
+  // A waiting dependent is on the port three cycles after its source's
+  // result, and a dependent renamed later is on the port seven cycles after
+  // its acceptance, when it reads the bank.
+  localparam int RESULT_TO_PORT_CYCLES = 3;
+  localparam int ACCEPT_TO_PORT_CYCLES = 7;
+
+  heathfield_instruction memory_holders[$];
+
+  // Holds twelve loads without sources, of warps 6 and 7 and of the warps up
+  // to 4 that hold no waiting collector, so that every memory result entry is
+  // in use.
+  task automatic hold_memory_results(string what);
+    int warps[$];
+    heathfield_instruction item;
+    memory_holders.delete();
+    for (int w = COLLECTORS - 3; w <= 4; w++) warps.push_back(w);
+    warps.push_back(6);
+    warps.push_back(7);
+    for (int i = 0; i < MEMORY_RESULT_LIMIT; i++) begin
+      item = add(warps[i % warps.size()], 8 + i / warps.size(), -1, -1, -1, 1, 1);
+      hold_result(item);
+      memory_holders.push_back(item);
+    end
+    wait_for(UNTIL_LOADS, null, MEMORY_RESULT_LIMIT, 300, $sformatf("%s: twelve loads outstanding", what));
+  endtask
+
+  // One try of the blocked park run. A load of warp 5 parks behind the full
+  // waiting collectors, and the memory limit still holds it once they are
+  // free. A reader of warp 0 is accepted in cycle a = n+offset, and its
+  // source's result arrives in cycle n. Nothing contends with the reader,
+  // so it must be on the port by n+3 when renamed by n, and by a+7 when
+  // renamed later.
+  task automatic park_blocked_try(int offset, string what, inout int worst_reader, inout int worst_late);
+    heathfield_instruction load_producer;
+    heathfield_instruction load;
+    heathfield_instruction writer;
+    heathfield_instruction reader;
+    longint start;
+    longint accept_at;
+    longint result_at;
+    longint bound;
+    longint first_return;
+    int loads_at_result;
+    int credits_at_result;
+    bit load_waiting_at_result;
+    int waited;
+
+    // park the load
+    fill_waiting(what);
+    send_held_writer(5, 3, what, load_producer);
+    load = add(5, 9, 3, -1, -1, 1, 1);
+    wait_for(UNTIL_ACCEPTED, load, 0, 100, $sformatf("%s: load", what));
+    wait_cycles(12);
+
+    // hold the memory results and free the waiting collectors
+    hold_memory_results(what);
+    foreach (holder_writers[i]) release_result(holder_writers[i]);
+    start = cycle;
+    while (!finished && undispatched_count > 1 && cycle < start + 100) tick();
+    wait_cycles(8);
+    if (undispatched_count != 1 || load.dispatched) begin
+      fail($sformatf("testbench: %s: %0d instructions undispatched after the holders' results, load dispatched %0d",
+                     what, undispatched_count, load.dispatched));
+    end
+
+    // send the reader's producer and hold its result
+    writer = add(0, 4, 1, -1, -1, 0, 1);
+    hold_result(writer);
+    wait_for(UNTIL_DISPATCHED, writer, 0, 100, $sformatf("%s: writer of warp 0", what));
+    wait_cycles(8);
+
+    // offer the reader in cycle a and return its source in cycle n
+    reader = instruction(0, -1, 4, -1, -1);
+    result_at = cycle + 10;
+    accept_at = result_at + offset;
+    if (accept_at + 3 <= result_at) bound = result_at + RESULT_TO_PORT_CYCLES;
+    else bound = accept_at + ACCEPT_TO_PORT_CYCLES;
+    note($sformatf("%s: reader accepted in cycle %0d, source result in cycle %0d, bound n+%0d", what, accept_at,
+                   result_at, bound - result_at));
+    loads_at_result = -1;
+    credits_at_result = -1;
+    load_waiting_at_result = 0;
+    while (!finished && (cycle < accept_at || cycle < result_at)) begin
+      if (cycle == accept_at - 1) push(reader);
+      if (cycle == result_at - 1) release_result(writer);
+      tick();
+      if (cycle == result_at) begin
+        loads_at_result = outstanding_loads;
+        credits_at_result = credits[5];
+        load_waiting_at_result = !load.dispatched;
+      end
+    end
+
+    // wait for the reader
+    while (!finished && reader.appear_cycle < 0 && cycle < bound) tick();
+    if (reader.appear_cycle < 0) begin
+      fail($sformatf("%s: reader %s not on the dispatch port by cycle n+%0d after its source's result in cycle n",
+                     what, reader.describe(), bound - result_at));
+      while (!finished && reader.appear_cycle < 0 && cycle < result_at + 100) tick();
+    end
+    if (reader.appear_cycle >= 0) begin
+      waited = int'(reader.appear_cycle - result_at);
+      note($sformatf("%s: reader on the port in cycle n+%0d (a+%0d)", what, waited,
+                     reader.appear_cycle - accept_at));
+      // Keep the worst wait of the readers renamed by n+1, which the five
+      // cycles of the requirements cover.
+      if (accept_at + 3 <= result_at + 1 && waited > worst_reader) worst_reader = waited;
+      if (reader.appear_cycle - bound > worst_late) worst_late = int'(reader.appear_cycle - bound);
+    end
+
+    // Check the cycles that the try was built on. Decode holds one credit
+    // of warp 5 less while the load keeps its issue buffer entry.
+    if (reader.accept_cycle != accept_at || writer.writeback_cycle != result_at || !load_waiting_at_result ||
+        credits_at_result != ENTRIES_PER_WARP - 1 || loads_at_result != MEMORY_RESULT_LIMIT) begin
+      fail($sformatf("testbench: %s: reader accepted in cycle %0d, result in cycle %0d, then load undispatched %0d, %0d credits of warp 5 with decode and %0d loads outstanding",
+                     what, reader.accept_cycle, writer.writeback_cycle, load_waiting_at_result, credits_at_result,
+                     loads_at_result));
+    end
+
+    // return the load's source, then the memory results
+    release_result(load_producer);
+    wait_for(UNTIL_RETURNED, load_producer, 0, 100, $sformatf("%s: load source", what));
+    wait_cycles(8);
+    foreach (memory_holders[i]) release_result(memory_holders[i]);
+    tick();
+    first_return = -1;
+    foreach (memory_holders[i]) begin
+      if (memory_holders[i].writeback_cycle == cycle) first_return = cycle;
+    end
+    if (first_return < 0) fail($sformatf("testbench: %s: no memory result in cycle %0d", what, cycle));
+
+    // The load is selected in the broadcast cycle of the first memory result.
+    while (!finished && load.appear_cycle < 0 && cycle < first_return + LIMIT_RELEASE_CYCLES) tick();
+    if (load.appear_cycle < 0) begin
+      fail($sformatf("%s: parked load %s not on the dispatch port by cycle n+%0d after the first memory result in cycle n",
+                     what, load.describe(), LIMIT_RELEASE_CYCLES));
+    end else begin
+      note($sformatf("%s: parked load on the port in cycle n+%0d after the first memory result", what,
+                     load.appear_cycle - first_return));
+    end
+    wait_drained(what);
+  endtask
+
+  // Runs each offset from -6 to 2, building the parked load afresh in every
+  // try.
+  task automatic test_park_blocked();
+    int worst_reader;
+    int worst_late;
+    int tries;
+    define_registers(8'hff, 0, REGISTERS - 1);
+    wait_drained("registers");
+    worst_reader = 0;
+    worst_late = 0;
+    tries = 0;
+    note($sformatf("park_blocked: COLLECTORS %0d, bound n+%0d after the source's result, or a+%0d for a reader renamed after it",
+                   COLLECTORS, RESULT_TO_PORT_CYCLES, ACCEPT_TO_PORT_CYCLES));
+    for (int offset = -6; offset <= 2; offset++) begin
+      tries++;
+      park_blocked_try(offset, $sformatf("park_blocked: try %0d: offset %0d", tries, offset), worst_reader,
+                       worst_late);
+    end
+    $display("FIGURE park_blocked_worst_reader_cycles %0d", worst_reader);
+    $display("FIGURE park_blocked_bound_cycles 5");
+    $display("FIGURE park_blocked_worst_late_cycles %0d", worst_late);
+  endtask
+
+  // The lanes of the parked writer run return the oldest held result once
+  // every 16 cycles.
+  localparam int HELD_RETURN_CYCLES = 16;
+  localparam int PARK_WRITER_TRIES = 4;
+
+  heathfield_instruction turn_writers[$];
+  heathfield_instruction held_readers[$];
+  heathfield_instruction held_reader_sources[$];
+  int writer_turn[WARPS];
+  int reader_turn = 0;
+
+  // Sends a writer without sources of r16 to r23 in turn and holds its
+  // result.
+  function automatic heathfield_instruction send_turn_writer(int warp);
+    heathfield_instruction writer;
+    writer = add(warp, 16 + writer_turn[warp] % 8, -1, -1, -1, 0, 1);
+    writer_turn[warp]++;
+    hold_result(writer);
+    turn_writers.push_back(writer);
+    return writer;
+  endfunction
+
+  function automatic bit writer_waiting(int warp);
+    foreach (turn_writers[i]) begin
+      if (turn_writers[i].warp == warp && !turn_writers[i].dispatched) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic int readers_waiting(int warp = -1);
+    int count;
+    count = 0;
+    foreach (held_readers[i]) begin
+      if (!held_readers[i].dispatched && (warp < 0 || held_readers[i].warp == warp)) count++;
+    end
+    return count;
+  endfunction
+
+  function automatic heathfield_instruction newest_held(int warp);
+    heathfield_instruction newest;
+    newest = null;
+    foreach (turn_writers[i]) begin
+      if (turn_writers[i].warp == warp && turn_writers[i].dispatched && turn_writers[i].latency < 0 &&
+          (newest == null || turn_writers[i].dispatch_cycle > newest.dispatch_cycle)) begin
+        newest = turn_writers[i];
+      end
+    end
+    return newest;
+  endfunction
+
+  function automatic void release_oldest_held();
+    heathfield_instruction oldest;
+    oldest = null;
+    foreach (turn_writers[i]) begin
+      if (turn_writers[i].dispatched && turn_writers[i].latency < 0 &&
+          (oldest == null || turn_writers[i].dispatch_cycle < oldest.dispatch_cycle)) begin
+        oldest = turn_writers[i];
+      end
+    end
+    if (oldest != null) release_result(oldest);
+  endfunction
+
+  // Sends a reader of the newest held result of the next warp from 1 to 7
+  // that has no reader waiting.
+  function automatic heathfield_instruction send_held_reader();
+    heathfield_instruction source;
+    heathfield_instruction reader;
+    int w;
+    for (int i = 0; i < WARPS - 1; i++) begin
+      w = 1 + (reader_turn + i) % (WARPS - 1);
+      source = newest_held(w);
+      if (source != null && readers_waiting(w) == 0) begin
+        reader = add(w, -1, source.dst, -1, -1);
+        held_readers.push_back(reader);
+        held_reader_sources.push_back(source);
+        reader_turn = w;
+        return reader;
+      end
+    end
+    return null;
+  endfunction
+
+  // One cycle of the held traffic. From cycle returns_from a held result
+  // goes back every 16 cycles, the first one first if it is given. With
+  // senders on, each warp from 1 to 7 keeps a writer waiting, and a new
+  // reader follows each reader that leaves.
+  task automatic held_traffic_step(longint returns_from, bit senders, heathfield_instruction first = null);
+    bit first_held;
+    if (cycle >= returns_from && (cycle - returns_from) % HELD_RETURN_CYCLES == 0) begin
+      // Test the handle in an if of its own, since a compiled bench may
+      // evaluate both operands of && and read through a null handle.
+      first_held = 0;
+      if (first != null) first_held = first.latency < 0;
+      if (first_held) release_result(first);
+      else release_oldest_held();
+    end
+    if (senders) begin
+      for (int w = 1; w < WARPS; w++) begin
+        if (!writer_waiting(w)) void'(send_turn_writer(w));
+      end
+      if (readers_waiting() < COLLECTORS - 3) void'(send_held_reader());
+    end
+    tick();
+  endtask
+
+  // One try of the parked writer run. Writers of warps 1 to 7 fill every
+  // result entry, and readers of their newest held results fill the waiting
+  // collectors and park one more. Three returns free result entries, the
+  // producer (warp 0, r4) takes one, and the victim (warp 0, r20 from r4)
+  // parks at the waiting limit. New writers take the other two, and the
+  // held traffic runs until the victim is on the port or misses the bound.
+  // The producer's result goes back first or in its turn.
+  task automatic park_writer_try(string what, bit producer_first, int drain_bound, inout int most_passes,
+                                 inout int worst_drain);
+    heathfield_instruction producer;
+    heathfield_instruction victim;
+    heathfield_instruction reader;
+    longint returns_from;
+    longint stop;
+    int results_at_return;
+    int passes;
+    bit sources_held;
+    watched.delete();
+    try_starved = 0;
+    foreach (last_writer[w, r]) last_writer[w][r] = null;
+    turn_writers.delete();
+    held_readers.delete();
+    held_reader_sources.delete();
+    foreach (writer_turn[w]) writer_turn[w] = 0;
+    reader_turn = 0;
+
+    // fill every result entry
+    while (!finished && turn_writers.size() < RESULTS) begin
+      for (int w = 1; w < WARPS; w++) begin
+        if (turn_writers.size() < RESULTS && !writer_waiting(w)) void'(send_turn_writer(w));
+      end
+      tick();
+    end
+    foreach (turn_writers[i]) begin
+      wait_for(UNTIL_DISPATCHED, turn_writers[i], 0, 300,
+               $sformatf("%s: writer of warp %0d", what, turn_writers[i].warp));
+    end
+    if (outstanding_count != RESULTS) begin
+      fail($sformatf("testbench: %s: %0d of %0d result entries in use after the writers", what, outstanding_count,
+                     RESULTS));
+    end
+
+    // fill the waiting collectors and park one more reader
+    for (int i = 0; i < COLLECTORS - 3; i++) begin
+      reader = send_held_reader();
+      wait_for(UNTIL_ACCEPTED, reader, 0, 100, $sformatf("%s: reader of warp %0d", what, reader.warp));
+      wait_cycles(12);
+    end
+
+    // free three result entries
+    returns_from = cycle;
+    while (!finished && outstanding_count > RESULTS - 3 && cycle < returns_from + 4 * HELD_RETURN_CYCLES) begin
+      held_traffic_step(returns_from, 0);
+    end
+
+    // park the victim
+    producer = add(0, 4, -1, -1, -1, 0, 1);
+    hold_result(producer);
+    turn_writers.push_back(producer);
+    watch(producer, 0);
+    wait_for(UNTIL_DISPATCHED, producer, 0, 100, $sformatf("%s: producer", what));
+    victim = add(0, 20, 4, -1, -1);
+    watch(victim, 1);
+    wait_for(UNTIL_ACCEPTED, victim, 0, 100, $sformatf("%s: victim", what));
+    wait_cycles(12);
+
+    // A collector and two result entries are free, so the victim has been
+    // selected, and it can only have been cancelled at the waiting limit.
+    sources_held = 1;
+    foreach (held_reader_sources[i]) begin
+      if (held_reader_sources[i].returned) sources_held = 0;
+    end
+    if (victim.dispatched || producer.returned || outstanding_count != RESULTS - 2 ||
+        readers_waiting() != COLLECTORS - 3 || !sources_held) begin
+      fail($sformatf("testbench: %s: victim dispatched %0d, producer returned %0d, %0d results outstanding, %0d readers waiting, their sources held %0d",
+                     what, victim.dispatched, producer.returned, outstanding_count, readers_waiting(), sources_held));
+    end
+    note($sformatf("%s: victim %s parked beside %0d readers waiting on held results, %0d results outstanding",
+                   what, victim.describe(), readers_waiting(), outstanding_count));
+
+    // take the free entries and return held results
+    returns_from = cycle + HELD_RETURN_CYCLES + random.range(0, HELD_RETURN_CYCLES - 1);
+    results_at_return = -1;
+    while (!finished && !try_starved && victim.appear_cycle < 0) begin
+      if (cycle == returns_from) results_at_return = outstanding_count;
+      held_traffic_step(returns_from, 1, producer_first ? producer : null);
+      check_waits(what);
+    end
+
+    // count the writers that passed the victim
+    passes = 0;
+    foreach (turn_writers[i]) begin
+      if (turn_writers[i].warp != 0 && producer.returned && turn_writers[i].appear_cycle > producer.writeback_cycle &&
+          (victim.appear_cycle < 0 || turn_writers[i].appear_cycle < victim.appear_cycle)) begin
+        passes++;
+      end
+    end
+    if (victim.appear_cycle >= 0) begin
+      note($sformatf("%s: victim on the port %0d cycles after the producer's result, passed by %0d writers", what,
+                     victim.appear_cycle - producer.writeback_cycle, passes));
+    end else begin
+      note($sformatf("%s: %0d writers of other warps on the port while the victim waited", what, passes));
+    end
+    if (passes > most_passes) most_passes = passes;
+    if (results_at_return != RESULTS || (try_starved && passes < 8)) begin
+      fail($sformatf("testbench: %s: %0d results outstanding at the first return, %0d writers passed the victim",
+                     what, results_at_return, passes));
+    end
+
+    // stop warps 1 to 7 and return every held result
+    stop = cycle;
+    for (int w = 1; w < WARPS; w++) send_queue[w].delete();
+    foreach (turn_writers[i]) release_result(turn_writers[i]);
+    if (victim.appear_cycle < 0) begin
+      while (!finished && victim.appear_cycle < 0 && cycle < stop + drain_bound) tick();
+      if (victim.appear_cycle < 0) begin
+        fail($sformatf("%s: victim %s not on the dispatch port within %0d cycles of the other warps stopping", what,
+                       victim.describe(), drain_bound));
+      end else begin
+        note($sformatf("%s: victim on the port %0d cycles after the other warps stopped", what,
+                       victim.appear_cycle - stop));
+        if (victim.appear_cycle - stop > worst_drain) worst_drain = int'(victim.appear_cycle - stop);
+      end
+    end
+    wait_drained(what);
+  endtask
+
+  task automatic test_park_writer();
+    int most_passes;
+    int worst_drain;
+    int drain_bound;
+    string order;
+    define_registers(8'hff, 0, REGISTERS - 1);
+    wait_drained("registers");
+    worst_victim_wait = 0;
+    worst_background_wait = 0;
+    most_passes = 0;
+    worst_drain = 0;
+
+    // The victim leaves the park after its producer's result and then waits
+    // for a result entry like any writer. One frees every 16 cycles, and the
+    // warp order lets it take one of the first eight, so it is renamed two
+    // cycles after the eighth return (one more if rename cancels the select
+    // of that cycle) and is on the port four cycles later, behind at most
+    // COLLECTORS - 1 other dispatches. Once the other warps stop, the held
+    // results come back one a cycle and at most seven warps pass the victim.
+    wait_bound = 8 * HELD_RETURN_CYCLES + COLLECTORS + 6;
+    drain_bound = RESULTS + WARPS + COLLECTORS + 6;
+    note($sformatf("park_writer: COLLECTORS %0d, a held result back every %0d cycles, wait bound %0d cycles, drain bound %0d cycles",
+                   COLLECTORS, HELD_RETURN_CYCLES, wait_bound, drain_bound));
+    for (int i = 0; i < PARK_WRITER_TRIES; i++) begin
+      if (i % 2 == 0) order = "first";
+      else order = "in its turn";
+      park_writer_try($sformatf("park_writer: try %0d: producer %s", i + 1, order), i % 2 == 0, drain_bound,
+                      most_passes, worst_drain);
+    end
+    $display("FIGURE park_writer_worst_wait_cycles %0d", worst_victim_wait);
+    $display("FIGURE park_writer_wait_bound_cycles %0d", wait_bound);
+    $display("FIGURE park_writer_most_writers_passed %0d", most_passes);
+    $display("FIGURE park_writer_worst_drain_cycles %0d", worst_drain);
+  endtask
+
+  // A parked entry leaves the park in n+2, the cycle after its source's
+  // broadcast, and is selected in that cycle. It is renamed in n+3, two
+  // cycles after the dependent renamed in n+1 that the Writeback port puts on
+  // the port by n+5, so the bound is n+7.
+  localparam int PARK_EXIT_BOUND = 7;
+  localparam int PARK_EXIT_ROUNDS = 3;
+  localparam int PARK_EXIT_SPACING = 16;
+
+  bit park_exit_passed[WARPS * ENTRIES_PER_WARP][3];
+
+  // One round of the park exit run for one warp. Other warps hold every
+  // waiting collector, so four readers of held writers of the warp park. A
+  // packet takes the lowest free entry of its warp, so reader k is in entry
+  // 4w + k. It reads its writer's register in source position (k + round)
+  // mod 3, and a register of the other bank that is not pending in the next
+  // position.
+  task automatic park_exit_round(int warp, int round, inout int worst);
+    heathfield_instruction writers[ENTRIES_PER_WARP];
+    heathfield_instruction readers[ENTRIES_PER_WARP];
+    int position[ENTRIES_PER_WARP];
+    int sources[3];
+    int entry;
+    int waited;
+    int early;
+    int returned;
+    longint result_at;
+    string names[3];
+    string waits;
+    string what;
+    names = '{"A", "B", "C"};
+    what = $sformatf("park_exit: warp %0d round %0d", warp, round + 1);
+
+    // hold the waiting collectors
+    fill_waiting(what, warp + 1);
+
+    // send the writers and free their entries
+    for (int k = 0; k < ENTRIES_PER_WARP; k++) begin
+      writers[k] = add(warp, 4 + 2 * k + (k + round) % 2, -1, -1, -1, 0, 1);
+      hold_result(writers[k]);
+    end
+    foreach (writers[k]) begin
+      wait_for(UNTIL_DISPATCHED, writers[k], 0, 100, $sformatf("%s: writer %0d", what, k));
+    end
+    wait_for(UNTIL_CREDITS, writers[0], ENTRIES_PER_WARP, 100, $sformatf("%s: credits after the writers", what));
+
+    // send the readers
+    for (int k = 0; k < ENTRIES_PER_WARP; k++) begin
+      position[k] = (k + round) % 3;
+      sources = '{-1, -1, -1};
+      sources[position[k]] = writers[k].dst;
+      sources[(position[k] + 1) % 3] = 24 + 2 * k + 1 - writers[k].dst % 2;
+      readers[k] = add(warp, -1, sources[0], sources[1], sources[2]);
+    end
+    foreach (readers[k]) begin
+      wait_for(UNTIL_ACCEPTED, readers[k], 0, 100, $sformatf("%s: reader %0d", what, k));
+    end
+    wait_cycles(12);
+
+    // check that the readers parked
+    early = 0;
+    returned = 0;
+    foreach (readers[k]) if (readers[k].dispatched) early++;
+    foreach (holder_writers[i]) if (holder_writers[i].returned) returned++;
+    foreach (writers[k]) if (writers[k].returned) returned++;
+    if (early != 0 || returned != 0) begin
+      fail($sformatf("testbench: %s: %0d readers dispatched and %0d held results returned before the first return",
+                     what, early, returned));
+    end
+
+    // return the writers' results one at a time
+    waits = "";
+    for (int k = 0; k < ENTRIES_PER_WARP; k++) begin
+      entry = warp * ENTRIES_PER_WARP + k;
+      result_at = cycle + 2;
+      return_at(writers[k], result_at);
+      while (!finished && readers[k].appear_cycle < 0 && cycle < result_at + PARK_EXIT_BOUND) tick();
+      if (writers[k].writeback_cycle != result_at) begin
+        fail($sformatf("testbench: %s: writer %0d result in cycle %0d, expected %0d", what, k,
+                       writers[k].writeback_cycle, result_at));
+      end
+      if (readers[k].appear_cycle < 0) begin
+        fail($sformatf("%s: reader %s entry %0d source %s not on the dispatch port by cycle n+%0d after its source's result in cycle n",
+                       what, readers[k].describe(), entry, names[position[k]], PARK_EXIT_BOUND));
+        if (PARK_EXIT_BOUND + 1 > worst) worst = PARK_EXIT_BOUND + 1;
+      end else begin
+        waited = int'(readers[k].appear_cycle - result_at);
+        waits = {waits, $sformatf(" n+%0d", waited)};
+        if (waited <= RESULT_TO_PORT_CYCLES) begin
+          fail($sformatf("testbench: %s: reader %s on the port in cycle n+%0d, so it waited in a collector", what,
+                         readers[k].describe(), waited));
+        end else begin
+          park_exit_passed[entry][position[k]] = 1;
+        end
+        if (waited > worst) worst = waited;
+      end
+      while (!finished && cycle < result_at + PARK_EXIT_SPACING) tick();
+    end
+    note($sformatf("%s: readers of entries %0d to %0d on the port in cycles%s", what, warp * ENTRIES_PER_WARP,
+                   warp * ENTRIES_PER_WARP + ENTRIES_PER_WARP - 1, waits));
+
+    // release the holders and drain
+    foreach (holder_writers[i]) release_result(holder_writers[i]);
+    wait_drained(what);
+  endtask
+
+  task automatic test_park_exit();
+    int worst;
+    int slots;
+    int entries;
+    int sources_passed;
+    define_registers(8'hff, 0, REGISTERS - 1);
+    wait_drained("registers");
+    for (int e = 0; e < WARPS * ENTRIES_PER_WARP; e++) begin
+      for (int s = 0; s < 3; s++) park_exit_passed[e][s] = 0;
+    end
+    worst = 0;
+    note($sformatf("park_exit: COLLECTORS %0d, bound n+%0d after a parked reader's source result", COLLECTORS,
+                   PARK_EXIT_BOUND));
+    for (int w = 0; w < WARPS; w++) begin
+      for (int round = 0; round < PARK_EXIT_ROUNDS; round++) park_exit_round(w, round, worst);
+    end
+
+    // count the entries and sources that left the park in time
+    slots = 0;
+    entries = 0;
+    for (int e = 0; e < WARPS * ENTRIES_PER_WARP; e++) begin
+      sources_passed = 0;
+      for (int s = 0; s < 3; s++) begin
+        if (park_exit_passed[e][s]) sources_passed++;
+      end
+      slots += sources_passed;
+      if (sources_passed == 3) entries++;
+    end
+    $display("FIGURE park_exit_worst_cycles %0d", worst);
+    $display("FIGURE park_exit_bound_cycles %0d", PARK_EXIT_BOUND);
+    $display("FIGURE park_exit_entries_covered %0d", entries);
+    $display("FIGURE park_exit_sources_covered %0d", slots);
+  endtask
+
   // run
 
   initial begin
@@ -3075,6 +4145,38 @@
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
+      "starve_park": begin
+        cycle_limit = 20000;
+        test_starve_park();
+      end
+      "starve_cancel": begin
+        cycle_limit = 20000;
+        test_starve_cancel();
+      end
+      "park_blocked": begin
+        cycle_limit = 20000;
+        test_park_blocked();
+      end
+      "park_writer": begin
+        cycle_limit = 30000;
+        test_park_writer();
+      end
+      "park_exit": begin
+        cycle_limit = 20000;
+        test_park_exit();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drained("end of test");
