// Four-state run of rake_top: no control output unknown once reset has acted
`timescale 1ns / 1ps
module fourstate_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        fe_valid = 1'b0;
  logic        fe_phase = 1'b0;
  logic [31:0] fe_data = 32'd0;
  logic [1:0]  fe_ovf;
  logic        sb_valid;
  logic [53:0] sb_data;
  logic        sb_ready = 1'b1;
  logic [11:0] apb_addr = 12'd0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = 32'd0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [16:0] scan_out;

  rake_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out),
    .fe_valid   (fe_valid),
    .fe_phase   (fe_phase),
    .fe_data    (fe_data),
    .fe_ovf     (fe_ovf),
    .sb_valid   (sb_valid),
    .sb_data    (sb_data),
    .sb_ready   (sb_ready),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_strb   (4'hF),
    .apb_prot   (3'd0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  always #4.23855 clk = !clk;
  initial begin
    #3.1;
    forever #10 pclk = !pclk;
  end

  // Partition outputs as rake_top's instances see them: control bits, then
  // the data that goes with each valid.
  logic [5:0]   finger_control [4];
  logic [63:0]  finger_rdata [4];
  logic [31:0]  finger_beat [4];

  assign finger_control[0] = {dut.u_finger0.cfg_ready, dut.u_finger0.cfg_rvalid, dut.u_finger0.bf_valid,
                              dut.u_finger0.bf_window, dut.u_finger0.bf_enable, dut.u_finger0.sts_update};
  assign finger_control[1] = {dut.u_finger1.cfg_ready, dut.u_finger1.cfg_rvalid, dut.u_finger1.bf_valid,
                              dut.u_finger1.bf_window, dut.u_finger1.bf_enable, dut.u_finger1.sts_update};
  assign finger_control[2] = {dut.u_finger2.cfg_ready, dut.u_finger2.cfg_rvalid, dut.u_finger2.bf_valid,
                              dut.u_finger2.bf_window, dut.u_finger2.bf_enable, dut.u_finger2.sts_update};
  assign finger_control[3] = {dut.u_finger3.cfg_ready, dut.u_finger3.cfg_rvalid, dut.u_finger3.bf_valid,
                              dut.u_finger3.bf_window, dut.u_finger3.bf_enable, dut.u_finger3.sts_update};
  assign finger_rdata[0] = dut.u_finger0.cfg_rdata;
  assign finger_rdata[1] = dut.u_finger1.cfg_rdata;
  assign finger_rdata[2] = dut.u_finger2.cfg_rdata;
  assign finger_rdata[3] = dut.u_finger3.cfg_rdata;
  assign finger_beat[0] = {dut.u_finger0.bf_re, dut.u_finger0.bf_im};
  assign finger_beat[1] = {dut.u_finger1.bf_re, dut.u_finger1.bf_im};
  assign finger_beat[2] = {dut.u_finger2.bf_re, dut.u_finger2.bf_im};
  assign finger_beat[3] = {dut.u_finger3.bf_re, dut.u_finger3.bf_im};

  int passed = 0;
  int failed = 0;

  // Icarus 13 misreads $isunknown of a concatenation inside a condition, so
  // we test the reduction instead.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // APB master
  logic [31:0] read_value;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1 && waits < 200) begin
      @(negedge pclk);
      waits++;
    end
    check(apb_ready === 1'b1, $sformatf("APB access to 0x%03h completes", address));
    check(apb_slverr === 1'b0, $sformatf("APB access to 0x%03h without error", address));
    read_value = apb_rdata;
    if (!write) begin
      check(!unknown(apb_rdata), $sformatf("read data of 0x%03h known: %h", address, apb_rdata));
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic finger_access(input logic [63:0] stage, input logic [31:0] command);
    apb(1'b1, 12'h020, stage[31:0]);
    apb(1'b1, 12'h024, stage[63:32]);
    apb(1'b1, 12'h028, command);
  endtask

  // Time base: cycle 0 is the first after the synchronized core reset
  // releases, as in the interface description.
  int cycle = -1;
  bit reset_acted = 0;

  always @(posedge clk) begin
    if (dut.core_rst_n === 1'b1) begin
      cycle <= cycle + 1;
    end
  end

  // a few samples, one a full-scale one, then the top pads the rest
  localparam int SAMPLE_CHIPS = 12;

  always @(negedge clk) begin
    fe_valid = 1'b0;
    if (cycle >= 0 && cycle < SAMPLE_CHIPS * 96 && cycle % 48 == 20) begin
      fe_valid = 1'b1;
      fe_phase = (cycle / 48) % 2;
      fe_data = 32'h1357_9BDF ^ (cycle * 32'h0101_0101);
      if (cycle == 5 * 96 + 20) begin
        fe_data[3:0] = 4'h8;
      end
    end
  end

  // every clk cycle once both resets have acted
  int unknown_cycles = 0;
  int results = 0;
  int beats = 0;
  int read_returns = 0;
  int sequence_pulses = 0;
  int scale_pulses = 0;

  always @(negedge clk) begin
    if (reset_acted) begin
      if (unknown({fe_ovf, sb_valid, apb_ready, apb_slverr})) begin
        unknown_cycles++;
        check(1'b0, $sformatf("cycle %0d: unknown top control output fe_ovf %b sb_valid %b apb_ready %b apb_slverr %b",
                              cycle, fe_ovf, sb_valid, apb_ready, apb_slverr));
      end
      if (sb_valid === 1'b1) begin
        results++;
        check(!unknown(sb_data), $sformatf("cycle %0d: sb_data %h with sb_valid", cycle, sb_data));
      end
      if (rst_n === 1'b0) begin
        check(sb_valid === 1'b0 && fe_ovf === 2'b00, "sb_valid and fe_ovf low in reset");
      end
      sequence_pulses += fe_ovf[0] === 1'b1;
      scale_pulses += fe_ovf[1] === 1'b1;
      for (int finger = 0; finger < 4; finger++) begin
        if (unknown(finger_control[finger])) begin
          unknown_cycles++;
          check(1'b0, $sformatf("cycle %0d: unknown partition control output u_finger%0d %b",
                                cycle, finger, finger_control[finger]));
        end
        if (finger_control[finger][4] === 1'b1) begin
          read_returns++;
          check(!unknown(finger_rdata[finger]),
                $sformatf("cycle %0d: u_finger%0d cfg_rdata %h with cfg_rvalid", cycle, finger, finger_rdata[finger]));
        end
        if (finger_control[finger][3] === 1'b1) begin
          beats++;
          check(!unknown(finger_beat[finger]),
                $sformatf("cycle %0d: u_finger%0d bf_ %h with bf_valid", cycle, finger, finger_beat[finger]));
        end
      end
    end
  end

  // User 0 is served in slot 0 of each period. With a delay of 1,024
  // half-chips its slot in period 1 already reads only written chips, so a
  // short run gives one result on sb_.
  localparam logic [63:0] USER_WEIGHTS = 64'h0400_0000_0000_0200;
  localparam logic [63:0] USER_PN_I    = 64'h0001_0000_0000_0000;
  localparam logic [63:0] USER_CODES   = 64'h0000_0400_0000_0001;
  localparam logic [63:0] USER_MASK    = 64'h0000_0123_4567_89AB;
  localparam logic [31:0] BROADCAST    = 32'h000F_4000;
  localparam int RUN_CYCLES = 24576 + 1024;

  initial begin
    // both resets, with an edge so that every reset flop sees it
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(negedge clk);
    reset_acted = 1'b1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait (dut.core_rst_pclk_n === 1'b1);

    // a register write and read
    apb(1'b1, 12'h004, 32'h0000_0046);
    apb(1'b0, 12'h004, 32'd0);
    check(read_value == 32'h0000_0046, $sformatf("CTRL reads %h", read_value));

    // user 0 in every finger, then enabled
    finger_access(USER_WEIGHTS, BROADCAST | 32'd0);
    finger_access(USER_PN_I, BROADCAST | 32'd1);
    finger_access(USER_CODES, BROADCAST | 32'd2);
    finger_access(USER_MASK, BROADCAST | 32'd3);
    finger_access(64'd1, BROADCAST | 32'h100);

    // a finger read through the staging register
    apb(1'b1, 12'h028, 32'h8000_2102);
    apb(1'b0, 12'h020, 32'd0);
    check(read_value == 32'd16, $sformatf("u_finger2 MU reads %0d", read_value));
    apb(1'b1, 12'h028, 32'h8000_1100);
    apb(1'b0, 12'h020, 32'd0);
    check(read_value == 32'd1, $sformatf("u_finger1 ENABLE reads %h", read_value));

    wait (cycle == RUN_CYCLES);
    check(unknown_cycles == 0, $sformatf("%0d unknown control outputs", unknown_cycles));
    check(results > 0, "a result on sb_, so sb_data was checked");
    check(beats > 0, "bf_ beats, so bf_re and bf_im were checked");
    check(read_returns > 0, "finger read returns, so cfg_rdata was checked");
    check(sequence_pulses > 0 && scale_pulses > 0, "both fe_ovf bits pulsed");
    $display("fourstate: %0d cycles, %0d result cycles, %0d beats, %0d read returns, fe_ovf pulses %0d and %0d",
             cycle, results, beats, read_returns, sequence_pulses, scale_pulses);
    $display("fourstate: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #((RUN_CYCLES + 4000) * 8.4771);
    $display("FAIL watchdog at cycle %0d", cycle);
    $display("fourstate: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
