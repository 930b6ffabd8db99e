// Inclusive prefix OR (bit i is the OR of bits 0 to i) in a logarithmic tree.
module lsu_stq_prefix_or #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Six levels cover every width up to 64.
  localparam int LEVELS = 6;

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = in;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_or
        assign level[l+1][i] = level[l][i] | level[l][i-(1<<l)];
      end else begin : g_pass
        assign level[l+1][i] = level[l][i];
      end
    end
  end

  assign out = level[LEVELS];

endmodule
