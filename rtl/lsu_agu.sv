// Address generator of one pipe: page offset early, full sum for the next stage.
module lsu_agu (
  input  logic [47:0] base,
  input  logic [11:0] offset,
  output logic [11:0] va_low,  // set, doubleword and byte, needed in A
  output logic [47:0] va       // registered for M1
);

  assign va_low = base[11:0] + offset;
  assign va = base + {{36{offset[11]}}, offset};

endmodule
