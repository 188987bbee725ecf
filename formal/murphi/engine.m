-- ============================================================================
-- engine.m  --  cluster engine read-merge-write pipeline, per cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  IDS        : 3;      -- open-cluster table rows
  STORE      : 4;      -- live-hit store entries
  HITS       : 6;      -- hits in one run
  WINDOW     : 1;      -- join window, coarse ticks
  LAST_HIT   : 3;      -- last tick at which a hit may arrive
  LAST_TICK  : 6;      -- LAST_HIT + WINDOW + 2, every hit has left

  -- Rejected rules, kept to show their counterexamples: 1 forwarding from
  -- the write stage only, 2 no forwarding, 3 a watermark written while a
  -- close is still in the pipeline.
  VARIANT    : 0;

-- ---------------------------------------------------------------- types
type
  id_t      : 0..IDS-1;
  entry_t   : 0..STORE-1;
  hit_t     : 0..HITS-1;
  count_t   : 0..HITS;
  tick_t    : 0..LAST_TICK;
  hitset_t  : array [hit_t] of boolean;
  idset_t   : array [id_t] of boolean;

  -- the centre touches every pixel, the three others touch only the centre,
  -- and LEFT lies on a seam edge
  pixel_t   : enum { CENTRE, LEFT, RIGHT, BELOW };
  fate_t    : enum { UNUSED, LIVE, CLOSED, DROPPED };
  input_t   : enum { NOTHING, ADVANCE, JUMP, HIT_NOW, HIT_NEXT };
  phase_t   : enum { ITEM, READS, SLOT };
  role_t    : enum { OPEN, FIRST, MORE, CLOSE };

  hit_rec_t : record
    pixel : pixel_t;
    time  : tick_t;
    fate  : fate_t;
  end;

  -- one table access from issue to merge
  access_t  : record
    valid  : boolean;
    role   : role_t;
    id     : id_t;          -- row read
    target : id_t;          -- row written when the hit's operation ends
    last   : boolean;       -- final access of the hit's operation
    hit    : hit_t;
    data   : hitset_t;      -- read data, stands for the running sums
    expect : hitset_t;      -- ghost, the row as a zero-latency table holds it
    result : hitset_t;      -- ghost, the row the operation must write
  end;

  write_t   : record
    valid  : boolean;
    id     : id_t;
    data   : hitset_t;
    result : hitset_t;      -- ghost
  end;

-- ---------------------------------------------------------------- state
var
  now      : tick_t;
  used     : count_t;
  hit      : array [hit_t] of hit_rec_t;

  store    : array [entry_t] of record
               valid : boolean;
               hit   : hit_t;
               id    : id_t;
             end;
  region   : record
               active : boolean;
               pixels : array [pixel_t] of boolean;
               last   : tick_t;
             end;
  busy     : idset_t;
  table    : array [id_t] of hitset_t;
  shadow   : array [id_t] of hitset_t;    -- ghost, zero-latency table

  phase    : phase_t;
  pending  : idset_t;                     -- rows still to read for a merge
  op       : access_t;                    -- the merge being issued
  issued   : access_t;                    -- issue to read stage
  fetched  : access_t;                    -- read to merge stage
  merging  : access_t;                    -- merge accumulator
  write    : write_t;                     -- write stage
  history  : write_t;                     -- write of the previous cycle
  mark     : tick_t;                      -- last watermark written

-- ---------------------------------------------------------------- geometry
function touches(a, b : pixel_t) : boolean;
begin
  return a = b | a = CENTRE | b = CENTRE;
end;

function neighbours(a : hit_t; p : pixel_t; t : tick_t) : boolean;
begin
  return touches(hit[a].pixel, p) & t - hit[a].time <= WINDOW;
end;

function union_of(a, b : hitset_t) : hitset_t;
var
  u : hitset_t;
begin
  for h : hit_t do u[h] := a[h] | b[h]; endfor;
  return u;
end;

function single(h : hit_t) : hitset_t;
var
  s : hitset_t;
begin
  clear s;
  s[h] := true;
  return s;
end;

function no_access() : access_t;
var
  a : access_t;
begin
  undefine a;
  a.valid := false;
  return a;
end;

function no_write() : write_t;
var
  w : write_t;
begin
  undefine w;
  w.valid := false;
  return w;
end;

-- A row is still referenced while any access or write in flight names it. A
-- close has sampled its row when it leaves the issue stage, so it holds none.
function in_flight(x : id_t) : boolean;
begin
  return pending[x] |
         (issued.valid  & issued.role != CLOSE & (issued.id = x | issued.target = x)) |
         (fetched.valid & fetched.role != CLOSE & (fetched.id = x | fetched.target = x)) |
         (merging.valid & merging.target = x) |
         (write.valid   & write.id = x);
end;

procedure drop(h : hit_t);
begin
  assert hit[h].fate = LIVE "hit dropped twice";
  assert hit[h].pixel != LEFT | hit[h].time >= mark "poison behind the watermark";
  hit[h].fate := DROPPED;
end;

-- Earliest edge hit of an allocated row, else the current time less one.
-- Rows are read as the issue stage sees them, so a row already freed for
-- its close no longer holds the watermark back.
function watermark() : tick_t;
var
  w : tick_t;
begin
  if now = 0 then return 0; endif;
  w := now - 1;
  for i : id_t do
    for g : hit_t do
      if shadow[i][g] & hit[g].pixel = LEFT & hit[g].time < w then w := hit[g].time; endif;
    endfor;
  endfor;
  return w;
end;

-- ---------------------------------------------------------------- start
startstate "reset"
begin
  now  := 0;
  used := 0;
  for h : hit_t do undefine hit[h]; hit[h].fate := UNUSED; endfor;
  for s : entry_t do undefine store[s]; store[s].valid := false; endfor;
  undefine region;
  region.active := false;
  clear busy;
  clear table;
  clear shadow;
  phase := ITEM;
  clear pending;
  op      := no_access();
  issued  := no_access();
  fetched := no_access();
  merging := no_access();
  write   := no_write();
  history := no_write();
  mark    := 0;
end;

-- ---------------------------------------------------------------- clock
function finished() : boolean;
begin
  return now = LAST_TICK & phase = ITEM &
         !issued.valid & !fetched.valid & !merging.valid & !write.valid &
         forall s : entry_t do !store[s].valid endforall;
end;

ruleset input : input_t; p : pixel_t do
  rule "clock"
    !finished() &
    (input = NOTHING | phase = ITEM) &
    (input = HIT_NOW | input = HIT_NEXT | p = CENTRE) &
    (input != ADVANCE | now < LAST_TICK) &
    (input != JUMP | now + WINDOW + 2 <= LAST_TICK) &
    (input != HIT_NOW | (used < HITS & now <= LAST_HIT)) &
    (input != HIT_NEXT | (used < HITS & now < LAST_HIT))
  ==>
  var
    read      : access_t;
    old_write : write_t;
    old_hist  : write_t;
    old_table : array [id_t] of hitset_t;
    data      : hitset_t;
    acc       : hitset_t;
    h         : hit_t;
    t         : tick_t;
    touched   : idset_t;
    any       : boolean;
    target    : id_t;
    found     : boolean;
    slot      : entry_t;
    room      : boolean;
    quarantine : boolean;
    result    : hitset_t;
    x         : id_t;
    others    : boolean;
  begin
    old_write := write;
    old_hist  := history;
    old_table := table;

    -- write stage
    if write.valid then
      assert write.data = write.result "write differs from the zero-latency table";
      table[write.id] := write.data;
    endif;
    history := write;
    write   := no_write();

    -- merge stage
    if fetched.valid then
      switch fetched.role
      case OPEN:
        acc := single(fetched.hit);
      case FIRST:
        acc := union_of(fetched.data, single(fetched.hit));
      case MORE:
        assert merging.valid "merge without its first row";
        acc := union_of(merging.data, fetched.data);
      case CLOSE:
        for g : hit_t do
          if fetched.data[g] then
            assert hit[g].pixel != LEFT | hit[g].time >= mark "fragment behind the watermark";
            assert hit[g].fate = LIVE "closed hit already closed or dropped";
            hit[g].fate := CLOSED;
          endif;
        endfor;
      endswitch;
      if fetched.role != CLOSE then
        if fetched.last then
          write.valid  := true;
          write.id     := fetched.target;
          write.data   := acc;
          write.result := fetched.result;
          merging := no_access();
        else
          merging        := fetched;
          merging.data   := acc;
        endif;
      endif;
    endif;

    -- read stage, forwarding from the writes the table has not yet seen
    fetched := issued;
    if issued.valid & issued.role != OPEN then
      data := issued.data;
      if VARIANT != 1 & VARIANT != 2 & old_hist.valid & old_hist.id = issued.id then data := old_hist.data; endif;
      if VARIANT != 2 & old_write.valid & old_write.id = issued.id then data := old_write.data; endif;
      assert data = issued.expect "stale read";
      fetched.data := data;
    endif;

    -- issue stage
    read := no_access();
    switch phase
    case ITEM:
      if input = ADVANCE then
        now := now + 1;
      elsif input = JUMP then
        -- a time advance may move the release point past every live hit at once
        now := now + WINDOW + 2;
      elsif input = HIT_NOW | input = HIT_NEXT then
        if input = HIT_NEXT then now := now + 1; endif;
        t := now;
        h := used;
        used := used + 1;
        hit[h].pixel := p;
        hit[h].time  := t;
        hit[h].fate  := LIVE;

        -- search
        clear touched;
        any := false;
        for s : entry_t do
          if store[s].valid & neighbours(store[s].hit, p, t) then
            touched[store[s].id] := true; any := true;
          endif;
        endfor;
        room := false;
        for s : entry_t do
          if !store[s].valid & !room then slot := s; room := true; endif;
        endfor;
        found := false;
        for i : id_t do
          if !found & (touched[i] | (!any & !busy[i])) then target := i; found := true; endif;
        endfor;
        quarantine := !room | !found;
        if region.active & t <= region.last + WINDOW then
          for q : pixel_t do
            if region.pixels[q] & touches(q, p) then quarantine := true; endif;
          endfor;
        endif;

        if quarantine then
          -- drop the hit and every cluster it touches
          drop(h);
          if !region.active then clear region.pixels; region.active := true; endif;
          region.pixels[p] := true;
          region.last := t;
          for s : entry_t do
            if store[s].valid & touched[store[s].id] then
              region.pixels[hit[store[s].hit].pixel] := true;
              undefine store[s];
              store[s].valid := false;
            endif;
          endfor;
          for i : id_t do
            if touched[i] then
              for g : hit_t do
                if shadow[i][g] then drop(g); endif;
              endfor;
              clear shadow[i];
              busy[i] := false;
            endif;
          endfor;
        else
          if !any then
            assert !in_flight(target) "row reused while still referenced";
          endif;

          -- zero-latency reference
          result := single(h);
          for i : id_t do
            if touched[i] then result := union_of(result, shadow[i]); endif;
          endfor;

          undefine op;
          op.valid  := true;
          op.target := target;
          op.hit    := h;
          op.result := result;

          if !any then
            read := op;
            read.role := OPEN;
            read.id   := target;
            read.last := true;
            clear read.expect;
          else
            read := op;
            read.role   := FIRST;
            read.id     := target;
            read.expect := shadow[target];
            pending := touched;
            pending[target] := false;
            read.last := forall i : id_t do !pending[i] endforall;
            -- the shadow rows are kept until each is read
            for i : id_t do
              if touched[i] & i != target then busy[i] := false; endif;
            endfor;
          endif;
          shadow[target] := union_of(shadow[target], single(h));

          -- store entry and relabel
          store[slot].valid := true;
          store[slot].hit   := h;
          store[slot].id    := target;
          for s : entry_t do
            if store[s].valid & touched[store[s].id] then store[s].id := target; endif;
          endfor;
          busy[target] := true;
        endif;
      endif;
      if read.valid & read.role = FIRST & !read.last then phase := READS; else phase := SLOT; endif;

    case READS:
      found := false;
      for i : id_t do
        if pending[i] & !found then x := i; found := true; endif;
      endfor;
      read := op;
      read.role   := MORE;
      read.id     := x;
      read.expect := shadow[x];
      shadow[op.target] := union_of(shadow[op.target], shadow[x]);
      clear shadow[x];
      pending[x] := false;
      read.last := forall i : id_t do !pending[i] endforall;
      if read.last then
        op := no_access();
        phase := SLOT;
      endif;

    case SLOT:
      -- one expiry, and a close when the row loses its last live hit
      found := false;
      for s : entry_t do
        if store[s].valid & !found & now > hit[store[s].hit].time + WINDOW + 1 then
          slot := s; found := true;
        endif;
      endfor;
      if found then
        x := store[slot].id;
        undefine store[slot];
        store[slot].valid := false;
        others := exists s : entry_t do store[s].valid & store[s].id = x endexists;
        if !others then
          undefine read;
          read.valid  := true;
          read.role   := CLOSE;
          read.id     := x;
          read.target := x;
          read.last   := true;
          read.expect := shadow[x];
          clear shadow[x];
          busy[x] := false;
        endif;
      endif;
      if region.active & now > region.last + WINDOW + 1 then
        undefine region;
        region.active := false;
      endif;

      -- watermark, held while a close is between issue and output
      if watermark() > mark &
         (VARIANT = 3 | !((read.valid & read.role = CLOSE) | (fetched.valid & fetched.role = CLOSE))) then
        mark := watermark();
      endif;
      phase := ITEM;
    endswitch;

    -- the read is sampled with the write of this same edge still unseen
    if read.valid & read.role != OPEN then
      read.data := old_table[read.id];
    endif;
    issued := read;
  end;
endruleset;

-- ---------------------------------------------------------------- end of run
rule "run ends"
  finished()
==>
begin
end;

invariant "every hit closed or dropped at the end"
  finished() ->
  forall h : hit_t do hit[h].fate != LIVE endforall;

function holders(h : hit_t) : 0..IDS+2;
var
  n : 0..IDS+2;
begin
  n := 0;
  for i : id_t do
    if shadow[i][h] then n := n + 1; endif;
  endfor;
  if issued.valid & issued.role = CLOSE & issued.expect[h] then n := n + 1; endif;
  if fetched.valid & fetched.role = CLOSE & fetched.expect[h] then n := n + 1; endif;
  return n;
end;

invariant "every live hit in exactly one open cluster or close"
  forall h : hit_t do
    (hit[h].fate = LIVE & holders(h) = 1) | (hit[h].fate != LIVE & holders(h) = 0)
  endforall;

liveness "run can always finish"
  finished();
