// Slot timer and per-slot flags.
// The timer restarts at each seq_start (t = 0) and every fixed event of the
// slot is a compare on it. At t = 1 the slot takes its user's prefetched
// state: the first chip, the half-chip flag, the enable and the window flag.
// The user-state port is kept for the slot edge, the code-state write-back
// and the prefetch of the next user.
module finger_slot_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  start_user,
  input  logic [1:0]  start_period,
  input  logic [1:0]  start_fill,
  input  logic [10:0] load_delay,
  input  logic [63:0] enable_bits,
  input  logic [63:0] adapt_bits,

  output logic [8:0]  slot_time,
  output logic        slot_load,
  output logic [5:0]  slot_user,
  output logic        slot_enable,
  output logic        slot_window,
  output logic        half_delay,
  output logic [9:0]  start_chip,
  output logic        tag_valid,
  output logic        writeback_first,
  output logic        writeback_second,
  output logic        prefetch_read,
  output logic [1:0]  prefetch_word,
  output logic        prefetch_valid,
  output logic        port_reserved
);

  localparam logic [8:0] TIME_IDLE = 9'd511;
  localparam logic [8:0] TIME_WRITEBACK = 9'd262;
  localparam logic [8:0] TIME_PREFETCH = 9'd279;
  localparam logic [8:0] TIME_PREFETCH_END = 9'd284;

  logic [1:0] slot_period;
  logic [1:0] slot_fill;
  logic [9:0] chip_delay;
  logic       window_ok;
  logic       user_enabled;
  logic       prefetch_done;

  // slot timer, idle until the first start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_time <= TIME_IDLE;
    else if (start)
      slot_time <= 9'd1;
    else if (slot_time != TIME_IDLE)
      slot_time <= slot_time + 9'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_user <= '0;
      slot_period <= '0;
      slot_fill <= '0;
    end else if (start) begin
      slot_user <= start_user;
      slot_period <= start_period;
      slot_fill <= start_fill;
    end
  end

  assign slot_load = slot_time == 9'd1;

  // First chip 256 (P - 3) + D, modulo the window. A disabled user reads from
  // chip 0, so an unprogrammed delay never steers the bank schedule and the
  // sample writes that fit around it.
  assign chip_delay = load_delay[10:1];
  assign start_chip = user_enabled ? {slot_period + 2'd1 + chip_delay[9:8], chip_delay[7:0]} : 10'd0;

  always_comb begin
    case (slot_fill)
      2'd3:    window_ok = 1'b1;
      2'd2:    window_ok = chip_delay >= 10'd256;
      2'd1:    window_ok = chip_delay == 10'd512;
      default: window_ok = 1'b0;
    endcase
  end

  assign user_enabled = enable_bits[slot_user] & prefetch_valid;
  assign tag_valid = user_enabled & adapt_bits[slot_user] & window_ok;

  // A disabled user reports no window, so an unprogrammed delay never
  // reaches bf_window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable <= 1'b0;
      slot_window <= 1'b0;
      half_delay <= 1'b0;
    end else if (slot_load) begin
      slot_enable <= user_enabled;
      slot_window <= user_enabled & window_ok;
      half_delay <= user_enabled & load_delay[0];
    end
  end

  // fixed user-state port cycles
  assign writeback_first = slot_time == TIME_WRITEBACK;
  assign writeback_second = slot_time == TIME_WRITEBACK + 9'd1;
  assign prefetch_read = slot_time >= TIME_PREFETCH && slot_time < TIME_PREFETCH + 9'd4;
  assign prefetch_word = 2'(slot_time - TIME_PREFETCH);
  assign prefetch_done = slot_time == TIME_PREFETCH_END;

  // Set once the next user's words are in the load registers, cleared when
  // a slot takes them and by rst_n.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prefetch_valid <= 1'b0;
    else if (slot_load)
      prefetch_valid <= 1'b0;
    else if (prefetch_done)
      prefetch_valid <= 1'b1;
  end

  // The two guard cycles after the prefetch reads let their data reach the
  // load registers before a forwarded write can land on them.
  assign port_reserved = start
                       | slot_load
                       | writeback_first
                       | writeback_second
                       | (slot_time >= TIME_PREFETCH && slot_time <= TIME_PREFETCH_END);

endmodule
