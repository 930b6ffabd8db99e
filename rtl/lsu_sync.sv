// Two-flop synchronizer for level signals from another clock domain.
module lsu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;

  // No reset on either stage, so the output tracks the source through a local reset.
  always_ff @(posedge clk) begin
    stage1 <= data_in;
    data_out <= stage1;
  end

endmodule
