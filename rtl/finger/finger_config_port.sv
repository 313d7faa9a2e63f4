// cfg_ access port: a small posted FIFO, the ENABLE, ADAPT and MU registers,
// and the read return. Accesses leave the FIFO in order, one in each cycle
// that the user-state port grants, and a read holds back the next access
// until its data has returned, so reads and writes stay in order whatever
// they address.
module finger_config_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [3:0]  access_field,
  input  logic [63:0] access_wdata,
  input  logic        grant,
  input  logic        memory_return,
  input  logic [63:0] memory_data,

  output logic        request,
  output logic        request_memory,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [63:0] request_wdata,
  output logic [3:0]  request_mask,
  output logic        request_code,
  output logic        state_clear,
  output logic [5:0]  state_clear_user,
  output logic [63:0] flag_change,
  output logic [63:0] enable_bits,
  output logic [63:0] adapt_bits,
  output logic [4:0]  mu,
  output logic        ready_next,
  output logic        read_valid_next,
  output logic [63:0] read_data_next
);

  localparam int DEPTH = 3;

  localparam logic [8:0] ADDR_ENABLE = 9'h100;
  localparam logic [8:0] ADDR_ADAPT = 9'h101;
  localparam logic [8:0] ADDR_MU = 9'h102;

  logic        entry_write [DEPTH];
  logic [8:0]  entry_addr [DEPTH];
  logic [3:0]  entry_field [DEPTH];
  logic [63:0] entry_wdata [DEPTH];
  logic [1:0]  count;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        pop;
  logic        head_write;
  logic [8:0]  head_addr;
  logic [3:0]  head_field;
  logic [63:0] head_wdata;
  logic [1:0]  word;
  logic        read_wait;
  logic [2:0]  read_stage;
  logic        read_memory;
  logic [63:0] register_data;
  logic        enable_write;
  logic        adapt_write;

  // Circular FIFO. Entries load from the input register alone, so the grant
  // only moves the read pointer.
  assign pop = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + 2'(access_valid) - 2'(pop);
      if (access_valid)
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (access_valid && write_pointer == 2'(entry)) begin
        entry_write[entry] <= access_write;
        entry_addr[entry] <= access_addr;
        entry_field[entry] <= access_field;
        entry_wdata[entry] <= access_wdata;
      end
    end
  end

  // The top's register, the input register and ready's own register are all
  // in the loop, so ready asks for three free entries. A read also keeps it
  // low until its data has returned.
  assign ready_next = count == 2'd0 && !access_valid && !read_wait;

  assign head_write = entry_write[read_pointer];
  assign head_addr = entry_addr[read_pointer];
  assign head_field = entry_field[read_pointer];
  assign head_wdata = entry_wdata[read_pointer];
  assign word = head_addr[1:0];

  assign request = count != 2'd0 && !read_wait;
  assign request_memory = ~head_addr[8];
  assign request_write = head_write;
  assign request_addr = head_addr[7:0];
  assign request_wdata = head_wdata;

  // bits each field may change, as segments [47:0], [56:48], [62:57], [63]
  always_comb begin
    case (word)
      2'd0:    request_mask = {{3{head_field[1]}}, head_field[0]};
      2'd1:    request_mask = {{3{head_field[2]}}, head_field[0]};
      2'd2:    request_mask = {4{head_field[2]}};
      default: request_mask = {4{head_field[3]}};
    endcase
  end

  // FIELDS bit 2 of user word 1 or 2; ENABLE, ADAPT, MU and the unused
  // finger addresses ignore FIELDS and hold no code state.
  assign request_code = head_field[2] & ~head_addr[8] & (word == 2'd1 || word == 2'd2);

  // side effects of a granted write
  assign state_clear = grant & head_write & ~head_addr[8] & ((word == 2'd0 && (head_field[0] || head_field[1])) || (word == 2'd1 && head_field[0]));
  assign state_clear_user = head_addr[7:2];

  assign enable_write = grant & head_write & (head_addr == ADDR_ENABLE);
  assign adapt_write = grant & head_write & (head_addr == ADDR_ADAPT);

  always_comb begin
    flag_change = '0;
    if (enable_write)
      flag_change = enable_bits ^ head_wdata;
    if (adapt_write)
      flag_change = adapt_bits ^ head_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_bits <= '0;
      adapt_bits <= '0;
      mu <= 5'd16;
    end else begin
      if (enable_write)
        enable_bits <= head_wdata;
      if (adapt_write)
        adapt_bits <= head_wdata;
      if (grant && head_write && head_addr == ADDR_MU)
        mu <= head_wdata[4:0];
    end
  end

  // reads: the value is taken when granted and returned with memory timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_memory <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], grant & ~head_write};
      if (grant && !head_write)
        read_memory <= ~head_addr[8];
    end
  end

  assign read_wait = read_stage != 3'd0;

  always_ff @(posedge clk) begin
    if (grant && !head_write) begin
      case (head_addr)
        ADDR_ENABLE: register_data <= enable_bits;
        ADDR_ADAPT:  register_data <= adapt_bits;
        ADDR_MU:     register_data <= {59'd0, mu};
        default:     register_data <= '0;
      endcase
    end
  end

  assign read_valid_next = read_stage[2];
  assign read_data_next = read_memory ? memory_data : register_data;

  // ready holds back the top before the FIFO can fill
  always_ff @(posedge clk) begin
    if (rst_n) begin
      fifo_overflow: assert (!(access_valid && count == 2'(DEPTH) && !pop));
      memory_return_order: assert (!(memory_return && !(read_stage[2] && read_memory)));
    end
  end

endmodule
