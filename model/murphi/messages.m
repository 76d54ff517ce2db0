-- Yarra-XIP cache protocol as messages between its units

const
  CHECK_PROGRESS: true;
  SETS: 2;
  SET0_LINES: 3;
  LINES: 4;
  ENTRIES: 2;
  RQ_DEPTH: 2;
  KEYS: 2;
  MIXED: KEYS;

  -- environment
  FLASH_ERRORS: true;
  SINGLE_BLOCK_SEGMENTS: false;
  ANY_FIRST_BLOCK: true;
  BEAT_PAIRS: false;
  UNTIMED_RESETS: false;
  RESETS_CLEAR_BOTH_TOGGLES: true;
  CORE_RESET: true;
  APB_RESET: true;
  ENABLE_CHANGES: true;
  INVALIDATES: true;

  -- faults, each must break its own property
  VICTIM_IGNORES_ENTRIES: false;
  VICTIM_IGNORES_PINS: false;
  FREE_WITH_READERS: false;
  FREE_ON_FIRST_ERROR: false;
  DISABLE_WITHOUT_DRAIN: false;
  TWO_INVALIDATES_PENDING: false;

type
  set_t: 0..SETS-1;
  way_t: 0..1;
  block_t: 0..1;
  beat_t: 0..3;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  key_t: 0..KEYS-1;
  epoch_t: 0..KEYS;
  count_t: 0..RQ_DEPTH;
  slot_t: 0..RQ_DEPTH-1;
  order_count_t: 0..ENTRIES;

  core_state_t: enum { DISABLED, ENABLING, ENABLED, DRAINING };
  invalidate_state_t: enum { INV_IDLE, INV_WAIT, INV_WALK };
  tag_state_t: enum { TAG_INVALID, TAG_VALID, TAG_GARBAGE };
  block_state_t: enum { EMPTY, HALF, CIPHER, PLAIN };
  kind_t: enum { HIT, JOIN, SLVERR };

  tag_t: record
    state: tag_state_t;
    line: line_t;
  end;

  data_t: record
    line: line_t;
    epoch: epoch_t;
  end;

  fill_t: record
    live: boolean;
    line: line_t;
    way: way_t;
    critical: block_t;
    epoch: key_t;
    readers: count_t;
    blocks: array [block_t] of block_state_t;
    failed: array [block_t] of boolean;
    plain: array [block_t] of epoch_t;
    installed: boolean;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    first: block_t;
    both: boolean;
  end;

  segment_t: record
    kind: kind_t;
    line: line_t;
    first: block_t;
    both: boolean;
    second: boolean;
    way: way_t;
    entry: entry_t;
    epoch: key_t;
  end;


var
  -- cache tables
  tags: array [set_t] of array [way_t] of tag_t;
  data: array [set_t] of array [way_t] of array [block_t] of data_t;
  lru: array [set_t] of way_t;

  -- fill buffer
  fills: array [entry_t] of fill_t;
  fill_order: array [entry_t] of entry_t;
  fill_order_count: order_count_t;

  -- flash controller
  flash_pending: order_count_t;
  flash_next: beat_t;

  -- AR head and R queue
  ar: request_t;
  rq: array [slot_t] of segment_t;
  rq_count: count_t;

  -- core control
  state: core_state_t;
  core_key: key_t;
  core_enable: boolean;
  core_request: boolean;
  core_done: boolean;
  inv_state: invalidate_state_t;
  walk_set: set_t;

  -- APB side
  apb_enable: boolean;
  apb_key: key_t;
  apb_request: boolean;
  apb_status: boolean;
  apb_done: boolean;

  -- ghosts: a request still owed a walk, and a walk that began after it
  owed: boolean;
  covered: boolean;


-- functions

function set_of(line: line_t): set_t;
begin
  if line < SET0_LINES then
    return 0;
  else
    return 1;
  end;
end;

function pinned(s: set_t; w: way_t): boolean;
begin
  for i: slot_t do
    if i < rq_count then
      if rq[i].kind = HIT & set_of(rq[i].line) = s & rq[i].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function held(s: set_t; w: way_t): boolean;
begin
  for e: entry_t do
    if fills[e].live then
      if set_of(fills[e].line) = s & fills[e].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function entries_free(): boolean;
begin
  return forall e: entry_t do !fills[e].live end;
end;

function pins_free(): boolean;
begin
  return forall i: slot_t do i < rq_count -> rq[i].kind != HIT end;
end;

function victim_ok(s: set_t; w: way_t): boolean;
begin
  if tags[s][w].state = TAG_GARBAGE then
    return false;
  end;
  if !VICTIM_IGNORES_ENTRIES & held(s, w) then
    return false;
  end;
  if !VICTIM_IGNORES_PINS & pinned(s, w) then
    return false;
  end;
  return true;
end;

function core_status(): boolean;
begin
  return state = ENABLED | state = DRAINING;
end;

-- Idle fields are undefined so that equal protocol states compare equal.
procedure tidy();
begin
  for s: set_t do
    for w: way_t do
      if tags[s][w].state != TAG_VALID then
        undefine tags[s][w].line;
      end;
      if tags[s][w].state != TAG_VALID & !pinned(s, w) & !held(s, w) then
        undefine data[s][w];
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
  if inv_state != INV_WALK then
    undefine walk_set;
  end;
end;

procedure push_segment(kind: kind_t; w: way_t; e: entry_t);
begin
  rq[rq_count].kind := kind;
  rq[rq_count].line := ar.line;
  rq[rq_count].first := ar.first;
  rq[rq_count].both := ar.both;
  rq[rq_count].second := false;
  rq[rq_count].epoch := core_key;
  if kind = HIT then
    rq[rq_count].way := w;
  end;
  if kind = JOIN then
    rq[rq_count].entry := e;
  end;
  rq_count := rq_count + 1;
  ar.valid := false;
end;

procedure pop_segment();
begin
  for i: slot_t do
    if i + 1 < rq_count then
      rq[i] := rq[i + 1];
    end;
  end;
  rq_count := rq_count - 1;
end;

-- ENABLE as the core sees it; an APB reset runs this too
procedure sample_enable(level: boolean);
begin
  core_enable := level;
  if !level & state = ENABLED then
    state := DRAINING;
  end;
  if !level & state = ENABLING then
    state := DISABLED;
    inv_state := INV_IDLE;
  end;
end;

procedure sample_request(level: boolean);
begin
  if core_request != level & inv_state != INV_IDLE then
    inv_state := INV_WAIT;
  end;
  core_request := level;
end;

procedure reset_core();
begin
  for s: set_t do
    lru[s] := 0;
    for w: way_t do
      tags[s][w].state := TAG_GARBAGE;
    end;
  end;
  for e: entry_t do
    fills[e].live := false;
  end;
  fill_order_count := 0;
  flash_pending := 0;
  flash_next := 0;
  ar.valid := false;
  rq_count := 0;
  state := DISABLED;
  core_key := 0;
  core_enable := false;
  core_request := false;
  core_done := false;
  inv_state := INV_IDLE;
end;

startstate "reset"
begin
  undefine tags;
  undefine data;
  undefine fills;
  undefine fill_order;
  undefine rq;
  undefine ar;
  reset_core();
  apb_enable := !ENABLE_CHANGES;
  apb_key := 0;
  apb_request := false;
  apb_status := false;
  apb_done := false;
  owed := false;
  covered := false;
  tidy();
end;

-- AR: a new segment reaches the lookup

ruleset line: line_t; first: block_t; both: boolean do
  rule "ar_segment"
    !ar.valid & (both | SINGLE_BLOCK_SEGMENTS) & (first = 0 | ANY_FIRST_BLOCK)
  ==>
  begin
    ar.valid := true;
    ar.line := line;
    ar.first := first;
    ar.both := both;
    tidy();
  end;
end;

-- lookup and decision

rule "lookup_error"
  ar.valid & rq_count < RQ_DEPTH & (state = DISABLED | state = DRAINING)
==>
begin
  push_segment(SLVERR, 0, 0);
  tidy();
end;

rule "lookup_enabled"
  ar.valid & rq_count < RQ_DEPTH & state = ENABLED
==>
var
  s: set_t;
  hit: boolean;
  hit_way: way_t;
  join: boolean;
  join_entry: entry_t;
  free_found: boolean;
  free_entry: entry_t;
  victim_found: boolean;
  victim: way_t;
begin
  s := set_of(ar.line);
  hit := false;
  for w: way_t do
    assert tags[s][w].state != TAG_GARBAGE "lookup_reads_walked_tags";
    if tags[s][w].state = TAG_VALID then
      if tags[s][w].line = ar.line then
        hit := true;
        hit_way := w;
      end;
    end;
  end;

  join := false;
  free_found := false;
  for e: entry_t do
    if fills[e].live then
      if fills[e].line = ar.line then
        join := true;
        join_entry := e;
      end;
    else
      free_found := true;
      free_entry := e;
    end;
  end;

  if hit then
    lru[s] := 1 - hit_way;
    push_segment(HIT, hit_way, 0);
  elsif join then
    fills[join_entry].readers := fills[join_entry].readers + 1;
    push_segment(JOIN, 0, join_entry);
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
      tags[s][victim].state := TAG_INVALID;
      lru[s] := 1 - victim;
      fills[free_entry].live := true;
      fills[free_entry].line := ar.line;
      fills[free_entry].way := victim;
      fills[free_entry].critical := ar.first;
      fills[free_entry].epoch := core_key;
      fills[free_entry].readers := 1;
      fills[free_entry].installed := false;
      for b: block_t do
        fills[free_entry].blocks[b] := EMPTY;
        fills[free_entry].failed[b] := false;
        undefine fills[free_entry].plain[b];
      end;
      fill_order[fill_order_count] := free_entry;
      fill_order_count := fill_order_count + 1;
      flash_pending := flash_pending + 1;
      push_segment(JOIN, 0, free_entry);
    end;
  end;
  tidy();
end;

-- flash controller answers its oldest request, one beat at a time

ruleset flagged: boolean do
  rule "flash_beat"
    flash_pending > 0 & (FLASH_ERRORS | !flagged)
  ==>
  var
    e: entry_t;
    b: block_t;
  begin
    assert fill_order_count > 0 "beat_has_request";
    e := fill_order[0];
    assert fills[e].live "beat_for_live_entry";
    b := flash_next / 2;
    if BEAT_PAIRS then
      assert fills[e].blocks[b] = EMPTY "beats_in_order";
      fills[e].blocks[b] := CIPHER;
      flash_next := flash_next + 1;
    elsif flash_next % 2 = 0 then
      assert fills[e].blocks[b] = EMPTY "beats_in_order";
      fills[e].blocks[b] := HALF;
    else
      assert fills[e].blocks[b] = HALF "beats_in_order";
      fills[e].blocks[b] := CIPHER;
    end;
    if flagged then
      fills[e].failed[b] := true;
    end;
    if flash_next = 3 then
      flash_next := 0;
      flash_pending := flash_pending - 1;
      for i: entry_t do
        if i + 1 < fill_order_count then
          fill_order[i] := fill_order[i + 1];
        end;
      end;
      fill_order_count := fill_order_count - 1;
    else
      flash_next := flash_next + 1;
    end;
    tidy();
  end;
end;

-- engine: the critical block goes first when both are ready

ruleset e: entry_t; b: block_t do
  rule "engine_block"
    fills[e].live
    & fills[e].blocks[b] = CIPHER
    & (b = fills[e].critical | fills[e].blocks[fills[e].critical] != CIPHER)
  ==>
  var
    epoch: epoch_t;
  begin
    if fills[e].epoch = core_key then
      epoch := core_key;
    else
      epoch := MIXED;
    end;
    fills[e].blocks[b] := PLAIN;
    fills[e].plain[b] := epoch;
    if !fills[e].failed[b] then
      data[set_of(fills[e].line)][fills[e].way][b].line := fills[e].line;
      data[set_of(fills[e].line)][fills[e].way][b].epoch := epoch;
    end;
    tidy();
  end;
end;

-- install and retire

ruleset e: entry_t do
  rule "install"
    fills[e].live & !fills[e].installed
    & fills[e].blocks[0] = PLAIN & fills[e].blocks[1] = PLAIN
    & !fills[e].failed[0] & !fills[e].failed[1]
  ==>
  var
    s: set_t;
  begin
    s := set_of(fills[e].line);
    assert !pinned(s, fills[e].way) "install_way_not_pinned";
    assert forall i: entry_t do
      (i != e & fills[i].live) -> !(set_of(fills[i].line) = s & fills[i].way = fills[e].way)
    end "install_way_not_held";
    tags[s][fills[e].way].state := TAG_VALID;
    tags[s][fills[e].way].line := fills[e].line;
    fills[e].installed := true;
    tidy();
  end;

  rule "retire"
    fills[e].live
    & (fills[e].readers = 0 | FREE_WITH_READERS)
    & (fills[e].installed
       | (fills[e].blocks[0] = PLAIN & fills[e].blocks[1] = PLAIN & (fills[e].failed[0] | fills[e].failed[1]))
       | (FREE_ON_FIRST_ERROR & (fills[e].failed[0] | fills[e].failed[1])))
  ==>
  begin
    fills[e].live := false;
    tidy();
  end;
end;

-- R: one block of the head segment per step, in AR order

rule "r_block"
  rq_count > 0
  & (rq[0].kind != JOIN
     | fills[rq[0].entry].blocks[(rq[0].first + (rq[0].second ? 1 : 0)) % 2] = PLAIN)
==>
var
  b: block_t;
  s: set_t;
  okay: boolean;
  line: line_t;
  epoch: epoch_t;
  e: entry_t;
begin
  if rq[0].second then
    b := 1 - rq[0].first;
  else
    b := rq[0].first;
  end;
  s := set_of(rq[0].line);
  okay := false;
  if rq[0].kind = HIT then
    assert !isundefined(data[s][rq[0].way][b].line) "okay_data_matches_line";
    okay := true;
    line := data[s][rq[0].way][b].line;
    epoch := data[s][rq[0].way][b].epoch;
  elsif rq[0].kind = JOIN then
    e := rq[0].entry;
    assert fills[e].live "entry_kept_for_readers";
    if !fills[e].failed[b] then
      okay := true;
      line := fills[e].line;
      epoch := fills[e].plain[b];
    end;
  end;
  if okay then
    assert line = rq[0].line & epoch = rq[0].epoch "okay_data_matches_line";
  end;

  if rq[0].both & !rq[0].second then
    rq[0].second := true;
  else
    if rq[0].kind = JOIN then
      assert fills[e].readers > 0 "reader_count_positive";
      fills[e].readers := fills[e].readers - 1;
    end;
    pop_segment();
  end;
  tidy();
end;

-- core control: enable, drain, invalidate

rule "core_sample_enable"
  core_enable != apb_enable
==>
begin
  sample_enable(apb_enable);
  tidy();
end;

rule "core_key_copy"
  state = DISABLED & core_enable
==>
begin
  assert entries_free() & pins_free() "enabling_starts_idle";
  core_key := apb_key;
  state := ENABLING;
  walk_set := 0;
  tidy();
end;

rule "core_enable_walk"
  state = ENABLING
==>
begin
  for s: set_t do
    for w: way_t do
      tags[s][w].state := TAG_INVALID;
    end;
  end;
  owed := false;
  state := ENABLED;
  tidy();
end;

rule "core_drained"
  state = DRAINING & ((entries_free() & pins_free()) | DISABLE_WITHOUT_DRAIN)
==>
begin
  state := DISABLED;
  inv_state := INV_IDLE;
  tidy();
end;

rule "core_sample_invalidate"
  core_request != apb_request
==>
begin
  sample_request(apb_request);
  tidy();
end;

rule "invalidate_start"
  inv_state = INV_IDLE & core_request != core_done
==>
begin
  if state = ENABLED | state = DRAINING then
    inv_state := INV_WAIT;
  else
    core_done := core_request;
  end;
  tidy();
end;

rule "invalidate_walk_start"
  inv_state = INV_WAIT & entries_free()
==>
begin
  covered := owed;
  inv_state := INV_WALK;
  walk_set := 0;
  tidy();
end;

rule "invalidate_walk_set"
  inv_state = INV_WALK
==>
begin
  for w: way_t do
    tags[walk_set][w].state := TAG_INVALID;
  end;
  if walk_set = SETS - 1 then
    if covered then
      owed := false;
    end;
    inv_state := INV_IDLE;
    core_done := core_request;
  else
    walk_set := walk_set + 1;
  end;
  tidy();
end;

-- Like the APB reset, a core reset outlasts the other side's synchronizers.
-- Each reset clears both invalidate toggles on both sides, because a toggle
-- cleared on one side only leaves the pair out of phase and a later request
-- is then answered without a walk.
rule "core_reset"
  CORE_RESET
==>
begin
  reset_core();
  if !UNTIMED_RESETS then
    apb_status := false;
    apb_done := false;
  end;
  if RESETS_CLEAR_BOTH_TOGGLES then
    apb_request := false;
    apb_done := false;
  end;
  tidy();
end;

-- APB side and software

rule "apb_sample_status"
  apb_status != core_status()
==>
begin
  apb_status := core_status();
end;

rule "apb_sample_done"
  apb_done != core_done
==>
begin
  apb_done := core_done;
end;

rule "sw_write_keys"
  !apb_enable & !apb_status
==>
begin
  apb_key := (apb_key + 1) % KEYS;
end;

-- An APB write lasts longer than the core's synchronizer, so the core sees
-- every ENABLE level that software writes.
rule "sw_enable"
  ENABLE_CHANGES & !apb_enable & !apb_status & core_enable = apb_enable
==>
begin
  apb_enable := true;
end;

rule "sw_disable"
  ENABLE_CHANGES & apb_enable & apb_status & core_enable = apb_enable
==>
begin
  apb_enable := false;
end;

rule "sw_invalidate"
  INVALIDATES & (apb_request = apb_done | TWO_INVALIDATES_PENDING)
==>
begin
  apb_request := !apb_request;
  owed := true;
  covered := false;
end;

-- The reset outlasts the core's synchronizers, so the core sees ENABLE and
-- the request toggle at their reset values before the APB side runs again.
rule "apb_reset"
  APB_RESET
==>
begin
  apb_enable := false;
  apb_key := 0;
  apb_request := false;
  apb_status := false;
  apb_done := false;
  owed := false;
  covered := false;
  if !UNTIMED_RESETS then
    sample_enable(false);
    sample_request(false);
  end;
  if RESETS_CLEAR_BOTH_TOGGLES then
    core_request := false;
    core_done := false;
    inv_state := INV_IDLE;
  end;
  tidy();
end;


-- properties

invariant "no_equal_valid_tags"
  forall s: set_t do
    (tags[s][0].state = TAG_VALID & tags[s][1].state = TAG_VALID)
    -> tags[s][0].line != tags[s][1].line
  end;

invariant "install_way_not_held"
  forall e: entry_t do forall i: entry_t do
    (e != i & fills[e].live & fills[i].live)
    -> !(set_of(fills[e].line) = set_of(fills[i].line) & fills[e].way = fills[i].way)
  end end;

invariant "install_way_not_pinned"
  forall e: entry_t do
    (fills[e].live & !fills[e].installed) -> !pinned(set_of(fills[e].line), fills[e].way)
  end;

invariant "hit_data_matches_tag"
  forall i: slot_t do
    (i < rq_count & rq[i].kind = HIT)
    -> forall b: block_t do
         !isundefined(data[set_of(rq[i].line)][rq[i].way][b].line)
         & data[set_of(rq[i].line)][rq[i].way][b].line = rq[i].line
         & data[set_of(rq[i].line)][rq[i].way][b].epoch = rq[i].epoch
       end
  end;

invariant "entry_kept_for_readers"
  forall i: slot_t do
    (i < rq_count & rq[i].kind = JOIN)
    -> (fills[rq[i].entry].live & fills[rq[i].entry].line = rq[i].line)
  end;

invariant "old_keys_never_cached"
  (state = ENABLED | state = DRAINING)
  -> (forall s: set_t do forall w: way_t do forall b: block_t do
        tags[s][w].state = TAG_VALID -> data[s][w][b].epoch = core_key
      end end end
      & forall e: entry_t do fills[e].live -> fills[e].epoch = core_key end);

invariant "invalidate_leaves_no_old_line"
  (state = ENABLED & apb_request = apb_done) -> !owed;

invariant "enabled_keys_match"
  (state = ENABLED & apb_enable) -> core_key = apb_key;

invariant "enabled_tags_walked"
  state = ENABLED -> forall s: set_t do forall w: way_t do tags[s][w].state != TAG_GARBAGE end end;

liveness "accepted_segments_complete"
  !CHECK_PROGRESS | (!ar.valid & rq_count = 0);
