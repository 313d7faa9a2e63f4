// Shift simulation through every scan chain of a placed netlist
`timescale 1ns / 1ps
module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int EXTRA = 64;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF = 20.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: test_mode and scan_en high, resets released, and both clocks
  // on the one 25 MHz shift clock. Functional inputs are held low.
`ifdef TOP
  rake_top dut (
    .clk        (clk),
    .pclk       (clk),
    .rst_n      (1'b1),
    .presetn    (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fe_valid   (1'b0),
    .fe_phase   (1'b0),
    .fe_data    (32'd0),
    .fe_ovf     (),
    .sb_valid   (),
    .sb_data    (),
    .sb_ready   (1'b0),
    .apb_addr   (12'd0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'd0),
    .apb_strb   (4'd0),
    .apb_prot   (3'd0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr ()
  );
`else
  rake_finger dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (1'b0),
    .smp_half   (1'b0),
    .smp_bank   (1'b0),
    .smp_addr   (9'd0),
    .smp_data   (32'd0),
    .seq_start  (1'b0),
    .seq_user   (6'd0),
    .seq_period (2'd0),
    .seq_fill   (2'd0),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (9'd0),
    .cfg_field  (4'd0),
    .cfg_wdata  (64'd0),
    .cfg_ready  (),
    .cfg_rvalid (),
    .cfg_rdata  (),
    .bf_valid   (),
    .bf_re      (),
    .bf_im      (),
    .bf_window  (),
    .bf_enable  (),
    .dec_valid  (1'b0),
    .dec_user   (6'd0),
    .dec_index  (6'd0),
    .dec_err_re (12'd0),
    .dec_err_im (12'd0),
    .sts_update ()
  );
`endif

  // expected length of each chain in shift clocks
  logic [31:0] length [CHAINS];
  int pattern_length [CHAINS];
  int cycles = 0;

  // applied before each edge, and seen just before each edge
  logic applied [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  string lengths_file;
  int passed = 0;
  int failed = 0;

  initial begin
    logic [31:0] state;
    int wrong;
    int offset;
    bit same;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL no +lengths file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 'x;
    end
    $readmemh(lengths_file, length);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((^length[chain]) === 1'bx || length[chain] == 0) begin
        $display("FAIL chain %0d has no length in %s", chain, lengths_file);
        $display("scan_shift: 0 passed, 1 failed");
        $finish;
      end
      pattern_length[chain] = length[chain] + EXTRA;
      cycles = (2 * length[chain] + EXTRA > cycles) ? 2 * length[chain] + EXTRA + 2 : cycles;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $display("scan_shift: 0 passed, 1 failed");
      $finish;
    end

    // a pseudo-random pattern for each chain, then zeros
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_2461 ^ (chain * 32'h9E37_79B9);
      for (int edge_index = 0; edge_index < MAX_CYCLES; edge_index++) begin
        applied[chain][edge_index] = edge_index < pattern_length[chain] ? state[0] : 1'b0;
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'd0);
      end
    end

    // The pattern is strobed 2 ns before each rising edge, after the falling
    // edge has opened the lockup latch at the chain's end.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      #(HALF - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_index] = scan_out[chain];
        scan_in[chain] = applied[chain][edge_index];
      end
      #2.0 clk = 1'b1;
      #(HALF) clk = 1'b0;
    end

    // the bit applied before edge k is seen just before edge k + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      for (int bit_index = 0; bit_index < pattern_length[chain]; bit_index++) begin
        wrong += seen[chain][bit_index + length[chain]] !== applied[chain][bit_index];
      end
      if (wrong == 0) begin
        passed++;
        $display("chain %0d: %0d bits out intact after %0d shift clocks", chain, pattern_length[chain], length[chain]);
      end else begin
        // Icarus 13 crashes on a function over these arrays, so the search
        // for the length that the pattern did come out at stays inline.
        offset = -1;
        for (int start = 0; offset < 0 && start + pattern_length[chain] <= cycles; start++) begin
          same = 1;
          for (int bit_index = 0; bit_index < pattern_length[chain] && same; bit_index++) begin
            same = seen[chain][start + bit_index] === applied[chain][bit_index];
          end
          if (same) begin
            offset = start;
          end
        end
        failed++;
        if (offset >= 0) begin
          $display("FAIL chain %0d: the pattern comes out after %0d shift clocks, the chain list gives %0d",
                   chain, offset, length[chain]);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shift clocks, and the pattern is seen at no other length",
                   chain, wrong, pattern_length[chain], length[chain]);
        end
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
