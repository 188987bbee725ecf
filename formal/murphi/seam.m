-- ============================================================================
-- seam.m  --  engine to seam merger messages, one corner
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  ENGINES    : 2;      -- chips meeting at the corner pixel
  HITS_A     : 3;      -- hits of chip 0 in one run
  HITS_B     : 2;      -- hits of chip 1, its lost hit included
  HITS       : 5;      -- HITS_A + HITS_B
  WINDOW     : 1;      -- join window, coarse ticks
  LAST_HIT   : 3;      -- last tick at which a hit may arrive
  LAST_TICK  : 6;      -- LAST_HIT + WINDOW + 2, every hit has left
  EPOCH_TICK : 2;      -- first tick of the second epoch
  UNIONS     : 2;      -- merger union table rows
  EDGE_SLOTS : 3;      -- merger edge map entries
  OPEN_ROWS  : 2;      -- engine open-cluster table rows
  QUEUE      : 2;      -- engine to merger channel depth
  OVERLOADS  : 1;      -- store-full events per run
  LOSSES     : 0;      -- messages lost to a full engine queue per run
  LINK_LOSS  : 1;      -- link losses per run
  LINK_BACK  : 1;      -- 1 if a lost link may come back
  CHARGE_MAX : 15;     -- sum of every hit charge (1 + 2 + ... + HITS)

  -- Rejected rules, kept to show their counterexamples: 1 no dropped-cluster
  -- edge list, 2 down reported only once drained, with an unlimited watermark,
  -- 3 down reported at once, an unlimited watermark once drained, and the
  -- returning chip raised to the latest time of the chips that are up, 4
  -- words lost to a full queue reported by no BLACKOUT.
  VARIANT    : 0;

-- ---------------------------------------------------------------- types
type
  engine_t  : 0..ENGINES-1;
  hit_t     : 0..HITS-1;
  count_t   : 0..HITS;
  tick_t    : 0..LAST_TICK;
  mark_t    : 0..LAST_TICK+1;           -- LAST_TICK+1 is the unlimited watermark
  row_t     : 0..OPEN_ROWS-1;
  union_t   : 0..UNIONS-1;
  slot_t    : 0..QUEUE-1;
  depth_t   : 0..QUEUE;
  charge_t  : 0..CHARGE_MAX;
  hitset_t  : array [hit_t] of boolean;

  pixel_t   : enum { EDGE, INNER };
  fate_t    : enum { UNUSED, IN_ENGINE, IN_MERGER, RELEASED, DROPPED, LOST };

  hit_rec_t : record
    chip     : engine_t;
    pixel    : pixel_t;
    time     : tick_t;
    degraded : boolean;                 -- arrived after its chip came back
    fate     : fate_t;
  end;

  kind_t    : enum { FRAGMENT, POISON, WATERMARK, LINK_DOWN, DRAINED, LINK_UP, BLACKOUT };

  message_t : record
    kind   : kind_t;
    hits   : hitset_t;                  -- fragment members or poisoned edge hits
    charge : charge_t;                  -- fragment sum
    time   : mark_t;                    -- watermark or resume time
  end;

  engine_rec_t : record
    now       : tick_t;
    link_up   : boolean;
    down_sent : boolean;
    unlimited : boolean;
    ever_down : boolean;
    mark_sent : mark_t;
    open      : array [row_t] of record
                  valid   : boolean;
                  members : hitset_t;
                end;
    region    : record
                  active  : boolean;
                  members : hitset_t;
                  last    : tick_t;
                end;
    queue     : array [slot_t] of message_t;
    depth     : depth_t;
    lost      : boolean;                -- a BLACKOUT is due
    lost_time : tick_t;
    skipped   : boolean;                -- a watermark found no room
  end;

  owner_t   : enum { NO_ENTRY, IN_UNION, POISONED };
  link_t    : enum { LINK_OK, LINK_LOST, LINK_DRAINED };

  entry_t   : record
    owner : owner_t;
    row   : union_t;
  end;

-- ---------------------------------------------------------------- state
var
  hit        : array [hit_t] of hit_rec_t;
  used       : array [engine_t] of count_t;
  overloads  : 0..OVERLOADS;
  lost_count : 0..LOSSES;
  losses     : 0..LINK_LOSS;
  engine     : array [engine_t] of engine_rec_t;

  mark       : array [engine_t] of mark_t;
  degraded   : array [engine_t] of boolean;
  link       : array [engine_t] of link_t;
  urow       : array [union_t] of record
                 valid   : boolean;
                 parent  : union_t;
                 charge  : charge_t;
                 members : hitset_t;   -- ghost, the hits behind the sums
               end;
  edge_map   : array [hit_t] of entry_t;
  blackout   : array [engine_t] of record
                 active : boolean;
                 time   : tick_t;
               end;

-- ---------------------------------------------------------------- hit ids
-- Each chip draws its hits from its own id range, so runs that differ only in
-- how the two chips interleave do not differ in hit labels.
function quota(e : engine_t) : count_t;
begin
  if e = 0 then return HITS_A; else return HITS_B; endif;
end;

function next_id(e : engine_t) : hit_t;
begin
  if e = 0 then return used[e]; else return HITS_A + used[e]; endif;
end;

-- ---------------------------------------------------------------- geometry
function epoch(t : tick_t) : boolean;
begin
  return t >= EPOCH_TICK;
end;

function close_in_time(a, b : tick_t) : boolean;
begin
  if a >= b then return a - b <= WINDOW; else return b - a <= WINDOW; endif;
end;

-- Every pixel of one chip touches the others (edge, inner and a repeat of the
-- same pixel). Across chips only the corner pixels touch.
function neighbours(a, b : hit_t) : boolean;
begin
  if hit[a].chip != hit[b].chip & (hit[a].pixel != EDGE | hit[b].pixel != EDGE) then
    return false;
  endif;
  return close_in_time(hit[a].time, hit[b].time) & epoch(hit[a].time) = epoch(hit[b].time);
end;

function charge_of(h : hit_t) : charge_t;
begin
  return h + 1;
end;

function is_empty(s : hitset_t) : boolean;
begin
  return forall h : hit_t do !s[h] endforall;
end;

-- ---------------------------------------------------------------- ghost checks
-- A released record must be one whole cluster: connected, nothing of its
-- cluster outside it, nothing of it dropped, sums equal to its hits.
procedure check_record(members : hitset_t; charge : charge_t; flagged : boolean);
var
  reached : hitset_t;
  grew    : boolean;
  total   : 0..CHARGE_MAX;
  first   : boolean;
begin
  assert !is_empty(members) "empty record";

  total := 0;
  for h : hit_t do
    if members[h] then
      assert hit[h].fate = IN_ENGINE | hit[h].fate = IN_MERGER "hit released twice";
      total := total + charge_of(h);
    endif;
  endfor;
  assert total = charge "record sum differs from its hits";

  clear reached;
  first := true;
  for h : hit_t do
    if members[h] & first then reached[h] := true; first := false; endif;
  endfor;
  grew := true;
  while grew do
    grew := false;
    for a : hit_t do
      for b : hit_t do
        if reached[a] & members[b] & !reached[b] & neighbours(a, b) then
          reached[b] := true; grew := true;
        endif;
      endfor;
    endfor;
  endwhile;
  assert reached = members "record joins two clusters";

  for h : hit_t do
    if members[h] then
      for g : hit_t do
        if !members[g] & hit[g].fate != UNUSED & neighbours(g, h) then
          assert hit[g].fate != DROPPED "record beside a dropped hit";
          assert hit[g].fate = LOST "cluster split over two records";
          assert flagged "record beside a lost hit is not flagged";
        endif;
      endfor;
      assert !hit[h].degraded | flagged "hit of a returned chip is not flagged";
    endif;
  endfor;

  for h : hit_t do
    if members[h] then hit[h].fate := RELEASED; endif;
  endfor;
end;

procedure drop_hit(h : hit_t);
begin
  assert hit[h].fate = IN_ENGINE | hit[h].fate = IN_MERGER "hit dropped twice";
  for g : hit_t do
    if hit[g].fate = RELEASED & neighbours(g, h) then
      error "part of a released cluster dropped";
    endif;
  endfor;
  hit[h].fate := DROPPED;
end;

-- ---------------------------------------------------------------- engine
procedure send(e : engine_t; m : message_t);
begin
  assert engine[e].depth < QUEUE "engine queue overflow";
  engine[e].queue[engine[e].depth] := m;
  engine[e].depth := engine[e].depth + 1;
end;

-- A fragment or POISON message that finds the queue full is dropped by the
-- engine, which keeps the latest time lost for its BLACKOUT.
procedure send_or_lose(e : engine_t; m : message_t);
begin
  if engine[e].depth < QUEUE then
    send(e, m);
  else
    assert lost_count < LOSSES "more losses than the run allows";
    lost_count := lost_count + 1;
    for h : hit_t do
      if m.hits[h] then
        if m.kind = FRAGMENT then drop_hit(h); endif;
        if VARIANT != 4 & (!engine[e].lost | engine[e].lost_time < hit[h].time) then
          engine[e].lost_time := hit[h].time;
          engine[e].lost := true;
        endif;
      endif;
    endfor;
  endif;
end;

function free_slots(e : engine_t) : depth_t;
begin
  return QUEUE - engine[e].depth;
end;

-- Earliest edge hit still held in an open cluster, else the current time less one.
function watermark(e : engine_t) : mark_t;
var
  w : mark_t;
begin
  if engine[e].now = 0 then return 0; endif;
  w := engine[e].now - 1;
  for r : row_t do
    if engine[e].open[r].valid then
      for h : hit_t do
        if engine[e].open[r].members[h] & hit[h].pixel = EDGE & hit[h].time < w then
          w := hit[h].time;
        endif;
      endfor;
    endif;
  endfor;
  return w;
end;

function has_edge(s : hitset_t) : boolean;
begin
  return exists h : hit_t do s[h] & hit[h].pixel = EDGE endexists;
end;

function expired(e : engine_t; h : hit_t) : boolean;
begin
  return engine[e].now > hit[h].time + WINDOW + 1;
end;

function closing_at(e : engine_t; r : row_t; t : tick_t) : boolean;
begin
  return engine[e].open[r].valid &
         forall h : hit_t do !engine[e].open[r].members[h] | t > hit[h].time + WINDOW + 1 endforall;
end;

function closing(e : engine_t; r : row_t) : boolean;
begin
  return closing_at(e, r, engine[e].now);
end;

function charge_sum(s : hitset_t) : charge_t;
var
  total : 0..CHARGE_MAX;
begin
  total := 0;
  for h : hit_t do
    if s[h] then total := total + charge_of(h); endif;
  endfor;
  return total;
end;

procedure close_row(e : engine_t; r : row_t);
var
  m : message_t;
begin
  if has_edge(engine[e].open[r].members) then
    undefine m;
    m.kind    := FRAGMENT;
    m.hits    := engine[e].open[r].members;
    m.charge  := charge_sum(m.hits);
    send_or_lose(e, m);
  else
    check_record(engine[e].open[r].members, charge_sum(engine[e].open[r].members),
                 engine[e].ever_down);
  endif;
  undefine engine[e].open[r];
  engine[e].open[r].valid := false;
end;

-- Rows with an edge hit that the next time step closes, each a fragment.
function closes_after_tick(e : engine_t) : 0..OPEN_ROWS;
var
  n : 0..OPEN_ROWS;
begin
  n := 0;
  if engine[e].now < LAST_TICK then
    for r : row_t do
      if closing_at(e, r, engine[e].now + 1) & has_edge(engine[e].open[r].members) then
        n := n + 1;
      endif;
    endfor;
  endif;
  return n;
end;

function drained(e : engine_t) : boolean;
begin
  return !engine[e].region.active &
         forall r : row_t do !engine[e].open[r].valid endforall;
end;

-- ---------------------------------------------------------------- merger
function root(u : union_t) : union_t;
var
  r : union_t;
begin
  r := u;
  while urow[r].parent != r do r := urow[r].parent; endwhile;
  return r;
end;

function entries_free() : 0..HITS;
var
  n : 0..HITS;
begin
  n := 0;
  for h : hit_t do
    if edge_map[h].owner = NO_ENTRY then n := n + 1; endif;
  endfor;
  return n - (HITS - EDGE_SLOTS);
end;

function edge_count(s : hitset_t) : 0..HITS;
var
  n : 0..HITS;
begin
  n := 0;
  for h : hit_t do
    if s[h] & hit[h].pixel = EDGE then n := n + 1; endif;
  endfor;
  return n;
end;

-- An engine other than the hit's own can still add to the union while its
-- watermark has not passed the hit's time plus the window.
function settled(h : hit_t) : boolean;
begin
  return forall f : engine_t do
           f = hit[h].chip | mark[f] > hit[h].time + WINDOW
         endforall;
end;

procedure drop_union(r : union_t);
begin
  for h : hit_t do
    if urow[r].members[h] then drop_hit(h); endif;
  endfor;
  for h : hit_t do
    if edge_map[h].owner = IN_UNION & root(edge_map[h].row) = r then
      edge_map[h].owner := POISONED;
      undefine edge_map[h].row;
    endif;
  endfor;
  for u : union_t do
    if urow[u].valid & u != r & root(u) = r then
      undefine urow[u]; urow[u].valid := false;
    endif;
  endfor;
  undefine urow[r]; urow[r].valid := false;
end;

function under_blackout(f : engine_t; t : tick_t) : boolean;
begin
  return blackout[f].active & t <= blackout[f].time + WINDOW;
end;

procedure blackout_pass(e : engine_t);
begin
  for g : hit_t do
    if edge_map[g].owner = IN_UNION & hit[g].chip != e & under_blackout(e, hit[g].time) then
      drop_union(root(edge_map[g].row));
    endif;
  endfor;
end;

-- A poison that arrives after a fragment beside it must still drop that
-- fragment's union, so every new poison is looked up like an edge hit.
procedure poison_edges(e : engine_t; s : hitset_t);
var
  room : 0..HITS;
begin
  for h : hit_t do
    if s[h] & hit[h].pixel = EDGE & edge_map[h].owner = NO_ENTRY then
      room := entries_free();
      if room > 0 then
        edge_map[h].owner := POISONED;
        undefine edge_map[h].row;
      else
        if !blackout[e].active | blackout[e].time < hit[h].time then
          blackout[e].time := hit[h].time;
        endif;
        blackout[e].active := true;
      endif;
      for g : hit_t do
        if edge_map[g].owner = IN_UNION & hit[g].chip != e & neighbours(g, h) then
          drop_union(root(edge_map[g].row));
        endif;
      endfor;
    endif;
  endfor;
  blackout_pass(e);
end;

procedure drop_fragment(e : engine_t; s : hitset_t);
begin
  for h : hit_t do
    if s[h] then drop_hit(h); endif;
  endfor;
  poison_edges(e, s);
end;

-- Poisoned entries and blackouts stay until no engine can touch them.
procedure sweep();
begin
  for h : hit_t do
    if edge_map[h].owner = POISONED & settled(h) then
      undefine edge_map[h]; edge_map[h].owner := NO_ENTRY;
    endif;
  endfor;
  for e : engine_t do
    if blackout[e].active &
       forall f : engine_t do f = e | mark[f] > blackout[e].time + WINDOW endforall then
      undefine blackout[e]; blackout[e].active := false;
    endif;
  endfor;
end;

procedure take_fragment(e : engine_t; m : message_t);
var
  touched  : array [union_t] of boolean;
  poisoned : boolean;
  target   : union_t;
  found    : boolean;
  fresh    : boolean;
begin
  clear touched;
  poisoned := false;

  -- lookup against the other side
  for h : hit_t do
    if m.hits[h] & hit[h].pixel = EDGE then
      assert hit[h].time >= mark[e] "fragment edge hit behind the watermark";
      for g : hit_t do
        if edge_map[g].owner != NO_ENTRY & hit[g].chip != e & neighbours(g, h) then
          if edge_map[g].owner = POISONED then
            poisoned := true;
          else
            touched[root(edge_map[g].row)] := true;
          endif;
        endif;
      endfor;
      for f : engine_t do
        if f != e & under_blackout(f, hit[h].time) then
          poisoned := true;
        endif;
      endfor;
    endif;
  endfor;

  for h : hit_t do
    if m.hits[h] then
      assert hit[h].fate = IN_ENGINE "fragment carries a hit it does not own";
      hit[h].fate := IN_MERGER;
    endif;
  endfor;

  -- lowest touched union is the target
  found := false;
  for u : union_t do
    if touched[u] & !found then target := u; found := true; endif;
  endfor;

  fresh := false;
  if !found & !poisoned then
    for u : union_t do
      if !urow[u].valid & !found then target := u; found := true; fresh := true; endif;
    endfor;
  endif;

  if poisoned | !found | entries_free() < edge_count(m.hits) then
    -- drop whole: this fragment and every union it touches
    for u : union_t do
      if touched[u] then drop_union(u); endif;
    endfor;
    drop_fragment(e, m.hits);
    return;
  endif;

  if fresh then
    urow[target].valid   := true;
    urow[target].parent  := target;
    urow[target].charge  := 0;
    clear urow[target].members;
  endif;

  for u : union_t do
    if touched[u] & u != target then
      urow[u].parent := target;
      urow[target].charge := urow[target].charge + urow[u].charge;
      for h : hit_t do
        if urow[u].members[h] then urow[target].members[h] := true; endif;
      endfor;
      urow[u].charge := 0;
      clear urow[u].members;
    endif;
  endfor;

  urow[target].charge := urow[target].charge + m.charge;
  for h : hit_t do
    if m.hits[h] then
      urow[target].members[h] := true;
      if hit[h].pixel = EDGE then
        edge_map[h].owner := IN_UNION;
        edge_map[h].row   := target;
      endif;
    endif;
  endfor;
end;

function releasable(r : union_t) : boolean;
begin
  return urow[r].valid & urow[r].parent = r &
         forall h : hit_t do
           edge_map[h].owner != IN_UNION | root(edge_map[h].row) != r | settled(h)
         endforall;
end;

function union_flag(r : union_t) : boolean;
begin
  return exists h : hit_t do
           urow[r].members[h] &
           (degraded[hit[h].chip] |
            (hit[h].pixel = EDGE & exists f : engine_t do f != hit[h].chip & degraded[f] endexists))
         endexists;
end;

function mark_pending(e : engine_t) : boolean;
begin
  return watermark(e) > engine[e].mark_sent & !engine[e].unlimited;
end;

function engines_idle() : boolean;
begin
  return forall e : engine_t do
           engine[e].now = LAST_TICK & engine[e].depth = 0 & !mark_pending(e) & !engine[e].lost &
           !engine[e].skipped
         endforall;
end;

function finished() : boolean;
begin
  return engines_idle() & forall u : union_t do !urow[u].valid endforall;
end;

-- Release scan, run after every message so a union leaves at the earliest
-- moment the rule allows.
procedure release_all();
begin
  for r : union_t do
    if releasable(r) then
      check_record(urow[r].members, urow[r].charge, union_flag(r));
      for h : hit_t do
        if edge_map[h].owner = IN_UNION & root(edge_map[h].row) = r then
          undefine edge_map[h]; edge_map[h].owner := NO_ENTRY;
        endif;
      endfor;
      for u : union_t do
        if urow[u].valid & u != r & root(u) = r then
          undefine urow[u]; urow[u].valid := false;
        endif;
      endfor;
      undefine urow[r]; urow[r].valid := false;
    endif;
  endfor;
end;

procedure take_message(e : engine_t);
var
  m : message_t;
begin
  m := engine[e].queue[0];
  for s : slot_t do
    if s < QUEUE - 1 then engine[e].queue[s] := engine[e].queue[s + 1]; endif;
  endfor;
  undefine engine[e].queue[QUEUE - 1];
  engine[e].depth := engine[e].depth - 1;

  if m.kind != LINK_UP then
    assert link[e] != LINK_DRAINED "message from a drained engine";
  endif;

  switch m.kind
  case FRAGMENT:
    assert has_edge(m.hits) "fragment without an edge hit";
    take_fragment(e, m);
  case POISON:
    for h : hit_t do
      if m.hits[h] then
        assert hit[h].time >= mark[e] "poisoned hit behind the watermark";
        assert hit[h].fate = DROPPED "poisoned hit not dropped by its engine";
      endif;
    endfor;
    poison_edges(e, m.hits);
  case WATERMARK:
    -- The engines of the model never restart their time base, so a lower
    -- watermark, which the merger takes as a restart, stays an error here.
    assert m.time >= mark[e] "watermark moved back";
    mark[e] := m.time;
  case LINK_DOWN:
    assert link[e] = LINK_OK | VARIANT = 0 | VARIANT = 1 "link down twice";
    degraded[e] := true;
    link[e] := LINK_LOST;
    if VARIANT = 2 then
      mark[e] := LAST_TICK + 1;
      link[e] := LINK_DRAINED;
    endif;
  case DRAINED:
    assert link[e] = LINK_LOST "drained without a link loss";
    mark[e] := LAST_TICK + 1;
    link[e] := LINK_DRAINED;
  case LINK_UP:
    assert link[e] = LINK_DRAINED "link up while not drained";
    mark[e] := m.time;
    link[e] := LINK_OK;
  case BLACKOUT:
    assert m.time >= mark[e] "lost hit behind the watermark";
    if !blackout[e].active | blackout[e].time < m.time then
      blackout[e].time := m.time;
    endif;
    blackout[e].active := true;
    blackout_pass(e);
  else
    error "unknown message";
  endswitch;
  sweep();
  release_all();
end;

-- ---------------------------------------------------------------- start
startstate "exposure open"
begin
  for h : hit_t do
    undefine hit[h];
    hit[h].fate := UNUSED;
  endfor;
  for e : engine_t do used[e] := 0; endfor;
  overloads := 0;
  lost_count := 0;
  losses := 0;

  for e : engine_t do
    undefine engine[e];
    engine[e].now       := 0;
    engine[e].link_up   := true;
    engine[e].down_sent := false;
    engine[e].unlimited := false;
    engine[e].ever_down := false;
    engine[e].mark_sent := 0;
    for r : row_t do engine[e].open[r].valid := false; endfor;
    engine[e].region.active := false;
    engine[e].depth     := 0;
    engine[e].lost      := false;
    engine[e].lost_time := 0;
    engine[e].skipped   := false;
    mark[e]     := 0;
    degraded[e] := false;
    link[e]     := LINK_OK;
    undefine blackout[e];
    blackout[e].active := false;
  endfor;

  for u : union_t do
    undefine urow[u];
    urow[u].valid := false;
  endfor;
  for h : hit_t do
    undefine edge_map[h];
    edge_map[h].owner := NO_ENTRY;
  endfor;
end;

-- ---------------------------------------------------------------- engine rules
ruleset e : engine_t; p : pixel_t; overload : boolean do
  rule "hit arrives"
    used[e] < quota(e) & engine[e].link_up & engine[e].now <= LAST_HIT &
    (free_slots(e) >= 1 | lost_count < LOSSES) & (!overload | overloads < OVERLOADS)
  ==>
  var
    h        : hit_t;
    touched  : array [row_t] of boolean;
    any      : boolean;
    target   : row_t;
    found    : boolean;
    quarantine : boolean;
    posted   : hitset_t;
    m        : message_t;
  begin
    h := next_id(e);
    used[e] := used[e] + 1;
    hit[h].chip     := e;
    hit[h].pixel    := p;
    hit[h].time     := engine[e].now;
    hit[h].degraded := engine[e].ever_down;
    hit[h].fate     := IN_ENGINE;

    for g : hit_t do
      if hit[g].fate = RELEASED & neighbours(g, h) then
        error "cluster split: hit joins a released record";
      endif;
    endfor;

    -- neighbour search
    clear touched;
    any := false;
    for r : row_t do
      if engine[e].open[r].valid then
        for g : hit_t do
          if engine[e].open[r].members[g] & neighbours(g, h) then
            touched[r] := true; any := true;
          endif;
        endfor;
      endif;
    endfor;

    quarantine := overload;
    if engine[e].region.active then
      for g : hit_t do
        if engine[e].region.members[g] & neighbours(g, h) then quarantine := true; endif;
      endfor;
    endif;
    found := false;
    for r : row_t do
      if !found & (touched[r] | (!any & !engine[e].open[r].valid)) then
        target := r; found := true;
      endif;
    endfor;
    if !found then quarantine := true; endif;

    if quarantine then
      if overload then overloads := overloads + 1; endif;
      clear posted;
      drop_hit(h);
      if !engine[e].region.active then
        clear engine[e].region.members;
        engine[e].region.active := true;
      endif;
      engine[e].region.members[h] := true;
      engine[e].region.last := engine[e].now;
      posted[h] := true;
      for r : row_t do
        if touched[r] then
          for g : hit_t do
            if engine[e].open[r].members[g] then
              drop_hit(g);
              if !expired(e, g) then
                engine[e].region.members[g] := true;
                posted[g] := true;
              elsif VARIANT != 1 then
                posted[g] := true;
              endif;
            endif;
          endfor;
          undefine engine[e].open[r];
          engine[e].open[r].valid := false;
        endif;
      endfor;
      if has_edge(posted) then
        undefine m;
        m.kind := POISON;
        clear m.hits;
        for g : hit_t do
          if posted[g] then m.hits[g] := hit[g].pixel = EDGE; endif;
        endfor;
        send_or_lose(e, m);
      endif;
    else
      -- join or open, merging into the lowest row
      if !engine[e].open[target].valid then
        clear engine[e].open[target].members;
        engine[e].open[target].valid := true;
      endif;
      engine[e].open[target].members[h] := true;
      for r : row_t do
        if touched[r] & r != target then
          for g : hit_t do
            if engine[e].open[r].members[g] then engine[e].open[target].members[g] := true; endif;
          endfor;
          undefine engine[e].open[r];
          engine[e].open[r].valid := false;
        endif;
      endfor;
    endif;
  end;
endruleset;

ruleset e : engine_t do
  rule "time advances"
    engine[e].now < LAST_TICK & closes_after_tick(e) + 1 <= free_slots(e) + LOSSES - lost_count
  ==>
  var
    m : message_t;
  begin
    engine[e].now := engine[e].now + 1;
    for r : row_t do
      if closing(e, r) then close_row(e, r); endif;
    endfor;
    if engine[e].region.active & engine[e].now > engine[e].region.last + WINDOW + 1 then
      undefine engine[e].region;
      engine[e].region.active := false;
    endif;
    if mark_pending(e) & !engine[e].lost & free_slots(e) >= 1 then
      undefine m;
      m.kind := WATERMARK;
      m.time := watermark(e);
      engine[e].mark_sent := m.time;
      send(e, m);
    elsif mark_pending(e) then
      engine[e].skipped := true;
    endif;
  end;

  -- A watermark that found the queue full or a BLACKOUT due is sent later.
  rule "engine sends a waiting watermark"
    engine[e].skipped & !engine[e].lost & free_slots(e) >= 1
  ==>
  var
    m : message_t;
  begin
    engine[e].skipped := false;
    if mark_pending(e) then
      undefine m;
      m.kind := WATERMARK;
      m.time := watermark(e);
      engine[e].mark_sent := m.time;
      send(e, m);
    endif;
  end;

  -- The BLACKOUT goes ahead of any later watermark.
  rule "engine reports lost words"
    engine[e].lost & free_slots(e) >= 1
  ==>
  var
    m : message_t;
  begin
    undefine m;
    m.kind := BLACKOUT;
    clear m.hits;
    m.time := engine[e].lost_time;
    send(e, m);
    engine[e].lost := false;
    engine[e].lost_time := 0;
  end;

  -- The DOWN message goes ahead of any later watermark, so every union that a
  -- lost hit could have joined is released after it and flagged.
  rule "link lost"
    engine[e].link_up & losses < LINK_LOSS & free_slots(e) >= 1
  ==>
  var
    m : message_t;
  begin
    losses := losses + 1;
    engine[e].link_up   := false;
    engine[e].ever_down := true;
    if used[e] < quota(e) then
      hit[next_id(e)].chip     := e;
      hit[next_id(e)].pixel    := EDGE;
      hit[next_id(e)].time     := engine[e].now;
      hit[next_id(e)].degraded := false;
      hit[next_id(e)].fate     := LOST;
      used[e] := used[e] + 1;
    endif;
    if VARIANT != 2 then
      undefine m;
      m.kind := LINK_DOWN;
      send(e, m);
      engine[e].down_sent := true;
    endif;
  end;

  rule "drained engine reports an unlimited watermark"
    (VARIANT = 2 | VARIANT = 3) &
    !engine[e].link_up & !engine[e].unlimited & drained(e) & free_slots(e) >= 1
  ==>
  var
    m : message_t;
  begin
    undefine m;
    if VARIANT = 2 then m.kind := LINK_DOWN; else m.kind := DRAINED; endif;
    send(e, m);
    engine[e].down_sent := true;
    engine[e].unlimited := true;
  end;

  -- While the link is down the sorter advances from module time, so the
  -- engine keeps its own watermark and a returning chip needs no message.
  rule "link regained"
    LINK_BACK = 1 & !engine[e].link_up & free_slots(e) >= 1 &
    ((VARIANT != 2 & VARIANT != 3 & engine[e].down_sent) | engine[e].unlimited)
  ==>
  var
    m : message_t;
  begin
    engine[e].link_up := true;
    if engine[e].unlimited then
      for f : engine_t do
        if engine[f].link_up & engine[f].now > engine[e].now then
          engine[e].now := engine[f].now;
        endif;
      endfor;
      undefine m;
      m.kind := LINK_UP;
      m.time := engine[e].now;
      engine[e].mark_sent := engine[e].now;
      engine[e].unlimited := false;
      send(e, m);
    endif;
  end;
endruleset;

-- ---------------------------------------------------------------- merger rules
ruleset e : engine_t do
  rule "merger takes a message"
    engine[e].depth > 0
  ==>
  begin
    take_message(e);
  end;
endruleset;

-- ---------------------------------------------------------------- end of run
rule "exposure ends"
  finished()
==>
begin
end;

invariant "every hit released or dropped at the end"
  finished() ->
  forall h : hit_t do
    hit[h].fate = UNUSED | hit[h].fate = RELEASED | hit[h].fate = DROPPED | hit[h].fate = LOST
  endforall;

invariant "merger never holds a union after the end"
  engines_idle() ->
  forall u : union_t do !urow[u].valid | urow[u].parent != u | releasable(u) endforall;
