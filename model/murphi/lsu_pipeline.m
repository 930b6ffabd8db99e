const
  OP_COUNT: 5;                 -- 4 leaves out store 3 of program 1
  NONE: OP_COUNT;              -- empty stage or no source entry
  PIPE_COUNT: 2;
  URGENT_LIMIT: 3;             -- cycles an urgent committed store may wait for its half
  REMOTE: 6;                   -- value written by the other agent

  -- rule switches, all true in the checked model
  MERGE_STOP: true;            -- merge stops at an entry between that owns the byte
  URGENT_DRAIN: true;          -- a store with a replayed load on it drains before the pipes
  COMMIT_HANDSHAKE: true;      -- cmt_ready low around the classification of a line
  EVICT_CHECKS_LQ: true;       -- an eviction flags executed loads like a probe
  WAKE_IN_FLIGHT: true;        -- a drain or fill seen while an op is in flight wakes its replay
  CLASSIFY_LATE: true;         -- classify three cycles after the tag clear, not two
  VICTIM_WITNESS: false;       -- true: fail once a victim with only uncommitted stores is chosen

  -- configuration of one run
  PROGRAM: 0;
  PROBES: 0;                   -- probes from the other agent
  PROBE_BOTH_LINES: true;      -- false: only line 1 is probed
  EVICTIONS: 0;                -- fills of an unrelated line
                               -- with either, the other agent writes lines the unit does not hold
  FILLERS: false;              -- other loads hold a half in A
  DUAL_ISSUE: true;            -- false: the core issues one operation a cycle, on either pipe
  COMMIT_ANY: true;            -- false: the core commits nothing or all it can (up to two)

type
  Op: 0..OP_COUNT-1;
  OpSlot: 0..OP_COUNT;
  Pipe: 0..PIPE_COUNT-1;
  Stage: enum {STAGE_A, STAGE_M1, STAGE_M2, STAGE_M3};
  Lane: 0..1;                  -- stands for the byte lanes of a doubleword
  Doubleword: 0..1;            -- doubleword d is in half d and in line d
  LineId: 0..2;                -- lines 0 and 1 hold the doublewords, 2 is an unrelated line
  Way: 0..1;
  Value: 0..REMOTE;

  OpState: enum {OP_READY, OP_PIPE, OP_WAIT_FILL, OP_WAIT_DRAIN, OP_DONE};
  Status: enum {STATUS_DONE, STATUS_MISS, STATUS_OVERLAP};

  OpRecord: record
    store: boolean;            -- program
    doubleword: Doubleword;
    owns: array [Lane] of boolean;

    state: OpState;
    committed: boolean;
    executed: boolean;         -- store in the SQ, or load in the LQ as executed
    drained: boolean;
    flagged: boolean;          -- reissue or ordering violation, seen by the core next cycle
    urgent: boolean;
    data: array [Lane] of Value;

    hit: boolean;              -- in flight only
    cache: array [Lane] of Value;
    source: OpSlot;
    partial: boolean;
    status: Status;
    heard_drain: boolean;
    heard_fill: boolean;
  end;

  SurrenderState: enum {SURRENDER_IDLE, SURRENDER_START, SURRENDER_WAIT1, SURRENDER_WAIT2,
                        SURRENDER_CLASSIFY, SURRENDER_FLAGS, SURRENDER_DRAIN};
  FillState: enum {FILL_IDLE, FILL_ARRIVED, FILL_EVICT, FILL_WRITE};

var
  ops: array [Op] of OpRecord;
  stage: array [Pipe] of array [Stage] of OpSlot;

  memory: array [Doubleword] of array [Lane] of Value;   -- the coherent value
  way_line: array [Way] of LineId;                        -- undefined when empty
  lookup_invalid: array [Doubleword] of boolean;          -- tags cleared for the pipes

  fill_requested: array [Doubleword] of boolean;
  fill_state: FillState;
  fill_line: LineId;
  fill_way: Way;
  fill_waiting: boolean;

  probe_pending: boolean;
  probe_line: Doubleword;

  surrender_state: SurrenderState;
  surrender_line: Doubleword;
  surrender_probe: boolean;

  commit_ready: boolean;
  urgent_age: 0..URGENT_LIMIT;
  probes_left: 0..PROBES;
  finished: boolean;
  evictions_left: 0..EVICTIONS;

-- HELPERS

function held(l: LineId): boolean;
begin
  return exists w: Way do !isundefined(way_line[w]) & way_line[w] = l end;
end;

function hits(d: Doubleword): boolean;
begin
  return held(d) & !lookup_invalid[d];
end;

function live_store(i: Op): boolean;
begin
  return ops[i].store & ops[i].executed & !ops[i].drained & !ops[i].flagged;
end;

function committed_stores(d: Doubleword): boolean;
begin
  return exists i: Op do live_store(i) & ops[i].committed & ops[i].doubleword = d end;
end;

function queued_stores(d: Doubleword): boolean;
begin
  return exists i: Op do live_store(i) & ops[i].doubleword = d end;
end;

function store_value(i: Op): Value;
begin
  return i + 1;
end;

function drain_candidate(d: Doubleword): OpSlot;
begin
  for i: Op do
    if live_store(i) & ops[i].committed & ops[i].doubleword = d then
      return i;
    end;
  end;
  return NONE;
end;

function drain_urgent(d: Doubleword): boolean;
var
  i: OpSlot;
begin
  i := drain_candidate(d);
  if i = NONE then return false; end;
  return (URGENT_DRAIN & (exists j: Op do live_store(j) & ops[j].urgent & ops[j].doubleword = d end))
         | (surrender_state = SURRENDER_DRAIN & surrender_line = d)
         | fill_waiting;
end;

function uses_half(i: Op): boolean;
begin
  return !(ops[i].store & ops[i].owns[0] & ops[i].owns[1]);
end;

-- Pair rule in A: the younger of a conflicting pair waits.
function pair_conflict(i: Op; j: Op): boolean;
begin
  return ops[i].doubleword = ops[j].doubleword & (ops[i].store | ops[j].store);
end;

function fill_writes(): boolean;
begin
  return fill_state = FILL_WRITE & !drain_urgent(0) & !drain_urgent(1);
end;

function granted(p: Pipe): boolean;
var
  i: OpSlot;
  q: Pipe;
begin
  i := stage[p][STAGE_A];
  if i = NONE then return false; end;
  if fill_writes() then return false; end;
  if uses_half(i) & drain_urgent(ops[i].doubleword) then return false; end;
  q := 1 - p;
  if stage[q][STAGE_A] != NONE then
    if pair_conflict(i, stage[q][STAGE_A]) & stage[q][STAGE_A] < i then
      return false;
    end;
  end;
  return true;
end;

function a_free(p: Pipe): boolean;
begin
  return stage[p][STAGE_A] = NONE | granted(p);
end;

-- Value a load must return at commit: the youngest older own store that has not drained,
-- or the coherent value.
function expected(i: Op; b: Lane): Value;
var
  result: Value;
begin
  result := memory[ops[i].doubleword][b];
  for j: Op do
    if j < i & ops[j].store & ops[j].doubleword = ops[i].doubleword & ops[j].owns[b] then
      if ops[j].drained then
        result := memory[ops[i].doubleword][b];
      else
        result := store_value(j);
      end;
    end;
  end;
  return result;
end;

procedure clear_flight(i: Op);
begin
  undefine ops[i].hit;
  undefine ops[i].cache;
  undefine ops[i].source;
  undefine ops[i].partial;
  undefine ops[i].status;
  undefine ops[i].heard_drain;
  undefine ops[i].heard_fill;
end;

procedure flush_from(k: Op);
begin
  for i: Op do
    if i >= k then
      assert !ops[i].committed "flush of a committed operation";
      ops[i].state := OP_READY;
      ops[i].executed := false;
      ops[i].drained := false;
      ops[i].flagged := false;
      ops[i].urgent := false;
      undefine ops[i].data;
      clear_flight(i);
    end;
  end;
  for p: Pipe do
    for s: Stage do
      if stage[p][s] != NONE then
        if stage[p][s] >= k then
          stage[p][s] := NONE;
        end;
      end;
    end;
  end;
end;

-- M1 search: the youngest older executed entry of the doubleword that has not drained.
procedure search(i: Op);
var
  found: boolean;
begin
  ops[i].source := NONE;
  ops[i].partial := false;
  found := false;
  for j := OP_COUNT - 1 to 0 by -1 do
    if !found & j < i & live_store(j) & ops[j].doubleword = ops[i].doubleword then
      if ops[i].store then
        ops[i].source := j;
        found := true;
      elsif (ops[j].owns[0] & ops[i].owns[0]) | (ops[j].owns[1] & ops[i].owns[1]) then
        if (ops[j].owns[0] | !ops[i].owns[0]) & (ops[j].owns[1] | !ops[i].owns[1]) then
          ops[i].source := j;
        else
          ops[i].partial := true;
          ops[j].urgent := true;
        end;
        found := true;
      end;
    end;
  end;
end;

-- M2 store: merge, write the entry, pass bytes to younger entries, check the LQ.
procedure execute_store(i: Op);
var
  blocked: boolean;
begin
  for b: Lane do
    if ops[i].owns[b] then
      ops[i].data[b] := store_value(i);
    elsif ops[i].source != NONE then
      ops[i].data[b] := ops[ops[i].source].data[b];
    else
      ops[i].data[b] := ops[i].cache[b];
    end;
  end;
  ops[i].executed := true;

  for e: Op do
    if e > i & live_store(e) & ops[e].doubleword = ops[i].doubleword then
      for b: Lane do
        if ops[i].owns[b] & !ops[e].owns[b] then
          blocked := false;
          for m: Op do
            if m > i & m < e & live_store(m) & ops[m].doubleword = ops[i].doubleword
               & ops[m].owns[b] then
              blocked := true;
            end;
          end;
          if !blocked | !MERGE_STOP then
            ops[e].data[b] := store_value(i);
          end;
        end;
      end;
    end;
  end;

  for l: Op do
    if l > i & !ops[l].store & ops[l].executed & ops[l].doubleword = ops[i].doubleword
       & ((ops[l].owns[0] & ops[i].owns[0]) | (ops[l].owns[1] & ops[i].owns[1])) then
      ops[l].flagged := true;
    end;
  end;
end;

procedure classify(d: Doubleword);
begin
  for i: Op do
    if ops[i].doubleword = d & !ops[i].committed & ops[i].executed & !ops[i].drained then
      if ops[i].store | surrender_probe | EVICT_CHECKS_LQ then
        ops[i].flagged := true;
      end;
    end;
  end;
end;

procedure wake(i: Op);
begin
  if ops[i].status = STATUS_MISS then
    if WAKE_IN_FLIGHT & ops[i].heard_fill then
      ops[i].state := OP_READY;
    else
      ops[i].state := OP_WAIT_FILL;
    end;
  elsif ops[i].status = STATUS_OVERLAP then
    if WAKE_IN_FLIGHT & ops[i].heard_drain then
      ops[i].state := OP_READY;
    else
      ops[i].state := OP_WAIT_DRAIN;
    end;
  else
    ops[i].state := OP_DONE;
  end;
end;

-- START

startstate
  begin
    undefine ops;
    for i: Op do
      ops[i].state := OP_READY;
      ops[i].committed := false;
      ops[i].executed := false;
      ops[i].drained := false;
      ops[i].flagged := false;
      ops[i].urgent := false;
    end;

    -- store 0 and store 1 own lane 0, store 3 owns lane 1: a late store 0 must stop at store 1
    if PROGRAM = 0 then
      ops[0].store := true;  ops[0].doubleword := 0; ops[0].owns[0] := true;  ops[0].owns[1] := false;
      ops[1].store := true;  ops[1].doubleword := 0; ops[1].owns[0] := true;  ops[1].owns[1] := false;
      ops[2].store := false; ops[2].doubleword := 0; ops[2].owns[0] := true;  ops[2].owns[1] := true;
      ops[3].store := true;  ops[3].doubleword := 0; ops[3].owns[0] := false; ops[3].owns[1] := true;
      ops[4].store := false; ops[4].doubleword := 0; ops[4].owns[0] := true;  ops[4].owns[1] := true;
    end;

    -- both halves, a partial overlap, a full cover and a whole-doubleword store
    if PROGRAM = 1 then
      ops[0].store := true;  ops[0].doubleword := 0; ops[0].owns[0] := true;  ops[0].owns[1] := true;
      ops[1].store := true;  ops[1].doubleword := 1; ops[1].owns[0] := true;  ops[1].owns[1] := false;
      ops[2].store := false; ops[2].doubleword := 1; ops[2].owns[0] := true;  ops[2].owns[1] := true;
      if OP_COUNT = 5 then
        ops[3].store := true;  ops[3].doubleword := 0; ops[3].owns[0] := false; ops[3].owns[1] := true;
      end;
      ops[OP_COUNT-1].store := false; ops[OP_COUNT-1].doubleword := 0;
      ops[OP_COUNT-1].owns[0] := false; ops[OP_COUNT-1].owns[1] := true;
    end;

    for p: Pipe do
      for s: Stage do
        stage[p][s] := NONE;
      end;
    end;
    for d: Doubleword do
      for b: Lane do
        memory[d][b] := 0;
      end;
      lookup_invalid[d] := false;
      fill_requested[d] := false;
      way_line[d] := d;
    end;
    fill_state := FILL_IDLE;
    undefine fill_line;
    undefine fill_way;
    fill_waiting := false;
    probe_pending := false;
    undefine probe_line;
    surrender_state := SURRENDER_IDLE;
    undefine surrender_line;
    undefine surrender_probe;
    commit_ready := true;
    urgent_age := 0;
    probes_left := PROBES;
    finished := false;
    evictions_left := EVICTIONS;
  end;

-- ENVIRONMENT

ruleset d: Doubleword do
  rule "probe arrives"
    probes_left > 0 & !probe_pending & held(d) & (PROBE_BOTH_LINES | d = 1)
  ==>
  begin
    probes_left := probes_left - 1;
    probe_pending := true;
    probe_line := d;
  end;

  rule "other agent writes"
    (PROBES > 0 | EVICTIONS > 0) & !held(d) & !(fill_state != FILL_IDLE & fill_line = d)
    & (memory[d][0] != REMOTE | memory[d][1] != REMOTE)
  ==>
  begin
    memory[d][0] := REMOTE;
    memory[d][1] := REMOTE;
  end;

  rule "fill arrives"
    fill_state = FILL_IDLE & fill_requested[d] & !held(d)
  ==>
  begin
    fill_state := FILL_ARRIVED;
    fill_line := d;
  end;
end;

rule "unrelated fill arrives"
  evictions_left > 0 & fill_state = FILL_IDLE & held(0) & held(1)
==>
begin
  evictions_left := evictions_left - 1;
  fill_state := FILL_ARRIVED;
  fill_line := 2;
end;

-- Victim: never a way with committed stores, a way without queued stores before one with
-- uncommitted stores only; pseudo-LRU picks any way of the best class.
ruleset w: Way do
  rule "victim chosen"
    fill_state = FILL_ARRIVED
    & (isundefined(way_line[w])
       | way_line[w] = 2
       | (!committed_stores(way_line[w])
          & !(surrender_state != SURRENDER_IDLE & surrender_line = way_line[w])
          & (queued_stores(way_line[w])
             -> !(exists v: Way do isundefined(way_line[v]) | way_line[v] = 2
                                   | !queued_stores(way_line[v]) end))))
  ==>
  begin
    fill_way := w;
    fill_waiting := false;
    if isundefined(way_line[w]) then
      fill_state := FILL_WRITE;
    elsif way_line[w] = 2 then
      undefine way_line[w];
      fill_state := FILL_WRITE;
    else
      fill_state := FILL_EVICT;
    end;
  end;
end;

rule "fill waits for committed stores"
  fill_state = FILL_ARRIVED & !fill_waiting
  & forall w: Way do !isundefined(way_line[w]) & way_line[w] != 2
                      & committed_stores(way_line[w]) end
==>
begin
  fill_waiting := true;
end;

-- CLOCK

ruleset issue0: OpSlot; issue1: OpSlot; filler: 0..2; commits: 0..2 do
  rule "clock"
    (issue0 != NONE -> (ops[issue0].state = OP_READY & a_free(0)))
    & (issue1 != NONE -> ((DUAL_ISSUE | issue0 = NONE) & ops[issue1].state = OP_READY & a_free(1)
                          & (issue0 != NONE -> issue0 < issue1)))
    & (filler != 0 -> (FILLERS & (stage[0][STAGE_A] = NONE | stage[1][STAGE_A] = NONE)))
    & (commits > 0 -> commit_ready)
    & (commits = 1 -> COMMIT_ANY)
  ==>
  var
    flushed: boolean;
    oldest: OpSlot;
    n: 0..2;
    go: array [Pipe] of boolean;
    half_busy: array [Doubleword] of boolean;
    drain_go: array [Doubleword] of boolean;
    commit_now: array [Op] of boolean;
    drained_now: boolean;
    filled_now: boolean;
    candidate: array [Doubleword] of OpSlot;
    urgent_missed: boolean;
    i: OpSlot;
  begin
    -- core: flush from the oldest flagged operation, else commit in order
    flushed := false;
    oldest := NONE;
    for k: Op do
      if oldest = NONE & ops[k].flagged then oldest := k; end;
    end;
    if oldest != NONE then
      flush_from(oldest);
      flushed := true;
    end;

    n := 0;
    for k: Op do
      commit_now[k] := false;
    end;
    if !flushed then
      for k: Op do
        if n < commits & !ops[k].committed then
          if ops[k].state = OP_DONE & !ops[k].flagged then
            if !ops[k].store then
              for b: Lane do
                if ops[k].owns[b] then
                  assert ops[k].data[b] = expected(k, b) "load returned a stale or wrong value";
                end;
              end;
            end;
            commit_now[k] := true;
            n := n + 1;
            if !ops[k].store then
              undefine ops[k].data;
            end;
          else
            n := 2;
          end;
        end;
      end;
    end;

    -- classification sees the queues as they are at the start of the cycle
    if surrender_state = SURRENDER_CLASSIFY then
      classify(surrender_line);
    end;

    -- bank grant and drain choice, on the state at the start of the cycle
    for p: Pipe do
      go[p] := granted(p);
    end;
    filled_now := fill_writes();
    for d: Doubleword do
      half_busy[d] := filled_now;
    end;
    for p: Pipe do
      if go[p] then
        if uses_half(stage[p][STAGE_A]) then
          half_busy[ops[stage[p][STAGE_A]].doubleword] := true;
        end;
      end;
    end;
    if filler != 0 then
      half_busy[filler - 1] := true;
    end;
    urgent_missed := false;
    for d: Doubleword do
      candidate[d] := drain_candidate(d);
      drain_go[d] := false;
      if candidate[d] != NONE then
        if drain_urgent(d) | !half_busy[d] then
          drain_go[d] := true;
        elsif exists j: Op do live_store(j) & ops[j].urgent & ops[j].committed
                              & ops[j].doubleword = d end then
          urgent_missed := true;
        end;
      end;
    end;

    -- M3: results
    for p: Pipe do
      i := stage[p][STAGE_M3];
      if i != NONE then
        if ops[i].status = STATUS_DONE & !ops[i].store then
          for b: Lane do
            if ops[i].source != NONE then
              ops[i].data[b] := ops[ops[i].source].data[b];
            else
              ops[i].data[b] := ops[i].cache[b];
            end;
          end;
        end;
        wake(i);
        clear_flight(i);
      end;
      stage[p][STAGE_M3] := NONE;
    end;

    -- M2: decisions, store writes, load queue
    for p: Pipe do
      i := stage[p][STAGE_M2];
      if i != NONE then
        if !ops[i].hit then
          ops[i].status := STATUS_MISS;
          fill_requested[ops[i].doubleword] := true;
        elsif ops[i].store then
          ops[i].status := STATUS_DONE;
          execute_store(i);
        elsif ops[i].partial then
          ops[i].status := STATUS_OVERLAP;
        else
          ops[i].status := STATUS_DONE;
        end;
      end;
    end;
    for p: Pipe do
      i := stage[p][STAGE_M2];
      if i != NONE then
        if !ops[i].store & ops[i].status = STATUS_DONE then
          ops[i].executed := true;
        end;
      end;
      stage[p][STAGE_M3] := i;
      stage[p][STAGE_M2] := NONE;
    end;

    -- M1: store queue search, after this cycle's M2 writes (bypass)
    for p: Pipe do
      i := stage[p][STAGE_M1];
      if i != NONE then
        search(i);
        if !ops[i].hit | ops[i].partial | ops[i].source != NONE
           | (ops[i].store & ops[i].owns[0] & ops[i].owns[1]) then
          undefine ops[i].cache;
        end;
      end;
      stage[p][STAGE_M2] := i;
      stage[p][STAGE_M1] := NONE;
    end;

    -- A: macro and tag read at the end of the cycle
    for p: Pipe do
      i := stage[p][STAGE_A];
      if i != NONE & go[p] then
        ops[i].hit := hits(ops[i].doubleword);
        for b: Lane do
          ops[i].cache[b] := memory[ops[i].doubleword][b];
        end;
        stage[p][STAGE_M1] := i;
        stage[p][STAGE_A] := NONE;
      end;
    end;

    -- I: issue into A
    if issue0 != NONE then
      stage[0][STAGE_A] := issue0;
      ops[issue0].state := OP_PIPE;
      ops[issue0].heard_drain := false;
      ops[issue0].heard_fill := false;
    end;
    if issue1 != NONE then
      stage[1][STAGE_A] := issue1;
      ops[issue1].state := OP_PIPE;
      ops[issue1].heard_drain := false;
      ops[issue1].heard_fill := false;
    end;

    -- drain per half
    drained_now := false;
    for d: Doubleword do
      if drain_go[d] then
        i := candidate[d];
        assert held(d) "drain to a line that is not held";
        for b: Lane do
          if ops[i].owns[b] then
            assert ops[i].data[b] = store_value(i) "drained byte of another store";
          else
            assert ops[i].data[b] = memory[d][b] "drained doubleword lost a newer byte";
          end;
          memory[d][b] := ops[i].data[b];
        end;
        ops[i].drained := true;
        ops[i].urgent := false;
        drained_now := true;
      end;
    end;
    if urgent_missed then
      assert urgent_age < URGENT_LIMIT "urgent store starved of its half";
      urgent_age := urgent_age + 1;
    else
      urgent_age := 0;
    end;
    -- fill write, one cycle for the whole line
    if filled_now then
      way_line[fill_way] := fill_line;
      if fill_line != 2 then
        lookup_invalid[fill_line] := false;
        fill_requested[fill_line] := false;
        for k: Op do
          if ops[k].doubleword = fill_line then
            if ops[k].state = OP_WAIT_FILL then ops[k].state := OP_READY; end;
            if ops[k].state = OP_PIPE then ops[k].heard_fill := true; end;
          end;
        end;
      end;
      fill_state := FILL_IDLE;
      undefine fill_line;
      undefine fill_way;
    end;
    if drained_now then
      for k: Op do
        if ops[k].state = OP_WAIT_DRAIN then ops[k].state := OP_READY; end;
        if ops[k].state = OP_PIPE then ops[k].heard_drain := true; end;
      end;
    end;

    -- line surrender: probe or eviction
    switch surrender_state
    case SURRENDER_IDLE:
      if fill_state = FILL_EVICT then
        surrender_state := SURRENDER_START;
        surrender_line := way_line[fill_way];
        surrender_probe := false;
      elsif probe_pending then
        surrender_state := SURRENDER_START;
        surrender_line := probe_line;
        surrender_probe := true;
        probe_pending := false;
        undefine probe_line;
      end;
    case SURRENDER_START:
      lookup_invalid[surrender_line] := true;
      if COMMIT_HANDSHAKE then commit_ready := false; end;
      surrender_state := SURRENDER_WAIT1;
    case SURRENDER_WAIT1:
      if CLASSIFY_LATE then
        surrender_state := SURRENDER_WAIT2;
      else
        surrender_state := SURRENDER_CLASSIFY;
      end;
    case SURRENDER_WAIT2:
      surrender_state := SURRENDER_CLASSIFY;
    case SURRENDER_CLASSIFY:
      surrender_state := SURRENDER_FLAGS;
    case SURRENDER_FLAGS:
      commit_ready := true;
      surrender_state := SURRENDER_DRAIN;
    case SURRENDER_DRAIN:
      if !committed_stores(surrender_line) then
        for w: Way do
          if !isundefined(way_line[w]) then
            if way_line[w] = surrender_line then
              undefine way_line[w];
            end;
          end;
        end;
        if !surrender_probe then
          fill_state := FILL_WRITE;
        end;
        surrender_state := SURRENDER_IDLE;
        undefine surrender_line;
        undefine surrender_probe;
      end;
    end;

    -- commits land at the end of the cycle
    for k: Op do
      if commit_now[k] then
        ops[k].committed := true;
      end;
    end;
  end;
end;

-- The end state gets a move of its own, so a stuttering deadlock check passes only there.
rule "program complete"
  forall i: Op do ops[i].committed & (ops[i].store -> ops[i].drained) end
==>
begin
  finished := !finished;
end;

-- PROPERTIES

invariant "flagged operation never committed"
  forall i: Op do !(ops[i].flagged & ops[i].committed) end;

invariant "committed store keeps its line"
  forall i: Op do (live_store(i) & ops[i].committed) -> held(ops[i].doubleword) end;

invariant "victim with uncommitted stores chosen"
  VICTIM_WITNESS
  -> !(fill_state = FILL_EVICT & surrender_state = SURRENDER_IDLE
       & queued_stores(way_line[fill_way]) & !committed_stores(way_line[fill_way])
       & !isundefined(way_line[1 - fill_way]) & way_line[1 - fill_way] != 2
       & committed_stores(way_line[1 - fill_way]));

liveness "program can complete"
  forall i: Op do ops[i].committed & (ops[i].store -> ops[i].drained) end;
