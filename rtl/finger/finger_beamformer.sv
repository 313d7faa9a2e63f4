// Beamformer, b(m) = (sum over antennas of conj(w) X(m)) >>> 6.
// Each Walsh chip takes four cycles, one antenna each, on pool lanes 0 to 3:
// w_re X_re, w_im X_im, w_re X_im and w_im X_re. The lane pairs are summed a
// cycle after the products and accumulated over the antennas in 22 bits.
module finger_beamformer (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        walsh_valid,
  input  logic [63:0] walsh_chip,
  input  logic [95:0] weights,
  input  logic [95:0] products,

  output logic [47:0] operand_a,
  output logic [47:0] operand_b,
  output logic        beat_valid,
  output logic [15:0] beat_re,
  output logic [15:0] beat_im,
  output logic        stage_active
);

  logic        phase_valid;
  logic [1:0]  phase;
  logic        operand_valid;
  logic [1:0]  operand_phase;
  logic        product_valid;
  logic [1:0]  product_phase;
  logic        pair_valid;
  logic [1:0]  pair_phase;
  logic [11:0] weight_re;
  logic [11:0] weight_im;
  logic [11:0] chip_re;
  logic [11:0] chip_im;
  logic signed [20:0] product_re_re;
  logic signed [20:0] product_im_im;
  logic signed [20:0] product_re_im;
  logic signed [20:0] product_im_re;
  logic signed [20:0] pair_re;
  logic signed [20:0] pair_im;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  // antenna phase, restarted by each Walsh chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase <= '0;
    end else if (walsh_valid) begin
      phase_valid <= 1'b1;
      phase <= '0;
    end else if (phase_valid) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3)
        phase_valid <= 1'b0;
    end
  end

  // lane operands
  assign weight_re = weights[24*phase +: 12];
  assign weight_im = weights[24*phase+12 +: 12];
  assign chip_re = 12'(signed'(walsh_chip[16*phase +: 8]));
  assign chip_im = 12'(signed'(walsh_chip[16*phase+8 +: 8]));

  assign operand_a = {weight_im, weight_re, weight_im, weight_re};
  assign operand_b = {chip_re, chip_im, chip_im, chip_re};

  // operands and products in the pool
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      operand_valid <= phase_valid;
      product_valid <= operand_valid;
      pair_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_phase <= phase;
    product_phase <= operand_phase;
    pair_phase <= product_phase;
  end

  assign product_re_re = products[0 +: 21];
  assign product_im_im = products[24 +: 21];
  assign product_re_im = products[48 +: 21];
  assign product_im_re = products[72 +: 21];

  // one antenna's contribution
  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      pair_re <= product_re_re + product_im_im;
      pair_im <= product_re_im - product_im_re;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pair_valid) begin
      sum_re <= (pair_phase == 2'd0 ? 22'sd0 : sum_re) + 22'(pair_re);
      sum_im <= (pair_phase == 2'd0 ? 22'sd0 : sum_im) + 22'(pair_im);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= pair_valid & (pair_phase == 2'd3);
  end

  assign beat_re = sum_re[21:6];
  assign beat_im = sum_im[21:6];

  assign stage_active = phase_valid | operand_valid | product_valid | pair_valid;

endmodule
