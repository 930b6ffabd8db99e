// L2 channel registers, fill and evict buffer storage and the probe buffer on clk_l2.
module lsu_l2_if
  import lsu_pkg::*;
(
  input  logic          clk_l2,
  input  logic          rst,
  input  logic          test_enable,
  input  logic          block,              // reset walk or BIST in the clk domain
  output logic          l2_toggle,

  // REQUEST CHANNEL
  output logic          req_valid,          // registered, gated with reset at the top
  input  logic          req_ready,
  output logic [2:0]    req_type,
  output logic [1:0]    req_id,
  output logic [33:0]   req_addr,
  output logic          req_last,
  output logic [255:0]  req_data,

  // RESPONSE CHANNEL
  input  logic          rsp_valid,
  output logic          rsp_ready,          // registered, gated with reset at the top
  input  logic [1:0]    rsp_type,
  input  logic [1:0]    rsp_id,
  input  logic [33:0]   rsp_addr,
  input  logic          rsp_last,
  input  logic [255:0]  rsp_data,

  // FROM THE CLK DOMAIN
  input  logic          cmd_valid,
  input  logic          cmd_entry,
  input  logic          cmd_writeback,
  input  logic          cmd_read,
  input  logic          cmd_read_modified,
  input  logic [33:0]   cmd_read_line,
  input  logic [33:0]   cmd_writeback_line,
  input  logic [1:0]    release_valid,
  input  logic          read_hold,          // level: the core still owes a writeback
  input  logic          buffer_write_valid,
  input  logic [1:0]    buffer_write_target,
  input  logic          buffer_write_beat,
  input  logic [255:0]  buffer_write_data,
  input  logic          probe_answer_valid,
  input  logic          probe_answer_data,

  // TO THE CLK DOMAIN
  output logic [1:0]    fill_received,
  output logic [1:0]    fill_modified,
  output logic [1:0]    writeback_acked,
  output logic          probe_valid,
  output logic [33:0]   probe_line,
  output logic [1023:0] line_buffer
);

  // REQUEST SOURCES
  localparam logic [2:0] SOURCE_WB0 = 3'd0;
  localparam logic [2:0] SOURCE_WB1 = 3'd1;
  localparam logic [2:0] SOURCE_RD0 = 3'd2;
  localparam logic [2:0] SOURCE_RD1 = 3'd3;
  localparam logic [2:0] SOURCE_PROBE = 3'd4;

  logic [1:0]   wb_pending;
  logic [1:0]   rd_pending;
  logic [1:0]   rd_modified;
  logic [33:0]  rd_line [2];
  logic [33:0]  wb_line [2];
  logic         ack_pending;
  logic         ack_data;
  logic         ack_in_flight;
  logic         second_pending;
  logic [2:0]   second_source;
  logic [511:0] probe_buffer;

  logic         rsp_take;
  logic         rsp_fill;
  logic         req_free;
  logic         launch;
  logic [2:0]   launch_source;
  logic [2:0]   next_type;
  logic [1:0]   next_id;
  logic [33:0]  next_addr;
  logic         next_last;
  logic [255:0] next_data;
  logic         probe_busy;

  logic [5:0]   bank_enable;        // entry 0 beats, entry 1 beats, probe beats
  logic [5:0]   bank_clock;
  logic [1:0]   bank_from_l2;
  logic         req_data_load;
  logic         req_data_clock;

  // PHASE TOGGLE
  always_ff @(posedge clk_l2) begin
    if (rst) begin
      l2_toggle <= 1'b0;
    end else begin
      l2_toggle <= ~l2_toggle;
    end
  end

  // RESPONSE CHANNEL
  assign rsp_take = rsp_valid & rsp_ready & ~rst;
  assign rsp_fill = rsp_take & ((rsp_type == L2_FILL_SHARED) | (rsp_type == L2_FILL_MODIFIED));
  assign probe_busy = probe_valid | ack_pending | ack_in_flight;

  always_ff @(posedge clk_l2) begin
    if (rst) begin
      rsp_ready <= 1'b0;
    end else begin
      // A second probe is refused until the first one is answered and sent.
      rsp_ready <= ~block & ~probe_busy & ~(rsp_take & (rsp_type == L2_PROBE));
    end
  end

  // ENTRY AND PROBE STATE
  always_ff @(posedge clk_l2) begin
    if (rst) begin
      wb_pending <= 2'b00;
      rd_pending <= 2'b00;
      fill_received <= 2'b00;
      writeback_acked <= 2'b00;
      probe_valid <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (release_valid[e]) begin
          fill_received[e] <= 1'b0;
          writeback_acked[e] <= 1'b0;
        end
        // An entry may hand its writeback and its read at different edges, so each touches only its own flags.
        if (cmd_valid & (cmd_entry == e[0]) & cmd_writeback) begin
          wb_pending[e] <= 1'b1;
          writeback_acked[e] <= 1'b0;
        end
        if (cmd_valid & (cmd_entry == e[0]) & cmd_read) begin
          rd_pending[e] <= 1'b1;
          fill_received[e] <= 1'b0;
        end
        if (rsp_fill & rsp_last & (rsp_id[0] == e[0])) begin
          fill_received[e] <= 1'b1;
        end
        if (rsp_take & (rsp_type == L2_WRITEBACK_ACK) & (rsp_id[0] == e[0])) begin
          writeback_acked[e] <= 1'b1;
        end
        if (launch & (launch_source == {2'b00, e[0]})) begin
          wb_pending[e] <= 1'b0;
        end
        if (launch & (launch_source == {2'b01, e[0]})) begin
          rd_pending[e] <= 1'b0;
        end
      end
      if (rsp_take & (rsp_type == L2_PROBE)) begin
        probe_valid <= 1'b1;
      end
      if (probe_answer_valid) begin
        probe_valid <= 1'b0;
        ack_pending <= 1'b1;
      end
      if (launch & (launch_source == SOURCE_PROBE)) begin
        ack_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_l2) begin
    for (int e = 0; e < 2; e++) begin
      if (cmd_valid & (cmd_entry == e[0])) begin
        rd_modified[e] <= cmd_read_modified;
        rd_line[e] <= cmd_read_line;
        wb_line[e] <= cmd_writeback_line;
      end
      if (rsp_fill & rsp_last & (rsp_id[0] == e[0])) begin
        fill_modified[e] <= rsp_type == L2_FILL_MODIFIED;
      end
    end
    if (rsp_take & (rsp_type == L2_PROBE)) begin
      probe_line <= rsp_addr;
    end
    if (probe_answer_valid) begin
      ack_data <= probe_answer_data;
    end
  end

  // REQUEST CHOICE
  // Writebacks go first, so a probe acknowledge for a line under writeback follows its last beat. The probe
  // acknowledge still needs nothing but the request channel. Reads come last, and wait while the core side
  // still owes a writeback, so no read leaves ahead of any writeback.
  always_comb begin
    launch_source = SOURCE_PROBE;
    next_type = ack_data ? L2_PROBE_ACK_DATA : L2_PROBE_ACK;
    next_id = 2'd2;
    next_addr = probe_line;
    next_last = ~ack_data;
    next_data = probe_buffer[255:0];
    launch = 1'b0;
    if (wb_pending[0] | wb_pending[1]) begin
      launch = 1'b1;
      launch_source = wb_pending[0] ? SOURCE_WB0 : SOURCE_WB1;
      next_type = L2_WRITEBACK;
      next_id = {1'b0, ~wb_pending[0]};
      next_addr = wb_pending[0] ? wb_line[0] : wb_line[1];
      next_last = 1'b0;
      next_data = wb_pending[0] ? line_buffer[255:0] : line_buffer[767:512];
    end else if (ack_pending) begin
      launch = 1'b1;
    end else if ((rd_pending[0] | rd_pending[1]) & ~read_hold) begin
      launch = 1'b1;
      launch_source = rd_pending[0] ? SOURCE_RD0 : SOURCE_RD1;
      next_id = {1'b0, ~rd_pending[0]};
      next_type = (rd_pending[0] ? rd_modified[0] : rd_modified[1]) ? L2_READ_MODIFIED : L2_READ_SHARED;
      next_addr = rd_pending[0] ? rd_line[0] : rd_line[1];
      next_last = 1'b1;
      next_data = 256'd0;
    end
    if (second_pending) begin
      launch = 1'b0;
    end
    if (~req_free) begin
      launch = 1'b0;
    end
  end

  assign req_free = ~req_valid | req_ready;

  // REQUEST REGISTERS
  always_ff @(posedge clk_l2) begin
    if (rst) begin
      req_valid <= 1'b0;
      second_pending <= 1'b0;
      ack_in_flight <= 1'b0;
    end else begin
      if (req_free) begin
        req_valid <= second_pending | launch;
      end
      if (req_free & second_pending) begin
        second_pending <= 1'b0;
      end else if (launch) begin
        second_pending <= ~next_last;
      end
      if (launch & (launch_source == SOURCE_PROBE)) begin
        ack_in_flight <= 1'b1;
      end else if (req_valid & req_ready & req_last & (req_id == 2'd2)) begin
        ack_in_flight <= 1'b0;
      end
    end
  end

  // Header control bits are reset so the channel never shows unknowns.
  always_ff @(posedge clk_l2) begin
    if (rst) begin
      req_type <= L2_READ_SHARED;
      req_id <= 2'd0;
      req_last <= 1'b0;
    end else if (req_free & second_pending) begin
      req_last <= 1'b1;
    end else if (launch) begin
      req_type <= next_type;
      req_id <= next_id;
      req_last <= next_last;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (launch & ~(req_free & second_pending)) begin
      req_addr <= next_addr;
      second_source <= launch_source;
    end
  end

  // Channel data lives behind its own clock gate.
  assign req_data_load = (req_free & second_pending) | launch;

  lsu_clock_gate u_req_data_gate (
    .clk(clk_l2),
    .enable(req_data_load),
    .test_enable(test_enable),
    .gated_clk(req_data_clock)
  );

  always_ff @(posedge req_data_clock) begin
    if (second_pending) begin
      case (second_source)
        SOURCE_WB0: req_data <= line_buffer[511:256];
        SOURCE_WB1: req_data <= line_buffer[1023:768];
        default: req_data <= probe_buffer[511:256];
      endcase
    end else begin
      req_data <= next_data;
    end
  end

  // LINE BUFFERS
  // Each beat bank has its own clock gate. A fill beat and an eviction beat never meet in one bank.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int b = 0; b < 2; b++) begin
        bank_enable[2*e+b] = (rsp_fill & (rsp_id[0] == e[0]) & (rsp_last == b[0])) | (buffer_write_valid & (buffer_write_target == e[1:0]) & (buffer_write_beat == b[0]));
      end
      bank_from_l2[e] = rsp_fill & (rsp_id[0] == e[0]);
    end
    for (int b = 0; b < 2; b++) begin
      bank_enable[4+b] = buffer_write_valid & (buffer_write_target == 2'd2) & (buffer_write_beat == b[0]);
    end
  end

  for (genvar g = 0; g < 6; g++) begin : g_bank_gate
    lsu_clock_gate u_bank_gate (
      .clk(clk_l2),
      .enable(bank_enable[g]),
      .test_enable(test_enable),
      .gated_clk(bank_clock[g])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : g_entry_bank
    logic [255:0] bank;
    always_ff @(posedge bank_clock[g]) begin
      bank <= bank_from_l2[g/2] ? rsp_data : buffer_write_data;
    end
    assign line_buffer[256*g +: 256] = bank;
  end

  for (genvar g = 0; g < 2; g++) begin : g_probe_bank
    logic [255:0] bank;
    always_ff @(posedge bank_clock[4+g]) begin
      bank <= buffer_write_data;
    end
    assign probe_buffer[256*g +: 256] = bank;
  end

endmodule
