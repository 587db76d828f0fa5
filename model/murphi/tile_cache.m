-- CONSTANTS
const
  SLOTS: 2;
  TILES: 3;
  QUEUE: 2;
  FOOTPRINT: 2;
  OUTSTANDING: 2;
  BURSTS: 2;                                  -- bursts per tile fill
  BEATS: 2;                                   -- beats per burst
  RESETS: 3;                                  -- reset assertions per run

-- TYPES
type
  slot_t: scalarset(SLOTS);
  tile_t: scalarset(TILES);
  burst_t: 0..BURSTS-1;
  beat_t: 0..BEATS-1;
  fill_beats_t: 0..BURSTS*BEATS;
  position_t: 0..FOOTPRINT-1;
  size_t: 1..FOOTPRINT;
  resolved_t: 0..FOOTPRINT;
  queue_count_t: 0..QUEUE;
  outstanding_t: 0..OUTSTANDING;
  fill_count_t: 0..SLOTS;
  budget_t: 0..RESETS;

  slot_state_t: enum { INVALID, FILLING, VALID };

  slot_entry_t: record
    state: slot_state_t;
    tag: tile_t;
    beats: fill_beats_t;                      -- beats written by the fill
    current: boolean;                         -- data belongs to the current warp
  end;

  pixel_t: record
    valid: boolean;
    size: size_t;
    tile: array [position_t] of tile_t;
    slot: array [position_t] of slot_t;
    resolved: resolved_t;
  end;

  address_t: record
    valid: boolean;
    tile: tile_t;
    burst: burst_t;
    current: boolean;
  end;

  burst_entry_t: record
    slot: slot_t;
    burst: burst_t;
  end;

  memory_entry_t: record
    tile: tile_t;
    burst: burst_t;
    current: boolean;
  end;

  beat_message_t: record
    tile: tile_t;
    burst: burst_t;
    beat: beat_t;
    last: boolean;
    current: boolean;
  end;

-- STATE
var
  -- resets and warp sequence
  core_reset: boolean;
  port_reset: boolean;
  resets_left: budget_t;
  issuing: boolean;

  -- tags, lookup and lookahead queue
  slots: array [slot_t] of slot_entry_t;
  lookup: pixel_t;
  queue: array [0..QUEUE-1] of pixel_t;
  queue_count: queue_count_t;

  -- miss handling and read master
  fills: array [0..SLOTS-1] of slot_t;
  fill_count: fill_count_t;
  next_burst: burst_t;
  address: address_t;                         -- AR channel register
  tracker: array [0..OUTSTANDING-1] of burst_entry_t;   -- bursts issued, oldest first
  tracker_count: outstanding_t;
  tracker_beat: beat_t;
  draining: boolean;

  -- memory side, bursts accepted and not yet returned
  memory: array [0..OUTSTANDING-1] of memory_entry_t;
  memory_count: outstanding_t;
  memory_beat: beat_t;

-- QUERIES
function pinned(s: slot_t): boolean;
begin
  if lookup.valid then
    for i: position_t do
      if i < lookup.resolved & lookup.slot[i] = s then
        return true;
      end;
    end;
  end;
  for q := 0 to QUEUE-1 do
    if q < queue_count then
      for i: position_t do
        if i < queue[q].size & queue[q].slot[i] = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function holds(t: tile_t): boolean;
begin
  return exists s: slot_t do slots[s].state != INVALID & slots[s].tag = t endexists;
end;

function fill_busy(): boolean;
begin
  return fill_count > 0 | address.valid | tracker_count > 0 | draining;
end;

function warp_busy(): boolean;
begin
  return issuing | lookup.valid | queue_count > 0 | fill_busy();
end;

function quiescent(): boolean;
begin
  return !warp_busy() & forall s: slot_t do slots[s].state != FILLING endforall;
end;

-- STATE CLEARING
procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := INVALID;
end;

procedure clear_core();
begin
  issuing := false;
  undefine lookup;
  lookup.valid := false;
  for q := 0 to QUEUE-1 do
    undefine queue[q];
    queue[q].valid := false;
  end;
  queue_count := 0;
end;

procedure clear_fill_state();
begin
  for s: slot_t do
    clear_slot(s);
  end;
  undefine fills;
  fill_count := 0;
  next_burst := 0;
  undefine tracker;
  tracker_count := 0;
  tracker_beat := 0;
  draining := false;
end;

procedure clear_address();
begin
  undefine address;
  address.valid := false;
end;

procedure clear_memory();
begin
  undefine memory;
  memory_count := 0;
  memory_beat := 0;
end;

-- Data in flight or in a slot at a warp start or a reset belongs to an earlier warp.
procedure new_epoch();
begin
  for s: slot_t do
    if slots[s].state != INVALID then
      slots[s].current := false;
    end;
  end;
  if address.valid then
    address.current := false;
  end;
  for m := 0 to OUTSTANDING-1 do
    if m < memory_count then
      memory[m].current := false;
    end;
  end;
end;

-- R CHANNEL RECEIVER
procedure receive(message: beat_message_t);
var
  head: burst_entry_t;
begin
  if port_reset then
    error "beat while the read port is in reset";
  end;
  if tracker_count = 0 then
    error "beat with no burst outstanding";
  end;

  head := tracker[0];
  if message.tile != slots[head.slot].tag | message.burst != head.burst | message.beat != tracker_beat then
    error "beat taken by a fill it does not belong to";
  end;
  if message.last != (tracker_beat = BEATS-1) then
    error "last beat flag out of place";
  end;

  cover "beat dropped in a drain" draining;
  if !draining then
    if slots[head.slot].state != FILLING then
      error "beat for a slot that is not being filled";
    end;
    slots[head.slot].beats := slots[head.slot].beats + 1;
    slots[head.slot].current := slots[head.slot].current & message.current;
  end;

  if message.last then
    if !draining & head.burst = BURSTS-1 then
      slots[head.slot].state := VALID;
    end;
    for i := 0 to OUTSTANDING-2 do
      tracker[i] := tracker[i+1];
    end;
    undefine tracker[OUTSTANDING-1];
    tracker_count := tracker_count - 1;
    tracker_beat := 0;
  else
    tracker_beat := tracker_beat + 1;
  end;
end;

-- START
startstate "out of reset"
begin
  core_reset := false;
  port_reset := false;
  resets_left := RESETS;
  clear_core();
  clear_fill_state();
  clear_address();
  clear_memory();
end;

-- WARP SEQUENCE
ruleset t: tile_t do
  rule "pixel in one tile"
    issuing & !lookup.valid & !core_reset
  ==>
  begin
    undefine lookup;
    lookup.valid := true;
    lookup.size := 1;
    lookup.tile[0] := t;
    lookup.resolved := 0;
  end;
end;

ruleset t: tile_t; u: tile_t do
  rule "pixel across two tiles"
    issuing & !lookup.valid & !core_reset & t != u
  ==>
  begin
    undefine lookup;
    lookup.valid := true;
    lookup.size := 2;
    lookup.tile[0] := t;
    lookup.tile[1] := u;
    lookup.resolved := 0;
  end;
end;

rule "warp issues its last pixel"
  issuing
==>
begin
  issuing := false;
end;

rule "warp start"
  !warp_busy() & !core_reset & !port_reset
==>
begin
  for s: slot_t do
    if slots[s].state = FILLING then
      error "warp start invalidates a slot being filled";
    end;
    clear_slot(s);
  end;
  new_epoch();
  issuing := true;
end;

-- RESETS
rule "core reset asserted"
  !core_reset & resets_left > 0
==>
begin
  cover "core reset during an address handshake" address.valid;
  cover "core reset with both bursts outstanding" tracker_count = OUTSTANDING;
  resets_left := resets_left - 1;
  core_reset := true;
  clear_core();
  draining := true;
  new_epoch();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "both resets asserted"
  resets_left > 0
==>
begin
  cover "both resets during a drain" draining & tracker_count > 0;
  resets_left := resets_left - 1;
  core_reset := true;
  port_reset := true;
  clear_core();
  clear_fill_state();
  clear_address();
  clear_memory();
end;

rule "port reset released"
  port_reset
==>
begin
  port_reset := false;
end;

-- TAG LOOKUP
rule "lookup hits"
  lookup.valid & lookup.resolved < lookup.size & holds(lookup.tile[lookup.resolved])
==>
var
  position: position_t;
begin
  position := lookup.resolved;
  for s: slot_t do
    if slots[s].state != INVALID & slots[s].tag = lookup.tile[position] then
      cover "lookup hits a slot being filled" slots[s].state = FILLING;
      lookup.slot[position] := s;
    end;
  end;
  lookup.resolved := position + 1;
end;

ruleset victim: slot_t do
  rule "lookup misses and takes a slot"
    lookup.valid & lookup.resolved < lookup.size & !holds(lookup.tile[lookup.resolved])
    & (slots[victim].state = INVALID | (slots[victim].state = VALID & !pinned(victim)))
  ==>
  var
    position: position_t;
  begin
    position := lookup.resolved;
    if slots[victim].state = FILLING then
      error "a slot being filled is reassigned";
    end;
    cover "a valid slot is replaced" slots[victim].state = VALID;
    slots[victim].state := FILLING;
    slots[victim].tag := lookup.tile[position];
    slots[victim].beats := 0;
    slots[victim].current := true;
    fills[fill_count] := victim;
    fill_count := fill_count + 1;
    lookup.slot[position] := victim;
    lookup.resolved := position + 1;
  end;
end;

rule "lookup enters the queue"
  lookup.valid & lookup.resolved = lookup.size & queue_count < QUEUE
==>
begin
  queue[queue_count] := lookup;
  queue_count := queue_count + 1;
  undefine lookup;
  lookup.valid := false;
end;

-- BANK READ
rule "queue head reads"
  queue_count > 0
  & forall i: position_t do i >= queue[0].size | slots[queue[0].slot[i]].state = VALID endforall
==>
begin
  for i: position_t do
    if i < queue[0].size then
      alias entry: slots[queue[0].slot[i]] do
        if entry.tag != queue[0].tile[i] then
          error "read returns data of another tile";
        end;
        if entry.beats != BURSTS*BEATS then
          error "read before the fill has written every beat";
        end;
        if !entry.current then
          error "read returns data of an earlier warp";
        end;
      end;
    end;
  end;

  for q := 0 to QUEUE-2 do
    queue[q] := queue[q+1];
  end;
  undefine queue[QUEUE-1];
  queue[QUEUE-1].valid := false;
  queue_count := queue_count - 1;
end;

-- READ MASTER
rule "issue burst"
  fill_count > 0 & !address.valid & tracker_count < OUTSTANDING
  & !core_reset & !draining & !port_reset
==>
begin
  address.valid := true;
  address.tile := slots[fills[0]].tag;
  address.burst := next_burst;
  address.current := true;

  -- The burst is tracked from the address on, so a drain also waits for the handshake in progress.
  tracker[tracker_count].slot := fills[0];
  tracker[tracker_count].burst := next_burst;
  tracker_count := tracker_count + 1;

  if next_burst = BURSTS-1 then
    for f := 0 to SLOTS-2 do
      if f + 1 < fill_count then
        fills[f] := fills[f+1];
      else
        undefine fills[f];
      end;
    end;
    undefine fills[SLOTS-1];
    fill_count := fill_count - 1;
    next_burst := 0;
  else
    next_burst := next_burst + 1;
  end;
end;

rule "drain ends"
  draining & !address.valid & tracker_count = 0
==>
begin
  cover "drain ends after the core reset is released" !core_reset;
  clear_fill_state();
end;

-- MEMORY
rule "address handshake"
  address.valid
==>
begin
  if memory_count = OUTSTANDING then
    error "more bursts outstanding than the read master allows";
  end;
  memory[memory_count].tile := address.tile;
  memory[memory_count].burst := address.burst;
  memory[memory_count].current := address.current;
  memory_count := memory_count + 1;
  clear_address();
end;

rule "memory returns a beat"
  memory_count > 0
==>
var
  message: beat_message_t;
begin
  message.tile := memory[0].tile;
  message.burst := memory[0].burst;
  message.beat := memory_beat;
  message.last := memory_beat = BEATS-1;
  message.current := memory[0].current;

  if message.last then
    for m := 0 to OUTSTANDING-2 do
      memory[m] := memory[m+1];
    end;
    undefine memory[OUTSTANDING-1];
    memory_count := memory_count - 1;
    memory_beat := 0;
  else
    memory_beat := memory_beat + 1;
  end;

  receive(message);
end;

-- PROPERTIES
invariant "one slot per tile"
  forall s: slot_t do forall r: slot_t do
    s = r | slots[s].state = INVALID | slots[r].state = INVALID | slots[s].tag != slots[r].tag
  endforall endforall;

invariant "a queued pixel's slots keep its tiles"
  forall q: 0..QUEUE-1 do q >= queue_count |
    forall i: position_t do i >= queue[q].size
      | (slots[queue[q].slot[i]].state != INVALID & slots[queue[q].slot[i]].tag = queue[q].tile[i])
    endforall
  endforall;

invariant "the lookup's slots keep its tiles"
  !lookup.valid |
    forall i: position_t do i >= lookup.resolved
      | (slots[lookup.slot[i]].state != INVALID & slots[lookup.slot[i]].tag = lookup.tile[i])
    endforall;

cover "lookup waits with every slot filling or pinned"
  lookup.valid & lookup.resolved < lookup.size & !holds(lookup.tile[lookup.resolved])
  & forall s: slot_t do slots[s].state = FILLING | pinned(s) endforall;

cover "queue full while its head waits for a fill"
  queue_count = QUEUE & exists i: position_t do i < queue[0].size & slots[queue[0].slot[i]].state = FILLING endexists;

-- Resets are counted so that a reset is never the only way back to idle, because every state is also
-- reached with no reset left.
liveness "the cache can always return to idle"
  quiescent();
