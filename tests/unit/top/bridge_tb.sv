// APB bridge and register file under traffic and under each reset alone
`timescale 1ns / 1ps
module bridge_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_addr = 12'd0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = 32'd0;
  logic [3:0]  apb_strb = 4'd0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  always #4.23855 clk = !clk;
  initial begin
    #3.1;
    forever #10 pclk = !pclk;
  end

  logic core_rst_n;
  logic core_rst_pclk_n;
  logic apb_rst_n;

  reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  reset_sync u_core_reset_pclk (.clk(pclk), .rst_n(core_rst_n), .test_mode(1'b0), .rst_n_out(core_rst_pclk_n));
  reset_sync u_apb_reset (.clk(pclk), .rst_n(presetn), .test_mode(1'b0), .rst_n_out(apb_rst_n));

  logic        command_valid;
  logic [3:0]  command_address;
  logic        command_write;
  logic [31:0] command_wdata;
  logic [3:0]  command_strobe;
  logic [63:0] command_stage;
  logic        command_done;
  logic [63:0] command_rdata;

  apb_bridge u_bridge (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_strb        (apb_strb),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .command_valid   (command_valid),
    .command_address (command_address),
    .command_write   (command_write),
    .command_wdata   (command_wdata),
    .command_strobe  (command_strobe),
    .command_stage   (command_stage),
    .command_done    (command_done),
    .command_rdata   (command_rdata)
  );

  logic         seq_error = 1'b0;
  logic         full_scale = 1'b0;
  logic         sb_drop = 1'b0;
  logic [3:0]   updates = 4'd0;
  logic [9:0]   chip = 10'd0;
  logic [1:0]   fill = 2'd0;
  logic [3:0]   sb_shift;
  logic [3:0]   err_shift;
  logic [23:0]  reference;
  logic [3:0]   cfg_select;
  logic [3:0]   finger_ready = 4'b1111;
  logic [3:0]   finger_rvalid = 4'd0;
  logic [255:0] finger_rdata = 256'd0;

  register_file u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .command_valid   (command_valid),
    .command_address (command_address),
    .command_write   (command_write),
    .command_wdata   (command_wdata),
    .command_strobe  (command_strobe),
    .command_done    (command_done),
    .command_rdata   (command_rdata),
    .seq_error       (seq_error),
    .full_scale      (full_scale),
    .sb_drop         (sb_drop),
    .updates         (updates),
    .chip            (chip),
    .fill            (fill),
    .sb_shift        (sb_shift),
    .err_shift       (err_shift),
    .reference       (reference),
    .cfg_select      (cfg_select),
    .finger_ready    (finger_ready),
    .finger_rvalid   (finger_rvalid),
    .finger_rdata    (finger_rdata)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Finger stand-ins: each logs its beats and answers a read from its own
  // word store after a few cycles.
  logic [63:0] store [4][512];
  int          beats [4];
  logic [31:0] last_command [4];
  logic [63:0] last_data [4];
  int          read_delay = 3;
  bit          freeze_reads = 1'b0;

  initial begin
    for (int finger = 0; finger < 4; finger++) begin
      beats[finger] = 0;
      for (int address = 0; address < 512; address++) begin
        store[finger][address] = {32'(finger), 23'd0, 9'(address)};
      end
    end
  end

  for (genvar finger = 0; finger < 4; finger++) begin : responder
    always @(posedge clk) begin
      if (core_rst_n && cfg_select[finger]) begin
        beats[finger]++;
        last_command[finger] = command_wdata;
        last_data[finger] = command_stage;
        if (!command_wdata[31]) begin
          store[finger][command_wdata[8:0]] = command_stage;
        end else begin
          fork
            begin
              logic [63:0] word;
              word = store[finger][command_wdata[8:0]];
              repeat (read_delay) @(posedge clk);
              wait (!freeze_reads);
              @(negedge clk);
              finger_rvalid[finger] = 1'b1;
              finger_rdata[64*finger +: 64] = word;
              @(negedge clk);
              finger_rvalid[finger] = 1'b0;
              finger_rdata[64*finger +: 64] = {$urandom, $urandom};
            end
          join_none
        end
      end
    end
  end

  // APB master
  logic [31:0] read_value;
  bit          error_flag;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    apb_strb = write ? strobe : 4'd0;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (!apb_ready) begin
      @(negedge pclk);
    end
    read_value = apb_rdata;
    error_flag = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_wdata = $urandom;
    apb_addr = $urandom;
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit error);
    apb(1'b1, address, data, strobe);
    check(error_flag == error, $sformatf("write 0x%03h response", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] value, bit error);
    apb(1'b0, address, 32'd0, 4'd0);
    check(error_flag == error, $sformatf("read 0x%03h response", address));
    if (!error) begin
      check(read_value == value, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, read_value, value));
    end
  endtask

  task automatic finger_write(logic [31:0] command, logic [63:0] data);
    write_expect(12'h020, data[31:0], 4'hF, 1'b0);
    write_expect(12'h024, data[63:32], 4'hF, 1'b0);
    write_expect(12'h028, command, 4'hF, 1'b0);
  endtask

  task automatic pulse(ref logic signal, input int count);
    for (int event_number = 0; event_number < count; event_number++) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
    wait (core_rst_pclk_n);
    repeat (2) @(negedge pclk);
  endtask

  int beats_before [4];

  initial begin
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    release_core();

    // reset values and plain registers
    read_expect(12'h000, 32'h5241_4B45, 1'b0);
    read_expect(12'h004, 32'h0000_0088, 1'b0);
    read_expect(12'h008, 32'd0, 1'b0);
    read_expect(12'h00C, 32'd0, 1'b0);
    read_expect(12'h028, 32'd0, 1'b0);
    read_expect(12'h01C, 32'd0, 1'b0);
    read_expect(12'h100, 32'd0, 1'b0);
    write_expect(12'h004, 32'hFFFF_FF35, 4'h1, 1'b0);
    read_expect(12'h004, 32'h0000_0035, 1'b0);
    write_expect(12'h004, 32'h0000_0077, 4'h2, 1'b0);
    read_expect(12'h004, 32'h0000_0035, 1'b0);
    write_expect(12'h008, 32'hAB12_3456, 4'hF, 1'b0);
    read_expect(12'h008, 32'h0012_3456, 1'b0);
    write_expect(12'h008, 32'h0098_7654, 4'h5, 1'b0);
    read_expect(12'h008, 32'h0098_3454, 1'b0);
    check(reference == 24'h98_3454 && sb_shift == 4'h5 && err_shift == 4'h3, "register outputs");
    write_expect(12'h000, 32'h0, 4'hF, 1'b0);
    write_expect(12'h01C, 32'h1234, 4'hF, 1'b0);
    read_expect(12'h000, 32'h5241_4B45, 1'b0);
    write_expect(12'h020, 32'h1122_3344, 4'hF, 1'b0);
    write_expect(12'h024, 32'h5566_7788, 4'h9, 1'b0);
    read_expect(12'h020, 32'h1122_3344, 1'b0);
    read_expect(12'h024, 32'h5500_0088, 1'b0);

    // sticky status and counters
    pulse(seq_error, 1);
    pulse(sb_drop, 3);
    read_expect(12'h00C, 32'h5, 1'b0);
    read_expect(12'h010, 32'd3, 1'b0);
    write_expect(12'h00C, 32'h4, 4'h0, 1'b0);
    read_expect(12'h00C, 32'h1, 1'b0);
    pulse(full_scale, 2);
    write_expect(12'h00C, 32'h1, 4'hF, 1'b0);
    read_expect(12'h00C, 32'h2, 1'b0);
    @(negedge clk);
    updates = 4'b1011;
    @(negedge clk);
    updates = 4'b1111;
    @(negedge clk);
    updates = 4'b0000;
    read_expect(12'h014, 32'd7, 1'b0);
    chip = 10'h2D7;
    fill = 2'd2;
    read_expect(12'h018, 32'h0B5, 1'b0);
    fill = 2'd3;
    read_expect(12'h018, 32'h1B5, 1'b0);
    @(negedge clk);
    sb_drop = 1'b1;
    repeat (65540) @(negedge clk);
    sb_drop = 1'b0;
    read_expect(12'h010, 32'hFFFF, 1'b0);

    // finger accesses
    finger_write(32'h0003_2005, 64'hDEAD_BEEF_0123_4567);
    check(beats[2] == 1 && beats[0] == 0 && beats[1] == 0 && beats[3] == 0, "single finger write");
    check(last_command[2][8:0] == 9'h005 && last_command[2][19:16] == 4'h3 && last_data[2] == 64'hDEAD_BEEF_0123_4567, "write fields");
    finger_write(32'h000F_4104, 64'h0102_0304_0506_0708);
    check(beats[0] == 1 && beats[1] == 1 && beats[2] == 2 && beats[3] == 1, "broadcast write");
    write_expect(12'h028, 32'h8000_6005, 4'hF, 1'b0);
    check(beats[2] == 3 && beats[3] == 1, "read goes to one finger even with BCAST");
    read_expect(12'h020, 32'h0123_4567, 1'b0);
    read_expect(12'h024, 32'hDEAD_BEEF, 1'b0);
    write_expect(12'h028, 32'h8000_0033, 4'hF, 1'b0);
    read_expect(12'h020, 32'h0000_0033, 1'b0);
    write_expect(12'h028, 32'h8000_1104, 4'hF, 1'b0);
    read_expect(12'h020, 32'h0506_0708, 1'b0);
    read_expect(12'h024, 32'h0102_0304, 1'b0);

    // a write waits for every targeted finger
    finger_ready = 4'b1101;
    fork
      finger_write(32'h0001_4010, 64'h5);
      begin
        repeat (200) @(negedge clk);
        check(beats[0] == 2 && beats[1] == 2 && beats[2] == 3 && beats[3] == 1, "no beat while a target is not ready");
        finger_ready = 4'b1111;
      end
    join
    check(beats[0] == 3 && beats[1] == 3 && beats[2] == 4 && beats[3] == 2, "broadcast after ready");

    // core reset alone, in a finger read that never returns
    freeze_reads = 1'b1;
    beats_before = beats;
    write_expect(12'h004, 32'h0000_0042, 4'hF, 1'b0);
    fork
      write_expect(12'h028, 32'h8000_0007, 4'hF, 1'b1);
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
      end
    join
    freeze_reads = 1'b0;
    read_expect(12'h004, 32'd0, 1'b1);
    write_expect(12'h008, 32'h0000_0055, 4'hF, 1'b1);
    write_expect(12'h020, 32'hCAFE_0001, 4'hF, 1'b0);
    read_expect(12'h020, 32'hCAFE_0001, 1'b0);
    check(reference == 24'd0 && sb_shift == 4'd8, "core reset clears the registers");
    beats_before = beats;
    release_core();
    read_expect(12'h004, 32'h0000_0088, 1'b0);
    read_expect(12'h008, 32'd0, 1'b0);
    read_expect(12'h010, 32'd0, 1'b0);
    check(beats == beats_before, "no finger access replayed after a core reset");

    // core reset in mid-write, then an access at once after release
    fork
      apb(1'b1, 12'h008, 32'h0000_0066, 4'hF);
      begin
        @(posedge apb_sel);
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
      end
    join
    check(error_flag, "write cut by core reset answers with an error");
    repeat (4) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    apb(1'b0, 12'h008, 32'd0, 4'd0);
    check(error_flag || read_value == 32'd0, "first access after core reset");
    wait (core_rst_pclk_n);
    read_expect(12'h008, 32'd0, 1'b0);
    write_expect(12'h008, 32'h0000_0066, 4'hF, 1'b0);
    read_expect(12'h008, 32'h0000_0066, 1'b0);

    // presetn alone while a finger write waits, then an access at once
    finger_ready = 4'b0000;
    write_expect(12'h020, 32'h7777_0000, 4'hF, 1'b0);
    write_expect(12'h024, 32'h0000_8888, 4'hF, 1'b0);
    beats_before = beats;
    fork
      apb(1'b1, 12'h028, 32'h0000_3009, 4'hF);
      begin
        repeat (30) @(negedge clk);
        presetn = 1'b0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
      end
    join_any
    disable fork;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    fork
      read_expect(12'h000, 32'h5241_4B45, 1'b0);
      begin
        repeat (300) @(negedge clk);
        check(!apb_ready && beats == beats_before, "new access waits for the old acknowledge");
        finger_ready = 4'b1111;
      end
    join
    check(beats[3] == beats_before[3] + 1 && last_data[3] == 64'h0000_8888_7777_0000 && last_command[3][8:0] == 9'h009, "request in flight performed whole");
    read_expect(12'h020, 32'd0, 1'b0);
    read_expect(12'h024, 32'd0, 1'b0);

    // presetn alone in a register write; the core keeps the written value
    fork
      apb(1'b1, 12'h008, 32'h0000_0999, 4'hF);
      begin
        @(posedge apb_enable);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join_any
    disable fork;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    read_expect(12'h008, 32'h0000_0999, 1'b0);

    // presetn released in the setup phase of a transfer
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    read_expect(12'h000, 32'h5241_4B45, 1'b0);

    $display("bridge: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("bridge: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
