// Core model: issue, replay, commit, flush and micro-TLB refill, with the load scoreboard.
module lsu_tb_core
  import lsu_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic [1:0]    iss_valid,
  input  logic          iss_ready,
  output logic [1:0]    iss_store,
  output logic [3:0]    iss_size,
  output logic [1:0]    iss_signed,
  output logic [95:0]   iss_base,
  output logic [23:0]   iss_offset,
  output logic [9:0]    iss_lq_id,
  output logic [11:0]   iss_sq_id,
  output logic [127:0]  iss_data,
  input  logic [1:0]    res_valid,
  input  logic [1:0]    res_store,
  input  logic [9:0]    res_lq_id,
  input  logic [11:0]   res_sq_id,
  input  logic [5:0]    res_status,
  input  logic [1:0]    res_fill_id,
  input  logic [127:0]  res_data,
  input  logic          res_fill_done,
  input  logic          res_fill_done_id,
  input  logic [1:0]    res_drain_valid,
  input  logic [9:0]    res_drain_sq_index,
  input  logic          res_violation,
  input  logic [4:0]    res_violation_lq_id,
  input  logic          res_reissue,
  input  logic [5:0]    res_reissue_sq_id,
  output logic [1:0]    cmt_valid,
  input  logic          cmt_ready,
  output logic [1:0]    cmt_store,
  output logic [9:0]    cmt_lq_id,
  output logic [11:0]   cmt_sq_id,
  output logic          cmt_flush,
  output logic [4:0]    cmt_flush_lq_id,
  output logic [5:0]    cmt_flush_sq_id,
  output logic          tlb_valid,
  input  logic          tlb_ready,
  output logic          tlb_invalidate,
  output logic [35:0]   tlb_vpn,
  output logic [27:0]   tlb_ppn,
  output logic          tlb_read_ok,
  output logic          tlb_write_ok
);

  localparam int WINDOW = 40;           // operations holding ids at once
  localparam int FLAG_SETTLE = 3;       // cycles from issue before a flag can name the operation
  localparam int STALE_FLAG_LIMIT = 8;  // cycles a flag may name nothing live after a flush

  // Settings a test may change
  logic stop_commit = 0;                // hold retirement, for building up uncommitted stores
  logic random_commit = 0;              // retire with random bubbles
  int   keep_free = 1;                  // queue entries never allocated (see DISPATCH)
  int   random_flush_permille = 0;      // chance per cycle of a flush from an operation in the window

  // PROGRAM AND WINDOW
  operation ops[$];
  int       commit_pointer;
  int       dispatch_pointer;
  int       serial_count;
  logic [4:0] lq_allocate;
  logic [5:0] sq_allocate;
  operation lq_owner [LQ_DEPTH];
  operation sq_owner [SQ_DEPTH];
  longint   lq_retire_cycle [LQ_DEPTH];
  logic [4:0] lq_retire_id [LQ_DEPTH];
  operation offered [2];
  operation commit_offer [2];
  operation committed_stores [2][$];    // per half, in commit order, not yet drained

  typedef struct {
    logic     store;
    logic [5:0] id;
    longint   cycle;
  } ghost_t;
  ghost_t ghosts[$];

  typedef struct {
    logic        invalidate;
    logic [35:0] vpn;
    operation    op;
  } refill_t;
  refill_t refills[$];

  operation split_op;                   // misaligned store waiting to be split
  operation fault_op;                   // faulting operation to be dropped
  longint   last_issue_cycle;
  longint   last_flush_cycle = -100;    // cycle in which cmt_flush was last high
  int       stale_violation;
  int       stale_reissue;
  logic     in_reset;
  logic     trace = 0;                  // +trace prints issue, result, retire, drain and flush
  logic     tlb_offered;

  // STATISTICS
  int       flushes;
  int       violations;
  int       violation_serials[$];       // load named by each violation flush, in order
  int       reissues;
  int       faults;                     // faulting operations dropped by their flush
  int       replays [8];
  int       results_done [8];           // per phase
  longint   first_result [8];
  longint   last_result [8];
  int       max_hit_latency [8];
  int       retired;
  int       drains;
  int       cycles_not_ready [8];       // an operation offered and iss_ready low
  int       cycles_starved [8];         // nothing to offer, the next operation waits for its queue index
  int       cycles_replaying [8];       // nothing to offer, operations wait on a replay
  int       wrong_wakeups;              // status 1 woken by a fill of another line

  // TEST INTERFACE
  function automatic operation new_operation(logic store, logic [47:0] va, logic [1:0] size,
                                             logic sign = 0, logic [63:0] data = '0);
    operation op = new;
    op.store = store;
    op.va = va;
    op.size = size;
    op.sign = sign;
    op.data = data;
    op.serial = serial_count;
    op.rank = serial_count * 16;
    serial_count++;
    return op;
  endfunction

  function automatic void push(operation op);
    ops.push_back(op);
  endfunction

  function automatic operation load(logic [47:0] va, logic [1:0] size = 3, logic sign = 0, int phase = 0);
    operation op = new_operation(0, va, size, sign);
    op.phase = phase;
    push(op);
    return op;
  endfunction

  function automatic operation store(logic [47:0] va, logic [1:0] size, logic [63:0] data, int phase = 0);
    operation op = new_operation(1, va, size, 0, data);
    op.phase = phase;
    push(op);
    return op;
  endfunction

  function automatic logic idle();
    if (commit_pointer != ops.size()) return 0;
    if (refills.size() != 0) return 0;
    for (int h = 0; h < 2; h++)
      if (committed_stores[h].size() != 0) return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit = 20000);
    longint start = cycle;
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("core: not idle after %0d cycles: %0d of %0d retired, oldest %s, undrained %0d/%0d",
                       limit, commit_pointer, ops.size(),
                       commit_pointer < ops.size() ? {ops[commit_pointer].state.name(), " ",
                                                      describe(ops[commit_pointer])} : "none",
                       committed_stores[0].size(), committed_stores[1].size()));
        abort_run();
      end
    end
  endtask

  function automatic void prefill(logic [47:0] va);
    refill_t entry;
    entry.invalidate = 0;
    entry.vpn = va[47:12];
    entry.op = null;
    refills.push_back(entry);
  endfunction

  function automatic void tlb_flush_all();
    refill_t entry;
    entry.invalidate = 1;
    entry.vpn = '0;
    entry.op = null;
    refills.push_back(entry);
  endfunction

  function automatic void report();
    $display("core: %0d retired, %0d flushes (%0d violations, %0d reissues), %0d drains",
             retired, flushes, violations, reissues, drains);
    $display("core: replays miss %0d overlap %0d tlb %0d full %0d misaligned %0d fault %0d",
             replays[1], replays[2], replays[3], replays[4], replays[5], replays[6]);
    if (wrong_wakeups > 0)
      $display("core: %0d status 1 replays were woken by the fill of another line", wrong_wakeups);
  endfunction

  // HELPERS
  function automatic int index_of(operation op);
    for (int i = commit_pointer; i < dispatch_pointer; i++)
      if (ops[i] == op) return i;
    return -1;
  endfunction

  function automatic string describe(operation op);
    return $sformatf("%s #%0d va %h size %0d lq %h sq %h", op.store ? "store" : "load", op.serial, op.va,
                     size_bytes(op.size), op.store ? op.next_lq : op.lq_id, op.store ? op.sq_id : op.next_sq);
  endfunction

  function automatic void queue_refill(operation op, logic [47:0] va);
    refill_t entry;
    if (!page_table.exists(va[47:12])) begin
      fail($sformatf("core: no page table entry for %h", va));
      return;
    end
    entry.invalidate = 0;
    entry.vpn = va[47:12];
    entry.op = op;
    refills.push_back(entry);
    op.tlb_pending++;
  endfunction

  function automatic void clear_all();
    ops.delete();
    commit_pointer = 0;
    dispatch_pointer = 0;
    lq_allocate = '0;
    sq_allocate = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      lq_owner[i] = null;
      lq_retire_cycle[i] = -100;
    end
    for (int i = 0; i < SQ_DEPTH; i++) begin
      sq_owner[i] = null;
    end
    offered[0] = null;
    offered[1] = null;
    commit_offer[0] = null;
    commit_offer[1] = null;
    committed_stores[0].delete();
    committed_stores[1].delete();
    ghosts.delete();
    refills.delete();
    split_op = null;
    fault_op = null;
    stale_violation = 0;
    stale_reissue = 0;
  endfunction

  initial begin
    trace = $test$plusargs("trace");
    if ($test$plusargs("full_queues")) keep_free = 0;
    clear_all();
    serial_count = 0;
    last_issue_cycle = -100;
    flushes = 0;
    violations = 0;
    reissues = 0;
    retired = 0;
    drains = 0;
    wrong_wakeups = 0;
    in_reset = 0;
    for (int i = 0; i < 8; i++) begin
      replays[i] = 0;
      results_done[i] = 0;
      first_result[i] = -1;
      last_result[i] = -1;
      max_hit_latency[i] = 0;
      cycles_not_ready[i] = 0;
      cycles_starved[i] = 0;
      cycles_replaying[i] = 0;
    end
    iss_valid = '0;
    iss_store = '0;
    iss_size = '0;
    iss_signed = '0;
    iss_base = '0;
    iss_offset = '0;
    iss_lq_id = '0;
    iss_sq_id = '0;
    iss_data = '0;
    cmt_valid = '0;
    cmt_store = '0;
    cmt_lq_id = '0;
    cmt_sq_id = '0;
    cmt_flush = 0;
    cmt_flush_lq_id = '0;
    cmt_flush_sq_id = '0;
    tlb_valid = 0;
    tlb_invalidate = 0;
    tlb_vpn = '0;
    tlb_ppn = '0;
    tlb_read_ok = 0;
    tlb_write_ok = 0;
  end

  // RETIRE
  function automatic void retire(operation op);
    if (commit_pointer >= ops.size() || ops[commit_pointer] != op) begin
      fail($sformatf("core: retire out of order: %s", describe(op)));
      return;
    end
    if (op.store) begin
      logic [39:0] pa = translate(op.va);
      model_store(op.va, op.size, op.data);
      op.committed = 1;
      committed_stores[pa[3]].push_back(op);
    end else begin
      logic [63:0] expected = expected_load(op.va, op.size, op.sign);
      if (op.result !== expected)
        fail($sformatf("load value mismatch: %s (PA %h) returned %h, expected %h", describe(op),
                       translate(op.va), op.result, expected));
      lq_owner[op.lq_id[3:0]] = null;
      lq_retire_cycle[op.lq_id[3:0]] = cycle;
      lq_retire_id[op.lq_id[3:0]] = op.lq_id;
    end
    op.state = OP_RETIRED;
    commit_pointer++;
    retired++;
  endfunction

  // RESULTS
  function automatic logic is_ghost(logic store, logic [5:0] id);
    foreach (ghosts[i])
      if (ghosts[i].store == store && ghosts[i].id == id && cycle - ghosts[i].cycle <= 2) return 1;
    return 0;
  endfunction

  function automatic void take_result(int pipe);
    logic        store = res_store[pipe];
    logic [4:0]  lq_id = res_lq_id[5*pipe +: 5];
    logic [5:0]  sq_id = res_sq_id[6*pipe +: 6];
    int          status = res_status[3*pipe +: 3];
    operation    op = null;

    if (store) begin
      if (sq_id[4:0] < SQ_DEPTH && sq_owner[sq_id[4:0]] != null && sq_owner[sq_id[4:0]].sq_id == sq_id)
        op = sq_owner[sq_id[4:0]];
    end else if (lq_owner[lq_id[3:0]] != null && lq_owner[lq_id[3:0]].lq_id == lq_id) begin
      op = lq_owner[lq_id[3:0]];
    end
    // A result of a killed operation can show up to two cycles after the flush was offered.
    if (op == null || op.state != OP_FLIGHT || cycle - op.issue_cycle < 5) begin
      if (!is_ghost(store, store ? sq_id : {1'b0, lq_id}))
        fail($sformatf("result on pipe %0d for no operation in flight: %s lq %h sq %h status %0d",
                       pipe, store ? "store" : "load", lq_id, sq_id, status));
      return;
    end
    if (op.pipe_issued != pipe)
      fail($sformatf("result of %s on pipe %0d, issued on pipe %0d", describe(op), pipe, op.pipe_issued));
    if (store && res_data[64*pipe +: 64] != 0)
      fail($sformatf("result of %s has data %h", describe(op), res_data[64*pipe +: 64]));
    if (store && lq_id != op.next_lq || !store && sq_id != op.next_sq)
      fail($sformatf("result of %s echoes lq %h sq %h", describe(op), lq_id, sq_id));
    op.result_cycle = cycle;
    if (trace) $display("%0d result pipe %0d status %0d fill %0d: %s data %h", cycle, pipe, status, res_fill_id[pipe],
                        describe(op), res_data[64*pipe +: 64]);
    if (status != STATUS_DONE) begin
      replays[status]++;
      op.replays++;
    end

    case (status)
      STATUS_DONE: begin
        if (store && crosses_doubleword(op.va, op.size))
          fail($sformatf("%s crosses a doubleword but reported done", describe(op)));
        if (op.expect_fault)
          fail($sformatf("%s lacks permission but reported done", describe(op)));
        if (!store) op.result = res_data[64*pipe +: 64];
        op.state = OP_DONE;
        results_done[op.phase]++;
        if (first_result[op.phase] < 0) first_result[op.phase] = cycle;
        last_result[op.phase] = cycle;
        if (!store && op.replays == 0 && cycle - op.issue_cycle > max_hit_latency[op.phase])
          max_hit_latency[op.phase] = int'(cycle - op.issue_cycle);
      end
      STATUS_MISS: begin
        op.state = OP_WAIT_FILL;
        op.wake_fill = res_fill_id[pipe];
      end
      STATUS_OVERLAP: begin
        if (store) fail($sformatf("%s reported a partial overlap", describe(op)));
        op.state = OP_WAIT_DRAIN;
      end
      STATUS_TLB_MISS: begin
        logic [47:0] last_byte = op.va + 48'(size_bytes(op.size) - 1);
        op.state = OP_WAIT_TLB;
        op.tlb_pending = 0;
        queue_refill(op, op.va);
        if (last_byte[47:12] != op.va[47:12]) queue_refill(op, last_byte);
      end
      STATUS_FILL_FULL: op.state = OP_WAIT_ANY_FILL;
      STATUS_MISALIGNED: begin
        if (!store || !crosses_doubleword(op.va, op.size))
          fail($sformatf("%s reported misaligned", describe(op)));
        op.state = OP_DONE;
        if (split_op == null || split_op.serial > op.serial) split_op = op;
      end
      STATUS_FAULT: begin
        if (!op.expect_fault)
          fail($sformatf("%s reported a page fault", describe(op)));
        op.state = OP_DONE;
        if (fault_op == null || fault_op.serial > op.serial) fault_op = op;
      end
      default: fail($sformatf("%s reported status %0d", describe(op), status));
    endcase
  endfunction

  // DRAINS
  function automatic logic bytes_overlap(operation first, operation second);
    for (int a = 0; a < size_bytes(first.size); a++)
      for (int b = 0; b < size_bytes(second.size); b++)
        if (translate(first.va + 48'(a)) == translate(second.va + 48'(b))) return 1;
    return 0;
  endfunction

  // A load replayed with status 2 waits for a drain that comes after its result, so an older store
  // that overlaps it must still be queued once this cycle's drains are taken.
  function automatic void check_overlap_wait(operation load);
    for (int i = 0; i < SQ_DEPTH; i++)
      if (sq_owner[i] != null && sq_older(sq_owner[i].sq_id, load.next_sq) && bytes_overlap(sq_owner[i], load))
        return;
    fail($sformatf("%s replayed with status 2, and no older overlapping store is left to drain after it",
                   describe(load)));
  endfunction

  function automatic void take_drain(int half);
    logic [4:0] index = res_drain_sq_index[5*half +: 5];
    operation op = (index < SQ_DEPTH) ? sq_owner[index] : null;
    if (op == null || !op.committed || op.drained) begin
      fail($sformatf("drain on half %0d of SQ index %0d, which holds no committed store", half, index));
      return;
    end
    if (committed_stores[half].size() == 0 || committed_stores[half][0] != op) begin
      fail($sformatf("drain on half %0d of %s, which is not the oldest committed store of that half",
                     half, describe(op)));
      for (int i = 0; i < committed_stores[half].size(); i++)
        if (committed_stores[half][i] == op) committed_stores[half].delete(i);
    end else begin
      void'(committed_stores[half].pop_front());
    end
    if (trace) $display("%0d drain half %0d %s", cycle, half, describe(op));
    op.drained = 1;
    sq_owner[index] = null;
    drains++;
  endfunction

  // FLAGS
  logic flush_after_result = 0;         // a test may hold the flush from a flagged load until its result
  function automatic logic flag_live(operation op);
    return op != null && op.state != OP_QUEUED && op.state != OP_RETIRED && op.issue_cycle >= op.dispatch_cycle
           && cycle - op.issue_cycle >= FLAG_SETTLE;
  endfunction

  function automatic operation flagged_load();
    logic [4:0] id = res_violation_lq_id;
    operation op = lq_owner[id[3:0]];
    if (!res_violation) begin
      stale_violation = 0;
      return null;
    end
    // A flag is registered and comes at least one cycle after the M2 cycle of the store, or two after the
    // tag invalidation, that raised it, so an aligned load that has not given its result since it was
    // dispatched cannot be flagged yet. A crossing load can be flagged on its first pass, no earlier
    // than two cycles after that pass's M2. Flags of killed loads may stand for two cycles after a flush.
    if (op != null && op.lq_id == id && op.state == OP_FLIGHT && cycle > last_flush_cycle + 2 &&
        (crosses_doubleword(op.va, op.size) ? cycle - op.issue_cycle < 5 : op.result_cycle < op.dispatch_cycle))
      fail($sformatf("violation flag names %s in cycle %0d, issued in cycle %0d, before it can have finished M2",
                     describe(op), cycle, op.issue_cycle));
    if (op != null && op.lq_id == id && flag_live(op)) begin
      stale_violation = 0;
      return op;
    end
    if (lq_retire_id[id[3:0]] == id && cycle - lq_retire_cycle[id[3:0]] <= 2 && (op == null || !flag_live(op)))
      fail($sformatf("violation flag names load lq %h, which has retired", id));
    stale_violation++;
    if (stale_violation == STALE_FLAG_LIMIT)
      fail($sformatf("violation flag names lq %h, which is not a live load", id));
    return null;
  endfunction

  function automatic operation flagged_store();
    logic [5:0] id = res_reissue_sq_id;
    operation op = (id[4:0] < SQ_DEPTH) ? sq_owner[id[4:0]] : null;
    if (!res_reissue) begin
      stale_reissue = 0;
      return null;
    end
    if (op != null && op.sq_id == id && op.committed) begin
      fail($sformatf("reissue flag names %s, which has retired", describe(op)));
      return null;
    end
    if (op != null && op.sq_id == id && flag_live(op)) begin
      stale_reissue = 0;
      return op;
    end
    stale_reissue++;
    if (stale_reissue == STALE_FLAG_LIMIT)
      fail($sformatf("reissue flag names sq %h, which is not a live store", id));
    return null;
  endfunction

  // FLUSH
  function automatic void flush_from(int position);
    operation op = ops[position];
    ghost_t ghost;
    if (trace) $display("%0d flush from %s", cycle, describe(op));
    last_flush_cycle = cycle + 1;
    cmt_flush <= 1;
    cmt_flush_lq_id <= op.store ? op.next_lq : op.lq_id;
    cmt_flush_sq_id <= op.store ? op.sq_id : op.next_sq;
    lq_allocate = op.store ? op.next_lq : op.lq_id;
    sq_allocate = op.store ? op.sq_id : op.next_sq;
    for (int i = position; i < dispatch_pointer; i++) begin
      operation victim = ops[i];
      if (victim.state == OP_FLIGHT || victim.state == OP_OFFERED) begin
        ghost.store = victim.store;
        ghost.id = victim.store ? victim.sq_id : {1'b0, victim.lq_id};
        ghost.cycle = cycle;
        ghosts.push_back(ghost);
      end
      if (victim.store) sq_owner[victim.sq_id[4:0]] = null;
      else lq_owner[victim.lq_id[3:0]] = null;
      victim.state = OP_QUEUED;
      victim.tlb_pending = 0;
    end
    dispatch_pointer = position;
    flushes++;

    // misaligned store: split into byte stores; faulting operation: dropped
    if (op == split_op) begin
      ops.delete(position);
      for (int b = size_bytes(op.size) - 1; b >= 0; b--) begin
        operation piece = new_operation(1, op.va + 48'(b), 2'd0, 0, {$urandom, $urandom} << 8 | 64'(op.data[8*b +: 8]));
        piece.rank = op.rank + b;
        piece.phase = op.phase;
        ops.insert(position, piece);
      end
    end else if (op == fault_op) begin
      ops.delete(position);
      faults++;
    end
    split_op = null;
    fault_op = null;
  endfunction

  // DISPATCH
  // One entry of each queue stays free. With every entry held, the next id that a load or store
  // carries has the index of the oldest entry and the other phase, which the id order cannot place.
  function automatic void dispatch();
    int loads_held = 0;
    int stores_held = 0;
    foreach (lq_owner[i]) if (lq_owner[i] != null) loads_held++;
    foreach (sq_owner[i]) if (sq_owner[i] != null) stores_held++;
    while (dispatch_pointer < ops.size() && dispatch_pointer - commit_pointer < WINDOW) begin
      operation op = ops[dispatch_pointer];
      if (op.store) begin
        if (stores_held >= SQ_DEPTH - keep_free) break;
        if (sq_owner[sq_allocate[4:0]] != null) break;
        stores_held++;
        op.sq_id = sq_allocate;
        op.next_lq = lq_allocate;
        sq_owner[sq_allocate[4:0]] = op;
        sq_allocate = sq_next(sq_allocate);
      end else begin
        if (loads_held >= LQ_DEPTH - keep_free || lq_owner[lq_allocate[3:0]] != null) break;
        loads_held++;
        op.lq_id = lq_allocate;
        op.next_sq = sq_allocate;
        lq_owner[lq_allocate[3:0]] = op;
        lq_allocate = lq_next(lq_allocate);
      end
      op.state = OP_READY;
      op.dispatch_cycle = cycle;
      op.committed = 0;
      op.drained = 0;
      dispatch_pointer++;
    end
  endfunction

  // ISSUE
  function automatic void drive_issue(int pipe, operation op);
    logic signed [11:0] offset = 12'($urandom);
    logic [63:0] data = op.data;
    if (op.store && op.size != 3) begin
      logic [63:0] noise = {$urandom, $urandom};
      data = (noise << (8 * size_bytes(op.size))) | (op.data & ((64'd1 << (8 * size_bytes(op.size))) - 1));
    end
    iss_valid[pipe] <= 1;
    iss_store[pipe] <= op.store;
    iss_size[2*pipe +: 2] <= op.size;
    iss_signed[pipe] <= op.store ? 1'($urandom) : op.sign;
    iss_offset[12*pipe +: 12] <= offset;
    iss_base[48*pipe +: 48] <= op.va - {{36{offset[11]}}, offset};
    iss_lq_id[5*pipe +: 5] <= op.store ? op.next_lq : op.lq_id;
    iss_sq_id[6*pipe +: 6] <= op.store ? op.sq_id : op.next_sq;
    iss_data[64*pipe +: 64] <= data;
    op.state = OP_OFFERED;
    op.pipe_issued = pipe;
    offered[pipe] = op;
  endfunction

  function automatic void choose_issue();
    operation first = null;
    operation second = null;
    logic [1:0] taken = '0;
    for (int i = commit_pointer; i < dispatch_pointer; i++) begin
      operation op = ops[i];
      if (op.state != OP_READY) continue;
      if (op.gap > 0 && cycle - last_issue_cycle < op.gap) continue;
      if (first == null || op.rank < first.rank) begin
        second = first;
        first = op;
      end else if (second == null || op.rank < second.rank) begin
        second = op;
      end
    end
    if (first == null) return;
    if (first.pipe == 1) begin
      drive_issue(1, first);
      taken[1] = 1;
    end else begin
      drive_issue(0, first);
      taken[0] = 1;
    end
    if (second == null || first.solo || second.solo) return;
    if (second.gap > 0) return;
    if (!taken[1] && second.pipe != 0) drive_issue(1, second);
    else if (!taken[0] && second.pipe != 1) drive_issue(0, second);
  endfunction

  // COMMIT
  function automatic void choose_commit();
    int slot = 0;
    for (int i = commit_pointer; i < dispatch_pointer && slot < 2; i++) begin
      operation op = ops[i];
      if (op.state != OP_DONE || op == split_op || op == fault_op) break;
      if (!op.store && res_violation && !lq_older(op.lq_id, res_violation_lq_id)) break;
      if (op.store && res_reissue && !sq_older(op.sq_id, res_reissue_sq_id)) break;
      commit_offer[slot] = op;
      cmt_valid[slot] <= 1;
      cmt_store[slot] <= op.store;
      cmt_lq_id[5*slot +: 5] <= op.store ? op.next_lq : op.lq_id;
      cmt_sq_id[6*slot +: 6] <= op.store ? op.sq_id : op.next_sq;
      slot++;
    end
  endfunction

  // RESET OFFERS
  // Every valid stays high through a reset, so a ready that leaks shows as a taken transfer.
  function automatic void offer_during_reset();
    cmt_flush <= 0;
    iss_valid <= 2'b11;
    iss_store <= 2'b00;
    iss_size <= 4'b1111;
    iss_base <= {48'h0, 48'h0};
    iss_offset <= '0;
    cmt_valid <= 2'b11;
    tlb_valid <= 1;
    tlb_invalidate <= 0;
    tlb_vpn <= '0;
    tlb_ppn <= '0;
    tlb_read_ok <= 1;
    tlb_write_ok <= 1;
  endfunction

  // CYCLE
  always @(posedge clk) begin
    if (models_parked) begin
      // the ports carry scan data
    end else if (!rst_n) begin
      if (iss_ready) fail("core: iss_ready high while rst_n is low");
      if (cmt_ready) fail("core: cmt_ready high while rst_n is low");
      if (tlb_ready) fail("core: tlb_ready high while rst_n is low");
      // the result register still shows its last value at the first edge of the reset
      if (|res_valid && in_reset) fail("core: res_valid high while rst_n is low");
      if (!in_reset) clear_all();
      in_reset = 1;
      offer_during_reset();
    end else begin
      // The release reaches the clk domain two edges after rst_n rises.
      if (in_reset) begin
        in_reset = 0;
        if (iss_ready || cmt_ready || tlb_ready) fail("core: a ready output is high at the first edge after rst_n rises");
        tlb_offered = 0;
      end
      step();
    end
  end

  task automatic step();
    operation load_flag;
    operation store_flag;
    int flush_position = -1;

    // transfers of the last cycle
    if (|iss_valid && !iss_ready && offered[0] != null) cycles_not_ready[offered[0].phase]++;
    else if (|iss_valid && !iss_ready && offered[1] != null) cycles_not_ready[offered[1].phase]++;
    else if (!(|iss_valid) && dispatch_pointer < ops.size()) begin
      if (ops[dispatch_pointer].store ? sq_owner[sq_allocate[4:0]] != null : lq_owner[lq_allocate[3:0]] != null)
        cycles_starved[ops[dispatch_pointer].phase]++;
      else
        cycles_replaying[ops[dispatch_pointer].phase]++;
    end
    for (int p = 0; p < 2; p++)
      if (iss_valid[p] && offered[p] != null) begin
        if (iss_ready) begin
          if (trace) $display("%0d issue pipe %0d: %s", cycle, p, describe(offered[p]));
          offered[p].state = OP_FLIGHT;
          offered[p].issue_cycle = cycle;
          last_issue_cycle = cycle;
          offered[p] = null;
        end
      end
    if (cmt_ready)
      for (int s = 0; s < 2; s++)
        if (cmt_valid[s] && commit_offer[s] != null) begin
          if (trace) $display("%0d retire %s", cycle, describe(commit_offer[s]));
          retire(commit_offer[s]);
        end
    commit_offer[0] = null;
    commit_offer[1] = null;
    if (tlb_valid && tlb_ready && tlb_offered) begin
      refill_t entry = refills.pop_front();
      if (entry.op != null && entry.op.state == OP_WAIT_TLB) begin
        entry.op.tlb_pending--;
        if (entry.op.tlb_pending == 0) entry.op.state = OP_READY;
      end
    end
    cmt_flush <= 0;

    // results, then the wake-ups seen with them
    for (int p = 0; p < 2; p++)
      if (res_valid[p]) take_result(p);
    if (res_fill_done) begin
      if (trace) $display("%0d fill done %0d", cycle, res_fill_done_id);
      for (int i = commit_pointer; i < dispatch_pointer; i++) begin
        operation op = ops[i];
        if (op.result_cycle < cycle && op.state == OP_WAIT_FILL && op.wake_fill == int'(res_fill_done_id)) begin
          logic [39:0] first_byte = translate(op.va);
          logic [39:0] last_byte = translate(op.va + 48'(size_bytes(op.size) - 1));
          // Reported once a run and counted after that, so the run goes on to its other checks.
          if (filled_line[res_fill_done_id] != first_byte[39:6] && filled_line[res_fill_done_id] != last_byte[39:6]) begin
            if (wrong_wakeups == 0)
              fail($sformatf("%s got status 1 on fill entry %0d, whose next fill was for line %h", describe(op),
                             res_fill_done_id, filled_line[res_fill_done_id]));
            wrong_wakeups++;
          end
        end
        if (op.result_cycle < cycle &&
            (op.state == OP_WAIT_ANY_FILL || op.state == OP_WAIT_FILL && op.wake_fill == int'(res_fill_done_id)))
          op.state = OP_READY;
      end
    end
    if (res_drain_valid[0] && res_drain_valid[1] && res_drain_sq_index[4:0] == res_drain_sq_index[9:5])
      fail($sformatf("both halves drain SQ index %0d", res_drain_sq_index[4:0]));
    for (int h = 0; h < 2; h++)
      if (res_drain_valid[h]) take_drain(h);
    for (int i = commit_pointer; i < dispatch_pointer; i++)
      if (ops[i].state == OP_WAIT_DRAIN && ops[i].result_cycle == cycle) check_overlap_wait(ops[i]);
    if (|res_drain_valid)
      for (int i = commit_pointer; i < dispatch_pointer; i++)
        // Only a drain after the replay wakes it, as for the fill wake-ups.
        if (ops[i].state == OP_WAIT_DRAIN && ops[i].result_cycle < cycle) ops[i].state = OP_READY;
    while (ghosts.size() > 0 && ghosts[0].cycle < cycle - 2) void'(ghosts.pop_front());

    // flags, misaligned stores and faults
    load_flag = flagged_load();
    if (flush_after_result && load_flag != null && load_flag.state == OP_FLIGHT) load_flag = null;
    store_flag = flagged_store();
    if (load_flag != null) flush_position = index_of(load_flag);
    if (store_flag != null) begin
      int position = index_of(store_flag);
      if (flush_position < 0 || position >= 0 && position < flush_position) flush_position = position;
    end
    if (load_flag != null && flush_position == index_of(load_flag)) begin
      violations++;
      violation_serials.push_back(load_flag.serial);
    end
    else if (store_flag != null && flush_position >= 0) reissues++;
    if (split_op != null) begin
      int position = index_of(split_op);
      if (flush_position < 0 || position < flush_position) flush_position = position;
    end
    if (fault_op != null) begin
      int position = index_of(fault_op);
      if (flush_position < 0 || position < flush_position) flush_position = position;
    end
    if (random_flush_permille > 0 && flush_position < 0 && dispatch_pointer > commit_pointer &&
        $urandom_range(999) < random_flush_permille)
      flush_position = commit_pointer + $urandom_range(dispatch_pointer - commit_pointer - 1);

    // drives for this cycle
    cmt_valid <= '0;
    if (flush_position >= 0) begin
      for (int p = 0; p < 2; p++)
        if (offered[p] != null && offered[p].state == OP_OFFERED) offered[p].state = OP_READY;
      offered[0] = null;
      offered[1] = null;
      iss_valid <= '0;
      flush_from(flush_position);
    end else begin
      dispatch();
      if (!stop_commit && !(random_commit && $urandom_range(3) == 0)) choose_commit();
      if (offered[0] == null && offered[1] == null) begin
        iss_valid <= '0;
        choose_issue();
      end
    end

    // micro-TLB refill
    tlb_offered = refills.size() > 0;
    if (refills.size() > 0) begin
      tlb_valid <= 1;
      tlb_invalidate <= refills[0].invalidate;
      tlb_vpn <= refills[0].vpn;
      tlb_ppn <= page_table.exists(refills[0].vpn) ? page_table[refills[0].vpn].ppn : '0;
      tlb_read_ok <= page_table.exists(refills[0].vpn) ? page_table[refills[0].vpn].read_ok : 0;
      tlb_write_ok <= page_table.exists(refills[0].vpn) ? page_table[refills[0].vpn].write_ok : 0;
    end else begin
      tlb_valid <= 0;
    end
  endtask

endmodule
