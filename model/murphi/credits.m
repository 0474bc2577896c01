-- Instruction port and credit protocol

-- The block is scaled to one warp of two entries. The span limit stays at
-- twice the entries and the tag space at twice the span limit, as in the
-- block (four entries, span limit 8, 4-bit tags).
const
  WARPS: 1;
  ENTRIES: 2;
  SPAN_LIMIT: 4;
  TAGS: 8;

  -- Select a broken design for the self-test, 0 is the specified design
  --   1 owed credit grows by the OR of rename and drop
  --   2 credit owed when the packet is written, not at rename
  --   3 credit returned on the live count instead of the tag span
  --   4 inst_ready computed from the input register only
  --   5 hash change waits until the input register is empty as well
  VARIANT: 0;

type
  warp_t: 0 .. WARPS - 1;
  entry_t: 0 .. ENTRIES - 1;
  tag_t: 0 .. TAGS - 1;
  count_t: 0 .. ENTRIES;
  span_t: 0 .. TAGS;
  mask_t: 0 .. (1 << WARPS) - 1;

  kind_t: enum { EMPTY, INSTRUCTION, CONFIGURATION };

  -- Decode's choice in one cycle: nothing, an instruction packet for warp
  -- offer - 1, or a configuration packet (enable mask and hash change).
  offer_t: 0 .. WARPS + 2 * (1 << WARPS);

  packet_t: record
    kind: kind_t;
    warp: warp_t;
    enable: mask_t;
    hash_change: boolean;
    epoch: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    tag: tag_t;
  end;

  warp_state_t: record
    credits: count_t;
    pulse: boolean;
    held: count_t;
    owed: count_t;
    enabled: boolean;
    next: tag_t;
    live: array [tag_t] of boolean;
    entry: array [entry_t] of entry_state_t;
  end;

var
  warp: array [warp_t] of warp_state_t;
  inst_ready: boolean;
  input: packet_t;

  -- Ghost epochs: configuration packets sent by decode and applied
  sent_epoch: boolean;
  applied_epoch: boolean;

-- Tag arithmetic
function tag_distance(newer: tag_t; older: tag_t): span_t;
begin
  return (newer + TAGS - older) % TAGS;
end;

function in_entry(w: warp_t; t: tag_t): boolean;
begin
  return exists e: entry_t do warp[w].entry[e].valid & warp[w].entry[e].tag = t end;
end;

function live_count(w: warp_t): span_t;
var n: span_t;
begin
  n := 0;
  for t: tag_t do
    if warp[w].live[t] then n := n + 1; end;
  end;
  return n;
end;

-- Span from the oldest live tag to the newest accepted instruction
function tag_span(w: warp_t): span_t;
var span: span_t;
begin
  span := 0;
  for t: tag_t do
    if warp[w].live[t] & tag_distance(warp[w].next, t) = 0 then
      span := TAGS;
    elsif warp[w].live[t] & tag_distance(warp[w].next, t) > span then
      span := tag_distance(warp[w].next, t);
    end;
  end;
  if input.kind = INSTRUCTION & input.warp = w & span < TAGS then
    span := span + 1;
  end;
  return span;
end;

function valid_entries(w: warp_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if warp[w].entry[e].valid then n := n + 1; end;
  end;
  return n;
end;

function block_empty(): boolean;
begin
  return forall w: warp_t do forall t: tag_t do !warp[w].live[t] end end;
end;

function mask_bit(m: mask_t; w: warp_t): boolean;
begin
  return ((m >> w) & 1) = 1;
end;

startstate "reset"
begin
  for w: warp_t do
    warp[w].credits := ENTRIES;
    warp[w].pulse := false;
    warp[w].held := ENTRIES;
    warp[w].owed := 0;
    warp[w].enabled := true;
    warp[w].next := 0;
    for t: tag_t do warp[w].live[t] := false; end;
    for e: entry_t do
      warp[w].entry[e].valid := false;
      undefine warp[w].entry[e].tag;
    end;
  end;
  inst_ready := true;
  input.kind := EMPTY;
  undefine input.warp;
  undefine input.enable;
  undefine input.hash_change;
  undefine input.epoch;
  sent_epoch := false;
  applied_epoch := false;
end;

-- One clock cycle. The parameters are decode's offer, the entry renamed by
-- the issue pipeline (0 for none) and the renamed instruction that is gone
-- (0 for none).
ruleset offer: offer_t; rename: 0 .. WARPS * ENTRIES; gone: 0 .. WARPS * TAGS do
rule "cycle"
  -- Decode sends an instruction only with a credit, counting the pulse it sees
  (offer = 0 | offer > WARPS
    | warp[offer - 1].credits + (warp[offer - 1].pulse ? 1 : 0) > 0)
  & (rename = 0 | warp[(rename - 1) / ENTRIES].entry[(rename - 1) % ENTRIES].valid)
  & (gone = 0 | (warp[(gone - 1) / TAGS].live[(gone - 1) % TAGS]
                 & !in_entry((gone - 1) / TAGS, (gone - 1) % TAGS)))
==>
var
  old: array [warp_t] of warp_state_t;
  old_input: packet_t;
  next_input: packet_t;
  transfer: boolean;
  packet: packet_t;
  config_leaves: boolean;
  renamed: array [warp_t] of 0 .. 1;
  dropped: array [warp_t] of 0 .. 1;
  written: array [warp_t] of 0 .. 1;
  returned: array [warp_t] of 0 .. 1;
  accepted: array [warp_t] of 0 .. 1;
  limit_count: span_t;
  free_entry: 0 .. ENTRIES;
begin
  old := warp;
  old_input := input;

  -- Form the offered packet
  transfer := false;
  undefine packet;
  if offer > 0 & inst_ready then
    transfer := true;
    if offer <= WARPS then
      packet.kind := INSTRUCTION;
      packet.warp := offer - 1;
      packet.epoch := sent_epoch;
    else
      packet.kind := CONFIGURATION;
      packet.enable := (offer - WARPS - 1) % (1 << WARPS);
      packet.hash_change := (offer - WARPS - 1) >= (1 << WARPS);
      packet.epoch := sent_epoch;
      sent_epoch := !sent_epoch;
    end;
  end;

  for w: warp_t do
    renamed[w] := 0;
    dropped[w] := 0;
    written[w] := 0;
    returned[w] := 0;
    accepted[w] := 0;
  end;

  -- Return at most one owed credit per warp
  for w: warp_t do
    if VARIANT = 3 then
      limit_count := live_count(w);
      if old_input.kind = INSTRUCTION & old_input.warp = w then
        limit_count := limit_count + 1;
      end;
    else
      limit_count := tag_span(w);
    end;
    if old[w].owed > 0 & limit_count + old[w].held < SPAN_LIMIT then
      returned[w] := 1;
    end;
  end;

  -- Apply a held configuration packet
  config_leaves := false;
  if old_input.kind = CONFIGURATION then
    for w: warp_t do
      warp[w].enabled := mask_bit(old_input.enable, w);
    end;
    if !old_input.hash_change | (block_empty() & VARIANT != 5) then
      assert old_input.epoch = applied_epoch "configuration overtaken";
      applied_epoch := !applied_epoch;
      config_leaves := true;
    end;
  end;

  -- Write or drop the packet in F2
  if old_input.kind = INSTRUCTION then
    assert old_input.epoch = applied_epoch "configuration overtaken";
    alias w: old_input.warp do
      if !old[w].enabled then
        dropped[w] := 1;
      else
        free_entry := ENTRIES;
        for e: entry_t do
          if !old[w].entry[e].valid & free_entry = ENTRIES then
            free_entry := e;
          end;
        end;
        assert free_entry < ENTRIES "instruction packet for a warp with no free entry";
        assert !old[w].live[old[w].next] "sequence tag reused while live";
        warp[w].entry[free_entry].valid := true;
        warp[w].entry[free_entry].tag := old[w].next;
        warp[w].live[old[w].next] := true;
        warp[w].next := (old[w].next + 1) % TAGS;
        written[w] := 1;
      end;
    end;
  end;

  -- Free the renamed entry
  if rename > 0 then
    alias w: (rename - 1) / ENTRIES; e: (rename - 1) % ENTRIES do
      warp[w].entry[e].valid := false;
      undefine warp[w].entry[e].tag;
      renamed[w] := 1;
    end;
  end;

  -- Retire a gone instruction
  if gone > 0 then
    warp[(gone - 1) / TAGS].live[(gone - 1) % TAGS] := false;
  end;

  -- Capture the transferred packet in the input register
  next_input := old_input;
  if old_input.kind = INSTRUCTION | config_leaves then
    undefine next_input;
    next_input.kind := EMPTY;
  end;
  if transfer then
    assert next_input.kind != CONFIGURATION "configuration overtaken";
    next_input := packet;
    if packet.kind = INSTRUCTION then
      accepted[packet.warp] := 1;
    end;
  end;
  input := next_input;

  -- Register inst_ready
  if VARIANT = 4 then
    inst_ready := !(old_input.kind = CONFIGURATION & !config_leaves);
  else
    inst_ready := next_input.kind != CONFIGURATION;
  end;

  -- Update the credit counters
  for w: warp_t do
    if VARIANT = 1 then
      warp[w].owed := old[w].owed - returned[w] + ((renamed[w] = 1 | dropped[w] = 1) ? 1 : 0);
    elsif VARIANT = 2 then
      warp[w].owed := old[w].owed - returned[w] + written[w] + dropped[w];
    else
      warp[w].owed := old[w].owed - returned[w] + renamed[w] + dropped[w];
    end;
    warp[w].held := old[w].held + returned[w] - accepted[w];
    warp[w].pulse := returned[w] = 1;
    assert old[w].credits + (old[w].pulse ? 1 : 0) <= ENTRIES "credit pulse beyond the entries";
    warp[w].credits := old[w].credits + (old[w].pulse ? 1 : 0) - accepted[w];
  end;
end;
end;

-- Decode never holds more credits than its warp has entries
invariant "credits conserved"
  forall w: warp_t do
    warp[w].credits + (warp[w].pulse ? 1 : 0)
      + ((input.kind = INSTRUCTION & input.warp = w) ? 1 : 0)
      + valid_entries(w) + warp[w].owed = ENTRIES
    & warp[w].held = warp[w].credits + (warp[w].pulse ? 1 : 0)
  end;

invariant "tag span limit"
  forall w: warp_t do
    tag_span(w) + warp[w].held <= SPAN_LIMIT
  end;

-- Every credit comes home once decode stops sending
liveness "credits return"
  input.kind = EMPTY & block_empty()
  & forall w: warp_t do warp[w].credits = ENTRIES end;
