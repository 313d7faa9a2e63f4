// Sample pairing and time base against a window-by-window reference
module capture_tb;

  localparam int CYCLES = 100_000;
  localparam int WINDOWS = CYCLES / 48;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic        fe_phase = 1'b0;
  logic [31:0] fe_data = 32'd0;
  logic [1:0]  fe_ovf;
  logic [5:0]  offset;
  logic        half;
  logic [9:0]  chip;
  logic [1:0]  fill;
  logic        slot_start;
  logic        beat_valid;
  logic        beat_half;
  logic        beat_bank;
  logic [8:0]  beat_addr;
  logic [31:0] beat_data;

  time_base u_time_base (
    .clk        (clk),
    .rst_n      (rst_n),
    .offset     (offset),
    .half       (half),
    .chip       (chip),
    .fill       (fill),
    .slot_start (slot_start)
  );

  sample_capture u_capture (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_valid   (fe_valid),
    .fe_phase   (fe_phase),
    .fe_data    (fe_data),
    .fe_ovf     (fe_ovf),
    .offset     (offset),
    .half       (half),
    .chip       (chip),
    .beat_valid (beat_valid),
    .beat_half  (beat_half),
    .beat_bank  (beat_bank),
    .beat_addr  (beat_addr),
    .beat_data  (beat_data)
  );

  always #5 clk = !clk;

  // stimulus and reference, indexed by cycle
  bit          drive_valid [CYCLES];
  bit          drive_phase [CYCLES];
  logic [31:0] drive_data [CYCLES];
  bit          expect_error [CYCLES + 4];
  bit          expect_scale [CYCLES + 4];
  logic [31:0] window_data [WINDOWS];

  int passed = 0;
  int failed = 0;
  int errors_seen = 0;
  int errors_expected = 0;

  function automatic bit full_scale(logic [31:0] data);
    for (int component = 0; component < 8; component++) begin
      if (data[4*component+3 -: 4] == 4'b1000) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] random_word(bit scale);
    logic [31:0] word;
    word = $urandom;
    for (int component = 0; component < 8; component++) begin
      if (word[4*component+3 -: 4] == 4'b1000) begin
        word[4*component+3 -: 4] = 4'b0111;
      end
    end
    if (scale) begin
      word[4*($urandom % 8) +: 4] = 4'b1000;
    end
    return word;
  endfunction

  // Each window gets one of: a normal sample, none, a doubled sample, a
  // wrong-phase sample alone or beside a good one, or a burst of samples.
  // Offsets 0 and 47 are favoured because they sit on the window edges.
  function automatic int pick_offset();
    int choice;
    choice = $urandom % 6;
    if (choice == 0) begin
      return 0;
    end
    if (choice == 1) begin
      return 47;
    end
    return $urandom % 48;
  endfunction

  task automatic place(int cycle, bit phase);
    if (cycle < CYCLES) begin
      drive_valid[cycle] = 1'b1;
      drive_phase[cycle] = phase;
      drive_data[cycle] = random_word(($urandom % 8) == 0);
    end
  endtask

  task automatic build_stimulus();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive_valid[cycle] = 1'b0;
      drive_phase[cycle] = 1'b0;
      drive_data[cycle] = $urandom;
    end
    for (int window = 0; window < WINDOWS; window++) begin
      int base;
      bit phase;
      int kind;
      base = 48 * window;
      phase = window % 2;
      kind = $urandom % 10;
      case (kind)
        0: ;
        1: begin
          place(base + $urandom % 24, phase);
          place(base + 24 + $urandom % 24, phase);
        end
        2: place(base + pick_offset(), !phase);
        3: begin
          place(base + $urandom % 24, !phase);
          place(base + 24 + $urandom % 24, phase);
        end
        4: begin
          for (int step = 0; step < 48; step += 1 + $urandom % 6) begin
            place(base + step, $urandom % 2);
          end
        end
        5: begin
          place(base + 47, !phase);
        end
        default: place(base + pick_offset(), phase);
      endcase
    end
  endtask

  task automatic build_reference();
    for (int cycle = 0; cycle < CYCLES + 4; cycle++) begin
      expect_error[cycle] = 1'b0;
      expect_scale[cycle] = 1'b0;
    end
    for (int window = 0; window < WINDOWS; window++) begin
      bit taken;
      taken = 1'b0;
      window_data[window] = 32'd0;
      for (int cycle = 48 * window; cycle < 48 * window + 48; cycle++) begin
        if (drive_valid[cycle]) begin
          if (drive_phase[cycle] == window % 2 && !taken) begin
            taken = 1'b1;
            window_data[window] = drive_data[cycle];
            expect_scale[cycle + 2] = full_scale(drive_data[cycle]);
          end else begin
            expect_error[cycle + 2] = 1'b1;
          end
        end
      end
      if (!taken) begin
        expect_error[48 * window + 49] = 1'b1;
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      errors_expected += expect_error[cycle];
    end
  endtask

  task automatic check(bit condition, string what, int cycle);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at cycle %0d", what, cycle);
      end
    end
  endtask

  initial begin
    build_stimulus();
    build_reference();
    repeat (3) @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == 0) begin
        rst_n = 1'b1;
      end
      fe_valid = drive_valid[cycle];
      fe_phase = drive_phase[cycle];
      fe_data = drive_data[cycle];

      // time base
      check(offset == cycle % 48 && half == (cycle / 48) % 2, "half window", cycle);
      check(chip == (cycle / 96) % 1024, "chip count", cycle);
      check(fill == ((cycle / 24576) > 3 ? 3 : cycle / 24576), "fill", cycle);
      check(slot_start == (cycle % 384 == 0), "slot start", cycle);

      // beats at the end of every half window
      if (cycle >= 48 && cycle % 48 == 0) begin
        int window;
        window = cycle / 48 - 1;
        check(beat_valid, "beat missing", cycle);
        check(beat_half == window % 2, "beat half", cycle);
        check(beat_bank == (window / 2) % 2 && beat_addr == ((window / 2) % 1024) / 2, "beat address", cycle);
        check(beat_data == window_data[window], "beat data", cycle);
      end else begin
        check(!beat_valid, "extra beat", cycle);
      end

      check(fe_ovf[0] == expect_error[cycle], "sequence error pulse", cycle);
      check(fe_ovf[1] == expect_scale[cycle], "full-scale pulse", cycle);
      errors_seen += fe_ovf[0];
      @(negedge clk);
    end
    $display("sequence error pulses: %0d seen, %0d expected", errors_seen, errors_expected);
    $display("capture: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
