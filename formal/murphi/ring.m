-- ============================================================================
-- ring.m  --  ring-store engine pipeline, per cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  ROWS       : 3;      -- open-cluster table rows
  STORE      : 4;      -- ring store entries
  HITS       : 6;      -- hits in one run
  WINDOW     : 1;      -- join window, coarse ticks
  LAST_HIT   : 3;      -- last tick at which a hit may arrive
  LAST_TICK  : 6;      -- LAST_HIT + WINDOW + 2, every hit has left

  -- Rejected rules, kept to show their counterexamples:
  --   1  a region entry at the tail is tested for a close like a live one
  --   2  a merge relabels only the entries that matched the hit
  --   3  a hit that meets a full ring is dropped without waiting for the
  --      expired tail to leave
  --   4  a merged row goes back to the free FIFO from the issue stage while
  --      closes and drops go back from the merge stage
  --   5  no forwarding into the read stage
  --   6  a hit that needs a row while none is free is dropped without
  --      waiting for a held row to come back
  -- Alternative kept as a passing run:
  --   7  the close test takes the row the entry was written for and the
  --      row's open flag, and compares slots without the wrap bit
  VARIANT    : 0;

-- ---------------------------------------------------------------- types
type
  row_t     : 0..ROWS-1;
  slot_t    : 0..STORE-1;
  index_t   : 0..2*STORE-1;     -- ring slot with its wrap bit
  fill_t    : 0..STORE;
  depth_t   : 0..ROWS;
  hit_t     : 0..HITS-1;
  count_t   : 0..HITS;
  tick_t    : 0..LAST_TICK;
  hitset_t  : array [hit_t] of boolean;
  slotset_t : array [slot_t] of boolean;

  -- the centre touches every pixel, the three others touch only the centre,
  -- and LEFT lies on a seam edge
  pixel_t   : enum { CENTRE, LEFT, RIGHT, BELOW };
  fate_t    : enum { UNUSED, LIVE, CLOSED, DROPPED };
  input_t   : enum { NOTHING, ADVANCE, JUMP, HIT_NOW, HIT_NEXT };
  phase_t   : enum { ITEM, READS, DROPS, SLOT };
  role_t    : enum { OPEN, FIRST, MORE, CLOSE, DROP };
  state_t   : enum { FREE, ACTIVE, HELD };

  hit_rec_t : record
    pixel : pixel_t;
    time  : tick_t;
    fate  : fate_t;
  end;

  entry_t   : record
    hit    : hit_t;
    row    : row_t;             -- undefined for a dropped hit's own entry
    region : boolean;
    origin : row_t;             -- row at the write, variant 7 only
  end;

  -- one table access from issue to merge
  access_t  : record
    valid  : boolean;
    role   : role_t;
    id     : row_t;             -- row read
    target : row_t;             -- row written when the hit's operation ends
    last   : boolean;           -- final access of the hit's operation
    hit    : hit_t;
    data   : hitset_t;          -- read data, stands for the running sums
    expect : hitset_t;          -- ghost, the row as a zero-latency table holds it
    result : hitset_t;          -- ghost, the row the operation must write
  end;

  write_t   : record
    valid  : boolean;
    id     : row_t;
    data   : hitset_t;
    result : hitset_t;          -- ghost
  end;

-- ---------------------------------------------------------------- state
var
  now        : tick_t;
  used       : count_t;
  hit        : array [hit_t] of hit_rec_t;

  ring       : array [slot_t] of entry_t;
  head       : index_t;
  tail       : index_t;
  rows       : array [row_t] of record
                 state  : state_t;
                 newest : index_t;
               end;
  free       : array [row_t] of row_t;     -- free-row FIFO, free[0] leaves first
  free_count : depth_t;
  box        : record                       -- region of dropped hits that found no room
                 active : boolean;
                 pixels : array [pixel_t] of boolean;
                 last   : tick_t;
               end;
  table      : array [row_t] of hitset_t;
  shadow     : array [row_t] of hitset_t;  -- ghost, zero-latency table

  phase      : phase_t;
  pending    : slotset_t;                  -- matched entries whose rows are still to take
  op         : access_t;                   -- the merge or drop being issued
  issued     : access_t;                   -- issue to read stage
  fetched    : access_t;                   -- read to merge stage
  merging    : access_t;                   -- merge accumulator
  write      : write_t;                    -- write stage
  history    : write_t;                    -- write of the previous cycle
  mark       : tick_t;                     -- last watermark written

-- ---------------------------------------------------------------- geometry
function touches(a, b : pixel_t) : boolean;
begin
  return a = b | a = CENTRE | b = CENTRE;
end;

-- the later hit at time t, the earlier hit a
function neighbours(a : hit_t; p : pixel_t; t : tick_t) : boolean;
begin
  return touches(hit[a].pixel, p) & t - hit[a].time <= WINDOW;
end;

function related(a, b : hit_t) : boolean;
begin
  if hit[a].time <= hit[b].time then
    return neighbours(a, hit[b].pixel, hit[b].time);
  else
    return neighbours(b, hit[a].pixel, hit[a].time);
  endif;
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

-- ---------------------------------------------------------------- ring
function fill() : fill_t;
begin
  return (head + 2*STORE - tail) % (2*STORE);
end;

-- place of a slot counted from the tail
function age_rank(s : slot_t) : 0..STORE-1;
begin
  return (s + STORE - tail % STORE) % STORE;
end;

function stored(s : slot_t) : boolean;
begin
  return age_rank(s) < fill();
end;

function index_of(s : slot_t) : index_t;
begin
  return (tail + age_rank(s)) % (2*STORE);
end;

function expired(s : slot_t; t : tick_t) : boolean;
begin
  return t > hit[ring[s].hit].time + WINDOW + 1;
end;

-- A hit waits while the ring is full and its tail has expired, so that the
-- pop frees the entry before the full test.
function must_wait(t : tick_t) : boolean;
begin
  return fill() = STORE & expired(tail % STORE, t);
end;

-- A hit that opens a cluster waits while the free FIFO is empty and a row is
-- on its way back to it.
function must_wait_row(p : pixel_t; t : tick_t) : boolean;
begin
  return free_count = 0 &
         (exists i : row_t do rows[i].state = HELD endexists) &
         !(exists e : slot_t do stored(e) & neighbours(ring[e].hit, p, t) endexists) &
         !(box.active & t <= box.last + WINDOW &
           exists q : pixel_t do box.pixels[q] & touches(q, p) endexists);
end;

-- ---------------------------------------------------------------- rows
-- A row is still referenced while any access or write in flight names it.
function in_flight(x : row_t) : boolean;
begin
  return (exists s : slot_t do pending[s] & stored(s) & ring[s].row = x endexists) |
         (issued.valid  & (issued.id = x | issued.target = x)) |
         (fetched.valid & (fetched.id = x | fetched.target = x)) |
         (merging.valid & merging.target = x) |
         (write.valid   & write.id = x);
end;

procedure push_free(x : row_t);
begin
  assert rows[x].state = HELD "row freed that is not held";
  assert free_count < ROWS "free-row FIFO overflow";
  free[free_count] := x;
  free_count := free_count + 1;
  rows[x].state := FREE;
  -- The register keeps its old value, which the model forgets unless the
  -- close test of the variant reads it.
  if VARIANT != 1 & VARIANT != 7 then undefine rows[x].newest; endif;
end;

procedure drop(h : hit_t);
begin
  assert hit[h].fate = LIVE "hit dropped twice";
  assert hit[h].pixel != LEFT | hit[h].time >= mark "poison behind the watermark";
  hit[h].fate := DROPPED;
end;

-- Earliest edge hit not yet sent, else the current time less one. Hits of a
-- closing row stay live until the output takes them, as the row is held.
function watermark() : tick_t;
var
  w : tick_t;
begin
  if now = 0 then return 0; endif;
  w := now - 1;
  for g : hit_t do
    if hit[g].fate = LIVE & hit[g].pixel = LEFT & hit[g].time < w then w := hit[g].time; endif;
  endfor;
  return w;
end;

-- lowest pending slot, the row it names, and its mates cleared
procedure take_row(var x : row_t);
var
  found : boolean;
begin
  found := false;
  for s : slot_t do
    if pending[s] & !found then x := ring[s].row; found := true; endif;
  endfor;
  assert found "no pending row";
  for s : slot_t do
    if pending[s] & ring[s].row = x then pending[s] := false; endif;
  endfor;
end;

-- ---------------------------------------------------------------- start
startstate "reset"
begin
  now  := 0;
  used := 0;
  for h : hit_t do undefine hit[h]; hit[h].fate := UNUSED; endfor;
  undefine ring;
  head := 0;
  tail := 0;
  for i : row_t do
    rows[i].state := FREE;
    undefine rows[i].newest;
    free[i] := i;
  endfor;
  free_count := ROWS;
  undefine box;
  box.active := false;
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
function drained() : boolean;
begin
  return phase = ITEM &
         !issued.valid & !fetched.valid & !merging.valid & !write.valid &
         fill() = 0 & free_count = ROWS;
end;

function finished() : boolean;
begin
  return now = LAST_TICK & drained();
end;

ruleset input : input_t; p : pixel_t do
  rule "clock"
    !finished() &
    (input = NOTHING | phase = ITEM) &
    (input = HIT_NOW | input = HIT_NEXT | p = CENTRE) &
    (input != ADVANCE | now < LAST_TICK) &
    (input != JUMP | now + WINDOW + 2 <= LAST_TICK) &
    (input != HIT_NOW | (used < HITS & now <= LAST_HIT &
                         (VARIANT = 3 | !must_wait(now)) &
                         (VARIANT = 6 | !must_wait_row(p, now)))) &
    (input != HIT_NEXT | (used < HITS & now < LAST_HIT &
                          (VARIANT = 3 | !must_wait(now + 1)) &
                          (VARIANT = 6 | !must_wait_row(p, now + 1))))
  ==>
  var
    read       : access_t;
    old_write  : write_t;
    old_hist   : write_t;
    old_table  : array [row_t] of hitset_t;
    data       : hitset_t;
    acc        : hitset_t;
    h          : hit_t;
    t          : tick_t;
    any        : boolean;
    in_region  : boolean;
    room       : boolean;
    quarantine : boolean;
    target     : row_t;
    result     : hitset_t;
    x          : row_t;
    s          : slot_t;
    popped     : index_t;
    gone       : entry_t;
    closes     : boolean;
    pushes     : 0..2;
    push_row   : row_t;
    late_push  : boolean;
    late_row   : row_t;
    matched    : slotset_t;
  begin
    old_write := write;
    old_hist  := history;
    old_table := table;
    pushes    := 0;
    late_push := false;

    -- write stage
    if write.valid then
      assert write.data = write.result "write differs from the zero-latency table";
      table[write.id] := write.data;
    endif;
    history := write;
    write   := no_write();

    -- merge stage, the last stage to name a row it gives back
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
            assert hit[g].fate = LIVE "closed hit already closed or dropped";
            assert hit[g].pixel != LEFT | hit[g].time >= mark "fragment behind the watermark";
            hit[g].fate := CLOSED;
          endif;
        endfor;
        for g : hit_t do
          for k : hit_t do
            if fetched.data[g] & !fetched.data[k] & hit[k].fate != UNUSED & related(g, k) then
              assert hit[k].fate != DROPPED "record beside a dropped hit";
              assert false "cluster split over two records";
            endif;
          endfor;
        endfor;
      case DROP:
        for g : hit_t do
          if fetched.data[g] then
            assert hit[g].fate = DROPPED "dropped row holds a hit not dropped";
          endif;
        endfor;
      endswitch;
      if fetched.role = OPEN | fetched.role = FIRST | fetched.role = MORE then
        if fetched.last then
          write.valid  := true;
          write.id     := fetched.target;
          write.data   := acc;
          write.result := fetched.result;
          merging := no_access();
        else
          merging      := fetched;
          merging.data := acc;
        endif;
      endif;
      if fetched.role = CLOSE | fetched.role = DROP | (fetched.role = MORE & VARIANT != 4) then
        pushes   := pushes + 1;
        push_row := fetched.id;
      endif;
    endif;

    -- read stage, forwarding from the writes the table has not yet seen
    fetched := issued;
    if issued.valid & issued.role != OPEN then
      data := issued.data;
      if VARIANT != 5 & old_hist.valid & old_hist.id = issued.id then data := old_hist.data; endif;
      if VARIANT != 5 & old_write.valid & old_write.id = issued.id then data := old_write.data; endif;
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
        clear pending;
        any := false;
        in_region := false;
        for e : slot_t do
          if stored(e) & neighbours(ring[e].hit, p, t) then
            if ring[e].region then
              in_region := true;
            else
              pending[e] := true;
              any := true;
            endif;
          endif;
        endfor;
        if box.active & t <= box.last + WINDOW then
          for q : pixel_t do
            if box.pixels[q] & touches(q, p) then in_region := true; endif;
          endfor;
        endif;
        room := fill() < STORE;
        quarantine := !room | (!any & free_count = 0) | in_region;

        if quarantine then
          assert room | !expired(tail % STORE, t) "hit dropped while the store holds an expired entry";
          assert any | in_region | !room | !exists i : row_t do rows[i].state = HELD endexists
                 "hit dropped for a row while a row is held";
          drop(h);
          if room then
            s := head % STORE;
            undefine ring[s];
            ring[s].hit    := h;
            ring[s].region := true;
            head := (head + 1) % (2*STORE);
          else
            if !box.active then clear box.pixels; box.active := true; endif;
            box.pixels[p] := true;
            box.last := t;
          endif;
          if any then
            phase := DROPS;
          else
            clear pending;
          endif;
        else
          result := single(h);
          if !any then
            target := free[0];
            assert rows[target].state = FREE "row reused while open or held";
            assert !in_flight(target) "row reused while still referenced";
            for k : row_t do
              if k + 1 < free_count then free[k] := free[k + 1]; endif;
            endfor;
            free_count := free_count - 1;
            undefine free[free_count];
            rows[target].state := ACTIVE;
          else
            take_row(target);
            result := union_of(result, shadow[target]);
            for e : slot_t do
              if pending[e] then result := union_of(result, shadow[ring[e].row]); endif;
            endfor;
          endif;

          undefine op;
          op.valid  := true;
          op.target := target;
          op.hit    := h;
          op.result := result;
          read := op;
          read.id := target;
          if !any then
            read.role := OPEN;
            read.last := true;
            clear read.expect;
          else
            read.role   := FIRST;
            read.expect := shadow[target];
            read.last   := forall e : slot_t do !pending[e] endforall;
            if !read.last then phase := READS; endif;
          endif;
          shadow[target] := union_of(shadow[target], single(h));

          -- the hit becomes the newest entry of its row
          s := head % STORE;
          ring[s].hit    := h;
          ring[s].row    := target;
          ring[s].region := false;
          if VARIANT = 7 then ring[s].origin := target; else undefine ring[s].origin; endif;
          rows[target].newest := head;
          head := (head + 1) % (2*STORE);
        endif;
      endif;
      if phase = ITEM then phase := SLOT; endif;

    case READS:
      matched := pending;
      take_row(x);
      assert rows[x].state = ACTIVE "merged row not open";
      for e : slot_t do
        if stored(e) & !ring[e].region & ring[e].row = x & (VARIANT != 2 | matched[e]) then
          ring[e].row := op.target;
        endif;
      endfor;
      read := op;
      read.role   := MORE;
      read.id     := x;
      read.expect := shadow[x];
      shadow[op.target] := union_of(shadow[op.target], shadow[x]);
      clear shadow[x];
      rows[x].state := HELD;
      if VARIANT = 4 then
        late_push := true;
        late_row  := x;
      endif;
      read.last := forall e : slot_t do !pending[e] endforall;
      if read.last then
        op := no_access();
        phase := SLOT;
      endif;

    case DROPS:
      -- one dropped row per cycle, its entries kept as region entries
      take_row(x);
      for e : slot_t do
        if stored(e) & !ring[e].region & ring[e].row = x then ring[e].region := true; endif;
      endfor;
      for g : hit_t do
        if shadow[x][g] then drop(g); endif;
      endfor;
      undefine read;
      read.valid  := true;
      read.role   := DROP;
      read.id     := x;
      read.target := x;
      read.last   := true;
      read.expect := shadow[x];
      clear shadow[x];
      rows[x].state := HELD;
      if forall e : slot_t do !pending[e] endforall then phase := SLOT; endif;

    case SLOT:
      -- one pop, and a close when the popped entry is its row's newest
      if fill() > 0 & expired(tail % STORE, now) then
        s := tail % STORE;
        popped := tail;
        gone := ring[s];
        undefine ring[s];
        tail := (tail + 1) % (2*STORE);
        if VARIANT = 1 then
          closes := !isundefined(gone.row) & !isundefined(rows[gone.row].newest) &
                    rows[gone.row].newest = popped;
        elsif VARIANT = 7 then
          closes := !isundefined(gone.origin) & rows[gone.origin].state = ACTIVE &
                    rows[gone.origin].newest % STORE = popped % STORE;
          if closes then gone.row := gone.origin; endif;
        else
          closes := !gone.region & rows[gone.row].newest = popped;
        endif;
        if closes then
          x := gone.row;
          assert rows[x].state = ACTIVE "close of a row that is not open";
          assert !exists e : slot_t do stored(e) & !ring[e].region & ring[e].row = x endexists
                 "row closed while a live entry names it";
          undefine read;
          read.valid  := true;
          read.role   := CLOSE;
          read.id     := x;
          read.target := x;
          read.last   := true;
          read.expect := shadow[x];
          clear shadow[x];
          rows[x].state := HELD;
        endif;
      endif;
      if box.active & now > box.last + WINDOW + 1 then
        undefine box;
        box.active := false;
      endif;
      if watermark() > mark then mark := watermark(); endif;
      phase := ITEM;
    endswitch;

    -- the read is sampled with the write of this same edge still unseen
    if read.valid & read.role != OPEN then
      read.data := old_table[read.id];
    endif;
    issued := read;

    -- free-row FIFO, one push per cycle after this cycle's allocation
    if late_push then
      pushes   := pushes + 1;
      push_row := late_row;
    endif;
    assert pushes <= 1 "two rows pushed into the free FIFO in one cycle";
    if pushes = 1 then push_free(push_row); endif;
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

function holders(h : hit_t) : 0..ROWS+2;
var
  n : 0..ROWS+2;
begin
  n := 0;
  for i : row_t do
    if shadow[i][h] then n := n + 1; endif;
  endfor;
  if issued.valid & issued.role = CLOSE & issued.expect[h] then n := n + 1; endif;
  if fetched.valid & fetched.role = CLOSE & fetched.expect[h] then n := n + 1; endif;
  return n;
end;

invariant "every live hit in exactly one open row or close"
  forall h : hit_t do
    (hit[h].fate = LIVE & holders(h) = 1) | (hit[h].fate != LIVE & holders(h) = 0)
  endforall;

invariant "every live entry names an open row that holds its hit"
  forall e : slot_t do
    (stored(e) & !ring[e].region) ->
      (rows[ring[e].row].state = ACTIVE & shadow[ring[e].row][ring[e].hit] &
       hit[ring[e].hit].fate = LIVE)
  endforall;

invariant "the newest index of an open row names its latest live entry"
  forall i : row_t do
    rows[i].state = ACTIVE ->
      (exists e : slot_t do
         stored(e) & !ring[e].region & ring[e].row = i & index_of(e) = rows[i].newest &
         forall f : slot_t do
           (stored(f) & !ring[f].region & ring[f].row = i) -> age_rank(f) <= age_rank(e)
         endforall
       endexists)
  endforall;

invariant "ring in time order"
  forall e : slot_t do
    forall f : slot_t do
      (stored(e) & stored(f) & age_rank(e) < age_rank(f)) ->
        hit[ring[e].hit].time <= hit[ring[f].hit].time
    endforall
  endforall;

invariant "free FIFO holds exactly the free rows"
  (forall i : row_t do
     (rows[i].state = FREE) = (exists k : row_t do k < free_count & free[k] = i endexists)
   endforall) &
  (forall k : row_t do
     forall m : row_t do
       (k < m & m < free_count) -> free[k] != free[m]
     endforall
   endforall);

liveness "run can always finish"
  finished();
