-- SIZES
const
  ENTRIES: 4;
  WIDTH: 4;                   -- region columns
  HEIGHT: 3;                  -- region rows
  SEPARATION: 1;              -- drop within this distance, as 16
  MOVE_COUNT: 2;              -- scored events per move, as 32
  LATENCY: 8;                 -- commit no earlier than w + LATENCY, as 32
  DEPTH: 6;                   -- report FIFO entries, as 32
  GAP_LIMIT: 6;               -- slots a due warp may wait
  DRAIN_LIMIT: 4;             -- cycles a drop report may wait while reports drain
  FAULT: 0;                   -- 0, or the number of a broken variant

type
  phase_t: 0..4;
  entry_t: 0..ENTRIES-1;
  rank_t: 0..ENTRIES-1;
  x_t: 0..WIDTH-1;
  y_t: 0..HEIGHT-1;
  warped_t: -2..WIDTH+1;      -- x after a move or a warp, before the region check
  row_t: -1..HEIGHT;
  shift_t: -1..1;
  count_t: 0..MOVE_COUNT-1;
  fill_t: 0..DEPTH+2;
  outcome_t: enum { NOTHING, SCORE, SPAWN };

  track_t: record
    valid: boolean;
    pending: boolean;         -- owes a drop report
    x: warped_t;
    y: row_t;
    rank: rank_t;             -- birth order among valid tracks, 0 oldest
    count: count_t;
    shadow: warped_t;         -- warped x
    current: boolean;         -- shadow computed from the present x
    owed: 0..2;               -- drops not yet reported, for the checks
  end;

var
  phase: phase_t;
  table: array [entry_t] of track_t;

  -- events
  accepted: boolean;          -- an event was accepted in the last phase-0 cycle
  checked: boolean;           -- an event is between its check and T + 4
  outcome: outcome_t;
  target: entry_t;            -- scored track
  spawn_x: x_t;
  spawn_y: y_t;
  moving: boolean;            -- a move is due in T + 7
  move_entry: entry_t;
  cancelled: boolean;
  moved: boolean;             -- the move was written in phase 2
  patch_next: boolean;
  spawn_written: boolean;     -- spawn or move write in this slot
  committed_since_check: boolean;

  -- report FIFO
  fill: fill_t;
  reserved: fill_t;
  event_room: boolean;        -- registered, from the start of this cycle
  ready: boolean;             -- ev_ready for the next cycle

  -- warp
  warping: boolean;
  age: 0..LATENCY;
  warp_shift: shift_t;
  squeeze: boolean;
  overdue: 0..GAP_LIMIT+1;    -- phase-4 cycles passed while due
  drop_wait: 0..7;            -- cycles a drop report waited while reports drain
  latched: boolean;
  ready_input: boolean;       -- trk_ready in this cycle
  warp_input: 0..3;           -- warp offered in this cycle, 0 for none
  ready_held: boolean;        -- trk_ready held at 1 in this run
  warps_closed: boolean;      -- no warp offered in this run


-- GEOMETRY
function distance(ax: warped_t; ay: row_t; bx: warped_t; yb: row_t): 0..WIDTH+4;
var
  dx: 0..WIDTH+4;
  dy: 0..HEIGHT+1;
begin
  if ax > bx then dx := ax - bx; else dx := bx - ax; endif;
  if ay > yb then dy := ay - yb; else dy := yb - ay; endif;
  if dx > dy then return dx; endif;
  return dy;
end;

-- x' = round(0.75 x - 0.25) + shift when squeezed, else x + shift
function warp(x: warped_t): warped_t;
begin
  if squeeze then
    return (3 * x + 1) / 4 + warp_shift;
  endif;
  return x + warp_shift;
end;

function inside(x: warped_t): boolean;
begin
  return x >= 0 & x < WIDTH;
end;

function separated(): boolean;
begin
  for i: entry_t do
    for j: entry_t do
      if i < j & table[i].valid & table[j].valid then
        if distance(table[i].x, table[i].y, table[j].x, table[j].y) <= SEPARATION then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function valid_count(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for i: entry_t do
    if table[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;


-- TABLE CHANGES
-- Clears the valid bit and keeps the entry until its report has left.
procedure drop(e: entry_t);
var
  r: rank_t;
begin
  assert table[e].valid "drop of a track that is not valid";
  r := table[e].rank;
  for i: entry_t do
    if table[i].valid & table[i].rank > r then
      table[i].rank := table[i].rank - 1;
    endif;
  endfor;
  table[e].valid := false;
  table[e].pending := true;
  table[e].owed := table[e].owed + 1;
  undefine table[e].rank;
  undefine table[e].count;
  undefine table[e].shadow;
  table[e].current := true;
  if moving & move_entry = e then
    cancelled := true;
  endif;
end;

procedure free_entry(e: entry_t);
begin
  table[e].pending := false;
  undefine table[e].x;
  undefine table[e].y;
end;

procedure release();
begin
  assert reserved > 0 "release without a reservation";
  reserved := reserved - 1;
end;

procedure push_reserved();
begin
  assert reserved > 0 "report without a reservation";
  reserved := reserved - 1;
  fill := fill + 1;
end;


-- SHADOW
-- One track a cycle, the lowest stale entry first.
procedure compute_shadow();
begin
  if warping then
    for i: entry_t do
      if !table[i].current then
        table[i].shadow := warp(table[i].x);
        table[i].current := true;
        return;
      endif;
    endfor;
  endif;
end;

procedure stale(e: entry_t);
begin
  if warping & (FAULT != 3 | !table[e].valid) then
    table[e].current := false;
  endif;
end;

-- Commit from the shadows, checked against the warp of the table as it
-- stands at the start of the cycle.
procedure commit();
var
  start: array [entry_t] of boolean;
  expect_valid: array [entry_t] of boolean;
  dropping: array [entry_t] of boolean;
begin
  for i: entry_t do
    start[i] := table[i].valid;
  endfor;

  for i: entry_t do
    expect_valid[i] := false;
    if start[i] then
      expect_valid[i] := inside(warp(table[i].x));
      for j: entry_t do
        if start[j] & j != i then
          if table[j].rank < table[i].rank
             & distance(warp(table[i].x), table[i].y, warp(table[j].x), table[j].y) <= SEPARATION then
            expect_valid[i] := false;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  for i: entry_t do
    if start[i] then
      assert table[i].shadow = warp(table[i].x) "commit uses a stale shadow";
    endif;
  endfor;

  for i: entry_t do
    dropping[i] := false;
    if start[i] then
      dropping[i] := !inside(table[i].shadow);
      for j: entry_t do
        if j != i & start[j] then
          if table[j].rank < table[i].rank
             & distance(table[i].shadow, table[i].y, table[j].shadow, table[j].y) <= SEPARATION then
            dropping[i] := true;
          endif;
        elsif j != i & FAULT = 4 & table[j].pending then
          -- closeness taken from a track dropped before the commit
          if distance(table[i].shadow, table[i].y, warp(table[j].x), table[j].y) <= SEPARATION then
            dropping[i] := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  for i: entry_t do
    if start[i] then
      if dropping[i] then
        drop(i);
      else
        table[i].x := table[i].shadow;
        undefine table[i].shadow;
      endif;
    endif;
  endfor;

  for i: entry_t do
    assert table[i].valid = expect_valid[i] "commit drops the wrong tracks";
  endfor;

  warping := false;
  undefine warp_shift;
  undefine squeeze;
  age := 0;
  overdue := 0;
  committed_since_check := true;
end;


-- ONE CYCLE
function bit(mask: 0..15; i: entry_t): boolean;
var
  m: 0..15;
  k: 0..ENTRIES;
begin
  m := mask;
  k := i;
  while k > 0 do
    m := m / 2;
    k := k - 1;
  end;
  return m % 2 = 1;
end;

-- The arguments are the choices of the environment in this cycle.
procedure step(valid_event: boolean; choice: 0..16;
               move_x: shift_t; move_y: shift_t; idle: 0..15);
var
  free: 0..DEPTH+2;
  pushed: boolean;
  drop_pushed: boolean;
  found: boolean;
  dropping: array [entry_t] of boolean;
  accept_now: boolean;
  lowest: entry_t;
  m: entry_t;
  owing: array [entry_t] of boolean;
  report_ready: boolean;
  warp_choice: 0..3;
  leaving: boolean;
  drop_margin: 1..3;
begin
  report_ready := ready_input;
  warp_choice := warp_input;
  latched := false;
  undefine ready_input;
  undefine warp_input;
  for i: entry_t do
    owing[i] := table[i].pending & !table[i].valid;
  endfor;
  if fill + reserved < DEPTH then free := DEPTH - fill - reserved; else free := 0; endif;
  leaving := report_ready & fill > 0;
  pushed := false;
  accept_now := false;

  switch phase
  case 0:
    -- check of the event accepted a slot ago
    committed_since_check := false;
    spawn_written := false;
    if accepted then
      checked := true;
      if choice = 0 then
        outcome := NOTHING;
      elsif choice <= ENTRIES then
        outcome := SCORE;
        target := choice - 1;
      else
        outcome := SPAWN;
        spawn_x := (choice - ENTRIES - 1) % WIDTH;
        spawn_y := (choice - ENTRIES - 1) / WIDTH;
      endif;
    endif;
    accepted := false;

    -- ingress
    accept_now := ready & valid_event & !patch_next;
    patch_next := false;

    if FAULT = 1 & warping & age = LATENCY then
      commit();
    endif;

  case 1:
    -- spawn write
    if checked & outcome = SPAWN then
      assert !committed_since_check "spawn written after a commit that its check did not see";
      found := false;
      for i: entry_t do
        if !found & !table[i].valid & (!table[i].pending | FAULT = 2) then
          found := true;
          lowest := i;
        endif;
      endfor;
      if found then
        assert table[lowest].owed = 0 "entry reused before its drop report";
        table[lowest].valid := true;
        table[lowest].pending := false;
        table[lowest].x := spawn_x;
        table[lowest].y := spawn_y;
        table[lowest].rank := valid_count() - 1;
        table[lowest].count := 0;
        table[lowest].current := true;
        stale(lowest);
        push_reserved();
        pushed := true;
        patch_next := true;
        spawn_written := true;
      else
        outcome := NOTHING;
      endif;
      undefine spawn_x;
      undefine spawn_y;
    endif;

  case 2:
    -- move write
    if moving then
      if cancelled then
        release();
      else
        m := move_entry;
        table[m].x := table[m].x + move_x;
        table[m].y := table[m].y + move_y;
        table[m].count := 0;
        stale(m);
        push_reserved();
        pushed := true;
        spawn_written := true;
        moved := true;
      endif;
    endif;

  case 3:
    -- drops after the move, then inactivity drops
    for i: entry_t do
      dropping[i] := table[i].valid & bit(idle, i);
    endfor;
    if moved then
      m := move_entry;
      if !inside(table[m].x) | table[m].y < 0 | table[m].y >= HEIGHT then
        dropping[m] := true;
      endif;
      for i: entry_t do
        if i != m & table[i].valid then
          if distance(table[i].x, table[i].y, table[m].x, table[m].y) <= SEPARATION then
            if table[i].rank > table[m].rank then
              dropping[i] := true;
            else
              dropping[m] := true;
            endif;
          endif;
        endif;
      endfor;
    endif;
    if moving then
      moving := false;
      moved := false;
      cancelled := false;
      undefine move_entry;
    endif;
    for i: entry_t do
      if dropping[i] then drop(i); endif;
    endfor;

  case 4:
    -- score add of the event checked in phase 0
    if checked then
      if outcome = SCORE then
        if table[target].valid & table[target].count = MOVE_COUNT - 1 then
          moving := true;
          move_entry := target;
          cancelled := false;
        elsif table[target].valid then
          table[target].count := table[target].count + 1;
          release();
        else
          release();
        endif;
      elsif outcome = NOTHING then
        release();
      endif;
      checked := false;
      undefine outcome;
      undefine target;
    endif;

    -- warp commit
    if warping & age = LATENCY & (!spawn_written | FAULT = 5) & FAULT != 1 then
      commit();
    elsif warping & age = LATENCY then
      overdue := overdue + 1;
    endif;
  endswitch;

  -- pending drop report, the lowest entry first, from the next cycle on
  -- free is fifo_drop_room's count from the end of the last cycle. It misses
  -- a reservation counted in this cycle, so a drop keeps one entry more in
  -- hand than an event.
  if FAULT = 7 then
    drop_margin := 1;
  elsif FAULT = 8 then
    drop_margin := 2;
  else
    drop_margin := 3;
  endif;
  drop_pushed := false;
  if !pushed & free >= drop_margin then
    for i: entry_t do
      if !drop_pushed & owing[i] then
        drop_pushed := true;
        table[i].owed := table[i].owed - 1;
        free_entry(i);
        fill := fill + 1;
      endif;
    endfor;
  endif;

  -- report port, an entry pushed in this cycle leaves no earlier than the next
  if leaving then
    fill := fill - 1;
  endif;
  found := false;
  for i: entry_t do
    if table[i].pending then found := true; endif;
  endfor;
  if found & report_ready & !drop_pushed then
    if drop_wait < 7 then drop_wait := drop_wait + 1; endif;
  else
    drop_wait := 0;
  endif;

  -- reservation, counted in the cycle after acceptance (fifo_reserve)
  if phase = 1 & accepted then
    reserved := reserved + 1;
  endif;
  if accept_now then
    accepted := true;
  endif;

  -- warp ingress and shadow engine
  compute_shadow();
  if warping & age < LATENCY then
    age := age + 1;
  endif;
  if !warping & warp_choice > 0 then
    warping := true;
    age := 0;
    -- +1, -1, or the squeeze alone
    if warp_choice = 1 then
      warp_shift := 1;
    elsif warp_choice = 2 then
      warp_shift := -1;
    else
      warp_shift := 0;
    endif;
    squeeze := warp_choice = 3;
    for i: entry_t do
      table[i].current := !table[i].valid;
    endfor;
  endif;

  -- registered room flags; ev_ready can be 1 only in phase 0
  ready := event_room & phase = 4;
  if FAULT = 6 then
    event_room := fill + reserved + 1 <= DEPTH;
  else
    event_room := fill + reserved + 2 <= DEPTH;
  endif;

  phase := (phase + 1) % 5;
end;


-- CHOICES
-- Irrelevant choices are pinned to one value to keep the branching down.
function check_allowed(choice: 0..16): boolean;
var
  x: x_t;
  y: y_t;
begin
  if !accepted then return choice = 0; endif;
  if choice = 0 then return true; endif;
  if choice <= ENTRIES then return table[choice - 1].valid; endif;
  if choice > ENTRIES + WIDTH * HEIGHT then return false; endif;
  x := (choice - ENTRIES - 1) % WIDTH;
  y := (choice - ENTRIES - 1) / WIDTH;
  for i: entry_t do
    if table[i].valid then
      if distance(table[i].x, table[i].y, x, y) <= SEPARATION then return false; endif;
    endif;
  endfor;
  return true;
end;

function idle_allowed(idle: 0..15): boolean;
begin
  for i: entry_t do
    if bit(idle, i) & !table[i].valid then return false; endif;
  endfor;
  return true;
end;

-- Port inputs are latched first, so each cycle rule carries only the
-- choices of its own phase.
ruleset report_ready: boolean; warp_choice: 0..3 do
  rule "port inputs"
    !latched
    & (report_ready | (fill > 0 & !ready_held))
    & ((!warping & !warps_closed) | warp_choice = 0)
  ==>
  begin
    latched := true;
    ready_input := report_ready;
    warp_input := warp_choice;
  end;
end;

ruleset valid_event: boolean; choice: 0..16 do
  rule "phase 0"
    latched & phase = 0
    & (valid_event -> (ready & !patch_next))
    & check_allowed(choice)
  ==>
  begin
    step(valid_event, choice, 0, 0, 0);
  end;
end;

ruleset move_x: shift_t; move_y: shift_t do
  rule "phase 2"
    latched & phase = 2
    & ((moving & !cancelled) | (move_x = 0 & move_y = 0))
  ==>
  begin
    step(false, 0, move_x, move_y, 0);
  end;
end;

ruleset idle: 0..15 do
  rule "phase 3"
    latched & phase = 3 & idle_allowed(idle)
  ==>
  begin
    step(false, 0, 0, 0, idle);
  end;
end;

rule "phase 1 or 4"
  latched & (phase = 1 | phase = 4)
==>
begin
  step(false, 0, 0, 0, 0);
end;


-- START
procedure reset();
begin
  phase := 0;
  for i: entry_t do
    table[i].valid := false;
    table[i].pending := false;
    table[i].current := true;
    table[i].owed := 0;
    undefine table[i].x;
    undefine table[i].y;
    undefine table[i].rank;
    undefine table[i].count;
    undefine table[i].shadow;
  endfor;
  accepted := false;
  checked := false;
  moving := false;
  moved := false;
  cancelled := false;
  patch_next := false;
  spawn_written := false;
  committed_since_check := false;
  fill := 0;
  reserved := 0;
  event_room := true;
  ready := false;
  warping := false;
  age := 0;
  overdue := 0;
  drop_wait := 0;
  latched := false;
  ready_held := false;
  warps_closed := false;
end;

procedure place(e: entry_t; x: x_t; y: y_t; rank: rank_t; count: count_t);
begin
  table[e].valid := true;
  table[e].x := x;
  table[e].y := y;
  table[e].rank := rank;
  table[e].count := count;
end;

startstate "after reset"
begin
  reset();
end;

-- Four tracks with the oldest one event short of its move and an event
-- waiting for its check, which lets the bounded search reach a move that
-- drops two tracks while a squeeze warp is pending. Reports always drain
-- here, because backpressure on top of this start does not end in time.
startstate "four tracks"
begin
  reset();
  ready_held := true;
  place(0, 0, 0, 0, MOVE_COUNT - 1);
  place(1, 2, 0, 1, 0);
  place(2, 1, 2, 2, 0);
  place(3, 3, 2, 3, 0);
  accepted := true;
  reserved := 1;
  ready := true;
end;

-- Three tracks and a FIFO with one reserved and two free entries, so
-- fifo_event_room is 1 and fifo_drop_room is 0. The waiting event completes
-- the oldest track's move while the other two can fall inactive. No warp is
-- offered, to keep the run short.
startstate "three tracks, FIFO near full"
begin
  reset();
  warps_closed := true;
  fill := DEPTH - 3;
  place(0, 0, 0, 0, MOVE_COUNT - 1);
  place(1, 2, 0, 1, 0);
  place(2, 0, 2, 2, 0);
  accepted := true;
  reserved := 1;
  ready := true;
end;

-- One track with a warp of +1 due in the next slot and an event waiting for
-- its check, for a corner checked next to the commit.
startstate "warp due"
begin
  reset();
  place(0, 0, 1, 0, 0);
  warping := true;
  warp_shift := 1;
  squeeze := false;
  age := LATENCY - 5;
  table[0].shadow := 1;
  accepted := true;
  reserved := 1;
  ready := true;
end;


-- PROPERTIES
invariant "tracks stay separated at every check"
  phase = 0 -> separated();

-- An event accepted in the last cycle has its entry although it is not
-- counted yet.
invariant "reservations fit the report FIFO"
  fill + reserved + (phase = 1 & accepted ? 1 : 0) <= DEPTH;

invariant "every drop is reported once"
  forall i: entry_t do table[i].owed <= 1 end;

invariant "a due warp commits"
  overdue <= GAP_LIMIT;

invariant "a drop report leaves while reports drain"
  drop_wait <= DRAIN_LIMIT;

