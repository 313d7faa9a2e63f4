// One butterfly of the single-path delay-feedback Hadamard pipeline
module hadamard_stage #(
  parameter int DELAY = 32,
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic                    select,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic signed [WIDTH:0] line_re [DELAY];
  logic signed [WIDTH:0] line_im [DELAY];
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;
  logic signed [WIDTH:0] wide_re;
  logic signed [WIDTH:0] wide_im;

  assign head_re = line_re[DELAY-1];
  assign head_im = line_im[DELAY-1];
  assign wide_re = {in_re[WIDTH-1], in_re};
  assign wide_im = {in_im[WIDTH-1], in_im};

  // With select low the input waits in the line and the line's oldest
  // difference leaves. With select high the pair's sum leaves and its
  // difference takes the input's place.
  always_ff @(posedge clk) begin
    out_re <= select ? head_re + wide_re : head_re;
    out_im <= select ? head_im + wide_im : head_im;
    line_re[0] <= select ? head_re - wide_re : wide_re;
    line_im[0] <= select ? head_im - wide_im : wide_im;
    for (int tap = 1; tap < DELAY; tap++) begin
      line_re[tap] <= line_re[tap-1];
      line_im[tap] <= line_im[tap-1];
    end
  end

endmodule
