// Hadamard transform against the direct sum, the decision and soft-bit rule,
// and the soft-bit FIFO under backpressure
module transform_tb;

  localparam int SLOTS = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [17:0] in_re = 18'd0;
  logic [17:0] in_im = 18'd0;
  logic        last_input;
  logic        value_valid;
  logic [5:0]  value_index;
  logic [23:0] value_re;
  logic [23:0] value_im;
  logic [5:0]  slot_user = 6'd0;
  logic        slot_good = 1'b0;
  logic [3:0]  sb_shift = 4'd8;
  logic [3:0]  err_shift = 4'd8;
  logic [23:0] reference = 24'd0;
  logic        done;
  logic        good;
  logic [5:0]  user;
  logic [5:0]  index;
  logic [47:0] soft_bits;
  logic [11:0] err_re;
  logic [11:0] err_im;
  logic        drop;
  logic        sb_valid;
  logic [53:0] sb_data;
  logic        sb_ready = 1'b0;

  hadamard_transform u_transform (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_re      (in_re),
    .in_im      (in_im),
    .last_input (last_input),
    .out_valid  (value_valid),
    .out_index  (value_index),
    .out_re     (value_re),
    .out_im     (value_im)
  );

  symbol_decision u_decision (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot_capture (last_input),
    .slot_user    (slot_user),
    .slot_good    (slot_good),
    .value_valid  (value_valid),
    .value_index  (value_index),
    .value_re     (value_re),
    .value_im     (value_im),
    .sb_shift     (sb_shift),
    .err_shift    (err_shift),
    .reference    (reference),
    .done         (done),
    .good         (good),
    .user         (user),
    .index        (index),
    .soft_bits    (soft_bits),
    .err_re       (err_re),
    .err_im       (err_im)
  );

  soft_bit_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (done && good),
    .push_data ({user, soft_bits}),
    .drop      (drop),
    .sb_valid  (sb_valid),
    .sb_data   (sb_data),
    .sb_ready  (sb_ready)
  );

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  function automatic longint saturate(longint value, int width);
    longint top;
    top = (longint'(1) <<< (width - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  // the slot under test, and its expected results
  longint source_re [64];
  longint source_im [64];
  longint spectrum_re [64];
  longint spectrum_im [64];
  int     expect_index;
  longint expect_soft [6];
  longint expect_err_re;
  longint expect_err_im;
  bit     expect_good;
  int     expect_user;

  function automatic longint extreme_or_random(int pattern);
    case (pattern)
      0: return -(longint'(1) << 17);
      1: return (longint'(1) << 17) - 4;
      default: return longint'($signed(18'($urandom)));
    endcase
  endfunction

  // Slot kinds: random data, data at the ends of the range, one nonzero
  // chip (many ties), all zero (every F equal) and random small values.
  task automatic make_slot(int slot);
    int kind;
    int chosen;
    kind = slot % 6;
    chosen = $urandom % 64;
    for (int m = 0; m < 64; m++) begin
      case (kind)
        0, 1: begin
          source_re[m] = extreme_or_random(2);
          source_im[m] = extreme_or_random(2);
        end
        2: begin
          source_re[m] = extreme_or_random($urandom % 2);
          source_im[m] = extreme_or_random($urandom % 2);
        end
        3: begin
          source_re[m] = m == chosen ? extreme_or_random($urandom % 3) : 0;
          source_im[m] = m == chosen ? extreme_or_random($urandom % 3) : 0;
        end
        4: begin
          source_re[m] = 0;
          source_im[m] = 0;
        end
        default: begin
          source_re[m] = longint'($urandom % 7) - 3;
          source_im[m] = longint'($urandom % 7) - 3;
        end
      endcase
    end
    if (slot == 2) begin
      for (int m = 0; m < 64; m++) begin
        source_re[m] = -(longint'(1) << 17);
        source_im[m] = -(longint'(1) << 17);
      end
    end
    for (int k = 0; k < 64; k++) begin
      spectrum_re[k] = 0;
      spectrum_im[k] = 0;
      for (int m = 0; m < 64; m++) begin
        if ($countones(k & m) % 2 == 0) begin
          spectrum_re[k] += source_re[m];
          spectrum_im[k] += source_im[m];
        end else begin
          spectrum_re[k] -= source_re[m];
          spectrum_im[k] -= source_im[m];
        end
      end
    end
    expect_index = 0;
    for (int k = 1; k < 64; k++) begin
      if (spectrum_re[k] > spectrum_re[expect_index]) begin
        expect_index = k;
      end
    end
    sb_shift = $urandom % 16;
    err_shift = $urandom % 16;
    if (slot % 5 == 0) begin
      sb_shift = 0;
      err_shift = 0;
    end
    reference = $urandom;
    for (int bit_number = 0; bit_number < 6; bit_number++) begin
      longint with_zero;
      longint with_one;
      with_zero = -(longint'(1) << 40);
      with_one = -(longint'(1) << 40);
      for (int k = 0; k < 64; k++) begin
        if (k[bit_number] && spectrum_re[k] > with_one) begin
          with_one = spectrum_re[k];
        end
        if (!k[bit_number] && spectrum_re[k] > with_zero) begin
          with_zero = spectrum_re[k];
        end
      end
      expect_soft[bit_number] = saturate((with_zero - with_one) >>> sb_shift, 8);
    end
    expect_err_re = saturate((longint'($signed(reference)) - spectrum_re[expect_index]) >>> err_shift, 12);
    expect_err_im = saturate((-spectrum_im[expect_index]) >>> err_shift, 12);
    expect_good = $urandom % 4 != 0;
    expect_user = $urandom % 64;
  endtask

  // spectrum and decision checks
  int spectrum_seen = 0;
  int results_checked = 0;

  always @(negedge clk) begin
    if (rst_n && value_valid) begin
      check(value_re == 24'(spectrum_re[value_index]) && value_im == 24'(spectrum_im[value_index]), "spectrum value");
      check(value_index == 6'(spectrum_seen), "spectrum order");
      spectrum_seen++;
    end
    if (rst_n && done) begin
      check(spectrum_seen == 64, "spectrum count");
      check(index == 6'(expect_index), "decision");
      for (int bit_number = 0; bit_number < 6; bit_number++) begin
        check(soft_bits[8*bit_number +: 8] == 8'(expect_soft[bit_number]), "soft bit");
      end
      check(err_re == 12'(expect_err_re) && err_im == 12'(expect_err_im), "error");
      check(good == expect_good && user == 6'(expect_user), "slot capture");
      results_checked++;
    end
  end

  // FIFO reference: four entries, the output register and three behind it.
  // Full is judged before the cycle's transfer, and a push that goes behind a
  // leaving output register shows on sb_ one cycle later.
  logic [53:0] queue [$];
  bit          output_valid = 1'b0;
  logic [53:0] output_data;
  int drops_expected = 0;
  int drops_seen = 0;
  int transfers = 0;

  // Mode 2 takes a result only in the cycle of the next push, so a full FIFO
  // sees a pop and a push together.
  int stall_mode = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      bit push;
      bit free;
      bit accept;
      bit to_output;
      push = done && good;
      free = !output_valid || sb_ready;
      accept = push && !(output_valid && queue.size() == 3);
      to_output = accept && !output_valid && queue.size() == 0;
      transfers += output_valid && sb_ready;
      drops_expected += push && !accept;
      if (free && queue.size() > 0) begin
        output_data = queue.pop_front();
        output_valid = 1'b1;
      end else if (to_output) begin
        output_data = {user, soft_bits};
        output_valid = 1'b1;
      end else if (free) begin
        output_valid = 1'b0;
      end
      if (accept && !to_output) begin
        queue.push_back({user, soft_bits});
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      check(sb_valid == output_valid, "soft-bit valid");
      if (output_valid) begin
        check(sb_data == output_data, "soft-bit data");
      end
      drops_seen += drop;
      case (stall_mode)
        0: sb_ready = 1'b1;
        1: sb_ready = 1'b0;
        2: sb_ready = done;
        default: sb_ready = ($urandom % 4) == 0;
      endcase
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    for (int slot = 0; slot < SLOTS; slot++) begin
      stall_mode = (slot / 20) % 4;
      make_slot(slot);
      slot_user = 6'(expect_user);
      slot_good = expect_good;
      spectrum_seen = 0;
      for (int m = 0; m < 64; m++) begin
        in_valid = 1'b1;
        in_first = m == 0;
        in_re = 18'(source_re[m]);
        in_im = 18'(source_im[m]);
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
        in_re = 18'($urandom);
        in_im = 18'($urandom);
        repeat (3) @(negedge clk);
      end
      repeat (128 + $urandom % 64) @(negedge clk);
    end
    stall_mode = 0;
    repeat (20) @(negedge clk);
    check(results_checked == SLOTS, "result count");
    check(drops_seen == drops_expected && queue.size() == 0 && !output_valid, "drop count");
    $display("results %0d, transfers %0d, drops %0d seen and %0d expected", results_checked, transfers, drops_seen, drops_expected);
    $display("transform: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
