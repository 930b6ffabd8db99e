// Ordering check for the first doubleword of loads that took two passes.
module lsu_cross_check
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // TWO-PASS LOADS, per pipe, in the cycle after the M2 of a pass
  input  logic [1:0]   record_valid,     // first pass done
  input  logic [1:0]   release_valid,    // second pass not done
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
  input  logic         flush_valid,      // registered: the flush of the cycle before
  input  logic [4:0]   flush_lq_id,

  output logic         violation_valid,
  output logic [4:0]   violation_lq_id
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_flagged;
  logic [4:0]   entry_lq_id [ENTRIES];
  logic [17:0]  entry_dw [ENTRIES];    // PA[20:3]
  logic [7:0]   entry_bytes [ENTRIES];
  logic         spill_valid;           // a load that found no free entry, flagged at once
  logic [4:0]   spill_lq_id;
  logic [ENTRIES-1:0] store_hit;
  logic [ENTRIES-1:0] line_hit;
  logic [ENTRIES-1:0] committed;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] killed;
  logic [ENTRIES-1:0] live_flagged;
  logic         spill_killed;
  logic [1:0]   record_bypass;
  logic [ENTRIES-1:0] write_0;
  logic [ENTRIES-1:0] write_1;
  logic [1:0]   spill_new;
  logic [4:0]   spill_new_lq_id;
  logic [ENTRIES:0] candidate;
  logic [4:0]   candidate_lq_id [ENTRIES+1];
  logic [ENTRIES:0] oldest;

  // FLUSH
  // Entries killed by the flush of the cycle before are hidden from the output and cleared. A first pass
  // killed by that flush never records.

  // STORES AGAINST THE RECORDED DOUBLEWORDS
  // Only PA[20:3] is kept. A store to another page that aliases in these bits flags the load as well, which
  // costs a flush and reissue but never a wrong value.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      store_hit[i] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        store_hit[i] = store_hit[i] | (store_check[p] & ~lq_older(entry_lq_id[i], store_lq_id[5*p +: 5]) & (entry_dw[i] == store_dw[37*p +: 18]) & (|(entry_bytes[i] & store_bytes[8*p +: 8])));
      end
      line_hit[i] = surrender_flag & (entry_dw[i][17:3] == surrender_line[14:0]);
      committed[i] = (commit_valid[0] & (commit_lq_id[4:0] == entry_lq_id[i])) | (commit_valid[1] & (commit_lq_id[9:5] == entry_lq_id[i]));
      released[i] = (release_valid[0] & (record_lq_id[4:0] == entry_lq_id[i])) | (release_valid[1] & (record_lq_id[9:5] == entry_lq_id[i]));
      killed[i] = flush_valid & ~lq_older(entry_lq_id[i], flush_lq_id);
    end
    spill_killed = flush_valid & ~lq_older(spill_lq_id, flush_lq_id);
  end

  // A record comes one cycle after the first pass's M2, so a store in M2 on either pipe and a surrender in that
  // cycle are checked on the way in.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      record_bypass[p] = surrender_flag & (record_dw[37*p+3 +: 15] == surrender_line[14:0]);
      for (int q = 0; q < 2; q++) begin
        record_bypass[p] = record_bypass[p] | (store_check[q] & ~lq_older(record_lq_id[5*p +: 5], store_lq_id[5*q +: 5]) & (record_dw[37*p +: 37] == store_dw[37*q +: 37]) & (|(record_bytes[8*p +: 8] & store_bytes[8*q +: 8])));
      end
    end
  end

  // ALLOCATION
  // Pipe 0 takes the lowest free entry and pipe 1 the highest. A load that finds none is flagged at once: the
  // core flushes it, which never stops the older loads that hold the entries from committing.
  always_comb begin
    write_0 = '0;
    write_1 = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (~entry_valid[i]) begin
        write_0 = '0;
        write_0[i] = record_valid[0];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (~entry_valid[i] & ~write_0[i]) begin
        write_1 = '0;
        write_1[i] = record_valid[1];
      end
    end
    spill_new[0] = record_valid[0] & ~(|write_0);
    spill_new[1] = record_valid[1] & ~(|write_1);
    spill_new_lq_id = record_lq_id[4:0];
    if (~spill_new[0] | (spill_new[1] & lq_older(record_lq_id[9:5], record_lq_id[4:0]))) begin
      spill_new_lq_id = record_lq_id[9:5];
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_flagged <= '0;
      spill_valid <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_0[i] | write_1[i]) begin
          entry_valid[i] <= 1'b1;
          entry_flagged[i] <= write_0[i] ? record_bypass[0] : record_bypass[1];
        end else if (committed[i] | killed[i] | (released[i] & ~entry_flagged[i])) begin
          entry_valid[i] <= 1'b0;
          entry_flagged[i] <= 1'b0;
        end else if (entry_valid[i] & (store_hit[i] | line_hit[i])) begin
          entry_flagged[i] <= 1'b1;
        end
      end
      // The spill slot keeps the oldest spilled load, since a flush from it kills the younger ones.
      if (|spill_new) begin
        spill_valid <= 1'b1;
      end else if (spill_killed) begin
        spill_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_0[i]) begin
        entry_lq_id[i] <= record_lq_id[4:0];
        entry_dw[i] <= record_dw[17:0];
        entry_bytes[i] <= record_bytes[7:0];
      end else if (write_1[i]) begin
        entry_lq_id[i] <= record_lq_id[9:5];
        entry_dw[i] <= record_dw[54:37];
        entry_bytes[i] <= record_bytes[15:8];
      end
    end
    if ((|spill_new) & (~spill_valid | spill_killed | lq_older(spill_new_lq_id, spill_lq_id))) begin
      spill_lq_id <= spill_new_lq_id;
    end
  end

  // OLDEST FLAGGED LOAD
  always_comb begin
    live_flagged = entry_flagged & ~killed;
    for (int i = 0; i < ENTRIES; i++) begin
      candidate[i] = live_flagged[i];
      candidate_lq_id[i] = entry_lq_id[i];
    end
    candidate[ENTRIES] = spill_valid & ~spill_killed;
    candidate_lq_id[ENTRIES] = spill_lq_id;
    for (int i = 0; i <= ENTRIES; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j <= ENTRIES; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (~candidate[j] | lq_older(candidate_lq_id[i], candidate_lq_id[j]) | ((candidate_lq_id[i] == candidate_lq_id[j]) & (i < j)));
        end
      end
    end
  end

  assign violation_valid = |candidate;

  always_comb begin
    violation_lq_id = 5'd0;
    for (int i = 0; i <= ENTRIES; i++) begin
      if (oldest[i]) begin
        violation_lq_id = candidate_lq_id[i];
      end
    end
  end

endmodule
