// Partition-level testbench of rake_finger, one run per +test=NAME
`timescale 1ns / 1ps

module finger_tb;

  // Code generators
  localparam logic [41:0] LONG_TAPS = 42'h3DC83D9C540;
  localparam logic [14:0] PN_I_TAPS = 15'h42E2;
  localparam logic [14:0] PN_Q_TAPS = 15'h4F1C;

  // Finger registers
  localparam int ENABLE_ADDR = 'h100;
  localparam int ADAPT_ADDR  = 'h101;
  localparam int MU_ADDR     = 'h102;
  localparam int MU_RESET    = 16;

  // Fields of a user-state write
  localparam logic [3:0] FIELD_WEIGHTS = 4'b0001;
  localparam logic [3:0] FIELD_DELAY   = 4'b0010;
  localparam logic [3:0] FIELD_CODE    = 4'b0100;
  localparam logic [3:0] FIELD_MASK    = 4'b1000;
  localparam logic [3:0] FIELD_ALL     = 4'b1111;

  // Cycles at the pins, from seq_start (S), cfg_valid and dec_valid
  localparam int FLAGS_AT         = 4;
  localparam int BEAT_AT          = 21;
  localparam int BEAT_STEP        = 4;
  localparam int WRITEBACK_AT     = 264;
  localparam int PREFETCH_AT      = 281;
  localparam int PREFETCH_HELD_TO = 286;
  localparam int PERFORM_LATENCY  = 3;
  localparam int RETURN_LATENCY   = 3;
  localparam int UPDATE_LATENCY   = 102;
  localparam int SLOT_CYCLES      = 384;

  // The partition asserts that a decision is at most 768 cycles older than
  // the last beat of its user's slot, counted from its slot timer, so the
  // bench keeps every decision inside that bound.
  localparam int LOOP_LIMIT = 768;
  localparam int LAST_BEAT  = 273;
  localparam int TIMER_IDLE = 511;

  // Samples go out four cycles apart, half 0 then half 1. The top spaces
  // them 48 cycles apart, but the pending chip word only has to last until
  // its bank write, and the fast pace fills the window in 8,192 cycles.
  localparam int HALF_SPACING = 4;

  // The fastest safe pace: half 1 right behind half 0, and the next chip's
  // half 0 three cycles later, after a bank write that waited behind a read.
  localparam int FAST_HALF_GAP = 1;
  localparam int FAST_CHIP_GAP = 3;

  localparam int MESSAGE_LIMIT = 40;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic        smp_half = 1'b0;
  logic        smp_bank = 1'b0;
  logic [8:0]  smp_addr = 9'd0;
  logic [31:0] smp_data = 32'd0;
  logic        seq_start = 1'b0;
  logic [5:0]  seq_user = 6'd0;
  logic [1:0]  seq_period = 2'd0;
  logic [1:0]  seq_fill = 2'd0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = 9'd0;
  logic [3:0]  cfg_field = 4'd0;
  logic [63:0] cfg_wdata = 64'd0;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [63:0] cfg_rdata;
  logic        bf_valid;
  logic [15:0] bf_re;
  logic [15:0] bf_im;
  logic        bf_window;
  logic        bf_enable;
  logic        dec_valid = 1'b0;
  logic [5:0]  dec_user = 6'd0;
  logic [5:0]  dec_index = 6'd0;
  logic [11:0] dec_err_re = 12'd0;
  logic [11:0] dec_err_im = 12'd0;
  logic        sts_update;

  rake_finger dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (smp_valid),
    .smp_half   (smp_half),
    .smp_bank   (smp_bank),
    .smp_addr   (smp_addr),
    .smp_data   (smp_data),
    .seq_start  (seq_start),
    .seq_user   (seq_user),
    .seq_period (seq_period),
    .seq_fill   (seq_fill),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_field  (cfg_field),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .bf_valid   (bf_valid),
    .bf_re      (bf_re),
    .bf_im      (bf_im),
    .bf_window  (bf_window),
    .bf_enable  (bf_enable),
    .dec_valid  (dec_valid),
    .dec_user   (dec_user),
    .dec_index  (dec_index),
    .dec_err_re (dec_err_re),
    .dec_err_im (dec_err_im),
    .sts_update (sts_update)
  );

  // Run state. Inputs set at a negedge are on the pins in cycle 'now', and
  // outputs seen at that negedge are those of cycle 'now'.
  string test_name = "";
  real   period_ns = 8.4771;
  int    now = 0;
  int    errors = 0;
  int    messages = 0;
  int    watchdog_cycles = 80000;
  bit    judging = 1'b0;
  bit    in_reset = 1'b1;
  bit    strict_read_ready = 1'b0;
  bit    allow_busy_decision = 1'b0;
  bit    allow_late_decision = 1'b0;
  bit    meet_update = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) now <= now + 1;

  function automatic void fail(string text);
    errors++;
    if (messages < MESSAGE_LIMIT)
      $display("ERROR cycle %0d: %s", now, text);
    messages++;
  endfunction

  // ---------------------------------------------------------------------
  // Reference state

  logic [63:0] bank [1024];
  int          chip_written [1024];
  logic [63:0] user_word [256];
  bit          user_known [256];
  logic [63:0] enable_ref = 64'd0;
  logic [63:0] adapt_ref = 64'd0;
  logic [4:0]  mu_ref = 5'(MU_RESET);

  // Walsh-buffer regions, tagged with user and valid
  bit tag_valid [4];
  int tag_user [4];
  int walsh_re [4][4][64];
  int walsh_im [4][4][64];

  // the slot running now
  bit          slot_active = 1'b0;
  int          slot_start = -1000;
  int          slot_user = 0;
  int          slot_period = 0;
  int          slot_fill = 0;
  bit          slot_enabled = 1'b0;
  bit          slot_window = 1'b0;
  bit          slot_adapt = 1'b0;
  bit          slot_code_written = 1'b0;
  bit          slot_writeback = 1'b0;
  int          slot_first_chip = 0;
  logic [14:0] slot_pn_i_end = '0;
  logic [41:0] slot_long_end = '0;
  logic [14:0] slot_pn_q_end = '0;
  int          slot_x_re [4][64];
  int          slot_x_im [4][64];

  // user whose state the next slot takes; -1 when no prefetch stands
  int prefetch_user = -1;
  // the partition's own slot user and timer, for the decision-loop bound
  int timer_user = 0;
  int timer_start = -1;
  int timer_user_before = 0;
  int timer_start_before = -1;

  // posted accesses
  typedef struct {
    bit          write;
    int          addr;
    logic [3:0]  field;
    logic [63:0] data;
    int          earliest;
    int          sent;
  } access_t;

  access_t access_queue [$];
  access_t flight [$];
  int      last_perform = -100;
  bit      last_perform_read = 1'b0;
  int      last_send = -100;
  int      burst_left = 0;
  int      read_hold_until = -100;
  bit      performed_now = 1'b0;

  typedef struct {
    int          cycle;
    logic [63:0] data;
  } read_t;

  read_t read_queue [$];

  // slot starts and decisions to send
  typedef struct {
    int cycle;
    int user;
    int period;
    int fill;
  } seq_t;

  seq_t seq_queue [$];

  typedef struct {
    int cycle;
    int user;
    int index;
    int err_re;
    int err_im;
  } decision_t;

  decision_t decision_queue [$];
  bit        decision_pending = 1'b0;
  decision_t decision_seen;

  // weight update
  bit          update_active = 1'b0;
  int          update_sent = 0;
  int          update_user = 0;
  int          update_reads = 0;
  bit          update_first_done = 1'b0;
  int          update_end = -100;
  int          update_index = 0;
  int          update_err_re = 0;
  int          update_err_im = 0;
  logic [47:0] update_weights [2];
  logic [47:0] update_start_weights [2];

  // samples
  typedef struct {
    int          chip;
    logic [63:0] word;
  } chip_t;

  chip_t sample_queue [$];
  int    sample_next = 0;
  int    sample_half_gap = HALF_SPACING;
  int    sample_chip_gap = HALF_SPACING;
  int    sample_phase = 0;
  chip_t sample_current;

  // workload: idle inputs held, background accesses
  bit hold_idle_data = 1'b0;
  bit traffic_on = 1'b0;
  int traffic_burst = 0;
  int traffic_read = 0;

  // resets
  int reset_at = -1;
  int release_at = 8;
  int release_cycle = 8;
  bit hold_valids = 1'b0;

  // outputs expected
  logic [31:0] beat_expect [int];
  bit          update_expect [int];

  typedef struct {
    int from;
    bit window;
    bit enable;
  } flags_t;

  flags_t flags_queue [$];
  bit     window_now = 1'b0;
  bit     enable_now = 1'b0;

  // counts for the summary
  int beats_checked = 0;
  int slot_ends [$];
  int reads_checked = 0;
  int updates_seen = 0;
  int slots_seen = 0;

  initial begin
    for (int chip = 0; chip < 1024; chip++) begin
      bank[chip] = 64'd0;
      chip_written[chip] = -1000;
    end
    for (int word = 0; word < 256; word++) begin
      user_word[word] = 64'd0;
      user_known[word] = 1'b0;
    end
    for (int region = 0; region < 4; region++) begin
      tag_valid[region] = 1'b0;
      tag_user[region] = 0;
    end
  end

  // ---------------------------------------------------------------------
  // Reference arithmetic

  function automatic int field4(logic [31:0] sample, int position);
    logic [3:0] nibble;
    nibble = sample[4*position +: 4];
    return int'($signed(nibble));
  endfunction

  function automatic int weight12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic bit window_ok(int fill, int chip_delay);
    case (fill)
      3:       return 1'b1;
      2:       return chip_delay >= 256;
      1:       return chip_delay == 512;
      default: return 1'b0;
    endcase
  endfunction

  // bits of a word that a field mask changes
  function automatic logic [63:0] field_bits(int word, logic [3:0] field);
    logic [63:0] bits;
    bits = 64'd0;
    case (word)
      0: begin
        if (field[0]) bits[47:0] = '1;
        if (field[1]) bits[63:48] = '1;
      end
      1: begin
        if (field[0]) bits[47:0] = '1;
        if (field[2]) bits[63:48] = '1;
      end
      2: if (field[2]) bits = '1;
      default: if (field[3]) bits = '1;
    endcase
    return bits;
  endfunction

  // Despread the slot's 256 chips and keep its Walsh chips and end states
  function automatic void despread_slot(int user, int period);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    logic [63:0] word3;
    logic [41:0] long_state;
    logic [41:0] long_mask;
    logic [14:0] pn_i;
    logic [14:0] pn_q;
    int          delay;
    int          half;

    word0 = user_word[4*user];
    word1 = user_word[4*user+1];
    word2 = user_word[4*user+2];
    word3 = user_word[4*user+3];
    long_state = word2[41:0];
    pn_q = word2[56:42];
    pn_i = word1[62:48];
    long_mask = word3[41:0];
    delay = int'(word0[58:48]);
    half = delay % 2;
    slot_first_chip = (256 * (period + 1) + delay / 2) % 1024;

    for (int antenna = 0; antenna < 4; antenna++)
      for (int m = 0; m < 64; m++) begin
        slot_x_re[antenna][m] = 0;
        slot_x_im[antenna][m] = 0;
      end

    for (int j = 0; j < 256; j++) begin
      logic [63:0] word;
      logic [63:0] next_word;
      logic [31:0] on_time;
      logic [31:0] half_chip;
      bit          long_chip;
      int          sign_on;
      int          sign_half;

      word = bank[(slot_first_chip + j) % 1024];
      next_word = bank[(slot_first_chip + j + 1) % 1024];
      on_time = half ? word[63:32] : word[31:0];
      half_chip = half ? next_word[31:0] : word[63:32];
      long_chip = ^(long_state & long_mask);
      sign_on = (long_chip ^ pn_i[14]) ? -1 : 1;
      sign_half = (long_chip ^ pn_q[14]) ? -1 : 1;

      for (int antenna = 0; antenna < 4; antenna++) begin
        int i_on;
        int q_on;
        int i_half;
        int q_half;
        i_on = field4(on_time, 2 * antenna);
        q_on = field4(on_time, 2 * antenna + 1);
        i_half = field4(half_chip, 2 * antenna);
        q_half = field4(half_chip, 2 * antenna + 1);
        slot_x_re[antenna][j / 4] += sign_on * i_on + sign_half * q_half;
        slot_x_im[antenna][j / 4] += sign_on * q_on - sign_half * i_half;
      end

      long_state = {long_state[40:0], ^(long_state & LONG_TAPS)};
      pn_i = {pn_i[13:0], ^(pn_i & PN_I_TAPS)};
      pn_q = {pn_q[13:0], ^(pn_q & PN_Q_TAPS)};
    end

    slot_long_end = long_state;
    slot_pn_i_end = pn_i;
    slot_pn_q_end = pn_q;
  endfunction

  function automatic logic [31:0] beam(int user, int m);
    logic [95:0] weights;
    int          sum_re;
    int          sum_im;
    weights = {user_word[4*user+1][47:0], user_word[4*user][47:0]};
    sum_re = 0;
    sum_im = 0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      int w_re;
      int w_im;
      w_re = weight12(weights[24*antenna +: 12]);
      w_im = weight12(weights[24*antenna+12 +: 12]);
      sum_re += w_re * slot_x_re[antenna][m] + w_im * slot_x_im[antenna][m];
      sum_im += w_re * slot_x_im[antenna][m] - w_im * slot_x_re[antenna][m];
    end
    return {16'(sum_re >>> 6), 16'(sum_im >>> 6)};
  endfunction

  // w + ((z >>> 2) conj(e) >>> MU), per component
  function automatic void lms(logic [95:0] weights, int region, int index, int err_re, int err_im, int mu);
    logic [95:0] updated;
    for (int antenna = 0; antenna < 4; antenna++) begin
      int z_re;
      int z_im;
      int d_re;
      int d_im;
      z_re = 0;
      z_im = 0;
      for (int m = 0; m < 64; m++) begin
        int sign;
        sign = $countones(index & m) % 2 == 1 ? -1 : 1;
        z_re += sign * walsh_re[region][antenna][m];
        z_im += sign * walsh_im[region][antenna][m];
      end
      z_re = z_re >>> 2;
      z_im = z_im >>> 2;
      d_re = z_re * err_re + z_im * err_im;
      d_im = z_im * err_re - z_re * err_im;
      updated[24*antenna +: 12] = 12'(saturate12(weight12(weights[24*antenna +: 12]) + (d_re >>> mu)));
      updated[24*antenna+12 +: 12] = 12'(saturate12(weight12(weights[24*antenna+12 +: 12]) + (d_im >>> mu)));
    end
    update_weights[0] = updated[47:0];
    update_weights[1] = updated[95:48];
  endfunction

  // ---------------------------------------------------------------------
  // Reference events of one cycle

  // port cycles the slot keeps for itself
  function automatic bit slot_holds(int cycle);
    int offset;
    offset = cycle - slot_start;
    return offset == 2 || offset == 3 || offset == WRITEBACK_AT || offset == WRITEBACK_AT + 1
        || (offset >= PREFETCH_AT && offset <= PREFETCH_HELD_TO);
  endfunction

  function automatic void clear_tags_of(int user);
    for (int region = 0; region < 4; region++)
      if (tag_user[region] == user)
        tag_valid[region] = 1'b0;
  endfunction

  function automatic void clear_flag_changes(logic [63:0] change);
    for (int region = 0; region < 4; region++)
      if (change[tag_user[region]])
        tag_valid[region] = 1'b0;
  endfunction

  function automatic void perform(access_t access, int cycle, bit dropped);
    int          word;
    int          user;
    logic [63:0] data;

    word = access.addr % 4;
    user = (access.addr / 4) % 64;

    if (!access.write) begin
      if (access.addr < 'h100) begin
        if (!user_known[access.addr])
          fail($sformatf("bench reads user-state word %0d before writing it", access.addr));
        data = user_word[access.addr];
      end else if (access.addr == ENABLE_ADDR)
        data = enable_ref;
      else if (access.addr == ADAPT_ADDR)
        data = adapt_ref;
      else if (access.addr == MU_ADDR)
        data = {59'd0, mu_ref};
      else
        data = 64'd0;
      if (!dropped) begin
        read_queue.push_back('{cycle + RETURN_LATENCY, data});
        read_hold_until = cycle + RETURN_LATENCY;
      end
      return;
    end

    if (dropped)
      return;

    if (access.addr < 'h100) begin
      logic [63:0] bits;
      bits = field_bits(word, access.field);
      user_word[access.addr] = (user_word[access.addr] & ~bits) | (access.data & bits);
      if (bits == 64'hFFFF_FFFF_FFFF_FFFF)
        user_known[access.addr] = 1'b1;
      else if (bits != 64'd0 && !user_known[access.addr])
        fail($sformatf("bench writes part of unknown user-state word %0d", access.addr));

      // weights or delay clear the user's tags
      if ((word == 0 && (access.field[0] || access.field[1])) || (word == 1 && access.field[0]))
        clear_tags_of(user);

      // a code write during the user's own slot cancels its write-back
      if (slot_active && user == slot_user && (word == 1 || word == 2) && access.field[2]
          && cycle >= slot_start + 4)
        slot_code_written = 1'b1;
    end else if (access.addr == ENABLE_ADDR) begin
      clear_flag_changes(enable_ref ^ access.data);
      enable_ref = access.data;
    end else if (access.addr == ADAPT_ADDR) begin
      clear_flag_changes(adapt_ref ^ access.data);
      adapt_ref = access.data;
    end else if (access.addr == MU_ADDR) begin
      if (update_active)
        fail("bench changes MU during a weight update");
      mu_ref = access.data[4:0];
    end
  endfunction

  // the slot takes its state in the cycle after seq_start
  function automatic void slot_takes_state();
    int delay;

    slots_seen++;

    // A slot whose load registers no prefetch has filled since rst_n runs
    // as for a disabled user, whatever ENABLE says.
    slot_enabled = enable_ref[slot_user] && prefetch_user >= 0;
    slot_adapt = adapt_ref[slot_user];
    slot_code_written = 1'b0;
    slot_writeback = 1'b0;

    if (slot_enabled) begin
      if (prefetch_user != slot_user)
        fail($sformatf("bench enables user %0d in a slot whose state was prefetched for %0d", slot_user, prefetch_user));
      for (int word = 0; word < 4; word++)
        if (!user_known[4*slot_user+word])
          fail($sformatf("bench enables user %0d with word %0d unwritten", slot_user, word));
      delay = int'(user_word[4*slot_user][58:48]);
      if (delay > 1024)
        fail($sformatf("bench gives user %0d the delay %0d", slot_user, delay));
      despread_slot(slot_user, slot_period);
      for (int chip = 0; chip < 258; chip++)
        if (chip_written[(slot_first_chip + chip) % 1024] > slot_start - 8)
          fail("bench writes a chip that the slot reads as it starts");
      slot_window = window_ok(slot_fill, delay / 2);
    end else begin
      slot_window = 1'b0;
    end

    for (int m = 0; m < 64; m++)
      beat_expect[slot_start + BEAT_AT + BEAT_STEP * m] = slot_enabled ? beam(slot_user, m) : 32'd0;
    flags_queue.push_back('{slot_start + FLAGS_AT, slot_window, slot_enabled});
    prefetch_user = -1;
  endfunction

  // region retag, seen from the third cycle of the slot
  function automatic void slot_tags_region();
    int region;
    region = slot_user % 4;
    tag_user[region] = slot_user;
    tag_valid[region] = slot_enabled && slot_adapt && slot_window;
    for (int antenna = 0; antenna < 4; antenna++)
      for (int m = 0; m < 64; m++) begin
        walsh_re[region][antenna][m] = slot_x_re[antenna][m];
        walsh_im[region][antenna][m] = slot_x_im[antenna][m];
      end
    if (update_active && region == update_user % 4 && now >= update_sent + UPDATE_LATENCY - 6)
      fail("bench retags the updating user's region in the window of its write");
  endfunction

  function automatic void decision_arrives(decision_t decision);
    int region;
    region = decision.user % 4;
    if (update_active || now < update_end) begin
      if (!allow_busy_decision)
        fail("bench sends a decision while the weight update is busy");
      return;
    end
    if (!(tag_valid[region] && tag_user[region] == decision.user))
      return;
    if (slot_active && slot_user == decision.user && now < slot_start + LAST_BEAT + 4)
      fail("bench sends a decision before its slot's last beat");
    update_active = 1'b1;
    update_sent = decision.cycle;
    update_user = decision.user;
    update_reads = 0;
    update_first_done = 1'b0;
    update_index = decision.index;
    update_err_re = decision.err_re;
    update_err_im = decision.err_im;
  endfunction

  // the weight update's own port cycles; returns 1 when it takes the port
  function automatic bit update_step(int cycle, bit resetting);
    int region;
    if (!update_active)
      return 1'b0;
    region = update_user % 4;

    // words 0 and 1 read as soon as the decision is taken
    if (update_reads < 2) begin
      if (cycle >= update_sent + 3 && !slot_holds(cycle)) begin
        update_start_weights[update_reads] = user_word[4*update_user+update_reads][47:0];
        update_reads++;
        return 1'b1;
      end
      return 1'b0;
    end

    if (!update_first_done) begin
      if (cycle < update_sent + UPDATE_LATENCY || slot_holds(cycle))
        return 1'b0;
      // the tag is checked as the first write is granted
      if (!(tag_valid[region] && tag_user[region] == update_user)) begin
        update_active = 1'b0;
        update_end = cycle;
        return 1'b0;
      end
      lms({update_start_weights[1], update_start_weights[0]}, region, update_index,
          update_err_re, update_err_im, int'(mu_ref));
      update_expect[cycle] = 1'b1;
      tag_valid[region] = 1'b0;
      update_first_done = 1'b1;
      if (!resetting)
        user_word[4*update_user][47:0] = update_weights[0];
      return 1'b1;
    end

    if (slot_holds(cycle))
      return 1'b0;
    if (!resetting)
      user_word[4*update_user+1][47:0] = update_weights[1];
    update_active = 1'b0;
    update_end = cycle;
    return 1'b1;
  endfunction

  task automatic reference_cycle(int cycle, bit resetting);
    bit port_taken;
    performed_now = 1'b0;

    port_taken = update_step(cycle, resetting);

    // one posted access a cycle, in order, on a free port
    if (!port_taken && flight.size() > 0) begin
      int earliest;
      earliest = flight[0].sent + PERFORM_LATENCY;
      if (earliest < last_perform + 1)
        earliest = last_perform + 1;
      if (last_perform_read && earliest < last_perform + 4)
        earliest = last_perform + 4;
      if (cycle >= earliest && !slot_holds(cycle)) begin
        perform(flight[0], cycle, resetting);
        last_perform = cycle;
        last_perform_read = !flight[0].write;
        void'(flight.pop_front());
        performed_now = 1'b1;
      end
    end

    // slot events
    if (slot_active) begin
      if (cycle == slot_start + 1 && !resetting)
        slot_takes_state();
      if (cycle == slot_start + 3 && !resetting)
        slot_tags_region();
      if (cycle == slot_start + WRITEBACK_AT - 1)
        slot_writeback = slot_enabled && enable_ref[slot_user] && !slot_code_written;
      if (cycle == slot_start + WRITEBACK_AT && slot_writeback && !resetting)
        user_word[4*slot_user+1][62:48] = slot_pn_i_end;
      if (cycle == slot_start + WRITEBACK_AT + 1 && slot_writeback && !resetting)
        user_word[4*slot_user+2][56:0] = {slot_pn_q_end, slot_long_end};
      if (cycle == slot_start + PREFETCH_HELD_TO + 1 && !resetting)
        prefetch_user = (slot_user + 1) % 64;
    end

    // decision seen by the partition a cycle after its pin
    if (decision_pending && !resetting) begin
      decision_pending = 1'b0;
      decision_arrives(decision_seen);
    end
  endtask

  function automatic void forget_after(int cycle);
    int keys [$];
    foreach (beat_expect[key])
      if (key > cycle)
        keys.push_back(key);
    foreach (keys[index])
      beat_expect.delete(keys[index]);
    keys.delete();
    foreach (update_expect[key])
      if (key > cycle)
        keys.push_back(key);
    foreach (keys[index])
      update_expect.delete(keys[index]);
  endfunction

  task automatic reference_reset(int cycle);
    enable_ref = 64'd0;
    adapt_ref = 64'd0;
    mu_ref = 5'(MU_RESET);
    for (int region = 0; region < 4; region++)
      tag_valid[region] = 1'b0;
    slot_active = 1'b0;
    slot_start = -1000;
    prefetch_user = -1;
    timer_user = 0;
    timer_start = -1;
    timer_user_before = 0;
    timer_start_before = -1;
    flight.delete();
    last_perform = -100;
    last_perform_read = 1'b0;
    burst_left = 0;
    read_hold_until = -100;
    while (read_queue.size() > 0 && read_queue[$].cycle > cycle)
      void'(read_queue.pop_back());
    forget_after(cycle);
    flags_queue.delete();
    flags_queue.push_back('{cycle + 1, 1'b0, 1'b0});
    update_active = 1'b0;
    update_end = -100;
    decision_pending = 1'b0;
    sample_phase = 0;
  endtask

  // ---------------------------------------------------------------------
  // Output checks, every cycle once the first reset has acted

  // scan_out is left out: it is tied low in the RTL alone, and the chains
  // stitched after placement drive it in the final netlist.
  task automatic check_outputs(int cycle);
    bit busy;

    // beats
    if (beat_expect.exists(cycle)) begin
      if (bf_valid !== 1'b1)
        fail("bf_valid low where a beat is due");
      else if ({bf_re, bf_im} !== beat_expect[cycle])
        fail($sformatf("beat %0d/%0d where %0d/%0d is due", $signed(bf_re), $signed(bf_im),
                       $signed(beat_expect[cycle][31:16]), $signed(beat_expect[cycle][15:0])));
      else begin
        beats_checked++;
        if (cycle == slot_start + BEAT_AT + 63 * BEAT_STEP)
          slot_ends.push_back(cycle);
      end
      beat_expect.delete(cycle);
    end else if (bf_valid !== 1'b0) begin
      fail("bf_valid high where no beat is due");
    end

    // window and enable flags
    while (flags_queue.size() > 0 && flags_queue[0].from <= cycle) begin
      window_now = flags_queue[0].window;
      enable_now = flags_queue[0].enable;
      void'(flags_queue.pop_front());
    end
    if (bf_window !== window_now || bf_enable !== enable_now)
      fail($sformatf("bf_window/bf_enable %b/%b where %b/%b is due", bf_window, bf_enable, window_now, enable_now));

    // weight-update pulses
    if (update_expect.exists(cycle)) begin
      if (sts_update !== 1'b1)
        fail("sts_update low where the weight update writes");
      else
        updates_seen++;
      update_expect.delete(cycle);
    end else if (sts_update !== 1'b0) begin
      fail("sts_update pulses with no weight update due");
    end

    // read returns
    if (read_queue.size() > 0 && read_queue[0].cycle == cycle) begin
      if (cfg_rvalid !== 1'b1)
        fail("cfg_rvalid low where a read returns");
      else if (cfg_rdata !== read_queue[0].data)
        fail($sformatf("read returns %h where %h is due", cfg_rdata, read_queue[0].data));
      else
        reads_checked++;
      void'(read_queue.pop_front());
    end else if (cfg_rvalid !== 1'b0) begin
      fail("cfg_rvalid high with no read due");
    end

    // ready: low while an access is on its way in or waits, high otherwise
    if (in_reset || cycle == release_cycle) begin
      if (cfg_ready !== 1'b0)
        fail("cfg_ready high during reset or in the cycle it ends");
    end else begin
      busy = performed_now;
      foreach (flight[index])
        if (flight[index].sent <= cycle - 2)
          busy = 1'b1;
      if (busy) begin
        if (cfg_ready !== 1'b0)
          fail("cfg_ready high with an access in flight");
      end else if (cycle <= read_hold_until) begin
        if (strict_read_ready && cfg_ready !== 1'b0)
          fail("cfg_ready high before the read's data has returned");
      end else if (cfg_ready !== 1'b1) begin
        fail("cfg_ready low with nothing in flight");
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Driver: one place sets every input, at the negedge

  // Accesses keep clear of the update's own port cycles, so that a read's
  // return cycle never rests on the order the two share the port in.
  function automatic bit decision_near(int cycle);
    if (meet_update)
      return 1'b0;
    if (decision_queue.size() > 0 && decision_queue[0].cycle - cycle <= 6)
      return 1'b1;
    if ((update_active || decision_pending) && cycle <= update_sent + 8)
      return 1'b1;
    if (update_active && cycle >= update_sent + UPDATE_LATENCY - 10)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic drive_inputs(int cycle);
    smp_valid = 1'b0;
    seq_start = 1'b0;
    cfg_valid = 1'b0;
    dec_valid = 1'b0;

    // Data without a valid is noise. The workload holds it instead, as the
    // top's band registers do, so that its power comes from real traffic.
    if (!hold_idle_data) begin
      smp_half = 1'($urandom);
      smp_bank = 1'($urandom);
      smp_addr = 9'($urandom);
      smp_data = $urandom;
      seq_user = 6'($urandom);
      seq_period = 2'($urandom);
      seq_fill = 2'($urandom);
      cfg_write = 1'($urandom);
      cfg_addr = 9'($urandom);
      cfg_field = 4'($urandom);
      cfg_wdata = {$urandom, $urandom};
      dec_user = 6'($urandom);
      dec_index = 6'($urandom);
      dec_err_re = 12'($urandom);
      dec_err_im = 12'($urandom);
    end

    if (in_reset) begin
      // nothing is taken while the partition is in reset
      if (hold_valids) begin
        smp_valid = 1'b1;
        seq_start = 1'b1;
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = 9'(4 * 3 + 1);
        cfg_field = FIELD_ALL;
        dec_valid = 1'b1;
      end
      return;
    end

    // slot start
    if (seq_queue.size() > 0 && seq_queue[0].cycle <= cycle) begin
      seq_t next;
      next = seq_queue.pop_front();
      if (next.cycle != cycle)
        fail("bench starts a slot late");
      if (slot_start >= 0 && cycle - slot_start < SLOT_CYCLES)
        fail("bench starts a slot less than 384 cycles after the last");
      if (decision_queue.size() > 0 && decision_queue[0].user % 4 == next.user % 4
          && decision_queue[0].cycle - cycle <= 4 && decision_queue[0].cycle - cycle >= -4)
        fail("bench starts a slot beside a decision for its region");
      seq_start = 1'b1;
      seq_user = 6'(next.user);
      seq_period = 2'(next.period);
      seq_fill = 2'(next.fill);
      slot_active = 1'b1;
      slot_start = cycle;
      slot_user = next.user;
      slot_period = next.period;
      slot_fill = next.fill;
      timer_user_before = timer_user;
      timer_start_before = timer_start;
      timer_user = next.user;
      timer_start = cycle;
    end

    // decision
    if (decision_queue.size() > 0 && decision_queue[0].cycle <= cycle) begin
      decision_t next;
      int        behind;
      int        age;
      next = decision_queue.pop_front();
      if (next.cycle != cycle)
        fail("bench sends a decision late");
      if (timer_start == cycle) begin
        behind = (timer_user_before - next.user + 64) % 64;
        age = timer_start_before < 0 ? TIMER_IDLE : cycle - timer_start_before;
      end else begin
        behind = (timer_user - next.user + 64) % 64;
        age = timer_start < 0 ? TIMER_IDLE : cycle - timer_start;
      end
      if (age > TIMER_IDLE)
        age = TIMER_IDLE;
      if (behind * SLOT_CYCLES + age > LAST_BEAT + LOOP_LIMIT && !allow_late_decision)
        fail($sformatf("bench sends the decision for user %0d past the decision-loop bound", next.user));
      if (slot_active && slot_user % 4 == next.user % 4 && cycle - slot_start >= -2 && cycle - slot_start <= 4)
        fail("bench sends a decision beside the retag of its region");
      dec_valid = 1'b1;
      dec_user = 6'(next.user);
      dec_index = 6'(next.index);
      dec_err_re = 12'(next.err_re);
      dec_err_im = 12'(next.err_im);
      next.cycle = cycle;
      decision_pending = 1'b1;
      decision_seen = next;
    end

    if (traffic_on && access_queue.size() == 0)
      queue_traffic();

    // posted accesses, in bursts of up to three once ready is seen
    if (burst_left == 0 && cfg_ready === 1'b1 && cycle - last_send > 2)
      burst_left = 3;
    if (access_queue.size() == 0 || access_queue[0].earliest > cycle)
      burst_left = 0;
    if (burst_left > 0 && !decision_near(cycle)) begin
      access_t next;
      next = access_queue.pop_front();
      next.sent = cycle;
      cfg_valid = 1'b1;
      cfg_write = next.write;
      cfg_addr = 9'(next.addr);
      cfg_field = next.field;
      cfg_wdata = next.data;
      flight.push_back(next);
      last_send = cycle;
      burst_left--;
    end

    // samples: half 0, half 1, then the next chip
    if (cycle >= sample_next && (reset_at < cycle || reset_at > cycle + 12)) begin
      if (sample_phase == 0 && sample_queue.size() > 0) begin
        sample_current = sample_queue.pop_front();
        smp_valid = 1'b1;
        smp_half = 1'b0;
        smp_bank = 1'(sample_current.chip % 2);
        smp_addr = 9'((sample_current.chip % 1024) / 2);
        smp_data = sample_current.word[31:0];
        sample_phase = 1;
        sample_next = cycle + sample_half_gap;
      end else if (sample_phase == 1) begin
        int chip;
        chip = sample_current.chip % 1024;
        smp_valid = 1'b1;
        smp_half = 1'b1;
        smp_bank = 1'(chip % 2);
        smp_addr = 9'(chip / 2);
        smp_data = sample_current.word[63:32];
        if (slot_active && cycle < slot_start + 266 && slot_enabled
            && (chip - slot_first_chip + 1024) % 1024 < 258)
          fail("bench writes a chip that the running slot reads");
        bank[chip] = sample_current.word;
        chip_written[chip] = cycle;
        sample_phase = 0;
        sample_next = cycle + sample_chip_gap;
      end
    end
  endtask

  // the one process that runs the reference, the checks and the pins
  always @(negedge clk) begin
    bit resetting;
    resetting = (now == reset_at);

    if (!in_reset || resetting)
      reference_cycle(now, resetting);

    if (now >= 2)
      judging = 1'b1;
    if (judging)
      check_outputs(now);

    // +trace lists the events of the last cycle's pins
    if ($test$plusargs("trace") && (resetting || now == release_at || seq_start || dec_valid || sts_update))
      $display("TRACE %0d reset %0d release %0d seq %0d user %0d dec %0d user %0d sts %0d",
               now, resetting, now == release_at, seq_start, seq_user, dec_valid, dec_user, sts_update);
    if (resetting) begin
      rst_n = 1'b0;
      in_reset = 1'b1;
      reference_reset(now);
    end
    if (now == release_at) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
      release_cycle = now;
    end

    drive_inputs(now);

    if (now >= watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      report();
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus helpers for the runs

  task automatic wait_to(int cycle);
    if (now > cycle)
      fail($sformatf("bench is late for cycle %0d", cycle));
    while (now < cycle)
      @(negedge clk);
  endtask

  task automatic write(int addr, logic [3:0] field, logic [63:0] data, int earliest = 0);
    access_queue.push_back('{1'b1, addr, field, data, earliest, 0});
  endtask

  task automatic read(int addr, int earliest = 0);
    access_queue.push_back('{1'b0, addr, 4'($urandom), {$urandom, $urandom}, earliest, 0});
  endtask

  // wait until every access has been performed and every read returned
  task automatic settle();
    int limit;
    limit = now + 3000;
    while (access_queue.size() > 0 || flight.size() > 0 || read_queue.size() > 0) begin
      @(negedge clk);
      if (now > limit) begin
        fail("posted accesses never drain");
        report();
      end
    end
    repeat (2) @(negedge clk);
  endtask

  function automatic int slot_at(int cycle, int user, int period = 3, int fill = 3);
    if (cycle <= now)
      fail($sformatf("bench schedules a slot for cycle %0d at cycle %0d", cycle, now));
    seq_queue.push_back('{cycle, user % 64, period, fill});
    return cycle;
  endfunction

  task automatic decide_at(int cycle, int user, int index, int err_re, int err_im);
    if (cycle <= now)
      fail($sformatf("bench schedules a decision for cycle %0d at cycle %0d", cycle, now));
    decision_queue.push_back('{cycle, user % 64, index, err_re, err_im});
  endtask

  task automatic reset_for(int cycle, int length);
    if (cycle <= now)
      fail($sformatf("bench schedules a reset for cycle %0d at cycle %0d", cycle, now));
    reset_at = cycle;
    release_at = cycle + length;
  endtask

  function automatic logic [63:0] random_word(int word, int delay = -1);
    logic [63:0] value;
    value = {$urandom, $urandom};
    case (word)
      0: value[58:48] = 11'(delay >= 0 ? delay : $urandom_range(0, 1024));
      1: if (value[62:48] == 15'd0) value[48] = 1'b1;
      2: begin
        if (value[41:0] == 42'd0) value[0] = 1'b1;
        if (value[56:42] == 15'd0) value[42] = 1'b1;
      end
      default: ;
    endcase
    return value;
  endfunction

  task automatic program_user(int user, int delay = -1);
    for (int word = 0; word < 4; word++)
      write(4 * user + word, FIELD_ALL, random_word(word, delay));
  endtask

  task automatic fill_window(int first, int count);
    for (int chip = first; chip < first + count; chip++)
      sample_queue.push_back('{chip % 1024, {$urandom, $urandom}});
    while (sample_queue.size() > 0 || sample_phase != 0)
      @(negedge clk);
  endtask

  // Chips in groups of four as a, b, ~a, ~b, each with its half-chip sample
  // the inverse of its on-time one, so that the bus and each bank's data
  // pins swing in full
  logic [31:0] swing_a = 32'd0;
  logic [31:0] swing_b = 32'd0;
  int          swing_count = 0;

  function automatic void queue_swing(int first, int count);
    for (int chip = first; chip < first + count; chip++) begin
      logic [31:0] on_time;
      if (swing_count % 4 == 0) begin
        swing_a = $urandom;
        swing_b = $urandom;
      end
      case (swing_count % 4)
        0:       on_time = swing_a;
        1:       on_time = swing_b;
        2:       on_time = ~swing_a;
        default: on_time = ~swing_b;
      endcase
      sample_queue.push_back('{chip % 1024, {~on_time, on_time}});
      swing_count++;
    end
  endfunction

  task automatic decide_random(int cycle, int user);
    decide_at(cycle, user, $urandom_range(0, 63), random_error(), random_error());
  endtask

  // A decision that finds no tag must leave the port to the accesses right
  // behind it, whose reads then return with no delay.
  task automatic decide_nothing(int cycle, int user);
    decide_random(cycle, user);
    read(4 * 2, cycle + 1);
    read(4 * 2 + 1, cycle + 1);
  endtask

  function automatic int random_error();
    return $urandom_range(0, 4095) - 2048;
  endfunction

  task automatic read_user(int user);
    for (int word = 0; word < 4; word++)
      read(4 * user + word);
  endtask

  task automatic begin_run();
    reset_at = -1;
    release_at = 6;
    wait_to(10);
  endtask

  function automatic void report();
    $display("finger_tb %s: %0d slots, %0d beats, %0d reads, %0d updates checked in %0d cycles",
             test_name, slots_seen, beats_checked, reads_checked, updates_seen, now);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  task automatic finish_run();
    repeat (4) @(negedge clk);
    if (beat_expect.size() > 0 || update_expect.size() > 0 || read_queue.size() > 0)
      fail("outputs still due at the end of the run");
    report();
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // Power virus, the partition's share of the block's. The lead-in programs
  // all 64 users with the delay at the top of its range, then fills the
  // window while a few slots run. The virus period follows: 64 slots with
  // every user enabled and adapting, one weight update a slot, samples at
  // the fastest safe pace and the user-state port kept busy by accesses.
  // Power is taken over that period alone.
  localparam int VIRUS_CYCLES = 49152;
  localparam int VIRUS_DELAY = 1024;
  localparam int LEAD_SLOTS = 8;
  localparam int PERIOD_CYCLES = 64 * SLOT_CYCLES;
  localparam int DECIDE_AT = 290;

  // Users in pairs whose words are inverses, so that the load registers and
  // the user-state data pins swing in full from one slot to the next
  logic [63:0] pair_word [4];

  function automatic logic [63:0] virus_word(int user, int word);
    logic [63:0] value;
    if (user % 2 == 0)
      pair_word[word] = {$urandom, $urandom};
    value = user % 2 == 0 ? pair_word[word] : ~pair_word[word];
    case (word)
      0: value[58:48] = 11'(VIRUS_DELAY);
      1: if (value[62:48] == 15'd0) value[48] = 1'b1;
      2: begin
        if (value[41:0] == 42'd0) value[0] = 1'b1;
        if (value[56:42] == 15'd0) value[42] = 1'b1;
      end
      default: ;
    endcase
    return value;
  endfunction

  // Mask writes that leave each mask as it is, to a pair of users whose
  // masks are inverses, and in every other burst a read that walks all 256
  // user-state words
  task automatic queue_traffic();
    int user;
    user = 2 * $urandom_range(0, 31);
    write(4 * user + 3, FIELD_MASK, user_word[4*user+3]);
    write(4 * user + 7, FIELD_MASK, user_word[4*user+7]);
    if (traffic_burst % 2 == 0) begin
      read(traffic_read);
      traffic_read = (traffic_read + 1) % 256;
    end else begin
      write(4 * user + 3, FIELD_MASK, user_word[4*user+3]);
    end
    traffic_burst++;
  endtask

  task automatic run_workload();
    int  start;
    int  first_start;
    int  stream_chip;
    int  first_slot_end;
    int  updates_before;
    int  slots_ended;
    real start_ns;
    int  symbol_cycles;

    watchdog_cycles = VIRUS_CYCLES;
    hold_idle_data = 1'b1;
    sample_half_gap = FAST_HALF_GAP;
    sample_chip_gap = FAST_CHIP_GAP;
    begin_run();

    // lead-in: the lead slots' own chips first, then the rest of the window
    queue_swing(768, 258);
    queue_swing(2, 766);
    for (int user = 0; user < 64; user++)
      for (int word = 0; word < 4; word++)
        write(4 * user + word, FIELD_ALL, virus_word(user, word));
    write(ADAPT_ADDR, FIELD_ALL, '1);
    write(MU_ADDR, FIELD_ALL, 64'd8);
    settle();
    while (sample_queue.size() > 766 || sample_phase != 0)
      @(negedge clk);

    // The first slot after reset has no prefetched state, so ENABLE is
    // written only once that slot has taken its state as disabled.
    start = slot_at(now + 10, 64 - LEAD_SLOTS, 0, 0);
    write(ENABLE_ADDR, FIELD_ALL, '1, start);
    traffic_on = 1'b1;
    for (int lead = 1; lead < LEAD_SLOTS; lead++)
      start = slot_at(start + SLOT_CYCLES, 64 - LEAD_SLOTS + lead, 0, 0);

    // the virus period, with samples only outside the chips that it reads
    stream_chip = 258;
    updates_before = -1;
    first_slot_end = -1;
    for (int user = 0; user < 64; user++) begin
      start = slot_at(start + SLOT_CYCLES, user, 1, 1);
      wait_to(start);
      if (user == 0) begin
        first_start = start;
        start_ns = $realtime + period_ns / 2.0;
        updates_before = updates_seen;
        first_slot_end = slot_ends.size();
      end
      for (int chip = 0; chip < SLOT_CYCLES / (FAST_HALF_GAP + FAST_CHIP_GAP); chip++) begin
        queue_swing(stream_chip, 1);
        stream_chip = stream_chip == 1023 ? 258 : stream_chip + 1;
      end
      wait_to(start + 2);
      if (!(slot_enabled && slot_window))
        fail($sformatf("user %0d is not busy in the virus period", user));
      decide_random(start + DECIDE_AT, user);
    end
    wait_to(first_start + PERIOD_CYCLES);
    traffic_on = 1'b0;
    settle();

    // every update's weights
    for (int user = 0; user < 64; user++) begin
      read(4 * user);
      read(4 * user + 1);
    end
    settle();

    slots_ended = slot_ends.size() - first_slot_end;
    if (slots_ended != 64)
      fail($sformatf("%0d of the virus period's 64 slots sent their last beat", slots_ended));
    if (updates_seen - updates_before != 64)
      fail($sformatf("%0d weight updates in the virus period, 64 due", updates_seen - updates_before));
    if (slots_ended >= 2) begin
      symbol_cycles = int'($ceil(64.0 * real'(slot_ends[$] - slot_ends[first_slot_end]) / real'(slots_ended - 1)));
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
      if (symbol_cycles > PERIOD_CYCLES)
        fail($sformatf("symbol_cycles %0d exceeds %0d", symbol_cycles, PERIOD_CYCLES));
    end
    $display("FIGURE virus_start_ns %.1f", start_ns);
    $display("FIGURE virus_end_ns %.1f", start_ns + PERIOD_CYCLES * period_ns);
    if (now > VIRUS_CYCLES)
      fail($sformatf("the virus ran %0d cycles, more than %0d", now, VIRUS_CYCLES));
    $display("FIGURE cycles %0d", now);
  endtask

  // ---------------------------------------------------------------------

  // Every kind of cfg_ access with no slot running: field masks on each
  // word, the three registers, unused addresses, bursts and read order.
  task automatic run_access();
    int          users [5];
    logic [63:0] value;

    begin_run();
    read(ENABLE_ADDR);
    read(ADAPT_ADDR);
    read(MU_ADDR);
    read('h103);
    settle();

    // whole words
    users = '{0, 1, 33, 62, 63};
    foreach (users[index])
      program_user(users[index]);
    foreach (users[index])
      read_user(users[index]);
    settle();

    // each field mask on each word, write then read in one burst
    for (int word = 0; word < 4; word++)
      for (int field = 0; field < 16; field++) begin
        int user;
        user = users[$urandom_range(0, 4)];
        write(4 * user + word, 4'(field), {$urandom, $urandom});
        read(4 * user + word);
        if (field % 3 == 0)
          read(4 * users[$urandom_range(0, 4)] + $urandom_range(0, 3));
      end
    settle();

    // registers are written whole, whatever FIELDS says
    write(ENABLE_ADDR, 4'd0, {$urandom, $urandom});
    read(ENABLE_ADDR);
    write(ADAPT_ADDR, 4'($urandom), {$urandom, $urandom});
    read(ADAPT_ADDR);
    write(MU_ADDR, 4'd0, {$urandom, $urandom});
    read(MU_ADDR);
    write(MU_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_FFE3);
    read(MU_ADDR);
    settle();

    // unused finger addresses read 0 and change nothing
    foreach (users[index])
      read_user(users[index]);
    for (int step = 0; step < 8; step++) begin
      int addr;
      addr = step == 0 ? 'h103 : step == 1 ? 'h1FF : step == 2 ? 'h1FC : $urandom_range('h103, 'h1FF);
      write(addr, FIELD_ALL, {$urandom, $urandom});
      read(addr);
    end
    read(ENABLE_ADDR);
    read(ADAPT_ADDR);
    read(MU_ADDR);
    read_user(0);
    read_user(63);
    settle();

    // random traffic as fast as ready allows
    for (int step = 0; step < 120; step++) begin
      int user;
      int pick;
      user = users[$urandom_range(0, 4)];
      pick = $urandom_range(0, 9);
      if (pick < 5)
        write(4 * user + $urandom_range(0, 3), 4'($urandom), {$urandom, $urandom});
      else if (pick < 8)
        read(4 * user + $urandom_range(0, 3));
      else if (pick == 8)
        write(ENABLE_ADDR + $urandom_range(0, 2), 4'($urandom), {$urandom, $urandom});
      else
        read(ENABLE_ADDR + $urandom_range(0, 3));
      if ($urandom_range(0, 5) == 0)
        repeat ($urandom_range(1, 12)) @(negedge clk);
    end
    settle();
    foreach (users[index])
      read_user(users[index]);
    settle();
  endtask

  // ---------------------------------------------------------------------

  // Slots back to back and with gaps, window flags at their limits, the
  // state a slot takes around the prefetch, write-back rules and users out
  // of order.
  task automatic run_slots();
    int start;
    int user;
    int special_delay [16];

    begin_run();
    fill_window(0, 1024);

    // delays at the window limits for users 1 to 7
    special_delay = '{-1, 0, 1, 1024, 511, 512, 1023, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    for (user = 0; user < 24; user++)
      program_user(user, user < 16 ? special_delay[user] : -1);
    for (user = 38; user < 44; user++)
      program_user(user);
    for (user = 60; user < 64; user++)
      program_user(user);
    write(ENABLE_ADDR, FIELD_ALL, 64'hB000_0E00_00EF_EFFE);
    write(ADAPT_ADDR, FIELD_ALL, {$urandom, $urandom});
    settle();

    // user 0 is disabled, as the first slot after reset must be
    start = slot_at(now + 4, 0, 3, 3);

    // users 1 to 11 back to back, each slot with its own traffic
    for (user = 1; user <= 11; user++) begin
      int fill;
      int period;
      fill = user == 3 || user == 6 ? 1 : user == 4 || user == 5 ? 2 : user == 7 ? 0 : 3;
      period = $urandom_range(0, 3);
      start = slot_at(start + SLOT_CYCLES, user, period, fill);
      wait_to(start + 30);

      // The next user's weights and mask before its prefetch must stay out
      // of this slot, whose load registers are live until the last beat.
      write(4 * (user + 1), FIELD_WEIGHTS, random_word(0));
      write(4 * (user + 1) + 3, FIELD_MASK, random_word(3));
      write(4 * (user + 1) + 1, FIELD_WEIGHTS | FIELD_CODE, random_word(1));
      wait_to(start + 70);
      write(4 * user + $urandom_range(0, 1), FIELD_WEIGHTS, {$urandom, $urandom});
      write(4 * user + 3, FIELD_MASK, random_word(3));
      read(4 * (user + 2) + $urandom_range(0, 3));

      // write-back rules
      wait_to(start + 150);
      case (user)
        8:  write(4 * user + 2, FIELD_CODE, random_word(2));
        9:  write(ENABLE_ADDR, FIELD_ALL, enable_ref & ~(64'd1 << user));
        10: write(4 * user + 1, FIELD_WEIGHTS | FIELD_DELAY | FIELD_MASK, random_word(1));
        11: write(4 * user + 3, FIELD_ALL, random_word(3));
        default: ;
      endcase
      wait_to(start + 200);
      read(4 * (user + 3) + $urandom_range(0, 3));
      read(4 * (user - 1) + 1);
      read(4 * (user - 1) + 2);

      // After the prefetch every write to the next user lands in the copy
      // the next slot takes, with its field mask.
      wait_to(start + 262);
      read(4 * ((user + 5) % 64) + $urandom_range(0, 3));
      wait_to(start + 278);
      write(4 * (user + 1) + $urandom_range(0, 3), 4'($urandom), random_word(0) & ~64'h07FF_0000_0000_0000);
      wait_to(start + 290);
      write(4 * (user + 1) + $urandom_range(0, 3), 4'($urandom), random_word(1) & ~64'h07FF_0000_0000_0000);
      write(4 * (user + 1) + $urandom_range(0, 3), 4'($urandom), random_word(2) & ~64'h07FF_0000_0000_0000);
      if (user == 9)
        write(ENABLE_ADDR, FIELD_ALL, enable_ref | (64'd1 << user));
      wait_to(start + 330);
      write(4 * (user + 1), FIELD_DELAY, random_word(0));
      write(4 * (user + 1) + 1, FIELD_CODE, random_word(1));
      write(4 * (user + 1) + 2, FIELD_CODE, random_word(2));

      // the last cycles that count, and the first that does not
      settle();
      if (user % 3 == 0) begin
        write(4 * (user + 1) + 3, FIELD_MASK, random_word(3), start + SLOT_CYCLES - 2);
        write(4 * (user + 1), FIELD_WEIGHTS, random_word(0), start + SLOT_CYCLES - 1);
      end else if (user % 3 == 1) begin
        write(4 * (user + 1), FIELD_WEIGHTS, random_word(0), start + SLOT_CYCLES - 2);
      end else begin
        write(4 * (user + 1) + 2, FIELD_CODE, random_word(2), start + SLOT_CYCLES - 1);
      end
    end

    // user 12 enabled in its own slot runs disabled, with no write-back
    start = slot_at(start + SLOT_CYCLES, 12, 3, 3);
    wait_to(start + 60);
    write(ENABLE_ADDR, FIELD_ALL, enable_ref | (64'd1 << 12) | (64'd1 << 13));
    wait_to(start + 100);
    write(4 * 13, FIELD_DELAY, random_word(0, 1));

    // a code write after the write-back stands
    start = slot_at(start + SLOT_CYCLES, 13, 0, 3);
    wait_to(start + 275);
    write(4 * 13 + 1, FIELD_CODE, random_word(1));
    settle();

    // gaps: 120 cycles, then 700 with the slot timer idle
    start = slot_at(start + SLOT_CYCLES + 120, 14, 1, 3);
    wait_to(start + 500);
    write(4 * 15, FIELD_WEIGHTS | FIELD_DELAY, random_word(0));
    write(4 * 15 + 3, FIELD_MASK, random_word(3));
    start = slot_at(start + SLOT_CYCLES + 700, 15, 2, 3);
    wait_to(start + 300);
    write(4 * 16 + 2, FIELD_CODE, random_word(2));
    settle();

    // out of order: jumps go to disabled users, whose slots need no state
    start = slot_at(start + SLOT_CYCLES + 1, 40, 3, 3);
    wait_to(start + 320);
    write(4 * 41 + 1, FIELD_ALL, random_word(1));
    start = slot_at(start + SLOT_CYCLES, 41, 0, 3);
    start = slot_at(start + SLOT_CYCLES + 33, 20, 1, 3);
    start = slot_at(start + SLOT_CYCLES, 21, 2, 3);
    start = slot_at(start + SLOT_CYCLES, 30, 3, 3);

    // wrap from user 63 to user 0
    start = slot_at(start + SLOT_CYCLES, 62, 3, 3);
    wait_to(start + 100);
    write(ENABLE_ADDR, FIELD_ALL, enable_ref | 64'd1);
    start = slot_at(start + SLOT_CYCLES, 63, 0, 3);
    wait_to(start + 300);
    write(4 * 0 + 0, FIELD_ALL, random_word(0, 777));
    write(4 * 0 + 3, FIELD_ALL, random_word(3));
    start = slot_at(start + SLOT_CYCLES, 0, 1, 2);
    start = slot_at(start + SLOT_CYCLES, 1, 2, 3);
    wait_to(start + SLOT_CYCLES - 10);
    settle();

    // code states after the write-backs
    for (user = 0; user < 24; user++) begin
      read(4 * user + 1);
      read(4 * user + 2);
    end
    read(4 * 41 + 1);
    read(4 * 41 + 2);
    read(4 * 63 + 1);
    read(4 * 63 + 2);
    settle();
  endtask

  // ---------------------------------------------------------------------

  // Decisions against tags that are valid, stale, cleared by flag changes or
  // held by another user, writes during an update, and the updated weights
  // in later slots.
  localparam logic [63:0] UPDATE_USERS = 64'h3_FFFF_FFFE & ~(64'd1 << 5) & ~(64'd1 << 23) & ~(64'd1 << 24);


  task automatic run_update();
    int start;
    int user;

    begin_run();
    fill_window(0, 1024);
    for (user = 0; user < 34; user++)
      program_user(user);
    write(ENABLE_ADDR, FIELD_ALL, UPDATE_USERS);
    write(ADAPT_ADDR, FIELD_ALL, UPDATE_USERS & ~(64'd1 << 12));
    write(MU_ADDR, FIELD_ALL, 64'd6);
    settle();

    start = slot_at(now + 4, 0);

    // in the user's own slot, then once more for the used region
    start = slot_at(start + SLOT_CYCLES, 1);
    decide_random(start + 300, 1);
    start = slot_at(start + SLOT_CYCLES, 2, 2, 3);
    decide_nothing(start + 150, 1);
    wait_to(start + 280);
    read(4 * 1);
    read(4 * 1 + 1);

    // in the next slot, whose user is in the next group of four
    start = slot_at(start + SLOT_CYCLES, 3, 1, 3);
    start = slot_at(start + SLOT_CYCLES, 4, 0, 3);
    decide_random(start + 60, 3);

    // two slots on, past a disabled user whose slot tags nothing
    start = slot_at(start + SLOT_CYCLES, 5);
    start = slot_at(start + SLOT_CYCLES, 6);
    decide_random(start + 100, 4);
    decide_nothing(start + 240, 5);

    // weights or delay written after the slot began: no update
    start = slot_at(start + SLOT_CYCLES, 7);
    wait_to(start + 280);
    write(4 * 7 + 1, FIELD_WEIGHTS, {$urandom, $urandom});
    decide_nothing(start + 330, 7);
    start = slot_at(start + SLOT_CYCLES, 8);
    wait_to(start + 280);
    write(4 * 8, FIELD_DELAY, random_word(0));
    decide_nothing(start + 330, 8);

    // fields that keep the tag: none on word 0, codes on word 1, words 2 and 3
    start = slot_at(start + SLOT_CYCLES, 9);
    wait_to(start + 280);
    write(4 * 9, FIELD_CODE | FIELD_MASK, {$urandom, $urandom});
    write(4 * 9 + 1, FIELD_CODE | FIELD_DELAY, random_word(1));
    write(4 * 9 + 2, FIELD_ALL, random_word(2));
    write(4 * 9 + 3, FIELD_ALL, random_word(3));
    decide_random(start + 340, 9);

    // bitmap writes that leave the user's bits keep its tag
    start = slot_at(start + SLOT_CYCLES, 10);
    wait_to(start + 280);
    write(ENABLE_ADDR, FIELD_ALL, enable_ref ^ (64'd1 << 40));
    write(ADAPT_ADDR, FIELD_ALL, adapt_ref ^ (64'd1 << 41));
    decide_random(start + 340, 10);

    // ADAPT cleared and set again: no update
    start = slot_at(start + SLOT_CYCLES, 11);
    wait_to(start + 280);
    write(ADAPT_ADDR, FIELD_ALL, adapt_ref & ~(64'd1 << 11));
    write(ADAPT_ADDR, FIELD_ALL, adapt_ref);
    decide_nothing(start + 340, 11);

    // ADAPT low in the slot, then a window not yet valid
    start = slot_at(start + SLOT_CYCLES, 12);
    decide_nothing(start + 300, 12);
    start = slot_at(start + SLOT_CYCLES, 13, 3, 0);
    decide_nothing(start + 300, 13);

    // writes during the update: weights, delay and flags drop it, codes do not
    start = slot_at(start + SLOT_CYCLES, 14);
    decide_random(start + 290, 14);
    wait_to(start + 330);
    write(4 * 14, FIELD_WEIGHTS, {$urandom, $urandom});
    start = slot_at(start + SLOT_CYCLES, 15);
    decide_random(start + 290, 15);
    wait_to(start + 330);
    write(4 * 15 + 1, FIELD_CODE, random_word(1));
    write(4 * 15 + 2, FIELD_CODE, random_word(2));
    start = slot_at(start + SLOT_CYCLES, 16);
    decide_random(start + 290, 16);
    wait_to(start + 330);
    write(4 * 16, FIELD_DELAY, random_word(0));
    start = slot_at(start + SLOT_CYCLES, 17);
    decide_random(start + 290, 17);
    wait_to(start + 330);
    write(ENABLE_ADDR, FIELD_ALL, enable_ref ^ (64'd1 << 50));
    start = slot_at(start + SLOT_CYCLES, 18);
    decide_random(start + 290, 18);
    wait_to(start + 330);
    write(ENABLE_ADDR, FIELD_ALL, enable_ref & ~(64'd1 << 18));
    write(ENABLE_ADDR, FIELD_ALL, enable_ref);

    // Region 3 keeps user 19's valid tag through two jumps, so decisions
    // for users 43 and 23, which share the region, find nothing.
    start = slot_at(start + SLOT_CYCLES, 19);
    start = slot_at(start + SLOT_CYCLES, 44);
    decide_nothing(start + 20, 43);
    start = slot_at(start + SLOT_CYCLES, 45);
    start = slot_at(start + SLOT_CYCLES, 24);
    decide_nothing(start + 20, 23);
    decide_nothing(start + 200, 24);

    // region retagged during the update by a jump to a user of that region
    start = slot_at(start + SLOT_CYCLES, 25);
    decide_random(start + 330, 25);
    start = slot_at(start + SLOT_CYCLES, 41);

    // saturation with MU at 0 and full-scale errors
    start = slot_at(start + SLOT_CYCLES, 5);
    wait_to(start + 300);
    write(MU_ADDR, FIELD_ALL, 64'd0);
    start = slot_at(start + SLOT_CYCLES, 6);
    decide_at(start + 300, 6, 0, 2047, -2048);
    start = slot_at(start + SLOT_CYCLES, 7);
    decide_at(start + 300, 7, 63, -2048, 2047);

    // later slots of updated users take the written weights
    start = slot_at(start + SLOT_CYCLES, 0);
    wait_to(start + 100);
    write(MU_ADDR, FIELD_ALL, 64'd9);
    for (user = 1; user <= 4; user++)
      start = slot_at(start + SLOT_CYCLES, user);
    decide_random(start + 300, 4);
    start = slot_at(start + SLOT_CYCLES, 5);
    start = slot_at(start + SLOT_CYCLES, 6);
    start = slot_at(start + SLOT_CYCLES, 7);
    wait_to(start + SLOT_CYCLES);
    settle();
    for (user = 0; user < 34; user++) begin
      read(4 * user);
      read(4 * user + 1);
    end
    settle();
  endtask

  // ---------------------------------------------------------------------

  // rst_n in mid-slot, mid-update, between the two writes of a write-back
  // and of an update, with accesses in flight and with every valid held
  // high, each followed by traffic in the first cycles after it ends.
  task automatic run_reset();
    int start;
    int user;
    int decided;
    int first;

    begin_run();
    fill_window(0, 1024);
    for (user = 0; user < 20; user++)
      program_user(user);
    write(ENABLE_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_FFFE);
    write(ADAPT_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_FFFE);
    write(MU_ADDR, FIELD_ALL, 64'd5);
    settle();

    // mid-slot, then a slot and a decision in the first cycle after it and
    // an access as soon as ready rises
    start = slot_at(now + 4, 0);
    start = slot_at(start + SLOT_CYCLES, 1, 0, 3);
    reset_for(start + 100, 4);
    wait_to(start + 103);
    start = slot_at(start + 104, 5);
    decide_nothing(start, 63);
    read(ENABLE_ADDR, start + 1);
    read(ADAPT_ADDR);
    read(MU_ADDR);
    read(4 * 1 + 1);
    read(4 * 1 + 2);
    settle();
    write(ENABLE_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_FFFE);
    write(ADAPT_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_FFFE);
    write(MU_ADDR, FIELD_ALL, 64'd5);

    // mid-update, while the correlator runs
    start = slot_at(start + SLOT_CYCLES, 6);
    decide_at(start + 300, 6, 5, random_error(), random_error());
    reset_for(start + 330, 2);
    wait_to(start + 339);
    start = slot_at(start + 340, 7);
    decide_nothing(start + 50, 6);
    read_user(6);
    settle();

    // mid-update, while the products are combined
    write(ENABLE_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_FF7E);
    write(ADAPT_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_FFFE);
    write(MU_ADDR, FIELD_ALL, 64'd5);
    start = slot_at(start + SLOT_CYCLES, 8);
    decide_at(start + 290, 8, 17, random_error(), random_error());
    reset_for(start + 290 + 95, 3);
    wait_to(start + 290 + 97);
    start = slot_at(start + 290 + 98, 9);
    decide_nothing(start + 10, 8);
    read_user(8);
    settle();

    // between the two words of a weight update
    write(ENABLE_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_FDFE);
    write(ADAPT_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_FFFE);
    write(MU_ADDR, FIELD_ALL, 64'd3);
    start = slot_at(start + SLOT_CYCLES, 10);
    decided = start + 300;
    decide_at(decided, 10, 33, random_error(), random_error());
    wait_to(decided + 20);
    reset_for(update_sent + UPDATE_LATENCY + 1, 3);
    wait_to(update_sent + UPDATE_LATENCY + 4);
    read_user(10);
    settle();

    // between the two words of a code-state write-back
    write(ENABLE_ADDR, FIELD_ALL, 64'hFFFF_FFFF_FFFF_F7FE);
    settle();
    start = slot_at(now + 4, 11);
    start = slot_at(start + SLOT_CYCLES, 12, 2, 3);
    reset_for(start + WRITEBACK_AT + 1, 5);
    wait_to(start + WRITEBACK_AT + 8);
    read_user(12);
    settle();

    // a burst of three writes, all still in flight at the reset
    first = now + 5;
    write(4 * 13, FIELD_ALL, random_word(0), first);
    write(4 * 13 + 1, FIELD_ALL, random_word(1), first);
    write(4 * 13 + 2, FIELD_ALL, random_word(2), first);
    reset_for(first + 3, 2);
    wait_to(first + 6);
    read_user(13);
    settle();

    // a read whose data has not returned
    first = now + 5;
    read(4 * 14 + 3, first);
    reset_for(first + 5, 1);
    wait_to(first + 7);
    read_user(14);
    settle();

    // every valid held high through a reset is ignored
    start = slot_at(now + 4, 14);
    wait_to(start + 299);
    hold_valids = 1'b1;
    reset_for(start + 301, 6);
    wait_to(start + 320);
    hold_valids = 1'b0;
    read_user(3);
    read(ENABLE_ADDR);
    settle();

    // reset after the prefetch, so the next slot runs as a first one, and
    // one cycle of reset inside a slot
    start = slot_at(now + 4, 15);
    reset_for(start + 300, 1);
    wait_to(start + 309);
    start = slot_at(start + 310, 16);
    wait_to(start + 20);
    write(ENABLE_ADDR, FIELD_ALL, 64'h0000_0000_0006_0000);
    start = slot_at(start + SLOT_CYCLES, 17, 1, 3);
    wait_to(start + 120);
    reset_for(start + 121, 1);
    wait_to(start + 130);
    write(ENABLE_ADDR, FIELD_ALL, 64'h0000_0000_0004_0000);
    start = slot_at(start + 200, 17, 2, 3);
    start = slot_at(start + SLOT_CYCLES, 18, 2, 3);
    wait_to(start + SLOT_CYCLES);
    settle();
    read_user(17);
    read_user(18);
    settle();
  endtask

  // ---------------------------------------------------------------------

  // A read holds cfg_ready low until its data has returned.
  task automatic run_read_hold();
    strict_read_ready = 1'b1;
    begin_run();
    program_user(2);
    settle();
    for (int step = 0; step < 6; step++) begin
      read(4 * 2 + step % 4);
      settle();
    end
    read(MU_ADDR);
    settle();
  endtask

  // ---------------------------------------------------------------------

  // A write queued behind a read of the same address waits for the read's
  // data, so the read returns the old word and the next read the new one.
  task automatic run_read_write();
    int first;
    int addr;

    strict_read_ready = 1'b1;
    begin_run();
    program_user(5);
    program_user(6);
    write(ADAPT_ADDR, FIELD_ALL, {$urandom, $urandom});
    settle();

    // read, write and read again in one burst
    for (int word = 0; word < 4; word++) begin
      read(4 * 5 + word);
      write(4 * 5 + word, FIELD_ALL, random_word(word));
      read(4 * 5 + word);
      settle();
    end
    for (addr = ENABLE_ADDR; addr <= MU_ADDR; addr++) begin
      read(addr);
      write(addr, FIELD_ALL, {$urandom, $urandom});
      read(addr);
      settle();
    end

    // each field mask, with the write behind the read in the same burst
    for (int field = 0; field < 16; field++) begin
      addr = 4 * 6 + field % 4;
      read(addr);
      write(addr, 4'(field), random_word(field % 4));
      settle();
      read(addr);
      settle();
    end

    // the write sent in the first cycle that ready is high after the read
    for (int word = 0; word < 4; word++) begin
      first = now + 4;
      read(4 * 6 + word, first);
      write(4 * 6 + word, FIELD_ALL, random_word(word), first + 2);
      read(4 * 6 + word, first + 2);
      settle();
    end
    first = now + 4;
    read(MU_ADDR, first);
    write(MU_ADDR, FIELD_ALL, 64'd3, first + 2);
    read(MU_ADDR, first + 2);
    settle();

    // two reads with a write between them, all to one word
    read(4 * 5 + 1);
    write(4 * 5 + 1, FIELD_WEIGHTS, random_word(1));
    read(4 * 5 + 1);
    read(4 * 5 + 1);
    write(4 * 5 + 1, FIELD_CODE, random_word(1));
    read(4 * 5 + 1);
    settle();
  endtask

  // Reads back to back in bursts of two and three, to user state and to the
  // registers. Each burst after the first goes out as soon as ready rises.
  task automatic run_read_burst();
    int addr;

    strict_read_ready = 1'b1;
    begin_run();
    program_user(9);
    program_user(10);
    write(ENABLE_ADDR, FIELD_ALL, {$urandom, $urandom});
    write(ADAPT_ADDR, FIELD_ALL, {$urandom, $urandom});
    write(MU_ADDR, FIELD_ALL, 64'd11);
    settle();

    // single bursts of two and three
    for (int step = 0; step < 12; step++) begin
      repeat (2 + step % 2) begin
        addr = $urandom_range(0, 9);
        read(addr < 8 ? 4 * 9 + addr : ENABLE_ADDR + $urandom_range(0, 3));
      end
      settle();
    end

    // one word three times, then a register three times
    repeat (3)
      read(4 * 10 + 2);
    settle();
    repeat (3)
      read(MU_ADDR);
    settle();

    // a long queue of reads, sent in bursts of three as ready allows
    for (int step = 0; step < 30; step++) begin
      addr = $urandom_range(0, 11);
      read(addr < 8 ? 4 * 9 + addr : ENABLE_ADDR + addr - 8);
    end
    settle();
  endtask

  // rst_n in each cycle from the one after a read's cfg_valid to the one
  // after the return of a second read behind it. A read that the reset cuts
  // is dropped, and the reads queued behind go out as soon as ready rises.
  task automatic run_read_reset();
    int first;

    strict_read_ready = 1'b1;
    begin_run();
    program_user(20);
    program_user(21);
    settle();

    for (int offset = 1; offset <= 11; offset++) begin
      write(MU_ADDR, FIELD_ALL, 64'(offset));
      settle();
      first = now + 5;
      read(4 * 20 + offset % 4, first);
      read(4 * 21 + offset % 4, first);
      reset_for(first + offset, 1 + offset % 3);
      wait_to(first + offset);
      read(MU_ADDR);
      read(4 * 20 + (offset + 1) % 4);
      settle();
    end
  endtask

  // Reads against the four port cycles of a weight update: its two reads
  // after the decision and its two writes. The update goes first, so a read
  // that meets it is performed later and returns the word as the update left
  // it, and cfg_ready stays low until the read's data has returned.
  localparam logic [63:0] MEET_USERS = 64'hFE;

  task automatic run_read_update();
    int start;
    int decided;
    int first_write;

    strict_read_ready = 1'b1;
    meet_update = 1'b1;
    sample_half_gap = FAST_HALF_GAP;
    sample_chip_gap = FAST_CHIP_GAP;
    begin_run();
    fill_window(0, 258);
    for (int user = 0; user < 9; user++)
      program_user(user, 0);
    write(ENABLE_ADDR, FIELD_ALL, MEET_USERS);
    write(ADAPT_ADDR, FIELD_ALL, MEET_USERS);
    write(MU_ADDR, FIELD_ALL, 64'd5);
    settle();

    // user 0 is disabled, as the first slot after reset must be
    start = slot_at(now + 4, 0);

    for (int user = 1; user <= 7; user++) begin
      start = slot_at(start + SLOT_CYCLES, user);
      decided = start + 300;
      first_write = decided + UPDATE_LATENCY;
      decide_random(decided, user);
      case (user)
        // both of the update's reads, by a burst of two
        1: begin
          read(4 * user, decided);
          read(4 * user + 1, decided);
        end
        // its second read alone
        2: read(4 * user + 1, decided + 1);
        // the cycle before its first read
        3: read(4 * user, decided - 1);
        // its first write
        4: read(4 * user, first_write - 3);
        // its second write
        5: read(4 * user + 1, first_write - 2);
        // the cycle before its first write, with a read of the other word
        // behind it
        6: begin
          read(4 * user + 1, first_write - 4);
          read(4 * user, first_write - 4);
        end
        // both writes, by a burst of three ending in a register read
        default: begin
          read(4 * user, first_write - 3);
          read(4 * user + 1, first_write - 3);
          read(MU_ADDR, first_write - 3);
        end
      endcase
    end
    wait_to(start + SLOT_CYCLES);
    settle();

    for (int user = 1; user <= 7; user++) begin
      read(4 * user);
      read(4 * user + 1);
    end
    settle();
    if (updates_seen != 7)
      fail($sformatf("%0d weight updates, 7 due", updates_seen));
  endtask

  // A decision while the update of the previous one runs is ignored.
  task automatic run_busy();
    int start;
    allow_busy_decision = 1'b1;
    begin_run();
    fill_window(0, 1024);
    for (int user = 0; user < 4; user++)
      program_user(user);
    write(ENABLE_ADDR, FIELD_ALL, 64'hE);
    write(ADAPT_ADDR, FIELD_ALL, 64'hE);
    write(MU_ADDR, FIELD_ALL, 64'd4);
    settle();
    start = slot_at(now + 4, 0);
    start = slot_at(start + SLOT_CYCLES, 1);
    start = slot_at(start + SLOT_CYCLES, 2);
    decide_at(start + 10, 1, 3, random_error(), random_error());
    decide_at(start + 300, 2, 7, random_error(), random_error());
    decide_at(start + 340, 2, 9, random_error(), random_error());
    wait_to(start + SLOT_CYCLES + 200);
    read_user(1);
    read_user(2);
    settle();
  endtask

  // The update of the prefetched next user lands in the copy its slot takes.
  // Users must come out of order for its decision to stay within 768 cycles
  // of its last beat.
  task automatic run_forward_update();
    int start;
    allow_late_decision = 1'b1;
    begin_run();
    fill_window(0, 1024);
    for (int user = 0; user < 8; user++)
      program_user(user);
    write(ENABLE_ADDR, FIELD_ALL, 64'h30);
    write(ADAPT_ADDR, FIELD_ALL, 64'h30);
    write(MU_ADDR, FIELD_ALL, 64'd3);
    settle();
    start = slot_at(now + 4, 3);
    start = slot_at(start + SLOT_CYCLES, 4);
    start = slot_at(start + SLOT_CYCLES, 5);
    wait_to(start + 100);
    write(ENABLE_ADDR, FIELD_ALL, 64'h20);
    start = slot_at(start + SLOT_CYCLES, 4);
    decide_at(start + 200, 5, 11, random_error(), random_error());
    start = slot_at(start + SLOT_CYCLES, 5);
    wait_to(start + SLOT_CYCLES);
    settle();
    read_user(5);
    settle();
  endtask

  // ---------------------------------------------------------------------

  // ADAPT, MU and the unused finger addresses ignore FIELDS, so a write to
  // one of them with FIELDS bit 2 set is no code-state write, even where its
  // address bits 7:2 name the user whose slot is running (user 0 for ADAPT
  // and MU). The slot's code states are written back as usual.
  task automatic register_write_in_slot(int start, int offset, int addr, logic [3:0] field,
                                        logic [63:0] data);
    write(addr, field, data, start + offset - PERFORM_LATENCY);
    wait_to(start + WRITEBACK_AT + 2);
    if (last_perform != start + offset)
      fail($sformatf("bench's write to %03h was performed in cycle %0d of the slot, not %0d",
                     addr, last_perform - start, offset));
    if (!slot_writeback)
      fail($sformatf("bench gives user %0d's slot no write-back", slot_user));
  endtask

  task automatic run_register_writeback();
    int start;

    sample_half_gap = FAST_HALF_GAP;
    sample_chip_gap = FAST_CHIP_GAP;
    begin_run();
    for (int user = 0; user < 64; user++)
      program_user(user, 0);
    write(ADAPT_ADDR, FIELD_ALL, {$urandom, $urandom});
    fill_window(0, 258);
    settle();

    start = slot_at(now + 4, 62);
    write(ENABLE_ADDR, FIELD_ALL, '1, start);
    start = slot_at(start + SLOT_CYCLES, 63);

    // ADAPT, its value unchanged, early in user 0's slot
    start = slot_at(start + SLOT_CYCLES, 0);
    register_write_in_slot(start, 40, ADAPT_ADDR, FIELD_CODE, adapt_ref);

    // unused addresses at words 1 and 2 of the running user, the second in
    // the last cycle before the write-back
    start = slot_at(start + SLOT_CYCLES, 1);
    register_write_in_slot(start, 150, 'h100 + 4 * 1 + 1, FIELD_CODE, {$urandom, $urandom});
    start = slot_at(start + SLOT_CYCLES, 2);
    register_write_in_slot(start, WRITEBACK_AT - 1, 'h100 + 4 * 2 + 2, FIELD_ALL, {$urandom, $urandom});
    for (int user = 0; user < 3; user++) begin
      read(4 * user + 1);
      read(4 * user + 2);
    end

    // MU in user 0's slot once more, reached through a disabled user 63
    write(ENABLE_ADDR, FIELD_ALL, ~(64'd1 << 63));
    start = slot_at(start + SLOT_CYCLES, 63);
    start = slot_at(start + SLOT_CYCLES, 0);
    register_write_in_slot(start, 200, MU_ADDR, FIELD_CODE, 64'd7);
    wait_to(start + SLOT_CYCLES - 10);
    settle();

    read(4 * 0 + 1);
    read(4 * 0 + 2);
    read(4 * 63 + 1);
    read(4 * 63 + 2);
    read(ADAPT_ADDR);
    read(MU_ADDR);
    settle();
  endtask

  // ---------------------------------------------------------------------

  // rst_n after a slot's prefetch leaves the next user's words in the load
  // registers. ENABLE is written in the first cycle that cfg_ready allows
  // and performed before the first slot after the reset takes its state,
  // which must still run as for a disabled user and write nothing back.
  task automatic run_first_slot();
    int start;
    int user;

    sample_half_gap = FAST_HALF_GAP;
    sample_chip_gap = FAST_CHIP_GAP;
    begin_run();
    for (user = 0; user < 12; user++)
      program_user(user, 0);
    fill_window(0, 514);
    settle();

    start = slot_at(now + 4, 8);
    write(ENABLE_ADDR, FIELD_ALL, '1, start);
    start = slot_at(start + SLOT_CYCLES, 9);

    // Slot 0 starts in cycle 3 after the release, then in cycle 4, and the
    // user after it runs as usual from its prefetched state.
    for (int slot_delay = 3; slot_delay <= 4; slot_delay++) begin
      reset_for(start + 300, 2);
      wait_to(release_at);
      write(ENABLE_ADDR, FIELD_ALL, '1, release_at + 1);
      start = slot_at(release_at + slot_delay, 0, 0, 0);
      wait_to(start + 2);
      if (last_perform != release_at + 1 + PERFORM_LATENCY)
        fail($sformatf("bench's ENABLE write was performed in cycle %0d after the release, not %0d",
                       last_perform - release_at, 1 + PERFORM_LATENCY));
      start = slot_at(start + SLOT_CYCLES, 1, 0, 0);
      wait_to(start + 2);
      if (!slot_enabled)
        fail("bench's slot after the first one runs disabled");
    end
    wait_to(start + SLOT_CYCLES - 10);
    settle();

    read_user(0);
    read_user(1);
    read_user(2);
    read_user(10);
    settle();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "access";
    case (test_name)
      "workload":       run_workload();
      "access":         run_access();
      "slots":          run_slots();
      "update":         run_update();
      "reset":          run_reset();
      "read_hold":      run_read_hold();
      "read_write":     run_read_write();
      "read_burst":     run_read_burst();
      "read_reset":     run_read_reset();
      "read_update":    run_read_update();
      "busy":           run_busy();
      "forward_update": run_forward_update();
      "register_writeback": run_register_writeback();
      "first_slot":     run_first_slot();
      default:          fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
