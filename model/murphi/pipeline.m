-- list table, next pointers and scheduler, one rule per clk_core edge

const
  NUM_LISTS: 2;
  NUM_ENTRIES: 4;
  NUM_EPOCHS: 2;

  -- ready taken from the successor counts the write under grant as outstanding
  BYPASS_GRANTED_OUTSTANDING: true;

  -- the epoch count rises at E1, the edge that tags the write and advances the epoch
  EPOCH_COUNT_AT_E1: true;

type
  list_t: scalarset(NUM_LISTS);
  entry_t: 0 .. NUM_ENTRIES - 1;
  bank_t: 0 .. 1;
  epoch_t: 0 .. NUM_EPOCHS - 1;
  count_t: 0 .. NUM_ENTRIES;
  age_t: 0 .. NUM_EPOCHS + 1;

  -- fields of a head, a successor and a next-pointer lane
  link_t: record
    entry: entry_t;
    strong: boolean;
    epoch: epoch_t;
  end;

  slot_t: record
    known: boolean;
    link: link_t;
  end;

  row_t: record
    head: slot_t;
    succ: slot_t;
    tail: entry_t;
    count: count_t;
    outstanding: count_t;
  end;

  -- write held between E1 and E2
  ingress_t: record
    valid: boolean;
    list: list_t;
    link: link_t;
    fence: boolean;
  end;

  entry_row_t: record
    list: list_t;
    epoch: epoch_t;
    issued: boolean;
  end;

  grant_t: record
    valid: boolean;
    list: list_t;
  end;

  -- next-pointer read data, valid in the cycle after the issue update
  next_read_t: record
    valid: boolean;
    list: list_t;
    data: link_t;
  end;

  read_t: record
    valid: boolean;
    entry: entry_t;
  end;

  completion_t: record
    valid: boolean;
    tag: entry_t;
    stray: boolean;
  end;

  completion_input_t: enum { NO_COMPLETION, GENUINE, STRAY };

  write_kind_t: enum { NO_WRITE, RELAXED, STRONG, RELAXED_FENCE, STRONG_FENCE };

  offer_t: record
    kind: write_kind_t;
    list: list_t;
    bank: bank_t;
  end;

  -- reference state of each write, used only by the checks
  write_state_t: enum { IDLE, QUEUED, ISSUED };

  reference_t: record
    state: write_state_t;
    list: list_t;
    strong: boolean;
    -- earlier writes of its list not yet issued
    ahead: count_t;
    -- fences accepted after this write while it was live
    age: age_t;
  end;

var
  ingress: ingress_t;
  free: array [entry_t] of boolean;
  line_written: array [entry_t] of boolean;
  row: array [list_t] of row_t;
  next_lane: array [entry_t] of link_t;
  entry_table: array [entry_t] of entry_row_t;
  current_epoch: epoch_t;
  oldest_epoch: epoch_t;
  ring_full: boolean;
  epoch_count: array [epoch_t] of count_t;
  ready: array [list_t] of boolean;
  grant: grant_t;
  next_read: next_read_t;
  read_wait: read_t;
  read_sample: read_t;
  completion: completion_t;

  -- fabric: lines received and not yet completed
  held: array [entry_t] of boolean;

  reference: array [entry_t] of reference_t;

function next_epoch(epoch: epoch_t): epoch_t;
begin
  return (epoch + 1) % NUM_EPOCHS;
end;

function bank(e: entry_t): bank_t;
begin
  return e / 2;
end;

function is_fence(kind: write_kind_t): boolean;
begin
  return kind = RELAXED_FENCE | kind = STRONG_FENCE;
end;

function is_strong(kind: write_kind_t): boolean;
begin
  return kind = STRONG | kind = STRONG_FENCE;
end;

-- rows of one bank are interchangeable, so the lowest free row stands for any
function bank_has_free(b: bank_t): boolean;
begin
  return exists e: entry_t do bank(e) = b & free[e] end;
end;

function lowest_free(b: bank_t): entry_t;
begin
  for e: entry_t do
    if bank(e) = b & free[e] then
      return e;
    end;
  end;
  error "no free entry in the bank";
end;

-- issue update at the coming edge
function issuing(e: entry_t): boolean;
begin
  if !grant.valid then
    return false;
  end;
  if row[grant.list].count = 0 then
    return false;
  end;
  return row[grant.list].head.link.entry = e;
end;

-- issued bit as the completion lookup will see it one edge later
function issued_after_edge(e: entry_t): boolean;
var cleared: boolean;
begin
  cleared := completion.valid & completion.tag = e & entry_table[e].issued;
  return (entry_table[e].issued & !cleared) | issuing(e);
end;

function queued_in(l: list_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if reference[e].state = QUEUED then
      if reference[e].list = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function issued_in(l: list_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if reference[e].state = ISSUED then
      if reference[e].list = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ready rule; from the successor in the cycle after a grant
function list_ready(l: list_t): boolean;
var s: slot_t; granted: boolean; pending: count_t;
begin
  granted := grant.valid & grant.list = l;
  pending := row[l].outstanding;
  if granted then
    if row[l].count < 2 then
      return false;
    end;
    s := row[l].succ;
    if BYPASS_GRANTED_OUTSTANDING then
      pending := pending + 1;
    end;
  else
    if row[l].count < 1 then
      return false;
    end;
    s := row[l].head;
  end;
  if !s.known then
    return false;
  end;
  return s.link.epoch = oldest_epoch & (!s.link.strong | pending = 0);
end;

-- the protocol's issue rule, checked at each issue update
procedure check_issue(e: entry_t; l: list_t);
begin
  assert reference[e].state = QUEUED "write issued twice or never accepted";
  assert reference[e].list = l & reference[e].ahead = 0 "issue out of list order";
  if reference[e].strong then
    assert issued_in(l) = 0 "strong write issued with an earlier write of its list outstanding";
  end;
  for f: entry_t do
    if reference[f].state != IDLE then
      assert reference[f].age <= reference[e].age "write issued before an earlier epoch completed";
    end;
  end;
end;

-- chain of a list from head through successor (or its pending read) and next-pointer lanes
function chain_agrees(l: list_t): boolean;
var
  n: count_t;
  position: count_t;
  link: link_t;
  e: entry_t;
begin
  n := row[l].count;
  if n = 0 then
    return true;
  end;
  if !row[l].head.known then
    return false;
  end;
  link := row[l].head.link;
  position := 0;
  while true do
    e := link.entry;
    if reference[e].state != QUEUED then
      return false;
    end;
    if reference[e].list != l | reference[e].ahead != position then
      return false;
    end;
    if link.strong != reference[e].strong | link.epoch != entry_table[e].epoch then
      return false;
    end;
    if entry_table[e].list != l | entry_table[e].issued then
      return false;
    end;
    if position + 1 = n then
      return row[l].tail = e;
    end;
    if position = 0 then
      if row[l].succ.known then
        link := row[l].succ.link;
      else
        if !next_read.valid then
          return false;
        end;
        if next_read.list != l then
          return false;
        end;
        link := next_read.data;
      end;
    else
      if isundefined(next_lane[e].entry) then
        return false;
      end;
      link := next_lane[e];
    end;
    position := position + 1;
  end;
end;

function entry_agrees(e: entry_t): boolean;
var in_ingress: boolean;
begin
  in_ingress := ingress.valid & ingress.link.entry = e;
  switch reference[e].state
  case IDLE:
    return free[e] & !entry_table[e].issued & !held[e] & !in_ingress;
  case QUEUED:
    return !free[e] & !entry_table[e].issued & !held[e];
  case ISSUED:
    return !free[e] & entry_table[e].issued & !in_ingress;
  end;
  return false;
end;

function counts_agree(): boolean;
var
  queued: array [list_t] of count_t;
  issued: array [list_t] of count_t;
  live: array [epoch_t] of count_t;
  in_ingress: boolean;
begin
  for l: list_t do
    queued[l] := 0;
    issued[l] := 0;
  end;
  for k: epoch_t do
    live[k] := 0;
  end;
  for e: entry_t do
    switch reference[e].state
    case QUEUED:
      queued[reference[e].list] := queued[reference[e].list] + 1;
      if reference[e].age > NUM_EPOCHS then
        return false;
      end;
      in_ingress := ingress.valid & ingress.link.entry = e;
      if !in_ingress then
        live[entry_table[e].epoch] := live[entry_table[e].epoch] + 1;
      elsif EPOCH_COUNT_AT_E1 then
        live[ingress.link.epoch] := live[ingress.link.epoch] + 1;
      end;
    case ISSUED:
      issued[reference[e].list] := issued[reference[e].list] + 1;
      if reference[e].age > NUM_EPOCHS then
        return false;
      end;
      live[entry_table[e].epoch] := live[entry_table[e].epoch] + 1;
    end;
  end;
  for l: list_t do
    if ingress.valid & ingress.list = l then
      if row[l].count + 1 != queued[l] then
        return false;
      end;
    elsif row[l].count != queued[l] then
      return false;
    end;
    if row[l].outstanding != issued[l] then
      return false;
    end;
  end;
  for k: epoch_t do
    if epoch_count[k] != live[k] then
      return false;
    end;
  end;
  return true;
end;

-- the oldest epoch ends at the edge after it is seen closed and empty
function oldest_ends(): boolean;
begin
  return (oldest_epoch != current_epoch | ring_full) & epoch_count[oldest_epoch] = 0;
end;

function quiet(): boolean;
begin
  if ingress.valid | grant.valid | next_read.valid | read_wait.valid | read_sample.valid | completion.valid then
    return false;
  end;
  if exists e: entry_t do held[e] end then
    return false;
  end;
  if exists l: list_t do ready[l] | list_ready(l) end then
    return false;
  end;
  return !oldest_ends();
end;

startstate "reset"
begin
  ingress.valid := false;
  undefine ingress.list;
  undefine ingress.link;
  undefine ingress.fence;
  for e: entry_t do
    free[e] := true;
    line_written[e] := false;
    undefine next_lane[e];
    undefine entry_table[e].list;
    undefine entry_table[e].epoch;
    entry_table[e].issued := false;
    held[e] := false;
    reference[e].state := IDLE;
    undefine reference[e].list;
    undefine reference[e].strong;
    undefine reference[e].ahead;
    undefine reference[e].age;
  end;
  for l: list_t do
    undefine row[l].head;
    undefine row[l].succ;
    undefine row[l].tail;
    row[l].count := 0;
    row[l].outstanding := 0;
    ready[l] := false;
  end;
  current_epoch := 0;
  oldest_epoch := 0;
  ring_full := false;
  for k: epoch_t do
    epoch_count[k] := 0;
  end;
  grant.valid := false;
  undefine grant.list;
  next_read.valid := false;
  undefine next_read.list;
  undefine next_read.data;
  read_wait.valid := false;
  undefine read_wait.entry;
  read_sample.valid := false;
  undefine read_sample.entry;
  completion.valid := false;
  undefine completion.tag;
  undefine completion.stray;
end;

-- one clk_core edge: every register takes its next value from the previous cycle's values
procedure clock_edge(offer: offer_t; take: grant_t; returned: completion_input_t; returned_tag: entry_t);
var
  was_row: array [list_t] of row_t;
  was_grant: grant_t;
  was_ingress: ingress_t;
  was_next_read: next_read_t;
  was_read_wait: read_t;
  was_read_sample: read_t;
  was_completion: completion_t;
  was_oldest: epoch_t;
  was_current: epoch_t;
  was_full: boolean;
  new_ready: array [list_t] of boolean;
  retire: boolean;
  writing: boolean;
  write_bank: bank_t;
  appending: boolean;
  issuing_list: boolean;
  conflict: boolean;
  bypass: boolean;
  l: list_t;
  n: count_t;
  x: entry_t;
  p: link_t;
  lane: entry_t;
  new_entry: entry_t;
begin
  -- registered values of the previous cycle
  if offer.kind != NO_WRITE then
    new_entry := lowest_free(offer.bank);
  end;
  was_row := row;
  was_grant := grant;
  was_ingress := ingress;
  was_next_read := next_read;
  was_read_wait := read_wait;
  was_read_sample := read_sample;
  was_completion := completion;
  was_oldest := oldest_epoch;
  was_current := current_epoch;

  for m: list_t do
    new_ready[m] := list_ready(m);
  end;
  retire := oldest_ends();
  was_full := ring_full;

  -- completion lookup, one cycle after the tag is registered
  if was_completion.valid then
    x := was_completion.tag;
    if entry_table[x].issued then
      assert !was_completion.stray "completion for a tag that is not issued was taken";
      assert reference[x].state = ISSUED "completion of a write that is not issued";
      l := entry_table[x].list;
      assert row[l].outstanding > 0 "outstanding count underflow";
      row[l].outstanding := row[l].outstanding - 1;
      assert epoch_count[entry_table[x].epoch] > 0 "epoch count underflow";
      epoch_count[entry_table[x].epoch] := epoch_count[entry_table[x].epoch] - 1;
      entry_table[x].issued := false;
      undefine entry_table[x].list;
      undefine entry_table[x].epoch;
      free[x] := true;
      line_written[x] := false;
      assert isundefined(next_lane[x].entry) "entry freed with a live next-pointer lane";
      reference[x].state := IDLE;
      undefine reference[x].list;
      undefine reference[x].strong;
      undefine reference[x].ahead;
      undefine reference[x].age;
    else
      assert was_completion.stray "completion of an issued write was dropped";
      if reference[x].state = IDLE then
        cover "repeated completion dropped" true;
      elsif was_grant.valid then
        if was_row[was_grant.list].head.link.entry = x then
          cover "early completion dropped at the issue update of its write" true;
        end;
      end;
    end;
  end;

  if retire then
    oldest_epoch := next_epoch(was_oldest);
    if was_full then
      current_epoch := next_epoch(was_current);
      ring_full := false;
    end;
  end;

  -- E2: line write, entry table, append
  writing := was_ingress.valid;
  if writing then
    x := was_ingress.link.entry;
    write_bank := bank(x);
    line_written[x] := true;
    entry_table[x].list := was_ingress.list;
    entry_table[x].epoch := was_ingress.link.epoch;
    entry_table[x].issued := false;
    if !EPOCH_COUNT_AT_E1 then
      epoch_count[was_ingress.link.epoch] := epoch_count[was_ingress.link.epoch] + 1;
    end;
  end;

  -- next-pointer read data from the issue update one cycle back
  if was_next_read.valid then
    l := was_next_read.list;
    assert !(was_grant.valid & was_grant.list = l) "issue update in the cycle after the previous one";
    assert was_row[l].count >= 2 & !was_row[l].succ.known "next-pointer data with no successor waiting";
    assert !isundefined(was_next_read.data.entry) "successor loaded from an unwritten lane";
    row[l].succ.known := true;
    row[l].succ.link := was_next_read.data;
  end;
  next_read.valid := false;
  undefine next_read.list;
  undefine next_read.data;

  -- data read of the previous cycle
  if was_read_sample.valid then
    held[was_read_sample.entry] := true;
  end;
  read_sample.valid := false;
  undefine read_sample.entry;
  read_wait.valid := false;
  undefine read_wait.entry;
  if was_read_wait.valid then
    if writing then
      assert bank(was_read_wait.entry) != write_bank "read waits a second time";
    end;
    read_sample := was_read_wait;
  end;

  -- list rows: issue update (E5) and append (E2), which can meet on one list
  for m: list_t do
    issuing_list := was_grant.valid & was_grant.list = m;
    appending := was_ingress.valid & was_ingress.list = m;
    n := was_row[m].count;
    if appending then
      p := was_ingress.link;
    end;

    if issuing_list then
      assert n >= 1 "grant of an empty list";
      assert was_row[m].head.known "grant of a list whose head is not known";
      x := was_row[m].head.link.entry;
      check_issue(x, m);

      reference[x].state := ISSUED;
      undefine reference[x].ahead;
      for f: entry_t do
        if reference[f].state = QUEUED then
          if reference[f].list = m then
            reference[f].ahead := reference[f].ahead - 1;
          end;
        end;
      end;

      entry_table[x].issued := true;
      row[m].outstanding := row[m].outstanding + 1;

      -- data read; a line write to the same bank at this edge goes first
      assert !was_read_wait.valid "two reads meet at one edge";
      conflict := false;
      if writing then
        conflict := bank(x) = write_bank;
      end;
      if conflict then
        read_wait.valid := true;
        read_wait.entry := x;
        cover "read waits for a line write" true;
      else
        read_sample.valid := true;
        read_sample.entry := x;
      end;

      -- promote the successor; read the next one when the list keeps two or more
      if n >= 2 then
        assert was_row[m].succ.known "successor promoted before it is known";
        row[m].head := was_row[m].succ;
        undefine row[m].succ;
        lane := was_row[m].succ.link.entry;
        bypass := false;
        if appending then
          bypass := was_row[m].tail = lane;
        end;
        if bypass then
          -- the append writes the lane being read
          row[m].succ.known := false;
          next_read.valid := true;
          next_read.list := m;
          next_read.data := p;
          cover "next-pointer read bypassed from the append" true;
        elsif n >= 3 then
          row[m].succ.known := false;
          next_read.valid := true;
          next_read.list := m;
          next_read.data := next_lane[lane];
          undefine next_lane[lane];
        end;
      else
        undefine row[m].head;
        undefine row[m].succ;
        undefine row[m].tail;
      end;
      row[m].count := n - 1;
    end;

    if appending then
      if n = 0 then
        row[m].head.known := true;
        row[m].head.link := p;
      elsif n = 1 then
        if issuing_list then
          -- the list table takes the new write as head
          row[m].head.known := true;
          row[m].head.link := p;
          cover "append meets issue of a one-write list" true;
        else
          row[m].succ.known := true;
          row[m].succ.link := p;
        end;
      else
        if !(issuing_list & n = 2) then
          assert isundefined(next_lane[was_row[m].tail].entry) "next-pointer lane overwritten while live";
          next_lane[was_row[m].tail] := p;
        end;
      end;
      row[m].tail := p.entry;
      row[m].count := row[m].count + 1;
    end;
  end;

  if read_sample.valid then
    assert line_written[read_sample.entry] "line read before it was written";
    assert reference[read_sample.entry].state = ISSUED "line read for a write that is not issued";
  end;

  -- ready vector and grant
  ready := new_ready;
  grant := take;

  -- completion input, registered at the north edge
  switch returned
  case NO_COMPLETION:
    completion.valid := false;
    undefine completion.tag;
    undefine completion.stray;
  case GENUINE:
    held[returned_tag] := false;
    completion.valid := true;
    completion.tag := returned_tag;
    completion.stray := false;
  case STRAY:
    completion.valid := true;
    completion.tag := returned_tag;
    completion.stray := true;
  end;

  -- E1: write registered with its entry and epoch
  if offer.kind != NO_WRITE then
    x := new_entry;
    free[x] := false;
    ingress.valid := true;
    ingress.list := offer.list;
    ingress.link.entry := x;
    ingress.link.strong := is_strong(offer.kind);
    ingress.link.epoch := was_current;
    ingress.fence := is_fence(offer.kind);
    if EPOCH_COUNT_AT_E1 then
      epoch_count[was_current] := epoch_count[was_current] + 1;
    end;

    reference[x].state := QUEUED;
    reference[x].list := offer.list;
    reference[x].strong := is_strong(offer.kind);
    reference[x].ahead := queued_in(offer.list) - 1;
    reference[x].age := 0;
    if is_fence(offer.kind) then
      if next_epoch(was_current) = was_oldest then
        ring_full := true;
      else
        current_epoch := next_epoch(was_current);
      end;
      for f: entry_t do
        if reference[f].state != IDLE then
          reference[f].age := reference[f].age + 1;
        end;
      end;
    end;
  else
    ingress.valid := false;
    undefine ingress.list;
    undefine ingress.link;
    undefine ingress.fence;
  end;
end;

function can_offer(kind: write_kind_t; b: bank_t): boolean;
begin
  return !ingress.valid & !ring_full & bank_has_free(b);
end;

function no_grant(): grant_t;
var g: grant_t;
begin
  g.valid := false;
  undefine g.list;
  return g;
end;

function grant_of(l: list_t): grant_t;
var g: grant_t;
begin
  g.valid := true;
  g.list := l;
  return g;
end;

function can_take(l: list_t): boolean;
begin
  return !grant.valid & ready[l];
end;

-- a stray completion is tried where it can meet the write's own events: one edge
-- before the issue update of the write being granted, and right behind the
-- write's own completion
function can_return(kind: completion_input_t; tag: entry_t; take: grant_t): boolean;
begin
  switch kind
  case NO_COMPLETION:
    return tag = 0;
  case GENUINE:
    return held[tag];
  case STRAY:
    if completion.valid & !completion.stray & completion.tag = tag then
      return true;
    end;
    if !take.valid then
      return false;
    end;
    return row[take.list].head.link.entry = tag & !issued_after_edge(tag);
  end;
  return false;
end;

ruleset returned: completion_input_t; returned_tag: entry_t do
  rule "edge"
    can_return(returned, returned_tag, no_grant())
  ==>
  var offer: offer_t; take: grant_t;
  begin
    offer.kind := NO_WRITE;
    undefine offer.list;
    undefine offer.bank;
    take.valid := false;
    undefine take.list;
    clock_edge(offer, take, returned, returned_tag);
  end;

  ruleset kind: write_kind_t; offer_list: list_t; offer_bank: bank_t do
    rule "edge with a write"
      can_return(returned, returned_tag, no_grant()) & kind != NO_WRITE & can_offer(kind, offer_bank)
    ==>
    var offer: offer_t; take: grant_t;
    begin
      offer.kind := kind;
      offer.list := offer_list;
      offer.bank := offer_bank;
      take.valid := false;
      undefine take.list;
      clock_edge(offer, take, returned, returned_tag);
    end;
  end;

  -- a ready list may also wait, for egress credit
  ruleset take_list: list_t do
    rule "edge with a grant"
      can_take(take_list) & can_return(returned, returned_tag, grant_of(take_list))
    ==>
    var offer: offer_t; take: grant_t;
    begin
      offer.kind := NO_WRITE;
      undefine offer.list;
      undefine offer.bank;
      take.valid := true;
      take.list := take_list;
      clock_edge(offer, take, returned, returned_tag);
    end;
  end;

  ruleset kind: write_kind_t; offer_list: list_t; offer_bank: bank_t; take_list: list_t do
    rule "edge with a write and a grant"
      can_take(take_list)
      & can_return(returned, returned_tag, grant_of(take_list))
      & kind != NO_WRITE
      & can_offer(kind, offer_bank)
    ==>
    var offer: offer_t; take: grant_t;
    begin
      offer.kind := kind;
      offer.list := offer_list;
      offer.bank := offer_bank;
      take.valid := true;
      take.list := take_list;
      clock_edge(offer, take, returned, returned_tag);
    end;
  end;
end;

invariant "entry is free, queued in exactly one list, or issued"
  forall e: entry_t do
    entry_agrees(e)
  end;

invariant "list rows hold their writes in arrival order"
  forall l: list_t do
    chain_agrees(l)
  end;

invariant "list, outstanding and epoch counts agree, and live writes span at most the ring"
  counts_agree();

-- deadlock: with no new write, nothing in flight and no list ready, the state repeats for ever
invariant "work remains but nothing can move"
  !(quiet() & ((exists e: entry_t do reference[e].state != IDLE end) | oldest_epoch != current_epoch | ring_full));
