// Tag compare, tag write port, reset walk and pseudo-LRU.
module lsu_tag_ctrl
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_running,
  input  logic         bist_done,
  output logic         walk_active,       // tag reset walk in progress
  output logic         walk_done,

  // TAG ROWS READ LAST CYCLE, per pipe {ways 3..0}
  input  logic [255:0] tag_row,

  // M1 COMPARE
  input  logic [1:0]   m1_valid,
  input  logic [55:0]  m1_ppn,
  input  logic [11:0]  m1_set,
  output logic [7:0]   m1_way_hit,
  output logic [1:0]   m1_hit,
  output logic [3:0]   m1_state,
  output logic [1:0]   m1_dirty,

  // ROW DECODE FOR THE ENGINE (pipe 0 copy)
  input  logic         engine_row_check,  // the engine read a row last cycle
  input  logic [5:0]   engine_row_set,
  output logic [3:0]   row_valid,
  output logic [111:0] row_ppn,
  output logic [7:0]   row_state,
  output logic [3:0]   row_dirty,

  // REPLACEMENT
  input  logic [1:0]   touch_valid,       // hits in M2
  input  logic [11:0]  touch_set,
  input  logic [3:0]   touch_way,
  input  logic         fill_touch,
  input  logic [5:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [5:0]   victim_set,
  output logic [1:0]   victim_lru_way,

  // TAG WRITES
  input  logic         engine_tag_write,
  input  logic [5:0]   engine_tag_set,
  input  logic [1:0]   engine_tag_way,
  input  logic [31:0]  engine_tag_entry,
  input  logic         drain_tag_write,
  input  logic [5:0]   drain_tag_set,
  input  logic [1:0]   drain_tag_way,
  input  logic [27:0]  drain_tag_ppn,
  output logic         tag_write_now,     // the registered port writes a row this cycle
  output logic [5:0]   tag_write_set,
  output logic [1:0]   tag_write_enable,  // per macro k, same for both pipes
  output logic [5:0]   tag_write_address,
  output logic [63:0]  tag_write_data,
  output logic [127:0] tag_write_mask,

  // PARITY ERRORS
  output logic         tag_error,
  output logic [33:0]  tag_error_line
);

  logic [5:0]   walk_set;
  logic         write_next;
  logic [5:0]   write_set_next;
  logic [31:0]  write_entry_next;
  logic [3:0]   write_ways_next;
  logic [3:0]   write_ways;
  logic [5:0]   write_set;
  logic [31:0]  write_entry;
  logic         bist_done_seen;
  logic [2:0]   lru [64];
  logic [2:0]   lru_victim_bits;
  logic [7:0]   way_valid;
  logic [7:0]   way_parity_bad;
  logic [3:0]   row_parity_bad;
  logic [1:0]   m1_error;
  logic [67:0]  m1_error_line;
  logic         row_error;
  logic [33:0]  row_error_line;
  logic [1:0]   m2_error;
  logic [67:0]  m2_error_line;
  logic         m2_row_error;
  logic [33:0]  m2_row_error_line;

  // RESET WALK
  // Runs after reset and again after BIST, which leaves the tag rows garbage.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b1;
      walk_set <= 6'd0;
      walk_done <= 1'b0;
      bist_done_seen <= 1'b0;
    end else begin
      bist_done_seen <= bist_done;
      if (bist_running) begin
        walk_active <= 1'b1;
        walk_set <= 6'd0;
        walk_done <= 1'b0;
      end else if (bist_done & ~bist_done_seen) begin
        walk_active <= 1'b1;
        walk_set <= 6'd0;
        walk_done <= 1'b0;
      end else if (walk_active) begin
        walk_set <= walk_set + 6'd1;
        if (walk_set == 6'd63) begin
          walk_active <= 1'b0;
          walk_done <= 1'b1;
        end
      end
    end
  end

  // TAG WRITE PORT
  // Every write is registered here and reaches the macros one cycle after it is chosen, so the macro pins see
  // flops only. The pipes and the engine check the registered write for row conflicts.
  always_comb begin
    write_next = 1'b1;
    write_set_next = engine_tag_set;
    write_entry_next = engine_tag_entry;
    write_ways_next = 4'd0;
    write_ways_next[engine_tag_way] = 1'b1;
    if (walk_active) begin
      write_next = ~bist_running;
      write_set_next = walk_set;
      write_entry_next = 32'd0;
      write_ways_next = 4'hF;
    end else if (drain_tag_write) begin
      write_set_next = drain_tag_set;
      write_entry_next = tag_entry(drain_tag_ppn, TAG_MODIFIED, 1'b1);
      write_ways_next = 4'd0;
      write_ways_next[drain_tag_way] = 1'b1;
    end else if (~engine_tag_write) begin
      write_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ways <= 4'd0;
    end else begin
      write_ways <= write_ways_next & {4{write_next}};
    end
  end

  always_ff @(posedge clk) begin
    write_set <= write_set_next;
    write_entry <= write_entry_next;
  end

  assign tag_write_now = |write_ways;
  assign tag_write_set = write_set;
  assign tag_write_enable = {write_ways[3] | write_ways[2], write_ways[1] | write_ways[0]};
  assign tag_write_address = write_set;
  assign tag_write_data = {2{write_entry}};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_write_mask[32*w +: 32] = {32{write_ways[w]}};
    end
  end

  // M1 COMPARE
  // Parity is checked beside the address compare so it adds only one AND to the hit.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      m1_hit[p] = 1'b0;
      m1_state[2*p +: 2] = 2'd0;
      m1_dirty[p] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        way_parity_bad[4*p+w] = ^tag_row[128*p+32*w +: 32];
        way_valid[4*p+w] = (tag_row[128*p+32*w+28] ^ tag_row[128*p+32*w+29]) & ~way_parity_bad[4*p+w];
        m1_way_hit[4*p+w] = way_valid[4*p+w] & (tag_row[128*p+32*w +: 28] == m1_ppn[28*p +: 28]);
      end
      for (int w = 0; w < 4; w++) begin
        m1_hit[p] = m1_hit[p] | m1_way_hit[4*p+w];
        m1_state[2*p +: 2] = m1_state[2*p +: 2] | ({2{m1_way_hit[4*p+w]}} & tag_row[128*p+32*w+28 +: 2]);
        m1_dirty[p] = m1_dirty[p] | (m1_way_hit[4*p+w] & tag_row[128*p+32*w+30]);
      end
    end
  end

  // PARITY ERROR CAPTURE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      m1_error[p] = m1_valid[p] & (|way_parity_bad[4*p +: 4]);
      m1_error_line[34*p +: 34] = {tag_row[128*p +: 28], m1_set[6*p +: 6]};
      for (int w = 3; w >= 0; w--) begin
        if (way_parity_bad[4*p+w]) begin
          m1_error_line[34*p +: 34] = {tag_row[128*p+32*w +: 28], m1_set[6*p +: 6]};
        end
      end
    end
    row_error = engine_row_check & (|row_parity_bad);
    row_error_line = {tag_row[27:0], engine_row_set};
    for (int w = 3; w >= 0; w--) begin
      if (row_parity_bad[w]) begin
        row_error_line = {tag_row[32*w +: 28], engine_row_set};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_error <= 2'b00;
      m2_row_error <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      m2_error <= m1_error;
      m2_row_error <= row_error;
      tag_error <= (|m2_error) | m2_row_error;
    end
  end

  always_ff @(posedge clk) begin
    m2_error_line <= m1_error_line;
    m2_row_error_line <= row_error_line;
    if (m2_error[0]) begin
      tag_error_line <= m2_error_line[33:0];
    end else if (m2_error[1]) begin
      tag_error_line <= m2_error_line[67:34];
    end else begin
      tag_error_line <= m2_row_error_line;
    end
  end

  // ROW DECODE
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      row_parity_bad[w] = way_parity_bad[w];
      row_valid[w] = way_valid[w];
      row_ppn[28*w +: 28] = tag_row[32*w +: 28];
      row_state[2*w +: 2] = tag_row[32*w+28 +: 2];
      row_dirty[w] = tag_row[32*w+30];
    end
  end

  // PSEUDO-LRU
  // Bit 0 points to the pair holding the victim, bits 1 and 2 to the way within the left and right pair.
  // Any start value is a valid tree, so the bits need no reset.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      logic [2:0] bits;
      bits = lru[s];
      if (fill_touch & (fill_set == s[5:0])) begin
        bits[0] = ~fill_way[1];
        if (fill_way[1]) begin
          bits[2] = ~fill_way[0];
        end else begin
          bits[1] = ~fill_way[0];
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (touch_valid[p] & (touch_set[6*p +: 6] == s[5:0])) begin
          bits[0] = ~touch_way[2*p+1];
          if (touch_way[2*p+1]) begin
            bits[2] = ~touch_way[2*p];
          end else begin
            bits[1] = ~touch_way[2*p];
          end
        end
      end
      lru[s] <= bits;
    end
  end

  // LRU WAY OF THE VICTIM SET
  assign lru_victim_bits = lru[victim_set];
  assign victim_lru_way = lru_victim_bits[0] ? {1'b1, lru_victim_bits[2]} : {1'b0, lru_victim_bits[1]};

endmodule
