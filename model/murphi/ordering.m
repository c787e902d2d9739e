-- ordering protocol as messages between the port, the block and the fabric

const
  NUM_LISTS: 2;
  NUM_ENTRIES: 4;
  NUM_EPOCHS: 2;
  DROP_LIMIT: 2;

type
  list_t: scalarset(NUM_LISTS);
  entry_t: scalarset(NUM_ENTRIES);
  epoch_t: 0 .. NUM_EPOCHS - 1;
  count_t: 0 .. NUM_ENTRIES;
  slot_t: 0 .. NUM_ENTRIES - 1;
  age_t: 0 .. NUM_EPOCHS + 1;
  drop_count_t: 0 .. DROP_LIMIT;

  header_t: record
    list: list_t;
    strong: boolean;
    fence: boolean;
  end;

  state_t: enum { FREE, QUEUED, ISSUED };

  entry_rec_t: record
    state: state_t;
    header: header_t;
    epoch: epoch_t;
    -- fences accepted after this write while it was live (checker only)
    age: age_t;
  end;

  queue_t: record
    count: count_t;
    slot: array [slot_t] of entry_t;
  end;

  line_t: record
    tag: entry_t;
    header: header_t;
  end;

  line_queue_t: record
    count: count_t;
    slot: array [slot_t] of line_t;
  end;

  held_t: record
    valid: boolean;
    list: list_t;
  end;

var
  -- port
  port_valid: boolean;
  port_write: header_t;

  -- block
  entry: array [entry_t] of entry_rec_t;
  queue: array [list_t] of queue_t;
  outstanding: array [list_t] of count_t;
  current_epoch: epoch_t;
  oldest_epoch: epoch_t;
  -- the newest epoch is closed and the ring has no slot for the next
  ring_full: boolean;
  epoch_count: array [epoch_t] of count_t;
  -- dropped-completion counter, saturating in the model
  dropped: drop_count_t;

  -- egress to the fabric, in order
  egress: line_queue_t;

  -- fabric
  held: array [entry_t] of held_t;

  -- writes accepted and not yet received by the fabric, per list in arrival order (checker only)
  accepted: array [list_t] of line_queue_t;

function next_epoch(epoch: epoch_t): epoch_t;
begin
  return (epoch + 1) % NUM_EPOCHS;
end;

function queue_hits(l: list_t; e: entry_t): count_t;
var hits: count_t;
begin
  hits := 0;
  for i: slot_t do
    if i < queue[l].count then
      if queue[l].slot[i] = e then
        hits := hits + 1;
      end;
    end;
  end;
  return hits;
end;

function egress_hits(e: entry_t): count_t;
var hits: count_t;
begin
  hits := 0;
  for i: slot_t do
    if i < egress.count then
      if egress.slot[i].tag = e then
        hits := hits + 1;
      end;
    end;
  end;
  return hits;
end;

function owned_once(e: entry_t): boolean;
var in_queue: count_t;
begin
  in_queue := 0;
  for l: list_t do
    in_queue := in_queue + queue_hits(l, e);
  end;
  switch entry[e].state
  case FREE:
    return in_queue = 0 & egress_hits(e) = 0 & !held[e].valid;
  case QUEUED:
    return in_queue = 1
      & queue_hits(entry[e].header.list, e) = 1
      & egress_hits(e) = 0
      & !held[e].valid;
  case ISSUED:
    return in_queue = 0
      & egress_hits(e) + (held[e].valid ? 1 : 0) = 1;
  end;
  return false;
end;

function issued_in_list(l: list_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = ISSUED then
      if entry[e].header.list = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function live_in_epoch(k: epoch_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != FREE then
      if entry[e].epoch = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the accepted record of a list must read as its lines in egress followed by its queue
function accepted_agrees(l: list_t): boolean;
var k: count_t; e: entry_t;
begin
  k := 0;
  for i: slot_t do
    if i < egress.count then
      if egress.slot[i].header.list = l then
        if k >= accepted[l].count then
          return false;
        end;
        if accepted[l].slot[k] != egress.slot[i] then
          return false;
        end;
        k := k + 1;
      end;
    end;
  end;
  for i: slot_t do
    if i < queue[l].count then
      e := queue[l].slot[i];
      if k >= accepted[l].count then
        return false;
      end;
      if accepted[l].slot[k].tag != e | accepted[l].slot[k].header != entry[e].header then
        return false;
      end;
      k := k + 1;
    end;
  end;
  return k = accepted[l].count;
end;

procedure pop_queue(var q: queue_t);
begin
  for i: slot_t do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure pop_lines(var q: line_queue_t);
begin
  for i: slot_t do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure push_line(var q: line_queue_t; tag: entry_t; header: header_t);
begin
  assert q.count < NUM_ENTRIES "line queue overflow";
  q.slot[q.count].tag := tag;
  q.slot[q.count].header := header;
  q.count := q.count + 1;
end;

-- completion handler of the block, shared by genuine and stray completions
procedure take_completion(e: entry_t; stray: boolean);
var l: list_t;
begin
  switch entry[e].state
  case ISSUED:
    assert !stray "completion for a tag that is not outstanding was taken";
    l := entry[e].header.list;
    assert outstanding[l] > 0 "outstanding count underflow";
    outstanding[l] := outstanding[l] - 1;
    assert epoch_count[entry[e].epoch] > 0 "epoch count underflow";
    epoch_count[entry[e].epoch] := epoch_count[entry[e].epoch] - 1;
    entry[e].state := FREE;
    undefine entry[e].header;
    undefine entry[e].epoch;
    undefine entry[e].age;
  case FREE, QUEUED:
    assert stray "completion of an issued write was dropped";
    if entry[e].state = QUEUED then
      cover "completion dropped for a queued write" true;
    else
      cover "completion dropped for a free entry" true;
    end;
    if dropped < DROP_LIMIT then
      dropped := dropped + 1;
    end;
  else
    error "completion in an unexpected entry state";
  end;
end;

startstate "reset"
begin
  port_valid := false;
  undefine port_write;
  for e: entry_t do
    entry[e].state := FREE;
    undefine entry[e].header;
    undefine entry[e].epoch;
    undefine entry[e].age;
    held[e].valid := false;
    undefine held[e].list;
  end;
  for l: list_t do
    queue[l].count := 0;
    undefine queue[l].slot;
    outstanding[l] := 0;
    accepted[l].count := 0;
    undefine accepted[l].slot;
  end;
  current_epoch := 0;
  oldest_epoch := 0;
  ring_full := false;
  for k: epoch_t do
    epoch_count[k] := 0;
  end;
  dropped := 0;
  egress.count := 0;
  undefine egress.slot;
end;

-- port
ruleset l: list_t; strong: boolean; fence: boolean do
  rule "port offers a write"
    !port_valid
  ==>
  begin
    port_valid := true;
    port_write.list := l;
    port_write.strong := strong;
    port_write.fence := fence;
  end;
end;

-- accept into any free entry
ruleset e: entry_t do
  rule "block accepts the write"
    port_valid & entry[e].state = FREE & !ring_full
  ==>
  var l: list_t;
  begin
    assert !held[e].valid & egress_hits(e) = 0 "accept into a tag that is outstanding";
    l := port_write.list;

    entry[e].state := QUEUED;
    entry[e].header := port_write;
    entry[e].epoch := current_epoch;
    entry[e].age := 0;

    assert queue[l].count < NUM_ENTRIES "list overflow";
    queue[l].slot[queue[l].count] := e;
    queue[l].count := queue[l].count + 1;

    epoch_count[current_epoch] := epoch_count[current_epoch] + 1;

    if port_write.fence then
      if next_epoch(current_epoch) = oldest_epoch then
        ring_full := true;
      else
        current_epoch := next_epoch(current_epoch);
      end;
      for f: entry_t do
        if entry[f].state != FREE then
          entry[f].age := entry[f].age + 1;
        end;
      end;
    end;

    push_line(accepted[l], e, port_write);

    port_valid := false;
    undefine port_write;
  end;
end;

-- issue the head of a list
ruleset l: list_t do
  rule "block issues a list head"
    queue[l].count > 0
    & entry[queue[l].slot[0]].epoch = oldest_epoch
    & (!entry[queue[l].slot[0]].header.strong | outstanding[l] = 0)
  ==>
  var h: entry_t;
  begin
    h := queue[l].slot[0];
    assert entry[h].state = QUEUED "list head is not a queued write";
    pop_queue(queue[l]);
    entry[h].state := ISSUED;
    outstanding[l] := outstanding[l] + 1;
    push_line(egress, h, entry[h].header);
  end;
end;

rule "oldest epoch ends"
  (oldest_epoch != current_epoch | ring_full) & epoch_count[oldest_epoch] = 0
==>
begin
  oldest_epoch := next_epoch(oldest_epoch);
  if ring_full then
    current_epoch := next_epoch(current_epoch);
    ring_full := false;
  end;
end;

-- fabric
rule "fabric takes the next line"
  egress.count > 0
==>
var line: line_t; l: list_t;
begin
  line := egress.slot[0];
  pop_lines(egress);
  l := line.header.list;

  if held[line.tag].valid then
    error "line for a tag that the fabric already holds";
  end;

  assert accepted[l].count > 0 & accepted[l].slot[0] = line
    "line out of arrival order or with another write's header";
  pop_lines(accepted[l]);

  if line.header.strong then
    assert forall f: entry_t do !(held[f].valid & held[f].list = l) end
      "strong write passes an earlier write of its list";
  end;

  assert forall f: entry_t do
      entry[f].state = FREE | entry[f].age <= entry[line.tag].age
    end
    "write passes an uncompleted write of an earlier epoch";

  held[line.tag].valid := true;
  held[line.tag].list := l;
end;

ruleset e: entry_t do
  rule "fabric completes a line"
    held[e].valid
  ==>
  begin
    held[e].valid := false;
    undefine held[e].list;
    take_completion(e, false);
  end;

  rule "fabric returns a tag that is not outstanding"
    !held[e].valid & egress_hits(e) = 0
  ==>
  begin
    take_completion(e, true);
  end;
end;

-- ownership
invariant "entry is free, queued in one list, or issued"
  forall e: entry_t do
    owned_once(e)
  end;

invariant "outstanding counts issued writes"
  forall l: list_t do
    outstanding[l] = issued_in_list(l)
  end;

invariant "epoch count counts uncompleted writes"
  forall k: epoch_t do
    epoch_count[k] = live_in_epoch(k)
  end;

-- data and order
invariant "accepted writes are in the egress queue, then in the list, in arrival order"
  forall l: list_t do
    accepted_agrees(l)
  end;

-- epochs stay inside the ring
invariant "live writes span at most the ring"
  forall e: entry_t do
    entry[e].state = FREE | entry[e].age <= NUM_EPOCHS
  end;

-- deadlock freedom
liveness "every accepted write completes"
  !port_valid & forall e: entry_t do entry[e].state = FREE end;

cover "write held while the ring is full"
  port_valid & ring_full;

cover "strong head waits for its list"
  exists l: list_t do
    queue[l].count > 0
    & entry[queue[l].slot[0]].header.strong
    & outstanding[l] > 0
  end;

cover "head waits for an earlier epoch"
  exists l: list_t do
    queue[l].count > 0
    & entry[queue[l].slot[0]].epoch != oldest_epoch
  end;

cover "all entries taken"
  forall e: entry_t do entry[e].state != FREE end;
