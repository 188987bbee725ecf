-- ============================================================================
-- ring3.m  --  four-lane ring engine without forwarding, per cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  ROWS       : 3;      -- open-cluster table rows
  STORE      : 4;      -- ring store entries
  BANKS      : 2;      -- scan lanes, entries compared per search cycle
  HITS       : 5;      -- hits in one run
  WINDOW     : 1;      -- join window, coarse ticks
  LAST_HIT   : 3;      -- last tick at which a hit may arrive
  LAST_TICK  : 6;      -- LAST_HIT + WINDOW + 2, every hit has left

  -- 1 lets the divider and the merger wait any number of cycles before
  -- they take a close or a dropped row, 0 takes each at the earliest cycle
  STALL      : 1;

  -- 1 checks that no hit is dropped for want of a row while a closing or
  -- dropped row is still held
  HELD_CHECK : 1;

  -- 0 leaves out the liveness check, whose proof takes most of the run
  -- time, and keeps the deadlock search for states that cannot move on
  FINISH     : 1;

  -- Rejected schedules, kept to show their counterexamples:
  --   1  lane results gathered in the cycle of their read, so a hit whose
  --      live entries fit one group issues two cycles after it is taken
  --   2  a close is issued in the cycle after its pop, without the close
  --      queue
  --   4  a hit that opens a cluster waits in the issue stage while no row
  --      is free and a closing or dropped row is held
  -- Alternative kept as a passing run:
  --   3  such a hit goes back to the search and retries, instead of being
  --      dropped
  VARIANT    : 0;

  GROUPS     : STORE / BANKS;
  CREDITS    : 2;      -- closes between the issue and the divider port
  OUT_WAIT   : 4;      -- fewest cycles from a close at S3 to its leaving
  POISON_WAIT: 4;      -- fewest cycles from a dropped edge row to its release

-- ---------------------------------------------------------------- types
type
  row_t     : 0..ROWS-1;
  slot_t    : 0..STORE-1;
  index_t   : 0..2*STORE-1;     -- ring slot with its wrap bit
  fill_t    : 0..STORE;
  group_t   : 0..GROUPS;
  hit_t     : 0..HITS-1;
  count_t   : 0..HITS;
  tick_t    : 0..LAST_TICK;
  credit_t  : 0..CREDITS;
  wait_t    : 0..OUT_WAIT;
  hitset_t  : array [hit_t] of boolean;
  slotset_t : array [slot_t] of boolean;

  -- the centre touches every pixel, the three others touch only the centre,
  -- and LEFT lies on a seam edge
  pixel_t   : enum { CENTRE, LEFT, RIGHT, BELOW };
  fate_t    : enum { UNUSED, LIVE, CLOSED, DROPPED };
  input_t   : enum { NOTHING, ADVANCE, JUMP, HIT_NOW, HIT_NEXT };
  phase_t   : enum { SEARCH, ISSUE, MERGE, DROP };
  role_t    : enum { OPEN, FIRST, MORE, CLOSE, DROPPING };

  hit_rec_t : record
    pixel : pixel_t;
    time  : tick_t;
    fate  : fate_t;
  end;

  entry_t   : record
    hit    : hit_t;
    row    : row_t;             -- row field, relabelled by merges
    origin : row_t;             -- row at the write, kept in the order record
    region : boolean;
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

  held_t    : record
    row  : row_t;
    wait : wait_t;
  end;

-- ---------------------------------------------------------------- state
var
  now        : tick_t;
  used       : count_t;
  hit        : array [hit_t] of hit_rec_t;

  -- ring store
  ring       : array [slot_t] of entry_t;
  head       : index_t;
  tail       : index_t;
  newest     : array [row_t] of slot_t;
  popped     : record
                 valid  : boolean;
                 slot   : slot_t;
                 origin : row_t;
               end;
  box        : record
                 active : boolean;
                 pixels : array [pixel_t] of boolean;
                 last   : tick_t;
               end;

  -- rows, with the changes to a selected row landing a cycle late
  row_open   : array [row_t] of boolean;
  row_hold   : array [row_t] of boolean;
  late       : record
                 open_clear : boolean;
                 hold_set   : boolean;
                 row        : row_t;
               end;
  free_row   : row_t;                      -- registered, lowest free row
  rows_full  : boolean;                    -- registered
  active     : array [row_t] of boolean;   -- ghost, row holds an open cluster

  -- search and issue
  phase      : phase_t;
  to_drop    : boolean;                    -- further rows are dropped, not merged
  staged     : hit_t;
  scan_left  : group_t;                    -- groups still to gather
  settling   : boolean;
  settle_hit : boolean;
  pending    : slotset_t;
  first      : record
                 valid : boolean;
                 slot  : slot_t;
               end;
  staged_region : boolean;
  op_target  : row_t;

  -- close queue, credits and output
  close_queue : array [row_t] of row_t;
  close_count : 0..ROWS;
  close_out   : record
                  valid : boolean;
                  row   : row_t;
                end;
  close_taken : array [0..1] of boolean;
  credits     : credit_t;
  output      : array [0..CREDITS-1] of held_t;
  out_count   : 0..CREDITS;
  poison      : array [row_t] of held_t;
  poison_count: 0..ROWS;
  release     : array [0..1] of record     -- close and poison releases
                  valid : boolean;
                  row   : row_t;
                end;

  -- read-merge-write loop
  table      : array [row_t] of hitset_t;
  shadow     : array [row_t] of hitset_t;  -- ghost, zero-latency table
  issued     : access_t;                   -- S2
  fetched    : access_t;                   -- S3
  accumulator: hitset_t;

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

function has_edge(s : hitset_t) : boolean;
begin
  return exists g : hit_t do s[g] & hit[g].pixel = LEFT endexists;
end;

function no_access() : access_t;
var
  a : access_t;
begin
  undefine a;
  a.valid := false;
  return a;
end;

-- ---------------------------------------------------------------- ring
function fill() : fill_t;
begin
  return (head + 2*STORE - tail) % (2*STORE);
end;

function age_rank(s : slot_t) : 0..STORE-1;
begin
  return (s + STORE - tail % STORE) % STORE;
end;

function stored(s : slot_t) : boolean;
begin
  return age_rank(s) < fill();
end;

function expired(s : slot_t; t : tick_t) : boolean;
begin
  return t > hit[ring[s].hit].time + WINDOW + 1;
end;

-- groups from the tail's group to the newest entry's group
function groups_to_scan() : group_t;
var
  first_group : 0..GROUPS-1;
  last_group  : 0..GROUPS-1;
begin
  if fill() = 0 then return 1; endif;
  first_group := (tail % STORE) / BANKS;
  if fill() = STORE then
    return GROUPS;
  endif;
  last_group := ((head + 2*STORE - 1) % STORE) / BANKS;
  return (last_group + GROUPS - first_group) % GROUPS + 1;
end;

-- a row on its way back to the free rows
function any_held() : boolean;
begin
  return exists i : row_t do !active[i] & (row_open[i] | row_hold[i]) endexists;
end;

-- A row is still named while an access, the close queue or the output
-- holds it.
function in_flight(x : row_t) : boolean;
begin
  return (issued.valid  & (issued.id = x | issued.target = x)) |
         (fetched.valid & (fetched.id = x | fetched.target = x)) |
         (exists k : row_t do k < close_count & close_queue[k] = x endexists) |
         (close_out.valid & close_out.row = x) |
         (exists k : 0..CREDITS-1 do k < out_count & output[k].row = x endexists) |
         (exists k : row_t do k < poison_count & poison[k].row = x endexists);
end;

procedure drop(h : hit_t);
begin
  assert hit[h].fate = LIVE "hit dropped twice";
  hit[h].fate := DROPPED;
end;

-- ---------------------------------------------------------------- start
procedure reset();
begin
  now  := 0;
  used := 0;
  for h : hit_t do undefine hit[h]; hit[h].fate := UNUSED; endfor;
  undefine ring;
  head := 0;
  tail := 0;
  undefine newest;
  undefine popped;
  popped.valid := false;
  undefine box;
  box.active := false;
  clear row_open;
  clear row_hold;
  undefine late;
  late.open_clear := false;
  late.hold_set   := false;
  free_row  := 0;
  rows_full := false;
  clear active;
  phase := SEARCH;
  to_drop := false;
  undefine staged;
  scan_left := 0;
  settling := false;
  settle_hit := false;
  clear pending;
  undefine first;
  first.valid := false;
  staged_region := false;
  undefine op_target;
  undefine close_queue;
  close_count := 0;
  undefine close_out;
  close_out.valid := false;
  clear close_taken;
  credits := CREDITS;
  undefine output;
  out_count := 0;
  undefine poison;
  poison_count := 0;
  undefine release;
  release[0].valid := false;
  release[1].valid := false;
  clear table;
  clear shadow;
  issued  := no_access();
  fetched := no_access();
  undefine accumulator;
end;

startstate "reset"
begin
  reset();
end;

-- ---------------------------------------------------------------- clock
function busy() : boolean;
begin
  return scan_left > 0 | settling;
end;

function sort_ready() : boolean;
begin
  return phase = SEARCH & !busy() & !exists s : slot_t do pending[s] endexists;
end;

function drained() : boolean;
begin
  return sort_ready() & !issued.valid & !fetched.valid & fill() = 0 &
         !popped.valid & close_count = 0 & !close_out.valid & out_count = 0 &
         poison_count = 0 & !release[0].valid & !release[1].valid &
         !late.open_clear & !late.hold_set &
         forall i : row_t do !row_open[i] & !row_hold[i] endforall;
end;

function finished() : boolean;
begin
  return now = LAST_TICK & drained();
end;

-- hit without a row beside a held one, variants 3 and 4
function row_wait() : boolean;
begin
  return (VARIANT = 3 | VARIANT = 4) & phase = ISSUE & !first.valid & rows_full & !staged_region &
         fill() < STORE & any_held();
end;

ruleset input : input_t; p : pixel_t; ready : boolean do
  rule "clock"
    !finished() &
    (input = NOTHING | sort_ready()) &
    (input = HIT_NOW | input = HIT_NEXT | p = CENTRE) &
    (input != JUMP | now + WINDOW + 2 <= LAST_TICK) &
    (input != HIT_NOW | (used < HITS & now <= LAST_HIT)) &
    (input != HIT_NEXT | (used < HITS & now < LAST_HIT)) &
    (ready | (STALL = 1 & ((out_count > 0 & output[0].wait = 0) |
                           (poison_count > 0 & poison[0].wait = 0))))
  ==>
  var
    old_table  : array [row_t] of hitset_t;
    old_open   : array [row_t] of boolean;
    old_hold   : array [row_t] of boolean;
    old_newest : array [row_t] of slot_t;
    write      : boolean;
    write_row  : row_t;
    write_data : hitset_t;
    merged     : hitset_t;
    read       : access_t;
    take       : boolean;
    take_hit   : boolean;
    t          : tick_t;
    h          : hit_t;
    base       : tick_t;
    tail_due   : boolean;
    next_due   : boolean;
    due_after  : boolean;
    pop        : boolean;
    collect    : boolean;
    collect_last : boolean;
    to_issue   : boolean;
    s          : slot_t;
    g          : 0..GROUPS-1;
    found      : boolean;
    match      : slotset_t;
    region_hit : boolean;
    select_any : boolean;
    select_row : row_t;
    mates      : slotset_t;
    rest       : slotset_t;
    quarantine : boolean;
    store_full : boolean;
    target     : row_t;
    result     : hitset_t;
    open_set   : boolean;
    next_late  : boolean;
    late_clear : boolean;
    late_hold  : boolean;
    late_row   : row_t;
    close_push : boolean;
    close_take : boolean;
    fetch      : boolean;
    leave      : boolean;
    left_row   : row_t;
    freed      : boolean;
    freed_row  : row_t;
    row_free   : array [row_t] of boolean;
    preload    : boolean;
    cur_phase  : phase_t;
    issue_last : boolean;
    waiting    : boolean;
    close_row  : row_t;
    bypass     : boolean;
  begin
    old_table  := table;
    old_open   := row_open;
    old_hold   := row_hold;
    old_newest := newest;
    cur_phase  := phase;
    write      := false;
    read       := no_access();
    next_late  := false;
    late_clear := false;
    late_hold  := false;
    open_set   := false;
    preload    := false;
    waiting    := row_wait();

    -- ------------------------------------------------------------ S3 merge and write
    if fetched.valid then
      switch fetched.role
      case OPEN, FIRST, MORE:
        merged := union_of(accumulator, fetched.data);
        if fetched.last then
          assert merged = fetched.result "write differs from the zero-latency table";
          write      := true;
          write_row  := fetched.target;
          write_data := merged;
          undefine accumulator;
        else
          accumulator := merged;
        endif;
      case CLOSE:
        for k : hit_t do
          if fetched.data[k] then
            assert hit[k].fate = LIVE "closed hit already closed or dropped";
            hit[k].fate := CLOSED;
          endif;
        endfor;
        for k : hit_t do
          for m : hit_t do
            if fetched.data[k] & !fetched.data[m] & hit[m].fate != UNUSED & related(k, m) then
              assert hit[m].fate != DROPPED "record beside a dropped hit";
              assert false "cluster split over two records";
            endif;
          endfor;
        endfor;
        -- the output takes the close a cycle later
        assert out_count < CREDITS "close without a credit";
        output[out_count].row  := fetched.id;
        output[out_count].wait := OUT_WAIT;
        out_count := out_count + 1;
      case DROPPING:
        for k : hit_t do
          if fetched.data[k] then
            assert hit[k].fate = DROPPED "dropped row holds a hit not dropped";
          endif;
        endfor;
      endswitch;
    endif;

    -- ------------------------------------------------------------ S2 read register
    -- The loop takes the last flag of an access a cycle after its issue,
    -- from the rows still pending.
    issue_last := !exists e : slot_t do pending[e] endexists;
    if issued.valid & (issued.role = OPEN | issued.role = FIRST) then
      assert !(fetched.valid & !fetched.last & (fetched.role = FIRST | fetched.role = MORE))
             "accumulator taken by two hits";
      preload := true;
    endif;
    fetched := issued;
    if fetched.valid then fetched.last := issue_last; endif;
    if preload then accumulator := single(fetched.hit); endif;

    -- ------------------------------------------------------------ close test
    -- a cycle after the pop, with the row flags and newest slots of this cycle
    close_push := false;
    if popped.valid then
      close_row := popped.origin;
      if old_open[close_row] then
        close_push := old_newest[close_row] = popped.slot;
      endif;
    endif;
    if close_push then
      assert active[close_row] "close of a row that is not open";
      assert !exists e : slot_t do stored(e) & !ring[e].region & ring[e].row = close_row endexists
             "row closed while a live entry names it";
      active[close_row] := false;
    endif;
    undefine popped;
    popped.valid := false;

    -- ------------------------------------------------------------ close queue
    close_take := phase = SEARCH & close_out.valid & credits > 0 &
                  !close_taken[0] & !close_taken[1];
    bypass := false;
    if VARIANT = 2 & close_push & close_count = 0 & !close_out.valid then
      -- the pop feeds the issue stage directly
      bypass := phase = SEARCH & credits > 0 & !close_taken[0] & !close_taken[1];
      close_take := bypass;
    endif;

    -- ------------------------------------------------------------ S1 issue
    take := false;
    take_hit := false;
    switch phase
    case SEARCH:
      collect := scan_left > 0;
      collect_last := scan_left = 1;
      if input != NOTHING then
        take := true;
        if input = ADVANCE then
          -- at the last tick the sorter repeats it, so the ring drains
          if now < LAST_TICK then now := now + 1; endif;
        elsif input = JUMP then
          now := now + WINDOW + 2;
        else
          take_hit := true;
          if input = HIT_NEXT then now := now + 1; endif;
          h := used;
          used := used + 1;
          hit[h].pixel := p;
          hit[h].time  := now;
          hit[h].fate  := LIVE;
          staged := h;
        endif;
        if box.active & now > box.last + WINDOW + 1 then
          undefine box;
          box.active := false;
        endif;
      endif;
      base := now;

      -- one pop per search cycle, and the hit waits while two are due
      tail_due  := fill() > 0 & expired(tail % STORE, base);
      next_due  := fill() > 1 & expired((tail + 1) % STORE, base);
      due_after := tail_due & next_due;
      pop := (take | busy()) & tail_due;

      if VARIANT = 1 & take_hit & groups_to_scan() = 1 then
        collect := true;
        collect_last := true;
        settle_hit := true;
      endif;
      to_issue := settle_hit & !due_after & ((collect & collect_last) | settling);

      -- settle and scan registers
      if take & !take_hit then
        settling := due_after;
        settle_hit := false;
      elsif collect & collect_last then
        settling := due_after;
      elsif settling & !due_after then
        settling := false;
      endif;
      if scan_left > 0 then scan_left := scan_left - 1; endif;
      if take_hit then
        settle_hit := true;
        if VARIANT = 1 & groups_to_scan() = 1 then
          scan_left := 0;
        else
          scan_left := groups_to_scan();
        endif;
      endif;

      if to_issue then
        -- matches of the whole sweep, and the first one in scan order
        clear match;
        region_hit := false;
        for e : slot_t do
          if stored(e) & neighbours(ring[e].hit, hit[staged].pixel, hit[staged].time) then
            if ring[e].region then region_hit := true; else match[e] := true; endif;
          endif;
        endfor;
        if box.active & hit[staged].time <= box.last + WINDOW then
          for q : pixel_t do
            if box.pixels[q] & touches(q, hit[staged].pixel) then region_hit := true; endif;
          endfor;
        endif;
        found := false;
        undefine first;
        first.valid := false;
        for k : 0..GROUPS-1 do
          g := ((tail % STORE) / BANKS + k) % GROUPS;
          for lane : 0..BANKS-1 do
            if !found & match[g * BANKS + lane] then
              found := true;
              first.valid := true;
              first.slot  := g * BANKS + lane;
            endif;
          endfor;
        endfor;
        pending := match;
        staged_region := region_hit;
        phase := ISSUE;
        settle_hit := false;
      elsif exists e : slot_t do pending[e] endexists then
        -- each further row is picked in a search cycle of its own
        found := false;
        for e : slot_t do
          if pending[e] & !found then
            found := true;
            first.valid := true;
            first.slot  := e;
          endif;
        endfor;
        if to_drop then phase := DROP; else phase := MERGE; endif;
      endif;

      if close_take then
        undefine read;
        read.valid := true;
        read.role  := CLOSE;
        if bypass then read.id := close_row; else read.id := close_out.row; endif;
        read.target := read.id;
        read.last   := true;
        read.expect := shadow[read.id];
        clear shadow[read.id];
      endif;

      if pop then
        s := tail % STORE;
        popped.valid  := true;
        popped.slot   := s;
        popped.origin := ring[s].origin;
        undefine ring[s];
        tail := (tail + 1) % (2*STORE);
      endif;

    case ISSUE:
      select_any := first.valid;
      if select_any then select_row := ring[first.slot].row; endif;
      store_full := fill() = STORE;
      quarantine := store_full | staged_region | (!select_any & rows_full);
      if waiting then
        -- alternative schedule, the hit holds the issue stage
        quarantine := false;
      endif;
      clear mates;
      if select_any then
        for e : slot_t do
          if stored(e) & !ring[e].region & ring[e].row = select_row then mates[e] := true; endif;
        endfor;
      endif;
      for e : slot_t do
        rest[e] := pending[e] & !mates[e] & !(select_any & e = first.slot);
      endfor;
      if select_any then target := select_row; else target := free_row; endif;
      h := staged;

      if waiting & VARIANT = 4 then
        -- the hit holds the issue stage
      elsif waiting then
        -- The hit goes back to the search, so that closes can still be
        -- issued and their rows come back.
        phase := SEARCH;
        settling := true;
        settle_hit := true;
        clear pending;
        undefine first;
        first.valid := false;
        staged_region := false;
      elsif quarantine then
        assert store_full | staged_region | !any_held() | HELD_CHECK = 0
               "hit dropped for a row while a row is held";
        assert !store_full | !expired(tail % STORE, hit[h].time)
               "hit dropped while the store holds an expired entry";
        drop(h);
        if select_any then
          undefine read;
          read.valid  := true;
          read.role   := DROPPING;
          read.id     := target;
          read.target := target;
          read.last   := true;
          read.hit    := h;
          read.expect := shadow[target];
          for k : hit_t do if shadow[target][k] then drop(k); endif; endfor;
          clear shadow[target];
          active[target] := false;
          late_clear := true;
          late_hold  := has_edge(read.expect);
          next_late  := true;
          late_row   := target;
          for e : slot_t do if mates[e] then ring[e].region := true; endif; endfor;
        endif;
        if store_full then
          if !box.active then clear box.pixels; box.active := true; endif;
          box.pixels[hit[h].pixel] := true;
          box.last := hit[h].time;
        else
          s := head % STORE;
          ring[s].hit    := h;
          ring[s].row    := target;
          ring[s].origin := target;
          ring[s].region := true;
          head := (head + 1) % (2*STORE);
        endif;
        to_drop := true;
      else
        result := single(h);
        if !select_any then
          assert !active[target] & !row_open[target] & !row_hold[target]
                 "row reused while open or held";
          assert !in_flight(target) "row reused while still referenced";
          active[target] := true;
          open_set := true;
        else
          for e : slot_t do
            if pending[e] then result := union_of(result, shadow[ring[e].row]); endif;
          endfor;
        endif;
        undefine read;
        read.valid  := true;
        read.id     := target;
        read.target := target;
        read.last   := true;
        read.hit    := h;
        read.result := result;
        if select_any then
          read.role   := FIRST;
          read.expect := shadow[target];
        else
          read.role   := OPEN;
          clear read.expect;
        endif;
        shadow[target] := union_of(shadow[target], single(h));
        op_target := target;

        s := head % STORE;
        ring[s].hit    := h;
        ring[s].row    := target;
        ring[s].origin := target;
        ring[s].region := false;
        newest[target] := s;
        head := (head + 1) % (2*STORE);
        to_drop := false;
      endif;
      if !waiting then
        pending := rest;
        undefine first;
        first.valid := false;
        staged_region := false;
        if !exists e : slot_t do rest[e] endexists then
          undefine op_target;
          undefine staged;
        endif;
        phase := SEARCH;
      endif;

    case MERGE:
      select_row := ring[first.slot].row;
      assert active[select_row] "merged row not open";
      for e : slot_t do
        mates[e] := stored(e) & !ring[e].region & ring[e].row = select_row;
        rest[e]  := pending[e] & !mates[e] & e != first.slot;
      endfor;
      undefine read;
      read.valid  := true;
      read.role   := MORE;
      read.id     := select_row;
      read.target := op_target;
      read.last   := true;
      read.hit    := staged;
      read.expect := shadow[select_row];
      shadow[op_target] := union_of(shadow[op_target], shadow[select_row]);
      read.result := shadow[op_target];
      clear shadow[select_row];
      active[select_row] := false;
      -- relabel lands a cycle later, when nothing reads the row fields
      for e : slot_t do if mates[e] then ring[e].row := op_target; endif; endfor;
      late_clear := true;
      next_late  := true;
      late_row   := select_row;
      pending := rest;
      undefine first;
      first.valid := false;
      if !exists e : slot_t do rest[e] endexists then
        undefine op_target;
        undefine staged;
      endif;
      phase := SEARCH;

    case DROP:
      select_row := ring[first.slot].row;
      assert active[select_row] "dropped row not open";
      for e : slot_t do
        mates[e] := stored(e) & !ring[e].region & ring[e].row = select_row;
        rest[e]  := pending[e] & !mates[e] & e != first.slot;
      endfor;
      undefine read;
      read.valid  := true;
      read.role   := DROPPING;
      read.id     := select_row;
      read.target := select_row;
      read.last   := true;
      read.hit    := staged;
      read.expect := shadow[select_row];
      for k : hit_t do if shadow[select_row][k] then drop(k); endif; endfor;
      clear shadow[select_row];
      active[select_row] := false;
      for e : slot_t do if mates[e] then ring[e].region := true; endif; endfor;
      late_clear := true;
      late_hold  := has_edge(read.expect);
      next_late  := true;
      late_row   := select_row;
      pending := rest;
      undefine first;
      first.valid := false;
      if !exists e : slot_t do rest[e] endexists then
        undefine staged;
      endif;
      phase := SEARCH;
    endswitch;

    -- ------------------------------------------------------------ table read, no forwarding
    -- The read is sampled at the edge that also takes this cycle's write,
    -- and gets the old row.
    if read.valid & read.role != OPEN then
      read.data := old_table[read.id];
      assert read.data = read.expect "stale read";
    elsif read.valid then
      clear read.data;
    endif;
    issued := read;
    if write then table[write_row] := write_data; endif;

    -- ------------------------------------------------------------ output and releases
    leave := false;
    if out_count > 0 & output[0].wait = 0 & (ready | STALL = 0) then
      leave := true;
      left_row := output[0].row;
      for k : 0..CREDITS-2 do output[k] := output[k + 1]; endfor;
      out_count := out_count - 1;
      undefine output[out_count];
    endif;
    for k : 0..CREDITS-1 do
      if k < out_count & output[k].wait > 0 then output[k].wait := output[k].wait - 1; endif;
    endfor;

    freed := false;
    if poison_count > 0 & poison[0].wait = 0 & (ready | STALL = 0) then
      freed := true;
      freed_row := poison[0].row;
      for k : row_t do
        if k + 1 < poison_count then poison[k] := poison[k + 1]; endif;
      endfor;
      poison_count := poison_count - 1;
      undefine poison[poison_count];
    endif;
    for k : row_t do
      if k < poison_count & poison[k].wait > 0 then poison[k].wait := poison[k].wait - 1; endif;
    endfor;
    -- a dropped row with an edge hit waits for its POISON words
    if late.hold_set then
      assert poison_count < ROWS "poison queue overflow";
      poison[poison_count].row  := late.row;
      poison[poison_count].wait := POISON_WAIT;
      poison_count := poison_count + 1;
    endif;

    -- credits and the close spacing
    if close_take & !leave then credits := credits - 1;
    elsif !close_take & leave then credits := credits + 1;
    endif;
    close_taken[1] := close_taken[0];
    close_taken[0] := close_take;

    -- close queue, first word through
    fetch := close_count > 0 & (!close_out.valid | (close_take & !bypass));
    if close_take & !bypass & !fetch then
      undefine close_out;
      close_out.valid := false;
    endif;
    if fetch then
      close_out.valid := true;
      close_out.row   := close_queue[0];
      for k : row_t do
        if k + 1 < close_count then close_queue[k] := close_queue[k + 1]; endif;
      endfor;
      close_count := close_count - 1;
      undefine close_queue[close_count];
    endif;
    if close_push & !bypass then
      assert close_count < ROWS "close queue overflow";
      close_queue[close_count] := close_row;
      close_count := close_count + 1;
    endif;

    -- ------------------------------------------------------------ row flags
    for i : row_t do
      row_free[i] := !(old_open[i] | old_hold[i]) |
                     (release[0].valid & release[0].row = i) |
                     (release[1].valid & release[1].row = i);
    endfor;
    rows_full := forall i : row_t do !row_free[i] endforall;
    found := false;
    free_row := 0;
    for i : row_t do
      if row_free[i] & !found then found := true; free_row := i; endif;
    endfor;

    for i : row_t do
      if late.open_clear & late.row = i then row_open[i] := false; endif;
      if late.hold_set & late.row = i then row_hold[i] := true; endif;
      if (release[0].valid & release[0].row = i) | (release[1].valid & release[1].row = i) then
        row_hold[i] := false;
      endif;
    endfor;
    if close_push then
      row_open[close_row] := false;
      row_hold[close_row] := true;
    endif;
    if open_set then row_open[target] := true; endif;

    if next_late then
      late.open_clear := late_clear;
      late.hold_set   := late_hold;
      late.row        := late_row;
    else
      undefine late;
      late.open_clear := false;
      late.hold_set   := false;
    endif;

    undefine release;
    release[0].valid := leave;
    if leave then release[0].row := left_row; endif;
    release[1].valid := freed;
    if freed then release[1].row := freed_row; endif;
    for i : row_t do
      if !row_open[i] then undefine newest[i]; endif;
    endfor;
  end;
endruleset;

-- ---------------------------------------------------------------- end of run
-- A finished run starts again, so that a state which only repeats itself
-- is a deadlock to the verifier.
rule "run ends"
  finished()
==>
begin
  reset();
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

-- a hit taken from the sorter and not yet issued
function searching(h : hit_t) : boolean;
begin
  return !isundefined(staged) & (settle_hit | phase = ISSUE) & staged = h;
end;

invariant "every live hit in exactly one open row or close"
  forall h : hit_t do
    (hit[h].fate = LIVE & holders(h) = 1 & !searching(h)) |
    (hit[h].fate = LIVE & holders(h) = 0 & searching(h)) |
    (hit[h].fate != LIVE & holders(h) = 0)
  endforall;

invariant "every live entry names an open row that holds its hit"
  forall e : slot_t do
    (stored(e) & !ring[e].region) ->
      (active[ring[e].row] & shadow[ring[e].row][ring[e].hit] &
       hit[ring[e].hit].fate = LIVE)
  endforall;

invariant "an open row is open in the row flags"
  forall i : row_t do
    active[i] -> (row_open[i] & !row_hold[i])
  endforall;

invariant "the newest slot of an open row names its latest live entry"
  forall i : row_t do
    active[i] ->
      ((popped.valid & popped.origin = i & newest[i] = popped.slot) |
       exists e : slot_t do
         stored(e) & !ring[e].region & ring[e].row = i & e = newest[i] &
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

liveness "run can always finish"
  FINISH = 0 | finished();
