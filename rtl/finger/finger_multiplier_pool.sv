// Pool of 12x12 signed multipliers with registered operands and products
module finger_multiplier_pool #(
  parameter int NUM_MULT = 8
) (
  input  logic                     gated_clk,
  input  logic [NUM_MULT*12-1:0]   operand_a,
  input  logic [NUM_MULT*12-1:0]   operand_b,
  output logic [NUM_MULT*24-1:0]   product
);

  logic signed [11:0] held_a [NUM_MULT];
  logic signed [11:0] held_b [NUM_MULT];

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < NUM_MULT; lane++) begin
      held_a[lane] <= operand_a[12*lane +: 12];
      held_b[lane] <= operand_b[12*lane +: 12];
      product[24*lane +: 24] <= held_a[lane] * held_b[lane];
    end
  end

endmodule
