// Offset-QPSK despreader and Walsh-chip accumulator.
// Each chip takes its on-time sample times cI and its half-chip sample times
// -j cQ, both times the long-code chip, so every sign is a conditional
// negation and the sums need adders only. Four chips make one Walsh chip per
// antenna, which stays within 8 bits without saturation.
module finger_despreader (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        slot_load,
  input  logic        chip_valid,
  input  logic        half_delay,
  input  logic [31:0] next_on_time,
  input  logic [63:0] held_word,
  input  logic        long_chip,
  input  logic        pn_i_chip,
  input  logic        pn_q_chip,

  output logic        walsh_valid,
  output logic [5:0]  walsh_index,
  output logic [63:0] walsh_chip,
  output logic        stage_active
);

  logic [7:0]  chip_index;
  logic [31:0] on_time;
  logic [31:0] half_chip;
  logic        negate_on_time;
  logic        negate_half_chip;
  logic signed [5:0] chip_re [4];
  logic signed [5:0] chip_im [4];
  logic signed [5:0] sum_re [4];
  logic signed [5:0] sum_im [4];
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [5:0]  sum_index;
  logic signed [7:0] walsh_re [4];
  logic signed [7:0] walsh_im [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chip_index <= '0;
    else if (slot_load)
      chip_index <= '0;
    else if (chip_valid)
      chip_index <= chip_index + 8'd1;
  end

  // sample halves for a whole-chip or a half-chip delay
  assign on_time = half_delay ? held_word[63:32] : held_word[31:0];
  assign half_chip = half_delay ? next_on_time : held_word[63:32];

  assign negate_on_time = long_chip ^ pn_i_chip;
  assign negate_half_chip = long_chip ^ pn_q_chip;

  // one chip per antenna
  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      logic signed [5:0] i_on;
      logic signed [5:0] q_on;
      logic signed [5:0] i_half;
      logic signed [5:0] q_half;
      i_on = 6'(signed'(on_time[8*antenna +: 4]));
      q_on = 6'(signed'(on_time[8*antenna+4 +: 4]));
      i_half = 6'(signed'(half_chip[8*antenna +: 4]));
      q_half = 6'(signed'(half_chip[8*antenna+4 +: 4]));
      chip_re[antenna] = (negate_on_time ? -i_on : i_on) + (negate_half_chip ? -q_half : q_half);
      chip_im[antenna] = (negate_on_time ? -q_on : q_on) + (negate_half_chip ? i_half : -i_half);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      sum_re[antenna] <= chip_re[antenna];
      sum_im[antenna] <= chip_im[antenna];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= chip_valid;
  end

  always_ff @(posedge clk) begin
    sum_first <= chip_index[1:0] == 2'd0;
    sum_last <= chip_index[1:0] == 2'd3;
    sum_index <= chip_index[7:2];
  end

  // four chips to one Walsh chip
  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        walsh_re[antenna] <= (sum_first ? 8'sd0 : walsh_re[antenna]) + 8'(sum_re[antenna]);
        walsh_im[antenna] <= (sum_first ? 8'sd0 : walsh_im[antenna]) + 8'(sum_im[antenna]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      walsh_valid <= 1'b0;
    else
      walsh_valid <= sum_valid & sum_last;
  end

  always_ff @(posedge clk) begin
    if (sum_valid)
      walsh_index <= sum_index;
  end

  // antenna a in bits 16a+15:16a, imaginary part above the real one
  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      walsh_chip[16*antenna +: 8] = walsh_re[antenna];
      walsh_chip[16*antenna+8 +: 8] = walsh_im[antenna];
    end
  end

  assign stage_active = sum_valid | walsh_valid;

endmodule
