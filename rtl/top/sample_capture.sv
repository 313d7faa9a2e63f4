// The front-end bus is captured in flops at the west pins, together with the
// time-base position of the cycle in which each sample was on the pins. Each
// half window takes at most one sample of its own phase. A sample of the wrong
// phase or a second one is dropped, and a window that ends empty is padded with
// 0. At the end of every half window one beat goes to the first band stage, so
// the chip count never slips.
module sample_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_valid,
  input  logic        fe_phase,
  input  logic [31:0] fe_data,
  output logic [1:0]  fe_ovf,

  input  logic [5:0]  offset,
  input  logic        half,
  input  logic [9:0]  chip,

  output logic        beat_valid,
  output logic        beat_half,
  output logic        beat_bank,
  output logic [8:0]  beat_addr,
  output logic [31:0] beat_data
);

  // pin registers
  logic        pin_valid;
  logic        pin_phase;
  logic [31:0] pin_data;
  logic        window_last;
  logic        window_half;
  logic [9:0]  window_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      window_last <= 1'b0;
    end else begin
      pin_valid <= fe_valid;
      window_last <= offset == 6'd47;
    end
  end

  always_ff @(posedge clk) begin
    pin_phase <= fe_phase;
    pin_data <= fe_data;
    window_half <= half;
    window_chip <= chip;
  end

  // pairing
  logic        taken;
  logic [31:0] held;
  logic        accept;
  logic        sequence_error;
  logic        full_scale;
  logic [7:0]  component_min;

  assign accept = pin_valid && pin_phase == window_half && !taken;
  assign sequence_error = (pin_valid && !accept) || (window_last && !taken && !accept);

  for (genvar component = 0; component < 8; component++) begin : scale
    assign component_min[component] = pin_data[4*component+3 -: 4] == 4'b1000;
  end

  assign full_scale = accept && |component_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      held <= 32'd0;
      fe_ovf <= 2'b00;
    end else begin
      if (window_last) begin
        taken <= 1'b0;
        held <= 32'd0;
      end else if (accept) begin
        taken <= 1'b1;
        held <= pin_data;
      end
      fe_ovf <= {full_scale, sequence_error};
    end
  end

  // beat for the band stage beside finger 0
  assign beat_valid = window_last;
  assign beat_half = window_half;
  assign beat_bank = window_chip[0];
  assign beat_addr = window_chip[9:1];
  assign beat_data = accept ? pin_data : held;

endmodule
