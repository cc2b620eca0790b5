-- TME list and cache ordering protocol at message level.

-- SIZES

const
  LIST_COUNT: 2;
  BLOCK_COUNT: 3;                 -- host blocks 1 to 3, address 0 ends a list
  SLOT_COUNT: 3;
  CONTEXT_COUNT: 2;
  TAG_COUNT: 2;
  TAG_RESERVE: 1;                 -- free tags that read-ahead leaves alone
  DEPTH_LIMIT: 2;                 -- deepest read-ahead
  WRITE_COUNT: 2;
  ENTRY_COUNT: 2;
  MASK_FULL: 3;
  PARK_COUNT: 1;                  -- parked items over all contexts
  QUEUE_COUNT: 1;                 -- completion queue
  AHEAD_LIMIT: 1 + PARK_COUNT + QUEUE_COUNT;
  CONFIG_LIMIT: 4;                -- configuration packets in one run

-- Points that the specification leaves open or gets wrong. The settings
-- below are the ones we recommend, and each one flipped gives a
-- counterexample or shows that the choice does not matter.
  FILL_CLEARS_NEXT: true;         -- a fill clears next_valid of its own slot
  SEARCH_BY_ADDRESS: true;        -- read table search ignores the list
  CONFIG_CLEARS_LINK: true;       -- set-up and flush clear link-allowed on their list
  REUSE_AFTER_OWN_DONE: true;     -- a flush's own done completion frees its blocks
  CHECK_PROGRESS: false;          -- prove that every item completes (slow)
  CHECK_FILL_AGE: true;           -- a linked fill of a listed block matches the host

type
  list_t: scalarset(LIST_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  context_t: scalarset(CONTEXT_COUNT);
  tag_t: scalarset(TAG_COUNT);
  addr_t: 0..BLOCK_COUNT;
  block_t: 1..BLOCK_COUNT;
  entry_t: 0..ENTRY_COUNT-1;
  mask_t: 0..MASK_FULL;           -- bit k for entry k
  depth_t: 0..DEPTH_LIMIT;
  ahead_t: 0..AHEAD_LIMIT;

  key_t: enum {KEY_ZERO, KEY_ONE};
  kind_t: enum {ARRIVAL, SETUP, APPEND, FLUSH};
  status_t: enum {CPL_MATCH, CPL_NO_MATCH, CPL_ERROR, CPL_DONE};
  phase_t: enum {IDLE, START, STEP, REQUEST, WAIT, HEAD_WAIT};
  step_t: enum {S_MISS, S_REFRESH, S_ON, S_END, S_MATCH, S_MATCH_WRITE};
  soft_t: enum {FREE, GIVEN, RETIRED, COVERED};

  item_t: record
    kind: kind_t;
    key: key_t;
    block: addr_t;
    ahead: ahead_t;               -- earlier items of the list without completion
  end;

  row_t: record
    enabled: boolean;
    head: addr_t;
    tail: addr_t;
    head_slot: slot_t;
    head_valid: boolean;
    tail_mask: mask_t;
  end;

  context_rec: record
    phase: phase_t;
    list: list_t;
    item: item_t;
    queue: array [0..PARK_COUNT-1] of item_t;
    count: 0..PARK_COUNT;
    row: row_t;                   -- read at walk start, written at walk end
    row_dirty: boolean;
    expect: addr_t;
    at_head: boolean;
    current: slot_t;
    current_valid: boolean;
    previous: slot_t;
    previous_valid: boolean;
    tag: tag_t;
  end;

  slot_rec: record
    valid: boolean;
    owner: list_t;                -- link macro
    addr: block_t;                -- link macro
    link_next: addr_t;            -- next pointer in entry macro 7
    mask: mask_t;                 -- valid_mask
    next_slot: slot_t;
    next_valid: boolean;
    pinned: boolean;
  end;

  read_rec: record
    valid: boolean;
    list: list_t;
    addr: block_t;
    pred: slot_t;
    pred_valid: boolean;
    link_allowed: boolean;
    depth: depth_t;
    waiter: context_t;
    waiter_valid: boolean;
    served: boolean;
    data_next: addr_t;
    data_mask: mask_t;
  end;

  write_rec: record
    block: block_t;
    next: addr_t;
    mask: mask_t;
    pin: slot_t;
    pin_valid: boolean;
    list: list_t;
  end;

  completion_rec: record
    list: list_t;
    status: status_t;
    ahead: ahead_t;
    wait: 0..WRITE_COUNT;         -- write responses still owed to a done
  end;

  host_rec: record
    next: addr_t;
    mask: mask_t;
  end;

  soft_rec: record
    state: soft_t;
    list: list_t;
    wait: 0..AHEAD_LIMIT+1;       -- completions to go before reuse
  end;

var
  host: array [block_t] of host_rec;
  row: array [list_t] of row_t;
  context: array [context_t] of context_rec;
  slot: array [slot_t] of slot_rec;
  read: array [tag_t] of read_rec;
  writes: array [0..WRITE_COUNT-1] of write_rec;
  write_count: 0..WRITE_COUNT;
  completions: array [0..QUEUE_COUNT-1] of completion_rec;
  completion_count: 0..QUEUE_COUNT;

  -- reference: what software posted, in list order
  soft: array [block_t] of soft_rec;
  posted: array [block_t] of mask_t;
  chain: array [list_t] of array [0..BLOCK_COUNT-1] of addr_t;
  enabled: array [list_t] of boolean;
  software_enabled: array [list_t] of boolean;
  inflight: array [list_t] of ahead_t;
  configs: 0..CONFIG_LIMIT;

-- MASKS AND MATCHING

-- Block 1 posts two receives for key 0, block 2 two for key 1, and block 3
-- one of each, so a walk can skip a block that still holds receives.
function entry_matches(key: key_t; x: block_t; k: entry_t): boolean;
begin
  if x = 1 then
    return key = KEY_ZERO;
  elsif x = 2 then
    return key = KEY_ONE;
  end;
  return (key = KEY_ZERO & k = 0) | (key = KEY_ONE & k = 1);
end;

function has_entry(m: mask_t; k: entry_t): boolean;
begin
  return ((m >> k) & 1) = 1;
end;

function first_entry(x: block_t; m: mask_t; key: key_t): 0..ENTRY_COUNT;
begin
  for k: entry_t do
    if has_entry(m, k) & entry_matches(key, x, k) then
      return k;
    end;
  end;
  return ENTRY_COUNT;
end;

function without(m: mask_t; k: entry_t): mask_t;
begin
  if has_entry(m, k) then
    return m - (1 << k);
  end;
  return m;
end;

-- REFERENCE LIST

function chain_has(l: list_t; x: addr_t): boolean;
begin
  return x != 0 & exists i: 0..BLOCK_COUNT-1 do chain[l][i] = x end;
end;

procedure chain_add(l: list_t; x: block_t);
var done: boolean;
begin
  done := false;
  for i: 0..BLOCK_COUNT-1 do
    if !done & chain[l][i] = 0 then
      chain[l][i] := x;
      done := true;
    end;
  end;
  assert done "list longer than the block pool";
end;

procedure chain_remove(l: list_t; x: block_t);
var j: 0..BLOCK_COUNT;
begin
  j := 0;
  for i: 0..BLOCK_COUNT-1 do
    if chain[l][i] != 0 & chain[l][i] != x then
      chain[l][j] := chain[l][i];
      j := j + 1;
    end;
  end;
  while j < BLOCK_COUNT do
    chain[l][j] := 0;
    j := j + 1;
  end;
end;

-- first posted receive in list order, as block * ENTRY_COUNT + entry
function reference_match(l: list_t; key: key_t): 0..(BLOCK_COUNT+1)*ENTRY_COUNT;
var x: addr_t;
begin
  for i: 0..BLOCK_COUNT-1 do
    x := chain[l][i];
    if x != 0 then
      for k: entry_t do
        if has_entry(posted[x], k) & entry_matches(key, x, k) then
          return x * ENTRY_COUNT + k;
        end;
      end;
    end;
  end;
  return 0;
end;

procedure retire(l: list_t; x: block_t);
begin
  chain_remove(l, x);
  soft[x].state := RETIRED;
end;

-- retired blocks of a list wait for the done completion of this item
procedure cover_retired(l: list_t; a: ahead_t);
begin
  for b: block_t do
    if soft[b].state = RETIRED & soft[b].list = l then
      soft[b].state := COVERED;
      soft[b].wait := a + 1;
    end;
  end;
end;

-- HOST VIEW WITH WRITES IN FLIGHT

function write_pending(x: addr_t): boolean;
begin
  return exists i: 0..WRITE_COUNT-1 do i < write_count & writes[i].block = x end;
end;

function truth_next(x: block_t): addr_t;
var n: addr_t;
begin
  n := host[x].next;
  for i: 0..WRITE_COUNT-1 do
    if i < write_count & writes[i].block = x then
      n := writes[i].next;
    end;
  end;
  return n;
end;

function truth_mask(x: block_t): mask_t;
var m: mask_t;
begin
  m := host[x].mask;
  for i: 0..WRITE_COUNT-1 do
    if i < write_count & writes[i].block = x then
      m := writes[i].mask;
    end;
  end;
  return m;
end;

-- INGRESS

function busy(l: list_t): boolean;
begin
  return exists c: context_t do context[c].phase != IDLE & context[c].list = l end;
end;

function parked(): 0..CONTEXT_COUNT*PARK_COUNT;
var n: 0..CONTEXT_COUNT*PARK_COUNT;
begin
  n := 0;
  for c: context_t do
    if context[c].phase != IDLE then
      n := n + context[c].count;
    end;
  end;
  return n;
end;

function can_accept(l: list_t): boolean;
begin
  if inflight[l] = AHEAD_LIMIT then
    return false;
  end;
  if busy(l) then
    return parked() < PARK_COUNT;
  end;
  return exists c: context_t do context[c].phase = IDLE end;
end;

procedure accept(l: list_t; kind: kind_t; key: key_t; x: addr_t);
var it: item_t; placed: boolean;
begin
  it.kind := kind;
  it.key := key;
  it.block := x;
  if kind != ARRIVAL then
    undefine it.key;
  end;
  if kind = ARRIVAL | kind = FLUSH then
    undefine it.block;
  end;
  it.ahead := inflight[l];
  inflight[l] := inflight[l] + 1;

  placed := false;
  for c: context_t do
    if !placed & context[c].phase != IDLE & context[c].list = l then
      context[c].queue[context[c].count] := it;
      context[c].count := context[c].count + 1;
      placed := true;
    end;
  end;
  for c: context_t do
    if !placed & context[c].phase = IDLE then
      context[c].phase := START;
      context[c].list := l;
      context[c].item := it;
      context[c].count := 0;
      context[c].current_valid := false;
      context[c].previous_valid := false;
      placed := true;
    end;
  end;
  assert placed "item accepted with no room";
end;

-- CACHE

function held(s: slot_t): boolean;
begin
  return exists c: context_t do
    context[c].phase != IDLE &
    ((context[c].current_valid & context[c].current = s) |
     (context[c].previous_valid & context[c].previous = s))
  end;
end;

function candidate(s: slot_t): boolean;
begin
  return !slot[s].valid | (!slot[s].pinned & !held(s));
end;

-- invalid slots are taken first, any other candidate may be the victim
function victim(s: slot_t): boolean;
begin
  if !candidate(s) then
    return false;
  end;
  return !slot[s].valid | forall u: slot_t do slot[u].valid end;
end;

procedure clear_link(s: slot_t);
begin
  for t: tag_t do
    if read[t].valid & read[t].pred_valid & read[t].pred = s then
      read[t].link_allowed := false;
    end;
  end;
end;

procedure clear_list_links(l: list_t);
begin
  for t: tag_t do
    if read[t].valid & read[t].list = l then
      read[t].link_allowed := false;
    end;
  end;
end;

procedure free_slot(s: slot_t);
begin
  clear_link(s);
  slot[s].valid := false;
  undefine slot[s].owner;
  undefine slot[s].addr;
  undefine slot[s].link_next;
  undefine slot[s].mask;
  if FILL_CLEARS_NEXT then
    undefine slot[s].next_slot;
    undefine slot[s].next_valid;
  end;
end;

-- READ ENGINE

function free_tags(): 0..TAG_COUNT;
var n: 0..TAG_COUNT;
begin
  n := 0;
  for t: tag_t do
    if !read[t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function same_read(t: tag_t; l: list_t; x: addr_t): boolean;
begin
  return read[t].valid & read[t].addr = x & (SEARCH_BY_ADDRESS | read[t].list = l);
end;

function has_read(l: list_t; x: addr_t): boolean;
begin
  return exists t: tag_t do same_read(t, l, x) end;
end;

procedure new_read(t: tag_t; l: list_t; x: block_t; depth: depth_t);
begin
  assert !read[t].valid "read issued on a busy tag";
  assert !write_pending(x) "read issued while a write of the block is outstanding";
  undefine read[t];
  read[t].valid := true;
  read[t].list := l;
  read[t].addr := x;
  read[t].pred_valid := false;
  read[t].link_allowed := true;
  read[t].depth := depth;
  read[t].waiter_valid := false;
  read[t].served := false;
end;

-- a read-ahead held back by an outstanding write is not issued at all
procedure read_ahead(l: list_t; x: addr_t; pred: slot_t; depth: depth_t);
var done: boolean;
begin
  if x != 0 & !has_read(l, x) & free_tags() > TAG_RESERVE & !write_pending(x) then
    done := false;
    for t: tag_t do
      if !done & !read[t].valid then
        new_read(t, l, x, depth);
        read[t].pred := pred;
        read[t].pred_valid := true;
        done := true;
      end;
    end;
  end;
end;

-- UNLINK

procedure send_completion(l: list_t; st: status_t; a: ahead_t);
begin
  assert completion_count < QUEUE_COUNT "completion queue overrun";
  completions[completion_count].list := l;
  completions[completion_count].status := st;
  completions[completion_count].ahead := a;
  if st = CPL_DONE then
    completions[completion_count].wait := write_count;
  else
    completions[completion_count].wait := 0;
  end;
  completion_count := completion_count + 1;
end;

procedure send_write(l: list_t; x: block_t; n: addr_t; m: mask_t);
begin
  assert write_count < WRITE_COUNT "write table overrun";
  assert chain_has(l, x) "link-word write to a block off its list";
  undefine writes[write_count];
  writes[write_count].block := x;
  writes[write_count].next := n;
  writes[write_count].mask := m;
  writes[write_count].pin_valid := false;
  writes[write_count].list := l;
  write_count := write_count + 1;
end;

procedure pin_last(s: slot_t);
begin
  writes[write_count-1].pin := s;
  writes[write_count-1].pin_valid := true;
  slot[s].pinned := true;
end;

-- WALK

procedure release(c: context_t);
begin
  context[c].current_valid := false;
  undefine context[c].current;
  context[c].previous_valid := false;
  undefine context[c].previous;
end;

-- list-state write, then the list goes to its next item
procedure finish_item(c: context_t);
var l: list_t;
begin
  alias w: context[c] do
    l := w.list;
    if w.row_dirty then
      row[l] := w.row;
    end;
    release(c);
    undefine w.row;
    undefine w.row_dirty;
    undefine w.expect;
    undefine w.at_head;
    undefine w.tag;
    if w.count > 0 then
      w.item := w.queue[0];
      for i: 0..PARK_COUNT-1 do
        if i + 1 < w.count then
          w.queue[i] := w.queue[i+1];
        end;
      end;
      undefine w.queue[w.count-1];
      w.count := w.count - 1;
      w.phase := START;
    else
      undefine w;
      w.phase := IDLE;
    end;
  end;
end;

-- completion to unlink, then the rest of the walk's end
procedure end_item(c: context_t; st: status_t);
begin
  send_completion(context[c].list, st, context[c].item.ahead);
  finish_item(c);
end;

-- join a read of the block if one is out, else issue one
function can_ask(c: context_t): boolean;
begin
  return has_read(context[c].list, context[c].expect) |
         (!write_pending(context[c].expect) & free_tags() > 0);
end;

procedure ask(c: context_t);
var done: boolean;
begin
  alias w: context[c] do
    done := false;
    for t: tag_t do
      if !done & same_read(t, w.list, w.expect) then
        if read[t].waiter_valid then
          error "second waiter on a read";
        end;
        read[t].waiter_valid := true;
        read[t].waiter := c;
        w.tag := t;
        done := true;
      end;
    end;
    for t: tag_t do
      if !done & !read[t].valid then
        new_read(t, w.list, w.expect, 0);
        read[t].pred_valid := !w.at_head;
        if !w.at_head then
          read[t].pred := w.previous;
        end;
        read[t].waiter_valid := true;
        read[t].waiter := c;
        w.tag := t;
        done := true;
      end;
    end;
    assert done "request with no read";
    w.phase := WAIT;
  end;
end;

-- look in the cache for the expected block, else go to the read engine
procedure look(c: context_t);
begin
  alias w: context[c] do
    w.current_valid := false;
    undefine w.current;
    if w.at_head then
      if w.row.head_valid then
        w.current := w.row.head_slot;
        w.current_valid := true;
      end;
    elsif slot[w.previous].next_valid then
      w.current := slot[w.previous].next_slot;
      w.current_valid := true;
    end;
    if w.current_valid then
      w.phase := STEP;
    elsif can_ask(c) then
      ask(c);
    else
      w.phase := REQUEST;
    end;
  end;
end;

function step_kind(c: context_t): step_t;
var s: slot_t; k: 0..ENTRY_COUNT;
begin
  alias w: context[c] do
    s := w.current;
    if !(slot[s].valid & slot[s].owner = w.list & slot[s].addr = w.expect) then
      return S_MISS;
    end;
    if slot[s].link_next = 0 & w.expect != w.row.tail then
      return S_REFRESH;
    end;
    k := first_entry(w.expect, slot[s].mask, w.item.key);
    if k = ENTRY_COUNT then
      if w.expect = w.row.tail then
        return S_END;
      end;
      return S_ON;
    end;
    if w.at_head & without(slot[s].mask, k) = 0 then
      return S_MATCH;
    end;
    return S_MATCH_WRITE;
  end;
end;

-- a walk that ends stalls until unlink can take its record
function step_room(c: context_t): boolean;
var kind: step_t;
begin
  kind := step_kind(c);
  if (kind = S_END | kind = S_MATCH | kind = S_MATCH_WRITE) & completion_count = QUEUE_COUNT then
    return false;
  end;
  return kind != S_MATCH_WRITE | write_count < WRITE_COUNT;
end;

function start_room(c: context_t): boolean;
var r: row_t;
begin
  r := row[context[c].list];
  switch context[c].item.kind
  case ARRIVAL:
    return (r.enabled & r.head != 0) | completion_count < QUEUE_COUNT;
  case APPEND:
    return completion_count < QUEUE_COUNT & (r.head = 0 | write_count < WRITE_COUNT);
  else
    return completion_count < QUEUE_COUNT;
  end;
end;

-- CHECKS

-- follow the list through the cache as a walk would
function path_coherent(l: list_t): boolean;
var x: addr_t; s: slot_t; cached: boolean; steps: 0..BLOCK_COUNT;
begin
  if !row[l].enabled | row[l].head = 0 | !row[l].head_valid then
    return true;
  end;
  x := row[l].head;
  s := row[l].head_slot;
  cached := true;
  steps := 0;
  while cached & x != 0 & steps < BLOCK_COUNT do
    if !(slot[s].valid & slot[s].owner = l & slot[s].addr = x) then
      return true;
    end;
    if slot[s].link_next = 0 & x != row[l].tail then
      return true;
    end;
    if slot[s].mask != truth_mask(x) | slot[s].link_next != truth_next(x) then
      return false;
    end;
    x := slot[s].link_next;
    cached := slot[s].next_valid;
    if cached then
      s := slot[s].next_slot;
    end;
    steps := steps + 1;
  end;
  return true;
end;

function quiet(): boolean;
begin
  return completion_count = 0 & write_count = 0 &
         (forall c: context_t do context[c].phase = IDLE end) &
         (forall t: tag_t do !read[t].valid end);
end;

-- START

startstate "reset"
begin
  for b: block_t do
    host[b].next := 0;
    host[b].mask := 0;
    posted[b] := 0;
    soft[b].state := FREE;
    undefine soft[b].list;
    undefine soft[b].wait;
  end;
  for l: list_t do
    clear row[l];
    undefine row[l].head_slot;
    for i: 0..BLOCK_COUNT-1 do
      chain[l][i] := 0;
    end;
    enabled[l] := false;
    software_enabled[l] := false;
    inflight[l] := 0;
  end;
  configs := 0;
  for c: context_t do
    undefine context[c];
    context[c].phase := IDLE;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
    slot[s].pinned := false;
    if !FILL_CLEARS_NEXT then
      slot[s].next_valid := false;
    end;
  end;
  for t: tag_t do
    undefine read[t];
    read[t].valid := false;
  end;
  undefine writes;
  write_count := 0;
  undefine completions;
  completion_count := 0;
end;

-- SOFTWARE

ruleset l: list_t; key: key_t do
  rule "arrive"
    can_accept(l) & software_enabled[l]
  ==>
  begin
    accept(l, ARRIVAL, key, 0);
  end;
end;

-- software writes the whole block before it passes it
ruleset l: list_t; b: block_t do
  rule "set up"
    can_accept(l) & configs < CONFIG_LIMIT & !software_enabled[l] & soft[b].state = FREE
  ==>
  begin
    host[b].next := 0;
    host[b].mask := MASK_FULL;
    posted[b] := MASK_FULL;
    soft[b].state := GIVEN;
    soft[b].list := l;
    undefine soft[b].wait;
    software_enabled[l] := true;
    configs := configs + 1;
    accept(l, SETUP, KEY_ZERO, b);
  end;

  rule "append"
    can_accept(l) & configs < CONFIG_LIMIT & software_enabled[l] & soft[b].state = FREE
  ==>
  begin
    host[b].next := 0;
    host[b].mask := MASK_FULL;
    posted[b] := MASK_FULL;
    soft[b].state := GIVEN;
    soft[b].list := l;
    undefine soft[b].wait;
    configs := configs + 1;
    accept(l, APPEND, KEY_ZERO, b);
  end;
end;

ruleset l: list_t do
  rule "flush"
    can_accept(l) & configs < CONFIG_LIMIT & software_enabled[l]
  ==>
  begin
    software_enabled[l] := false;
    configs := configs + 1;
    accept(l, FLUSH, KEY_ZERO, 0);
  end;
end;

-- INGRESS

ruleset c: context_t do
  rule "start"
    context[c].phase = START & start_room(c)
  ==>
  var l: list_t; x: addr_t; r: row_t;
  begin
    alias w: context[c] do
      l := w.list;
      w.row := row[l];
      w.row_dirty := false;
      release(c);
      undefine w.tag;

      switch w.item.kind
      case ARRIVAL:
        if !w.row.enabled then
          assert !enabled[l] "list state disabled on an enabled list";
          end_item(c, CPL_ERROR);
        elsif w.row.head = 0 then
          assert reference_match(l, w.item.key) = 0 "no match on an empty list with a posted match";
          end_item(c, CPL_NO_MATCH);
        else
          w.expect := w.row.head;
          w.at_head := true;
          look(c);
        end;

      case SETUP:
        x := w.item.block;
        clear r;
        r.enabled := true;
        r.head := x;
        r.tail := x;
        undefine r.head_slot;
        r.head_valid := false;
        r.tail_mask := MASK_FULL;
        w.row := r;
        w.row_dirty := true;
        for i: 0..BLOCK_COUNT-1 do
          chain[l][i] := 0;
        end;
        chain_add(l, x);
        enabled[l] := true;
        if CONFIG_CLEARS_LINK then
          clear_list_links(l);
        end;
        cover_retired(l, w.item.ahead);
        end_item(c, CPL_DONE);

      case APPEND:
        x := w.item.block;
        assert w.row.enabled "append reached a list that is not set up";
        if w.row.head = 0 then
          w.row.head := x;
          w.row.head_valid := false;
          undefine w.row.head_slot;
        else
          send_write(l, w.row.tail, x, w.row.tail_mask);
        end;
        w.row.tail := x;
        w.row.tail_mask := MASK_FULL;
        w.row_dirty := true;
        chain_add(l, x);
        cover_retired(l, w.item.ahead);
        end_item(c, CPL_DONE);

      case FLUSH:
        clear r;
        undefine r.head_slot;
        w.row := r;
        w.row_dirty := true;
        for i: 0..BLOCK_COUNT-1 do
          x := chain[l][i];
          if x != 0 then
            soft[x].state := RETIRED;
          end;
          chain[l][i] := 0;
        end;
        enabled[l] := false;
        if CONFIG_CLEARS_LINK then
          clear_list_links(l);
        end;
        if REUSE_AFTER_OWN_DONE then
          cover_retired(l, w.item.ahead);
        end;
        end_item(c, CPL_DONE);
      end;
    end;
  end;
end;

-- WALK STEP

ruleset c: context_t do
  rule "step"
    context[c].phase = STEP & step_room(c)
  ==>
  var l: list_t; x: block_t; s: slot_t; p: slot_t; k: 0..ENTRY_COUNT;
      kind: step_t; n: addr_t; joined: boolean;
  begin
    alias w: context[c] do
      l := w.list;
      x := w.expect;
      s := w.current;
      kind := step_kind(c);

      if kind = S_MISS then
        w.current_valid := false;
        undefine w.current;
        if can_ask(c) then
          ask(c);
        else
          w.phase := REQUEST;
        end;

      elsif kind = S_REFRESH then
        free_slot(s);
        w.current_valid := false;
        undefine w.current;
        if can_ask(c) then
          ask(c);
        else
          w.phase := REQUEST;
        end;

      else
        -- hit
        assert slot[s].mask = truth_mask(x) "walk sees a stale valid mask";
        assert slot[s].link_next = truth_next(x) "walk sees a stale next pointer";
        if w.at_head & !(w.row.head_valid & w.row.head_slot = s) then
          w.row.head_slot := s;
          w.row.head_valid := true;
          w.row_dirty := true;
        end;
        n := slot[s].link_next;
        if !slot[s].next_valid then
          read_ahead(l, n, s, 1);
        end;
        k := first_entry(x, slot[s].mask, w.item.key);

        if kind = S_END then
          assert reference_match(l, w.item.key) = 0 "no match reported with a posted match";
          end_item(c, CPL_NO_MATCH);

        elsif kind = S_ON then
          w.previous := s;
          w.previous_valid := true;
          w.at_head := false;
          w.expect := n;
          look(c);

        else
          -- consume
          assert chain_has(l, x) "walk consumes an entry of another list";
          assert has_entry(posted[x], k) "receive consumed twice";
          assert reference_match(l, w.item.key) = x * ENTRY_COUNT + k "match out of list order";
          posted[x] := without(posted[x], k);
          slot[s].mask := without(slot[s].mask, k);

          if slot[s].mask != 0 then
            send_write(l, x, n, slot[s].mask);
            pin_last(s);
            if x = w.row.tail then
              w.row.tail_mask := slot[s].mask;
              w.row_dirty := true;
            end;

          elsif w.at_head then
            w.row.head := n;
            w.row.head_valid := slot[s].next_valid;
            if slot[s].next_valid then
              w.row.head_slot := slot[s].next_slot;
            else
              undefine w.row.head_slot;
            end;
            if x = w.row.tail then
              w.row.tail := 0;
              w.row.tail_mask := 0;
            end;
            w.row_dirty := true;
            -- the walk waits for the read of the new head, which loses its predecessor
            joined := false;
            if !slot[s].next_valid & x != w.row.tail then
              for t: tag_t do
                if !joined & read[t].valid & read[t].pred_valid & read[t].pred = s &
                   read[t].link_allowed & !read[t].waiter_valid then
                  read[t].pred_valid := false;
                  read[t].waiter_valid := true;
                  read[t].waiter := c;
                  w.tag := t;
                  joined := true;
                end;
              end;
            end;
            free_slot(s);
            retire(l, x);
            if joined then
              send_completion(l, CPL_MATCH, w.item.ahead);
              release(c);
              undefine w.item;
              w.phase := HEAD_WAIT;
            end;

          else
            p := w.previous;
            assert slot[p].valid & slot[p].owner = l "predecessor slot lost";
            send_write(l, slot[p].addr, n, slot[p].mask);
            pin_last(p);
            slot[p].link_next := n;
            slot[p].next_valid := slot[s].next_valid;
            if slot[s].next_valid then
              slot[p].next_slot := slot[s].next_slot;
            else
              undefine slot[p].next_slot;
            end;
            clear_link(p);
            -- reads behind the emptied block move behind its predecessor
            for t: tag_t do
              if read[t].valid & read[t].pred_valid & read[t].pred = s then
                read[t].pred := p;
              end;
            end;
            if x = w.row.tail then
              w.row.tail := slot[p].addr;
              w.row.tail_mask := slot[p].mask;
              w.row_dirty := true;
            end;
            free_slot(s);
            retire(l, x);
          end;

          if w.phase = STEP then
            end_item(c, CPL_MATCH);
          end;
        end;
      end;
    end;
  end;

  -- a miss held back by a busy tag table or an outstanding write
  rule "request"
    context[c].phase = REQUEST & can_ask(c)
  ==>
  begin
    ask(c);
  end;
end;

-- HOST

-- a read takes the host copy at some point between issue and return
ruleset t: tag_t do
  rule "serve read"
    read[t].valid & !read[t].served
  ==>
  begin
    read[t].served := true;
    read[t].data_next := host[read[t].addr].next;
    read[t].data_mask := host[read[t].addr].mask;
  end;
end;

rule "write response"
  write_count > 0
==>
var x: block_t; pin: boolean;
begin
  x := writes[0].block;
  assert soft[x].state != FREE "write lands on a block that software owns";
  assert soft[x].list = writes[0].list "write lands on a block of another list";
  host[x].next := writes[0].next;
  host[x].mask := writes[0].mask;

  if writes[0].pin_valid then
    pin := true;
    for i: 0..WRITE_COUNT-1 do
      if i > 0 & i < write_count & writes[i].pin_valid & writes[i].pin = writes[0].pin then
        pin := false;
      end;
    end;
    if pin then
      if !slot[writes[0].pin].pinned then
        error "unpin of a slot that is not pinned";
      end;
      slot[writes[0].pin].pinned := false;
    end;
  end;

  for i: 0..WRITE_COUNT-1 do
    if i + 1 < write_count then
      writes[i] := writes[i+1];
    end;
  end;
  undefine writes[write_count-1];
  write_count := write_count - 1;
  for i: 0..QUEUE_COUNT-1 do
    if i < completion_count & completions[i].wait > 0 then
      completions[i].wait := completions[i].wait - 1;
    end;
  end;
end;

-- FILL

ruleset t: tag_t; v: slot_t do
  rule "link"
    read[t].valid & read[t].served & read[t].link_allowed & victim(v)
  ==>
  var l: list_t; x: block_t; w: context_t; n: addr_t; d: depth_t; head_waiter: boolean;
  begin
    l := read[t].list;
    x := read[t].addr;
    n := read[t].data_next;
    d := read[t].depth;
    if CHECK_FILL_AGE & chain_has(l, x) then
      assert read[t].data_mask = truth_mask(x) "fill older than the host";
      assert n = truth_next(x) | n = 0 "fill older than the host";
    end;

    if slot[v].valid then
      clear_link(v);
    end;
    slot[v].valid := true;
    slot[v].owner := l;
    slot[v].addr := x;
    slot[v].link_next := n;
    slot[v].mask := read[t].data_mask;
    if FILL_CLEARS_NEXT then
      slot[v].next_valid := false;
      undefine slot[v].next_slot;
    end;
    if read[t].pred_valid then
      slot[read[t].pred].next_slot := v;
      slot[read[t].pred].next_valid := true;
    end;

    head_waiter := false;
    if read[t].waiter_valid then
      w := read[t].waiter;
      if !((context[w].phase = WAIT | context[w].phase = HEAD_WAIT) & context[w].tag = t) then
        error "fill wakes a context that does not wait for it";
      end;
      undefine context[w].tag;
      if context[w].phase = HEAD_WAIT then
        context[w].row.head_slot := v;
        context[w].row.head_valid := true;
        head_waiter := true;
      else
        context[w].current := v;
        context[w].current_valid := true;
        context[w].phase := STEP;
      end;
    end;
    undefine read[t];
    read[t].valid := false;

    if d > 0 & d < DEPTH_LIMIT & busy(l) then
      read_ahead(l, n, v, d + 1);
    end;
    if head_waiter then
      finish_item(w);
    end;
  end;
end;

-- a dropped block wakes its waiter, which looks in the cache again
ruleset t: tag_t do
  rule "drop"
    read[t].valid & read[t].served & !read[t].link_allowed
  ==>
  var w: context_t; waiting: boolean;
  begin
    waiting := read[t].waiter_valid;
    if waiting then
      w := read[t].waiter;
      if !((context[w].phase = WAIT | context[w].phase = HEAD_WAIT) & context[w].tag = t) then
        error "drop wakes a context that does not wait for it";
      end;
      undefine context[w].tag;
    end;
    undefine read[t];
    read[t].valid := false;
    if waiting then
      if context[w].phase = HEAD_WAIT then
        finish_item(w);
      else
        look(w);
      end;
    end;
  end;
end;

-- COMPLETION PORT

rule "completion out"
  completion_count > 0 & !(completions[0].status = CPL_DONE & completions[0].wait > 0)
==>
var l: list_t;
begin
  l := completions[0].list;
  assert completions[0].ahead = 0 "completions of a list out of acceptance order";

  for c: context_t do
    if context[c].phase != IDLE & context[c].list = l then
      if context[c].phase != HEAD_WAIT then
        context[c].item.ahead := context[c].item.ahead - 1;
      end;
      for i: 0..PARK_COUNT-1 do
        if i < context[c].count then
          context[c].queue[i].ahead := context[c].queue[i].ahead - 1;
        end;
      end;
    end;
  end;
  for i: 0..QUEUE_COUNT-1 do
    if i > 0 & i < completion_count & completions[i].list = l then
      completions[i].ahead := completions[i].ahead - 1;
    end;
  end;
  inflight[l] := inflight[l] - 1;

  -- software zeroes a block once it has it back
  for b: block_t do
    if soft[b].state = COVERED & soft[b].list = l then
      soft[b].wait := soft[b].wait - 1;
      if soft[b].wait = 0 then
        soft[b].state := FREE;
        undefine soft[b].list;
        undefine soft[b].wait;
        host[b].next := 0;
        host[b].mask := 0;
        posted[b] := 0;
      end;
    end;
  end;

  for i: 0..QUEUE_COUNT-1 do
    if i + 1 < completion_count then
      completions[i] := completions[i+1];
    end;
  end;
  undefine completions[completion_count-1];
  completion_count := completion_count - 1;
end;

-- a run ends quietly once its configuration packets are used up
rule "rest"
  configs = CONFIG_LIMIT & quiet()
==>
begin
end;

-- PROPERTIES

-- list state and the host chain, with writes in flight, give the posted list
invariant "list structure"
  forall l: list_t do
    busy(l) |
    (row[l].enabled = enabled[l] &
     (!enabled[l] |
      (row[l].head = chain[l][0] &
       (row[l].head = 0 | (row[l].tail != 0 & truth_next(row[l].tail) = 0 &
                           row[l].tail_mask = truth_mask(row[l].tail))) &
       forall i: 0..BLOCK_COUNT-1 do
         chain[l][i] = 0 |
         (i = BLOCK_COUNT-1 & row[l].tail = chain[l][i]) |
         (i < BLOCK_COUNT-1 & truth_next(chain[l][i]) = chain[l][i+1] &
          (chain[l][i+1] != 0 | row[l].tail = chain[l][i]))
       end)))
  end;

-- every cached block that a walk would use agrees with the host
invariant "cached path coherent"
  forall l: list_t do
    busy(l) | path_coherent(l)
  end;

invariant "pinned while a write is outstanding"
  forall s: slot_t do
    slot[s].pinned =
      exists i: 0..WRITE_COUNT-1 do
        i < write_count & writes[i].pin_valid & writes[i].pin = s
      end
  end;

invariant "one read per list and block"
  forall t: tag_t do
    forall u: tag_t do
      t = u | !read[t].valid | !read[u].valid |
      read[t].addr != read[u].addr | read[t].list != read[u].list
    end
  end;

invariant "one read per block address"
  forall t: tag_t do
    forall u: tag_t do
      t = u | !read[t].valid | !read[u].valid | read[t].addr != read[u].addr
    end
  end;

invariant "waiting context has its read"
  forall c: context_t do
    (context[c].phase != WAIT & context[c].phase != HEAD_WAIT) |
    (read[context[c].tag].valid & read[context[c].tag].waiter_valid &
     read[context[c].tag].waiter = c)
  end;

liveness "every item completes"
  !CHECK_PROGRESS |
  completion_count = 0 & forall c: context_t do context[c].phase = IDLE end;
