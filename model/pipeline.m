-- Ordering token pipeline

const
  ECO: false;
  FAULT_R1: false;
  FAULT_R2: false;
  STRAY: false;
  FAULT_E1: false;

  PRIMS: 3;
  ENGINES: 3;
  POSITIONS: 4;
  MASTER: 3;
  OWNER0: 0;
  OWNER1: 1;
  OWNER2: 2;
  HIT_LATENCY: 2;
  WINDOW: 4;
  ORQ_DEPTH: 2;
  QUIET_LIMIT: 4 * POSITIONS + HIT_LATENCY + 4;
  STRAY_TAG: PRIMS;

type
  engine_t: 0..ENGINES-1;
  position_t: 0..POSITIONS-1;
  prim_t: 0..PRIMS-1;
  count_t: 0..PRIMS;
  mask_t: array [engine_t] of boolean;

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

  stage_t: record
    valid: boolean;
    entry: entry_t;
  end;

  request_queue_t: record
    count: 0..ORQ_DEPTH;
    tags: array [0..ORQ_DEPTH-1] of count_t;
  end;

var
  -- intake, hit pipe and order table
  issued: count_t;
  hit_pipe: array [0..HIT_LATENCY-1] of stage_t;
  table_written: count_t;
  table: array [prim_t] of entry_t;

  -- engines and request queues
  cursor: array [engine_t] of count_t;
  queue: array [engine_t] of request_queue_t;
  released_last: array [engine_t] of boolean;
  tag_error: array [engine_t] of boolean;

  -- ring registers, stations then the master
  ring: array [position_t] of slot_t;

  -- master
  phase: position_t;
  busy: boolean;
  read_next: count_t;
  read_pending: boolean;
  window_count: 0..WINDOW;
  window: array [0..WINDOW-1] of entry_t;
  retired: count_t;

  -- checker
  owners: array [prim_t] of mask_t;
  released: array [prim_t] of mask_t;
  releases_this_cycle: 0..2;
  quiet: 0..QUIET_LIMIT;
  stray_engine: 0..ENGINES;
  stray_answered: count_t;

-- Station placement

function station_engine(j: position_t): engine_t;
begin
  if j = OWNER0 then
    return 0;
  elsif j = OWNER1 then
    return 1;
  else
    return 2;
  end;
end;

function owning_station(j: position_t): boolean;
begin
  return j = OWNER0 | j = OWNER1 | j = OWNER2;
end;

-- Mask helpers

function empty_mask(m: mask_t): boolean;
begin
  return forall e: engine_t do !m[e] end;
end;

function one_hot(m: mask_t): boolean;
begin
  return exists e: engine_t do m[e] & forall f: engine_t do f = e | !m[f] end end;
end;

function same_mask(a: mask_t; b: mask_t): boolean;
begin
  return forall e: engine_t do a[e] = b[e] end;
end;

function only_bit(m: mask_t; e: engine_t): boolean;
begin
  return forall f: engine_t do m[f] = (f = e) end;
end;

function fully_released(p: prim_t): boolean;
begin
  return forall e: engine_t do !owners[p][e] | released[p][e] end;
end;

-- Release to the counter unit

procedure release(e: engine_t; p: prim_t);
begin
  assert p >= retired & p < issued "release of an entry that is not in flight";
  assert owners[p][e] "release by an engine that does not own the entry";
  assert !released[p][e] "second release by one owner";
  for q := 0 to PRIMS - 1 do
    if q >= retired & q < p then
      assert fully_released(q) "release ahead of an older entry";
    end;
  end;
  assert releases_this_cycle = 0 "two releases in one cycle";
  releases_this_cycle := releases_this_cycle + 1;
  released[p][e] := true;
end;

procedure pop_request(e: engine_t);
begin
  for n := 0 to ORQ_DEPTH - 2 do
    if n + 1 < queue[e].count then
      queue[e].tags[n] := queue[e].tags[n + 1];
    end;
  end;
  queue[e].count := queue[e].count - 1;
  undefine queue[e].tags[queue[e].count];
end;

-- Master window

procedure retire_head();
begin
  assert window_count > 0 "retire with an empty window";
  assert window[0].tag = retired "retire out of order";
  assert fully_released(retired) "retire with an owner not released";

  undefine table[retired];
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

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.mask;
  undefine s.nso;
end;

procedure load_head(var s: slot_t);
begin
  s.valid := true;
  s.tag := window[0].tag;
  s.mask := window[0].mask;
  s.nso := ECO & one_hot(window[0].mask) & window_count > 1;
  if s.nso then
    s.nso := same_mask(window[0].mask, window[1].mask);
  end;
  busy := true;
end;

-- Station and master logic

procedure station_step(j: position_t; e: engine_t; var s: slot_t);
var
  second_valid: boolean;
  owed_head: boolean;
  match: boolean;
  second_release: boolean;
  first: prim_t;
begin
  second_valid := queue[e].count = 2;
  owed_head := queue[e].count > 0 & e = stray_engine & queue[e].tags[0] = stray_answered;

  -- Test the token against the head
  match := false;
  if s.valid then
    if s.mask[e] & queue[e].count > 0 then
      if queue[e].tags[0] = s.tag then
        match := true;
      else
        assert queue[e].tags[0] = STRAY_TAG | owed_head "tag error without a stray request at the head";
        tag_error[e] := true;
      end;
    end;
  end;
  if s.valid & owed_head then
    assert !s.mask[e] | tag_error[e] "the request answered by the stray meets the token without a tag error";
  end;

  -- Release the second entry of a pair one cycle after the head. The
  -- station's own outgoing register still holds the token that left it.
  second_release := ECO & released_last[e];
  if second_release then
    second_release := ring[j].valid & ring[j].nso;
  end;
  if second_release then
    assert queue[e].count > 0 "second release from an empty queue";
    if queue[e].tags[0] = STRAY_TAG then
      -- The stray goes out in place of the next entry, as specified
      first := ring[j].tag;
      assert first + 1 < issued "stray released outside a pair";
      assert only_bit(owners[first], e) & only_bit(owners[first + 1], e) "stray released outside a pair";
      release(e, first + 1);
      stray_answered := first + 1;
    else
      release(e, queue[e].tags[0]);
    end;
    pop_request(e);
  end;

  -- Release the head and pass the pair bit on
  if match then
    release(e, s.tag);
    pop_request(e);
    s.mask[e] := false;
  end;
  if s.valid then
    if FAULT_E1 & match & second_valid then
      -- Plant fault E1, a station that pairs any two queued requests.
      s.nso := true;
    elsif match & !second_valid & !FAULT_R2 then
      s.nso := false;
    end;
  end;
  released_last[e] := ECO & (match | second_release);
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

startstate
begin
  undefine hit_pipe;
  undefine table;
  undefine queue;
  undefine window;
  undefine owners;
  undefine released;

  issued := 0;
  for n := 0 to HIT_LATENCY - 1 do
    hit_pipe[n].valid := false;
  end;
  table_written := 0;
  for e: engine_t do
    cursor[e] := 0;
    queue[e].count := 0;
    released_last[e] := false;
    tag_error[e] := false;
  end;
  for j: position_t do
    clear_slot(ring[j]);
  end;

  -- Start the phase so that the master output slot returns as the token.
  phase := 1;
  busy := false;
  read_next := 0;
  read_pending := false;
  window_count := 0;
  retired := 0;
  releases_this_cycle := 0;
  quiet := 0;
  stray_engine := ENGINES;
  stray_answered := PRIMS;
end;

-- One clock cycle

-- offer 0 is a cycle without an ordered primitive, offer 1 to 8 carries
-- owner mask offer - 1. send[e] false is a stall of engine e.
ruleset offer: 0..8; send0: boolean; send1: boolean; send2: boolean do
  rule "clock"
    true
  ==>
  var
    next: array [position_t] of slot_t;
    send: array [engine_t] of boolean;
    request: array [engine_t] of count_t;
    write_ordinal: count_t;
    empty_retire: boolean;
    read_ordinal: count_t;
    issued_before: count_t;
    retired_before: count_t;
  begin
    issued_before := issued;
    retired_before := retired;
    send[0] := send0;
    send[1] := send1;
    send[2] := send2;
    releases_this_cycle := 0;

    -- Pick each engine's next request from the work items it holds
    for e: engine_t do
      request[e] := PRIMS;
      if send[e] & queue[e].count < ORQ_DEPTH then
        for p := PRIMS - 1 to 0 by -1 do
          if p >= cursor[e] & p >= retired & p < issued then
            if owners[p][e] then
              request[e] := p;
            end;
          end;
        end;
        -- The engine still sends the request that the stray answered
        if e = stray_engine & cursor[e] = stray_answered then
          request[e] := stray_answered;
        end;
      end;
    end;

    -- Decide the master actions from the registers
    empty_retire := false;
    if !busy & window_count > 0 then
      empty_retire := empty_mask(window[0].mask);
    end;
    read_ordinal := PRIMS;
    if !read_pending & read_next < table_written & window_count < WINDOW then
      read_ordinal := read_next;
    end;
    write_ordinal := PRIMS;
    if hit_pipe[HIT_LATENCY - 1].valid then
      write_ordinal := hit_pipe[HIT_LATENCY - 1].entry.tag;
    end;
    assert read_ordinal = PRIMS | read_ordinal != write_ordinal "table word read in the cycle it is written";

    -- Advance the ring
    for j: position_t do
      next[(j + 1) % POSITIONS] := ring[j];
    end;
    for j := 0 to MASTER - 1 do
      if owning_station(j) then
        station_step(j, station_engine(j), next[j]);
      end;
    end;
    if empty_retire then
      retire_head();
    else
      master_step(next[MASTER]);
    end;
    phase := (phase + 1) % POSITIONS;
    ring := next;

    -- Fill the window from the read issued last cycle
    if read_pending then
      assert window_count < WINDOW "prefetch window overflow";
      window[window_count] := table[read_next];
      window_count := window_count + 1;
      read_next := read_next + 1;
      read_pending := false;
    end;
    if read_ordinal < PRIMS then
      read_pending := true;
    end;

    -- Write the table from the end of the hit pipe
    if write_ordinal < PRIMS then
      assert write_ordinal = table_written "table write out of ordinal order";
      table[write_ordinal] := hit_pipe[HIT_LATENCY - 1].entry;
      table_written := table_written + 1;
    end;
    for n := HIT_LATENCY - 1 to 1 by -1 do
      hit_pipe[n] := hit_pipe[n - 1];
    end;

    -- Accept a primitive at the intake
    undefine hit_pipe[0].entry;
    hit_pipe[0].valid := false;
    if offer > 0 & issued < PRIMS then
      hit_pipe[0].valid := true;
      hit_pipe[0].entry.tag := issued;
      for e: engine_t do
        hit_pipe[0].entry.mask[e] := ((offer - 1) / (e = 0 ? 1 : (e = 1 ? 2 : 4))) % 2 = 1;
        released[issued][e] := false;
      end;
      owners[issued] := hit_pipe[0].entry.mask;
      issued := issued + 1;
    end;

    -- Enqueue the requests the engines sent
    for e: engine_t do
      if request[e] < PRIMS then
        assert queue[e].count < ORQ_DEPTH "request queue overflow";
        queue[e].tags[queue[e].count] := request[e];
        queue[e].count := queue[e].count + 1;
        cursor[e] := request[e] + 1;
      end;
    end;

    -- Count cycles without progress in which nothing stalled
    if retired = PRIMS | issued > issued_before | retired > retired_before |
       releases_this_cycle > 0 | !(send0 & send1 & send2) |
       (offer = 0 & issued_before < PRIMS) |
       exists e: engine_t do tag_error[e] end then
      quiet := 0;
    else
      assert quiet < QUIET_LIMIT "no progress without stalls";
      quiet := quiet + 1;
    end;

    -- Clear the release count, which is a check within one cycle
    releases_this_cycle := 0;
  end;
end;

-- Engine fault

-- The engine queues a request with a tag that no token carries, second
-- behind the first request of a single-owner pair.
ruleset e: engine_t do
  rule "engine queues a stray request"
    STRAY & stray_engine = ENGINES & queue[e].count = 1 & cursor[e] < issued &
    queue[e].tags[0] + 1 = cursor[e] &
    only_bit(owners[queue[e].tags[0]], e) & only_bit(owners[cursor[e]], e)
  ==>
  begin
    queue[e].tags[1] := STRAY_TAG;
    queue[e].count := 2;
    stray_engine := e;
  end;
end;

-- Properties

function entries_on_ring(): 0..POSITIONS;
var n: 0..POSITIONS;
begin
  n := 0;
  for j: position_t do
    if ring[j].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "at most one slot holds an entry"
  entries_on_ring() <= 1;

invariant "every queued request belongs to an entry in flight"
  forall e: engine_t do
    forall n: 0..ORQ_DEPTH-1 do
      n >= queue[e].count | queue[e].tags[n] >= retired |
      (e = stray_engine & queue[e].tags[n] = stray_answered)
    end
  end;

cover "token returns empty after a paired release"
  !ECO | exists j: position_t do
    ring[j].valid & ring[j].nso & empty_mask(ring[j].mask)
  end;

cover "stray released in place of the next entry"
  !STRAY | stray_answered < PRIMS;

cover "tag error after the stray was released"
  !STRAY | (stray_answered < PRIMS & exists e: engine_t do tag_error[e] end);
