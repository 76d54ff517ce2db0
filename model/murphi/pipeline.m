-- Yarra-XIP lookup and fill pipeline, one rule firing per clock edge

const
  CHECK_PROGRESS: true;
  SET0_LINES: 3;
  LINES: 4;
  SETS: 2;
  ENTRIES: 2;
  RQ_DEPTH: 2;

  FLASH_ERRORS: false;
  INVALIDATES: true;
  ANY_FIRST_BLOCK: false;
  ENGINE_WAITS: false;

  -- faults, each must break its own property
  ALLOW_OVERLAP: false;
  VICTIM_IGNORES_ENTRIES: false;
  VICTIM_IGNORES_PINS: false;

type
  set_t: 0..SETS-1;
  way_t: 0..1;
  block_t: 0..1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..RQ_DEPTH;
  slot_t: 0..RQ_DEPTH-1;
  order_count_t: 0..ENTRIES;
  input_line_t: 0..LINES;

  stage_t: enum { LOOKUP_IDLE, TAG_READ, DECIDE };
  invalidate_state_t: enum { INV_IDLE, INV_WAIT, INV_WALK };
  block_state_t: enum { EMPTY, CIPHER, PLAIN };
  kind_t: enum { HIT, JOIN };
  port_t: enum { PORT_IDLE, PORT_DECISION, PORT_INSTALL, PORT_WALK, PORT_READ, PORT_EARLY_READ };

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  fill_t: record
    live: boolean;
    line: line_t;
    way: way_t;
    critical: block_t;
    readers: count_t;
    blocks: array [block_t] of block_state_t;
    failed: array [block_t] of boolean;
    installed: boolean;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    first: block_t;
    parity: boolean;
  end;

  lookup_t: record
    stage: stage_t;
    captured: array [way_t] of tag_t;
  end;

  early_t: record
    valid: boolean;
    captured: array [way_t] of tag_t;
  end;

  segment_t: record
    kind: kind_t;
    line: line_t;
    first: block_t;
    way: way_t;
    entry: entry_t;
    parity: boolean;
  end;

  engine_t: record
    busy: boolean;
    entry: entry_t;
    block: block_t;
  end;

var
  tags: array [set_t] of array [way_t] of tag_t;
  lru: array [set_t] of way_t;
  pins: array [set_t] of array [way_t] of count_t;

  fills: array [entry_t] of fill_t;
  fill_order: array [entry_t] of entry_t;
  fill_order_count: order_count_t;
  flash_next: block_t;
  engine: engine_t;

  ar: request_t;
  ar_next: request_t;
  early: early_t;
  ar_parity: boolean;
  lookup: lookup_t;
  rq: array [slot_t] of segment_t;
  rq_count: count_t;
  r_parity: boolean;

  inv_state: invalidate_state_t;
  walk_set: set_t;


function set_of(line: line_t): set_t;
begin
  if line < SET0_LINES then
    return 0;
  else
    return 1;
  end;
end;

function held(s: set_t; w: way_t): boolean;
begin
  return exists e: entry_t do
    fills[e].live & set_of(fills[e].line) = s & fills[e].way = w
  end;
end;

function victim_ok(s: set_t; w: way_t): boolean;
begin
  if !VICTIM_IGNORES_ENTRIES & held(s, w) then
    return false;
  end;
  if !VICTIM_IGNORES_PINS & pins[s][w] > 0 then
    return false;
  end;
  return true;
end;

function hits_queued(s: set_t; w: way_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < rq_count then
      if rq[i].kind = HIT & set_of(rq[i].line) = s & rq[i].way = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function joins_queued(e: entry_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < rq_count then
      if rq[i].kind = JOIN & rq[i].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function installable(e: entry_t): boolean;
begin
  return fills[e].live & !fills[e].installed
    & fills[e].blocks[0] = PLAIN & fills[e].blocks[1] = PLAIN
    & !fills[e].failed[0] & !fills[e].failed[1];
end;

function retirable(e: entry_t): boolean;
begin
  return fills[e].live & fills[e].readers = 0
    & (fills[e].installed
       | (fills[e].blocks[0] = PLAIN & fills[e].blocks[1] = PLAIN
          & (fills[e].failed[0] | fills[e].failed[1])));
end;

function r_ready_to_send(): boolean;
begin
  if rq_count = 0 then
    return false;
  end;
  if rq[0].kind = HIT then
    return true;
  end;
  return fills[rq[0].entry].blocks[0] = PLAIN & fills[rq[0].entry].blocks[1] = PLAIN;
end;

procedure tidy();
begin
  for s: set_t do
    for w: way_t do
      if !tags[s][w].valid then
        undefine tags[s][w].line;
      end;
    end;
  end;
  for e: entry_t do
    if !fills[e].live then
      undefine fills[e];
      fills[e].live := false;
    end;
  end;
  for i: entry_t do
    if i >= fill_order_count then
      undefine fill_order[i];
    end;
  end;
  for i: slot_t do
    if i >= rq_count then
      undefine rq[i];
    end;
  end;
  if !ar.valid then
    undefine ar;
    ar.valid := false;
  end;
  if lookup.stage = LOOKUP_IDLE then
    undefine lookup.captured;
  end;
  if !ar_next.valid then
    undefine ar_next;
    ar_next.valid := false;
  end;
  if !early.valid then
    undefine early;
    early.valid := false;
  end;
  if !engine.busy then
    undefine engine;
    engine.busy := false;
  end;
  if inv_state != INV_WALK then
    undefine walk_set;
  end;
end;

startstate "enabled"
begin
  undefine tags;
  undefine fills;
  undefine fill_order;
  undefine rq;
  undefine ar;
  undefine ar_next;
  undefine early;
  undefine lookup;
  undefine engine;
  for s: set_t do
    lru[s] := 0;
    for w: way_t do
      tags[s][w].valid := false;
      pins[s][w] := 0;
    end;
  end;
  for e: entry_t do
    fills[e].live := false;
  end;
  fill_order_count := 0;
  flash_next := 0;
  engine.busy := false;
  ar.valid := false;
  ar_next.valid := false;
  early.valid := false;
  ar_parity := false;
  lookup.stage := LOOKUP_IDLE;
  rq_count := 0;
  r_parity := false;
  inv_state := INV_IDLE;
  tidy();
end;

-- One clock edge. The inputs are the AR splitter's next segment, a flash
-- beat with its error flag, RREADY, the engine finishing its block and a
-- new INVALIDATE request. Every register below takes its next value from
-- the state before the edge.
ruleset
  new_line: input_line_t; new_first: block_t;
  flash_valid: boolean; flash_error: boolean;
  rready: boolean; engine_done: boolean; invalidate: boolean
do
  rule "clock"
    (new_line = LINES -> new_first = 0)
    & (new_line < LINES -> (!ar.valid | (ALLOW_OVERLAP & !ar_next.valid)))
    & (flash_error -> (flash_valid & FLASH_ERRORS))
    & (flash_valid -> fill_order_count > 0)
    & (new_first = 1 -> ANY_FIRST_BLOCK)
    & (engine_done -> engine.busy)
    & (engine.busy & !ENGINE_WAITS -> engine_done)
    & (invalidate -> (inv_state = INV_IDLE & INVALIDATES))
  ==>
  var
    port: port_t;
    s: set_t;
    hit: boolean;
    hit_way: way_t;
    join: boolean;
    join_entry: entry_t;
    free_found: boolean;
    free_entry: entry_t;
    victim_found: boolean;
    victim: way_t;
    decided: boolean;
    was_deciding: boolean;
    allocated: boolean;
    push_kind: kind_t;
    joined: array [entry_t] of boolean;
    read_done: array [entry_t] of boolean;
    unpin_found: boolean;
    unpin_set: set_t;
    unpin_way: way_t;
    install_found: boolean;
    install_entry: entry_t;
    pop: boolean;
    b: block_t;
    e: entry_t;
    old_live: array [entry_t] of boolean;
    start_found: boolean;
    start_entry: entry_t;
    start_block: block_t;
  begin
    for i: entry_t do
      old_live[i] := fills[i].live;
    end;
    port := PORT_IDLE;
    was_deciding := lookup.stage = DECIDE;
    for i: entry_t do
      joined[i] := false;
      read_done[i] := false;
    end;
    decided := false;
    allocated := false;
    unpin_found := false;
    pop := false;

    -- decision
    if lookup.stage = DECIDE then
      s := set_of(ar.line);
      hit := false;
      for w: way_t do
        if lookup.captured[w].valid then
          if lookup.captured[w].line = ar.line then
            hit := true;
            hit_way := w;
          end;
        end;
      end;
      join := false;
      free_found := false;
      for i: entry_t do
        if fills[i].live then
          if fills[i].line = ar.line then
            join := true;
            join_entry := i;
          end;
        else
          free_found := true;
          free_entry := i;
        end;
      end;
      if rq_count < RQ_DEPTH | (rready & r_ready_to_send()) then
        if hit then
          decided := true;
          push_kind := HIT;
        elsif join then
          decided := true;
          push_kind := JOIN;
          joined[join_entry] := true;
        elsif inv_state = INV_IDLE & free_found then
          victim_found := false;
          if victim_ok(s, lru[s]) then
            victim_found := true;
            victim := lru[s];
          elsif victim_ok(s, 1 - lru[s]) then
            victim_found := true;
            victim := 1 - lru[s];
          end;
          if victim_found then
            decided := true;
            allocated := true;
            push_kind := JOIN;
            join_entry := free_entry;
            port := PORT_DECISION;
          end;
        end;
      end;
    end;

    -- R sends one block of its head segment
    if rready & r_ready_to_send() then
      if rq[0].kind = JOIN then
        e := rq[0].entry;
        assert fills[e].live & fills[e].line = rq[0].line "okay_data_matches_line";
      end;
      if true then
        assert rq[0].parity = r_parity "r_order_matches_ar";
        pop := true;
        if rq[0].kind = HIT then
          unpin_found := true;
          unpin_set := set_of(rq[0].line);
          unpin_way := rq[0].way;
        else
          read_done[rq[0].entry] := true;
        end;
      end;
    end;

    -- tag port: the decision, then install, then walk, then a new lookup
    install_found := false;
    for i: entry_t do
      if installable(i) then
        install_found := true;
        install_entry := i;
      end;
    end;
    if port = PORT_IDLE & (lookup.stage = LOOKUP_IDLE | lookup.stage = DECIDE | ALLOW_OVERLAP) then
      if install_found then
        port := PORT_INSTALL;
      elsif inv_state = INV_WALK then
        port := PORT_WALK;
      end;
    end;
    if port = PORT_IDLE & ar.valid & !decided
       & (lookup.stage = LOOKUP_IDLE | (lookup.stage = DECIDE)) then
      port := PORT_READ;
    end;

    -- Without the rule, the next segment's tags are read before the
    -- current segment has decided.
    if ALLOW_OVERLAP & port = PORT_IDLE & ar_next.valid & !early.valid & lookup.stage = TAG_READ then
      port := PORT_EARLY_READ;
    end;

    -- edge: lookup pipeline
    if lookup.stage = TAG_READ then
      lookup.stage := DECIDE;
    elsif lookup.stage = DECIDE then
      lookup.stage := LOOKUP_IDLE;
    end;
    if port = PORT_READ then
      lookup.stage := TAG_READ;
      lookup.captured := tags[set_of(ar.line)];
    end;
    if port = PORT_EARLY_READ then
      early.valid := true;
      early.captured := tags[set_of(ar_next.line)];
    end;

    -- edge: decision effects
    if unpin_found then
      pins[unpin_set][unpin_way] := pins[unpin_set][unpin_way] - 1;
    end;
    if decided then
      s := set_of(ar.line);
      if push_kind = HIT then
        lru[s] := 1 - hit_way;
        pins[s][hit_way] := pins[s][hit_way] + 1;
      end;
      if allocated then
        tags[s][victim].valid := false;
        lru[s] := 1 - victim;
        fills[free_entry].live := true;
        fills[free_entry].line := ar.line;
        fills[free_entry].way := victim;
        fills[free_entry].critical := ar.first;
        fills[free_entry].readers := 0;
        fills[free_entry].installed := false;
        for k: block_t do
          fills[free_entry].blocks[k] := EMPTY;
          fills[free_entry].failed[k] := false;
        end;
        fill_order[fill_order_count] := free_entry;
        fill_order_count := fill_order_count + 1;
        joined[free_entry] := true;
      end;
    end;

    -- edge: R queue
    if pop then
      for i: slot_t do
        if i + 1 < rq_count then
          rq[i] := rq[i + 1];
        end;
      end;
      rq_count := rq_count - 1;
      r_parity := !r_parity;
    end;
    if decided then
      rq[rq_count].kind := push_kind;
      rq[rq_count].line := ar.line;
      rq[rq_count].first := ar.first;
      rq[rq_count].parity := ar.parity;
      if push_kind = HIT then
        rq[rq_count].way := hit_way;
      else
        rq[rq_count].entry := join_entry;
      end;
      rq_count := rq_count + 1;
      ar.valid := false;
      if ar_next.valid then
        ar := ar_next;
        ar_next.valid := false;
        if early.valid then
          lookup.stage := DECIDE;
          lookup.captured := early.captured;
        end;
      end;
    end;
    if was_deciding & !decided then
      early.valid := false;
    end;

    -- edge: reader counts and retirement
    for i: entry_t do
      if old_live[i] then
        fills[i].readers := fills[i].readers + (joined[i] ? 1 : 0) - (read_done[i] ? 1 : 0);
        -- The free condition sees the count after this cycle's join and
        -- last beat, so an entry joined in its last cycle stays live.
        if retirable(i) then
          fills[i].live := false;
        end;
      elsif joined[i] then
        fills[i].readers := 1;
      end;
    end;

    -- edge: install or walk on the tag port
    if port = PORT_INSTALL then
      s := set_of(fills[install_entry].line);
      assert pins[s][fills[install_entry].way] = 0 "install_way_not_pinned";
      assert !exists i: entry_t do
        i != install_entry & fills[i].live
        & set_of(fills[i].line) = s & fills[i].way = fills[install_entry].way
      end "install_way_not_held";
      tags[s][fills[install_entry].way].valid := true;
      tags[s][fills[install_entry].way].line := fills[install_entry].line;
      fills[install_entry].installed := true;
    end;
    if port = PORT_WALK then
      for w: way_t do
        tags[walk_set][w].valid := false;
      end;
      if walk_set = SETS - 1 then
        assert forall t: set_t do forall w: way_t do !tags[t][w].valid end end
          & forall i: entry_t do !fills[i].live end "invalidate_leaves_no_old_line";
        inv_state := INV_IDLE;
      else
        walk_set := walk_set + 1;
      end;
    end;

    -- edge: flash beat into the oldest request
    if flash_valid then
      e := fill_order[0];
      assert fills[e].live "beat_for_live_entry";
      b := flash_next;
      fills[e].blocks[b] := CIPHER;
      if flash_error then
        fills[e].failed[b] := true;
      end;
      if flash_next = 1 then
        flash_next := 0;
        for i: entry_t do
          if i + 1 < fill_order_count then
            fill_order[i] := fill_order[i + 1];
          end;
        end;
        fill_order_count := fill_order_count - 1;
      else
        flash_next := flash_next + 1;
      end;
    end;

    -- edge: engine writes a block into the entry and the data macros
    if engine_done then
      e := engine.entry;
      b := engine.block;
      assert fills[e].live & fills[e].blocks[b] = CIPHER "engine_block_for_live_entry";
      fills[e].blocks[b] := PLAIN;
      -- Data of a pinned way is what its HIT readers will get.
      if !fills[e].failed[b] then
        assert pins[set_of(fills[e].line)][fills[e].way] = 0 "okay_data_matches_line";
      end;
      engine.busy := false;
    end;

    -- edge: engine takes the next block, critical block first
    if !engine.busy then
      start_found := false;
      for i: entry_t do
        if !start_found & fills[i].live then
          if fills[i].blocks[fills[i].critical] = CIPHER then
            start_found := true;
            start_entry := i;
            start_block := fills[i].critical;
          elsif fills[i].blocks[1 - fills[i].critical] = CIPHER then
            start_found := true;
            start_entry := i;
            start_block := 1 - fills[i].critical;
          end;
        end;
      end;
      if start_found then
        engine.busy := true;
        engine.entry := start_entry;
        engine.block := start_block;
      end;
    end;

    -- edge: invalidate control
    if inv_state = INV_WAIT & forall i: entry_t do !old_live[i] end then
      inv_state := INV_WALK;
      walk_set := 0;
    end;
    if invalidate then
      inv_state := INV_WAIT;
    end;

    -- edge: AR splitter
    if new_line < LINES then
      if !ar.valid then
        ar.valid := true;
        ar.line := new_line;
        ar.first := new_first;
        ar.parity := ar_parity;
      else
        ar_next.valid := true;
        ar_next.line := new_line;
        ar_next.first := new_first;
        ar_next.parity := ar_parity;
      end;
      ar_parity := !ar_parity;
    end;

    tidy();
  end;
end;


-- properties

invariant "no_equal_valid_tags"
  forall s: set_t do
    (tags[s][0].valid & tags[s][1].valid) -> tags[s][0].line != tags[s][1].line
  end;

invariant "valid_tag_in_own_set"
  forall s: set_t do forall w: way_t do
    tags[s][w].valid -> set_of(tags[s][w].line) = s
  end end;

invariant "install_way_not_held"
  forall e: entry_t do forall i: entry_t do
    (e != i & fills[e].live & fills[i].live)
    -> !(set_of(fills[e].line) = set_of(fills[i].line) & fills[e].way = fills[i].way)
  end end;

invariant "install_way_not_pinned"
  forall e: entry_t do
    (fills[e].live & !fills[e].installed) -> pins[set_of(fills[e].line)][fills[e].way] = 0
  end;

invariant "hit_way_holds_line"
  forall i: slot_t do
    (i < rq_count & rq[i].kind = HIT)
    -> (tags[set_of(rq[i].line)][rq[i].way].valid -> tags[set_of(rq[i].line)][rq[i].way].line = rq[i].line)
  end;

invariant "entry_kept_for_readers"
  forall i: slot_t do
    (i < rq_count & rq[i].kind = JOIN)
    -> (fills[rq[i].entry].live & fills[rq[i].entry].line = rq[i].line)
  end;

invariant "pins_match_r_queue"
  forall s: set_t do forall w: way_t do pins[s][w] = hits_queued(s, w) end end;

invariant "readers_match_r_queue"
  forall e: entry_t do fills[e].live -> fills[e].readers = joins_queued(e) end;

liveness "accepted_segments_complete"
  !CHECK_PROGRESS | (!ar.valid & rq_count = 0 & lookup.stage = LOOKUP_IDLE);
