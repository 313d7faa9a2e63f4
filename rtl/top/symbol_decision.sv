// Walsh symbol decision, dual-max soft bits and the error against REF. While
// the transform outputs stream past, one cycle each, we keep the largest Re F(k)
// overall (smallest k on a tie) and, for each index bit, the largest with that
// bit 0 and with it 1. After F(63) one subtract, shift and saturate pipeline
// forms the six soft bits and the two error components in eight steps.
module symbol_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slot_capture,
  input  logic [5:0]  slot_user,
  input  logic        slot_good,

  input  logic        value_valid,
  input  logic [5:0]  value_index,
  input  logic [23:0] value_re,
  input  logic [23:0] value_im,

  input  logic [3:0]  sb_shift,
  input  logic [3:0]  err_shift,
  input  logic [23:0] reference,

  output logic        done,
  output logic        good,
  output logic [5:0]  user,
  output logic [5:0]  index,
  output logic [47:0] soft_bits,
  output logic [11:0] err_re,
  output logic [11:0] err_im
);

  // slot held from its last transform input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good <= 1'b0;
      user <= 6'd0;
    end else if (slot_capture) begin
      good <= slot_good;
      user <= slot_user;
    end
  end

  // running maxima
  localparam logic signed [23:0] LOWEST = 24'sh800000;

  logic               maxima_clk;
  logic               first;
  logic signed [23:0] re;
  logic signed [23:0] best_re;
  logic signed [23:0] best_im;
  logic signed [23:0] max_zero [6];
  logic signed [23:0] max_one [6];

  clock_gate u_maxima_gate (
    .clk         (clk),
    .enable      (value_valid),
    .test_enable (scan_en),
    .gated_clk   (maxima_clk)
  );

  assign first = value_index == 6'd0;
  assign re = value_re;

  always_ff @(posedge maxima_clk) begin
    if (first || re > best_re) begin
      best_re <= re;
      best_im <= value_im;
      index <= value_index;
    end
    for (int bit_number = 0; bit_number < 6; bit_number++) begin
      if (first) begin
        max_zero[bit_number] <= re;
        max_one[bit_number] <= LOWEST;
      end else if (value_index[bit_number]) begin
        if (re > max_one[bit_number]) begin
          max_one[bit_number] <= re;
        end
      end else if (re > max_zero[bit_number]) begin
        max_zero[bit_number] <= re;
      end
    end
  end

  // step sequence
  logic       running;
  logic       subtracting;
  logic       limiting;
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      subtracting <= 1'b0;
      limiting <= 1'b0;
      step <= 3'd0;
      done <= 1'b0;
    end else begin
      if (value_valid && value_index == 6'd63) begin
        running <= 1'b1;
      end else if (step == 3'd7) begin
        running <= 1'b0;
      end
      if (running) begin
        step <= step + 3'd1;
      end
      subtracting <= running;
      limiting <= subtracting;
      done <= limiting && !subtracting;
    end
  end

  // steps 0 to 5 give soft bit j, steps 6 and 7 the error
  logic signed [23:0] minuend;
  logic signed [23:0] subtrahend;

  always_comb begin
    if (step == 3'd6) begin
      minuend = reference;
      subtrahend = best_re;
    end else if (step == 3'd7) begin
      minuend = 24'sd0;
      subtrahend = best_im;
    end else begin
      minuend = max_zero[step];
      subtrahend = max_one[step];
    end
  end

  // operands, difference, then shift and saturate, one step per cycle
  logic               post_clk;
  logic signed [23:0] operand_a;
  logic signed [23:0] operand_b;
  logic        [3:0]  operand_shift;
  logic               operand_wide;
  logic signed [24:0] difference;
  logic        [3:0]  difference_shift;
  logic               difference_wide;
  logic signed [24:0] shifted;
  logic signed [11:0] limited;
  logic signed [11:0] results [8];

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (running || subtracting || limiting),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  assign shifted = difference >>> difference_shift;

  always_comb begin
    if (difference_wide) begin
      if (shifted > 25'sd2047) begin
        limited = 12'sd2047;
      end else if (shifted < -25'sd2048) begin
        limited = -12'sd2048;
      end else begin
        limited = shifted[11:0];
      end
    end else begin
      if (shifted > 25'sd127) begin
        limited = 12'sd127;
      end else if (shifted < -25'sd128) begin
        limited = -12'sd128;
      end else begin
        limited = shifted[11:0];
      end
    end
  end

  // the first two shifts of a run push out stale values
  always_ff @(posedge post_clk) begin
    operand_a <= minuend;
    operand_b <= subtrahend;
    operand_wide <= step[2:1] == 2'b11;
    operand_shift <= step[2:1] == 2'b11 ? err_shift : sb_shift;
    difference <= {operand_a[23], operand_a} - {operand_b[23], operand_b};
    difference_shift <= operand_shift;
    difference_wide <= operand_wide;
    results[7] <= limited;
    for (int position = 0; position < 7; position++) begin
      results[position] <= results[position+1];
    end
  end

  for (genvar bit_number = 0; bit_number < 6; bit_number++) begin : pack
    assign soft_bits[8*bit_number +: 8] = results[bit_number][7:0];
  end

  assign err_re = results[6];
  assign err_im = results[7];

endmodule
