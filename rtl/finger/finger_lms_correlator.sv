// Correlates one region of the Walsh buffers with the decided Walsh function.
// The 64 words of the region are read on port B, one a cycle, and each
// antenna's chip is added or subtracted as (-1)^popcount(k & m) says, giving
// z in 14 bits for every antenna and component. The weight update's products
// of (z >>> 2) and the decision's error are set up here, on the pool lanes
// above the beamformer's four, in the round that the update names.
module finger_lms_correlator #(
  parameter int NUM_MULT = 8
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   region,
  input  logic [5:0]   index,
  input  logic [11:0]  decision_err_re,
  input  logic [11:0]  decision_err_im,
  input  logic [31:0]  a_rdata,
  input  logic [31:0]  b_rdata,
  input  logic [3:0]   issue_round,

  output logic         read_enable,
  output logic [7:0]   read_addr,
  output logic [(NUM_MULT-4)*12-1:0] operand_a,
  output logic [(NUM_MULT-4)*12-1:0] operand_b,
  output logic         done,
  output logic         stage_active
);

  localparam int LANES = NUM_MULT - 4;
  localparam int ROUNDS = (16 + LANES - 1) / LANES;

  logic        reading;
  logic [5:0]  read_word;
  logic        op_valid;
  logic [5:0]  op_word;
  logic        arrive_valid;
  logic [5:0]  arrive_word;
  logic        data_valid;
  logic [5:0]  data_word;
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic        subtract;
  logic        first_word;
  logic signed [7:0]  chip [8];
  logic signed [13:0] sum [8];
  logic signed [11:0] error_re;
  logic signed [11:0] error_im;
  logic signed [11:0] scaled [8];

  // port B reads of words 64r to 64r + 63
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_enable <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_word <= '0;
      end else if (reading) begin
        read_word <= read_word + 6'd1;
        if (read_word == 6'd63)
          reading <= 1'b0;
      end
      read_enable <= reading;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= {region, read_word};
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      arrive_valid <= 1'b0;
      data_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      op_valid <= reading;
      arrive_valid <= op_valid;
      data_valid <= arrive_valid;
      done <= data_valid & (data_word == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    op_word <= read_word;
    arrive_word <= op_word;
    data_word <= arrive_word;
  end

  // buffer outputs registered with nothing in front
  always_ff @(posedge gated_clk) begin
    a_data <= a_rdata;
    b_data <= b_rdata;
  end

  // Add or subtract, and the first word's clear, are registered a cycle
  // ahead from arrive_word, so that the parity and its fanout no longer sit
  // in front of the adders. index is held from the decision's acceptance to
  // the end of the update, so taking it a cycle early is exact.
  always_ff @(posedge gated_clk) begin
    subtract <= ^(index & arrive_word);
    first_word <= arrive_word == 6'd0;
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      chip[part] = a_data[8*part +: 8];
      chip[part+4] = b_data[8*part +: 8];
    end
  end

  // one accumulator per antenna and component, in walsh word order
  always_ff @(posedge gated_clk) begin
    if (data_valid) begin
      for (int part = 0; part < 8; part++) begin
        sum[part] <= (first_word ? 14'sd0 : sum[part]) + (14'(chip[part]) ^ {14{subtract}}) + 14'(subtract);
      end
    end
  end

  // lane operands of the update's products
  always_ff @(posedge gated_clk) begin
    if (start) begin
      error_re <= decision_err_re;
      error_im <= decision_err_im;
    end
  end

  always_comb begin
    for (int part = 0; part < 8; part++)
      scaled[part] = sum[part][13:2];
  end

  // Product q = 4a + t is zs_re e_re, zs_im e_im, zs_im e_re or zs_re e_im
  // for t = 0 to 3, and goes to lane q mod LANES in round q / LANES.
  function automatic int scaled_part(int product);
    int kind;
    kind = product % 4;
    return 2 * (product / 4) + ((kind == 1 || kind == 2) ? 1 : 0);
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand_a[12*lane +: 12] = '0;
      operand_b[12*lane +: 12] = '0;
      for (int round = 0; round < ROUNDS; round++) begin
        if (round * LANES + lane < 16 && issue_round == 4'(round)) begin
          operand_a[12*lane +: 12] = scaled[scaled_part(round * LANES + lane)];
          operand_b[12*lane +: 12] = (round * LANES + lane) % 2 == 1 ? error_im : error_re;
        end
      end
    end
  end

  assign stage_active = op_valid | arrive_valid | data_valid;

endmodule
