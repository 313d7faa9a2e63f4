// Bank port control and the despread read stream.
// From t = 2 the slot issues 257 reads, chip c0 + k in read k, so the banks
// alternate and each is free every other cycle for the pending sample write.
// Read data is registered straight from each bank, then the word of the bank
// just read is selected, and the previous word is held for a half-chip delay.
module finger_bank_read (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        slot_load,
  input  logic [9:0]  start_chip,
  input  logic        pending_valid,
  input  logic        pending_bank,
  input  logic [8:0]  pending_addr,
  input  logic [63:0] even_rdata,
  input  logic [63:0] odd_rdata,

  output logic        write_taken,
  output logic        even_enable,
  output logic        even_write,
  output logic [8:0]  even_addr,
  output logic        odd_enable,
  output logic        odd_write,
  output logic [8:0]  odd_addr,
  output logic [31:0] next_on_time,
  output logic [63:0] held_word,
  output logic        chip_valid,
  output logic        stage_active
);

  localparam logic [8:0] LAST_READ = 9'd256;

  logic       reading;
  logic [9:0] read_chip;
  logic [8:0] read_count;
  logic       read_odd;
  logic       read_even;
  logic       write_odd;
  logic       write_even;
  logic       op_valid;
  logic       op_odd;
  logic       op_first;
  logic       arrive_valid;
  logic       arrive_odd;
  logic       arrive_first;
  logic       data_valid;
  logic       data_odd;
  logic       data_first;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [63:0] current_word;

  // read sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
    end else if (slot_load) begin
      reading <= 1'b1;
      read_count <= '0;
    end else if (reading) begin
      read_count <= read_count + 9'd1;
      if (read_count == LAST_READ)
        reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load)
      read_chip <= start_chip;
    else if (reading)
      read_chip <= read_chip + 10'd1;
  end

  // the read goes first, the sample write takes the other bank
  assign read_odd = reading & read_chip[0];
  assign read_even = reading & ~read_chip[0];
  assign write_odd = pending_valid & pending_bank & ~read_odd;
  assign write_even = pending_valid & ~pending_bank & ~read_even;
  assign write_taken = write_odd | write_even;

  // bank port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_write <= 1'b0;
      odd_enable <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      even_enable <= read_even | write_even;
      even_write <= write_even;
      odd_enable <= read_odd | write_odd;
      odd_write <= write_odd;
    end
  end

  always_ff @(posedge clk) begin
    even_addr <= read_even ? read_chip[9:1] : pending_addr;
    odd_addr <= read_odd ? read_chip[9:1] : pending_addr;
  end

  // read pipeline: bank operation, data out of the bank, data registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      arrive_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      op_valid <= reading;
      arrive_valid <= op_valid;
      data_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_odd <= read_chip[0];
    op_first <= read_count == 9'd0;
    arrive_odd <= op_odd;
    arrive_first <= op_first;
    data_odd <= arrive_odd;
    data_first <= arrive_first;
  end

  // bank outputs registered with nothing in front
  always_ff @(posedge gated_clk) begin
    even_data <= even_rdata;
    odd_data <= odd_rdata;
  end

  assign current_word = data_odd ? odd_data : even_data;
  assign next_on_time = current_word[31:0];

  always_ff @(posedge gated_clk) begin
    if (data_valid)
      held_word <= current_word;
  end

  // chip j needs words j and j + 1
  assign chip_valid = data_valid & ~data_first;
  assign stage_active = arrive_valid | data_valid;

endmodule
