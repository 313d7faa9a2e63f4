// Unit bench for rake_finger: drives the partition ports as rake_top would and
// checks bf_ beats, weight updates and read-backs against the plan's arithmetic

module finger_tb;

  parameter int NUM_MULT = 8;
  parameter int PERIODS = 4;
  parameter int SEED = 1;
  parameter int DECISION_DELAY = 300;
  parameter bit RACES = 1;
  parameter bit SECOND_DECISION = 0;
  parameter int RESET_AT = 0;

  localparam int CYCLES_PER_CHIP = 96;
  localparam int CYCLES_PER_SLOT = 384;
  localparam int SLOTS_PER_PERIOD = 64;
  localparam int CYCLES_PER_PERIOD = 24576;
  localparam int ENABLE_CYCLE = 63 * CYCLES_PER_SLOT + 100;

  // sts_update after dec_valid with the user-state port free
  localparam int UPDATE_LATENCY = NUM_MULT == 5 ? 102 : NUM_MULT == 8 ? 90 : NUM_MULT == 12 ? 88 : 0;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_half = 1'b0;
  logic        smp_bank = 1'b0;
  logic [8:0]  smp_addr = '0;
  logic [31:0] smp_data = '0;
  logic        seq_start = 1'b0;
  logic [5:0]  seq_user = '0;
  logic [1:0]  seq_period = '0;
  logic [1:0]  seq_fill = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [3:0]  cfg_field = '0;
  logic [63:0] cfg_wdata = '0;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [63:0] cfg_rdata;
  logic        bf_valid;
  logic [15:0] bf_re;
  logic [15:0] bf_im;
  logic        bf_window;
  logic        bf_enable;
  logic        dec_valid = 1'b0;
  logic [5:0]  dec_user = '0;
  logic [5:0]  dec_index = '0;
  logic [11:0] dec_err_re = '0;
  logic [11:0] dec_err_im = '0;
  logic        sts_update;
  logic [3:0]  scan_out;

  rake_finger #(
    .NUM_MULT (NUM_MULT)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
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

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // reference arithmetic

  function automatic int signed_part(logic [63:0] value, int low, int width);
    logic [63:0] field;
    field = value >> low;
    field = field & ((64'd1 << width) - 1);
    if (field[width-1])
      return int'(field) - (1 << width);
    return int'(field);
  endfunction

  function automatic int saturate(int value, int width);
    int top;
    top = (1 << (width - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic logic [41:0] step_long(logic [41:0] state);
    return {state[40:0], ^(state & 42'h3DC83D9C540)};
  endfunction

  function automatic logic [14:0] step_pn(logic [14:0] state, logic [14:0] taps);
    return {state[13:0], ^(state & taps)};
  endfunction

  // samples from a fixed hash of the half-chip count
  function automatic logic [31:0] sample_value(int half_chip);
    logic [31:0] hash;
    hash = 32'(half_chip) * 32'h9E3779B1 + 32'(SEED) * 32'h85EBCA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A2D39;
    hash = hash ^ (hash >> 15);
    return hash;
  endfunction

  function automatic logic [63:0] chip_word(int chip);
    return {sample_value(2 * chip + 1), sample_value(2 * chip)};
  endfunction

  // user state as software and the update left it
  logic [63:0] words [256];
  logic [63:0] enable_bits = '0;
  logic [63:0] adapt_bits = '0;
  int          mu = 16;

  // Walsh-buffer regions
  int          region_user [4];
  bit          region_valid [4];
  int          region_chips [4][64][8];

  // expected beats in order
  int          expected_re [$];
  int          expected_im [$];
  bit          expected_check [$];
  bit          expected_window [$];
  bit          expected_enable [$];

  // decisions to send
  int          decision_cycle [$];
  int          decision_user_queue [$];
  int          decision_index_queue [$];
  int          decision_re_queue [$];
  int          decision_im_queue [$];

  // code-state write-back of the current slot
  localparam int WRITEBACK_TIME = 264;
  bit          writeback_pending = 0;
  int          writeback_user;
  int          writeback_cycle;
  logic [41:0] writeback_long;
  logic [14:0] writeback_pn_i;
  logic [14:0] writeback_pn_q;

  int          errors = 0;
  int          slot_counter = 0;
  bit          corrupt = 0;
  int          seed_state = SEED;
  int          second_decision_cycle = -1;
  bit          trace = 0;
  int          expected_updates = 0;
  int          seen_updates = 0;
  int          beats_checked = 0;
  int          first_beat_offset = -1;
  int          cycle = -1;
  int          decision_sent = -1;
  int          update_latency_min = 1 << 30;
  int          update_latency_max = 0;
  int          read_sent = -1;
  int          read_latency = -1;
  int          updates_port_free = 0;
  int          updates_port_held = 0;
  int          slot_starts [3] = '{-1000, -1000, -1000};

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  function automatic bit window_ok(int fill, int delay);
    return 256 * (fill - 3) + (delay >> 1) >= 0;
  endfunction

  // The decision comes up to 27 cycles early or 7 late, so that at each
  // NUM_MULT some first writes fall on the next slot's write-back or prefetch.
  function automatic int decision_offset(int slot);
    case (slot % 8)
      1: return -27;
      2: return -15;
      3: return -13;
      4: return -10;
      5: return 2;
      6: return 4;
      7: return 7;
      default: return 0;
    endcase
  endfunction

  // user-state port cycles held by a slot, counted from seq_start at the pin
  function automatic bit port_held(int at);
    int offset;
    for (int index = 0; index < 3; index++) begin
      offset = at - slot_starts[index];
      if (offset == 2 || offset == 3 || offset == 264 || offset == 265 || (offset >= 281 && offset <= 286))
        return 1;
    end
    return 0;
  endfunction

  // one slot: expected beats, region tag and code-state write-back
  task automatic run_reference_slot(int slot);
    int period;
    int user;
    int fill;
    int delay;
    int first;
    bit enabled;
    bit valid;
    logic [41:0] long_state;
    logic [41:0] long_mask;
    logic [14:0] pn_i;
    logic [14:0] pn_q;
    int walsh [4][64][2];
    int weights [4][2];
    period = slot / SLOTS_PER_PERIOD;
    user = slot % SLOTS_PER_PERIOD;
    fill = period > 3 ? 3 : period;
    enabled = enable_bits[user];
    delay = int'(words[4*user][58:48]);
    valid = enabled && window_ok(fill, delay);
    if (trace)
      $display("SLOT %0d %0d %0d %016h %016h %016h %016h", slot, enabled, fill, words[4*user], words[4*user+1], words[4*user+2], words[4*user+3]);
    long_state = words[4*user+2][41:0];
    pn_q = words[4*user+2][56:42];
    pn_i = words[4*user+1][62:48];
    long_mask = words[4*user+3][41:0];
    first = 256 * (period - 3) + (delay >> 1);
    for (int antenna = 0; antenna < 4; antenna++) begin
      weights[antenna][0] = signed_part(words[4*user + antenna/2], 24*(antenna%2), 12);
      weights[antenna][1] = signed_part(words[4*user + antenna/2], 24*(antenna%2) + 12, 12);
      for (int m = 0; m < 64; m++) begin
        walsh[antenna][m][0] = 0;
        walsh[antenna][m][1] = 0;
      end
    end

    // despread
    for (int j = 0; j < 256; j++) begin
      logic [31:0] on_time;
      logic [31:0] half_chip;
      int long_chip;
      int pn_i_chip;
      int pn_q_chip;
      if (valid) begin
        if (delay & 1) begin
          on_time = chip_word(first + j) >> 32;
          half_chip = chip_word(first + j + 1);
        end else begin
          on_time = chip_word(first + j);
          half_chip = chip_word(first + j) >> 32;
        end
        long_chip = ^(long_state & long_mask) ? -1 : 1;
        pn_i_chip = pn_i[14] ? -1 : 1;
        pn_q_chip = pn_q[14] ? -1 : 1;
        for (int antenna = 0; antenna < 4; antenna++) begin
          int i_on;
          int q_on;
          int i_half;
          int q_half;
          i_on = signed_part(on_time, 8*antenna, 4);
          q_on = signed_part(on_time, 8*antenna + 4, 4);
          i_half = signed_part(half_chip, 8*antenna, 4);
          q_half = signed_part(half_chip, 8*antenna + 4, 4);
          walsh[antenna][j/4][0] += long_chip * (pn_i_chip * i_on + pn_q_chip * q_half);
          walsh[antenna][j/4][1] += long_chip * (pn_i_chip * q_on - pn_q_chip * i_half);
        end
      end
      long_state = step_long(long_state);
      pn_i = step_pn(pn_i, 15'h42E2);
      pn_q = step_pn(pn_q, 15'h4F1C);
    end

    // beamform
    for (int m = 0; m < 64; m++) begin
      int real_sum;
      int imag_sum;
      real_sum = 0;
      imag_sum = 0;
      for (int antenna = 0; antenna < 4; antenna++) begin
        real_sum += weights[antenna][0] * walsh[antenna][m][0] + weights[antenna][1] * walsh[antenna][m][1];
        imag_sum += weights[antenna][0] * walsh[antenna][m][1] - weights[antenna][1] * walsh[antenna][m][0];
      end
      expected_re.push_back(enabled ? (real_sum >>> 6) : 0);
      expected_im.push_back(enabled ? (imag_sum >>> 6) : 0);
      expected_check.push_back(valid || !enabled);
      expected_window.push_back(valid);
      expected_enable.push_back(enabled);
    end

    // tag the region
    region_user[user % 4] = user;
    region_valid[user % 4] = valid && adapt_bits[user];
    for (int m = 0; m < 64; m++)
      for (int antenna = 0; antenna < 4; antenna++) begin
        region_chips[user % 4][m][2*antenna] = walsh[antenna][m][0];
        region_chips[user % 4][m][2*antenna+1] = walsh[antenna][m][1];
      end

    // states after 256 steps, written back late in the slot unless cancelled
    writeback_pending = enabled;
    writeback_user = user;
    writeback_cycle = slot * CYCLES_PER_SLOT + WRITEBACK_TIME;
    writeback_long = long_state;
    writeback_pn_i = pn_i;
    writeback_pn_q = pn_q;

    // a decision for every valid slot
    if (valid) begin
      decision_cycle.push_back(slot * CYCLES_PER_SLOT + 273 + DECISION_DELAY + decision_offset(slot));
      decision_user_queue.push_back(user);
      decision_index_queue.push_back($urandom_range(63, 0));
      decision_re_queue.push_back($urandom_range(4095, 0) - 2048);
      decision_im_queue.push_back($urandom_range(4095, 0) - 2048);
    end
  endtask

  // the weight update for one decision
  task automatic run_reference_update(int user, int index, int error_re, int error_im);
    int region;
    region = user % 4;
    if (!region_valid[region] || region_user[region] != user)
      return;
    if (trace)
      $display("UPDATE %0d %0d %0d %0d %0d %016h %016h", user, index, error_re, error_im, mu, words[4*user], words[4*user+1]);
    for (int antenna = 0; antenna < 4; antenna++) begin
      int z_re;
      int z_im;
      int scaled_re;
      int scaled_im;
      int d_re;
      int d_im;
      int w_re;
      int w_im;
      logic [63:0] word;
      z_re = 0;
      z_im = 0;
      for (int m = 0; m < 64; m++) begin
        int sign;
        sign = ^(6'(index) & 6'(m)) ? -1 : 1;
        z_re += sign * region_chips[region][m][2*antenna];
        z_im += sign * region_chips[region][m][2*antenna+1];
      end
      scaled_re = z_re >>> 2;
      scaled_im = z_im >>> 2;
      d_re = scaled_re * error_re + scaled_im * error_im;
      d_im = scaled_im * error_re - scaled_re * error_im;
      word = words[4*user + antenna/2];
      w_re = signed_part(word, 24*(antenna%2), 12);
      w_im = signed_part(word, 24*(antenna%2) + 12, 12);
      w_re = saturate(w_re + (d_re >>> mu), 12);
      w_im = saturate(w_im + (d_im >>> mu), 12);
      word[24*(antenna%2) +: 12] = 12'(w_re);
      word[24*(antenna%2) + 12 +: 12] = 12'(w_im);
      words[4*user + antenna/2] = word;
    end
    region_valid[region] = 0;
    expected_updates++;
    if (trace)
      $display("UPDATED %0d %016h %016h", user, words[4*user], words[4*user+1]);
  endtask

  function automatic void clear_tag(int user);
    if (region_user[user % 4] == user)
      region_valid[user % 4] = 0;
  endfunction

  // a finger-map write as the finger performs it
  task automatic reference_write(int addr, logic [3:0] field, logic [63:0] data);
    logic [63:0] change;
    change = '0;
    if (addr < 256) begin
      case (addr % 4)
        0: change = {{16{field[1]}}, {48{field[0]}}};
        1: change = {{16{field[2]}}, {48{field[0]}}};
        2: change = {64{field[2]}};
        default: change = {64{field[3]}};
      endcase
      words[addr] = (words[addr] & ~change) | (data & change);
      if ((addr % 4 == 0 && (field[0] || field[1])) || (addr % 4 == 1 && field[0]))
        clear_tag(addr / 4);
      if ((addr % 4 == 1 || addr % 4 == 2) && field[2] && writeback_user == addr / 4)
        writeback_pending = 0;
    end else if (addr == 'h100) begin
      for (int user = 0; user < 64; user++)
        if (enable_bits[user] != data[user])
          clear_tag(user);
      enable_bits = data;
    end else if (addr == 'h101) begin
      for (int user = 0; user < 64; user++)
        if (adapt_bits[user] != data[user])
          clear_tag(user);
      adapt_bits = data;
    end else if (addr == 'h102) begin
      mu = int'(data[4:0]);
    end
  endtask

  function automatic logic [63:0] reference_read(int addr);
    if (addr < 256)
      return words[addr];
    if (addr == 'h100)
      return enable_bits;
    if (addr == 'h101)
      return adapt_bits;
    if (addr == 'h102)
      return 64'(mu);
    return '0;
  endfunction

  // ---------------------------------------------------------------------------
  // cfg_ accesses, one at a time

  int          access_write_queue [$];
  int          access_addr_queue [$];
  logic [3:0]  access_field_queue [$];
  logic [63:0] access_data_queue [$];
  int          access_wait = 0;
  int          burst = 0;
  bit          read_pending = 0;
  int          read_addr_pending;
  int          reads_checked = 0;

  task automatic queue_access(bit write, int addr, logic [3:0] field, logic [63:0] data);
    access_write_queue.push_back(write);
    access_addr_queue.push_back(addr);
    access_field_queue.push_back(field);
    access_data_queue.push_back(data);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // programming of all users in period 0
  task automatic queue_programming();
    for (int user = 0; user < 64; user++) begin
      int delay;
      logic [63:0] word_0;
      logic [63:0] word_1;
      logic [63:0] word_2;
      logic [63:0] word_3;
      if (user < 16)
        delay = 1024;
      else if (user < 32)
        delay = $urandom_range(1023, 512);
      else
        delay = $urandom_range(1024, 0);
      word_0 = random_word();
      word_0[58:48] = 11'(delay);
      word_1 = random_word();
      word_2 = random_word();
      word_3 = random_word();
      if (word_1[62:48] == 0)
        word_1[48] = 1'b1;
      if (word_2[56:42] == 0)
        word_2[42] = 1'b1;
      queue_access(1, 4*user, 4'hF, word_0);
      queue_access(1, 4*user + 1, 4'hF, word_1);
      queue_access(1, 4*user + 2, 4'hF, word_2);
      queue_access(1, 4*user + 3, 4'hF, word_3);
    end

    // masked writes that must leave the other fields alone
    for (int step = 0; step < 24; step++) begin
      int user;
      int word;
      logic [3:0] field;
      logic [63:0] data;
      user = $urandom_range(63, 0);
      word = $urandom_range(3, 0);
      field = 4'($urandom_range(15, 0));
      data = random_word();
      if (word == 0 && field[1])
        data[58:48] = words[4*user][58:48];
      queue_access(1, 4*user + word, field, data);
    end
    queue_access(1, 'h102, 4'h0, 64'd7);
    queue_access(0, 'h102, 4'h0, 64'd0);
    queue_access(0, 'h103, 4'h0, 64'd0);
    queue_access(0, 4 * 9 + 1, 4'h0, 64'd0);
  endtask

  // ---------------------------------------------------------------------------
  // requests that meet, in period 2 where users 0 to 31 have valid windows

  function automatic int slot_start(int user);
    return (2 * SLOTS_PER_PERIOD + user) * CYCLES_PER_SLOT;
  endfunction

  task automatic race_events();
    logic [63:0] value;

    // weights written between the slot and its update: software wins
    if (cycle == slot_start(3) + 273 + 50)
      queue_access(1, 4*3 + 1, 4'b0001, random_word());

    // delay rewritten with its own value during the slot
    if (cycle == slot_start(4) + 200)
      queue_access(1, 4*4, 4'b0010, words[4*4]);

    // code states written during the slot cancel the write-back
    if (cycle == slot_start(5) + 50) begin
      value = random_word();
      value[56:42] = 15'h1234;
      queue_access(1, 4*5 + 2, 4'b0100, value);
    end

    // disabled during its slot, enabled again after it
    if (cycle == slot_start(6) + 100) begin
      value = enable_bits;
      value[6] = 1'b0;
      queue_access(1, 'h100, 4'h0, value);
    end
    if (cycle == slot_start(6) + 500) begin
      value = enable_bits;
      value[6] = 1'b1;
      queue_access(1, 'h100, 4'h0, value);
    end

    // writes to the prefetched user land in its load registers
    if (cycle == slot_start(7) + 281)
      queue_access(1, 4*8 + 3, 4'b1000, random_word());
    if (cycle == slot_start(7) + 300) begin
      value = random_word();
      value[56:42] = 15'h0F0F;
      queue_access(1, 4*8 + 2, 4'b0100, value);
    end
    if (cycle == slot_start(7) + 330)
      queue_access(1, 4*8, 4'b0001, random_word());
    if (cycle == slot_start(7) + 340)
      queue_access(1, 4*8 + 1, 4'b0101, random_word());

    // weights written after the slot began: the slot keeps the old ones
    if (cycle == slot_start(9) + 10)
      queue_access(1, 4*9, 4'b0001, random_word());

    // ADAPT cleared for one user during its slot
    if (cycle == slot_start(10) + 300) begin
      value = adapt_bits;
      value[10] = 1'b0;
      queue_access(1, 'h101, 4'h0, value);
    end

    // three writes back to back, as fast as ready allows
    if (cycle == slot_start(12) + 100) begin
      burst = 3;
      queue_access(1, 4*40, 4'b0001, random_word());
      queue_access(1, 4*41, 4'b0001, random_word());
      queue_access(1, 4*42, 4'b0001, random_word());
    end
  endtask

  // ---------------------------------------------------------------------------
  // rst_n alone in mid-traffic: registers and tags clear, user state survives

  int reset_hold = 0;
  bit reset_done = 0;

  task automatic reference_reset();
    enable_bits = '0;
    adapt_bits = '0;
    mu = 16;
    for (int region = 0; region < 4; region++) begin
      region_user[region] = -1;
      region_valid[region] = 0;
    end
    expected_re.delete();
    expected_im.delete();
    expected_check.delete();
    expected_window.delete();
    expected_enable.delete();
    decision_cycle.delete();
    decision_user_queue.delete();
    decision_index_queue.delete();
    decision_re_queue.delete();
    decision_im_queue.delete();
    writeback_pending = 0;
    access_write_queue.delete();
    access_addr_queue.delete();
    access_field_queue.delete();
    access_data_queue.delete();
    read_pending = 0;
    access_wait = 0;
    burst = 0;
    slot_counter = 0;
    slot_starts = '{-1000, -1000, -1000};

    // read at once after the release
    queue_access(0, 'h100, 4'h0, 64'd0);
    queue_access(0, 'h101, 4'h0, 64'd0);
    queue_access(0, 'h102, 4'h0, 64'd0);
    for (int addr = 0; addr < 8; addr++)
      queue_access(0, addr, 4'h0, 64'd0);
  endtask

  // ---------------------------------------------------------------------------
  // the top's side, one cycle at a time


  initial begin
    if ($test$plusargs("corrupt"))
      corrupt = 1;
    if ($test$plusargs("trace"))
      trace = 1;
    void'($urandom(seed_state));
    for (int word = 0; word < 256; word++)
      words[word] = '0;
    for (int region = 0; region < 4; region++) begin
      region_user[region] = -1;
      region_valid[region] = 0;
    end
    queue_programming();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // inputs change on the falling edge and the partition takes them on the rising one
  always @(negedge clk) begin
    if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0)
        rst_n = 1'b1;
    end else if (rst_n && RESET_AT > 0 && !reset_done && cycle + 1 == RESET_AT) begin
      reset_done = 1;
      rst_n = 1'b0;
      reset_hold = 4;
      cycle = -1;
      smp_valid = 1'b0;
      seq_start = 1'b0;
      cfg_valid = 1'b0;
      dec_valid = 1'b0;
      reference_reset();
    end else if (rst_n) begin
      int chip;
      int position;
      cycle++;
      chip = cycle / CYCLES_PER_CHIP;
      position = cycle % CYCLES_PER_CHIP;

      // samples at the end of each half window, until the run ends
      smp_valid = (position == 47 || position == 95) && cycle < PERIODS * CYCLES_PER_PERIOD;
      smp_half = position == 95;
      smp_bank = chip[0];
      smp_addr = 9'((chip % 1024) / 2);
      smp_data = sample_value(2 * chip + (position == 95 ? 1 : 0));

      // slots
      seq_start = cycle % CYCLES_PER_SLOT == 0 && cycle < PERIODS * CYCLES_PER_PERIOD;
      if (seq_start) begin
        int period;
        period = cycle / CYCLES_PER_PERIOD;
        slot_starts[2] = slot_starts[1];
        slot_starts[1] = slot_starts[0];
        slot_starts[0] = cycle;
        seq_user = 6'(slot_counter % 64);
        seq_period = 2'(period % 4);
        seq_fill = 2'(period > 3 ? 3 : period);
        run_reference_slot(slot_counter);
        slot_counter++;
      end

      if (writeback_pending && cycle == writeback_cycle) begin
        if (enable_bits[writeback_user]) begin
          words[4*writeback_user+1][62:48] = writeback_pn_i;
          words[4*writeback_user+2][41:0] = writeback_long;
          words[4*writeback_user+2][56:42] = writeback_pn_q;
        end
        writeback_pending = 0;
      end

      if (RACES && cycle < PERIODS * CYCLES_PER_PERIOD)
        race_events();

      // every user enabled and adapting from period 1
      if (cycle == ENABLE_CYCLE) begin
        queue_access(1, 'h100, 4'h0, {64{1'b1}});
        queue_access(1, 'h101, 4'h0, 64'hFFFF_0000_FFFF_FFFF);
      end

      // decisions
      dec_valid = 1'b0;
      if (decision_cycle.size() > 0 && decision_cycle[0] == cycle) begin
        int user;
        user = decision_user_queue.pop_front();
        dec_valid = 1'b1;
        dec_user = 6'(user);
        dec_index = 6'(decision_index_queue.pop_front());
        dec_err_re = 12'(decision_re_queue[0]);
        dec_err_im = 12'(decision_im_queue[0]);
        run_reference_update(user, int'(dec_index), decision_re_queue.pop_front(), decision_im_queue.pop_front());
        void'(decision_cycle.pop_front());
        if (SECOND_DECISION && second_decision_cycle < 0)
          second_decision_cycle = cycle + 20;
      end else if (cycle == second_decision_cycle) begin
        dec_valid = 1'b1;
      end

      // cfg_ accesses, sent a cycle after ready is seen
      cfg_valid = 1'b0;
      if (access_wait > 0)
        access_wait--;
      if (access_write_queue.size() > 0 && !read_pending && access_wait == 0 && cfg_ready) begin
        cfg_valid = 1'b1;
        cfg_write = access_write_queue.pop_front();
        cfg_addr = 9'(access_addr_queue.pop_front());
        cfg_field = access_field_queue.pop_front();
        cfg_wdata = access_data_queue.pop_front();
        if (cfg_write)
          reference_write(int'(cfg_addr), cfg_field, cfg_wdata);
        else begin
          read_pending = 1;
          read_addr_pending = int'(cfg_addr);
        end
        access_wait = burst > 0 ? 0 : 2;
        if (burst > 0)
          burst--;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // checks on the rising edge, before the partition's own registers move

  bit  slot_flags_seen = 0;
  int  beat_in_slot = 0;
  int  last_start = 0;

  always @(posedge clk) begin
    if (rst_n && cycle >= 0) begin
      if (seq_start)
        last_start = cycle;
      if ((^{cfg_ready, cfg_rvalid, bf_valid, bf_window, bf_enable, sts_update}) === 1'bx)
        fail($sformatf("unknown value on a control output: %b", {cfg_ready, cfg_rvalid, bf_valid, bf_window, bf_enable, sts_update}));
      if (sts_update) begin
        int due;
        due = decision_sent + UPDATE_LATENCY;
        while (port_held(due))
          due++;
        if (due == decision_sent + UPDATE_LATENCY)
          updates_port_free++;
        else
          updates_port_held++;
        if (UPDATE_LATENCY > 0 && cycle != due)
          fail($sformatf("sts_update %0d cycles after dec_valid, expected %0d", cycle - decision_sent, due - decision_sent));
        seen_updates++;
        if (cycle - decision_sent < update_latency_min)
          update_latency_min = cycle - decision_sent;
        if (cycle - decision_sent > update_latency_max)
          update_latency_max = cycle - decision_sent;
      end
      if (dec_valid)
        decision_sent = cycle;
      if (cfg_valid && !cfg_write)
        read_sent = cycle;
      if (cfg_rvalid) begin
        logic [63:0] expected;
        if (!read_pending)
          fail("read data without a read");
        expected = reference_read(read_addr_pending);
        if (cfg_rdata !== expected)
          fail($sformatf("read of %0h returned %016h, expected %016h", read_addr_pending, cfg_rdata, expected));
        read_pending = 0;
        reads_checked++;
        read_latency = cycle - read_sent;
      end
      if (bf_valid) begin
        int want_re;
        int want_im;
        if (expected_re.size() == 0) begin
          fail("beat with nothing expected");
        end else begin
          if (first_beat_offset < 0)
            first_beat_offset = cycle - last_start;
          if (trace)
            $display("BEAT %0d %0d", signed'(bf_re), signed'(bf_im));
          want_re = expected_re.pop_front();
          want_im = expected_im.pop_front();
          if (corrupt && beats_checked == 5000)
            want_re = want_re + 1;
          if (expected_check.pop_front()) begin
            if (int'(signed'(bf_re)) != want_re || int'(signed'(bf_im)) != want_im)
              fail($sformatf("beat %0d is (%0d, %0d), expected (%0d, %0d)", beats_checked, signed'(bf_re), signed'(bf_im), want_re, want_im));
            beats_checked++;
          end
          if (bf_window !== expected_window.pop_front())
            fail("bf_window");
          if (bf_enable !== expected_enable.pop_front())
            fail("bf_enable");
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // run, read everything back, report

  int watchdog = 0;

  initial begin
    // polled, since a queue's size is no event for every simulator
    while (cycle < PERIODS * CYCLES_PER_PERIOD)
      @(posedge clk);
    while (decision_cycle.size() > 0)
      @(posedge clk);
    repeat (500) @(posedge clk);
    for (int addr = 0; addr < 256; addr++)
      queue_access(0, addr, 4'h0, 64'd0);
    queue_access(0, 'h100, 4'h0, 64'd0);
    queue_access(0, 'h101, 4'h0, 64'd0);
    queue_access(0, 'h102, 4'h0, 64'd0);
    while (access_write_queue.size() > 0 || read_pending)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (expected_re.size() != 0)
      fail($sformatf("%0d beats never came", expected_re.size()));
    if (seen_updates != expected_updates)
      fail($sformatf("%0d weight updates seen, %0d expected", seen_updates, expected_updates));
    $display("NUM_MULT %0d: %0d beats checked, %0d reads checked, %0d updates, first beat %0d cycles after seq_start",
             NUM_MULT, beats_checked, reads_checked, seen_updates, first_beat_offset);
    $display("NUM_MULT %0d: sts_update %0d to %0d cycles after dec_valid, cfg_rvalid %0d cycles after cfg_valid",
             NUM_MULT, update_latency_min, update_latency_max, read_latency);
    if (UPDATE_LATENCY > 0) begin
      $display("NUM_MULT %0d: %0d updates with the port free, %0d held by the slot", NUM_MULT, updates_port_free, updates_port_held);
      if (updates_port_free == 0)
        fail("no weight update with the port free");
    end else begin
      $display("NUM_MULT %0d: sts_update latency not judged, since the interface states none at this NUM_MULT", NUM_MULT);
    end
    if (errors == 0 && beats_checked > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  always @(posedge clk) begin
    watchdog++;
    if (watchdog > PERIODS * CYCLES_PER_PERIOD + RESET_AT + 20000) begin
      $display("UNIT FAIL (watchdog)");
      $finish;
    end
  end

endmodule
