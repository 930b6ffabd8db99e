// Core side of misses, fills, evictions, probes and maintenance, one line operation at a time.
module lsu_miss_ctrl
  import lsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          hold,               // reset walk or BIST
  input  logic          l2_toggle,          // toggle flop on clk_l2

  // M2 MISS REQUESTS
  input  logic [1:0]    miss_valid,
  input  logic [67:0]   miss_line,
  input  logic [1:0]    miss_modified,
  output logic [1:0]    miss_accept,
  output logic [1:0]    miss_id,
  input  logic [1:0]    miss_oldest,        // the M2 operation is the oldest uncommitted one, miss_line valid
  input  logic          commit_taken,       // a commit was taken last cycle

  // DATA MACROS
  output logic          engine_macro,
  output logic          engine_write,
  output logic [1:0]    engine_way,
  output logic [7:0]    engine_address,
  output logic [127:0]  engine_write_data,
  output logic          engine_tag_read,
  output logic [5:0]    engine_tag_read_set,
  input  logic [511:0]  data_read,

  // TAGS AND REPLACEMENT
  output logic          engine_tag_write,
  output logic [5:0]    engine_tag_set,
  output logic [1:0]    engine_tag_way,
  output logic [31:0]   engine_tag_entry,
  output logic          engine_row_check,
  output logic [5:0]    engine_row_set,
  input  logic [3:0]    row_valid,
  input  logic [111:0]  row_ppn,
  input  logic [7:0]    row_state,
  input  logic [3:0]    row_dirty,
  output logic          fill_touch,
  output logic [5:0]    fill_set,
  output logic [1:0]    fill_way,
  output logic [5:0]    victim_set,         // set for the store queue's way query and the LRU bits
  input  logic [3:0]    victim_committed,
  input  logic [3:0]    victim_uncommitted,
  input  logic [1:0]    victim_lru_way,
  input  logic          tag_port_busy,      // a drain owns the tag write port next cycle
  input  logic          tag_write_now,      // the tag write port writes a row this cycle

  // STORE AND LOAD QUEUES
  output logic          surrender_valid,
  output logic [33:0]   surrender_line,
  output logic [1:0]    surrender_way,
  input  logic          surrender_committed,
  output logic          surrender_flag,
  output logic          urgent_line_valid,
  output logic [5:0]    urgent_set,
  output logic [1:0]    urgent_way,
  input  logic [1:0]    committed_stores,   // drain requests: committed stores are queued
  output logic          commit_hold,        // cmt_ready must be low next cycle

  // MAINTENANCE
  input  logic          maint_start,
  input  logic [1:0]    maint_op,
  output logic          maint_busy,
  output logic          maint_block,        // issue is closed
  input  logic          pipes_idle,
  input  logic          release_block,      // a two-pass load waits to report a miss: no entry reports done

  // BIST START
  input  logic          bist_request,       // pulse from the control registers
  output logic          bist_start,         // pulse to the BIST controller once the unit is quiet
  output logic          bist_waiting,

  // L2 SIDE, valid only in cycles that end on a common edge
  output logic          cmd_valid,
  output logic          cmd_entry,
  output logic          cmd_writeback,
  output logic          cmd_read,
  output logic          cmd_read_modified,
  output logic [33:0]   cmd_read_line,
  output logic [33:0]   cmd_writeback_line,
  output logic [1:0]    release_valid,
  output logic          read_hold,          // a writeback is owed but not handed yet: no read may leave
  output logic          buffer_write_valid,
  output logic [1:0]    buffer_write_target, // 0, 1 entries, 2 probe buffer
  output logic          buffer_write_beat,
  output logic [255:0]  buffer_write_data,
  output logic          probe_answer_valid,
  output logic          probe_answer_data,
  input  logic [1:0]    fill_received,
  input  logic [1:0]    fill_modified,
  input  logic [1:0]    writeback_acked,
  input  logic          probe_valid,
  input  logic [33:0]   probe_line,
  input  logic [1023:0] line_buffer,

  // RESULT PORT
  output logic          fill_done,
  output logic          fill_done_id
);

  // ENTRY STATES
  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_VICTIM = 3'd1;     // waits for the engine to choose and clear a way
  localparam logic [2:0] ENTRY_WAIT_FILL = 3'd2;  // read sent, way reserved
  localparam logic [2:0] ENTRY_WAIT_ACK = 3'd3;   // line written or writeback only, ack outstanding
  localparam logic [2:0] ENTRY_RELEASE = 3'd4;
  localparam logic [2:0] ENTRY_MAINT = 3'd5;      // taken by maintenance for a writeback
  localparam logic [2:0] ENTRY_SEND = 3'd6;       // way cleared, messages not yet handed to the L2 side

  // ENGINE STATES
  localparam logic [4:0] E_IDLE = 5'd0;
  localparam logic [4:0] E_FILL = 5'd1;
  localparam logic [4:0] E_PROBE_CHECK = 5'd2;
  localparam logic [4:0] E_PROBE_READ = 5'd3;
  localparam logic [4:0] E_PROBE_DECIDE = 5'd4;
  localparam logic [4:0] E_VICTIM_READ = 5'd5;
  localparam logic [4:0] E_VICTIM_DECIDE = 5'd6;
  localparam logic [4:0] E_MAINT_READ = 5'd7;
  localparam logic [4:0] E_MAINT_DECIDE = 5'd8;
  localparam logic [4:0] E_S_HOLD = 5'd9;
  localparam logic [4:0] E_S_CLASSIFY = 5'd10;
  localparam logic [4:0] E_S_REREAD = 5'd11;
  localparam logic [4:0] E_S_INVALIDATE = 5'd12;
  localparam logic [4:0] E_S_WAIT1 = 5'd13;
  localparam logic [4:0] E_S_WAIT2 = 5'd14;
  localparam logic [4:0] E_S_FLAG = 5'd15;
  localparam logic [4:0] E_S_DATA = 5'd16;
  localparam logic [4:0] E_S_TAIL1 = 5'd17;
  localparam logic [4:0] E_S_TAIL2 = 5'd18;
  localparam logic [4:0] E_ANSWER = 5'd19;
  localparam logic [4:0] E_MAINT_NEXT = 5'd21;
  localparam logic [4:0] E_VICTIM_CHOOSE = 5'd22;
  localparam logic [4:0] E_VICTIM_RESERVE = 5'd23;
  localparam logic [4:0] E_FILL_DONE = 5'd24;
  localparam logic [4:0] E_MAINT_CHOOSE = 5'd25;

  // JOBS
  localparam logic [1:0] JOB_PROBE = 2'd0;
  localparam logic [1:0] JOB_VICTIM = 2'd1;
  localparam logic [1:0] JOB_MAINT = 2'd2;

  logic [2:0]   entry_state [2];
  logic [33:0]  entry_line [2];
  logic         entry_modified [2];
  logic [1:0]   entry_way [2];
  logic         entry_has_wb [2];
  logic         entry_wb_handed [2];  // writeback handed alone, the read still waits in SEND
  logic         entry_read [2];
  logic [33:0]  entry_wb_line [2];

  logic [4:0]   state;
  logic [1:0]   job;
  logic         job_entry;
  logic [5:0]   job_set;
  logic [1:0]   job_way;
  logic [33:0]  job_line;
  logic         job_need_data;
  logic         answer_data;
  logic [2:0]   step;
  logic [127:0] stage_data;
  logic [3:0]   retry_timer;
  logic [3:0]   row_valid_q;        // row and queue state captured for the victim choice
  logic [111:0] row_ppn_q;
  logic [7:0]   row_state_q;
  logic [3:0]   present_q;
  logic [3:0]   committed_q;
  logic [3:0]   uncommitted_q;
  logic [3:0]   victim_reserved;
  logic [3:0]   class_invalid;
  logic [3:0]   class_free;
  logic [3:0]   class_uncommitted;
  logic         victim_found;
  logic [1:0]   victim_way;
  logic [1:0]   present_way_q;
  logic [5:0]   retry_set;
  logic [1:0]   retry_way;

  logic         toggle_seen;
  logic         l2_phase;

  logic         bist_pending;
  logic         maint_pending;
  logic         maint_active;
  logic         maint_clean;
  logic [5:0]   maint_set;
  logic [2:0]   idle_count;

  logic [1:0]   done_0;
  logic [1:0]   done_now;

  // allocation
  logic [1:0]   matchable;
  logic [3:0]   match;              // [2p+e]
  logic [1:0]   free_entry;
  logic         alloc0;
  logic         alloc0_id;
  logic         alloc1;
  logic         alloc1_id;
  logic         same_line;
  logic [1:0]   alloc_open;

  // oldest operation
  logic         oldest_line_valid [2];  // one line a set parity
  logic [33:0]  oldest_line [2];
  logic         oldest_refused;         // it found no entry free and has not taken one since
  logic [3:0]   oldest_way;             // ways of the victim row holding one of its lines
  logic [3:0]   oldest_way_q;

  // engine helpers
  logic [1:0]   fill_ready;
  logic         fill_pick;
  logic [1:0]   victim_ready;
  logic         victim_pick;
  logic [3:0]   present;
  logic [1:0]   present_way;
  logic [1:0]   probe_read_match;
  logic [1:0]   probe_wb_match;
  logic [1:0]   probe_wb_waiting;
  logic [3:0]   probe_hit;
  logic [1:0]   probe_hit_way;
  logic [1:0]   first_valid_way;
  logic [1:0]   wb_pending_other;   // the other entry still owes the writeback of this entry's line
  logic [1:0]   wb_unsent_other;    // the other entry holds a writeback not yet handed to the L2 side
  logic [1:0]   read_blocked;
  logic         surrender_victim;   // the engine reads out or invalidates a victim line
  logic [1:0]   send_ready;
  logic         send_pick;
  logic [511:0] fill_line;
  logic         any_free;
  logic         first_free;

  // COMMON EDGE PHASE
  // l2_phase is 1 in the clk cycle that ends on a clk_l2 edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      l2_phase <= 1'b0;
    end else begin
      toggle_seen <= l2_toggle;
      l2_phase <= toggle_seen ^ l2_toggle;
    end
  end

  // M2 ALLOCATION
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      // A miss entry matches its line until it is released, also after the fill is written, because an
      // operation that read the tag row just before the fill's tag write reaches M2 after it.
      matchable[e] = (entry_state[e] == ENTRY_VICTIM) | (entry_state[e] == ENTRY_WAIT_FILL) | (entry_read[e] & ((entry_state[e] == ENTRY_SEND) | (entry_state[e] == ENTRY_WAIT_ACK) | (entry_state[e] == ENTRY_RELEASE)));
      free_entry[e] = (entry_state[e] == ENTRY_FREE) & ~maint_active;
      for (int p = 0; p < 2; p++) begin
        match[2*p+e] = matchable[e] & (entry_line[e] == miss_line[34*p +: 34]);
      end
    end
    same_line = miss_line[33:0] == miss_line[67:34];

    // Once the oldest operation has found no entry free, a younger miss takes one only if the other stays free
    // (pipe 1 only if pipe 0 took none), until the oldest takes an entry or commits. A younger miss refused
    // this way sees a busy entry, so its status 4 still gets a later fill done pulse.
    alloc_open[0] = ~oldest_refused | miss_oldest[0] | (free_entry[0] & free_entry[1]);

    alloc0 = 1'b0;
    alloc0_id = 1'b0;
    miss_accept[0] = 1'b0;
    miss_id[0] = 1'b0;
    if (miss_valid[0]) begin
      if (|match[1:0]) begin
        miss_accept[0] = 1'b1;
        miss_id[0] = match[1];
      end else if ((|free_entry) & alloc_open[0]) begin
        alloc0 = 1'b1;
        alloc0_id = ~free_entry[0];
        miss_accept[0] = 1'b1;
        miss_id[0] = alloc0_id;
      end
    end

    alloc_open[1] = ~oldest_refused | miss_oldest[1] | (~alloc0 & free_entry[0] & free_entry[1]);

    alloc1 = 1'b0;
    alloc1_id = 1'b0;
    miss_accept[1] = 1'b0;
    miss_id[1] = 1'b0;
    if (miss_valid[1]) begin
      if (|match[3:2]) begin
        miss_accept[1] = 1'b1;
        miss_id[1] = match[3];
      end else if (alloc0 & same_line) begin
        miss_accept[1] = 1'b1;
        miss_id[1] = alloc0_id;
      end else if ((alloc0 ? free_entry[~alloc0_id] : (|free_entry)) & alloc_open[1]) begin
        alloc1 = 1'b1;
        alloc1_id = alloc0 ? ~alloc0_id : ~free_entry[0];
        miss_accept[1] = 1'b1;
        miss_id[1] = alloc1_id;
      end
    end
  end

  // LINES OF THE OLDEST OPERATION
  // A line that the oldest uncommitted operation has accessed stays out of victim choice until the next commit,
  // so younger fills cannot evict it before that operation has read it. The two lines of a crossing load differ
  // in set parity, so one record a parity keeps both.
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_line_valid[0] <= 1'b0;
      oldest_line_valid[1] <= 1'b0;
      oldest_refused <= 1'b0;
    end else if (commit_taken) begin
      oldest_line_valid[0] <= 1'b0;
      oldest_line_valid[1] <= 1'b0;
      oldest_refused <= 1'b0;
    end else begin
      if ((alloc0 & miss_oldest[0]) | (alloc1 & miss_oldest[1])) begin
        oldest_refused <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (miss_oldest[p]) begin
          oldest_line_valid[miss_line[34*p]] <= 1'b1;
        end
        if (miss_valid[p] & miss_oldest[p] & ~miss_accept[p]) begin
          oldest_refused <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (miss_oldest[p]) begin
        oldest_line[miss_line[34*p]] <= miss_line[34*p +: 34];
      end
    end
  end

  // ENGINE JOB CHOICE
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      fill_ready[e] = (entry_state[e] == ENTRY_WAIT_FILL) & fill_received[e];
      victim_ready[e] = (entry_state[e] == ENTRY_VICTIM);
    end
    fill_pick = ~fill_ready[0];
    victim_pick = ~victim_ready[0];
    any_free = (entry_state[0] == ENTRY_FREE) | (entry_state[1] == ENTRY_FREE);
    first_free = entry_state[0] != ENTRY_FREE;
  end

  // PROBE CHECKS AGAINST THE ENTRIES
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      probe_read_match[e] = (entry_state[e] == ENTRY_WAIT_FILL) & (entry_line[e] == probe_line);
      probe_wb_match[e] = ((entry_state[e] == ENTRY_SEND) | (entry_state[e] == ENTRY_WAIT_FILL) | (entry_state[e] == ENTRY_WAIT_ACK)) & entry_has_wb[e] & ~writeback_acked[e] & (entry_wb_line[e] == probe_line);
      probe_wb_waiting[e] = (entry_state[e] == ENTRY_SEND) & ~entry_wb_handed[e];
    end
  end

  // ROW DECODE
  always_comb begin
    present_way = 2'd0;
    probe_hit_way = 2'd0;
    first_valid_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      present[w] = row_valid[w] & (row_ppn[28*w +: 28] == entry_line[job_entry][33:6]);
      probe_hit[w] = row_valid[w] & (row_ppn[28*w +: 28] == probe_line[33:6]);
    end
    for (int w = 3; w >= 0; w--) begin
      if (present[w]) begin
        present_way = w[1:0];
      end
      if (probe_hit[w]) begin
        probe_hit_way = w[1:0];
      end
      if (row_valid_q[w]) begin
        first_valid_way = w[1:0];
      end
    end
  end

  // VICTIM QUERY
  assign victim_set = job_set;

  always_comb begin
    victim_reserved = 4'd0;
    if ((((entry_state[~job_entry] == ENTRY_SEND) & entry_read[~job_entry]) | (entry_state[~job_entry] == ENTRY_WAIT_FILL)) & (entry_line[~job_entry][5:0] == entry_line[job_entry][5:0])) begin
      victim_reserved[entry_way[~job_entry]] = 1'b1;
    end
    for (int w = 0; w < 4; w++) begin
      oldest_way[w] = row_valid[w] & oldest_line_valid[job_set[0]] & ({row_ppn[28*w +: 28], job_set} == oldest_line[job_set[0]]);
    end
  end

  // COMMAND HAND-OFF
  // No read leaves while a writeback is still owed: the L2 side sends handed writebacks before reads, and a read
  // is not handed while the other entry holds a writeback that is not handed yet (its victim is being read out,
  // or it waits in SEND). A read handed with its own entry's writeback goes anyway, because the other's
  // writeback is handed at the next common edge, before its own writeback's second beat has left. A read of a
  // line still owed by the other entry also waits for that writeback's ack.
  //
  // Only the read waits. A blocked entry hands its writeback alone and its read at a later edge, because a held
  // probe of the victim line waits for that writeback with l2_rsp_ready low, when no ack can arrive.
  assign surrender_victim = (job == JOB_VICTIM) & (state >= E_S_HOLD) & (state <= E_S_TAIL2);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      wb_pending_other[e] = ((entry_state[1-e] == ENTRY_SEND) | (entry_state[1-e] == ENTRY_WAIT_FILL) | (entry_state[1-e] == ENTRY_WAIT_ACK)) & entry_has_wb[1-e] & ~writeback_acked[1-e] & (entry_wb_line[1-e] == entry_line[e]);
      wb_unsent_other[e] = (surrender_victim & (job_entry != e[0])) | ((~entry_has_wb[e] | entry_wb_handed[e]) & (entry_state[1-e] == ENTRY_SEND) & entry_has_wb[1-e] & ~entry_wb_handed[1-e]);
      read_blocked[e] = entry_read[e] & (wb_pending_other[e] | wb_unsent_other[e]);
      send_ready[e] = (entry_state[e] == ENTRY_SEND) & (~read_blocked[e] | (entry_has_wb[e] & ~entry_wb_handed[e]));
    end
    send_pick = ~send_ready[0];
  end

  // Reads handed earlier wait on the L2 side as well. This level is sampled on clk_l2 edges, a timed
  // single-cycle path like the commands.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_hold <= 1'b0;
    end else begin
      read_hold <= surrender_victim | ((entry_state[0] == ENTRY_SEND) & entry_has_wb[0] & ~entry_wb_handed[0]) | ((entry_state[1] == ENTRY_SEND) & entry_has_wb[1] & ~entry_wb_handed[1]);
    end
  end

  assign cmd_valid = l2_phase & (|send_ready);
  assign cmd_entry = send_pick;
  assign cmd_writeback = entry_has_wb[send_pick] & ~entry_wb_handed[send_pick];
  assign cmd_read = entry_read[send_pick] & ~read_blocked[send_pick];
  assign cmd_read_modified = entry_modified[send_pick];
  assign cmd_read_line = entry_line[send_pick];
  assign cmd_writeback_line = entry_wb_line[send_pick];

  // VICTIM CHOICE
  // Invalid ways first, then ways without queued stores, then ways with only uncommitted stores. A way with
  // committed stores is never taken, nor the way reserved by the other entry or one holding a line of the oldest
  // operation.
  assign class_invalid = ~row_valid_q & ~victim_reserved;
  assign class_free = row_valid_q & ~victim_reserved & ~oldest_way_q & ~committed_q & ~uncommitted_q;
  assign class_uncommitted = row_valid_q & ~victim_reserved & ~oldest_way_q & ~committed_q & uncommitted_q;

  always_comb begin
    victim_found = 1'b1;
    victim_way = victim_lru_way;
    if (|class_invalid) begin
      for (int w = 3; w >= 0; w--) begin
        if (class_invalid[w]) begin
          victim_way = w[1:0];
        end
      end
    end else if (|class_free) begin
      if (~class_free[victim_lru_way]) begin
        for (int w = 3; w >= 0; w--) begin
          if (class_free[w]) begin
            victim_way = w[1:0];
          end
        end
      end
    end else if (|class_uncommitted) begin
      if (~class_uncommitted[victim_lru_way]) begin
        for (int w = 3; w >= 0; w--) begin
          if (class_uncommitted[w]) begin
            victim_way = w[1:0];
          end
        end
      end
    end else begin
      // The retry makes this way's committed stores urgent, so a reserved or kept way is passed over, since
      // draining it frees nothing. At most two ways are excluded, so another one is left.
      victim_found = 1'b0;
      if (victim_reserved[victim_lru_way] | oldest_way_q[victim_lru_way]) begin
        for (int w = 3; w >= 0; w--) begin
          if (~victim_reserved[w] & ~oldest_way_q[w]) begin
            victim_way = w[1:0];
          end
        end
      end
    end
  end

  assign fill_line = job_entry ? line_buffer[1023:512] : line_buffer[511:0];

  // ENGINE OUTPUTS
  always_comb begin
    engine_macro = 1'b0;
    engine_write = 1'b0;
    engine_way = job_way;
    engine_address = {job_set, step[1:0]};
    engine_write_data = fill_line[128*step[1:0] +: 128];
    engine_tag_read = 1'b0;
    engine_tag_read_set = job_set;
    // Tag writes reach the macros through a register. A drain's tag write registered last cycle takes that
    // port next, so engine writes wait for it, and engine reads wait while the port writes a row.
    engine_tag_write = 1'b0;
    engine_tag_set = job_set;
    engine_tag_way = job_way;
    engine_tag_entry = 32'd0;
    engine_row_check = 1'b0;
    engine_row_set = job_set;
    fill_touch = 1'b0;
    fill_set = job_set;
    fill_way = job_way;
    surrender_valid = 1'b0;
    surrender_flag = 1'b0;
    surrender_line = job_line;
    surrender_way = job_way;
    urgent_line_valid = retry_timer != 4'd0;
    urgent_set = retry_set;
    urgent_way = retry_way;
    commit_hold = 1'b0;
    buffer_write_valid = 1'b0;
    buffer_write_target = job_entry ? 2'd1 : 2'd0;
    buffer_write_beat = step[2];
    buffer_write_data = {data_read[64*(2*job_way+1) +: 64], data_read[64*(2*job_way) +: 64], stage_data};
    probe_answer_valid = 1'b0;
    probe_answer_data = answer_data;
    if (job == JOB_PROBE) begin
      buffer_write_target = 2'd2;
    end

    case (state)
      E_FILL: begin
        engine_macro = 1'b1;
        engine_write = 1'b1;
        if ((step[1:0] == 2'd3) & ~tag_port_busy) begin
          engine_tag_write = 1'b1;
          engine_tag_entry = tag_entry(entry_line[job_entry][33:6], fill_modified[job_entry] ? TAG_MODIFIED : TAG_SHARED, 1'b0);
          fill_touch = 1'b1;
        end
      end
      E_PROBE_READ, E_VICTIM_READ, E_MAINT_READ: begin
        engine_tag_read = ~tag_write_now;
      end
      E_S_REREAD: begin
        commit_hold = 1'b1;
        engine_tag_read = ~tag_write_now;
      end
      E_PROBE_DECIDE, E_MAINT_DECIDE: begin
        engine_row_check = 1'b1;
      end
      E_VICTIM_DECIDE: begin
        engine_row_check = 1'b1;
      end
      E_VICTIM_RESERVE: begin
        // A free way is reserved by writing it invalid, which also clears a bad-parity entry.
        engine_tag_write = ~tag_port_busy;
      end
      E_S_HOLD: begin
        commit_hold = 1'b1;
      end
      E_S_CLASSIFY: begin
        commit_hold = 1'b1;
        surrender_valid = 1'b1;
        // The surrender query itself marks the committed stores of the line, and the retry line waits for
        // the next cycle. The query result stays off the urgent line's compare.
        if (surrender_committed) begin
          urgent_line_valid = 1'b0;
        end
      end
      E_S_INVALIDATE: begin
        commit_hold = 1'b1;
        engine_row_check = ~tag_port_busy;
        engine_tag_write = ~tag_port_busy;
      end
      E_S_WAIT1, E_S_WAIT2, E_S_TAIL1: begin
        commit_hold = 1'b1;
      end
      E_S_FLAG: begin
        commit_hold = 1'b1;
        surrender_flag = 1'b1;
      end
      E_S_DATA: begin
        engine_macro = (step != 3'd0) | l2_phase;
        if (step == 3'd4) begin
          engine_macro = 1'b0;
        end
        buffer_write_valid = l2_phase & ((step == 3'd2) | (step == 3'd4));
        buffer_write_beat = step == 3'd4;
      end
      E_ANSWER: begin
        probe_answer_valid = l2_phase;
      end
      default: begin
      end
    endcase
  end

  // ENGINE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= E_IDLE;
      retry_timer <= 4'd0;
      for (int e = 0; e < 2; e++) begin
        entry_state[e] <= ENTRY_FREE;
        entry_wb_handed[e] <= 1'b0;
      end
      maint_pending <= 1'b0;
      maint_active <= 1'b0;
      bist_pending <= 1'b0;
      done_now <= 2'b00;
    end else begin
      done_now <= 2'b00;
      if (retry_timer != 4'd0) begin
        retry_timer <= retry_timer - 4'd1;
      end

      // new misses
      if (alloc0) begin
        entry_state[alloc0_id] <= ENTRY_VICTIM;
        entry_line[alloc0_id] <= miss_line[33:0];
        entry_modified[alloc0_id] <= miss_modified[0] | (miss_valid[1] & same_line & miss_modified[1]);
        entry_has_wb[alloc0_id] <= 1'b0;
        entry_read[alloc0_id] <= 1'b1;
      end
      if (alloc1) begin
        entry_state[alloc1_id] <= ENTRY_VICTIM;
        entry_line[alloc1_id] <= miss_line[67:34];
        entry_modified[alloc1_id] <= miss_modified[1];
        entry_has_wb[alloc1_id] <= 1'b0;
        entry_read[alloc1_id] <= 1'b1;
      end

      // acks and release
      for (int e = 0; e < 2; e++) begin
        if ((entry_state[e] == ENTRY_WAIT_ACK) & writeback_acked[e]) begin
          entry_state[e] <= ENTRY_RELEASE;
        end
        if (release_valid[e]) begin
          entry_state[e] <= ENTRY_FREE;
          done_now[e] <= 1'b1;
        end
        if (cmd_valid & (send_pick == e[0])) begin
          if (read_blocked[e]) begin
            entry_wb_handed[e] <= 1'b1;
          end else begin
            entry_state[e] <= entry_read[e] ? ENTRY_WAIT_FILL : ENTRY_WAIT_ACK;
            entry_wb_handed[e] <= 1'b0;
          end
        end
      end

      // BIST waits for a quiet unit
      if (bist_request) begin
        bist_pending <= 1'b1;
      end else if (bist_start) begin
        bist_pending <= 1'b0;
      end

      // maintenance start
      if (maint_start & ((maint_op == 2'd1) | (maint_op == 2'd2)) & ~maint_pending & ~maint_active) begin
        maint_pending <= 1'b1;
        maint_clean <= maint_op == 2'd2;
        idle_count <= 3'd0;
      end
      if (maint_pending) begin
        if (pipes_idle & (idle_count != 3'd7)) begin
          idle_count <= idle_count + 3'd1;
        end else if (~pipes_idle) begin
          idle_count <= 3'd0;
        end
        if ((idle_count == 3'd7) & ~(|committed_stores) & (entry_state[0] == ENTRY_FREE) & (entry_state[1] == ENTRY_FREE)) begin
          maint_pending <= 1'b0;
          maint_active <= 1'b1;
          maint_set <= 6'd0;
        end
      end

      case (state)
        E_IDLE: begin
          step <= 3'd0;
          if (hold) begin
            state <= E_IDLE;
          end else if (|fill_ready) begin
            state <= E_FILL;
            job_entry <= fill_pick;
            job_set <= entry_line[fill_pick][5:0];
            job_way <= entry_way[fill_pick];
          end else if (probe_valid) begin
            state <= E_PROBE_CHECK;
            job <= JOB_PROBE;
            job_set <= probe_line[5:0];
            job_line <= probe_line;
          end else if ((|victim_ready) & (retry_timer == 4'd0)) begin
            state <= E_VICTIM_READ;
            job <= JOB_VICTIM;
            job_entry <= victim_pick;
            job_set <= entry_line[victim_pick][5:0];
          end else if (maint_active) begin
            state <= E_MAINT_READ;
            job <= JOB_MAINT;
            job_set <= maint_set;
          end
        end

        // FILL WRITE
        E_FILL: begin
          if ((step[1:0] != 2'd3) | ~tag_port_busy) begin
            step <= step + 3'd1;
          end
          if ((step[1:0] == 2'd3) & ~tag_port_busy) begin
            state <= E_FILL_DONE;
          end
        end
        E_FILL_DONE: begin
          // The tag write lands in this cycle. The entry keeps matching its line until operations that read
          // the row before it have passed M2.
          state <= E_IDLE;
          if (~entry_has_wb[job_entry] | writeback_acked[job_entry]) begin
            entry_state[job_entry] <= ENTRY_RELEASE;
          end else begin
            entry_state[job_entry] <= ENTRY_WAIT_ACK;
          end
        end

        // PROBE
        E_PROBE_CHECK: begin
          if ((|(probe_read_match & fill_received)) | (|(probe_wb_match & probe_wb_waiting))) begin
            // The fill goes first, or the writeback must reach the L2 side before the acknowledge.
            state <= E_IDLE;
          end else if (|probe_wb_match) begin
            answer_data <= 1'b0;
            state <= E_ANSWER;
          end else begin
            state <= E_PROBE_READ;
          end
        end
        E_PROBE_READ: begin
          if (~tag_write_now) begin
            state <= E_PROBE_DECIDE;
          end
        end
        E_PROBE_DECIDE: begin
          if (|probe_hit) begin
            job_way <= probe_hit_way;
            state <= E_S_HOLD;
          end else begin
            answer_data <= 1'b0;
            state <= E_ANSWER;
          end
        end
        E_ANSWER: begin
          if (l2_phase) begin
            state <= E_IDLE;
          end
        end

        // VICTIM
        E_VICTIM_READ: begin
          if (~tag_write_now) begin
            state <= E_VICTIM_DECIDE;
          end
        end
        E_VICTIM_DECIDE: begin
          row_valid_q <= row_valid;
          row_ppn_q <= row_ppn;
          row_state_q <= row_state;
          present_q <= present;
          present_way_q <= present_way;
          oldest_way_q <= oldest_way;
          committed_q <= victim_committed;
          uncommitted_q <= victim_uncommitted;
          state <= E_VICTIM_CHOOSE;
        end
        E_VICTIM_CHOOSE: begin
          // Only a surrender reads the line, so it loads on every choice and the choice stays off its enable.
          job_line <= {row_ppn_q[28*victim_way +: 28], job_set};
          if (|present_q) begin
            if (~entry_modified[job_entry] | (row_state_q[2*present_way_q +: 2] == TAG_MODIFIED)) begin
              // The line arrived since the miss was seen.
              entry_state[job_entry] <= ENTRY_RELEASE;
              state <= E_IDLE;
            end else begin
              // Upgrade: the shared copy stays readable until the fill for modified overwrites its way.
              job_way <= present_way_q;
              entry_way[job_entry] <= present_way_q;
              entry_has_wb[job_entry] <= 1'b0;
              entry_state[job_entry] <= ENTRY_SEND;
              state <= E_IDLE;
            end
          end else if (~victim_found) begin
            retry_timer <= 4'd15;
            retry_set <= job_set;
            retry_way <= victim_way;
            state <= E_IDLE;
          end else if (~row_valid_q[victim_way]) begin
            job_way <= victim_way;
            entry_way[job_entry] <= victim_way;
            entry_has_wb[job_entry] <= 1'b0;
            state <= E_VICTIM_RESERVE;
          end else begin
            job_way <= victim_way;
            entry_way[job_entry] <= victim_way;
            entry_wb_line[job_entry] <= {row_ppn_q[28*victim_way +: 28], job_set};
            state <= E_S_HOLD;
          end
        end
        E_VICTIM_RESERVE: begin
          if (~tag_port_busy) begin
            entry_state[job_entry] <= ENTRY_SEND;
            state <= E_IDLE;
          end
        end

        // MAINTENANCE
        E_MAINT_READ: begin
          if (~tag_write_now) begin
            state <= E_MAINT_DECIDE;
          end
        end
        E_MAINT_DECIDE: begin
          // The row is registered first, so the macro output stays off the entry registers.
          row_valid_q <= row_valid;
          row_ppn_q <= row_ppn;
          state <= E_MAINT_CHOOSE;
        end
        E_MAINT_CHOOSE: begin
          if (~(|row_valid_q)) begin
            maint_set <= maint_set + 6'd1;
            if (maint_set == 6'd63) begin
              maint_active <= 1'b0;
            end
            state <= E_IDLE;
          end else if (maint_clean & ~any_free) begin
            state <= E_IDLE;
          end else begin
            job_way <= first_valid_way;
            job_line <= {row_ppn_q[28*first_valid_way +: 28], job_set};
            if (maint_clean) begin
              job_entry <= first_free;
              entry_state[first_free] <= ENTRY_MAINT;
              entry_wb_line[first_free] <= {row_ppn_q[28*first_valid_way +: 28], job_set};
              entry_line[first_free] <= {row_ppn_q[28*first_valid_way +: 28], job_set};
              entry_has_wb[first_free] <= 1'b0;
              entry_read[first_free] <= 1'b0;
            end
            state <= E_S_HOLD;
          end
        end
        E_MAINT_NEXT: begin
          if (job_need_data) begin
            entry_has_wb[job_entry] <= 1'b1;
            entry_state[job_entry] <= ENTRY_SEND;
            state <= E_IDLE;
          end else begin
            if (maint_clean) begin
              entry_state[job_entry] <= ENTRY_FREE;
            end
            state <= E_IDLE;
          end
        end

        // LINE SURRENDER
        E_S_HOLD: begin
          state <= E_S_CLASSIFY;
        end
        E_S_CLASSIFY: begin
          if (~surrender_committed) begin
            state <= E_S_REREAD;
          end
        end
        E_S_REREAD: begin
          if (~tag_write_now) begin
            state <= E_S_INVALIDATE;
          end
        end
        E_S_INVALIDATE: begin
          if (tag_port_busy) begin
            // The row read is lost if the pipes read the copy meanwhile, so it is read again.
            state <= E_S_REREAD;
          end else begin
            if (job == JOB_MAINT) begin
              job_need_data <= maint_clean & row_valid[job_way] & row_dirty[job_way];
            end else begin
              job_need_data <= row_valid[job_way] & row_dirty[job_way];
            end
            state <= E_S_WAIT1;
          end
        end
        E_S_WAIT1: begin
          state <= E_S_WAIT2;
        end
        E_S_WAIT2: begin
          state <= E_S_FLAG;
        end
        E_S_FLAG: begin
          step <= 3'd0;
          state <= E_S_TAIL1;
        end
        E_S_DATA: begin
          // Reads start on a common-edge cycle so each buffer beat is written on a clk_l2 edge.
          if ((step != 3'd0) | l2_phase) begin
            step <= step + 3'd1;
          end
          if (step[0] == 1'b1) begin
            stage_data <= {data_read[64*(2*job_way+1) +: 64], data_read[64*(2*job_way) +: 64]};
          end
          if (step == 3'd4) begin
            state <= E_S_TAIL2;
          end
        end
        E_S_TAIL1: begin
          // cmt_ready rises in the cycle after the flags show. A dirty line is read after that.
          step <= 3'd0;
          if (job_need_data) begin
            state <= E_S_DATA;
          end else begin
            state <= E_S_TAIL2;
          end
        end
        E_S_TAIL2: begin
          step <= 3'd0;
          case (job)
            JOB_PROBE: begin
              answer_data <= job_need_data;
              state <= E_ANSWER;
            end
            JOB_VICTIM: begin
              entry_has_wb[job_entry] <= job_need_data;
              entry_state[job_entry] <= ENTRY_SEND;
              state <= E_IDLE;
            end
            default: begin
              state <= E_MAINT_NEXT;
            end
          endcase
        end
        default: begin
          state <= E_IDLE;
        end
      endcase
    end
  end

  // One entry is released per common edge, so each gets its own done report.
  assign release_valid[0] = l2_phase & ~release_block & (entry_state[0] == ENTRY_RELEASE);
  assign release_valid[1] = l2_phase & ~release_block & (entry_state[1] == ENTRY_RELEASE) & ~release_valid[0];

  assign bist_start = bist_pending & pipes_idle & (state == E_IDLE) & (entry_state[0] == ENTRY_FREE) & (entry_state[1] == ENTRY_FREE) & ~probe_valid & ~(|committed_stores) & ~maint_pending & ~maint_active;
  assign bist_waiting = bist_pending;

  assign maint_busy = maint_pending | maint_active;
  assign maint_block = maint_pending | maint_active;

  // FILL DONE REPORT
  // Shown three cycles after the release: after every result that named this use of the entry, and no later
  // than the first result that can name its next use.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_0 <= 2'b00;
      fill_done <= 1'b0;
      fill_done_id <= 1'b0;
    end else begin
      done_0 <= done_now;
      fill_done <= |done_0;
      fill_done_id <= done_0[1];
    end
  end

endmodule
