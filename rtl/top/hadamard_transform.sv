// Streaming 64-point Hadamard transform of the combined Walsh chips. Six
// delay-feedback butterflies (delays 32 down to 1) each pair the inputs whose
// index differs in one bit, so the outputs leave in natural order with
// F(k) = sum over m of (-1)^popcount(k & m) S(m). The pipeline steps once per
// input beat, and after the 64th beat it steps every cycle until F(63) is out.
module hadamard_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  output logic        last_input,

  output logic        out_valid,
  output logic [5:0]  out_index,
  output logic [23:0] out_re,
  output logic [23:0] out_im
);

  // Index of the element entering stage 0. A stage with delay D and input
  // latency L uses bit log2(D) of (index - L), and F(k) leaves stage 5 on
  // step k + 68.
  logic [7:0] count;
  logic [7:0] index;
  logic       flushing;
  logic       step;
  logic [5:0] select;

  assign index = in_first ? 8'd0 : count;
  assign step = in_valid || flushing;
  assign last_input = in_valid && index == 8'd63;

  // Stages 1 to 5 take their select from the count alone, because they only
  // hold real data from step 33 on, when the first-beat override is long
  // past. That keeps the wide select nets off the in_first path.
  logic [4:0] stage1_index;
  logic [3:0] stage2_index;
  logic [2:0] stage3_index;

  assign stage1_index = count[4:0] - 5'd1;
  assign stage2_index = count[3:0] - 4'd2;
  assign stage3_index = count[2:0] - 3'd3;

  // latencies 0, 33, 50, 59, 64 and 67 taken modulo each stage's block
  assign select[0] = index[5];
  assign select[1] = stage1_index[4];
  assign select[2] = stage2_index[3];
  assign select[3] = stage3_index[2];
  assign select[4] = count[1];
  assign select[5] = !count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
      flushing <= 1'b0;
      out_valid <= 1'b0;
      out_index <= 6'd0;
    end else begin
      if (step) begin
        count <= index + 8'd1;
      end
      if (last_input) begin
        flushing <= 1'b1;
      end else if (flushing && index == 8'd131) begin
        flushing <= 1'b0;
      end
      out_valid <= flushing && index >= 8'd68;
      out_index <= index[5:0] - 6'd4;
    end
  end

  // the butterflies only clock on a step
  logic stage_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // zeros while flushing keep the lines quiet
  logic signed [17:0] source_re;
  logic signed [17:0] source_im;
  logic signed [18:0] stage0_re;
  logic signed [18:0] stage0_im;
  logic signed [19:0] stage1_re;
  logic signed [19:0] stage1_im;
  logic signed [20:0] stage2_re;
  logic signed [20:0] stage2_im;
  logic signed [21:0] stage3_re;
  logic signed [21:0] stage3_im;
  logic signed [22:0] stage4_re;
  logic signed [22:0] stage4_im;
  logic signed [23:0] stage5_re;
  logic signed [23:0] stage5_im;

  assign source_re = in_valid ? in_re : 18'd0;
  assign source_im = in_valid ? in_im : 18'd0;

  hadamard_stage #(.DELAY(32), .WIDTH(18)) u_stage0 (
    .clk    (stage_clk),
    .select (select[0]),
    .in_re  (source_re),
    .in_im  (source_im),
    .out_re (stage0_re),
    .out_im (stage0_im)
  );

  hadamard_stage #(.DELAY(16), .WIDTH(19)) u_stage1 (
    .clk    (stage_clk),
    .select (select[1]),
    .in_re  (stage0_re),
    .in_im  (stage0_im),
    .out_re (stage1_re),
    .out_im (stage1_im)
  );

  hadamard_stage #(.DELAY(8), .WIDTH(20)) u_stage2 (
    .clk    (stage_clk),
    .select (select[2]),
    .in_re  (stage1_re),
    .in_im  (stage1_im),
    .out_re (stage2_re),
    .out_im (stage2_im)
  );

  hadamard_stage #(.DELAY(4), .WIDTH(21)) u_stage3 (
    .clk    (stage_clk),
    .select (select[3]),
    .in_re  (stage2_re),
    .in_im  (stage2_im),
    .out_re (stage3_re),
    .out_im (stage3_im)
  );

  hadamard_stage #(.DELAY(2), .WIDTH(22)) u_stage4 (
    .clk    (stage_clk),
    .select (select[4]),
    .in_re  (stage3_re),
    .in_im  (stage3_im),
    .out_re (stage4_re),
    .out_im (stage4_im)
  );

  hadamard_stage #(.DELAY(1), .WIDTH(23)) u_stage5 (
    .clk    (stage_clk),
    .select (select[5]),
    .in_re  (stage4_re),
    .in_im  (stage4_im),
    .out_re (stage5_re),
    .out_im (stage5_im)
  );

  assign out_re = stage5_re;
  assign out_im = stage5_im;

  // a new slot never starts before the last one has flushed
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && flushing));
    end
  end

endmodule
