// Memory BIST: March C- on all twelve macros at once, with two data backgrounds.
module lsu_bist (
  input  logic           clk,
  input  logic           rst,
  input  logic           start,
  output logic           running,
  output logic           done,
  output logic [11:0]    fail,

  // DATA MACROS
  output logic           data_bist_active,
  output logic           data_bist_enable,
  output logic           data_bist_write,
  output logic [7:0]     data_bist_address,
  output logic [63:0]    data_bist_write_data,
  input  logic [8*64-1:0] data_read_data,

  // TAG MACROS
  output logic           tag_bist_active,
  output logic           tag_bist_read_enable,
  output logic [5:0]     tag_bist_read_address,
  output logic           tag_bist_write_enable,
  output logic [5:0]     tag_bist_write_address,
  output logic [63:0]    tag_bist_write_data,
  input  logic [4*64-1:0] tag_read_data
);

  // March C- elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        ending;                  // last compare cycle after the final read
  logic        background;              // 0: all zeros, 1: 0x55 in every byte
  logic [2:0]  element;
  logic [7:0]  address;
  logic        step;                    // second operation of a read-write element
  logic        two_operations;
  logic        down;
  logic        read_operation;
  logic        write_operation;
  logic        read_invert;
  logic        write_invert;
  logic        tag_in_range;
  logic        last_address;
  logic [63:0] write_pattern;
  logic        compare_data;
  logic        compare_tag;
  logic        compare_background;
  logic        compare_invert;
  logic [63:0] expected;
  logic [11:0] mismatch;

  // OPERATION DECODE
  assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign read_operation = running & ~ending & (element != 3'd0) & ~step;
  assign write_operation = running & ~ending & ((element == 3'd0) | step);
  assign read_invert = (element == 3'd2) | (element == 3'd4);
  assign write_invert = (element == 3'd1) | (element == 3'd3);
  assign last_address = down ? (address == 8'd0) : (address == 8'hFF);

  // Tag macros hold 64 words, so they take part only while the address is below 64.
  assign tag_in_range = address[7:6] == 2'b00;

  assign write_pattern = {32{1'b0, background}} ^ {64{write_invert}};

  // MACRO PORTS
  assign data_bist_active = running;
  assign data_bist_enable = read_operation | write_operation;
  assign data_bist_write = write_operation;
  assign data_bist_address = address;
  assign data_bist_write_data = write_pattern;

  assign tag_bist_active = running;
  assign tag_bist_read_enable = read_operation & tag_in_range;
  assign tag_bist_read_address = address[5:0];
  assign tag_bist_write_enable = write_operation & tag_in_range;
  assign tag_bist_write_address = address[5:0];
  assign tag_bist_write_data = write_pattern;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      ending <= 1'b0;
      done <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      step <= 1'b0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
        background <= 1'b0;
        element <= 3'd0;
        address <= 8'd0;
        step <= 1'b0;
      end
    end else if (ending) begin
      running <= 1'b0;
      ending <= 1'b0;
      done <= 1'b1;
    end else if (two_operations && !step) begin
      step <= 1'b1;
    end else begin
      step <= 1'b0;
      if (!last_address) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end else if (element != LAST_ELEMENT) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'd0;
      end else if (!background) begin
        background <= 1'b1;
        element <= 3'd0;
        address <= 8'd0;
      end else begin
        ending <= 1'b1;
      end
    end
  end

  // COMPARE
  // Read data arrives the cycle after the read, so the expected value is delayed by one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_data <= 1'b0;
      compare_tag <= 1'b0;
      compare_background <= 1'b0;
      compare_invert <= 1'b0;
    end else begin
      compare_data <= read_operation;
      compare_tag <= read_operation & tag_in_range;
      compare_background <= background;
      compare_invert <= read_invert;
    end
  end

  assign expected = {32{1'b0, compare_background}} ^ {64{compare_invert}};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      mismatch[m] = compare_data & (data_read_data[64*m +: 64] != expected);
    end
    for (int m = 0; m < 4; m++) begin
      mismatch[8+m] = compare_tag & (tag_read_data[64*m +: 64] != expected);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 12'd0;
    end else if (!running && start) begin
      fail <= 12'd0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
