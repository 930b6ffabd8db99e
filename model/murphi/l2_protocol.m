const
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  CHANNEL_DEPTH: 2;

  -- rule switches, all true in the checked model
  PROBE_BUFFER: true;          -- probe answered from its own buffer (id 2)
  PROBE_WAITS_FOR_FILL: true;  -- probe holds while a received fill of its line is written
  PROBE_AFTER_WRITEBACK: true; -- probe ack leaves after the writeback of the same line
  READ_AFTER_WRITEBACK: true;  -- a read never overtakes the other entry's unsent writeback

  -- traffic of one run
  OTHER_SHARED_READS: true;    -- the other cache also reads for shared and drops shared lines
  OTHER_WRITEBACKS: true;      -- the other cache evicts modified lines
  EXCLUSIVE_GRANTS: true;      -- a read for shared may be granted modified
  S4_WITNESS: false;           -- true: fail when both entries wait for fills and a dirty line is probed

type
  Line: scalarset(LINE_COUNT);
  Way: scalarset(WAY_COUNT);
  Entry: scalarset(2);
  -- Data is tracked as whether a copy holds the latest write of its line, which is the value
  -- domain of one line relabelled so that the latest value is always the same symbol.
  Value: boolean;
  Slot: 0..CHANNEL_DEPTH-1;
  Count: 0..CHANNEL_DEPTH;

  RequestType: enum {READ_SHARED, READ_MODIFIED, WRITEBACK, ACK_NO_DATA, ACK_DATA};
  ResponseType: enum {FILL_SHARED, FILL_MODIFIED, WRITEBACK_ACK, PROBE};

  Request: record
    kind: RequestType;
    probe_buffer: boolean;     -- id 2
    entry: Entry;              -- id 0 or 1
    line: Line;
    data: Value;
  end;

  Response: record
    kind: ResponseType;
    entry: Entry;
    line: Line;
    data: Value;
  end;

  RequestChannel: record
    count: Count;
    slot: array [Slot] of Request;
  end;

  ResponseChannel: record
    count: Count;
    slot: array [Slot] of Response;
  end;

  -- UNIT
  WayState: enum {WAY_INVALID, WAY_SHARED, WAY_CLEAN, WAY_DIRTY, WAY_RESERVED};
  WayRecord: record
    state: WayState;
    line: Line;
    data: Value;
  end;

  EntryState: enum {ENTRY_IDLE, SEND_WRITEBACK, SEND_READ, WAIT_FILL, FILL_RECEIVED,
                    WAIT_WRITEBACK_ACK, ENTRY_PROBE};
  EntryRecord: record
    state: EntryState;
    way: Way;
    line: Line;
    modified: boolean;         -- read for modified
    writeback_line: Line;
    writeback_data: Value;
    writeback_ack_wait: boolean;
    fill_modified: boolean;
    fill_data: Value;
  end;

  ProbeState: enum {PROBE_IDLE, PROBE_LOOKUP, PROBE_SEND};
  ProbeRecord: record
    state: ProbeState;
    line: Line;
    with_data: boolean;
    data: Value;
    entry: Entry;              -- holder when there is no probe buffer
  end;

  -- OTHER CACHE
  OtherState: enum {OTHER_INVALID, OTHER_SHARED, OTHER_MODIFIED, OTHER_WAIT_SHARED,
                    OTHER_WAIT_MODIFIED, OTHER_WAIT_WRITEBACK_ACK};
  OtherLine: record
    state: OtherState;
    data: Value;
  end;

  -- L2
  Holder: enum {HOLD_NONE, HOLD_SHARED, HOLD_MODIFIED};
  Directory: record
    unit: Holder;
    other: Holder;
    data: Value;
  end;

  TrackerState: enum {TRACKER_IDLE, TRACKER_PENDING, TRACKER_PROBING, TRACKER_GRANT};
  Tracker: record
    state: TrackerState;
    line: Line;
    modified: boolean;
    probe_needed: boolean;     -- the other holder must be probed
    probe_sent: boolean;
  end;

var
  unit_request: RequestChannel;
  unit_response: ResponseChannel;
  other_request: RequestChannel;
  other_response: ResponseChannel;

  ways: array [Way] of WayRecord;
  entries: array [Entry] of EntryRecord;
  probe: ProbeRecord;

  other: array [Line] of OtherLine;
  other_busy: boolean;       -- one read in flight at a time

  directory: array [Line] of Directory;
  unit_tracker: array [Entry] of Tracker;
  other_tracker: Tracker;
  unit_writeback_ack: array [Entry] of boolean;
  other_writeback_ack: array [Line] of boolean;


-- CHANNELS

procedure push_request(var channel: RequestChannel; message: Request);
begin
  assert channel.count < CHANNEL_DEPTH "request channel overflow";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop_request(var channel: RequestChannel);
begin
  for i: Slot do
    if i < channel.count - 1 then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

procedure push_response(var channel: ResponseChannel; message: Response);
begin
  assert channel.count < CHANNEL_DEPTH "response channel overflow";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop_response(var channel: ResponseChannel);
begin
  for i: Slot do
    if i < channel.count - 1 then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

-- A store makes every other copy of the line stale, in caches, buffers, channels and the L2.
procedure stale_copies(l: Line);
begin
  for w: Way do
    if (ways[w].state = WAY_SHARED | ways[w].state = WAY_CLEAN | ways[w].state = WAY_DIRTY)
       & ways[w].line = l then
      ways[w].data := false;
    end;
  end;
  for e: Entry do
    if entries[e].state = SEND_WRITEBACK & entries[e].writeback_line = l then
      entries[e].writeback_data := false;
    end;
    if entries[e].state = FILL_RECEIVED & entries[e].line = l then
      entries[e].fill_data := false;
    end;
  end;
  if probe.state = PROBE_SEND & probe.with_data & probe.line = l then
    probe.data := false;
  end;
  for i: Slot do
    if i < unit_request.count then
      if unit_request.slot[i].line = l & (unit_request.slot[i].kind = WRITEBACK
                                          | unit_request.slot[i].kind = ACK_DATA) then
        unit_request.slot[i].data := false;
      end;
    end;
    if i < other_request.count then
      if other_request.slot[i].line = l & (other_request.slot[i].kind = WRITEBACK
                                           | other_request.slot[i].kind = ACK_DATA) then
        other_request.slot[i].data := false;
      end;
    end;
    if i < unit_response.count then
      if (unit_response.slot[i].kind = FILL_SHARED | unit_response.slot[i].kind = FILL_MODIFIED)
         & unit_response.slot[i].line = l then
        unit_response.slot[i].data := false;
      end;
    end;
    if i < other_response.count then
      if (other_response.slot[i].kind = FILL_SHARED | other_response.slot[i].kind = FILL_MODIFIED)
         & other_response.slot[i].line = l then
        other_response.slot[i].data := false;
      end;
    end;
  end;
  if other[l].state = OTHER_SHARED | other[l].state = OTHER_MODIFIED then
    other[l].data := false;
  end;
  directory[l].data := false;
end;

-- UNIT LOOKUPS

function way_valid(w: Way): boolean;
begin
  return ways[w].state = WAY_SHARED | ways[w].state = WAY_CLEAN | ways[w].state = WAY_DIRTY;
end;

function unit_holds(l: Line): boolean;
begin
  return exists w: Way do way_valid(w) & ways[w].line = l end;
end;

function entry_reads(e: Entry; l: Line): boolean;
begin
  return (entries[e].state = SEND_WRITEBACK | entries[e].state = SEND_READ |
          entries[e].state = WAIT_FILL | entries[e].state = FILL_RECEIVED)
         & entries[e].line = l;
end;

function line_busy_at_l2(l: Line): boolean;
begin
  return (exists e: Entry do
            (unit_tracker[e].state = TRACKER_PROBING | unit_tracker[e].state = TRACKER_GRANT)
            & unit_tracker[e].line = l end)
         | ((other_tracker.state = TRACKER_PROBING | other_tracker.state = TRACKER_GRANT)
            & other_tracker.line = l);
end;

-- L2 TRACKERS

procedure tracker_start(var t: Tracker; requester_is_unit: boolean);
var
  holder: Holder;
begin
  if requester_is_unit then
    holder := directory[t.line].other;
  else
    holder := directory[t.line].unit;
  end;
  if t.modified then
    t.probe_needed := holder != HOLD_NONE;
  else
    t.probe_needed := holder = HOLD_MODIFIED;
  end;
  t.probe_sent := false;
  if t.probe_needed then
    t.state := TRACKER_PROBING;
  else
    t.state := TRACKER_GRANT;
  end;
end;

-- Find the tracker waiting for a probe ack of line l from the unit (from_unit) or the other cache.
procedure take_ack(from_unit: boolean; l: Line; with_data: boolean; data: Value);
var
  found: boolean;
begin
  found := false;
  if from_unit then
    if other_tracker.state = TRACKER_PROBING & other_tracker.line = l
       & other_tracker.probe_needed & other_tracker.probe_sent then
      other_tracker.probe_needed := false;
      other_tracker.state := TRACKER_GRANT;
      found := true;
    end;
  else
    for e: Entry do
      if unit_tracker[e].state = TRACKER_PROBING & unit_tracker[e].line = l
         & unit_tracker[e].probe_needed & unit_tracker[e].probe_sent then
        unit_tracker[e].probe_needed := false;
        unit_tracker[e].state := TRACKER_GRANT;
        found := true;
      end;
    end;
  end;
  if !found then
    error "probe ack without a probe";
  end;

  if from_unit then
    if with_data then
      if directory[l].unit != HOLD_MODIFIED then error "probe data from a non-owner"; end;
      directory[l].data := data;
    end;
    directory[l].unit := HOLD_NONE;
  else
    if with_data then
      if directory[l].other != HOLD_MODIFIED then error "probe data from a non-owner"; end;
      directory[l].data := data;
    end;
    directory[l].other := HOLD_NONE;
  end;
end;

-- START

startstate
begin
  undefine unit_request;
  undefine unit_response;
  undefine other_request;
  undefine other_response;
  unit_request.count := 0;
  unit_response.count := 0;
  other_request.count := 0;
  other_response.count := 0;

  for w: Way do
    undefine ways[w];
    ways[w].state := WAY_INVALID;
  end;
  for e: Entry do
    undefine entries[e];
    entries[e].state := ENTRY_IDLE;
    entries[e].writeback_ack_wait := false;
    undefine unit_tracker[e];
    unit_tracker[e].state := TRACKER_IDLE;
    unit_writeback_ack[e] := false;
  end;
  undefine probe;
  probe.state := PROBE_IDLE;

  for l: Line do
    undefine other[l];
    other[l].state := OTHER_INVALID;
    other_writeback_ack[l] := false;
    directory[l].unit := HOLD_NONE;
    directory[l].other := HOLD_NONE;
    directory[l].data := true;
  end;
  other_busy := false;
  undefine other_tracker;
  other_tracker.state := TRACKER_IDLE;
end;

-- UNIT: STORES AND MISSES

ruleset w: Way do
  rule "unit store hit"
    ways[w].state = WAY_CLEAN | ways[w].state = WAY_DIRTY
  ==>
  begin
    stale_copies(ways[w].line);
    ways[w].data := true;
    ways[w].state := WAY_DIRTY;
  end;
end;

-- The victim is any way not reserved for a fill; the pseudo-LRU choice is one of these.
ruleset e: Entry; l: Line; w: Way; modified: boolean do
  rule "unit miss"
    entries[e].state = ENTRY_IDLE & !entries[e].writeback_ack_wait
    & ways[w].state != WAY_RESERVED
    & !(exists f: Entry do entry_reads(f, l) end)
    & (modified
       -> !(exists v: Way do (ways[v].state = WAY_CLEAN | ways[v].state = WAY_DIRTY)
                              & ways[v].line = l end))
    & (!modified -> !unit_holds(l))
    & (unit_holds(l) -> (way_valid(w) & ways[w].line = l))
  ==>
  begin
    entries[e].line := l;
    entries[e].modified := modified;
    entries[e].way := w;
    if ways[w].state = WAY_DIRTY then
      entries[e].writeback_line := ways[w].line;
      entries[e].writeback_data := ways[w].data;
      entries[e].state := SEND_WRITEBACK;
    else
      entries[e].state := SEND_READ;
    end;
    undefine ways[w];
    ways[w].state := WAY_RESERVED;
  end;
end;

-- UNIT: REQUEST CHANNEL

ruleset e: Entry do
  rule "unit sends writeback"
    entries[e].state = SEND_WRITEBACK & unit_request.count < CHANNEL_DEPTH
  ==>
  var
    message: Request;
  begin
    undefine message;
    message.kind := WRITEBACK;
    message.probe_buffer := false;
    message.entry := e;
    message.line := entries[e].writeback_line;
    message.data := entries[e].writeback_data;
    push_request(unit_request, message);
    entries[e].state := SEND_READ;
    entries[e].writeback_ack_wait := true;
    undefine entries[e].writeback_line;
    undefine entries[e].writeback_data;
  end;

  rule "unit sends read"
    entries[e].state = SEND_READ & unit_request.count < CHANNEL_DEPTH
    & (READ_AFTER_WRITEBACK -> !(exists f: Entry do entries[f].state = SEND_WRITEBACK end))
  ==>
  var
    message: Request;
  begin
    undefine message;
    if entries[e].modified then
      message.kind := READ_MODIFIED;
    else
      message.kind := READ_SHARED;
    end;
    message.probe_buffer := false;
    message.entry := e;
    message.line := entries[e].line;
    push_request(unit_request, message);
    entries[e].state := WAIT_FILL;
  end;

  rule "unit writes fill"
    entries[e].state = FILL_RECEIVED
  ==>
  begin
    alias way: ways[entries[e].way] do
      if entries[e].fill_modified then
        way.state := WAY_CLEAN;
      else
        way.state := WAY_SHARED;
      end;
      way.line := entries[e].line;
      way.data := entries[e].fill_data;
    end;
    undefine entries[e].way;
    undefine entries[e].line;
    undefine entries[e].modified;
    undefine entries[e].fill_modified;
    undefine entries[e].fill_data;
    if entries[e].writeback_ack_wait then
      entries[e].state := WAIT_WRITEBACK_ACK;
    else
      entries[e].state := ENTRY_IDLE;
    end;
  end;
end;

-- UNIT: RESPONSE CHANNEL

rule "unit takes fill or writeback ack"
  unit_response.count > 0 & unit_response.slot[0].kind != PROBE
==>
begin
  alias message: unit_response.slot[0]; entry: entries[unit_response.slot[0].entry] do
    if message.kind = WRITEBACK_ACK then
      if !entry.writeback_ack_wait then error "writeback ack without a writeback"; end;
      entry.writeback_ack_wait := false;
      if entry.state = WAIT_WRITEBACK_ACK then
        entry.state := ENTRY_IDLE;
      end;
    else
      if entry.state != WAIT_FILL then error "fill the entry does not expect"; end;
      entry.fill_modified := message.kind = FILL_MODIFIED;
      entry.fill_data := message.data;
      entry.state := FILL_RECEIVED;
    end;
  end;
  pop_response(unit_response);
end;

rule "unit takes probe into probe buffer"
  PROBE_BUFFER & unit_response.count > 0 & unit_response.slot[0].kind = PROBE
  & probe.state = PROBE_IDLE
==>
begin
  probe.state := PROBE_LOOKUP;
  probe.line := unit_response.slot[0].line;
  pop_response(unit_response);
end;

-- Without the probe buffer the answer needs a free fill and evict entry.
ruleset e: Entry do
  rule "unit takes probe into an entry"
    !PROBE_BUFFER & unit_response.count > 0 & unit_response.slot[0].kind = PROBE
    & probe.state = PROBE_IDLE & entries[e].state = ENTRY_IDLE & !entries[e].writeback_ack_wait
  ==>
  begin
    probe.state := PROBE_LOOKUP;
    probe.line := unit_response.slot[0].line;
    probe.entry := e;
    entries[e].state := ENTRY_PROBE;
    pop_response(unit_response);
  end;
end;

rule "unit probe lookup"
  probe.state = PROBE_LOOKUP
  & (PROBE_WAITS_FOR_FILL
     -> !(exists e: Entry do entries[e].state = FILL_RECEIVED & entries[e].line = probe.line end))
  & (PROBE_AFTER_WRITEBACK
     -> !(exists e: Entry do entries[e].state = SEND_WRITEBACK
                              & entries[e].writeback_line = probe.line end))
==>
begin
  probe.with_data := false;
  for w: Way do
    if way_valid(w) & ways[w].line = probe.line then
      if ways[w].state = WAY_DIRTY then
        probe.with_data := true;
        probe.data := ways[w].data;
      end;
      undefine ways[w];
      ways[w].state := WAY_INVALID;
    end;
  end;
  probe.state := PROBE_SEND;
end;

rule "unit sends probe ack"
  probe.state = PROBE_SEND & unit_request.count < CHANNEL_DEPTH
==>
var
  message: Request;
begin
  undefine message;
  if probe.with_data then
    message.kind := ACK_DATA;
    message.data := probe.data;
  else
    message.kind := ACK_NO_DATA;
  end;
  message.probe_buffer := true;
  message.line := probe.line;
  push_request(unit_request, message);
  if !PROBE_BUFFER then
    entries[probe.entry].state := ENTRY_IDLE;
  end;
  undefine probe;
  probe.state := PROBE_IDLE;
end;

-- OTHER CACHE

ruleset l: Line; modified: boolean do
  rule "other read"
    !other_busy & other_request.count < CHANNEL_DEPTH & (OTHER_SHARED_READS | modified)
    & (other[l].state = OTHER_INVALID | (modified & other[l].state = OTHER_SHARED))
  ==>
  var
    message: Request;
  begin
    undefine message;
    if modified then
      message.kind := READ_MODIFIED;
      other[l].state := OTHER_WAIT_MODIFIED;
    else
      message.kind := READ_SHARED;
      other[l].state := OTHER_WAIT_SHARED;
    end;
    undefine other[l].data;
    message.probe_buffer := false;
    message.line := l;
    push_request(other_request, message);
    other_busy := true;
  end;
end;

ruleset l: Line do
  rule "other store"
    other[l].state = OTHER_MODIFIED
  ==>
  begin
    stale_copies(l);
    other[l].data := true;
  end;

  rule "other writeback"
    OTHER_WRITEBACKS & other[l].state = OTHER_MODIFIED & other_request.count < CHANNEL_DEPTH
  ==>
  var
    message: Request;
  begin
    undefine message;
    message.kind := WRITEBACK;
    message.probe_buffer := false;
    message.line := l;
    message.data := other[l].data;
    push_request(other_request, message);
    undefine other[l].data;
    other[l].state := OTHER_WAIT_WRITEBACK_ACK;
  end;

  rule "other drops shared line"
    other[l].state = OTHER_SHARED
  ==>
  begin
    undefine other[l].data;
    other[l].state := OTHER_INVALID;
  end;
end;

rule "other takes response"
  other_response.count > 0
  & (other_response.slot[0].kind = PROBE -> other_request.count < CHANNEL_DEPTH)
==>
var
  message: Request;
begin
  alias incoming: other_response.slot[0]; state: other[other_response.slot[0].line] do
    switch incoming.kind
    case FILL_SHARED, FILL_MODIFIED:
      if state.state != OTHER_WAIT_SHARED & state.state != OTHER_WAIT_MODIFIED then
        error "fill the other cache does not expect";
      end;
      if state.state = OTHER_WAIT_MODIFIED & incoming.kind = FILL_SHARED then
        error "shared fill for a read for modified";
      end;
      if incoming.kind = FILL_MODIFIED then
        state.state := OTHER_MODIFIED;
      else
        state.state := OTHER_SHARED;
      end;
      state.data := incoming.data;
      other_busy := false;
    case WRITEBACK_ACK:
      if state.state != OTHER_WAIT_WRITEBACK_ACK then error "writeback ack without a writeback"; end;
      state.state := OTHER_INVALID;
    case PROBE:
      undefine message;
      message.probe_buffer := false;
      message.line := incoming.line;
      if state.state = OTHER_MODIFIED then
        message.kind := ACK_DATA;
        message.data := state.data;
      else
        message.kind := ACK_NO_DATA;
      end;
      if state.state = OTHER_MODIFIED | state.state = OTHER_SHARED then
        undefine state.data;
        state.state := OTHER_INVALID;
      end;
      push_request(other_request, message);
    end;
  end;
  pop_response(other_response);
end;

-- L2: REQUEST INTAKE

-- The L2 sinks every request at once, so a probe ack never waits behind a read.
rule "l2 takes unit request"
  unit_request.count > 0
==>
begin
  alias message: unit_request.slot[0] do
    switch message.kind
    case READ_SHARED, READ_MODIFIED:
      if unit_tracker[message.entry].state != TRACKER_IDLE then error "read on a busy id"; end;
      unit_tracker[message.entry].state := TRACKER_PENDING;
      unit_tracker[message.entry].line := message.line;
      unit_tracker[message.entry].modified := message.kind = READ_MODIFIED;
    case WRITEBACK:
      if directory[message.line].unit != HOLD_MODIFIED then error "writeback from a non-owner"; end;
      if unit_writeback_ack[message.entry] then error "second writeback on one id"; end;
      directory[message.line].data := message.data;
      directory[message.line].unit := HOLD_NONE;
      unit_writeback_ack[message.entry] := true;
    case ACK_NO_DATA:
      take_ack(true, message.line, false, false);
    case ACK_DATA:
      take_ack(true, message.line, true, message.data);
    end;
  end;
  pop_request(unit_request);
end;

rule "l2 takes other request"
  other_request.count > 0
==>
begin
  alias message: other_request.slot[0] do
    switch message.kind
    case READ_SHARED, READ_MODIFIED:
      if other_tracker.state != TRACKER_IDLE then error "read on a busy id"; end;
      other_tracker.state := TRACKER_PENDING;
      other_tracker.line := message.line;
      other_tracker.modified := message.kind = READ_MODIFIED;
    case WRITEBACK:
      if directory[message.line].other != HOLD_MODIFIED then error "writeback from a non-owner"; end;
      directory[message.line].data := message.data;
      directory[message.line].other := HOLD_NONE;
      other_writeback_ack[message.line] := true;
    case ACK_NO_DATA:
      take_ack(false, message.line, false, false);
    case ACK_DATA:
      take_ack(false, message.line, true, message.data);
    end;
  end;
  pop_request(other_request);
end;

-- L2: TRANSACTIONS

ruleset e: Entry do
  rule "l2 starts unit read"
    unit_tracker[e].state = TRACKER_PENDING & !line_busy_at_l2(unit_tracker[e].line)
  ==>
  begin
    tracker_start(unit_tracker[e], true);
  end;

  rule "l2 probes other cache"
    unit_tracker[e].state = TRACKER_PROBING & unit_tracker[e].probe_needed
    & !unit_tracker[e].probe_sent & other_response.count < CHANNEL_DEPTH
  ==>
  var
    message: Response;
  begin
    undefine message;
    message.kind := PROBE;
    message.line := unit_tracker[e].line;
    push_response(other_response, message);
    unit_tracker[e].probe_sent := true;
  end;

  ruleset exclusive: boolean do
    rule "l2 fills unit"
      unit_tracker[e].state = TRACKER_GRANT & unit_response.count < CHANNEL_DEPTH
      & (exclusive -> (EXCLUSIVE_GRANTS & !unit_tracker[e].modified
                       & directory[unit_tracker[e].line].other = HOLD_NONE))
    ==>
    var
      message: Response;
    begin
      alias l: unit_tracker[e].line do
        undefine message;
        message.entry := e;
        message.line := l;
        message.data := directory[l].data;
        if unit_tracker[e].modified | exclusive then
          message.kind := FILL_MODIFIED;
          assert directory[l].other = HOLD_NONE "modified grant with another holder";
          directory[l].unit := HOLD_MODIFIED;
        else
          message.kind := FILL_SHARED;
          assert directory[l].other != HOLD_MODIFIED "shared grant with a modified holder";
          directory[l].unit := HOLD_SHARED;
        end;
        push_response(unit_response, message);
      end;
      undefine unit_tracker[e];
      unit_tracker[e].state := TRACKER_IDLE;
    end;
  end;

  rule "l2 sends unit writeback ack"
    unit_writeback_ack[e] & unit_response.count < CHANNEL_DEPTH
  ==>
  var
    message: Response;
  begin
    undefine message;
    message.kind := WRITEBACK_ACK;
    message.entry := e;
    push_response(unit_response, message);
    unit_writeback_ack[e] := false;
  end;
end;

rule "l2 starts other read"
  other_tracker.state = TRACKER_PENDING & !line_busy_at_l2(other_tracker.line)
==>
begin
  tracker_start(other_tracker, false);
end;

rule "l2 probes unit"
  other_tracker.state = TRACKER_PROBING & other_tracker.probe_needed
  & !other_tracker.probe_sent & unit_response.count < CHANNEL_DEPTH
==>
var
  message: Response;
begin
  undefine message;
  message.kind := PROBE;
  message.line := other_tracker.line;
  push_response(unit_response, message);
  other_tracker.probe_sent := true;
end;

ruleset exclusive: boolean do
  rule "l2 fills other"
    other_tracker.state = TRACKER_GRANT & other_response.count < CHANNEL_DEPTH
    & (exclusive -> (EXCLUSIVE_GRANTS & !other_tracker.modified
                     & directory[other_tracker.line].unit = HOLD_NONE))
  ==>
  var
    message: Response;
  begin
    alias l: other_tracker.line do
      undefine message;
      message.line := l;
      message.data := directory[l].data;
      if other_tracker.modified | exclusive then
        message.kind := FILL_MODIFIED;
        assert directory[l].unit = HOLD_NONE "modified grant with another holder";
        directory[l].other := HOLD_MODIFIED;
      else
        message.kind := FILL_SHARED;
        assert directory[l].unit != HOLD_MODIFIED "shared grant with a modified holder";
        directory[l].other := HOLD_SHARED;
      end;
      push_response(other_response, message);
    end;
    undefine other_tracker;
    other_tracker.state := TRACKER_IDLE;
  end;
end;

ruleset l: Line do
  rule "l2 sends other writeback ack"
    other_writeback_ack[l] & other_response.count < CHANNEL_DEPTH
  ==>
  var
    message: Response;
  begin
    undefine message;
    message.kind := WRITEBACK_ACK;
    message.line := l;
    push_response(other_response, message);
    other_writeback_ack[l] := false;
  end;
end;

-- PROPERTIES

ruleset l: Line do
  invariant "single writer"
    ((exists w: Way do (ways[w].state = WAY_CLEAN | ways[w].state = WAY_DIRTY) & ways[w].line = l end)
      -> (other[l].state != OTHER_MODIFIED & other[l].state != OTHER_SHARED))
    & (other[l].state = OTHER_MODIFIED -> !unit_holds(l));

  invariant "one way per line"
    forall v: Way do forall w: Way do
      (v != w & way_valid(v) & way_valid(w)) -> ways[v].line != ways[w].line
    end end;

  invariant "unit copy is the latest value"
    forall w: Way do (way_valid(w) & ways[w].line = l) -> ways[w].data end;

  invariant "other copy is the latest value"
    (other[l].state = OTHER_MODIFIED | other[l].state = OTHER_SHARED) -> other[l].data;

  invariant "directory includes unit copy"
    (unit_holds(l) -> directory[l].unit != HOLD_NONE)
    & ((exists w: Way do (ways[w].state = WAY_CLEAN | ways[w].state = WAY_DIRTY)
                         & ways[w].line = l end) -> directory[l].unit = HOLD_MODIFIED);

  invariant "directory includes other copy"
    (other[l].state = OTHER_SHARED -> directory[l].other != HOLD_NONE)
    & (other[l].state = OTHER_MODIFIED -> directory[l].other = HOLD_MODIFIED);
end;

invariant "S4 case reached"
  S4_WITNESS
  -> !((forall e: Entry do entries[e].state = WAIT_FILL end)
       & probe.state = PROBE_LOOKUP
       & (exists w: Way do ways[w].state = WAY_DIRTY & ways[w].line = probe.line end));

liveness "every transaction can complete"
  unit_request.count = 0 & unit_response.count = 0
  & other_request.count = 0 & other_response.count = 0
  & probe.state = PROBE_IDLE & !other_busy
  & (forall e: Entry do entries[e].state = ENTRY_IDLE & !entries[e].writeback_ack_wait
                        & unit_tracker[e].state = TRACKER_IDLE end)
  & other_tracker.state = TRACKER_IDLE;
