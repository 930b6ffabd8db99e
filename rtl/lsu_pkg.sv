// Sizes, codes and small helpers shared by the load-store unit.
package lsu_pkg;

  localparam int SQ_DEPTH_DEFAULT = 20;

  // RESULT STATUS
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_MISS = 3'd1;
  localparam logic [2:0] STATUS_OVERLAP = 3'd2;
  localparam logic [2:0] STATUS_TLB_MISS = 3'd3;
  localparam logic [2:0] STATUS_FILL_FULL = 3'd4;
  localparam logic [2:0] STATUS_MISALIGNED = 3'd5;
  localparam logic [2:0] STATUS_PAGE_FAULT = 3'd6;

  // TAG LINE STATES (0 is invalid)
  localparam logic [1:0] TAG_SHARED = 2'd1;
  localparam logic [1:0] TAG_MODIFIED = 2'd2;

  // L2 REQUEST TYPES
  localparam logic [2:0] L2_READ_SHARED = 3'd0;
  localparam logic [2:0] L2_READ_MODIFIED = 3'd1;
  localparam logic [2:0] L2_WRITEBACK = 3'd2;
  localparam logic [2:0] L2_PROBE_ACK = 3'd3;
  localparam logic [2:0] L2_PROBE_ACK_DATA = 3'd4;

  // L2 RESPONSE TYPES
  localparam logic [1:0] L2_FILL_SHARED = 2'd0;
  localparam logic [1:0] L2_FILL_MODIFIED = 2'd1;
  localparam logic [1:0] L2_WRITEBACK_ACK = 2'd2;
  localparam logic [1:0] L2_PROBE = 2'd3;

  // Age compare of circular ids: the phase bit flips at each wrap. An entry at the same index in the
  // other phase is a lap older, since a next id can meet the oldest entry of a full lap.
  function automatic logic lq_older(input logic [4:0] a, input logic [4:0] b);
    if (a[4] == b[4]) begin
      return a[3:0] < b[3:0];
    end
    return a[3:0] >= b[3:0];
  endfunction

  function automatic logic sq_older(input logic [5:0] a, input logic [5:0] b);
    if (a[5] == b[5]) begin
      return a[4:0] < b[4:0];
    end
    return a[4:0] >= b[4:0];
  endfunction

  // Tag way entry with even parity over all 32 bits.
  function automatic logic [31:0] tag_entry(input logic [27:0] ppn, input logic [1:0] state, input logic dirty);
    logic [30:0] body;
    body = {dirty, state, ppn};
    return {^body, body};
  endfunction

  // Byte mask of an access inside its doubleword, before any crossing is cut off.
  function automatic logic [14:0] access_bytes(input logic [2:0] offset, input logic [1:0] size);
    logic [7:0] base;
    case (size)
      2'd0: base = 8'h01;
      2'd1: base = 8'h03;
      2'd2: base = 8'h0F;
      default: base = 8'hFF;
    endcase
    return {7'd0, base} << offset;
  endfunction

endpackage
