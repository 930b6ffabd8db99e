// Load queue that flags executed loads passed by an older store or a line surrender.
module lsu_ldq (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic [1:0]       m2_load_done,
  input  logic [2*5-1:0]   m2_load_lq_id,
  input  logic [2*37-1:0]  m2_load_dw,
  input  logic [2*8-1:0]   m2_load_bytes,

  input  logic [1:0]       m2_store_check,
  input  logic [2*5-1:0]   m2_store_lq_id,
  input  logic [2*37-1:0]  m2_store_dw,
  input  logic [2*8-1:0]   m2_store_bytes,

  input  logic             surrender_flag,
  input  logic [33:0]      surrender_line,

  input  logic [1:0]       commit_valid,
  input  logic [2*5-1:0]   commit_lq_id,
  input  logic             flush_valid,
  input  logic [4:0]       flush_lq_id,

  output logic             violation_valid,
  output logic [4:0]       violation_lq_id
);

  localparam int DEPTH = 16;
  localparam int SLOTS = 2 * DEPTH;

  // INPUTS PER PIPE
  logic [1:0][4:0]   load_id_pipe;
  logic [1:0][36:0]  load_dw_pipe;
  logic [1:0][7:0]   load_bytes_pipe;
  logic [1:0][4:0]   store_id_pipe;
  logic [1:0][36:0]  store_dw_pipe;
  logic [1:0][7:0]   store_bytes_pipe;
  logic [1:0][4:0]   commit_id_pipe;

  assign load_id_pipe     = m2_load_lq_id;
  assign load_dw_pipe     = m2_load_dw;
  assign load_bytes_pipe  = m2_load_bytes;
  assign store_id_pipe    = m2_store_lq_id;
  assign store_dw_pipe    = m2_store_dw;
  assign store_bytes_pipe = m2_store_bytes;
  assign commit_id_pipe   = commit_lq_id;

  // ENTRY STATE
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_flagged;
  logic [DEPTH-1:0]        entry_phase;
  logic [DEPTH-1:0][36:0]  entry_dw;         // PA[39:3]
  logic [DEPTH-1:0][7:0]   entry_bytes;
  logic                    last_commit_phase_q;

  // LOAD WRITE CONDITION
  logic [1:0]              load_write;

  for (genvar p = 0; p < 2; p++) begin : g_write
    assign load_write[p] = m2_load_done[p] & ~(flush_valid & ((load_id_pipe[p][4] == flush_lq_id[4]) ? (load_id_pipe[p][3:0] >= flush_lq_id[3:0]) : (load_id_pipe[p][3:0] < flush_lq_id[3:0])));
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write_0;
    logic        write_1;
    logic        hint;
    logic        store_hit_0;
    logic        store_hit_1;
    logic        line_hit;
    logic        retired;
    logic        killed;
    logic        entry_clk;
    logic        phase_q;
    logic [36:0] dw_q;
    logic [7:0]  bytes_q;

    assign write_0 = load_write[0] & (load_id_pipe[0][3:0] == i);
    assign write_1 = load_write[1] & (load_id_pipe[1][3:0] == i);
    assign hint    = (m2_load_done[0] & (load_id_pipe[0][3:0] == i)) | (m2_load_done[1] & (load_id_pipe[1][3:0] == i));

    // ordering check against a store whose address became known
    assign store_hit_0 = m2_store_check[0] & ((entry_phase[i] == store_id_pipe[0][4]) ? (i >= store_id_pipe[0][3:0]) : (i < store_id_pipe[0][3:0])) & (entry_dw[i] == store_dw_pipe[0]) & ((entry_bytes[i] & store_bytes_pipe[0]) != 8'h00);
    assign store_hit_1 = m2_store_check[1] & ((entry_phase[i] == store_id_pipe[1][4]) ? (i >= store_id_pipe[1][3:0]) : (i < store_id_pipe[1][3:0])) & (entry_dw[i] == store_dw_pipe[1]) & ((entry_bytes[i] & store_bytes_pipe[1]) != 8'h00);
    assign line_hit    = surrender_flag & (entry_dw[i][36:3] == surrender_line);

    assign retired = (commit_valid[0] & (commit_id_pipe[0][3:0] == i)) | (commit_valid[1] & (commit_id_pipe[1][3:0] == i));
    assign killed  = flush_valid & ((entry_phase[i] == flush_lq_id[4]) ? (i >= flush_lq_id[3:0]) : (i < flush_lq_id[3:0]));

    // status
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i]   <= 1'b0;
        entry_flagged[i] <= 1'b0;
      end else if (write_0 | write_1) begin
        entry_valid[i]   <= 1'b1;
        entry_flagged[i] <= 1'b0;
      end else if (retired | killed) begin
        entry_valid[i]   <= 1'b0;
        entry_flagged[i] <= 1'b0;
      end else if (entry_valid[i] & (store_hit_0 | store_hit_1 | line_hit)) begin
        entry_flagged[i] <= 1'b1;
      end
    end

    lsu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hint),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // The payload is written whenever a load finishes into this index, so it needs no hold path.
    always_ff @(posedge entry_clk) begin
      if (m2_load_done[0] & (load_id_pipe[0][3:0] == i)) begin
        phase_q <= load_id_pipe[0][4];
        dw_q    <= load_dw_pipe[0];
        bytes_q <= load_bytes_pipe[0];
      end else begin
        phase_q <= load_id_pipe[1][4];
        dw_q    <= load_dw_pipe[1];
        bytes_q <= load_bytes_pipe[1];
      end
    end

    assign entry_phase[i] = phase_q;
    assign entry_dw[i]    = dw_q;
    assign entry_bytes[i] = bytes_q;
  end

  // LAST COMMIT
  // Before the first commit the reference is the id ahead of {0, 0}, which has phase 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_commit_phase_q <= 1'b1;
    end else if (commit_valid[1]) begin
      last_commit_phase_q <= commit_id_pipe[1][4];
    end else if (commit_valid[0]) begin
      last_commit_phase_q <= commit_id_pipe[0][4];
    end
  end

  // OLDEST FLAGGED LOAD
  // Flagged loads are uncommitted, so those in the phase of the last commit are the older ones.
  logic [DEPTH-1:0] flagged_live;
  logic [SLOTS-1:0] flagged_slots;
  logic [SLOTS-1:0] flagged_oldest;
  logic [DEPTH-1:0] flagged_select;
  logic [4:0]       violation_id;

  assign flagged_live  = entry_valid & entry_flagged;
  assign flagged_slots = {flagged_live & (entry_phase ^ {DEPTH{last_commit_phase_q}}), flagged_live & (entry_phase ~^ {DEPTH{last_commit_phase_q}})};

  // prefix OR in a Sklansky tree
  logic [5:0][SLOTS-1:0] flagged_prefix;

  assign flagged_prefix[0] = flagged_slots;

  for (genvar l = 0; l < 5; l++) begin : g_level
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      if ((s >> l) % 2 == 1) begin : g_or
        assign flagged_prefix[l+1][s] = flagged_prefix[l][s] | flagged_prefix[l][((s >> l) << l) - 1];
      end else begin : g_pass
        assign flagged_prefix[l+1][s] = flagged_prefix[l][s];
      end
    end
  end

  assign flagged_oldest = flagged_slots & ~{flagged_prefix[5][SLOTS-2:0], 1'b0};

  assign flagged_select  = flagged_oldest[SLOTS-1:DEPTH] | flagged_oldest[DEPTH-1:0];
  assign violation_valid = flagged_live != '0;

  always_comb begin
    violation_id = '0;
    for (int i = 0; i < DEPTH; i++) begin
      violation_id = violation_id | ({5{flagged_select[i]}} & {entry_phase[i], 4'(i)});
    end
  end

  assign violation_lq_id = violation_id;

endmodule
