// Issue registers with one skid entry per pipe, and the registered issue ready.
module lsu_issue
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // ISSUE PORT
  input  logic [1:0]   iss_valid,
  input  logic [1:0]   iss_store,
  input  logic [3:0]   iss_size,
  input  logic [1:0]   iss_signed,
  input  logic [95:0]  iss_base,
  input  logic [23:0]  iss_offset,
  input  logic [9:0]   iss_lq_id,
  input  logic [11:0]  iss_sq_id,
  input  logic [127:0] iss_data,
  output logic         ready,          // registered, gated with reset at the top

  // PIPE CONTROL
  input  logic         block,          // walk, BIST or maintenance: take nothing
  input  logic [1:0]   a_advance,      // A operation moves to M1
  input  logic [1:0]   a_split,        // it is the first pass of a crossing load
  input  logic [95:0]  a_va,           // its full address

  // FLUSH
  input  logic         flush_valid,
  input  logic [4:0]   flush_lq_id,
  input  logic [5:0]   flush_sq_id,

  // A STAGE
  output logic [1:0]   a_valid,
  output logic [1:0]   a_alive,        // valid and not killed by a flush this cycle
  output logic [1:0]   a_store,
  output logic [3:0]   a_size,
  output logic [1:0]   a_signed,
  output logic [95:0]  a_base,
  output logic [23:0]  a_offset,
  output logic [9:0]   a_lq_id,
  output logic [11:0]  a_sq_id,
  output logic [127:0] a_data,
  output logic [1:0]   a_second,       // second pass of a crossing load
  output logic [5:0]   a_first_offset, // byte offset of the first pass
  output logic         idle            // A and skid registers empty
);

  logic [1:0]   take;
  logic [1:0]   kill_issue;
  logic [1:0]   skid_valid;
  logic [1:0]   skid_store;
  logic [3:0]   skid_size;
  logic [1:0]   skid_signed;
  logic [95:0]  skid_base;
  logic [23:0]  skid_offset;
  logic [9:0]   skid_lq_id;
  logic [11:0]  skid_sq_id;
  logic [127:0] skid_data;
  logic [1:0]   skid_valid_next;
  logic [1:0]   kill_a;
  logic [1:0]   kill_skid;
  logic [1:0]   a_free;

  // ISSUE TRANSFER
  // A flush also kills the matching operations taken in its own cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (iss_store[p]) begin
        kill_issue[p] = flush_valid & ~sq_older(iss_sq_id[6*p +: 6], flush_sq_id);
      end else begin
        kill_issue[p] = flush_valid & ~lq_older(iss_lq_id[5*p +: 5], flush_lq_id);
      end
    end
  end

  assign take = iss_valid & ~kill_issue & {2{ready & ~rst}};

  // FLUSH KILL
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (a_store[p]) begin
        kill_a[p] = flush_valid & ~sq_older(a_sq_id[6*p +: 6], flush_sq_id);
      end else begin
        kill_a[p] = flush_valid & ~lq_older(a_lq_id[5*p +: 5], flush_lq_id);
      end
      if (skid_store[p]) begin
        kill_skid[p] = flush_valid & ~sq_older(skid_sq_id[6*p +: 6], flush_sq_id);
      end else begin
        kill_skid[p] = flush_valid & ~lq_older(skid_lq_id[5*p +: 5], flush_lq_id);
      end
    end
  end

  // A REGISTER FREE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      a_free[p] = ~a_valid[p] | kill_a[p] | (a_advance[p] & ~a_split[p]);
    end
  end

  // SKID OCCUPANCY
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (a_free[p]) begin
        skid_valid_next[p] = skid_valid[p] & ~kill_skid[p] & take[p];
      end else begin
        skid_valid_next[p] = take[p] | (skid_valid[p] & ~kill_skid[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 2'b00;
      ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready <= ~block & ~(|skid_valid_next);
    end
  end

  // SKID ENTRY
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (take[p] & ((a_free[p] & skid_valid[p] & ~kill_skid[p]) | ~a_free[p])) begin
        skid_store[p] <= iss_store[p];
        skid_size[2*p +: 2] <= iss_size[2*p +: 2];
        skid_signed[p] <= iss_signed[p];
        skid_base[48*p +: 48] <= iss_base[48*p +: 48];
        skid_offset[12*p +: 12] <= iss_offset[12*p +: 12];
        skid_lq_id[5*p +: 5] <= iss_lq_id[5*p +: 5];
        skid_sq_id[6*p +: 6] <= iss_sq_id[6*p +: 6];
        skid_data[64*p +: 64] <= iss_data[64*p +: 64];
      end
    end
  end

  // A REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 2'b00;
      a_second <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (a_free[p]) begin
          a_valid[p] <= (skid_valid[p] & ~kill_skid[p]) | take[p];
          a_second[p] <= 1'b0;
        end else if (a_advance[p] & a_split[p]) begin
          a_second[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (a_free[p] & skid_valid[p] & ~kill_skid[p]) begin
        a_store[p] <= skid_store[p];
        a_size[2*p +: 2] <= skid_size[2*p +: 2];
        a_signed[p] <= skid_signed[p];
        a_base[48*p +: 48] <= skid_base[48*p +: 48];
        a_offset[12*p +: 12] <= skid_offset[12*p +: 12];
        a_lq_id[5*p +: 5] <= skid_lq_id[5*p +: 5];
        a_sq_id[6*p +: 6] <= skid_sq_id[6*p +: 6];
        a_data[64*p +: 64] <= skid_data[64*p +: 64];
      end else if (a_free[p] & take[p]) begin
        a_store[p] <= iss_store[p];
        a_size[2*p +: 2] <= iss_size[2*p +: 2];
        a_signed[p] <= iss_signed[p];
        a_base[48*p +: 48] <= iss_base[48*p +: 48];
        a_offset[12*p +: 12] <= iss_offset[12*p +: 12];
        a_lq_id[5*p +: 5] <= iss_lq_id[5*p +: 5];
        a_sq_id[6*p +: 6] <= iss_sq_id[6*p +: 6];
        a_data[64*p +: 64] <= iss_data[64*p +: 64];
      end else if (~a_free[p] & a_advance[p] & a_split[p]) begin
        // Second pass starts at the next doubleword of the first pass.
        a_base[48*p +: 48] <= {a_va[48*p+3 +: 45], 3'b000};
        a_offset[12*p +: 12] <= 12'd8;
        a_first_offset[3*p +: 3] <= a_va[48*p +: 3];
      end
    end
  end

  assign a_alive = a_valid & ~kill_a;
  assign idle = ~(|a_valid) & ~(|skid_valid);

endmodule
