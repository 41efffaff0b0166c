-- SIZES
const
  BANKS: 4;
  COLUMNS_PER_BANK: 2;
  WORDS_PER_COLUMN: 2;
  ROWS_PER_WORD: 2;
  WINDOW_RADIUS: 2;           -- half the banks, as 4 is half of 8
  TICKS: 3;                   -- tick modulus
  R: 1;                       -- newest window of the merge order
  CHECK_SLOTS: 1;             -- T = a + 5 * CHECK_SLOTS
  FAULT: 0;                   -- 0, or the number of a broken variant

  WIDTH: BANKS * COLUMNS_PER_BANK;
  HEIGHT: WORDS_PER_COLUMN * ROWS_PER_WORD;
  WORDS_PER_BANK: COLUMNS_PER_BANK * WORDS_PER_COLUMN;
  EMPTY: 0;

type
  phase_t: 0..4;
  column_t: 0..WIDTH-1;
  row_t: 0..HEIGHT-1;
  offset_t: -WIDTH..2*WIDTH;
  bank_t: 0..BANKS-1;
  address_t: 0..WORDS_PER_BANK-1;
  word_index_t: 0..WORDS_PER_COLUMN-1;
  pixel_t: 0..ROWS_PER_WORD-1;
  tick_t: 0..TICKS-1;
  code_t: 0..2*TICKS-1;       -- polarity * TICKS + tick, 0 is empty
  word_t: array [pixel_t] of code_t;
  load_t: array [bank_t] of 0..8;
  kind_t: enum { IDLE, EVENT, OUTSIDE, PATCH };

  slot_t: record
    kind: kind_t;
    x: column_t;
    y: row_t;
    code: code_t;             -- only while its own word is the followed word
    own: word_t;              -- own word as read in a + 3, same condition
  end;

var
  phase: phase_t;
  sweep: 0..WORDS_PER_BANK;   -- next word to clear, WORDS_PER_BANK when done
  fresh: boolean;             -- no acceptance since the reset
  current: slot_t;            -- slot that began in the last phase-0 cycle
  previous: slot_t;           -- the slot before it
  checks: array [1..CHECK_SLOTS] of boolean;
  patch_next: boolean;
  patch_x: column_t;
  gap: 0..CHECK_SLOTS+3;      -- phase-0 cycles without acceptance after the sweep

  followed_bank: bank_t;
  followed_address: address_t;
  memory: word_t;             -- the followed word in its bank
  reference: word_t;          -- the same word after every retired event


-- MERGE ORDER
function tick_of(c: code_t): tick_t;
begin
  return c % TICKS;
end;

function make_code(polarity: 0..1; tick: tick_t): code_t;
begin
  return polarity * TICKS + tick;
end;

-- Merge as the bank slice does it: overwrite an empty or older pixel.
function merge(w: word_t; p: pixel_t; c: code_t): word_t;
var
  result: word_t;
  d: tick_t;
begin
  result := w;
  d := (tick_of(w[p]) - tick_of(c) + TICKS) % TICKS;
  if w[p] = EMPTY | d > R | (FAULT = 3 & d = R) then
    result[p] := c;
  endif;
  return result;
end;

-- The order of the interface: key (d - R - 1) mod TICKS, larger is newer,
-- empty below everything, ties keep the stored pixel.
function key(s: code_t; e: tick_t): tick_t;
begin
  return ((tick_of(s) - e + TICKS) % TICKS - R - 1 + 2 * TICKS) % TICKS;
end;

function newest(w: word_t; p: pixel_t; c: code_t): word_t;
var
  result: word_t;
begin
  result := w;
  if w[p] = EMPTY then
    result[p] := c;
  elsif key(c, tick_of(c)) > key(w[p], tick_of(c)) then
    result[p] := c;
  endif;
  return result;
end;

function is_empty(w: word_t): boolean;
begin
  for p: pixel_t do
    if w[p] != EMPTY then return false; endif;
  endfor;
  return true;
end;


-- ADDRESSING
function followed(column: offset_t; word: word_index_t): boolean;
begin
  return column >= 0 & column < WIDTH
       & column % BANKS = followed_bank
       & (column / BANKS) * WORDS_PER_COLUMN + word = followed_address;
end;

function own_word(y: row_t): word_index_t;
begin
  return y / ROWS_PER_WORD;
end;

function corner_range(x: column_t; y: row_t): boolean;
begin
  return x >= WINDOW_RADIUS & x < WIDTH - WINDOW_RADIUS
       & y >= 1 & y < HEIGHT - 1;
end;

-- Expected word for a read of slot s: the reference plus the events
-- accepted before s and not yet retired.
function before_current(): word_t;
begin
  if previous.kind = EVENT then
    if followed(previous.x, own_word(previous.y)) then
      return newest(reference, previous.y % ROWS_PER_WORD, previous.code);
    endif;
  endif;
  return reference;
end;


-- BANK ACCESSES
procedure read(var load: load_t; column: offset_t; word: word_index_t; expect: word_t);
begin
  if column >= 0 & column < WIDTH then
    load[column % BANKS] := load[column % BANKS] + 1;
    if followed(column, word) then
      assert memory = expect "read misses an earlier event or sees a later one";
    endif;
  endif;
end;

procedure event_access(var load: load_t; var s: slot_t; k: 0..9; expect: word_t);
var
  word: word_index_t;
  other: word_index_t;
  written: word_t;
begin
  word := own_word(s.y);
  other := WORDS_PER_COLUMN - 1 - word;

  -- own word and its second word
  if k = 3 then
    read(load, s.x, word, expect);
    if followed(s.x, word) then s.own := memory; endif;
  endif;
  if corner_range(s.x, s.y) & (k = 4 | (FAULT = 1 & k = 6)) then
    read(load, s.x, other, expect);
  endif;

  -- write-back
  if (FAULT != 2 & k = 6) | (FAULT = 2 & k = 9) then
    load[s.x % BANKS] := load[s.x % BANKS] + 1;
    if followed(s.x, word) then
      written := merge(s.own, s.y % ROWS_PER_WORD, s.code);
      assert written = newest(expect, s.y % ROWS_PER_WORD, s.code)
        "merge does not keep the newest pixel";
      memory := written;
    endif;
  endif;

  -- window columns
  if corner_range(s.x, s.y) then
    if k = 3 | k = 4 then
      read(load, s.x - WINDOW_RADIUS, k - 3, expect);
      for d: 1..WINDOW_RADIUS-1 do
        read(load, s.x - d, k - 3, expect);
        read(load, s.x + d, k - 3, expect);
      endfor;
    endif;
    if k = 5 | k = 6 then
      read(load, s.x + WINDOW_RADIUS, k - 5, expect);
    endif;
  endif;
end;

procedure patch_access(var load: load_t; s: slot_t; k: 0..9; expect: word_t);
var
  low: offset_t;
  column: offset_t;
begin
  if k >= 3 & k <= 6 then
    low := s.x - BANKS;
    for b: bank_t do
      column := low + (b - low + 2 * BANKS) % BANKS;
      if k >= 5 then column := column + BANKS; endif;
      read(load, column, (k - 3) % 2, expect);
    endfor;
  endif;
end;

procedure slot_access(var load: load_t; var s: slot_t; k: 0..9; expect: word_t);
begin
  if s.kind = EVENT then
    event_access(load, s, k, expect);
  elsif s.kind = PATCH then
    patch_access(load, s, k, expect);
  endif;
end;

procedure clear_slot(var s: slot_t);
begin
  s.kind := IDLE;
  undefine s.x;
  undefine s.y;
  undefine s.code;
  undefine s.own;
end;

procedure retire();
begin
  if previous.kind = EVENT then
    if followed(previous.x, own_word(previous.y)) then
      reference := newest(reference, previous.y % ROWS_PER_WORD, previous.code);
    endif;
  endif;
  clear_slot(previous);
end;

-- One clock cycle of the banks, then the phase advances.
procedure cycle();
var
  load: load_t;
  expect: word_t;
begin
  for b: bank_t do load[b] := 0; endfor;

  -- clear sweep
  if sweep < WORDS_PER_BANK then
    for b: bank_t do load[b] := load[b] + 1; endfor;
    if followed_address = sweep & (FAULT != 4 | sweep < WORDS_PER_BANK - 1) then
      for p: pixel_t do memory[p] := EMPTY; endfor;
    endif;
    sweep := sweep + 1;
  endif;

  -- previous slot in a + 5 to a + 9, current slot in a to a + 4
  slot_access(load, previous, phase + 5, reference);
  expect := before_current();
  slot_access(load, current, phase, expect);

  for b: bank_t do
    assert load[b] <= 1 "bank has two accesses in one cycle";
  endfor;

  -- The older slot is done after a + 6, so it is folded in early to keep
  -- the state small. The late write-back variant keeps it to a + 9.
  if phase = 1 & FAULT != 2 then
    retire();
  endif;

  phase := (phase + 1) % 5;
end;

-- Phase 0: retire the older slot, shift, and decide ingress.
procedure start_slot();
var
  k: 0..CHECK_SLOTS;
begin
  retire();
  k := CHECK_SLOTS;
  while k > 1 do
    checks[k] := checks[k - 1];
    k := k - 1;
  end;
  checks[1] := false;
  if current.kind = EVENT then
    checks[1] := corner_range(current.x, current.y);
  endif;
  previous := current;
  clear_slot(current);
end;

function ingress_ready(): boolean;
begin
  return sweep = WORDS_PER_BANK & !patch_next;
end;

procedure count_gap(accepted: boolean);
begin
  if accepted then
    gap := 0;
    fresh := false;
  elsif sweep = WORDS_PER_BANK then
    gap := gap + 1;
  endif;
end;

procedure reset();
begin
  phase := 0;
  sweep := 0;
  fresh := true;
  gap := 0;
  clear_slot(current);
  clear_slot(previous);
  for k: 1..CHECK_SLOTS do checks[k] := false; endfor;
  patch_next := false;
  undefine patch_x;
  for p: pixel_t do reference[p] := EMPTY; endfor;
end;


-- START
ruleset b: bank_t; a: address_t; first: boolean; second: boolean do
  startstate "garbage before reset"
  begin
    followed_bank := b;
    followed_address := a;
    memory[0] := EMPTY;
    memory[1] := EMPTY;
    if first then memory[0] := 2 * TICKS - 1; endif;
    if second then memory[1] := 2 * TICKS - 1; endif;
    reset();
  end;
end;


-- INGRESS
ruleset x: column_t; y: row_t; polarity: 0..1; tick: tick_t do
  rule "accept event"
    phase = 0 & ingress_ready()
    & (followed(x, own_word(y)) | (polarity = 0 & tick = 1))
  ==>
  begin
    start_slot();
    current.kind := EVENT;
    current.x := x;
    current.y := y;
    if followed(x, own_word(y)) then
      if tick = 0 then
        current.code := make_code(polarity, 1);
      else
        current.code := make_code(polarity, tick);
      endif;
    endif;
    count_gap(true);
    cycle();
  end;
end;

rule "accept event outside the region"
  phase = 0 & ingress_ready()
==>
begin
  start_slot();
  current.kind := OUTSIDE;
  count_gap(true);
  cycle();
end;

rule "no acceptance"
  phase = 0 & !ingress_ready()
==>
begin
  start_slot();
  if patch_next & FAULT != 5 then
    current.kind := PATCH;
    current.x := patch_x;
    patch_next := false;
    undefine patch_x;
  endif;
  count_gap(false);
  cycle();
end;


-- SPAWNS
ruleset x: column_t do
  rule "spawn"
    phase = 1 & checks[CHECK_SLOTS] & x >= WINDOW_RADIUS & x < WIDTH - WINDOW_RADIUS
  ==>
  begin
    patch_next := true;
    patch_x := x;
    cycle();
  end;
end;

rule "cycle"
  phase != 0
==>
begin
  cycle();
end;

rule "core reset"
  true
==>
begin
  reset();
end;


-- PROPERTIES
invariant "sweep clears every word before the first acceptance"
  fresh & sweep = WORDS_PER_BANK -> is_empty(memory);

invariant "ingress waits at most one patch slot per check slot"
  gap <= CHECK_SLOTS + 1;

liveness "ingress accepts"
  phase = 1 & gap = 0 & !fresh;
