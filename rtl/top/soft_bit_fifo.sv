// Soft-bit FIFO of four entries: the sb_ output register and a ring of three.
// sb_ready only steers the output register and the ring's read side, because
// it arrives late in the cycle. A push goes to the ring whenever the output
// register is busy, so a result that finds the register leaving and the ring
// empty waits one cycle before it shows on sb_.
module soft_bit_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [53:0] push_data,
  output logic        drop,
  output logic        sb_valid,
  output logic [53:0] sb_data,
  input  logic        sb_ready
);

  logic [53:0] ring [3];
  logic [1:0]  ring_count;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic        accept;
  logic        to_ring;
  logic        to_output;
  logic        free;
  logic        refill;
  logic        load;

  // full is judged before this cycle's transfer
  assign accept = push && !(sb_valid && ring_count == 2'd3);
  assign to_output = accept && !sb_valid && ring_count == 2'd0;
  assign to_ring = accept && !to_output;
  assign free = !sb_valid || sb_ready;
  assign refill = free && ring_count != 2'd0;
  assign load = refill || to_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= 2'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      sb_valid <= 1'b0;
      sb_data <= 54'd0;
      drop <= 1'b0;
    end else begin
      ring_count <= ring_count + 2'(to_ring) - 2'(refill);
      if (to_ring) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      sb_valid <= load || !free;
      if (load) begin
        sb_data <= ring_count != 2'd0 ? ring[read_pointer] : push_data;
      end
      drop <= push && !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (to_ring) begin
      ring[write_pointer] <= push_data;
    end
  end

endmodule
