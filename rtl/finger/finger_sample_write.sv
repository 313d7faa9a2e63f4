// Pairs the two half-chip samples into one chip word and holds its bank write
module finger_sample_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_half,
  input  logic        sample_bank,
  input  logic [8:0]  sample_addr,
  input  logic [31:0] sample_data,
  input  logic        write_taken,

  output logic        pending_valid,
  output logic        pending_bank,
  output logic [8:0]  pending_addr,
  output logic [63:0] pending_data
);

  logic [31:0] on_time_sample;
  logic [31:0] half_chip_sample;
  logic        pending_waited;

  // The on-time half stays put until the next chip's half-0 beat, 48 cycles
  // on, so the pending word needs no copy of it.
  always_ff @(posedge clk) begin
    if (sample_valid && !sample_half)
      on_time_sample <= sample_data;
    if (sample_valid && sample_half) begin
      half_chip_sample <= sample_data;
      pending_bank <= sample_bank;
      pending_addr <= sample_addr;
    end
  end

  assign pending_data = {half_chip_sample, on_time_sample};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_waited <= 1'b0;
    end else begin
      if (sample_valid && sample_half)
        pending_valid <= 1'b1;
      else if (write_taken)
        pending_valid <= 1'b0;
      pending_waited <= pending_valid & ~write_taken;
    end
  end

  // reads alternate banks, so a write never waits twice
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_wait: assert (!(pending_waited && pending_valid && !write_taken));
      write_overrun: assert (!(pending_valid && !write_taken && sample_valid && sample_half));
    end
  end

endmodule
