// Chip counter and slot sequence of the whole block
module time_base (
  input  logic       clk,
  input  logic       rst_n,
  output logic [5:0] offset,
  output logic       half,
  output logic [9:0] chip,
  output logic [1:0] fill,
  output logic       slot_start
);

  logic half_end;
  logic chip_end;
  logic period_end;

  assign half_end = offset == 6'd47;
  assign chip_end = half_end && half;
  assign period_end = chip_end && chip[7:0] == 8'hFF;

  // chip mod 1,024 gives bank, word, slot and period mod 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 6'd0;
      half <= 1'b0;
      chip <= 10'd0;
      fill <= 2'd0;
    end else begin
      offset <= half_end ? 6'd0 : offset + 6'd1;
      if (half_end) begin
        half <= !half;
      end
      if (chip_end) begin
        chip <= chip + 10'd1;
      end
      if (period_end && fill != 2'd3) begin
        fill <= fill + 2'd1;
      end
    end
  end

  assign slot_start = offset == 6'd0 && !half && chip[1:0] == 2'd0;

endmodule
