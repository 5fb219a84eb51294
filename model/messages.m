-- Ordering token messages

const
  ECO: false;
  FAULT_R1: false;
  FAULT_R2: false;
  STRAY: false;
  FAULT_E1: false;
  FAULT_D3: false;

  STATIONS: 3;
  PRIMS: 3;
  TABLE_WORDS: 2;
  WINDOW: 4;
  ORQ_DEPTH: 2;
  SLOTS: STATIONS + 1;
  STRAY_TAG: PRIMS;

type
  station_t: 0..STATIONS-1;
  hop_t: 0..STATIONS;
  prim_t: 0..PRIMS-1;
  count_t: 0..PRIMS;
  word_t: 0..TABLE_WORDS-1;
  mask_t: array [station_t] of boolean;

  slot_t: record
    valid: boolean;
    tag: prim_t;
    mask: mask_t;
    nso: boolean;
  end;

  entry_t: record
    tag: prim_t;
    mask: mask_t;
  end;

  word_state_t: record
    live: boolean;
    entry: entry_t;
  end;

  tag_fifo_t: record
    count: count_t;
    tags: array [prim_t] of prim_t;
  end;

  request_queue_t: record
    count: 0..ORQ_DEPTH;
    tags: array [0..ORQ_DEPTH-1] of count_t;
  end;

  read_state_t: enum { READ_IDLE, READ_SENT, READ_DATA };

var
  -- intake and hit pipe
  issued: count_t;
  hit_count: 0..TABLE_WORDS;
  hit_pipe: array [word_t] of entry_t;

  -- engines and request queues
  pending: array [station_t] of tag_fifo_t;
  queue: array [station_t] of request_queue_t;
  tag_error: array [station_t] of boolean;

  -- order table
  table: array [word_t] of word_state_t;

  -- ring, by position (stations, then the master)
  ring: array [hop_t] of slot_t;

  -- master
  phase: 0..SLOTS-1;
  busy: boolean;
  read_next: count_t;
  read_state: read_state_t;
  read_data: entry_t;
  window_count: 0..WINDOW;
  window: array [0..WINDOW-1] of entry_t;
  retired: count_t;

  -- CONTROL register
  run_retire_off: boolean;

  -- checker
  owners: array [prim_t] of mask_t;
  released: array [prim_t] of mask_t;
  off_steps: 0..SLOTS;
  stray_engine: 0..STATIONS;
  stray_answered: count_t;

-- Mask helpers

function empty_mask(m: mask_t): boolean;
begin
  return forall i: station_t do !m[i] end;
end;

function one_hot(m: mask_t): boolean;
begin
  return exists i: station_t do m[i] & forall j: station_t do j = i | !m[j] end end;
end;

function same_mask(a: mask_t; b: mask_t): boolean;
begin
  return forall i: station_t do a[i] = b[i] end;
end;

function only_bit(m: mask_t; s: station_t): boolean;
begin
  return forall i: station_t do m[i] = (i = s) end;
end;

function fully_released(p: prim_t): boolean;
begin
  return forall i: station_t do !owners[p][i] | released[p][i] end;
end;

-- Tag FIFO helpers

procedure push_tag(var f: tag_fifo_t; t: prim_t);
begin
  assert f.count < PRIMS "tag FIFO overflow";
  f.tags[f.count] := t;
  f.count := f.count + 1;
end;

procedure pop_tag(var f: tag_fifo_t);
begin
  for n := 0 to PRIMS - 2 do
    if n + 1 < f.count then
      f.tags[n] := f.tags[n + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.tags[f.count];
end;

procedure pop_request(s: station_t);
begin
  for n := 0 to ORQ_DEPTH - 2 do
    if n + 1 < queue[s].count then
      queue[s].tags[n] := queue[s].tags[n + 1];
    end;
  end;
  queue[s].count := queue[s].count - 1;
  undefine queue[s].tags[queue[s].count];
end;

-- Release to the counter unit

-- The release pipes have equal depth, so the order of these calls is the
-- order the counter unit sees.
procedure release(s: station_t; p: prim_t);
begin
  assert p >= retired & p < issued "release of an entry that is not in flight";
  assert owners[p][s] "release by an engine that does not own the entry";
  assert !released[p][s] "second release by one owner";
  for q := 0 to PRIMS - 1 do
    if q >= retired & q < p then
      assert fully_released(q) "release ahead of an older entry";
    end;
  end;
  released[p][s] := true;
end;

-- Master retirement

procedure retire_head();
begin
  assert window_count > 0 "retire with an empty window";
  assert window[0].tag = retired "retire out of order";
  assert fully_released(retired) "retire with an owner not released";

  table[retired % TABLE_WORDS].live := false;
  undefine table[retired % TABLE_WORDS].entry;
  undefine owners[retired];
  undefine released[retired];
  retired := retired + 1;

  for n := 0 to WINDOW - 2 do
    if n + 1 < window_count then
      window[n] := window[n + 1];
    end;
  end;
  window_count := window_count - 1;
  undefine window[window_count];
end;

procedure load_head(var s: slot_t);
begin
  s.valid := true;
  s.tag := window[0].tag;
  s.mask := window[0].mask;
  s.nso := ECO & !run_retire_off & one_hot(window[0].mask) & window_count > 1;
  if s.nso then
    s.nso := same_mask(window[0].mask, window[1].mask);
  end;
  busy := true;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.mask;
  undefine s.nso;
end;

startstate
begin
  undefine hit_pipe;
  undefine pending;
  undefine queue;
  undefine table;
  undefine ring;
  undefine window;
  undefine read_data;
  undefine owners;
  undefine released;
  undefine off_steps;

  issued := 0;
  hit_count := 0;
  for i: station_t do
    pending[i].count := 0;
    queue[i].count := 0;
    tag_error[i] := false;
  end;
  for w: word_t do
    table[w].live := false;
  end;

  -- Reset every slot to invalid. The master output slot is the token.
  for h: hop_t do
    clear_slot(ring[h]);
  end;

  phase := 0;
  busy := false;
  read_next := 0;
  read_state := READ_IDLE;
  window_count := 0;
  retired := 0;
  run_retire_off := false;
  stray_engine := STATIONS;
  stray_answered := PRIMS;
end;

-- Intake

ruleset m0: boolean; m1: boolean; m2: boolean do
  rule "intake accepts an ordered primitive"
    issued < PRIMS & issued - retired < TABLE_WORDS
  ==>
  var mask: mask_t;
  begin
    mask[0] := m0;
    mask[1] := m1;
    mask[2] := m2;
    owners[issued] := mask;
    for i: station_t do
      released[issued][i] := false;
    end;

    assert hit_count < TABLE_WORDS "hit pipe overflow";
    hit_pipe[hit_count].tag := issued;
    hit_pipe[hit_count].mask := mask;
    hit_count := hit_count + 1;

    for i: station_t do
      if mask[i] then
        push_tag(pending[i], issued);
      end;
    end;
    issued := issued + 1;
  end;
end;

-- Table writer

rule "writer stores an entry"
  hit_count > 0
==>
var word: word_t;
begin
  word := hit_pipe[0].tag % TABLE_WORDS;
  assert !table[word].live "write to a word that holds an unretired entry";
  table[word].live := true;
  table[word].entry := hit_pipe[0];

  for n := 0 to TABLE_WORDS - 2 do
    if n + 1 < hit_count then
      hit_pipe[n] := hit_pipe[n + 1];
    end;
  end;
  hit_count := hit_count - 1;
  undefine hit_pipe[hit_count];
end;

-- Engines

ruleset i: station_t do
  rule "engine sends a request"
    pending[i].count > 0 & queue[i].count < ORQ_DEPTH
  ==>
  begin
    queue[i].tags[queue[i].count] := pending[i].tags[0];
    queue[i].count := queue[i].count + 1;
    pop_tag(pending[i]);
  end;
end;

-- Ring

procedure station_step(i: station_t; var s: slot_t);
var
  owed_head: boolean;
  pair: boolean;
begin
  if s.valid then
    if s.mask[i] & queue[i].count > 0 then
      owed_head := i = stray_engine & queue[i].tags[0] = stray_answered;
      if queue[i].tags[0] = s.tag then
        assert !owed_head "the request answered by the stray meets the token without a tag error";
        pair := ECO & (s.nso | FAULT_E1) & queue[i].count >= 2;
        release(i, queue[i].tags[0]);
        if pair then
          assert !run_retire_off | off_steps < SLOTS "pair released a rotation after run retirement was turned off";
          if queue[i].tags[1] = STRAY_TAG then
            -- The stray goes out in place of the next entry, as specified
            assert s.tag + 1 < issued "stray released outside a pair";
            assert only_bit(owners[s.tag], i) & only_bit(owners[s.tag + 1], i) "stray released outside a pair";
            release(i, s.tag + 1);
            stray_answered := s.tag + 1;
          else
            release(i, queue[i].tags[1]);
          end;
          pop_request(i);
          pop_request(i);
          if FAULT_E1 then
            -- Plant fault E1, a station that pairs any two queued requests.
            s.nso := true;
          end;
        else
          pop_request(i);
          if ECO & !FAULT_R2 then
            s.nso := false;
          end;
        end;
        s.mask[i] := false;
      else
        assert queue[i].tags[0] = STRAY_TAG | owed_head "tag error without a stray request at the head";
        tag_error[i] := true;
      end;
    end;
  end;
end;

procedure master_step(var s: slot_t);
begin
  if FAULT_R1 then
    -- Plant fault R1, which reloads any empty or idle slot.
    if !s.valid | empty_mask(s.mask) then
      if s.valid then
        retire_head();
        busy := false;
      end;
      if window_count > 0 & !empty_mask(window[0].mask) then
        load_head(s);
      else
        clear_slot(s);
      end;
    end;
  elsif phase = 0 then
    if s.valid & !empty_mask(s.mask) then
      assert busy "token holds an entry while the master is idle";
      -- Gate the mark of a held token too. Fault D3 passes it on unchanged.
      if !FAULT_D3 then
        s.nso := s.nso & !run_retire_off;
      end;
    else
      assert s.valid = busy "token state differs from the master busy flag";
      if s.valid then
        assert window[0].tag = s.tag "token returns with an entry that is not the window head";
        retire_head();
        if ECO & s.nso then
          retire_head();
        end;
        busy := false;
      end;
      if window_count > 0 & !empty_mask(window[0].mask) then
        load_head(s);
      else
        clear_slot(s);
      end;
    end;
  else
    assert !s.valid "entry in a slot that is not the token";
  end;
end;

-- Move every slot one position on. The station and master logic is one
-- rule because the ring registers share the clock.
rule "ring advances"
  true
==>
var next: array [hop_t] of slot_t;
begin
  -- Count ring steps since RUN_RETIRE_OFF was set
  if run_retire_off & off_steps < SLOTS then
    off_steps := off_steps + 1;
  end;

  for h: hop_t do
    next[(h + 1) % SLOTS] := ring[h];
  end;
  for i: station_t do
    station_step(i, next[i]);
  end;
  master_step(next[STATIONS]);
  phase := (phase + 1) % SLOTS;
  ring := next;
end;

-- The engine queues a request with a tag that no token carries, second
-- behind the first request of a single-owner pair.
ruleset i: station_t do
  rule "engine queues a stray request"
    STRAY & stray_engine = STATIONS & queue[i].count = 1 & pending[i].count > 0 &
    queue[i].tags[0] + 1 = pending[i].tags[0] &
    only_bit(owners[queue[i].tags[0]], i) & only_bit(owners[pending[i].tags[0]], i)
  ==>
  begin
    queue[i].tags[1] := STRAY_TAG;
    queue[i].count := 2;
    stray_engine := i;
  end;
end;

-- Driver

-- The driver writes CONTROL between two ring steps. The step count since
-- a write of 1 saturates at one rotation, which is all the checks use.
rule "driver writes RUN_RETIRE_OFF"
  ECO
==>
begin
  run_retire_off := !run_retire_off;
  if run_retire_off then
    off_steps := 0;
  else
    undefine off_steps;
  end;
end;

-- Master

rule "master retires an entry with an empty mask"
  !busy & window_count > 0
==>
begin
  if empty_mask(window[0].mask) then
    retire_head();
  end;
end;

rule "master requests a table word"
  read_state = READ_IDLE & read_next < issued - hit_count & window_count < WINDOW
==>
begin
  read_state := READ_SENT;
end;

rule "table returns a word"
  read_state = READ_SENT
==>
var word: word_t;
begin
  word := read_next % TABLE_WORDS;
  assert table[word].live "read of a word that is not written";
  assert table[word].entry.tag = read_next "read of a stale word";
  read_data := table[word].entry;
  read_state := READ_DATA;
end;

rule "master takes a table word"
  read_state = READ_DATA
==>
begin
  assert window_count < WINDOW "prefetch window overflow";
  window[window_count] := read_data;
  window_count := window_count + 1;
  undefine read_data;
  read_next := read_next + 1;
  read_state := READ_IDLE;
end;

-- Properties

function entries_on_ring(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for h: hop_t do
    if ring[h].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "at most one slot holds an entry"
  entries_on_ring() <= 1;

invariant "every queued request belongs to an entry in flight"
  forall i: station_t do
    forall n: 0..ORQ_DEPTH-1 do
      n >= queue[i].count | queue[i].tags[n] >= retired |
      (i = stray_engine & queue[i].tags[n] = stray_answered)
    end
  end;

liveness "every primitive retires"
  retired = PRIMS | exists i: station_t do tag_error[i] end;

cover "token returns empty after a paired release"
  !ECO | exists h: hop_t do
    ring[h].valid & ring[h].nso & empty_mask(ring[h].mask)
  end;

cover "stray released in place of the next entry"
  !STRAY | stray_answered < PRIMS;

cover "tag error after the stray was released"
  !STRAY | (stray_answered < PRIMS & exists i: station_t do tag_error[i] end);

-- The owner at the last station releases a pair one step short of a
-- rotation after the write, so the rotation bound of the check is tight.
cover "pair released one step before a rotation after run retirement was turned off"
  !ECO | (run_retire_off & off_steps = SLOTS - 1 &
    ring[STATIONS - 1].valid & ring[STATIONS - 1].nso & empty_mask(ring[STATIONS - 1].mask) &
    owners[ring[STATIONS - 1].tag][STATIONS - 1]);

cover "stray queued behind its engine's token a rotation after run retirement was turned off"
  !(ECO & STRAY) | (run_retire_off & off_steps = SLOTS & stray_engine < STATIONS &
    queue[stray_engine].count = 2 & queue[stray_engine].tags[1] = STRAY_TAG &
    exists h: hop_t do
      ring[h].valid & ring[h].tag = queue[stray_engine].tags[0] & ring[h].mask[stray_engine]
    end);

cover "tag error from the stray while run retirement is off"
  !(ECO & STRAY) | (run_retire_off & off_steps = SLOTS & stray_engine < STATIONS &
    stray_answered = PRIMS & tag_error[stray_engine]);
