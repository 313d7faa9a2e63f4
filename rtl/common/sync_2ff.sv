// Two-flop synchronizer for one level or toggle
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      q <= 1'b0;
    end else if (clear) begin
      capture <= 1'b0;
      q <= 1'b0;
    end else begin
      capture <= d;
      q <= capture;
    end
  end

endmodule
