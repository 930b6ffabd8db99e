// Ordering check for the first doubleword of loads that took two passes.
module lsu_cross_check
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // SECOND PASSES THAT COMPLETED IN M2, per pipe
  input  logic [1:0]   record_valid,
  input  logic [9:0]   record_lq_id,
  input  logic [73:0]  record_dw,        // PA[39:3] of the first pass
  input  logic [15:0]  record_bytes,

  // STORES EXECUTING IN M2, per pipe
  input  logic [1:0]   store_check,
  input  logic [9:0]   store_lq_id,      // loads at or younger than this are younger than the store
  input  logic [73:0]  store_dw,
  input  logic [15:0]  store_bytes,

  // LINE SURRENDER
  input  logic         surrender_flag,
  input  logic [33:0]  surrender_line,

  // COMMIT AND FLUSH
  input  logic [1:0]   commit_valid,
  input  logic [9:0]   commit_lq_id,
  input  logic         flush_valid,
  input  logic [4:0]   flush_lq_id,

  output logic         violation_valid,
  output logic [4:0]   violation_lq_id
);

  logic [15:0]  entry_valid;
  logic [15:0]  entry_flagged;
  logic [15:0]  entry_phase;
  logic [17:0]  entry_dw [16];      // PA[20:3]
  logic [7:0]   entry_bytes [16];
  logic [15:0]  store_hit;
  logic [15:0]  line_hit;
  logic [15:0]  committed;
  logic [15:0]  killed;
  logic [15:0]  written;
  logic [15:0]  written_flagged;
  logic [15:0]  oldest;
  logic [1:0]   record_bypass;

  // STORES AGAINST THE RECORDED DOUBLEWORDS
  // Only PA[20:3] is kept. A store to another page that aliases in these bits flags the load as well, which
  // costs a flush and reissue but never a wrong value, and halves the comparators.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      store_hit[i] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        store_hit[i] = store_hit[i] | (store_check[p] & ~lq_older({entry_phase[i], i[3:0]}, store_lq_id[5*p +: 5]) & (entry_dw[i] == store_dw[37*p +: 18]) & (|(entry_bytes[i] & store_bytes[8*p +: 8])));
      end
      line_hit[i] = surrender_flag & (entry_dw[i][17:3] == surrender_line[14:0]);
      committed[i] = (commit_valid[0] & (commit_lq_id[3:0] == i[3:0])) | (commit_valid[1] & (commit_lq_id[8:5] == i[3:0]));
      killed[i] = flush_valid & ~lq_older({entry_phase[i], i[3:0]}, flush_lq_id);
    end
  end

  // A store of the other pipe in M2 in the same cycle is checked on the way in.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      record_bypass[p] = 1'b0;
      for (int q = 0; q < 2; q++) begin
        record_bypass[p] = record_bypass[p] | (store_check[q] & ~lq_older(record_lq_id[5*p +: 5], store_lq_id[5*q +: 5]) & (record_dw[37*p +: 37] == store_dw[37*q +: 37]) & (|(record_bytes[8*p +: 8] & store_bytes[8*q +: 8])));
      end
    end
    for (int i = 0; i < 16; i++) begin
      written[i] = (record_valid[0] & (record_lq_id[3:0] == i[3:0])) | (record_valid[1] & (record_lq_id[8:5] == i[3:0]));
      written_flagged[i] = (record_valid[0] & (record_lq_id[3:0] == i[3:0]) & record_bypass[0]) | (record_valid[1] & (record_lq_id[8:5] == i[3:0]) & record_bypass[1]);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 16'd0;
      entry_flagged <= 16'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (written[i]) begin
          entry_valid[i] <= 1'b1;
          entry_flagged[i] <= written_flagged[i];
        end else if (committed[i] | killed[i]) begin
          entry_valid[i] <= 1'b0;
          entry_flagged[i] <= 1'b0;
        end else if (entry_valid[i] & (store_hit[i] | line_hit[i])) begin
          entry_flagged[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (record_valid[0] & (record_lq_id[3:0] == i[3:0])) begin
        entry_phase[i] <= record_lq_id[4];
        entry_dw[i] <= record_dw[17:0];
        entry_bytes[i] <= record_bytes[7:0];
      end else if (record_valid[1] & (record_lq_id[8:5] == i[3:0])) begin
        entry_phase[i] <= record_lq_id[9];
        entry_dw[i] <= record_dw[54:37];
        entry_bytes[i] <= record_bytes[15:8];
      end
    end
  end

  // OLDEST FLAGGED LOAD
  // The age of two entries follows from their phase bits alone, since the index is the position.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      oldest[i] = entry_flagged[i];
      for (int j = 0; j < 16; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (~entry_flagged[j] | ((entry_phase[i] == entry_phase[j]) ? (i < j) : (i > j)));
        end
      end
    end
  end

  assign violation_valid = |entry_flagged;

  always_comb begin
    violation_lq_id = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (oldest[i]) begin
        violation_lq_id = {entry_phase[i], i[3:0]};
      end
    end
  end

endmodule
