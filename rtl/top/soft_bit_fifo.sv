// Four-entry soft-bit FIFO whose head is the sb_ output register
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

  logic [53:0] entry [4];
  logic [2:0]  count;
  logic        pop;
  logic        accept;
  logic [2:0]  count_next;
  logic [2:0]  tail;

  // a pop in the same cycle makes room for the push
  assign pop = sb_valid && sb_ready;
  assign accept = push && (count != 3'd4 || pop);
  assign count_next = count + 3'(accept) - 3'(pop);
  assign tail = pop ? count - 3'd1 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      sb_valid <= 1'b0;
      drop <= 1'b0;
      for (int position = 0; position < 4; position++) begin
        entry[position] <= 54'd0;
      end
    end else begin
      count <= count_next;
      sb_valid <= count_next != 3'd0;
      drop <= push && !accept;
      for (int position = 0; position < 3; position++) begin
        if (accept && tail == 3'(position)) begin
          entry[position] <= push_data;
        end else if (pop) begin
          entry[position] <= entry[position+1];
        end
      end
      if (accept && tail == 3'd3) begin
        entry[3] <= push_data;
      end
    end
  end

  assign sb_data = entry[0];

endmodule
