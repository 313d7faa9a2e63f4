// User-state port and the load registers of the next slot, whose weights sit
// in the middle band behind a 48-bit load bus. The slot's fixed cycles go
// first: the masked code-state write-back of the slot's user and the four
// prefetch reads of the next user. Other cycles go to the weight update, then
// to cfg_ accesses. After the prefetch, every write to the next user also
// lands in the load registers, so the slot sees exactly what user state holds
// when it starts.
module finger_user_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_load,
  input  logic [5:0]  slot_user,
  input  logic        slot_enable,
  input  logic [63:0] enable_bits,
  input  logic        writeback_first,
  input  logic        writeback_second,
  input  logic        prefetch_read,
  input  logic [1:0]  prefetch_word,
  input  logic        prefetch_valid,
  input  logic        port_reserved,
  input  logic [41:0] long_state,
  input  logic [14:0] pn_i_state,
  input  logic [14:0] pn_q_state,

  // weight update
  input  logic        update_request,
  input  logic        update_write,
  input  logic        update_word,
  input  logic [5:0]  update_user,
  input  logic [63:0] update_data,
  output logic        update_grant,
  output logic        update_return,

  // cfg_ accesses
  input  logic        access_request,
  input  logic        access_memory,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [63:0] access_wdata,
  input  logic [3:0]  access_mask,
  input  logic        access_code,
  output logic        access_grant,
  output logic        access_return,

  // memory
  output logic        memory_enable,
  output logic        memory_write,
  output logic [7:0]  memory_addr,
  output logic [63:0] memory_wdata,
  output logic [63:0] memory_wmask,
  input  logic [63:0] memory_rdata,
  output logic [63:0] read_data,
  output logic        return_word,

  // load registers and the weights' load bus
  output logic [47:0] weight_word,
  output logic [1:0]  weight_enable,
  output logic [10:0] load_delay,
  output logic [14:0] load_pn_i,
  output logic [41:0] load_long,
  output logic [14:0] load_pn_q,
  output logic [41:0] load_mask
);

  // mask segments: [47:0], [56:48], [62:57], [63]
  localparam logic [3:0] SEGMENTS_PN_I = 4'b0110;
  localparam logic [3:0] SEGMENTS_CODES = 4'b0011;
  localparam logic [3:0] SEGMENTS_WEIGHTS = 4'b0001;

  localparam logic [1:0] OWNER_PREFETCH = 2'd0;
  localparam logic [1:0] OWNER_UPDATE = 2'd1;
  localparam logic [1:0] OWNER_ACCESS = 2'd2;

  logic        code_written;
  logic        writeback_go;
  logic [5:0]  next_user;
  logic [3:0]  mask_segments;
  logic [7:0]  memory_addr_next;
  logic [63:0] memory_wdata_next;
  logic [3:0]  mask_segments_next;
  logic        op_read;
  logic [1:0]  op_owner;
  logic [1:0]  op_word;
  logic        arrive_read;
  logic [1:0]  arrive_owner;
  logic [1:0]  arrive_word;
  logic        return_read;
  logic [1:0]  return_owner;
  logic        return_word_index;
  logic        forward;
  logic        forward_next;
  logic        prefetch_arrive;
  logic [3:0]  load_word;
  logic [3:0]  load_word_next;

  // next user, taken at the slot load so no adder sits in the forward path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_user <= '0;
    else if (slot_load)
      next_user <= slot_user + 6'd1;
  end

  // A code-state write to the slot's user during its slot, or a disable,
  // cancels the write-back so software's states stand.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      code_written <= 1'b0;
    else if (slot_load)
      code_written <= 1'b0;
    else if (access_grant && access_write && access_code && access_addr[7:2] == slot_user)
      code_written <= 1'b1;
  end

  assign writeback_go = (writeback_first | writeback_second) & slot_enable & enable_bits[slot_user] & ~code_written;

  // port arbitration
  assign update_grant = ~port_reserved & update_request;
  assign access_grant = ~port_reserved & ~update_request & access_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= writeback_go | prefetch_read | update_grant | (access_grant & access_memory);
      memory_write <= writeback_go | (update_grant & update_write) | (access_grant & access_write);
    end
  end

  always_comb begin
    memory_addr_next = memory_addr;
    memory_wdata_next = memory_wdata;
    mask_segments_next = mask_segments;
    if (writeback_go) begin
      memory_addr_next = {slot_user, writeback_second, writeback_first};
      memory_wdata_next = writeback_second ? {7'd0, pn_q_state, long_state} : {1'b0, pn_i_state, 48'd0};
      mask_segments_next = writeback_second ? SEGMENTS_CODES : SEGMENTS_PN_I;
    end else if (prefetch_read) begin
      memory_addr_next = {next_user, prefetch_word};
    end else if (update_grant) begin
      memory_addr_next = {update_user, 1'b0, update_word};
      memory_wdata_next = update_data;
      mask_segments_next = SEGMENTS_WEIGHTS;
    end else if (access_grant) begin
      memory_addr_next = access_addr;
      memory_wdata_next = access_wdata;
      mask_segments_next = access_mask;
    end
  end

  always_ff @(posedge clk) begin
    memory_addr <= memory_addr_next;
    memory_wdata <= memory_wdata_next;
    mask_segments <= mask_segments_next;
  end

  assign memory_wmask = {mask_segments[3], {6{mask_segments[2]}}, {9{mask_segments[1]}}, {48{mask_segments[0]}}};

  // read data owner, carried to the registered output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_read <= 1'b0;
      arrive_read <= 1'b0;
      return_read <= 1'b0;
    end else begin
      op_read <= prefetch_read | (update_grant & ~update_write) | (access_grant & access_memory & ~access_write);
      arrive_read <= op_read;
      return_read <= arrive_read;
    end
  end

  // one enable per load word, decoded a cycle ahead of the data
  assign prefetch_arrive = arrive_read & (arrive_owner == OWNER_PREFETCH);
  assign load_word_next = {4{prefetch_arrive}} & (4'd1 << arrive_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load_word <= '0;
    else
      load_word <= load_word_next;
  end

  always_ff @(posedge clk) begin
    if (prefetch_read) begin
      op_owner <= OWNER_PREFETCH;
      op_word <= prefetch_word;
    end else if (update_grant) begin
      op_owner <= OWNER_UPDATE;
      op_word <= {1'b0, update_word};
    end else begin
      op_owner <= OWNER_ACCESS;
      op_word <= access_addr[1:0];
    end
    arrive_owner <= op_owner;
    arrive_word <= op_word;
    return_owner <= arrive_owner;
    return_word_index <= arrive_word[0];
  end

  // memory output registered with nothing in front
  always_ff @(posedge clk) begin
    read_data <= memory_rdata;
  end

  assign update_return = return_read & (return_owner == OWNER_UPDATE);
  assign access_return = return_read & (return_owner == OWNER_ACCESS);
  assign return_word = return_word_index;

  // Forwarding to the prefetched user, from the prefetch until the slot
  // load. Decided with the grant and registered beside the memory inputs, so the
  // merge below starts from flops.
  assign forward_next = prefetch_valid & ((update_grant & update_write & (update_user == next_user))
                                        | (access_grant & access_memory & access_write & (access_addr[7:2] == next_user)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      forward <= 1'b0;
    else
      forward <= forward_next;
  end

  // Registered a cycle ahead of the load, so that only flop outputs cross to
  // the middle band. A forwarded write's weight segment is all ones or all
  // zeros, so a word enable stands in for the masked merge. This puts a
  // multiplexer after the SRAM output, which the user-state macro, the
  // fastest of the five, has room for.
  always_ff @(posedge clk) begin
    weight_word <= prefetch_arrive ? memory_rdata[47:0] : memory_wdata_next[47:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_enable <= '0;
    end else begin
      weight_enable[0] <= load_word_next[0] | (forward_next & (memory_addr_next[1:0] == 2'd0) & mask_segments_next[0]);
      weight_enable[1] <= load_word_next[1] | (forward_next & (memory_addr_next[1:0] == 2'd1) & mask_segments_next[0]);
    end
  end

  // load registers, never gated
  always_ff @(posedge clk) begin
    if (load_word[0]) begin
      load_delay <= read_data[58:48];
    end else if (forward && memory_addr[1:0] == 2'd0) begin
      load_delay <= (load_delay & ~memory_wmask[58:48]) | (memory_wdata[58:48] & memory_wmask[58:48]);
    end
    if (load_word[1]) begin
      load_pn_i <= read_data[62:48];
    end else if (forward && memory_addr[1:0] == 2'd1) begin
      load_pn_i <= (load_pn_i & ~memory_wmask[62:48]) | (memory_wdata[62:48] & memory_wmask[62:48]);
    end
    if (load_word[2]) begin
      load_long <= read_data[41:0];
      load_pn_q <= read_data[56:42];
    end else if (forward && memory_addr[1:0] == 2'd2) begin
      load_long <= (load_long & ~memory_wmask[41:0]) | (memory_wdata[41:0] & memory_wmask[41:0]);
      load_pn_q <= (load_pn_q & ~memory_wmask[56:42]) | (memory_wdata[56:42] & memory_wmask[56:42]);
    end
    if (load_word[3]) begin
      load_mask <= read_data[41:0];
    end else if (forward && memory_addr[1:0] == 2'd3) begin
      load_mask <= (load_mask & ~memory_wmask[41:0]) | (memory_wdata[41:0] & memory_wmask[41:0]);
    end
  end

  // the prefetch reserves its cycles, so no forwarded write meets its data
  always_ff @(posedge clk) begin
    if (rst_n) begin
      forward_after_prefetch: assert (!(load_word != 4'd0 && forward));
    end
  end

endmodule
