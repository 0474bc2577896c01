-- Issue and operand-collect pipeline

-- One warp, scaled down from the block. Two issue-buffer entries, span limit
-- 4 and 3-bit tags keep the ratios of the block (4 entries, span limit 8,
-- 4-bit tags). Three collectors with a waiting limit of one stand for
-- COLLECTORS and COLLECTORS - 4. Registers r0 and r1 sit in banks 0 and 1.
const
  ENTRIES: 2;
  REGISTERS: 2;
  SOURCES: 1;
  COLLECTORS: 2;
  WAIT_LIMIT: 1;
  RESULTS: 2;
  MEMORY_LIMIT: 1;
  SPAN_LIMIT: 4;
  TAGS: 8;

  -- Program order is kept as a ghost age, 0 for the newest accepted
  -- instruction, which stops at OLDEST. The 3-bit tag of an instruction is
  -- the newest tag minus its age, so ages remove the rotation of the tags
  -- from the state space. A register value is named by the number of later
  -- writers of the register accepted since it was written, which stops at
  -- STALE, so 0 is the value that program order gives to a new reader.
  OLDEST: 4;
  STALE: 2;

  -- Select a broken design for the self-test, 0 is the specified design
  --   1 credit returned on the live count instead of the tag span
  --   2 a memory instruction ignores instructions in rename and collectors
  --   3 a writer ignores bank reads waiting in collectors (rule 3)
  --   4 the broadcast writes the bank on the latest bit at the end of the cycle
  --   5 rename takes the collector in D1 before the dispatch register loads
  --   6 a result entry counts as free when its latest bit is clear
  --   7 a new entry sets dependence bits against the entry freed in rename
  VARIANT: 0;

type
  entry_t: 0 .. ENTRIES - 1;
  reg_t: 0 .. REGISTERS;
  source_t: 0 .. SOURCES - 1;
  collector_t: 0 .. COLLECTORS - 1;
  result_t: 0 .. RESULTS - 1;
  seq_t: 0 .. OLDEST;
  value_t: 0 .. STALE;
  count_t: 0 .. 15;

  slot_state_t: enum { NONE, WAIT_BROADCAST, WAIT_BANK, READING, FULL };
  result_state_t: enum { RENAMED, EXECUTING, RETURNED };

  entry_state_t: record
    valid: boolean;
    destination: reg_t;
    source: array [source_t] of reg_t;
    memory: boolean;
    seq: seq_t;
    parked: boolean;
    older: array [entry_t] of boolean;
    dependence: array [entry_t] of boolean;
    expected: array [source_t] of value_t;
    version: value_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    tag: result_t;
    register: reg_t;
    value: value_t;
    expected: value_t;
  end;

  collector_state_t: record
    busy: boolean;
    seq: seq_t;
    memory: boolean;
    has_destination: boolean;
    result: result_t;
    older: array [collector_t] of boolean;
    slot: array [source_t] of slot_record_t;
  end;

  result_entry_t: record
    valid: boolean;
    latest: boolean;
    register: reg_t;
    version: value_t;
    seq: seq_t;
    memory: boolean;
    state: result_state_t;
  end;

  dispatch_t: record
    valid: boolean;
    seq: seq_t;
    memory: boolean;
    has_destination: boolean;
    result: result_t;
  end;

var
  entry: array [entry_t] of entry_state_t;
  rename_valid: boolean;
  rename_entry: entry_t;
  collector: array [collector_t] of collector_state_t;
  d1_valid: boolean;
  d1_collector: collector_t;
  dispatch: dispatch_t;
  result: array [result_t] of result_entry_t;
  broadcast_valid: boolean;
  broadcast_tag: result_t;
  broadcast_value: value_t;
  broadcast_register: reg_t;
  bank: array [0 .. REGISTERS - 1] of value_t;
  held: 0 .. ENTRIES;
  owed: 0 .. ENTRIES;

-- Ghost and tag order
function tag_age(newer: seq_t; older: seq_t): seq_t;
begin
  return (older + 2 * TAGS - newer) % TAGS;
end;

function aged(a: seq_t): seq_t;
begin
  if a >= OLDEST then
    return a;
  end;
  return a + 1;
end;

function superseded(v: value_t): value_t;
begin
  if v >= STALE then
    return v;
  end;
  return v + 1;
end;

function bank_of(r: reg_t): 0 .. 1;
begin
  return r % 2;
end;

-- Live instructions: buffered, in a collector, in the dispatch register
-- without a destination, or holding a result entry.
function live_seq(s: seq_t): boolean;
begin
  return (exists e: entry_t do entry[e].valid & entry[e].seq = s end)
    | (exists c: collector_t do collector[c].busy & collector[c].seq = s end)
    | (dispatch.valid & !dispatch.has_destination & dispatch.seq = s)
    | (exists r: result_t do result[r].valid & result[r].seq = s end);
end;

function tag_span(): count_t;
var span: count_t;
begin
  span := 0;
  for s: seq_t do
    if live_seq(s) & s + 1 > span then
      span := s + 1;
    end;
  end;
  return span;
end;

function live_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: seq_t do
    if live_seq(s) then n := n + 1; end;
  end;
  return n;
end;

function free_collectors(): count_t;
var n: count_t;
begin
  n := 0;
  for c: collector_t do
    if !collector[c].busy then n := n + 1; end;
  end;
  return n;
end;

function free_results(): count_t;
var n: count_t;
begin
  n := 0;
  for r: result_t do
    if !result[r].valid | (VARIANT = 6 & !result[r].latest) then n := n + 1; end;
  end;
  return n;
end;

function memory_results(): count_t;
var n: count_t;
begin
  n := 0;
  for r: result_t do
    if result[r].valid & result[r].memory then n := n + 1; end;
  end;
  return n;
end;

function waiting_collectors(): count_t;
var n: count_t;
begin
  n := 0;
  for c: collector_t do
    if collector[c].busy
       & exists s: source_t do collector[c].slot[s].state = WAIT_BROADCAST end then
      n := n + 1;
    end;
  end;
  return n;
end;

function bank_read_waiting(): boolean;
begin
  return exists c: collector_t do
    collector[c].busy
    & exists s: source_t do collector[c].slot[s].state = WAIT_BANK end
  end;
end;

function any_collector_busy(): boolean;
begin
  return exists c: collector_t do collector[c].busy end;
end;

procedure clear_slot(var slot: slot_record_t);
begin
  undefine slot;
  slot.state := NONE;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
  for x: entry_t do
    if x != e & entry[x].valid then
      entry[x].older[e] := false;
      entry[x].dependence[e] := false;
    end;
  end;
end;

procedure clear_collector(c: collector_t);
begin
  undefine collector[c];
  collector[c].busy := false;
  for x: collector_t do
    if x != c & collector[x].busy then
      collector[x].older[c] := false;
    end;
  end;
end;

procedure clear_result(r: result_t);
begin
  undefine result[r];
  result[r].valid := false;
  result[r].latest := false;
end;

-- Age every instruction when a packet is accepted
procedure age_all();
begin
  for e: entry_t do
    if entry[e].valid then
      entry[e].seq := aged(entry[e].seq);
    end;
  end;
  for c: collector_t do
    if collector[c].busy then
      collector[c].seq := aged(collector[c].seq);
    end;
  end;
  for r: result_t do
    if result[r].valid then
      result[r].seq := aged(result[r].seq);
    end;
  end;
  if dispatch.valid then
    dispatch.seq := aged(dispatch.seq);
  end;
end;

-- Supersede every value of register g when a writer of g is accepted
procedure supersede(g: reg_t);
begin
  for e: entry_t do
    if entry[e].valid then
      for s: source_t do
        if entry[e].source[s] = g then
          entry[e].expected[s] := superseded(entry[e].expected[s]);
        end;
      end;
      if entry[e].destination = g then
        entry[e].version := superseded(entry[e].version);
      end;
    end;
  end;
  for c: collector_t do
    if collector[c].busy then
      for s: source_t do
        if collector[c].slot[s].state != NONE & collector[c].slot[s].register = g then
          collector[c].slot[s].expected := superseded(collector[c].slot[s].expected);
          if collector[c].slot[s].state = READING | collector[c].slot[s].state = FULL then
            collector[c].slot[s].value := superseded(collector[c].slot[s].value);
          end;
        end;
      end;
    end;
  end;
  for r: result_t do
    if result[r].valid & result[r].register = g then
      result[r].version := superseded(result[r].version);
    end;
  end;
  if broadcast_valid & broadcast_register = g then
    broadcast_value := superseded(broadcast_value);
  end;
  bank[g] := superseded(bank[g]);
end;

startstate "reset"
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  rename_valid := false;
  undefine rename_entry;
  for c: collector_t do
    undefine collector[c];
    collector[c].busy := false;
  end;
  d1_valid := false;
  undefine d1_collector;
  undefine dispatch;
  dispatch.valid := false;
  for r: result_t do
    undefine result[r];
    result[r].valid := false;
    result[r].latest := false;
  end;
  broadcast_valid := false;
  undefine broadcast_tag;
  undefine broadcast_value;
  undefine broadcast_register;
  for r: 0 .. REGISTERS - 1 do
    bank[r] := 0;
  end;
  held := ENTRIES;
  owed := 0;
end;

-- One clock cycle. The parameters are the packet in the input register
-- (destination, two sources, memory bit, REGISTERS meaning none), the result
-- entry whose writeback reaches the port (0 for none) and disp_ready.
ruleset send: boolean; destination: reg_t; source_a: reg_t; source_b: reg_t;
        memory: boolean; writeback: 0 .. RESULTS; disp_ready: boolean do
rule "cycle"
  (send -> held > 0)
  & (!send -> destination = REGISTERS & source_a = REGISTERS & source_b = REGISTERS & !memory)
  & (source_a = REGISTERS -> source_b = REGISTERS)
  & (SOURCES = 1 -> source_b = REGISTERS)
  & (writeback = 0 | (result[writeback - 1].valid & result[writeback - 1].state = EXECUTING))
==>
var
  o_entry: array [entry_t] of entry_state_t;
  o_collector: array [collector_t] of collector_state_t;
  o_result: array [result_t] of result_entry_t;
  o_bank: array [0 .. REGISTERS - 1] of value_t;
  o_rename_valid: boolean;
  o_rename_entry: entry_t;
  o_d1_valid: boolean;
  o_d1_collector: collector_t;
  o_dispatch: dispatch_t;
  o_broadcast_valid: boolean;
  o_broadcast_tag: result_t;
  o_broadcast_value: value_t;
  span: count_t;
  free_c: count_t;
  free_r: count_t;
  waiting: count_t;
  memory_held: count_t;
  read_waiting: boolean;
  busy_any: boolean;
  grant_valid: boolean;
  grant: collector_t;
  ready: boolean;
  load: boolean;
  renamed: boolean;
  renamed_entry: entry_t;
  renamed_destination: reg_t;
  cancel: boolean;
  park: boolean;
  pending: array [source_t] of boolean;
  pending_tag: array [source_t] of result_t;
  taken_c: 0 .. COLLECTORS;
  taken_r: 0 .. RESULTS;
  select_valid: boolean;
  selected: entry_t;
  eligible: array [entry_t] of boolean;
  free_e: 0 .. ENTRIES;
  returned: boolean;
  granted_bank: array [0 .. 1] of boolean;
  packet_source: array [source_t] of reg_t;
begin
  -- Keep the state at the start of the cycle
  o_entry := entry;
  o_collector := collector;
  o_result := result;
  o_bank := bank;
  o_dispatch := dispatch;
  o_rename_valid := rename_valid;
  undefine o_rename_entry;
  if rename_valid then
    o_rename_entry := rename_entry;
  end;
  o_d1_valid := d1_valid;
  undefine o_d1_collector;
  if d1_valid then
    o_d1_collector := d1_collector;
  end;
  o_broadcast_valid := broadcast_valid;
  undefine o_broadcast_tag;
  undefine o_broadcast_value;
  if broadcast_valid then
    o_broadcast_tag := broadcast_tag;
    o_broadcast_value := broadcast_value;
  end;

  -- Sample the counts of the cycle
  if VARIANT = 1 then
    span := live_count();
  else
    span := tag_span();
  end;
  free_c := free_collectors();
  free_r := free_results();
  waiting := waiting_collectors();
  memory_held := memory_results();
  read_waiting := bank_read_waiting();
  busy_any := any_collector_busy();

  -- Return one owed credit while span plus held credits stays within the limit
  returned := owed > 0 & span + held < SPAN_LIMIT;

  ---------------------------------------------------------------- W2
  -- Broadcast: wake slots, write the bank if latest, free the entry
  if o_broadcast_valid then
    for c: collector_t do
      if o_collector[c].busy then
        for s: source_t do
          if o_collector[c].slot[s].state = WAIT_BROADCAST
             & o_collector[c].slot[s].tag = o_broadcast_tag then
            collector[c].slot[s].state := FULL;
            collector[c].slot[s].value := o_broadcast_value;
          end;
        end;
      end;
    end;
    clear_result(o_broadcast_tag);
  end;

  ---------------------------------------------------------------- W1
  -- Capture the writeback
  if writeback > 0 then
    broadcast_valid := true;
    broadcast_tag := writeback - 1;
    broadcast_value := o_result[writeback - 1].version;
    broadcast_register := o_result[writeback - 1].register;
    result[writeback - 1].state := RETURNED;
  else
    broadcast_valid := false;
    undefine broadcast_tag;
    undefine broadcast_value;
    undefine broadcast_register;
  end;

  ---------------------------------------------------------------- C2
  -- Capture the bank data read in the last cycle
  for c: collector_t do
    if o_collector[c].busy then
      for s: source_t do
        if o_collector[c].slot[s].state = READING then
          collector[c].slot[s].state := FULL;
        end;
      end;
    end;
  end;

  ---------------------------------------------------------------- C1
  -- Grant one waiting slot per bank, oldest collector, A before B. The
  -- address is sampled at the end of the cycle, before this cycle's write.
  for b: 0 .. 1 do
    granted_bank[b] := false;
  end;
  for c: collector_t do
    if o_collector[c].busy then
      for s: source_t do
        if o_collector[c].slot[s].state = WAIT_BANK
           & !granted_bank[bank_of(o_collector[c].slot[s].register)] then
          if !exists d: collector_t do
                o_collector[d].busy & d != c & o_collector[c].older[d]
                & exists t: source_t do
                    o_collector[d].slot[t].state = WAIT_BANK
                    & bank_of(o_collector[d].slot[t].register)
                      = bank_of(o_collector[c].slot[s].register)
                  end
              end
             & !exists t: source_t do
                  t < s & o_collector[c].slot[t].state = WAIT_BANK
                  & bank_of(o_collector[c].slot[t].register)
                    = bank_of(o_collector[c].slot[s].register)
                end then
            granted_bank[bank_of(o_collector[c].slot[s].register)] := true;
            collector[c].slot[s].state := READING;
            collector[c].slot[s].value := o_bank[o_collector[c].slot[s].register];
          end;
        end;
      end;
    end;
  end;

  ---------------------------------------------------------------- dispatch select
  -- Grant the oldest ready collector other than the one in D1
  grant_valid := false;
  undefine grant;
  for c: collector_t do
    if o_collector[c].busy & !(o_d1_valid & o_d1_collector = c) then
      ready := forall s: source_t do
          o_collector[c].slot[s].state = NONE
          | o_collector[c].slot[s].state = FULL
          | o_collector[c].slot[s].state = READING
          | (o_collector[c].slot[s].state = WAIT_BROADCAST & o_broadcast_valid
             & o_collector[c].slot[s].tag = o_broadcast_tag)
        end;
      if ready & (!grant_valid | o_collector[grant].older[c]) then
        grant_valid := true;
        grant := c;
      end;
    end;
  end;

  ---------------------------------------------------------------- dispatch port
  -- Transfer to the lanes
  if o_dispatch.valid & disp_ready then
    if o_dispatch.memory then
      assert forall e: entry_t do
          !(o_entry[e].valid & o_entry[e].seq > o_dispatch.seq)
        end
        & forall c: collector_t do
          !(o_collector[c].busy & o_collector[c].seq > o_dispatch.seq)
        end
        "memory instruction dispatched before an older instruction";
    end;
    if o_dispatch.has_destination then
      result[o_dispatch.result].state := EXECUTING;
    end;
  end;

  ---------------------------------------------------------------- D1
  -- Steer the collector in D1 into the dispatch register and free it
  load := disp_ready | !o_dispatch.valid;
  if load then
    if o_d1_valid then
      alias c: o_collector[o_d1_collector] do
        for s: source_t do
          if c.slot[s].state != NONE then
            assert c.slot[s].state = FULL "operand not collected";
            assert c.slot[s].value = c.slot[s].expected "operand differs from program order";
          end;
        end;
        dispatch.valid := true;
        dispatch.seq := c.seq;
        dispatch.memory := c.memory;
        dispatch.has_destination := c.has_destination;
        if c.has_destination then
          dispatch.result := c.result;
        else
          undefine dispatch.result;
        end;
      end;
      clear_collector(o_d1_collector);
    else
      undefine dispatch;
      dispatch.valid := false;
    end;
    d1_valid := grant_valid;
    if grant_valid then
      d1_collector := grant;
    else
      undefine d1_collector;
    end;
  end;

  ---------------------------------------------------------------- I2
  -- Rename the entry selected in the last cycle
  renamed := false;
  undefine renamed_entry;
  renamed_destination := REGISTERS;
  if o_rename_valid then
    alias e: o_rename_entry; x: o_entry[o_rename_entry] do
      for s: source_t do
        pending[s] := false;
        undefine pending_tag[s];
        if x.source[s] != REGISTERS then
          for r: result_t do
            if o_result[r].valid & o_result[r].latest & o_result[r].register = x.source[s]
               & !(o_broadcast_valid & o_broadcast_tag = r) then
              pending[s] := true;
              pending_tag[s] := r;
            end;
          end;
        end;
      end;

      -- Take the lowest free collector and result entry
      taken_c := COLLECTORS;
      for c: collector_t do
        if taken_c = COLLECTORS
           & (!o_collector[c].busy
              | (VARIANT = 5 & o_d1_valid & o_d1_collector = c)) then
          taken_c := c;
        end;
      end;
      taken_r := RESULTS;
      for r: result_t do
        if taken_r = RESULTS
           & (!o_result[r].valid
              | (VARIANT = 6 & !o_result[r].latest)) then
          taken_r := r;
        end;
      end;

      -- Cancel on a missing resource or the waiting limit
      park := (exists s: source_t do pending[s] end) & waiting >= WAIT_LIMIT;
      cancel := taken_c = COLLECTORS
        | (x.destination != REGISTERS & taken_r = RESULTS)
        | (x.memory & x.destination != REGISTERS & memory_held >= MEMORY_LIMIT)
        | park;

      if cancel then
        if park then
          entry[e].parked := true;
        end;
      else
        assert !collector[taken_c].busy "collector taken twice";
        collector[taken_c].busy := true;
        collector[taken_c].seq := x.seq;
        collector[taken_c].memory := x.memory;
        collector[taken_c].has_destination := x.destination != REGISTERS;
        for d: collector_t do
          collector[taken_c].older[d] := d != taken_c & collector[d].busy;
          if d != taken_c & collector[d].busy then
            collector[d].older[taken_c] := false;
          end;
        end;
        for s: source_t do
          clear_slot(collector[taken_c].slot[s]);
          if x.source[s] != REGISTERS then
            collector[taken_c].slot[s].expected := x.expected[s];
            collector[taken_c].slot[s].register := x.source[s];
            if pending[s] then
              collector[taken_c].slot[s].state := WAIT_BROADCAST;
              collector[taken_c].slot[s].tag := pending_tag[s];
            else
              collector[taken_c].slot[s].state := WAIT_BANK;
            end;
          end;
        end;

        if x.destination != REGISTERS then
          assert !result[taken_r].valid "result entry taken twice";
          collector[taken_c].result := taken_r;
          for r: result_t do
            if result[r].valid & result[r].register = x.destination then
              result[r].latest := false;
            end;
          end;
          result[taken_r].valid := true;
          result[taken_r].latest := true;
          result[taken_r].register := x.destination;
          result[taken_r].seq := x.seq;
          result[taken_r].version := x.version;
          result[taken_r].memory := x.memory;
          result[taken_r].state := RENAMED;
        else
          undefine collector[taken_c].result;
        end;

        renamed := true;
        renamed_entry := e;
        renamed_destination := x.destination;
      end;
    end;
  end;

  ---------------------------------------------------------------- I1
  -- Select the oldest eligible entry
  select_valid := false;
  undefine selected;
  for e: entry_t do
    alias x: o_entry[e] do
      eligible[e] := x.valid
        & !(o_rename_valid & o_rename_entry = e)
        & !exists y: entry_t do y != e & x.dependence[y] end
        & (!x.memory
           | (!exists y: entry_t do y != e & x.older[y] end
              & ((!o_rename_valid & !busy_any) | VARIANT = 2)))
        & (x.destination = REGISTERS
           | ((!o_rename_valid & !read_waiting) | VARIANT = 3))
        & free_c + (o_d1_valid ? 1 : 0) >= 1 + (o_rename_valid ? 1 : 0)
        & (x.destination = REGISTERS
           | (free_r >= 1 + ((o_rename_valid & o_entry[o_rename_entry].destination != REGISTERS) ? 1 : 0)
              & (!x.memory | memory_held < MEMORY_LIMIT)))
        & (!x.parked | waiting < WAIT_LIMIT);
    end;
  end;
  for e: entry_t do
    if eligible[e]
       & !exists y: entry_t do y != e & eligible[y] & o_entry[e].older[y] end then
      select_valid := true;
      selected := e;
    end;
  end;
  rename_valid := select_valid;
  if select_valid then
    rename_entry := selected;
  else
    undefine rename_entry;
  end;

  -- Write the bank if the broadcast entry was the latest at the start of the cycle
  if o_broadcast_valid & o_result[o_broadcast_tag].latest then
    if !(VARIANT = 4 & renamed_destination = o_result[o_broadcast_tag].register) then
      bank[o_result[o_broadcast_tag].register] := o_broadcast_value;
    end;
  end;

  -- Free the renamed entry, clearing every bit that points at it
  if renamed then
    clear_entry(renamed_entry);
  end;

  ---------------------------------------------------------------- F2
  -- Write the packet into a free entry
  if send then
    age_all();
    free_e := ENTRIES;
    for e: entry_t do
      if free_e = ENTRIES & !o_entry[e].valid then
        free_e := e;
      end;
    end;
    assert free_e < ENTRIES "instruction packet for a warp with no free entry";
    packet_source[0] := source_a;
    if SOURCES > 1 then
      packet_source[SOURCES - 1] := source_b;
    end;
    alias n: entry[free_e] do
      n.valid := true;
      n.destination := destination;
      n.memory := memory;
      n.seq := 0;
      n.parked := false;
      undefine n.version;
      if destination != REGISTERS then
        n.version := 0;
      end;
      for s: source_t do
        n.source[s] := packet_source[s];
        if packet_source[s] != REGISTERS then
          n.expected[s] := 0;
        else
          undefine n.expected[s];
        end;
      end;
      for y: entry_t do
        if y != free_e & o_entry[y].valid
           & (!(renamed & renamed_entry = y) | VARIANT = 7) then
          n.older[y] := true;
          n.dependence[y] :=
            (destination != REGISTERS
             & (o_entry[y].destination = destination
                | exists t: source_t do o_entry[y].source[t] = destination end))
            | (o_entry[y].destination != REGISTERS
               & exists s: source_t do packet_source[s] = o_entry[y].destination end);
        else
          n.older[y] := false;
          n.dependence[y] := false;
        end;
      end;
    end;
    if destination != REGISTERS then
      supersede(destination);
      entry[free_e].version := 0;
    else
      undefine entry[free_e].version;
    end;
  end;

  -- Update the credit counters
  held := held + (returned ? 1 : 0) - (send ? 1 : 0);
  owed := owed - (returned ? 1 : 0) + (renamed ? 1 : 0);
end;
end;

-- Live tags of the warp are ordered by their 3-bit difference as in program order
function tag_order_holds(): boolean;
var live: array [seq_t] of boolean;
begin
  for s: seq_t do live[s] := live_seq(s); end;
  for s: seq_t do
    for t: seq_t do
      if s != t & live[s] & live[t] then
        if tag_age(s, t) = 0 | tag_age(s, t) = TAGS / 2
           | (tag_age(s, t) < TAGS / 2) != (s < t) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "tag order" tag_order_holds();

invariant "latest writer unique"
  forall r: result_t do forall q: result_t do
    (r != q & result[r].latest & result[q].latest) -> result[r].register != result[q].register
  end end;

invariant "collector owned once"
  forall c: collector_t do forall d: collector_t do
    (c != d & collector[c].busy & collector[d].busy) -> collector[c].seq != collector[d].seq
  end end;
