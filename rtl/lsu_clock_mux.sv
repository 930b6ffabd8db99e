// Clock select between the functional clock and a test clock phase.
module lsu_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // The kit has no mux cell. AO22 forms the mux with one non-inverting arc per clock, and the select inverter
  // sits on the static test_mode net, off the clock path.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
