// Inclusive prefix OR (bit i is the OR of bits 0 to i) in a Sklansky tree.
module lsu_stq_prefix_or #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = in;

  // At level l, the upper half of each block of 2^(l+1) bits takes the top of its lower half.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if ((i >> l) % 2 == 1) begin : g_or
        assign level[l+1][i] = level[l][i] | level[l][((i >> l) << l) - 1];
      end else begin : g_pass
        assign level[l+1][i] = level[l][i];
      end
    end
  end

  assign out = level[LEVELS];

endmodule
