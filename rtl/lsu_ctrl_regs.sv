// Control and status registers in the clk domain, and the clk side of the APB crossing.
module lsu_ctrl_regs (
  input  logic        clk,
  input  logic        rst,

  // CROSSING FROM APB
  input  logic        req_sync,
  input  logic        write,
  input  logic [5:0]  word_address,
  input  logic [31:0] write_data,
  output logic        ack,
  output logic [31:0] read_data,

  // MAINTENANCE AND ERRORS
  output logic        maint_start,
  output logic [1:0]  maint_op,
  input  logic        maint_busy,
  input  logic        tag_walk_done,
  input  logic        tag_error,
  input  logic [33:0] tag_error_line,

  // BIST
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_fail
);

  localparam logic [5:0] WORD_MAINT = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_ERR_STATUS = 6'd3;
  localparam logic [5:0] WORD_ERR_ADDR = 6'd4;
  localparam logic [5:0] WORD_BIST_CTRL = 6'd5;
  localparam logic [5:0] WORD_BIST_STATUS = 6'd6;
  localparam logic [5:0] WORD_ERR_ADDR_HI = 6'd7;

  logic        armed;                   // req_sync seen low since reset and since the last access
  logic        access;
  logic        maint_write;
  logic        bist_write;
  logic        error_clear;
  logic        error_seen;
  logic [7:0]  error_count;
  logic [33:0] error_line;
  logic [31:0] register_value;

  // HANDSHAKE
  // A request still high from before a reset is not served, because the APB side ends it by itself. rst asserts
  // asynchronously, so its first edge may clear ack and miss armed. armed therefore falls with every access, and
  // no second access can start under a read that the APB side is still taking.
  assign access = req_sync & armed & ~ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (access) begin
        armed <= 1'b0;
      end else if (!req_sync) begin
        armed <= 1'b1;
      end
      if (access) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // COMMANDS
  assign maint_write = access & write & (word_address == WORD_MAINT);
  assign bist_write = access & write & (word_address == WORD_BIST_CTRL);
  assign error_clear = access & write & (word_address == WORD_ERR_STATUS) & write_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      maint_start <= 1'b0;
      maint_op <= 2'd0;
      bist_start <= 1'b0;
    end else begin
      maint_start <= 1'b0;
      bist_start <= 1'b0;
      if (maint_write && (write_data[1:0] == 2'd1 || write_data[1:0] == 2'd2) && !maint_busy && !bist_running) begin
        maint_start <= 1'b1;
        maint_op <= write_data[1:0];
      end
      if (bist_write && write_data[0] && !bist_running && !maint_busy) begin
        bist_start <= 1'b1;
      end
    end
  end

  // ERROR STATUS
  // An error in the cycle of a clear is kept, as the first error after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_seen <= 1'b0;
      error_count <= 8'd0;
      error_line <= 34'd0;
    end else begin
      if (error_clear) begin
        error_seen <= 1'b0;
        error_count <= 8'd0;
        error_line <= 34'd0;
      end
      if (tag_error) begin
        error_seen <= 1'b1;
        if (error_clear) begin
          error_count <= 8'd1;
        end else if (error_count != 8'hFF) begin
          error_count <= error_count + 8'd1;
        end
        if (error_clear || !error_seen) begin
          error_line <= tag_error_line;
        end
      end
    end
  end

  // READ DATA
  always_comb begin
    case (word_address)
      WORD_STATUS: register_value = {28'd0, bist_done, bist_running, tag_walk_done, maint_busy};
      WORD_ERR_STATUS: register_value = {16'd0, error_count, 7'd0, error_seen};
      WORD_ERR_ADDR: register_value = error_line[31:0];
      WORD_BIST_STATUS: register_value = {14'd0, bist_running, bist_done, 4'd0, bist_fail};
      WORD_ERR_ADDR_HI: register_value = {30'd0, error_line[33:32]};
      default: register_value = 32'd0;
    endcase
  end

  // No reset and no rst in the enable, so read data holds from its access until the next one, across rst_n too.
  // The APB side can still take a read acknowledged before the reset, and it then gets the value from before the
  // reset instead of a cleared or half-cleared word.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= write ? 32'd0 : register_value;
    end
  end

endmodule
