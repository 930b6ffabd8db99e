// M1 and M2 stages of one pipe: translation, tag and data select, store queue and miss decisions.
module lsu_pipe
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // FROM A
  input  logic         a_advance,
  input  logic         a_alive,
  input  logic         a_store,
  input  logic [1:0]   a_size,
  input  logic         a_signed,
  input  logic [4:0]   a_lq_id,
  input  logic [5:0]   a_sq_id,
  input  logic [63:0]  a_data,
  input  logic [47:0]  a_va,
  input  logic         a_split,
  input  logic         a_second,
  input  logic [2:0]   a_first_offset,
  input  logic         a_cross,

  // FLUSH, registered: the flush of the cycle before
  input  logic         flush_valid,
  input  logic [4:0]   flush_lq_id,
  input  logic [5:0]   flush_sq_id,

  // FLUSH, at the port: compared in M1 for the kill in M2
  input  logic         flush_now_valid,
  input  logic [4:0]   flush_now_lq_id,
  input  logic [5:0]   flush_now_sq_id,

  // IDS OF THE OLDEST UNCOMMITTED OPERATION
  input  logic [4:0]   oldest_lq_id,
  input  logic [5:0]   oldest_sq_id,

  // A: MICRO-TLB, registered into M1
  output logic         lookup_valid,
  output logic [35:0]  lookup_vpn,
  input  logic         lookup_hit,
  input  logic [27:0]  lookup_ppn,
  input  logic         lookup_read_ok,
  input  logic         lookup_write_ok,

  // M1: TAG COMPARE
  output logic         m1_tag_valid,
  output logic [5:0]   m1_set,
  output logic [27:0]  m1_ppn,
  input  logic [3:0]   m1_way_hit,
  input  logic         m1_hit,
  input  logic [1:0]   m1_state,
  input  logic         m1_dirty,

  // M1: DATA MACROS (index 2w+h)
  input  logic [511:0] data_read,

  // M1: STORE QUEUE SEARCH
  output logic         sq_m1_valid,
  output logic         sq_m1_load,
  output logic [8:0]   sq_m1_dw_offset,
  output logic [7:0]   sq_m1_bytes,
  output logic [5:0]   sq_m1_sq_id,

  // M2: STORE QUEUE
  output logic         sq_m2_valid,
  output logic         sq_m2_load,
  output logic [27:0]  sq_m2_ppn,
  output logic         sq_m2_store_commit_ok,
  output logic [1:0]   sq_m2_way,
  output logic         sq_m2_line_dirty,
  output logic [63:0]  sq_m2_store_data,
  output logic [63:0]  sq_m2_cache_data,
  input  logic         sq_m2_forward,
  input  logic         sq_m2_partial,

  // M2: LOAD QUEUE
  output logic         lq_load_done,
  output logic [4:0]   lq_load_lq_id,
  output logic [36:0]  lq_load_dw,
  output logic [7:0]   lq_load_bytes,
  output logic         overlap,            // the result of this M2 operation will be status 2
  output logic         drain_block,        // a first pass got status 2 and its second pass is still to come
  output logic         release_block,      // the same for status 1 or 4: fill entries must not report done yet
  output logic         cross_record,       // first pass done, in the cycle after its M2
  output logic         cross_release,      // second pass not done, in the cycle after its M2
  output logic [4:0]   cross_lq_id,
  output logic [36:0]  cross_dw,           // the first pass's doubleword
  output logic [7:0]   cross_bytes,
  output logic         lq_store_check,
  output logic [4:0]   lq_store_lq_id,
  output logic [36:0]  lq_store_dw,
  output logic [7:0]   lq_store_bytes,

  // M2: MISSES AND REPLACEMENT
  output logic         miss_valid,
  output logic [33:0]  miss_line,
  output logic         miss_modified,
  input  logic         miss_accept,
  input  logic         miss_id,
  output logic         miss_oldest,        // the M2 operation is the oldest uncommitted one, miss_line valid
  output logic         touch_valid,
  output logic [5:0]   touch_set,
  output logic [1:0]   touch_way,

  // M2: TO THE RESULT STAGE
  output logic         r_valid,
  output logic         r_store,
  output logic [4:0]   r_lq_id,
  output logic [5:0]   r_sq_id,
  output logic [2:0]   r_status,
  output logic         r_fill_id,
  output logic         r_forward,
  output logic [63:0]  r_cache_data,
  output logic [2:0]   r_offset,
  output logic [1:0]   r_size,
  output logic         r_signed,
  output logic         r_first,
  output logic         r_second,
  output logic [2:0]   r_first_offset
);

  // M1 REGISTERS
  logic         m1_valid;
  logic         m1_store;
  logic [1:0]   m1_size;
  logic         m1_signed;
  logic [4:0]   m1_lq_id;
  logic [5:0]   m1_sq_id;
  logic [63:0]  m1_data;
  logic [11:0]  m1_va;
  logic         m1_first;
  logic         m1_second;
  logic [2:0]   m1_first_offset;
  logic         m1_cross;
  logic         m1_kill;
  logic [14:0]  a_span;
  logic [7:0]   a_bytes;
  logic [7:0]   m1_bytes;
  logic [63:0]  m1_lanes;
  logic [255:0] m1_half_data;
  logic [63:0]  m1_cache_dw;
  logic [1:0]   m1_way;
  logic         m1_tlb_hit;
  logic         m1_read_ok;
  logic         m1_write_ok;

  // M2 REGISTERS
  logic         m2_valid;
  logic         m2_store;
  logic [1:0]   m2_size;
  logic         m2_signed;
  logic [4:0]   m2_lq_id;
  logic [5:0]   m2_sq_id;
  logic [11:0]  m2_offset;
  logic         m2_first;
  logic         m2_second;
  logic [2:0]   m2_first_offset;
  logic         m2_cross;
  logic [7:0]   m2_bytes;
  logic [63:0]  m2_lanes;
  logic [63:0]  m2_cache_dw;
  logic         m2_tlb_hit;
  logic [27:0]  m2_ppn;
  logic [27:0]  m2_store_ppn;                   // store queue copy
  logic [27:0]  m2_load_ppn;                    // load queue copy
  logic         m2_read_ok;
  logic         m2_write_ok;
  logic         m2_hit;
  logic [1:0]   m2_way;
  logic [1:0]   m2_state;
  logic         m2_dirty;
  logic         m2_kill;
  logic         m2_flushed;
  logic         m2_alive;
  logic         m2_oldest;
  logic         store_ok;                       // the store may enter the store queue
  logic         load_done;
  logic         first_done;
  logic         first_overlap;
  logic         first_miss;
  logic         first_pending;
  logic         first_record;
  logic         first_release;
  logic         first_killed;
  logic [4:0]   first_lq_id;
  logic [36:0]  first_dw;
  logic [7:0]   first_bytes;
  logic         load_miss;
  logic         store_miss;

  // BYTE LANES IN A
  // A second pass covers the bytes that spilled past the first doubleword. The mask is formed in A, so the
  // store queue search in M1 starts from a flop.
  always_comb begin
    if (a_second) begin
      a_span = access_bytes(a_first_offset, a_size);
      a_bytes = {1'b0, a_span[14:8]};
    end else begin
      a_span = access_bytes(a_va[2:0], a_size);
      a_bytes = a_span[7:0];
    end
  end

  // A TO M1
  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= a_advance & a_alive;
    end
  end

  // M1 fields load in every cycle, since m1_valid alone says whether they hold an operation. This keeps the
  // A-stage grant off their enables.
  always_ff @(posedge clk) begin
    m1_store <= a_store;
    m1_size <= a_size;
    m1_signed <= a_signed;
    m1_lq_id <= a_lq_id;
    m1_sq_id <= a_sq_id;
    m1_data <= a_data;
    m1_va <= a_va[11:0];
    m1_first <= a_split;
    m1_second <= a_second;
    m1_first_offset <= a_first_offset;
    m1_bytes <= a_bytes;
    m1_cross <= a_cross;
    m1_tlb_hit <= lookup_hit;
    m1_ppn <= lookup_ppn;
    m1_read_ok <= lookup_read_ok;
    m1_write_ok <= lookup_write_ok;
  end

  // M1 FLUSH
  always_comb begin
    if (m1_store) begin
      m1_kill = flush_valid & ~sq_older(m1_sq_id, flush_sq_id);
    end else begin
      m1_kill = flush_valid & ~lq_older(m1_lq_id, flush_lq_id);
    end
  end

  // TRANSLATION IN A, TAGS IN M1
  // The micro-TLB is looked up in the last A cycle and its answer registered, so M1 starts the tag compare
  // from flops. A refill reaches the lookups one cycle earlier than with an M1 lookup, and A waits one cycle
  // after each refill so that the cycle an operation sees it in stays the same.
  assign lookup_valid = a_alive;
  assign lookup_vpn = a_va[47:12];
  assign m1_tag_valid = m1_valid;
  assign m1_set = m1_va[11:6];

  // M1 DATA LANES
  assign m1_lanes = m1_data << {m1_va[2:0], 3'b000};

  // M1 WAY SELECT
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      m1_half_data[64*w +: 64] = m1_va[3] ? data_read[64*(2*w+1) +: 64] : data_read[64*(2*w) +: 64];
    end
    m1_cache_dw = 64'd0;
    for (int w = 0; w < 4; w++) begin
      m1_cache_dw = m1_cache_dw | ({64{m1_way_hit[w]}} & m1_half_data[64*w +: 64]);
    end
    m1_way = {m1_way_hit[3] | m1_way_hit[2], m1_way_hit[3] | m1_way_hit[1]};
  end

  // M1 STORE QUEUE SEARCH
  assign sq_m1_valid = m1_valid & (~m1_store | ~m1_cross);
  assign sq_m1_load = ~m1_store;
  assign sq_m1_dw_offset = m1_va[11:3];
  assign sq_m1_bytes = m1_bytes;
  assign sq_m1_sq_id = m1_sq_id;

  // M1 TO M2
  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid & ~m1_kill;
    end
  end

  always_ff @(posedge clk) begin
    m2_store <= m1_store;
    m2_size <= m1_size;
    m2_signed <= m1_signed;
    m2_lq_id <= m1_lq_id;
    m2_sq_id <= m1_sq_id;
    m2_offset <= m1_va[11:0];
    m2_first <= m1_first;
    m2_second <= m1_second;
    m2_first_offset <= m1_first_offset;
    m2_cross <= m1_cross;
    m2_bytes <= m1_bytes;
    m2_lanes <= m1_lanes;
    m2_cache_dw <= m1_cache_dw;
    m2_tlb_hit <= m1_tlb_hit;
    m2_ppn <= m1_ppn;
    m2_read_ok <= m1_read_ok;
    m2_write_ok <= m1_write_ok;
    m2_hit <= m1_hit;
    m2_way <= m1_way;
    m2_state <= m1_state;
    m2_dirty <= m1_dirty;
    store_ok <= m1_store & ~m1_cross & m1_tlb_hit & m1_write_ok & m1_hit & (m1_state == TAG_MODIFIED);
  end

  // A load carries its own LQ id and the next store's SQ id, a store the reverse, so both ids match the ones
  // after the last commits only for the oldest uncommitted operation. Compared in M1 to keep it off M2.
  always_ff @(posedge clk) begin
    m2_oldest <= (m1_lq_id == oldest_lq_id) & (m1_sq_id == oldest_sq_id);
  end

  // Queue copies of the page. Each loads only for the operations its queue takes, so synthesis keeps it apart
  // from m2_ppn, and the wide queue logic comes off m2_ppn.
  always_ff @(posedge clk) begin
    if (m1_valid & m1_store) begin
      m2_store_ppn <= m1_ppn;
    end
    if (m1_valid) begin
      m2_load_ppn <= m1_ppn;
    end
  end

  // M2 FLUSH
  // The registered flush is compared with the operation one cycle ahead, while it is in M1 and the flush is
  // at the port, so the store queue write and the queue checks in M2 start from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      m2_flushed <= 1'b0;
    end else if (m1_store) begin
      m2_flushed <= flush_now_valid & ~sq_older(m1_sq_id, flush_now_sq_id);
    end else begin
      m2_flushed <= flush_now_valid & ~lq_older(m1_lq_id, flush_now_lq_id);
    end
  end

  assign m2_kill = m2_flushed;

  assign m2_alive = m2_valid & ~m2_kill;

  // M2 STORE QUEUE
  assign sq_m2_valid = m2_alive;
  assign sq_m2_load = ~m2_store;
  assign sq_m2_ppn = m2_store_ppn;
  assign sq_m2_store_commit_ok = m2_alive & store_ok;
  assign sq_m2_way = m2_way;
  assign sq_m2_line_dirty = m2_dirty;
  assign sq_m2_store_data = m2_lanes;
  assign sq_m2_cache_data = m2_cache_dw;

  // M2 MISSES
  assign load_miss = ~m2_store & m2_tlb_hit & m2_read_ok & ~sq_m2_partial & ~sq_m2_forward & ~m2_hit;
  assign store_miss = m2_store & ~m2_cross & m2_tlb_hit & m2_write_ok & ~(m2_hit & (m2_state == TAG_MODIFIED));
  // A fill starts on the tag miss alone, before the store queue and flush decisions settle, to keep those
  // off the allocation path. A load that forwards or is killed then leaves a fill nobody waits for.
  assign miss_valid = m2_valid & ((~m2_store & m2_tlb_hit & m2_read_ok & ~m2_hit) | store_miss);
  assign miss_line = {m2_ppn, m2_offset[11:6]};
  assign miss_modified = m2_store;
  assign miss_oldest = m2_valid & m2_tlb_hit & m2_oldest;
  assign touch_valid = m2_valid & m2_tlb_hit & m2_hit;
  assign touch_set = m2_offset[11:6];
  assign touch_way = m2_way;

  // M2 STATUS
  always_comb begin
    r_status = STATUS_DONE;
    if (m2_store & m2_cross) begin
      r_status = STATUS_MISALIGNED;
    end else if (~m2_tlb_hit) begin
      r_status = STATUS_TLB_MISS;
    end else if (m2_store ? ~m2_write_ok : ~m2_read_ok) begin
      r_status = STATUS_PAGE_FAULT;
    end else if (~m2_store & sq_m2_partial) begin
      r_status = STATUS_OVERLAP;
    end else if (load_miss | store_miss) begin
      r_status = miss_accept ? STATUS_MISS : STATUS_FILL_FULL;
    end
  end

  // M2 LOAD QUEUE
  // Written without the miss decision so the load queue enable stays off the allocation path.
  assign load_done = m2_alive & ~m2_store & m2_tlb_hit & m2_read_ok & ~sq_m2_partial & (sq_m2_forward | m2_hit);

  // A load that takes two passes enters the load queue with its second doubleword once both passes are done.
  // A load queue entry holds one doubleword, so the first one goes to the cross check as soon as the first pass
  // is done, and stores and surrenders between the two passes flag it there.
  always_ff @(posedge clk) begin
    if (m2_valid & m2_first) begin
      first_done <= load_done;
      first_overlap <= r_status == STATUS_OVERLAP;
      first_miss <= (r_status == STATUS_MISS) | (r_status == STATUS_FILL_FULL);
      first_lq_id <= m2_lq_id;
      first_dw <= {m2_ppn, m2_offset[11:3]};
      first_bytes <= m2_bytes;
    end
  end

  // The record is sent from flops in the cycle after M2, to keep the store queue compare off the cross check
  // allocation. A second pass that is not done frees the entry, since the core issues the whole load again.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_record <= 1'b0;
      first_release <= 1'b0;
    end else begin
      first_record <= load_done & m2_first;
      first_release <= m2_valid & m2_second & ~load_done;
    end
  end

  assign first_killed = flush_valid & ~lq_older(first_lq_id, flush_lq_id);

  // Drains (or fill releases) wait while a first pass that got status 2 (or 1 or 4) waits for its second
  // pass, so no drain or fill report can reach the core before the load's one result.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
    end else if (m2_alive & m2_first) begin
      first_pending <= 1'b1;
    end else if ((m2_valid & m2_second) | first_killed) begin
      first_pending <= 1'b0;
    end
  end

  // A first pass in M1 or M2 may still replay on a drain or a fill of this cycle, and its result waits for the
  // second pass, so those wait from then on as well.
  assign drain_block = (first_pending & first_overlap) | (m1_valid & m1_first) | (m2_valid & m2_first);
  assign release_block = (first_pending & first_miss) | (m2_valid & m2_first);
  // Status 2 without the miss decision, which the drain report does not need.
  assign overlap = m2_valid & ((~m2_store & m2_tlb_hit & m2_read_ok & sq_m2_partial) | (m2_second & first_overlap));

  assign lq_load_done = load_done & ~m2_first & (~m2_second | first_done);
  assign cross_record = first_record & ~first_killed;
  assign cross_release = first_release;
  assign cross_lq_id = first_lq_id;
  assign cross_dw = first_dw;
  assign cross_bytes = first_bytes;
  assign lq_load_lq_id = m2_lq_id;
  assign lq_load_dw = {m2_load_ppn, m2_offset[11:3]};
  assign lq_load_bytes = m2_bytes;
  assign lq_store_check = sq_m2_store_commit_ok;
  assign lq_store_lq_id = m2_lq_id;
  assign lq_store_dw = {m2_load_ppn, m2_offset[11:3]};
  assign lq_store_bytes = m2_bytes;

  // M2 TO RESULT
  assign r_valid = m2_alive;
  assign r_store = m2_store;
  assign r_lq_id = m2_lq_id;
  assign r_sq_id = m2_sq_id;
  assign r_fill_id = miss_id;
  assign r_forward = sq_m2_forward;
  assign r_cache_data = m2_cache_dw;
  assign r_offset = m2_offset[2:0];
  assign r_size = m2_size;
  assign r_signed = m2_signed;
  assign r_first = m2_first;
  assign r_second = m2_second;
  assign r_first_offset = m2_first_offset;

endmodule
