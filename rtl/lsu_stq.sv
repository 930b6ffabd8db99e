// Store queue holding merged doublewords, with forwarding search and per-half drain.
module lsu_stq #(
  parameter int DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic [1:0]           m1_valid,
  input  logic [1:0]           m1_load,
  input  logic [2*9-1:0]       m1_dw_offset,
  input  logic [2*8-1:0]       m1_bytes,
  input  logic [2*6-1:0]       m1_sq_id,

  input  logic [1:0]           m2_valid,
  input  logic [1:0]           m2_load,
  input  logic [2*28-1:0]      m2_ppn,
  input  logic [1:0]           m2_store_commit_ok,
  input  logic [2*2-1:0]       m2_way,
  input  logic [1:0]           m2_line_dirty,
  input  logic [2*64-1:0]      m2_store_data,
  input  logic [2*64-1:0]      m2_cache_data,
  output logic [1:0]           m2_forward,
  output logic [1:0]           m2_partial,

  output logic [2*64-1:0]      m3_forward_data,

  input  logic [1:0]           commit_valid,
  input  logic [2*6-1:0]       commit_sq_id,
  input  logic                 flush_valid,
  input  logic [5:0]           flush_sq_id,

  output logic [1:0]           drain_request,
  output logic [1:0]           drain_urgent,
  output logic [2*8-1:0]       drain_address,
  output logic [2*2-1:0]       drain_way,
  output logic [2*64-1:0]      drain_data,
  output logic [1:0]           drain_set_dirty,
  output logic [2*34-1:0]      drain_line,
  output logic [2*5-1:0]       drain_index,
  input  logic [1:0]           drain_grant,

  input  logic [5:0]           victim_set,
  output logic [3:0]           victim_committed,
  output logic [3:0]           victim_uncommitted,

  input  logic                 surrender_valid,
  input  logic [33:0]          surrender_line,
  input  logic [1:0]           surrender_way,
  output logic                 surrender_committed,
  input  logic                 surrender_flag,
  input  logic                 urgent_line_valid,
  input  logic [5:0]           urgent_set,
  input  logic [1:0]           urgent_way,

  output logic                 reissue_valid,
  output logic [5:0]           reissue_sq_id,
  output logic [DEPTH-1:0]     occupied
);

  // Age slots: entry i sits at slot i in the older lap and at slot DEPTH+i in the newer lap
  localparam int SLOTS = 2 * DEPTH;

  // INPUTS PER PIPE
  logic [1:0][8:0]         m1_offset_pipe;
  logic [1:0][7:0]         m1_bytes_pipe;
  logic [1:0][5:0]         m1_id_pipe;
  logic [1:0][27:0]        m2_ppn_pipe;
  logic [1:0][1:0]         m2_way_pipe;
  logic [1:0][7:0][7:0]    m2_store_data_pipe;
  logic [1:0][63:0]        m2_cache_data_pipe;
  logic [1:0][5:0]         commit_id_pipe;

  assign m1_offset_pipe     = m1_dw_offset;
  assign m1_bytes_pipe      = m1_bytes;
  assign m1_id_pipe         = m1_sq_id;
  assign m2_ppn_pipe        = m2_ppn;
  assign m2_way_pipe        = m2_way;
  assign m2_store_data_pipe = m2_store_data;
  assign m2_cache_data_pipe = m2_cache_data;
  assign commit_id_pipe     = commit_sq_id;

  // ENTRY STATE
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_committed;
  logic [DEPTH-1:0]        entry_flagged;
  logic [DEPTH-1:0]        entry_urgent;
  logic [DEPTH-1:0]        entry_set_dirty;
  logic [DEPTH-1:0]        entry_phase;
  logic [DEPTH-1:0][8:0]   entry_offset;        // PA[11:3]
  logic [DEPTH-1:0][27:0]  entry_ppn;
  logic [DEPTH-1:0][7:0]   entry_bytes;
  logic [DEPTH-1:0][1:0]   entry_way;
  logic [DEPTH-1:0][63:0]  entry_data;

  logic                    last_commit_phase_q; // phase of the youngest committed id

  // M2 STAGE REGISTERS
  logic [1:0]              m2_store_q;
  logic [1:0][5:0]         m2_id_q;
  logic [1:0][8:0]         m2_offset_q;
  logic [1:0][7:0]         m2_bytes_q;
  logic [1:0][DEPTH-1:0]   m2_older_first_q;    // youngest older candidate of its own page
  logic [1:0][DEPTH-1:0]   m2_cover_q;
  logic [1:0][DEPTH-1:0]   m2_younger_same_q;   // younger, same lap as the store
  logic [1:0][DEPTH-1:0]   m2_younger_next_q;   // younger, next lap
  logic [1:0][DEPTH-1:0]   m3_select_q;

  logic [1:0][DEPTH-1:0]   page_match;

  // STORE WRITE CONDITION
  // Data, merges and the M1 view ignore a flush of this cycle, which arrives late. Only the valid
  // bit waits for it: a killed store leaves its own entry invalid, and every entry younger than it
  // is killed by the same flush.
  logic [1:0]              m2_enter;
  logic [1:0]              m2_kill;
  logic [1:0]              m2_write;

  assign m2_enter = m2_store_q & m2_valid & ~m2_load & m2_store_commit_ok;

  for (genvar p = 0; p < 2; p++) begin : g_write
    assign m2_kill[p]  = flush_valid & ((m2_id_q[p][5] == flush_sq_id[5]) ? (m2_id_q[p][4:0] >= flush_sq_id[4:0]) : (m2_id_q[p][4:0] < flush_sq_id[4:0]));
    assign m2_write[p] = m2_enter[p] & ~m2_kill[p];
  end

  // M1 VIEW OF THE ENTRIES
  // Stores in M2 write their entry at the end of this cycle, so the search sees them here already.
  logic [1:0][DEPTH-1:0]   new_entry_hint;
  logic [1:0][DEPTH-1:0]   filling;             // free entry written by the M2 store of the pipe
  logic [DEPTH-1:0]        view_valid;
  logic [DEPTH-1:0]        view_phase;
  logic [DEPTH-1:0][8:0]   view_offset;
  logic [DEPTH-1:0][7:0]   view_bytes;

  for (genvar i = 0; i < DEPTH; i++) begin : g_view
    for (genvar p = 0; p < 2; p++) begin : g_hint
      assign new_entry_hint[p][i] = m2_store_q[p] & (m2_id_q[p][4:0] == i);
      assign filling[p][i]        = new_entry_hint[p][i] & ~entry_valid[i];
    end

    assign view_valid[i] = entry_valid[i] | (new_entry_hint[0][i] & m2_enter[0]) | (new_entry_hint[1][i] & m2_enter[1]);

    assign view_phase[i]  = filling[0][i] ? m2_id_q[0][5] : (filling[1][i] ? m2_id_q[1][5] : entry_phase[i]);
    assign view_offset[i] = filling[0][i] ? m2_offset_q[0] : (filling[1][i] ? m2_offset_q[1] : entry_offset[i]);
    assign view_bytes[i]  = filling[0][i] ? m2_bytes_q[0] : (filling[1][i] ? m2_bytes_q[1] : entry_bytes[i]);
  end

  // SAME-PAGE RELATION BETWEEN ENTRIES
  // A pair is compared when its later entry is filled, reusing the M2 page compare of that store.
  // This lets M1 order the candidates of each page, so M2 only has to pick the page.
  logic                        pipes_same_page;
  logic [DEPTH-1:0][DEPTH-1:0] same_page_view;
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;      // row i older than column j

  assign pipes_same_page = m2_ppn_pipe[0] == m2_ppn_pipe[1];

  for (genvar i = 0; i < DEPTH; i++) begin : g_pair_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_pair
      if (i < j) begin : g_upper
        logic same_page_q;
        logic same_page_next;

        always_comb begin
          same_page_next = same_page_q;
          if (filling[0][i]) begin
            same_page_next = page_match[0][j];
          end
          if (filling[1][i]) begin
            same_page_next = page_match[1][j];
          end
          if (filling[0][j]) begin
            same_page_next = page_match[0][i];
          end
          if (filling[1][j]) begin
            same_page_next = page_match[1][i];
          end
          if ((filling[0][i] & filling[1][j]) | (filling[1][i] & filling[0][j])) begin
            same_page_next = pipes_same_page;
          end
        end

        always_ff @(posedge clk) begin
          same_page_q <= same_page_next;
        end

        assign same_page_view[i][j] = same_page_next;
        assign same_page_view[j][i] = same_page_next;
        assign entry_older[i][j]    = view_phase[i] == view_phase[j];
        assign entry_older[j][i]    = view_phase[i] != view_phase[j];
      end else if (i == j) begin : g_diagonal
        assign same_page_view[i][i] = 1'b1;
        assign entry_older[i][i]    = 1'b0;
      end
    end
  end

  // M1 SEARCH ON VA[11:3]
  logic [1:0][DEPTH-1:0]   m1_older_first;
  logic [1:0][DEPTH-1:0]   m1_cover;
  logic [1:0][DEPTH-1:0]   m1_younger_same;
  logic [1:0][DEPTH-1:0]   m1_younger_next;

  for (genvar p = 0; p < 2; p++) begin : g_search
    logic [DEPTH-1:0] offset_match;
    logic [DEPTH-1:0] overlap;
    logic [DEPTH-1:0] same_phase;
    logic [DEPTH-1:0] older_candidate;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign offset_match[i] = m1_valid[p] & view_valid[i] & (view_offset[i] == m1_offset_pipe[p]);
      assign overlap[i]      = ~m1_load[p] | ((view_bytes[i] & m1_bytes_pipe[p]) != 8'h00);
      assign m1_cover[p][i]  = (view_bytes[i] & m1_bytes_pipe[p]) == m1_bytes_pipe[p];
      assign same_phase[i]   = view_phase[i] == m1_id_pipe[p][5];

      assign older_candidate[i]    = offset_match[i] & overlap[i] & (same_phase[i] ? (i < m1_id_pipe[p][4:0]) : (i >= m1_id_pipe[p][4:0]));
      assign m1_younger_same[p][i] = offset_match[i] & ~m1_load[p] & same_phase[i] & (i > m1_id_pipe[p][4:0]);
      assign m1_younger_next[p][i] = offset_match[i] & ~m1_load[p] & ~same_phase[i] & (i < m1_id_pipe[p][4:0]);
    end

    // youngest older candidate within each page
    for (genvar i = 0; i < DEPTH; i++) begin : g_first
      assign m1_older_first[p][i] = older_candidate[i] & ((older_candidate & entry_older[i] & same_page_view[i]) == '0);
    end
  end

  always_ff @(posedge clk) begin
    m2_id_q     <= m1_id_pipe;
    m2_offset_q <= m1_offset_pipe;
    m2_bytes_q  <= m1_bytes_pipe;
    m2_cover_q  <= m1_cover;
    if (rst) begin
      m2_store_q          <= '0;
      m2_older_first_q    <= '0;
      m2_younger_same_q   <= '0;
      m2_younger_next_q   <= '0;
    end else begin
      m2_store_q          <= m1_valid & ~m1_load;
      m2_older_first_q    <= m1_older_first;
      m2_younger_same_q   <= m1_younger_same;
      m2_younger_next_q   <= m1_younger_next;
    end
  end

  // M2 PAGE COMPARE AND YOUNGEST OLDER ENTRY
  logic [1:0][DEPTH-1:0]   older_select;
  logic [1:0][SLOTS-1:0]   younger_slots;
  logic [1:0][63:0]        new_data;
  logic [1:0][DEPTH-1:0][7:0] merge_enable;
  logic [DEPTH-1:0]        partial_mark;

  for (genvar p = 0; p < 2; p++) begin : g_decide
    logic [63:0]      source_data;
    logic             source_hit;

    for (genvar i = 0; i < DEPTH; i++) begin : g_page
      assign page_match[p][i] = entry_ppn[i] == m2_ppn_pipe[p];
    end

    // at most one candidate per page was kept in M1
    assign older_select[p] = m2_older_first_q[p] & page_match[p];

    // load decision
    assign m2_forward[p] = m2_valid[p] & m2_load[p] & ((older_select[p] & m2_cover_q[p]) != '0);
    assign m2_partial[p] = m2_valid[p] & m2_load[p] & ((older_select[p] & ~m2_cover_q[p]) != '0);

    // old doubleword for a store
    always_comb begin
      source_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        source_data = source_data | ({64{older_select[p][i]}} & entry_data[i]);
      end
    end

    assign source_hit = older_select[p] != '0;

    for (genvar b = 0; b < 8; b++) begin : g_new_byte
      always_comb begin
        new_data[p][8*b+:8] = source_hit ? source_data[8*b+:8] : m2_cache_data_pipe[p][8*b+:8];
        if (m2_bytes_q[p][b]) begin
          new_data[p][8*b+:8] = m2_store_data_pipe[p][b];
        end
      end
    end

    // merge into younger entries, each byte up to the next younger owner
    assign younger_slots[p] = {m2_younger_next_q[p] & page_match[p], m2_younger_same_q[p] & page_match[p]};

    for (genvar b = 0; b < 8; b++) begin : g_merge_byte
      logic [SLOTS-1:0] owner_slots;
      logic [SLOTS-1:0] owner_prefix;

      for (genvar s = 0; s < SLOTS; s++) begin : g_owner
        assign owner_slots[s] = younger_slots[p][s] & entry_bytes[s%DEPTH][b];
      end

      lsu_stq_prefix_or #(
        .WIDTH (SLOTS)
      ) u_owner_prefix (
        .in  (owner_slots),
        .out (owner_prefix)
      );

      assign merge_enable[p][0][b] = m2_enter[p] & m2_bytes_q[p][b] & ~entry_bytes[0][b] & (younger_slots[p][0] | (younger_slots[p][DEPTH] & ~owner_prefix[DEPTH-1]));
      for (genvar i = 1; i < DEPTH; i++) begin : g_target
        assign merge_enable[p][i][b] = m2_enter[p] & m2_bytes_q[p][b] & ~entry_bytes[i][b] & ((younger_slots[p][i] & ~owner_prefix[i-1]) | (younger_slots[p][DEPTH+i] & ~owner_prefix[DEPTH+i-1]));
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_partial
    assign partial_mark[i] = (m2_valid[0] & m2_load[0] & older_select[0][i] & ~m2_cover_q[0][i]) | (m2_valid[1] & m2_load[1] & older_select[1][i] & ~m2_cover_q[1][i]);
  end

  // M3 FORWARDING MUX
  always_ff @(posedge clk) begin
    if (rst) begin
      m3_select_q <= '0;
    end else begin
      m3_select_q[0] <= {DEPTH{m2_valid[0] & m2_load[0]}} & older_select[0] & m2_cover_q[0];
      m3_select_q[1] <= {DEPTH{m2_valid[1] & m2_load[1]}} & older_select[1] & m2_cover_q[1];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_forward
    logic [63:0] forward_data;

    always_comb begin
      forward_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        forward_data = forward_data | ({64{m3_select_q[p][i]}} & entry_data[i]);
      end
    end

    assign m3_forward_data[64*p+:64] = forward_data;
  end

  // DRAIN SELECTION PER HALF
  logic [1:0][DEPTH-1:0]   drain_select;
  logic [1:0]              urgent_half;
  logic                    nearly_full_q;

  for (genvar h = 0; h < 2; h++) begin : g_drain
    logic [DEPTH-1:0] eligible;
    logic [SLOTS-1:0] drain_slots;
    logic [SLOTS-1:0] drain_prefix;
    logic [SLOTS-1:0] drain_oldest;
    logic [DEPTH-1:0] urgent_entry;
    logic [8:0]       select_offset;
    logic [27:0]      select_ppn;
    logic [1:0]       select_way;
    logic [63:0]      select_data;
    logic             select_dirty;
    logic [4:0]       select_index;

    for (genvar i = 0; i < DEPTH; i++) begin : g_eligible
      assign eligible[i] = entry_valid[i] & entry_committed[i] & ~entry_flagged[i] & (entry_offset[i][0] == h);
    end

    // Committed entries of the other phase than the last commit belong to the older lap.
    assign drain_slots = {eligible & (entry_phase ~^ {DEPTH{last_commit_phase_q}}), eligible & (entry_phase ^ {DEPTH{last_commit_phase_q}})};

    lsu_stq_prefix_or #(
      .WIDTH (SLOTS)
    ) u_drain_prefix (
      .in  (drain_slots),
      .out (drain_prefix)
    );

    assign drain_oldest = drain_slots & ~{drain_prefix[SLOTS-2:0], 1'b0};
    assign drain_select[h] = drain_oldest[SLOTS-1:DEPTH] | drain_oldest[DEPTH-1:0];

    for (genvar i = 0; i < DEPTH; i++) begin : g_urgent
      assign urgent_entry[i] = entry_valid[i] & entry_urgent[i] & (entry_offset[i][0] == h);
    end

    assign urgent_half[h]   = urgent_entry != '0;
    assign drain_request[h] = eligible != '0;
    assign drain_urgent[h]  = drain_request[h] & (nearly_full_q | urgent_half[h]);

    always_comb begin
      select_offset = '0;
      select_ppn    = '0;
      select_way    = '0;
      select_data   = '0;
      select_dirty  = 1'b0;
      select_index  = '0;
      for (int i = 0; i < DEPTH; i++) begin
        select_offset = select_offset | ({9{drain_select[h][i]}} & entry_offset[i]);
        select_ppn    = select_ppn | ({28{drain_select[h][i]}} & entry_ppn[i]);
        select_way    = select_way | ({2{drain_select[h][i]}} & entry_way[i]);
        select_data   = select_data | ({64{drain_select[h][i]}} & entry_data[i]);
        select_dirty  = select_dirty | (drain_select[h][i] & entry_set_dirty[i]);
        select_index  = select_index | ({5{drain_select[h][i]}} & 5'(i));
      end
    end

    assign drain_address[8*h+:8] = select_offset[8:1];
    assign drain_way[2*h+:2]     = select_way;
    assign drain_data[64*h+:64]  = select_data;
    assign drain_set_dirty[h]    = select_dirty;
    assign drain_line[34*h+:34]  = {select_ppn, select_offset[8:3]};
    assign drain_index[5*h+:5]   = select_index;
  end

  // Free count is taken one cycle late to keep the popcount off the arbitration path.
  logic [5:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      valid_count = valid_count + 6'(entry_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nearly_full_q <= 1'b0;
    end else begin
      nearly_full_q <= valid_count >= 6'(DEPTH - 2);
    end
  end

  // DIRTY LINE TRACKING
  // A drain that set the dirty bit clears the request of other stores to its line one cycle later.
  // Until then a second drain may write the same tag again, which is harmless.
  logic [1:0]      dirty_clear_q;
  logic [1:0][5:0] dirty_set_q;
  logic [1:0][1:0] dirty_way_q;

  always_ff @(posedge clk) begin
    dirty_set_q[0] <= drain_address[7:2];
    dirty_set_q[1] <= drain_address[15:10];
    dirty_way_q[0] <= drain_way[1:0];
    dirty_way_q[1] <= drain_way[3:2];
    if (rst) begin
      dirty_clear_q <= '0;
    end else begin
      dirty_clear_q <= drain_grant & drain_set_dirty;
    end
  end

  // LINE QUERIES
  logic [DEPTH-1:0] surrender_match;
  logic [DEPTH-1:0] urgent_line_match;

  for (genvar i = 0; i < DEPTH; i++) begin : g_line
    assign surrender_match[i]   = entry_valid[i] & ~entry_flagged[i] & (entry_offset[i][8:3] == surrender_line[5:0]) & (entry_way[i] == surrender_way);
    assign urgent_line_match[i] = entry_valid[i] & ~entry_flagged[i] & entry_committed[i] & (entry_offset[i][8:3] == urgent_set) & (entry_way[i] == urgent_way);
  end

  assign surrender_committed = surrender_valid & ((surrender_match & entry_committed) != '0);

  logic [DEPTH-1:0] victim_match;

  for (genvar i = 0; i < DEPTH; i++) begin : g_victim
    assign victim_match[i] = entry_valid[i] & ~entry_flagged[i] & (entry_offset[i][8:3] == victim_set);
  end

  for (genvar w = 0; w < 4; w++) begin : g_victim_way
    logic [DEPTH-1:0] in_way;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign in_way[i] = victim_match[i] & (entry_way[i] == w);
    end

    assign victim_committed[w]   = (in_way & entry_committed) != '0;
    assign victim_uncommitted[w] = (in_way & ~entry_committed) != '0;
  end

  // REISSUE REPORT
  logic [DEPTH-1:0] flagged_live;
  logic [SLOTS-1:0] reissue_slots;
  logic [SLOTS-1:0] reissue_prefix;
  logic [SLOTS-1:0] reissue_oldest;
  logic [DEPTH-1:0] reissue_select;
  logic [5:0]       reissue_id;

  assign flagged_live = entry_valid & entry_flagged;

  // Flagged entries are uncommitted, so those in the phase of the last commit are the older ones.
  assign reissue_slots = {flagged_live & (entry_phase ^ {DEPTH{last_commit_phase_q}}), flagged_live & (entry_phase ~^ {DEPTH{last_commit_phase_q}})};

  lsu_stq_prefix_or #(
    .WIDTH (SLOTS)
  ) u_reissue_prefix (
    .in  (reissue_slots),
    .out (reissue_prefix)
  );

  assign reissue_oldest = reissue_slots & ~{reissue_prefix[SLOTS-2:0], 1'b0};
  assign reissue_select = reissue_oldest[SLOTS-1:DEPTH] | reissue_oldest[DEPTH-1:0];
  assign reissue_valid  = flagged_live != '0;

  always_comb begin
    reissue_id = '0;
    for (int i = 0; i < DEPTH; i++) begin
      reissue_id = reissue_id | ({6{reissue_select[i]}} & {entry_phase[i], 5'(i)});
    end
  end

  assign reissue_sq_id = reissue_id;

  assign occupied = entry_valid;

  // LAST COMMIT
  // Before the first commit the reference is the id ahead of {0, 0}, which has phase 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_commit_phase_q <= 1'b1;
    end else if (commit_valid[1]) begin
      last_commit_phase_q <= commit_id_pipe[1][5];
    end else if (commit_valid[0]) begin
      last_commit_phase_q <= commit_id_pipe[0][5];
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write_new_0;
    logic        write_new_1;
    logic        write_new;
    logic        fill_data_0;
    logic        fill_data_1;
    logic        drained;
    logic        killed;
    logic        committed_now;
    logic        flag_now;
    logic        urgent_now;
    logic        dirty_done;
    logic        data_enable;
    logic        data_clk;
    logic        meta_enable;
    logic        meta_clk;
    logic [7:0]  write_byte_0;
    logic [7:0]  write_byte_1;
    logic        phase_q;
    logic [8:0]  offset_q;
    logic [27:0] ppn_q;
    logic [7:0]  bytes_q;
    logic [1:0]  way_q;
    logic [63:0] data_q;
    logic [63:0] data_next;

    assign write_new_0   = m2_write[0] & new_entry_hint[0][i];
    assign write_new_1   = m2_write[1] & new_entry_hint[1][i];
    assign write_new     = write_new_0 | write_new_1;
    assign fill_data_0   = m2_enter[0] & filling[0][i];
    assign fill_data_1   = m2_enter[1] & filling[1][i];
    assign drained       = (drain_grant[0] & drain_select[0][i]) | (drain_grant[1] & drain_select[1][i]);
    assign killed        = flush_valid & ~entry_committed[i] & ((entry_phase[i] == flush_sq_id[5]) ? (i >= flush_sq_id[4:0]) : (i < flush_sq_id[4:0]));
    assign committed_now = (commit_valid[0] & (commit_id_pipe[0][4:0] == i)) | (commit_valid[1] & (commit_id_pipe[1][4:0] == i));
    assign flag_now      = surrender_flag & surrender_match[i] & ~entry_committed[i];
    assign urgent_now    = partial_mark[i] | (surrender_valid & surrender_match[i] & entry_committed[i]) | (urgent_line_valid & urgent_line_match[i]);
    assign dirty_done    = (dirty_clear_q[0] & (entry_offset[i][8:3] == dirty_set_q[0]) & (entry_way[i] == dirty_way_q[0])) | (dirty_clear_q[1] & (entry_offset[i][8:3] == dirty_set_q[1]) & (entry_way[i] == dirty_way_q[1]));

    // status
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i]     <= 1'b0;
        entry_committed[i] <= 1'b0;
        entry_flagged[i]   <= 1'b0;
        entry_urgent[i]    <= 1'b0;
        entry_set_dirty[i] <= 1'b0;
      end else if (write_new) begin
        entry_valid[i]     <= 1'b1;
        entry_committed[i] <= 1'b0;
        entry_flagged[i]   <= 1'b0;
        entry_urgent[i]    <= 1'b0;
        entry_set_dirty[i] <= write_new_0 ? ~m2_line_dirty[0] : ~m2_line_dirty[1];
      end else begin
        if (drained | killed) begin
          entry_valid[i] <= 1'b0;
        end
        if (committed_now) begin
          entry_committed[i] <= 1'b1;
        end
        if (flag_now) begin
          entry_flagged[i] <= 1'b1;
        end
        if (urgent_now & entry_valid[i]) begin
          entry_urgent[i] <= 1'b1;
        end
        if (dirty_done) begin
          entry_set_dirty[i] <= 1'b0;
        end
      end
    end

    // Payload clocks are enabled from registered M1 hints, ahead of the M2 decisions.
    assign data_enable = new_entry_hint[0][i] | new_entry_hint[1][i] | m2_younger_same_q[0][i] | m2_younger_next_q[0][i] | m2_younger_same_q[1][i] | m2_younger_next_q[1][i];
    assign meta_enable = (new_entry_hint[0][i] | new_entry_hint[1][i]) & ~entry_valid[i];

    lsu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    lsu_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (meta_enable),
      .test_enable (test_enable),
      .gated_clk   (meta_clk)
    );

    // A merge writes only bytes the store owns, where its new doubleword holds the store data.
    assign write_byte_0 = {8{fill_data_0}} | merge_enable[0][i];
    assign write_byte_1 = {8{fill_data_1}} | merge_enable[1][i];

    always_comb begin
      data_next = data_q;
      for (int b = 0; b < 8; b++) begin
        if (write_byte_1[b]) begin
          data_next[8*b+:8] = new_data[1][8*b+:8];
        end
        if (write_byte_0[b]) begin
          data_next[8*b+:8] = new_data[0][8*b+:8];
        end
      end
    end

    // data
    always_ff @(posedge data_clk) begin
      data_q <= data_next;
    end

    // Address fields are written whenever a store in M2 holds this free index, so they need no hold path.
    always_ff @(posedge meta_clk) begin
      if (new_entry_hint[0][i]) begin
        phase_q  <= m2_id_q[0][5];
        offset_q <= m2_offset_q[0];
        ppn_q    <= m2_ppn_pipe[0];
        bytes_q  <= m2_bytes_q[0];
        way_q    <= m2_way_pipe[0];
      end else begin
        phase_q  <= m2_id_q[1][5];
        offset_q <= m2_offset_q[1];
        ppn_q    <= m2_ppn_pipe[1];
        bytes_q  <= m2_bytes_q[1];
        way_q    <= m2_way_pipe[1];
      end
    end

    assign entry_phase[i]  = phase_q;
    assign entry_offset[i] = offset_q;
    assign entry_ppn[i]    = ppn_q;
    assign entry_bytes[i]  = bytes_q;
    assign entry_way[i]    = way_q;
    assign entry_data[i]   = data_q;
  end

endmodule
