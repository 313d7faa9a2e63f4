// rake_top with its four partitions against a case from the reference model
`timescale 1ns / 1ps
module system_tb;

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
    .sb_ready   (1'b1),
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
    #7.3;
    forever #10 pclk = !pclk;
  end

  // case files
  string       name;
  logic [63:0] samples [200000];
  logic [43:0] registers [64];
  logic [95:0] programming [4096];
  logic [95:0] enables [64];
  logic [53:0] expected [1024];
  logic [31:0] meta [16];

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // APB master
  logic [31:0] read_value;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (!apb_ready) begin
      @(negedge pclk);
    end
    read_value = apb_rdata;
    check(!apb_slverr, $sformatf("APB access to 0x%03h answered with an error", address));
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic finger_access(logic [95:0] line);
    apb(1'b1, 12'h020, line[31:0]);
    apb(1'b1, 12'h024, line[63:32]);
    apb(1'b1, 12'h028, line[95:64]);
  endtask

  // cycle 0 is the first cycle after the synchronized reset releases
  int cycle = -1;

  always @(posedge clk) begin
    if (dut.core_rst_n) begin
      cycle <= cycle + 1;
    end
  end

  int run_length;
  int sample_index = 0;
  int sequence_pulses = 0;
  int scale_pulses = 0;
  int results = 0;

  always @(negedge clk) begin
    fe_valid = 1'b0;
    if (cycle >= 0 && cycle < run_length && samples[sample_index] !== '1 && int'(samples[sample_index][63:40]) == cycle + 1) begin
      fe_valid = 1'b1;
      fe_phase = samples[sample_index][32];
      fe_data = samples[sample_index][31:0];
      sample_index++;
    end
    if (!rst_n && $time > 2) begin
      check(sb_valid === 1'b0 && fe_ovf === 2'b00, "sb_valid and fe_ovf low in reset");
    end
    if (cycle >= 0 && (^{sb_valid, fe_ovf, apb_ready, apb_slverr}) === 1'bx) begin
      check(1'b0, $sformatf("control output unknown in cycle %0d: %b %b %b %b", cycle + 1, sb_valid, fe_ovf, apb_ready, apb_slverr));
    end
    if (cycle + 1 >= 0 && cycle + 1 < run_length + 24) begin
      sequence_pulses += fe_ovf[0];
      scale_pulses += fe_ovf[1];
    end
  end

  always @(posedge clk) begin
    if (dut.core_rst_n && sb_valid) begin
      check(expected[results] !== '1 && sb_data == expected[results], $sformatf("result %0d is %014h, expected %014h", results, sb_data, expected[results]));
      results++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      name = "decode";
    end
    for (int index = 0; index < 200000; index++) begin
      samples[index] = '1;
    end
    for (int index = 0; index < 4096; index++) begin
      programming[index] = '1;
    end
    for (int index = 0; index < 64; index++) begin
      registers[index] = '1;
      enables[index] = '1;
    end
    for (int index = 0; index < 1024; index++) begin
      expected[index] = '1;
    end
    $readmemh({"tests/cases/", name, ".samples.hex"}, samples);
    $readmemh({"tests/cases/", name, ".regs.hex"}, registers);
    $readmemh({"tests/cases/", name, ".prog.hex"}, programming);
    $readmemh({"tests/cases/", name, ".enable.hex"}, enables);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expected);
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta);
    run_length = int'(meta[1]);

    // an edge on each reset, so four-state simulation starts from reset values
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait (dut.core_rst_pclk_n);

    for (int line = 0; registers[line] !== '1; line++) begin
      apb(1'b1, registers[line][43:32], registers[line][31:0]);
    end
    for (int line = 0; programming[line] !== '1; line++) begin
      finger_access(programming[line]);
    end

    // wait for slot 63 of period E-1, then enable
    forever begin
      apb(1'b0, 12'h018, 32'd0);
      if (read_value[7:0] == {2'(meta[4] - 1), 6'd62}) begin
        break;
      end
    end
    forever begin
      apb(1'b0, 12'h018, 32'd0);
      if (read_value[5:0] == 6'd63) begin
        break;
      end
    end
    for (int line = 0; enables[line] !== '1; line++) begin
      finger_access(enables[line]);
    end
    apb(1'b0, 12'h018, 32'd0);
    check(read_value[5:0] == 6'd63, "enables landed inside slot 63");

    wait (cycle == run_length + 256);
    check(results >= int'(meta[7]) && results <= int'(meta[0]), $sformatf("%0d results, expected %0d to %0d", results, meta[7], meta[0]));
    check(sequence_pulses == int'(meta[2]), $sformatf("%0d sequence error pulses, expected %0d", sequence_pulses, meta[2]));
    check(scale_pulses == int'(meta[3]), $sformatf("%0d full-scale pulses, expected %0d", scale_pulses, meta[3]));
    $display("case %s: %0d results, %0d and %0d fe_ovf pulses", name, results, sequence_pulses, scale_pulses);
    $display("system: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
