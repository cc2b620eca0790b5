-- TME walk pipeline, ingress and slot port, one rule per clock cycle.

-- SIZES

const
  LIST_COUNT: 2;                  -- both lists in one list-state bank
  BLOCK_COUNT: 3;
  SLOT_COUNT: 3;
  CONTEXT_COUNT: 2;
  TAG_COUNT: 2;
  TAG_RESERVE: 1;
  DEPTH_LIMIT: 2;
  WRITE_COUNT: 2;
  ENTRY_COUNT: 2;
  MASK_FULL: 3;
  PARK_COUNT: 2;
  QUEUE_COUNT: 1;
  M7_COUNT: 2;                    -- entry macro 7 writes waiting for the port
  ITEM_LIMIT: 5;                  -- arrivals in one run
  AHEAD_LIMIT: ITEM_LIMIT;

-- Points that the specification leaves open. The first two are the settings
-- we recommend, and either one flipped gives a counterexample. The other two
-- pass both ways.
  DONE_SEES_PARK: true;           -- a walk end counts an item parked in the same cycle
  FILL_RECHECKS_VICTIM: true;     -- a fill skips a registered victim that became held
  M7_BEFORE_RELEASE: false;       -- the list waits for its entry macro 7 write
  FILL_SEES_CLEAR: true;          -- a fill sees link-allowed cleared by cycle B of its own cycle
  CHECK_PROGRESS: false;          -- prove that every item completes (slow)

type
  list_t: 0..LIST_COUNT-1;
  addr_t: 0..BLOCK_COUNT;
  block_t: 1..BLOCK_COUNT;
  slot_t: 0..SLOT_COUNT-1;
  slot_or_none: 0..SLOT_COUNT;    -- SLOT_COUNT is none
  context_t: 0..CONTEXT_COUNT-1;
  context_or_none: 0..CONTEXT_COUNT;
  tag_t: 0..TAG_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  mask_t: 0..MASK_FULL;
  depth_t: 0..DEPTH_LIMIT;
  ahead_t: 0..AHEAD_LIMIT;
  key_t: enum {KEY_ZERO, KEY_ONE};

  item_t: record
    list: list_t;
    key: key_t;
    ahead: ahead_t;
  end;

  row_t: record
    head: addr_t;
    tail: addr_t;
    head_slot: slot_t;
    head_valid: boolean;
    tail_mask: mask_t;
  end;

  -- LOAD: waits for its list-state read, LOADED: row being registered,
  -- HEAD: asks for its head launch, READY: asks the arbiter for a step,
  -- A and B: the two cycles of a step, WAIT: read out, REQUEST: read held
  -- back, WRITE: list-state write waits for a free bank cycle, HEAD_WAIT:
  -- emptied the head and waits for the read of the new head
  phase_t: enum {FREE, LOAD, LOADED, HEAD, READY, A, B, REQUEST, WAIT, WRITE, HEAD_WAIT};

  context_rec: record
    phase: phase_t;
    list: list_t;
    item: item_t;
    queue: array [0..PARK_COUNT-1] of item_t;
    count: 0..PARK_COUNT;
    row: row_t;
    row_dirty: boolean;
    expect: addr_t;
    at_head: boolean;
    current: slot_t;
    current_valid: boolean;
    previous: slot_t;
    previous_valid: boolean;
    tag: tag_t;
    m7_wait: boolean;             -- own entry macro 7 write not yet done
    -- registered in cycle A
    seen_valid: boolean;
    seen_owner: list_t;
    seen_addr: block_t;
    seen_next: addr_t;
    seen_mask: mask_t;
    seen_next_slot: slot_t;
    seen_next_valid: boolean;
  end;

  slot_rec: record
    valid: boolean;
    owner: list_t;
    addr: block_t;
    link_next: addr_t;
    mask: mask_t;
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
    returned: boolean;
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

  m7_rec: record
    slot: slot_t;
    next: addr_t;
    owner: context_t;
  end;

  completion_rec: record
    list: list_t;
    ahead: ahead_t;
  end;

  host_rec: record
    next: addr_t;
    mask: mask_t;
  end;

  stage_rec: record
    valid: boolean;
    item: item_t;
  end;

var
  -- ingress
  input: stage_rec;
  decode: stage_rec;
  gap: boolean;                   -- an item left the input register last cycle
  state_read: context_or_none;    -- list-state read in this cycle
  pop: context_or_none;           -- park queue pop and park macro read
  busy: array [list_t] of boolean;
  row: array [list_t] of row_t;
  items: 0..ITEM_LIMIT;

  context: array [context_t] of context_rec;
  turn: context_t;                -- round robin over continuing steps

  -- cache and read engine
  slot: array [slot_t] of slot_rec;
  victim: slot_or_none;           -- computed one cycle ahead
  read: array [tag_t] of read_rec;
  staged: 0..TAG_COUNT;           -- returned tag whose rows are in staging

  -- unlink
  m7: array [0..M7_COUNT-1] of m7_rec;
  m7_count: 0..M7_COUNT;
  writes: array [0..WRITE_COUNT-1] of write_rec;
  write_count: 0..WRITE_COUNT;
  completions: array [0..QUEUE_COUNT-1] of completion_rec;
  completion_count: 0..QUEUE_COUNT;

  host: array [block_t] of host_rec;

  -- reference
  posted: array [block_t] of mask_t;
  chain: array [list_t] of array [0..BLOCK_COUNT-1] of addr_t;
  inflight: array [list_t] of ahead_t;

-- MATCHING

-- block 1 holds two receives for key 0, block 2 two for key 1, block 3 one of each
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

function without(m: mask_t; k: entry_t): mask_t;
begin
  if has_entry(m, k) then
    return m - (1 << k);
  end;
  return m;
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

-- REFERENCE LIST

function chain_has(l: list_t; x: addr_t): boolean;
begin
  return x != 0 & exists i: 0..BLOCK_COUNT-1 do chain[l][i] = x end;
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

-- CACHE

function held(s: slot_t): boolean;
begin
  return exists c: context_t do
    context[c].phase != FREE &
    ((context[c].current_valid & context[c].current = s) |
     (context[c].previous_valid & context[c].previous = s))
  end;
end;

function candidate(s: slot_t): boolean;
begin
  return !slot[s].valid | (!slot[s].pinned & !held(s));
end;

-- invalid slots first, then the lowest candidate
function pick_victim(): slot_or_none;
begin
  for s: slot_t do
    if !slot[s].valid then
      return s;
    end;
  end;
  for s: slot_t do
    if candidate(s) then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

procedure clear_link(s: slot_t);
begin
  for t: tag_t do
    if read[t].valid & read[t].pred_valid & read[t].pred = s then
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
  undefine slot[s].next_slot;
  undefine slot[s].next_valid;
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

function read_tag(x: addr_t): 0..TAG_COUNT;
begin
  for t: tag_t do
    if read[t].valid & read[t].addr = x then
      return t;
    end;
  end;
  return TAG_COUNT;
end;

procedure new_read(t: tag_t; l: list_t; x: block_t; depth: depth_t);
begin
  assert !write_pending(x) "read issued while a write of the block is outstanding";
  undefine read[t];
  read[t].valid := true;
  read[t].list := l;
  read[t].addr := x;
  read[t].pred_valid := false;
  read[t].link_allowed := true;
  read[t].depth := depth;
  read[t].waiter_valid := false;
  read[t].returned := false;
end;

procedure read_ahead(l: list_t; x: addr_t; pred: slot_t; depth: depth_t);
var done: boolean;
begin
  if x != 0 & read_tag(x) = TAG_COUNT & free_tags() > TAG_RESERVE & !write_pending(x) then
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

function can_ask(c: context_t): boolean;
begin
  return read_tag(context[c].expect) != TAG_COUNT |
         (!write_pending(context[c].expect) & free_tags() > 0);
end;

procedure ask(c: context_t);
var t: 0..TAG_COUNT; done: boolean;
begin
  alias w: context[c] do
    t := read_tag(w.expect);
    if t != TAG_COUNT then
      if read[t].waiter_valid then
        error "second waiter on a read";
      end;
      read[t].waiter_valid := true;
      read[t].waiter := c;
      w.tag := t;
    else
      done := false;
      for u: tag_t do
        if !done & !read[u].valid then
          new_read(u, w.list, w.expect, 0);
          read[u].pred_valid := !w.at_head;
          if !w.at_head then
            read[u].pred := w.previous;
          end;
          read[u].waiter_valid := true;
          read[u].waiter := c;
          w.tag := u;
          done := true;
        end;
      end;
      assert done "request with no free tag";
    end;
    w.phase := WAIT;
  end;
end;

-- go to the read engine now, or wait for it
procedure miss(c: context_t);
begin
  context[c].current_valid := false;
  undefine context[c].current;
  if can_ask(c) then
    ask(c);
  else
    context[c].phase := REQUEST;
  end;
end;

-- look in the cache for the expected block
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
      w.phase := READY;
    else
      miss(c);
    end;
  end;
end;

-- UNLINK

procedure send_write(l: list_t; x: block_t; n: addr_t; m: mask_t; pin: slot_t);
begin
  assert write_count < WRITE_COUNT "write table overrun";
  assert chain_has(l, x) "link-word write to a block off its list";
  writes[write_count].block := x;
  writes[write_count].next := n;
  writes[write_count].mask := m;
  writes[write_count].pin := pin;
  writes[write_count].pin_valid := true;
  writes[write_count].list := l;
  write_count := write_count + 1;
  slot[pin].pinned := true;
end;

procedure send_completion(c: context_t);
begin
  assert completion_count < QUEUE_COUNT "completion queue overrun";
  completions[completion_count].list := context[c].list;
  completions[completion_count].ahead := context[c].item.ahead;
  completion_count := completion_count + 1;
end;

-- CHECKS

-- a pending entry macro 7 write counts as done
function path_coherent(l: list_t): boolean;
var x: addr_t; n: addr_t; s: slot_t; cached: boolean; steps: 0..BLOCK_COUNT;
begin
  if row[l].head = 0 | !row[l].head_valid then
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
    n := slot[s].link_next;
    for i: 0..M7_COUNT-1 do
      if i < m7_count & m7[i].slot = s then
        n := m7[i].next;
      end;
    end;
    if slot[s].mask != truth_mask(x) | n != truth_next(x) then
      return false;
    end;
    x := n;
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
  return items = ITEM_LIMIT & !input.valid & !decode.valid & completion_count = 0 &
         write_count = 0 & m7_count = 0 &
         (forall c: context_t do context[c].phase = FREE end) &
         (forall t: tag_t do !read[t].valid end);
end;

-- START

startstate "reset"
begin
  undefine input;
  input.valid := false;
  undefine decode;
  decode.valid := false;
  gap := false;
  state_read := CONTEXT_COUNT;
  pop := CONTEXT_COUNT;
  items := 0;
  turn := 0;

  -- list 0 is block 1 then block 2, list 1 is block 3, all cold
  for b: block_t do
    host[b].next := 0;
    host[b].mask := MASK_FULL;
    posted[b] := MASK_FULL;
  end;
  host[1].next := 2;
  for l: list_t do
    busy[l] := false;
    inflight[l] := 0;
    undefine row[l];
    row[l].head_valid := false;
    for i: 0..BLOCK_COUNT-1 do
      chain[l][i] := 0;
    end;
  end;
  row[0].head := 1;
  row[0].tail := 2;
  row[0].tail_mask := MASK_FULL;
  chain[0][0] := 1;
  chain[0][1] := 2;
  row[1].head := 3;
  row[1].tail := 3;
  row[1].tail_mask := MASK_FULL;
  chain[1][0] := 3;

  for c: context_t do
    undefine context[c];
    context[c].phase := FREE;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
    slot[s].pinned := false;
  end;
  victim := 0;
  for t: tag_t do
    undefine read[t];
    read[t].valid := false;
  end;
  staged := TAG_COUNT;
  undefine m7;
  m7_count := 0;
  undefine writes;
  write_count := 0;
  undefine completions;
  completion_count := 0;
end;

-- CLOCK CYCLE

-- arrival: 0 none, else list and key; event: 0 none, 1 to TAG_COUNT a read
-- returns, TAG_COUNT+1 a write response; drain: cpl_ready with a completion
ruleset arrival: 0..LIST_COUNT*2; event: 0..TAG_COUNT+1; drain: boolean do
rule "cycle"
  (arrival = 0 | (!input.valid & items < ITEM_LIMIT)) &
  (event = 0 |
   (event <= TAG_COUNT & read[event-1].valid & !read[event-1].returned & staged = TAG_COUNT) |
   (event = TAG_COUNT+1 & write_count > 0)) &
  (!drain | completion_count > 0)
==>
var
  old_slot: array [slot_t] of slot_rec;
  old_context: array [context_t] of context_rec;
  old_busy: array [list_t] of boolean;
  old_victim: slot_or_none;
  old_staged: 0..TAG_COUNT;
  old_state_read: context_or_none;
  old_pop: context_or_none;
  old_link: array [tag_t] of boolean;
  bank_read: boolean;
  grant: enum {G_NONE, G_HEAD, G_M7, G_FILL, G_STEP};
  granted: context_or_none;
  ended: array [context_t] of boolean;
  joined: array [context_t] of boolean;
  parked_now: array [context_t] of boolean;
  l: list_t; x: block_t; s: slot_t; p: slot_t; v: slot_t; n: addr_t;
  k: 0..ENTRY_COUNT; t: tag_t; hit: boolean; pin: boolean; done: boolean;
  it: item_t; c2: context_or_none; d: depth_t; room: -CONTEXT_COUNT*PARK_COUNT..PARK_COUNT;
begin
  old_slot := slot;
  old_context := context;
  old_busy := busy;
  old_victim := victim;
  old_staged := staged;
  old_state_read := state_read;
  old_pop := pop;
  for u: tag_t do
    old_link[u] := read[u].valid & read[u].link_allowed;
  end;
  for c: context_t do
    ended[c] := false;
    joined[c] := false;
    parked_now[c] := false;
  end;

  -- HOST AND PORTS

  if event >= 1 & event <= TAG_COUNT then
    t := event - 1;
    read[t].returned := true;
    read[t].data_next := host[read[t].addr].next;
    read[t].data_mask := host[read[t].addr].mask;
    staged := t;
  end;

  if event = TAG_COUNT+1 then
    x := writes[0].block;
    host[x].next := writes[0].next;
    host[x].mask := writes[0].mask;
    pin := true;
    for i: 0..WRITE_COUNT-1 do
      if i > 0 & i < write_count & writes[i].pin_valid & writes[i].pin = writes[0].pin then
        pin := false;
      end;
    end;
    if pin & writes[0].pin_valid then
      if !slot[writes[0].pin].pinned then
        error "unpin of a slot that is not pinned";
      end;
      slot[writes[0].pin].pinned := false;
    end;
    for i: 0..WRITE_COUNT-1 do
      if i + 1 < write_count then
        writes[i] := writes[i+1];
      end;
    end;
    undefine writes[write_count-1];
    write_count := write_count - 1;
  end;

  if drain then
    l := completions[0].list;
    assert completions[0].ahead = 0 "completions of a list out of acceptance order";
    for c: context_t do
      if context[c].phase != FREE & context[c].list = l then
        if !isundefined(context[c].item.ahead) then
          context[c].item.ahead := context[c].item.ahead - 1;
        end;
        for i: 0..PARK_COUNT-1 do
          if i < context[c].count then
            context[c].queue[i].ahead := context[c].queue[i].ahead - 1;
          end;
        end;
      end;
    end;
    if decode.valid & decode.item.list = l then
      decode.item.ahead := decode.item.ahead - 1;
    end;
    if input.valid & input.item.list = l then
      input.item.ahead := input.item.ahead - 1;
    end;
    inflight[l] := inflight[l] - 1;
    undefine completions[0];
    completion_count := 0;
  end;

  -- CYCLE A

  -- macro data launched last cycle, flops as they stand
  for c: context_t do
    if old_context[c].phase = A then
      s := old_context[c].current;
      alias w: context[c] do
        w.seen_valid := old_slot[s].valid;
        if old_slot[s].valid then
          w.seen_owner := old_slot[s].owner;
          w.seen_addr := old_slot[s].addr;
          w.seen_next := old_slot[s].link_next;
          w.seen_mask := old_slot[s].mask;
          w.seen_next_valid := old_slot[s].next_valid;
          if old_slot[s].next_valid then
            w.seen_next_slot := old_slot[s].next_slot;
          end;
        end;
        w.phase := B;
      end;
    end;
  end;

  -- CYCLE B

  for c: context_t do
    if old_context[c].phase = B then
      alias w: context[c] do
        l := w.list;
        s := w.current;
        hit := w.seen_valid & w.seen_owner = l & w.seen_addr = w.expect;

        if !hit then
          clear w.seen_valid;
          miss(c);

        elsif w.seen_next = 0 & w.expect != w.row.tail then
          free_slot(s);
          miss(c);

        else
          x := w.expect;
          assert w.seen_mask = truth_mask(x) "walk sees a stale valid mask";
          assert w.seen_next = truth_next(x) "walk sees a stale next pointer";
          k := first_entry(x, w.seen_mask, w.item.key);
          n := w.seen_next;

          -- a walk that ends stalls in cycle B while the queue or write table is full
          if (k != ENTRY_COUNT | x = w.row.tail) & completion_count = QUEUE_COUNT then
            w.phase := B;
          elsif k != ENTRY_COUNT & !(w.at_head & without(w.seen_mask, k) = 0) &
                write_count = WRITE_COUNT then
            w.phase := B;
          elsif k != ENTRY_COUNT & !w.at_head & without(w.seen_mask, k) = 0 &
                m7_count = M7_COUNT then
            w.phase := B;

          else
            if w.at_head & !(w.row.head_valid & w.row.head_slot = s) then
              w.row.head_slot := s;
              w.row.head_valid := true;
              w.row_dirty := true;
            end;
            if !w.seen_next_valid then
              read_ahead(l, n, s, 1);
            end;

            if k = ENTRY_COUNT & x = w.row.tail then
              assert reference_match(l, w.item.key) = 0 "no match reported with a posted match";
              send_completion(c);
              ended[c] := true;

            elsif k = ENTRY_COUNT then
              w.previous := s;
              w.previous_valid := true;
              w.at_head := false;
              w.expect := n;
              w.current_valid := false;
              undefine w.current;
              if w.seen_next_valid then
                w.current := w.seen_next_slot;
                w.current_valid := true;
                w.phase := READY;
              else
                miss(c);
              end;

            else
              assert chain_has(l, x) "walk consumes an entry of another list";
              assert has_entry(posted[x], k) "receive consumed twice";
              assert reference_match(l, w.item.key) = x * ENTRY_COUNT + k "match out of list order";
              posted[x] := without(posted[x], k);
              slot[s].mask := without(w.seen_mask, k);

              if slot[s].mask != 0 then
                send_write(l, x, n, slot[s].mask, s);
                if x = w.row.tail then
                  w.row.tail_mask := slot[s].mask;
                  w.row_dirty := true;
                end;

              elsif w.at_head then
                w.row.head := n;
                w.row.head_valid := w.seen_next_valid;
                if w.seen_next_valid then
                  w.row.head_slot := w.seen_next_slot;
                else
                  undefine w.row.head_slot;
                end;
                if x = w.row.tail then
                  w.row.tail := 0;
                  w.row.tail_mask := 0;
                end;
                w.row_dirty := true;
                -- the walk waits for the read of the new head, which loses its predecessor
                if !w.seen_next_valid & x != w.row.tail then
                  for u: tag_t do
                    if !joined[c] & read[u].valid & read[u].pred_valid & read[u].pred = s &
                       read[u].link_allowed & !read[u].waiter_valid then
                      read[u].pred_valid := false;
                      read[u].waiter_valid := true;
                      read[u].waiter := c;
                      w.tag := u;
                      joined[c] := true;
                    end;
                  end;
                end;
                free_slot(s);
                chain_remove(l, x);

              else
                p := w.previous;
                send_write(l, slot[p].addr, n, slot[p].mask, p);
                m7[m7_count].slot := p;
                m7[m7_count].next := n;
                m7[m7_count].owner := c;
                m7_count := m7_count + 1;
                w.m7_wait := true;
                slot[p].next_valid := w.seen_next_valid;
                if w.seen_next_valid then
                  slot[p].next_slot := w.seen_next_slot;
                else
                  undefine slot[p].next_slot;
                end;
                clear_link(p);
                -- reads behind the emptied block move behind its predecessor
                for u: tag_t do
                  if read[u].valid & read[u].pred_valid & read[u].pred = s then
                    read[u].pred := p;
                  end;
                end;
                if x = w.row.tail then
                  w.row.tail := slot[p].addr;
                  w.row.tail_mask := slot[p].mask;
                  w.row_dirty := true;
                end;
                free_slot(s);
                chain_remove(l, x);
              end;
              send_completion(c);
              ended[c] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- slots are released when the record goes to unlink
  for c: context_t do
    if ended[c] then
      context[c].current_valid := false;
      undefine context[c].current;
      context[c].previous_valid := false;
      undefine context[c].previous;
      undefine context[c].expect;
      undefine context[c].at_head;
      undefine context[c].item;
      clear context[c].seen_valid;
      if joined[c] then
        context[c].phase := HEAD_WAIT;
      else
        context[c].phase := WRITE;
      end;
    end;
  end;

  -- SLOT PORT

  -- head launch, then entry macro 7 write, then fill, then round robin steps
  grant := G_NONE;
  granted := CONTEXT_COUNT;
  for c: context_t do
    if grant = G_NONE & old_context[c].phase = HEAD & old_context[c].row.head_valid then
      grant := G_HEAD;
      granted := c;
    end;
  end;
  if grant = G_NONE & m7_count > 0 then
    grant := G_M7;
  end;
  if grant = G_NONE & old_staged != TAG_COUNT then
    if old_victim != SLOT_COUNT then
      if !FILL_RECHECKS_VICTIM | candidate(old_victim) then
        grant := G_FILL;
      end;
    end;
  end;
  if grant = G_NONE then
    for i: 0..CONTEXT_COUNT-1 do
      c2 := (turn + i) % CONTEXT_COUNT;
      if grant = G_NONE & context[c2].phase = READY then
        grant := G_STEP;
        granted := c2;
      end;
    end;
  end;

  switch grant
  case G_HEAD:
    alias w: context[granted] do
      w.current := w.row.head_slot;
      w.current_valid := true;
      w.phase := A;
    end;

  case G_STEP:
    context[granted].phase := A;
    turn := (granted + 1) % CONTEXT_COUNT;

  case G_M7:
    p := m7[0].slot;
    assert slot[p].valid "entry macro 7 write to a free slot";
    slot[p].link_next := m7[0].next;
    context[m7[0].owner].m7_wait := false;
    for i: 0..M7_COUNT-1 do
      if i + 1 < m7_count then
        m7[i] := m7[i+1];
      end;
    end;
    undefine m7[m7_count-1];
    m7_count := m7_count - 1;

  case G_FILL:
    t := old_staged;
    v := old_victim;
    -- a walk that launched onto an invalid slot registers it as invalid in cycle A
    assert !(slot[v].valid & held(v)) "fill replaces a slot held by a walk";
    assert !(slot[v].valid & slot[v].pinned) "fill replaces a pinned slot";
    staged := TAG_COUNT;
    l := read[t].list;
    x := read[t].addr;
    n := read[t].data_next;
    d := read[t].depth;
    if (FILL_SEES_CLEAR & read[t].link_allowed) | (!FILL_SEES_CLEAR & old_link[t]) then
      if chain_has(l, x) then
        assert read[t].data_mask = truth_mask(x) "fill older than the host";
      end;
      if slot[v].valid then
        clear_link(v);
      end;
      slot[v].valid := true;
      slot[v].owner := l;
      slot[v].addr := x;
      slot[v].link_next := n;
      slot[v].mask := read[t].data_mask;
      slot[v].next_valid := false;
      undefine slot[v].next_slot;
      if read[t].pred_valid then
        slot[read[t].pred].next_slot := v;
        slot[read[t].pred].next_valid := true;
      end;
      if read[t].waiter_valid then
        c2 := read[t].waiter;
        if !((context[c2].phase = WAIT | context[c2].phase = HEAD_WAIT) & context[c2].tag = t) then
          error "fill wakes a context that does not wait for it";
        end;
        undefine context[c2].tag;
        if context[c2].phase = HEAD_WAIT then
          context[c2].row.head_slot := v;
          context[c2].row.head_valid := true;
          context[c2].phase := WRITE;
        else
          context[c2].current := v;
          context[c2].current_valid := true;
          context[c2].phase := READY;
        end;
      end;
      undefine read[t];
      read[t].valid := false;
      if d > 0 & d < DEPTH_LIMIT & busy[l] then
        read_ahead(l, n, v, d + 1);
      end;
    else
      -- dropped, the waiter looks again
      c2 := CONTEXT_COUNT;
      if read[t].waiter_valid then
        c2 := read[t].waiter;
        if !((context[c2].phase = WAIT | context[c2].phase = HEAD_WAIT) & context[c2].tag = t) then
          error "drop wakes a context that does not wait for it";
        end;
        undefine context[c2].tag;
      end;
      undefine read[t];
      read[t].valid := false;
      if c2 != CONTEXT_COUNT then
        if context[c2].phase = HEAD_WAIT then
          context[c2].phase := WRITE;
        else
          look(c2);
        end;
      end;
    end;

  else
  end;

  -- the victim for the next cycle, from the slots as they stood
  victim := SLOT_COUNT;
  for s2: slot_t do
    if victim = SLOT_COUNT & !old_slot[s2].valid then
      victim := s2;
    end;
  end;
  for s2: slot_t do
    if victim = SLOT_COUNT & old_slot[s2].valid & !old_slot[s2].pinned &
       !(exists c: context_t do
           old_context[c].phase != FREE &
           ((old_context[c].current_valid & old_context[c].current = s2) |
            (old_context[c].previous_valid & old_context[c].previous = s2))
         end) then
      victim := s2;
    end;
  end;

  -- held-back misses
  for c: context_t do
    if old_context[c].phase = REQUEST & context[c].phase = REQUEST & can_ask(c) then
      ask(c);
    end;
  end;

  -- LIST STATE

  -- a read this cycle keeps the bank from every write
  bank_read := old_state_read != CONTEXT_COUNT;
  if bank_read then
    c2 := old_state_read;
    alias w: context[c2] do
      w.row := row[w.list];
      w.row_dirty := false;
      w.phase := LOADED;
      w.m7_wait := false;
    end;
  end;
  state_read := CONTEXT_COUNT;
  for c: context_t do
    if old_context[c].phase = LOADED then
      context[c].phase := HEAD;
    end;
  end;

  -- a new walk without a valid head slot goes to the read engine
  for c: context_t do
    if old_context[c].phase = HEAD & context[c].phase = HEAD & !context[c].row.head_valid then
      alias w: context[c] do
        w.expect := w.row.head;
        w.at_head := true;
        if w.row.head = 0 then
          assert reference_match(w.list, w.item.key) = 0 "no match on an empty list with a posted match";
          if completion_count < QUEUE_COUNT then
            send_completion(c);
            undefine w.item;
            undefine w.expect;
            undefine w.at_head;
            w.phase := WRITE;
          end;
        else
          miss(c);
        end;
      end;
    end;
  end;
  for c: context_t do
    if context[c].phase = A & old_context[c].phase = HEAD then
      context[c].expect := context[c].row.head;
      context[c].at_head := true;
    end;
  end;

  -- walk end: list-state write, then the list is released
  for c: context_t do
    if old_context[c].phase = WRITE & !(M7_BEFORE_RELEASE & old_context[c].m7_wait) then
      alias w: context[c] do
        if w.row_dirty & bank_read then
          -- waits for a free bank cycle
        else
          if w.row_dirty then
            row[w.list] := w.row;
            bank_read := true;
          end;
          ended[c] := true;
          w.phase := FREE;
        end;
      end;
    end;
  end;

  -- INGRESS

  -- decode: busy bit read and set, context allocated or item parked
  if decode.valid then
    it := decode.item;
    l := it.list;
    room := PARK_COUNT;
    for c: context_t do
      if old_context[c].phase != FREE then
        room := room - old_context[c].count;
      end;
    end;
    if old_busy[l] & room > 0 then
      done := false;
      for c: context_t do
        if !done & old_context[c].phase != FREE & old_context[c].list = l then
          context[c].queue[context[c].count] := it;
          context[c].count := context[c].count + 1;
          parked_now[c] := true;
          done := true;
        end;
      end;
      assert done "busy list without a context";
      undefine decode;
      decode.valid := false;
    elsif !old_busy[l] then
      done := false;
      for c: context_t do
        if !done & old_pop = CONTEXT_COUNT &
           old_context[c].phase = FREE & context[c].phase = FREE then
          undefine context[c];
          context[c].phase := LOAD;
          context[c].list := l;
          context[c].item := it;
          context[c].count := 0;
          context[c].current_valid := false;
          context[c].previous_valid := false;
          context[c].m7_wait := false;
          busy[l] := true;
          state_read := c;
          done := true;
        end;
      end;
      if done then
        undefine decode;
        decode.valid := false;
      end;
    end;
  end;

  -- a parked item goes to its list-state read, ahead of new arrivals
  if old_pop != CONTEXT_COUNT then
    state_read := old_pop;
  end;
  pop := CONTEXT_COUNT;

  -- the done report: next parked item, or free the context and clear busy
  for c: context_t do
    if ended[c] & context[c].phase = FREE then
      alias w: context[c] do
        if w.count > 0 & (DONE_SEES_PARK | !parked_now[c] | w.count > 1) then
          w.item := w.queue[0];
          for i: 0..PARK_COUNT-1 do
            if i + 1 < w.count then
              w.queue[i] := w.queue[i+1];
            end;
          end;
          undefine w.queue[w.count-1];
          w.count := w.count - 1;
          w.phase := LOAD;
          w.row_dirty := false;
          undefine w.row;
          pop := c;
        else
          busy[w.list] := false;
          assert w.count = 0 | !parked_now[c] "item parked on a context that is freed";
          undefine w;
          w.phase := FREE;
        end;
      end;
    end;
  end;

  -- input register to decode, one item every two cycles
  if !decode.valid & input.valid & !gap then
    decode := input;
    undefine input;
    input.valid := false;
    gap := true;
  else
    gap := false;
  end;

  if arrival != 0 then
    input.valid := true;
    input.item.list := (arrival - 1) / 2;
    if (arrival - 1) % 2 = 0 then
      input.item.key := KEY_ZERO;
    else
      input.item.key := KEY_ONE;
    end;
    input.item.ahead := inflight[(arrival - 1) / 2];
    inflight[(arrival - 1) / 2] := inflight[(arrival - 1) / 2] + 1;
    items := items + 1;
  end;
end;
end;

-- PROPERTIES

invariant "list state written before release"
  forall l: list_t do
    busy[l] |
    (row[l].head = chain[l][0] &
     (row[l].head = 0 | (truth_next(row[l].tail) = 0 & row[l].tail_mask = truth_mask(row[l].tail))) &
     forall i: 0..BLOCK_COUNT-2 do
       chain[l][i] = 0 | truth_next(chain[l][i]) = chain[l][i+1]
     end)
  end;

invariant "cached path coherent"
  forall l: list_t do
    busy[l] | path_coherent(l)
  end;

invariant "no item parked on a free context"
  forall c: context_t do
    context[c].phase != FREE | isundefined(context[c].count) | context[c].count = 0
  end;

invariant "one walk per list"
  forall c: context_t do
    forall d: context_t do
      c = d | context[c].phase = FREE | context[d].phase = FREE |
      context[c].list != context[d].list
    end
  end;

invariant "busy list has its context"
  forall l: list_t do
    !busy[l] | exists c: context_t do context[c].phase != FREE & context[c].list = l end
  end;

invariant "pinned while a write is outstanding"
  forall s: slot_t do
    slot[s].pinned =
      exists i: 0..WRITE_COUNT-1 do
        i < write_count & writes[i].pin_valid & writes[i].pin = s
      end
  end;

invariant "one read per block address"
  forall t: tag_t do
    forall u: tag_t do
      t = u | !read[t].valid | !read[u].valid | read[t].addr != read[u].addr
    end
  end;

liveness "every item completes"
  !CHECK_PROGRESS | quiet();
