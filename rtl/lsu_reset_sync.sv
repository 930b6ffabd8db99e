// Reset synchronizer: asynchronous assertion, release two clock edges after the pin.
module lsu_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset
);

  logic stage1_qn;
  logic stage2_qn;

  // The cell's output is inverted, so stage 1 is preset (QN high) and stage 2 cleared (QN low) by the pin.
  // Stage 2 then needs no inverter on its data input, and its QN is the synchronized reset_n.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .QN     (stage2_qn)
  );

  // Test bypass, so the reset is a pin in scan
  assign reset_n = test_mode ? async_reset_n : stage2_qn;
  assign reset = ~reset_n;

endmodule
