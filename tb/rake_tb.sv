// Self-checking top-level testbench of rake_top, one run per +test=NAME.
`timescale 1ns / 1ps

module rake_tb;

  // Register map
  localparam logic [11:0] ID_ADDR       = 12'h000;
  localparam logic [11:0] CTRL_ADDR     = 12'h004;
  localparam logic [11:0] REF_ADDR      = 12'h008;
  localparam logic [11:0] STATUS_ADDR   = 12'h00C;
  localparam logic [11:0] SB_DROPS_ADDR = 12'h010;
  localparam logic [11:0] UPDATES_ADDR  = 12'h014;
  localparam logic [11:0] TIME_ADDR     = 12'h018;
  localparam logic [11:0] STAGE_LO_ADDR = 12'h020;
  localparam logic [11:0] STAGE_HI_ADDR = 12'h024;
  localparam logic [11:0] US_CMD_ADDR   = 12'h028;

  localparam logic [31:0] ID_VALUE    = 32'h5241_4B45;
  localparam logic [31:0] CTRL_RESET  = 32'h0000_0088;
  localparam int          MU_RESET    = 16;
  localparam int          ENABLE_ADDR = 'h100;
  localparam int          ADAPT_ADDR  = 'h101;
  localparam int          MU_ADDR     = 'h102;

  // Time base
  localparam int HALF_CYCLES   = 48;
  localparam int CHIP_CYCLES   = 96;
  localparam int SLOT_CYCLES   = 384;
  localparam int PERIOD_CYCLES = 24576;
  localparam int VIRUS_CYCLES  = 49152;

  // A result must leave within the decision-loop bound after its slot ends.
  localparam int RESULT_LATENCY_MAX = SLOT_CYCLES + 768;

  // Case runs go on past their run length R to let the last results out,
  // and count fe_ovf pulses up to R + 23.
  localparam int RUN_TAIL = 256;
  localparam int OVF_TAIL = 24;

  // Code generators
  localparam logic [41:0] LONG_TAPS = 42'h3DC83D9C540;
  localparam logic [14:0] PN_I_TAPS = 15'h42E2;
  localparam logic [14:0] PN_Q_TAPS = 15'h4F1C;

  // List sizes
  localparam int SAMPLE_MAX = 32768;
  localparam int LIST_MAX   = 8192;
  localparam int META_LINES = 8;

  localparam int APB_TIMEOUT = 4000;
  localparam int MESSAGE_LIMIT = 40;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        fe_valid;
  logic        fe_phase;
  logic [31:0] fe_data;
  logic [1:0]  fe_ovf;
  logic        sb_valid;
  logic [53:0] sb_data;
  logic        sb_ready;
  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [3:0]  apb_strb;
  logic [2:0]  apb_prot;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        test_mode;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  rake_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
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
    .apb_strb   (apb_strb),
    .apb_prot   (apb_prot),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string test_name = "";
  real   period_ns = 8.4771;
  int    errors = 0;
  int    watchdog_cycles = 200000;
  bit    finished = 0;

  // Time base as the bench sees it: tcyc is the time-base cycle now
  // running, counted from the second clk edge after rst_n rises.
  int released = 0;
  int tcyc = -2;
  realtime period_one_ns = -1.0;
  int total_cycles = 0;
  int reset_low_cycles = 0;
  bit reset_acted = 0;

  // Case files
  string case_name = "";
  logic [63:0] sample_list [SAMPLE_MAX];
  logic [43:0] reg_list [LIST_MAX];
  logic [95:0] prog_list [LIST_MAX];
  logic [95:0] enable_list [LIST_MAX];
  logic [63:0] expect_list [LIST_MAX];
  logic [95:0] readback_list [LIST_MAX];
  logic [31:0] meta [16];
  int sample_count = 0;
  int reg_count = 0;
  int prog_count = 0;
  int enable_count = 0;
  int expect_count = 0;
  int readback_count = 0;
  int run_length = 0;
  int enable_period = 1;
  int guaranteed = 0;
  int readback_from = 0;
  int readback_to = 0;

  // Shadows of what software wrote
  logic [63:0] shadow [4][512];
  logic [31:0] ctrl_shadow = CTRL_RESET;
  logic [31:0] ref_shadow = 32'h0;

  // Sample driver
  bit samples_on = 0;
  int samples_end = 1 << 30;
  int sample_index = 0;
  int full_scale_first = -1;

  // Soft-bit link
  int          ready_mode = 0;
  int          ready_percent = 100;
  int          ready_from = 0;
  logic [53:0] got_data [$];
  int          got_cycle [$];
  bit          previous_valid = 0;
  bit          previous_ready = 0;
  logic [53:0] previous_data = '0;
  bit          quiet = 0;
  int          quiet_until = 0;

  // fe_ovf pulses, with the cycle each one is high in
  bit ovf_counting = 0;
  int ovf_count [2] = '{0, 0};
  int ovf_cycles [2][$];

  // APB
  realtime apb_edge_time = -1.0;
  int      apb_waits = 0;
  int      apb_waits_most = 0;
  int      command_waits_most = 0;
  int      clk_transfers = 0;
  int      command_latency = 24;

  // Programming record
  int program_first = -1;
  int program_last = -1;

  // Expected results for this run
  logic [53:0] want_data [$];
  bit          want_full [$];
  int          want_index [$];

  // -------------------------------------------------------------------
  // Reporting

  task automatic error(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR cycle %0d: %s", tcyc, message);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("ERROR further errors not shown");
  endtask

  task automatic note(input string message);
    $display("%s: %s", test_name, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test=%s", errors, test_name);
    finished = 1;
    $finish(0);
  endtask

  // -------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.4771;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid so the two domains drift past each other
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  realtime pclk_rise = -1.0;

  always @(posedge pclk)
    pclk_rise = $realtime;

  // -------------------------------------------------------------------
  // Time base, sample driver, soft-bit monitor and fe_ovf counters

  function automatic int sample_cycle(input int index);
    return int'(sample_list[index][63:40]);
  endfunction

  always @(posedge clk) begin
    total_cycles = total_cycles + 1;

    if (!rst_n) begin
      released = 0;
      reset_low_cycles = reset_low_cycles + 1;
      if (reset_low_cycles >= 3)
        reset_acted = 1;
    end else begin
      released = released + 1;
      reset_low_cycles = 0;
    end
    tcyc = released - 2;
    if (tcyc == PERIOD_CYCLES)
      period_one_ns = $realtime;

    // samples
    fe_valid <= 1'b0;
    if (!rst_n) begin
      sample_index = 0;
      full_scale_first = -1;
    end else if (samples_on) begin
      while (sample_index < sample_count && sample_cycle(sample_index) < tcyc)
        sample_index++;
      if (sample_index < sample_count && sample_cycle(sample_index) == tcyc && tcyc < samples_end) begin
        fe_valid <= 1'b1;
        fe_phase <= sample_list[sample_index][32];
        fe_data  <= sample_list[sample_index][31:0];
        if (full_scale_first < 0 && has_full_scale(sample_list[sample_index][31:0]))
          full_scale_first = tcyc;
        sample_index++;
      end
    end

    // outputs held in reset
    if (!rst_n && reset_low_cycles >= 3) begin
      if (sb_valid !== 1'b0)
        error("sb_valid is not low while rst_n is low");
      if (fe_ovf !== 2'b00)
        error($sformatf("fe_ovf is %b while rst_n is low", fe_ovf));
    end

    // soft-bit transfers
    if (rst_n && reset_acted) begin
      if (sb_valid === 1'bx)
        error("sb_valid is unknown");
      if (sb_valid === 1'b1 && quiet && tcyc < quiet_until)
        error($sformatf("sb_valid high in cycle %0d, before any user can be valid", tcyc));
      if (previous_valid && !previous_ready) begin
        if (sb_valid !== 1'b1)
          error("sb_valid fell before its result moved");
        else if (sb_data !== previous_data)
          error($sformatf("sb_data changed from %h to %h before it moved", previous_data, sb_data));
      end
      if (sb_valid === 1'b1 && sb_ready) begin
        got_data.push_back(sb_data);
        got_cycle.push_back(tcyc);
      end
    end
    previous_valid = rst_n && reset_acted && (sb_valid === 1'b1);
    previous_ready = sb_ready;
    previous_data  = sb_data;

    if (ready_mode == 0)
      sb_ready <= 1'b1;
    else if (ready_mode == 1)
      sb_ready <= ($urandom_range(99) < ready_percent);
    else if (ready_mode == 3)
      sb_ready <= (tcyc + 1 >= ready_from);
    else
      sb_ready <= 1'b0;

    // fe_ovf pulses
    if (rst_n && reset_acted && ovf_counting) begin
      if (fe_ovf[0] === 1'b1) begin
        ovf_count[0]++;
        ovf_cycles[0].push_back(tcyc - 1);
      end
      if (fe_ovf[1] === 1'b1) begin
        ovf_count[1]++;
        ovf_cycles[1].push_back(tcyc - 1);
      end
    end

    if (total_cycles > watchdog_cycles && !finished) begin
      error($sformatf("watchdog: run still going after %0d clk cycles", total_cycles));
      finish_run();
    end
  end

  function automatic bit has_full_scale(input logic [31:0] data);
    for (int nibble = 0; nibble < 8; nibble++)
      if (data[4*nibble +: 4] == 4'h8)
        return 1;
    return 0;
  endfunction

  // -------------------------------------------------------------------
  // APB master

  function automatic bit clk_domain(input logic [11:0] address);
    return !(address[11:2] == STAGE_LO_ADDR[11:2] || address[11:2] == STAGE_HI_ADDR[11:2]);
  endfunction

  // Starts a transfer in the pclk cycle after the last one ended, so calls
  // in a row run back to back with no idle cycle between them.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic slverr);
    int waits;
    if ($realtime != apb_edge_time)
      @(posedge pclk);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= address;
    apb_wdata  <= write ? wdata : 32'($urandom);
    apb_strb   <= write ? strb : 4'h0;
    apb_prot   <= 3'($urandom);
    @(posedge pclk);
    apb_enable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits >= APB_TIMEOUT) begin
        error($sformatf("APB %s of %03h never completed", write ? "write" : "read", address));
        break;
      end
    end
    rdata = apb_rdata;
    slverr = (apb_slverr === 1'b1);
    if (apb_slverr === 1'bx)
      error($sformatf("apb_slverr unknown on access to %03h", address));
    apb_waits = waits;
    if (address[11:2] == US_CMD_ADDR[11:2]) begin
      if (!slverr && waits > command_waits_most)
        command_waits_most = waits;
    end else if (clk_domain(address) && !slverr && waits > apb_waits_most)
      apb_waits_most = waits;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_edge_time = $realtime;
    if (!slverr && clk_domain(address))
      clk_transfers++;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, data, strb, rdata, slverr);
    if (slverr)
      error($sformatf("write of %08h to %03h ended with apb_slverr", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, address, 32'h0, 4'h0, data, slverr);
    if (slverr)
      error($sformatf("read of %03h ended with apb_slverr", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: read %08h from %03h, expected %08h under mask %08h",
                      what, data, address, expected, mask));
  endtask

  // APB4 phase order, checked in the middle of every pclk cycle of the
  // apb_protocol run. The master's side holds the bench itself to the
  // protocol, so that every transfer the bridge sees is a legal one.
  bit          protocol_on = 0;
  bit          protocol_setup = 0;
  bit          protocol_access = 0;
  logic [51:0] protocol_request = '0;
  int          protocol_setups = 0;
  int          protocol_completions = 0;
  int          protocol_idle_cycles = 0;
  int          protocol_steps = 0;

  always @(negedge pclk) begin
    if (protocol_on && presetn) begin
      if (apb_sel !== 1'b1) begin
        if (protocol_setup || protocol_access)
          error("apb_sel fell before its transfer completed");
        protocol_setup = 0;
        protocol_access = 0;
        protocol_idle_cycles++;
      end else if (apb_enable !== 1'b1) begin
        if (protocol_setup)
          error("setup phase longer than one pclk cycle");
        if (protocol_access)
          error("setup phase while a transfer still waits in its access phase");
        if (!apb_write && apb_strb !== 4'h0)
          error("apb_strb not 0 in a read");
        protocol_setup = 1;
        protocol_request = {apb_addr, apb_write, apb_wdata, apb_strb, apb_prot};
        protocol_setups++;
      end else begin
        if (!protocol_setup && !protocol_access)
          error("access phase with no setup phase before it");
        if ({apb_addr, apb_write, apb_wdata, apb_strb, apb_prot} !== protocol_request)
          error("address, control or write data moved between the setup and access phases");
        if (apb_ready !== 1'b0 && apb_ready !== 1'b1)
          error("apb_ready unknown in an access phase");
        protocol_setup = 0;
        protocol_access = apb_ready !== 1'b1;
        if (apb_ready === 1'b1)
          protocol_completions++;
      end
    end
  end

  // Idle cycles with apb_sel low and the other inputs moving, which the
  // bridge must ignore.
  task automatic apb_idle(input int cycles);
    if ($realtime != apb_edge_time)
      @(posedge pclk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      apb_sel    <= 1'b0;
      apb_enable <= 1'b0;
      apb_addr   <= 12'($urandom);
      apb_write  <= 1'($urandom);
      apb_wdata  <= 32'($urandom);
      apb_strb   <= 4'($urandom);
      apb_prot   <= 3'($urandom);
      @(posedge pclk);
    end
    apb_edge_time = $realtime;
  endtask

  // -------------------------------------------------------------------
  // Finger access through the staging register and US_CMD

  function automatic logic [31:0] command(input int finger, input int address, input bit broadcast,
                                          input logic [3:0] fields, input bit read);
    return {read, 11'h0, fields, 1'b0, broadcast, 2'(finger), 3'h0, 9'(address)};
  endfunction

  function automatic logic [63:0] field_mask(input int address, input logic [3:0] fields);
    logic [63:0] mask;
    if (address >= 256)
      return '1;
    mask = '0;
    case (address % 4)
      0: begin
        if (fields[0]) mask[47:0] = '1;
        if (fields[1]) mask[63:48] = '1;
      end
      1: begin
        if (fields[0]) mask[47:0] = '1;
        if (fields[2]) mask[63:48] = '1;
      end
      2: if (fields[2]) mask = '1;
      default: if (fields[3]) mask = '1;
    endcase
    return mask;
  endfunction

  function automatic void shadow_write(input logic [31:0] cmd, input logic [63:0] data);
    logic [63:0] mask;
    int address;
    address = int'(cmd[8:0]);
    mask = field_mask(address, cmd[19:16]);
    for (int finger = 0; finger < 4; finger++)
      if (cmd[14] || finger == int'(cmd[13:12]))
        shadow[finger][address] = (shadow[finger][address] & ~mask) | (data & mask);
  endfunction

  // Sends one US_CMD write with its staging data; the shadow follows.
  task automatic raw_command(input logic [31:0] cmd, input logic [63:0] data,
                             output int issued, output int completed);
    write_reg(STAGE_LO_ADDR, data[31:0]);
    write_reg(STAGE_HI_ADDR, data[63:32]);
    issued = tcyc;
    write_reg(US_CMD_ADDR, cmd);
    completed = tcyc;
    if (!cmd[31])
      shadow_write(cmd, data);
  endtask

  task automatic finger_write(input int finger, input bit broadcast, input int address,
                              input logic [3:0] fields, input logic [63:0] data);
    int issued;
    int completed;
    raw_command(command(finger, address, broadcast, fields, 1'b0), data, issued, completed);
  endtask

  task automatic finger_read(input int finger, input int address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    write_reg(US_CMD_ADDR, command(finger, address, 1'b0, 4'h0, 1'b1));
    read_reg(STAGE_LO_ADDR, low);
    read_reg(STAGE_HI_ADDR, high);
    data = {high, low};
  endtask

  task automatic expect_finger(input int finger, input int address, input logic [63:0] expected,
                               input logic [63:0] mask, input string what);
    logic [63:0] data;
    finger_read(finger, address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: finger %0d address %03h read %016h, expected %016h under mask %016h",
                      what, finger, address, data, expected, mask));
  endtask

  function automatic logic [63:0] random64();
    return {32'($urandom), 32'($urandom)};
  endfunction

  // -------------------------------------------------------------------
  // Code generators

  function automatic logic [41:0] step_long(input logic [41:0] state, input int steps);
    for (int step = 0; step < steps; step++)
      state = {state[40:0], ^(state & LONG_TAPS)};
    return state;
  endfunction

  function automatic logic [14:0] step_pn(input logic [14:0] state, input logic [14:0] taps,
                                          input int steps);
    for (int step = 0; step < steps; step++)
      state = {state[13:0], ^(state & taps)};
    return state;
  endfunction

  // Word 2 after one slot: long code in 41:0, PN Q in 56:42
  function automatic logic [56:0] stepped_word2(input logic [63:0] word);
    return {step_pn(word[56:42], PN_Q_TAPS, 256), step_long(word[41:0], 256)};
  endfunction

  function automatic logic [14:0] stepped_pn_i(input logic [63:0] word);
    return step_pn(word[62:48], PN_I_TAPS, 256);
  endfunction

  // -------------------------------------------------------------------
  // Time base helpers

  task automatic wait_cycle(input int cycle);
    while (tcyc < cycle)
      @(posedge clk);
  endtask

  task automatic read_time(output int slot, output int period, output bit full);
    logic [31:0] data;
    read_reg(TIME_ADDR, data);
    slot = int'(data[5:0]);
    period = int'(data[7:6]);
    full = data[8];
  endtask

  // Returns early in the given slot, found by polling TIME.
  task automatic wait_slot(input int period, input int slot);
    int start;
    int now_slot;
    int now_period;
    bit full;
    start = period * PERIOD_CYCLES + slot * SLOT_CYCLES;
    if (tcyc > start + SLOT_CYCLES / 4) begin
      error($sformatf("too late for slot %0d of period %0d", slot, period));
      return;
    end
    wait_cycle(start - 48);
    forever begin
      read_time(now_slot, now_period, full);
      if (now_slot == slot && now_period == period % 4)
        break;
      if (tcyc > start + SLOT_CYCLES / 2) begin
        error($sformatf("TIME never showed slot %0d of period %0d (last %0d, %0d)",
                        slot, period, now_slot, now_period));
        break;
      end
    end
  endtask

  function automatic int slot_start(input int period, input int slot);
    return period * PERIOD_CYCLES + slot * SLOT_CYCLES;
  endfunction

  // -------------------------------------------------------------------
  // Resets

  task automatic initial_reset();
    // A falling edge on both resets, whatever the simulator gave them before
    // time 0: with no edge, a flop with an asynchronous reset keeps its random
    // start until the first clock edge.
    rst_n = 1'b1;
    presetn = 1'b1;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    fe_valid = 1'b0;
    fe_phase = 1'b0;
    fe_data = 32'h0;
    sb_ready = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'h0;
    apb_wdata = 32'h0;
    apb_strb = 4'h0;
    apb_prot = 3'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 17'h0;
    for (int finger = 0; finger < 4; finger++)
      for (int address = 0; address < 512; address++)
        shadow[finger][address] = 'x;
    for (int finger = 0; finger < 4; finger++) begin
      shadow[finger][ENABLE_ADDR] = '0;
      shadow[finger][ADAPT_ADDR] = '0;
      shadow[finger][MU_ADDR] = 64'(MU_RESET);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    apb_edge_time = $realtime;
    clk_transfers = 0;
    wait_core_served();
  endtask

  // Registers that rst_n returns to their reset values
  function automatic void reset_shadow();
    ctrl_shadow = CTRL_RESET;
    ref_shadow = 32'h0;
    for (int finger = 0; finger < 4; finger++) begin
      shadow[finger][ENABLE_ADDR] = '0;
      shadow[finger][ADAPT_ADDR] = '0;
      shadow[finger][MU_ADDR] = 64'(MU_RESET);
    end
  endfunction

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    reset_shadow();
  endtask

  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Asserts rst_n alone and releases it while APB reads of `address` run
  // back to back, so one of them lands in the first pclk cycle after the
  // synchronized reset ends. Reads are refused before that and must return
  // `expected` after it.
  task automatic core_reset_across_reads(input int cycles, input logic [11:0] address,
                                         input logic [31:0] expected, input logic [31:0] mask,
                                         input string what);
    logic [31:0] data;
    logic slverr;
    int good;
    int refused;
    assert_core_reset();
    fork
      release_core_reset(cycles);
    join_none
    good = 0;
    refused = 0;
    while (good < 3) begin
      apb_access(1'b0, address, 32'h0, 4'h0, data, slverr);
      if (slverr) begin
        refused++;
        if (good > 0)
          error($sformatf("%s: apb_slverr after an access had been served", what));
        if (refused > cycles + 200) begin
          error($sformatf("%s: accesses still refused long after rst_n rose", what));
          break;
        end
      end else begin
        if (rst_n !== 1'b1)
          error($sformatf("%s: access served while rst_n was low", what));
        good++;
        if ((data & mask) !== (expected & mask))
          error($sformatf("%s: read %08h, expected %08h", what, data, expected));
      end
    end
    if (refused == 0)
      error($sformatf("%s: no access refused during the core reset", what));
  endtask

  // Releases rst_n and writes REF so that the setup phase is sampled at pclk
  // edge `edge_number` after the core reset ends, which is the second clk
  // edge after rst_n rises. The APB side releases two pclk edges after the
  // core, so edge 2 must still be refused and edge 3 served. `usable` is 0
  // when a pclk edge met the core's release too closely to tell the order.
  task automatic write_at_release(input int edge_number, input int low_cycles, input logic [31:0] value,
                                  output bit usable);
    realtime core_release;
    logic [31:0] data;
    logic slverr;
    bit refused;
    assert_core_reset();
    release_core_reset(low_cycles);
    repeat (2) @(posedge clk);
    core_release = $realtime;
    usable = (core_release - pclk_rise > 0.1);
    @(posedge pclk);
    if ($realtime - core_release < 0.1)
      usable = 0;
    repeat (edge_number - 2) @(posedge pclk);
    apb_edge_time = $realtime;
    apb_access(1'b1, REF_ADDR, value, 4'hF, data, slverr);
    refused = slverr;
    wait_core_served();
    if (!usable) begin
      note($sformatf("pclk edge within 0.1 ns of the core's release at %0t, repeated", core_release));
      return;
    end
    read_reg(REF_ADDR, data);
    if (edge_number <= 2 && !refused)
      error($sformatf("REF write sampled at pclk edge %0d after the core's release was served", edge_number));
    if (edge_number > 2 && refused)
      error($sformatf("REF write sampled at pclk edge %0d after the core's release was refused", edge_number));
    if (data[23:0] !== (refused ? 24'h0 : value[23:0]))
      error($sformatf("REF reads %06h after a write at pclk edge %0d of the release that was %s",
                      data[23:0], edge_number, refused ? "refused" : "served"));
    ref_shadow = {8'h0, data[23:0]};
  endtask

  // Releases rst_n and sends a US_CMD access to one finger with its setup
  // phase sampled at pclk edge 3 after the core's release, the first that
  // may be served (see write_at_release). A read of MU must return the reset
  // value, and a write of ADAPT must read back whole. The access is then
  // repeated with the core long out of reset, and the first may take at
  // most one wait state more (the crossing's phase), so the finger took it
  // at once.
  task automatic finger_access_at_release(input int finger, input bit write, input int low_cycles,
                                          output bit usable);
    realtime core_release;
    logic [63:0] value;
    logic [63:0] word;
    logic [31:0] cmd;
    logic [31:0] data;
    logic slverr;
    string kind;
    int waits;

    kind = write ? "write of ADAPT" : "read of MU";
    value = {32'h0DA7_0000 + 32'(finger), 32'h1234_5678 ^ 32'(finger)};
    cmd = write ? command(finger, ADAPT_ADDR, 1'b0, 4'h0, 1'b0) : command(finger, MU_ADDR, 1'b0, 4'h0, 1'b1);
    if (write) begin
      write_reg(STAGE_LO_ADDR, value[31:0]);
      write_reg(STAGE_HI_ADDR, value[63:32]);
    end
    assert_core_reset();
    release_core_reset(low_cycles);
    repeat (2) @(posedge clk);
    core_release = $realtime;
    usable = (core_release - pclk_rise > 0.1);
    @(posedge pclk);
    if ($realtime - core_release < 0.1)
      usable = 0;
    @(posedge pclk);
    apb_edge_time = $realtime;
    apb_access(1'b1, US_CMD_ADDR, cmd, 4'hF, data, slverr);
    waits = apb_waits;
    if (!usable) begin
      wait_core_served();
      note($sformatf("pclk edge within 0.1 ns of the core's release at %0t, repeated", core_release));
      return;
    end
    if (slverr) begin
      error($sformatf("US_CMD %s of finger %0d at the first pclk edge after the core reset was refused",
                      kind, finger));
      wait_core_served();
      return;
    end

    if (write) begin
      shadow_write(cmd, value);
    end else begin
      read_reg(STAGE_LO_ADDR, word[31:0]);
      read_reg(STAGE_HI_ADDR, word[63:32]);
      if (word !== 64'(MU_RESET))
        error($sformatf("MU of finger %0d read by the first access after the core reset is %016h", finger, word));
    end
    write_reg(US_CMD_ADDR, cmd);
    if (waits > apb_waits + 1)
      error($sformatf("US_CMD %s of finger %0d at the first pclk edge after the core reset took %0d wait states, %0d later",
                      kind, finger, waits, apb_waits));
    if (write)
      expect_finger(finger, ADAPT_ADDR, value, '1, "ADAPT written by the first access after the core reset");
  endtask

  // Waits until clk-domain accesses are served again after a reset.
  task automatic wait_core_served();
    logic [31:0] data;
    logic slverr;
    int refused;
    refused = 0;
    forever begin
      apb_access(1'b0, ID_ADDR, 32'h0, 4'h0, data, slverr);
      if (!slverr)
        break;
      refused++;
      if (refused > 200) begin
        error("clk-domain accesses still refused long after rst_n rose");
        break;
      end
    end
  endtask

  // -------------------------------------------------------------------
  // Case files

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic string case_path(input string kind);
    return {"tests/cases/", case_name, ".", kind, ".hex"};
  endfunction

  task automatic require_file(input string kind);
    if (!file_exists(case_path(kind))) begin
      error($sformatf("%s is missing", case_path(kind)));
      finish_run();
    end
  endtask

  // The readback file says in a comment line when its words hold:
  // "values hold from cycle A to cycle B" or "values hold from cycle A on".
  string window_line = "";
  int    window_descriptor = 0;

  function automatic void read_window();
    readback_from = -1;
    readback_to = 1 << 30;
    window_descriptor = $fopen(case_path("readback"), "r");
    for (int line_index = 0; line_index < 8 && window_descriptor != 0; line_index++) begin
      if ($fgets(window_line, window_descriptor) == 0)
        break;
      if ($sscanf(window_line, "// values hold from cycle %d to cycle %d", readback_from, readback_to) == 2)
        break;
      readback_from = -1;
      if ($sscanf(window_line, "// values hold from cycle %d on", readback_from) == 1)
        break;
      readback_from = -1;
    end
    if (window_descriptor != 0)
      $fclose(window_descriptor);
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    require_file("samples");
    require_file("regs");
    require_file("prog");
    require_file("enable");
    require_file("expect");
    require_file("meta");

    for (int index = 0; index < SAMPLE_MAX; index++)
      sample_list[index] = '0;
    for (int index = 0; index < LIST_MAX; index++) begin
      reg_list[index] = '0;
      prog_list[index] = '0;
      enable_list[index] = '0;
      expect_list[index] = '0;
      readback_list[index] = '0;
    end
    for (int index = 0; index < 16; index++)
      meta[index] = '0;

    $readmemh(case_path("meta"), meta);
    $readmemh(case_path("samples"), sample_list);
    $readmemh(case_path("regs"), reg_list);
    $readmemh(case_path("prog"), prog_list);
    $readmemh(case_path("enable"), enable_list);
    $readmemh(case_path("expect"), expect_list);

    if (meta[META_LINES] !== 32'hFFFF_FFFF)
      error($sformatf("%s: line %0d is not the end marker", case_path("meta"), META_LINES));
    expect_count = int'(meta[0]);
    run_length = int'(meta[1]);
    enable_period = int'(meta[4]);
    prog_count = int'(meta[5]);
    readback_count = int'(meta[6]);
    guaranteed = int'(meta[7]);
    samples_end = run_length;

    sample_count = 0;
    while (sample_count < SAMPLE_MAX && sample_list[sample_count] !== '1)
      sample_count++;
    reg_count = 0;
    while (reg_count < LIST_MAX && reg_list[reg_count] !== '1)
      reg_count++;
    enable_count = 0;
    while (enable_count < LIST_MAX && enable_list[enable_count] !== '1)
      enable_count++;
    if (sample_count >= SAMPLE_MAX || reg_count >= LIST_MAX || enable_count >= LIST_MAX)
      error($sformatf("%s: a list has no end marker", case_name));
    if (prog_count >= LIST_MAX || prog_list[prog_count] !== '1)
      error($sformatf("%s: prog has no end marker at line %0d", case_name, prog_count));
    if (expect_count >= LIST_MAX || expect_list[expect_count][53:0] !== '1)
      error($sformatf("%s: expect has no end marker at line %0d", case_name, expect_count));
    if (enable_period < 1)
      error($sformatf("%s: enable period %0d", case_name, enable_period));

    if (readback_count > 0) begin
      require_file("readback");
      read_window();
      if (readback_from < 0)
        error($sformatf("%s gives no cycles in which its values hold", case_path("readback")));
      $readmemh(case_path("readback"), readback_list);
      if (readback_count >= LIST_MAX || readback_list[readback_count] !== '1)
        error($sformatf("%s: readback has no end marker at line %0d", case_name, readback_count));
    end

    note($sformatf("case %s: %0d samples, %0d register writes, %0d user-state writes, %0d enable writes, %0d results, %0d readbacks, %0d cycles, enable in period %0d",
                   case_name, sample_count, reg_count, prog_count, enable_count, expect_count,
                   readback_count, run_length, enable_period));
    if (errors != 0)
      finish_run();
  endtask

  // -------------------------------------------------------------------
  // Programming from the case files

  task automatic program_case();
    int issued;
    int completed;
    int latency_sum;
    logic [11:0] address;

    for (int line = 0; line < reg_count; line++) begin
      address = reg_list[line][43:32];
      write_reg(address, reg_list[line][31:0]);
      if (address == CTRL_ADDR)
        ctrl_shadow = {24'h0, reg_list[line][7:0]};
      if (address == REF_ADDR)
        ref_shadow = {8'h0, reg_list[line][23:0]};
    end

    program_first = -1;
    latency_sum = 0;
    for (int line = 0; line < prog_count; line++) begin
      raw_command(prog_list[line][95:64], prog_list[line][63:0], issued, completed);
      if (program_first < 0)
        program_first = issued;
      program_last = completed;
      latency_sum += completed - issued;
    end
    if (prog_count > 0)
      command_latency = (latency_sum + prog_count - 1) / prog_count;
    note($sformatf("user-state programming from cycle %0d to %0d: %0d cycles, %0d per command",
                   program_first, program_last, program_last - program_first, command_latency));
  endtask

  // The enable writes go in slot 63 of the period before the first
  // enabled period.
  task automatic enable_case();
    int issued;
    int completed;
    if (tcyc >= slot_start(enable_period - 1, 63)) begin
      error($sformatf("programming ran past slot 63 of period %0d", enable_period - 1));
      return;
    end
    wait_slot(enable_period - 1, 63);
    for (int line = 0; line < enable_count; line++)
      raw_command(enable_list[line][95:64], enable_list[line][63:0], issued, completed);
  endtask

  task automatic check_still_slot63();
    int slot;
    int period;
    bit full;
    read_time(slot, period, full);
    if (slot != 63 || period != (enable_period - 1) % 4)
      error($sformatf("enable writes ended in slot %0d of period %0d mod 4, not slot 63 of period %0d",
                      slot, period, enable_period - 1));
  endtask

  task automatic start_case(input string name);
    load_case(name);
    watchdog_cycles = run_length + 40000;
    initial_reset();
    samples_on = 1;
    ovf_counting = 1;
    program_case();
    enable_case();
  endtask

  // -------------------------------------------------------------------
  // Result checks

  // Period of each expected result, counted from the enable period and
  // stepped whenever the user number does not rise.
  function automatic int required_by(input int stop);
    int period;
    int previous;
    int user;
    int count;
    period = enable_period;
    previous = -1;
    count = 0;
    for (int index = 0; index < expect_count; index++) begin
      user = int'(expect_list[index][53:48]);
      if (user <= previous)
        period++;
      previous = user;
      if (slot_start(period, user) + RESULT_LATENCY_MAX <= stop)
        count = index + 1;
    end
    return count;
  endfunction

  // Results of `absent` users must not appear, those of `user_only` users
  // are checked by user number alone, and `drop_count` results from
  // `drop_first` on are the ones that the soft-bit FIFO loses.
  task automatic build_wanted(input logic [63:0] absent, input logic [63:0] user_only,
                              input int drop_first, input int drop_count);
    int user;
    want_data.delete();
    want_full.delete();
    want_index.delete();
    for (int index = 0; index < expect_count; index++) begin
      user = int'(expect_list[index][53:48]);
      if (absent[user])
        continue;
      if (index >= drop_first && index < drop_first + drop_count)
        continue;
      want_data.push_back(expect_list[index][53:0]);
      want_full.push_back(!user_only[user]);
      want_index.push_back(index);
    end
  endtask

  // Wanted results among the first `expected` results of the case
  function automatic int wanted_among(input int expected);
    int count;
    count = 0;
    foreach (want_index[index])
      if (want_index[index] < expected)
        count++;
    return count;
  endfunction

  function automatic string soft_bits(input logic [53:0] data);
    return $sformatf("user %0d soft %0d %0d %0d %0d %0d %0d", data[53:48],
                     $signed(data[7:0]), $signed(data[15:8]), $signed(data[23:16]),
                     $signed(data[31:24]), $signed(data[39:32]), $signed(data[47:40]));
  endfunction

  // Compares received results first .. first+count-1 with the wanted list
  // from its start; at least `required` of them must be there.
  task automatic compare_results(input int first, input int count, input int required,
                                 input string label);
    int mismatches;
    string scope;
    mismatches = 0;
    if (count > want_data.size())
      error($sformatf("%s: %0d results received, only %0d expected", label, count, want_data.size()));
    for (int index = 0; index < count && index < want_data.size(); index++) begin
      if (want_full[index] ? (got_data[first + index] !== want_data[index])
                           : (got_data[first + index][53:48] !== want_data[index][53:48])) begin
        mismatches++;
        scope = want_full[index] ? "" : " (user checked only)";
        error($sformatf("%s: result %0d in cycle %0d is %h (%s), expected %h (%s)%s", label, index,
                        got_cycle[first + index], got_data[first + index],
                        soft_bits(got_data[first + index]), want_data[index],
                        soft_bits(want_data[index]), scope));
      end
    end
    if (count < required)
      error($sformatf("%s: %0d results received, %0d expected by cycle %0d", label, count, required, tcyc));
    note($sformatf("%s: %0d results compared, %0d required, %0d mismatches", label, count, required,
                   mismatches));
  endtask

  // A run cut short of R + 24 may miss the pulses of its last samples.
  task automatic check_ovf_counts(input int stop);
    int late;
    late = 0;
    for (int index = 0; index < sample_count; index++)
      if (sample_cycle(index) >= stop - OVF_TAIL && sample_cycle(index) < run_length)
        late++;
    if (ovf_count[0] > int'(meta[2]) || ovf_count[0] + late < int'(meta[2])
        || ovf_count[1] > int'(meta[3]) || ovf_count[1] + late < int'(meta[3]))
      error($sformatf("fe_ovf pulses %0d and %0d, model gives %0d and %0d (%0d samples too late to count)",
                      ovf_count[0], ovf_count[1], meta[2], meta[3], late));
    else
      note($sformatf("fe_ovf pulses %0d and %0d, model gives %0d and %0d", ovf_count[0], ovf_count[1],
                     meta[2], meta[3]));
  endtask

  // Runs to cycle `stop`; fe_ovf pulses are counted up to R + 23.
  task automatic run_until(input int stop);
    if (stop > run_length + OVF_TAIL) begin
      wait_cycle(run_length + OVF_TAIL);
      ovf_counting = 0;
    end
    wait_cycle(stop);
    ovf_counting = 0;
  endtask

  // The readback runs inside the cycles that the case gives for it.
  task automatic readback_case();
    logic [31:0] cmd;
    logic [63:0] data;
    int mismatches;
    wait_cycle(readback_from);
    mismatches = 0;
    for (int line = 0; line < readback_count; line++) begin
      cmd = readback_list[line][95:64];
      write_reg(US_CMD_ADDR, cmd);
      read_reg(STAGE_LO_ADDR, data[31:0]);
      read_reg(STAGE_HI_ADDR, data[63:32]);
      if (data !== readback_list[line][63:0]) begin
        mismatches++;
        error($sformatf("readback %0d: finger %0d address %03h read %016h, model gives %016h",
                        line, cmd[13:12], cmd[8:0], data, readback_list[line][63:0]));
      end
    end
    if (tcyc > readback_to)
      error($sformatf("readback ran to cycle %0d, past cycle %0d where its values stop holding",
                      tcyc, readback_to));
    note($sformatf("%0d words read back in cycles %0d to %0d, %0d mismatches", readback_count,
                   readback_from, tcyc, mismatches));
  endtask

  // -------------------------------------------------------------------
  // workload: the power virus

  task automatic run_workload();
    int stop;
    int required;
    int count;
    real interval;
    int figure;
    realtime virus_end_ns;

    start_case("workload");
    check_still_slot63();
    if (program_last >= PERIOD_CYCLES)
      error($sformatf("user-state programming ended in cycle %0d, after period 0", program_last));

    // the whole run, reset and the closing SB_DROPS read included, stays
    // within the virus length
    stop = run_length + RUN_TAIL;
    if (stop + (total_cycles - tcyc) + 32 > VIRUS_CYCLES)
      stop = VIRUS_CYCLES - (total_cycles - tcyc) - 32;
    run_until(stop);

    required = required_by(stop);
    build_wanted('0, '0, 0, 0);
    count = got_data.size();
    compare_results(0, count, required, "results");
    check_ovf_counts(stop);
    expect_reg(SB_DROPS_ADDR, 32'h0, 32'hFFFF, "SB_DROPS after the virus");

    if (count >= 2) begin
      interval = real'(got_cycle[count - 1] - got_cycle[0]) / real'(count - 1);
      figure = int'($ceil(64.0 * interval));
      $display("FIGURE symbol_cycles %0d", figure);
      if (figure > PERIOD_CYCLES)
        error($sformatf("symbol_cycles %0d exceeds %0d", figure, PERIOD_CYCLES));
    end else
      error($sformatf("only %0d soft-bit transfers, no throughput to measure", count));
    if (total_cycles > VIRUS_CYCLES)
      error($sformatf("the virus ran %0d clk cycles, more than %0d", total_cycles, VIRUS_CYCLES));
    $display("FIGURE cycles %0d", total_cycles);

    // Period 1 is the virus. The 49,152 cycles include the reset and the
    // closing register read, so the run ends shortly before period 1 does
    // and the window ends with the run.
    if (period_one_ns < 0.0)
      error("the run never reached period 1");
    virus_end_ns = period_one_ns + PERIOD_CYCLES * period_ns;
    if (virus_end_ns > $realtime)
      virus_end_ns = $realtime;
    $display("FIGURE virus_start_ns %.1f", period_one_ns);
    $display("FIGURE virus_end_ns %.1f", virus_end_ns);
  endtask

  // -------------------------------------------------------------------
  // decode and converge: model runs with a readback at the end

  task automatic run_decode();
    int slot;
    int period;
    bit full;

    start_case("decode");
    check_still_slot63();

    // TIME bit 8 rises with period 3
    wait_cycle(3 * PERIOD_CYCLES - 1000);
    read_time(slot, period, full);
    if (full || period != 2)
      error($sformatf("TIME late in period 2 shows period %0d and bit 8 %0d", period, full));

    run_until(run_length + RUN_TAIL);
    build_wanted('0, '0, 0, 0);
    compare_results(0, got_data.size(), guaranteed, "results");
    check_ovf_counts(tcyc);
    expect_reg(SB_DROPS_ADDR, 32'h0, 32'hFFFF, "SB_DROPS");
    read_time(slot, period, full);
    if (!full || period != 3)
      error($sformatf("TIME in period 3 shows period %0d and bit 8 %0d", period, full));
    readback_case();
  endtask

  // Error figure of one period: the mean distance between the reference
  // amplitude and the decided Re F(k), taken from the largest soft bit.
  task automatic run_converge();
    real figure [$];
    real sum;
    int count;
    int previous;
    int user;
    int largest;
    int shift;
    logic [7:0] soft_bit;
    int magnitude;
    real reference;

    start_case("converge");
    check_still_slot63();
    run_until(run_length + RUN_TAIL);
    build_wanted('0, '0, 0, 0);
    compare_results(0, got_data.size(), guaranteed, "results");
    check_ovf_counts(tcyc);

    shift = int'(ctrl_shadow[3:0]);
    reference = real'($signed(ref_shadow[23:0]));
    sum = 0.0;
    count = 0;
    previous = -1;
    for (int index = 0; index <= got_data.size(); index++) begin
      user = index < got_data.size() ? int'(got_data[index][53:48]) : -1;
      if (count > 0 && user <= previous) begin
        figure.push_back(sum / real'(count));
        sum = 0.0;
        count = 0;
      end
      if (index == got_data.size())
        break;
      largest = 0;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        soft_bit = got_data[index][8 * bit_index +: 8];
        magnitude = $signed(soft_bit) < 0 ? -int'($signed(soft_bit)) : int'($signed(soft_bit));
        if (magnitude > largest)
          largest = magnitude;
      end
      sum += (reference - real'(largest * (1 << shift))) < 0.0
             ? real'(largest * (1 << shift)) - reference
             : reference - real'(largest * (1 << shift));
      count++;
      previous = user;
    end
    for (int index = 0; index < figure.size(); index++)
      note($sformatf("error figure of result period %0d: %0.1f", index, figure[index]));
    if (figure.size() < 2)
      error($sformatf("results cover %0d periods, at least 2 needed to see convergence", figure.size()));
    for (int index = 1; index < figure.size(); index++)
      if (!(figure[index] < figure[index - 1]))
        error($sformatf("error figure did not fall from result period %0d to %0d: %0.1f then %0.1f",
                        index - 1, index, figure[index - 1], figure[index]));
    readback_case();
  endtask

  // -------------------------------------------------------------------
  // sequence: sample errors from the case files

  task automatic run_sequence();
    start_case("sequence");
    check_still_slot63();
    run_until(run_length + RUN_TAIL);
    build_wanted('0, '0, 0, 0);
    compare_results(0, got_data.size(), guaranteed, "results");
    check_ovf_counts(tcyc);
    expect_reg(STATUS_ADDR, {29'h0, 1'b0, meta[3] != 0, meta[2] != 0}, 32'h7,
               "STATUS sticky bits after the sequence errors");
    readback_case();
  endtask

  // -------------------------------------------------------------------
  // apb: every register class

  // Regular stream for runs without case files: half 0 at offset 24,
  // half 1 at offset 72, no component at -8, with one missing sample at
  // chip 30, one doubled sample at chip 40 and one full-scale sample at
  // chip 50.
  task automatic make_samples(input int chips);
    logic [31:0] data;
    sample_count = 0;
    for (int chip = 0; chip < chips; chip++)
      for (int half = 0; half < 2; half++) begin
        for (int nibble = 0; nibble < 8; nibble++) begin
          data[4 * nibble +: 4] = 4'($urandom_range(15));
          if (data[4 * nibble +: 4] == 4'h8)
            data[4 * nibble +: 4] = 4'h7;
        end
        if (chip == 50 && half == 0)
          data[11:8] = 4'h8;
        if (chip == 30 && half == 1)
          continue;
        if (chip == 40 && half == 0) begin
          sample_list[sample_count] = {24'(chip * CHIP_CYCLES + 16), 7'h0, 1'b0, data};
          sample_count++;
          sample_list[sample_count] = {24'(chip * CHIP_CYCLES + 32), 7'h0, 1'b0, ~data};
          sample_count++;
          continue;
        end
        sample_list[sample_count] = {24'(chip * CHIP_CYCLES + half * HALF_CYCLES + 24), 7'h0, 1'(half), data};
        sample_count++;
      end
    sample_list[sample_count] = '1;
  endtask

  task automatic check_pulse(input int pulse, input int cause, input string what);
    if (pulse < cause || pulse > cause + 2)
      error($sformatf("fe_ovf pulse for the %s in cycle %0d, cause in cycle %0d", what, pulse, cause));
  endtask

  task automatic run_apb();
    logic [63:0] pattern;
    int users [3] = '{0, 37, 63};
    int slot;
    int period;
    int previous_slot;
    int before_start;
    int after_end;
    int boundary;
    int start;
    bit full;

    make_samples(400);
    watchdog_cycles = 60000;
    initial_reset();
    samples_on = 1;
    ovf_counting = 1;

    // reset values
    expect_reg(ID_ADDR, ID_VALUE, '1, "ID");
    expect_reg(CTRL_ADDR, CTRL_RESET, 32'hFF, "CTRL reset value");
    expect_reg(REF_ADDR, 32'h0, 32'hFF_FFFF, "REF reset value");
    expect_reg(STATUS_ADDR, 32'h0, 32'h7, "STATUS reset value");
    expect_reg(SB_DROPS_ADDR, 32'h0, 32'hFFFF, "SB_DROPS reset value");
    expect_reg(UPDATES_ADDR, 32'h0, 32'hFFFF, "UPDATES reset value");
    expect_reg(TIME_ADDR, 32'h0, 32'h1C0, "TIME period bits after reset");
    expect_reg(STAGE_LO_ADDR, 32'h0, '1, "STAGE_LO after presetn");
    expect_reg(STAGE_HI_ADDR, 32'h0, '1, "STAGE_HI after presetn");
    expect_reg(US_CMD_ADDR, 32'h0, '1, "US_CMD read");
    for (int finger = 0; finger < 4; finger++) begin
      expect_finger(finger, ENABLE_ADDR, 64'h0, '1, "ENABLE reset value");
      expect_finger(finger, ADAPT_ADDR, 64'h0, '1, "ADAPT reset value");
      expect_finger(finger, MU_ADDR, 64'(MU_RESET), 64'h1F, "MU reset value");
    end

    // staging registers: no wait states, byte strobes
    write_reg(STAGE_LO_ADDR, 32'hA5A5_5A5A);
    if (apb_waits != 0)
      error($sformatf("STAGE_LO write took %0d wait states", apb_waits));
    write_reg(STAGE_LO_ADDR, 32'hFFFF_FFFF, 4'b0101);
    expect_reg(STAGE_LO_ADDR, 32'hA5FF_5AFF, '1, "STAGE_LO after a strobed write");
    if (apb_waits != 0)
      error($sformatf("STAGE_LO read took %0d wait states", apb_waits));
    write_reg(STAGE_HI_ADDR, 32'h1234_5678);
    write_reg(STAGE_HI_ADDR, 32'h0000_0000, 4'b1010);
    expect_reg(STAGE_HI_ADDR, 32'h0034_0078, '1, "STAGE_HI after a strobed write");
    write_reg(STAGE_HI_ADDR, 32'hFFFF_FFFF, 4'b0000);
    expect_reg(STAGE_HI_ADDR, 32'h0034_0078, '1, "STAGE_HI after a write with no strobes");

    // CTRL and REF with strobes
    write_reg(CTRL_ADDR, 32'h0000_00C3);
    expect_reg(CTRL_ADDR, 32'h0000_00C3, 32'hFF, "CTRL");
    write_reg(CTRL_ADDR, 32'hFFFF_FF00, 4'b1110);
    expect_reg(CTRL_ADDR, 32'h0000_00C3, 32'hFF, "CTRL after a write to its upper bytes only");
    write_reg(CTRL_ADDR, 32'h0000_005A, 4'b0000);
    expect_reg(CTRL_ADDR, 32'h0000_00C3, 32'hFF, "CTRL after a write with no strobes");
    write_reg(CTRL_ADDR, 32'hFFFF_FF5A, 4'b0001);
    expect_reg(CTRL_ADDR, 32'h0000_005A, 32'hFF, "CTRL after a strobed write");
    write_reg(REF_ADDR, 32'h00AB_CDEF);
    expect_reg(REF_ADDR, 32'h00AB_CDEF, 32'hFF_FFFF, "REF");
    write_reg(REF_ADDR, 32'h0012_0000, 4'b0100);
    expect_reg(REF_ADDR, 32'h0012_CDEF, 32'hFF_FFFF, "REF after a write to byte 2");
    write_reg(REF_ADDR, 32'h3434_5634, 4'b0010);
    expect_reg(REF_ADDR, 32'h0012_56EF, 32'hFF_FFFF, "REF after a write to byte 1");
    write_reg(REF_ADDR, 32'hFF00_0000, 4'b1000);
    expect_reg(REF_ADDR, 32'h0012_56EF, 32'hFF_FFFF, "REF after a write to byte 3");
    write_reg(REF_ADDR, 32'h0000_0099, 4'b0001);
    expect_reg(REF_ADDR, 32'h0012_5699, 32'hFF_FFFF, "REF after a write to byte 0");

    // byte address bits 1:0 are ignored
    expect_reg(CTRL_ADDR | 12'h3, 32'h0000_005A, 32'hFF, "CTRL read at byte offset 3");
    write_reg(REF_ADDR | 12'h2, 32'h0076_5432);
    expect_reg(REF_ADDR, 32'h0076_5432, 32'hFF_FFFF, "REF written at byte offset 2");

    // TIME against the bench's own count: find a slot boundary
    before_start = tcyc;
    read_time(previous_slot, period, full);
    forever begin
      start = tcyc;
      read_time(slot, period, full);
      if (slot != previous_slot)
        break;
      before_start = start;
      if (tcyc > before_start + 2 * SLOT_CYCLES) begin
        error("TIME slot did not advance");
        break;
      end
    end
    after_end = tcyc;
    boundary = slot * SLOT_CYCLES;
    if (slot != (previous_slot + 1) % 64 || boundary < before_start - 4 || boundary > after_end + 4)
      error($sformatf("TIME moved from slot %0d to %0d between cycles %0d and %0d, the bench expects slot %0d at cycle %0d",
                      previous_slot, slot, before_start, after_end, slot, boundary));
    else
      note($sformatf("TIME slot %0d began between cycles %0d and %0d, as the bench's time base expects",
                     slot, before_start, after_end));

    // STATUS: one sequence error of each kind and one full-scale sample
    wait_cycle(51 * CHIP_CYCLES + 64);
    if (ovf_count[0] != 2 || ovf_count[1] != 1)
      error($sformatf("fe_ovf pulses %0d and %0d after a missing, a doubled and a full-scale sample, expected 2 and 1",
                      ovf_count[0], ovf_count[1]));
    else begin
      // at most two cycles after the last cycle of the empty half window,
      // the second sample and the full-scale sample
      check_pulse(ovf_cycles[0][0], 30 * CHIP_CYCLES + 2 * HALF_CYCLES - 1, "padding of a missing sample");
      check_pulse(ovf_cycles[0][1], 40 * CHIP_CYCLES + 32, "drop of a doubled sample");
      check_pulse(ovf_cycles[1][0], 50 * CHIP_CYCLES + 24, "full-scale sample");
    end
    expect_reg(STATUS_ADDR, 32'h3, 32'h7, "STATUS after sample errors");
    write_reg(STATUS_ADDR, 32'h0);
    expect_reg(STATUS_ADDR, 32'h3, 32'h7, "STATUS after writing 0");
    write_reg(STATUS_ADDR, 32'h1);
    expect_reg(STATUS_ADDR, 32'h2, 32'h7, "STATUS after clearing SEQ_ERR");
    write_reg(STATUS_ADDR, 32'h4);
    expect_reg(STATUS_ADDR, 32'h2, 32'h7, "STATUS after clearing SB_DROP");
    write_reg(STATUS_ADDR, 32'hFFFF_FFFF);
    expect_reg(STATUS_ADDR, 32'h0, 32'h7, "STATUS after clearing every bit");

    // read-only registers ignore writes
    write_reg(ID_ADDR, 32'h0);
    write_reg(SB_DROPS_ADDR, 32'hFFFF_FFFF);
    write_reg(UPDATES_ADDR, 32'hFFFF_FFFF);
    write_reg(TIME_ADDR, 32'h0);
    expect_reg(ID_ADDR, ID_VALUE, '1, "ID after a write");
    expect_reg(SB_DROPS_ADDR, 32'h0, 32'hFFFF, "SB_DROPS after a write");
    expect_reg(UPDATES_ADDR, 32'h0, 32'hFFFF, "UPDATES after a write");
    start = tcyc;
    read_time(slot, period, full);
    if (slot < (start / SLOT_CYCLES) % 64 || slot > ((tcyc + 1) / SLOT_CYCLES) % 64 || period != 0)
      error($sformatf("TIME after a write shows slot %0d period %0d in cycle %0d", slot, period, tcyc));

    // unmapped addresses
    for (int index = 0; index < 6; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h01C : index == 1 ? 12'h02C : index == 2 ? 12'h030
              : index == 3 ? 12'h0FC : index == 4 ? 12'h800 : 12'hFFC;
      write_reg(address, 32'hFFFF_FFFF);
      expect_reg(address, 32'h0, '1, $sformatf("unmapped address %03h", address));
    end
    expect_reg(CTRL_ADDR, 32'h0000_005A, 32'hFF, "CTRL after unmapped writes");
    expect_reg(REF_ADDR, 32'h0076_5432, 32'hFF_FFFF, "REF after unmapped writes");
    expect_reg(STATUS_ADDR, 32'h0, 32'h7, "STATUS after unmapped writes");
    expect_reg(STAGE_LO_ADDR, 32'hA5FF_5AFF, '1, "STAGE_LO after unmapped writes");

    // user state: all four words of three users in every finger
    for (int finger = 0; finger < 4; finger++)
      foreach (users[index])
        for (int word_index = 0; word_index < 4; word_index++)
          finger_write(finger, 1'b0, 4 * users[index] + word_index, 4'hF, random64());
    for (int finger = 0; finger < 4; finger++)
      foreach (users[index])
        for (int word_index = 0; word_index < 4; word_index++)
          expect_finger(finger, 4 * users[index] + word_index, shadow[finger][4 * users[index] + word_index],
                        '1, "user state written whole");

    // field masks: each field alone, then none, then two at once
    for (int word_index = 0; word_index < 4; word_index++) begin
      finger_write(2, 1'b0, 84 + word_index, 4'hF, random64());
      for (int field = 0; field < 4; field++) begin
        pattern = ~shadow[2][84 + word_index];
        finger_write(2, 1'b0, 84 + word_index, 4'(1 << field), pattern);
        expect_finger(2, 84 + word_index, shadow[2][84 + word_index], '1,
                      $sformatf("word %0d after a write with FIELDS %b", word_index, 4'(1 << field)));
      end
      finger_write(2, 1'b0, 84 + word_index, 4'h0, random64());
      expect_finger(2, 84 + word_index, shadow[2][84 + word_index], '1,
                    $sformatf("word %0d after a write with no fields", word_index));
    end
    finger_write(2, 1'b0, 84, 4'b0011, random64());
    expect_finger(2, 84, shadow[2][84], '1, "word 0 after a weights and delay write");

    // broadcast writes, whole and masked, with FINGER ignored
    for (int word_index = 0; word_index < 4; word_index++)
      finger_write(1, 1'b1, 200 + word_index, 4'hF, random64());
    finger_write(3, 1'b1, 201, 4'b0100, random64());
    finger_write(0, 1'b1, 200, 4'b0010, random64());
    for (int finger = 0; finger < 4; finger++)
      for (int word_index = 0; word_index < 4; word_index++)
        expect_finger(finger, 200 + word_index, shadow[finger][200 + word_index], '1,
                      "user state after broadcast writes");

    // earlier words are untouched by the later writes
    for (int finger = 0; finger < 4; finger++)
      foreach (users[index])
        expect_finger(finger, 4 * users[index] + 3, shadow[finger][4 * users[index] + 3], '1,
                      "user state after later writes");

    // finger registers, which ignore FIELDS
    for (int finger = 0; finger < 4; finger++)
      finger_write(finger, 1'b0, MU_ADDR, 4'h0, 64'(finger * 5 + 2));
    for (int finger = 0; finger < 4; finger++)
      expect_finger(finger, MU_ADDR, 64'(finger * 5 + 2), 64'h1F, "MU per finger");
    finger_write(2, 1'b1, MU_ADDR, 4'h1, 64'h0000_0000_0000_0FE9);
    for (int finger = 0; finger < 4; finger++)
      expect_finger(finger, MU_ADDR, 64'h9, 64'h1F, "MU after a broadcast write");
    for (int finger = 0; finger < 4; finger++)
      finger_write(finger, 1'b0, ADAPT_ADDR, 4'h0, random64());
    for (int finger = 0; finger < 4; finger++)
      expect_finger(finger, ADAPT_ADDR, shadow[finger][ADAPT_ADDR], '1, "ADAPT per finger");

    // A read carries the staging data too, so give it a value that MU must
    // not take. The second read shows whether the first one wrote it.
    for (int finger = 0; finger < 4; finger++)
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        write_reg(STAGE_LO_ADDR, 32'h0000_0016);
        write_reg(STAGE_HI_ADDR, 32'h0);
        expect_finger(finger, MU_ADDR, 64'h9, 64'h1F,
                      $sformatf("MU on read %0d with other staging data", repeat_index + 1));
      end

    // enabled users write back code states, so ENABLE goes last, enables
    // only users whose state was written, and is cleared straight away
    for (int finger = 0; finger < 4; finger++)
      finger_write(finger, 1'b0, ENABLE_ADDR, 4'h2,
                   (random64() | (64'h1 << users[finger % 3])) & {1'b1, 12'h0, 1'b1, 12'h0, 1'b1, 36'h0, 1'b1});
    for (int finger = 0; finger < 4; finger++)
      expect_finger(finger, ENABLE_ADDR, shadow[finger][ENABLE_ADDR], '1, "ENABLE per finger");
    finger_write(0, 1'b1, ENABLE_ADDR, 4'hF, 64'h0);
    for (int finger = 0; finger < 4; finger++)
      expect_finger(finger, ENABLE_ADDR, 64'h0, '1, "ENABLE after a broadcast write");

    // A clk-domain register access holds apb_ready low for seven to eight
    // pclk cycles. US_CMD also waits for the finger, so it is not bounded.
    if (apb_waits_most > 8)
      error($sformatf("a clk-domain register access took %0d wait states", apb_waits_most));
    note($sformatf("clk-domain register accesses took at most %0d wait states, US_CMD at most %0d",
                   apb_waits_most, command_waits_most));

    expect_reg(STATUS_ADDR, 32'h0, 32'h7, "STATUS at the end");
    if (tcyc > (sample_count / 2 - 2) * CHIP_CYCLES)
      error("the run outlasted its sample stream");
    if (ovf_count[0] != 2 || ovf_count[1] != 1)
      error($sformatf("fe_ovf pulses %0d and %0d over the run, expected 2 and 1", ovf_count[0], ovf_count[1]));
    if (got_data.size() != 0)
      error($sformatf("%0d soft-bit transfers in a run with no valid slot", got_data.size()));
    note($sformatf("finished in cycle %0d", tcyc));
  endtask

  // -------------------------------------------------------------------
  // backpressure: random and long sb_ready stalls on the virus case

  task automatic run_backpressure();
    int stop;
    int phase;
    int stall_start;
    int kept_before;
    int burst;
    int drop_first;
    int required;
    int before_steady;
    int arrival;
    int count;

    start_case("workload");
    stop = run_length + RUN_TAIL;

    // random ready, then stalls of two and a half slots that the FIFO absorbs
    wait_slot(enable_period, 0);
    ready_mode = 1;
    ready_percent = 30;
    wait_cycle(slot_start(enable_period, 8));
    ready_mode = 2;
    wait_cycle(slot_start(enable_period, 8) + 5 * SLOT_CYCLES / 2);
    ready_mode = 1;
    ready_percent = 10;
    wait_cycle(slot_start(enable_period, 16));
    ready_mode = 2;
    wait_cycle(slot_start(enable_period, 16) + 5 * SLOT_CYCLES / 2);
    ready_mode = 1;
    ready_percent = 60;
    wait_cycle(slot_start(enable_period, 24));
    expect_reg(SB_DROPS_ADDR, 32'h0, 32'hFFFF, "SB_DROPS after stalls the FIFO can hold");
    expect_reg(STATUS_ADDR, 32'h0, 32'h4, "STATUS.SB_DROP after stalls the FIFO can hold");

    // the long stall starts and ends half a slot away from the cycle in
    // which results leave, so exactly ten results meet it
    ready_mode = 0;
    wait_cycle(slot_start(enable_period, 27));
    if (got_data.size() == 0) begin
      error("no results before the long stall");
      return;
    end
    phase = got_cycle[got_data.size() - 1] % SLOT_CYCLES;
    stall_start = slot_start(enable_period, 27) + (phase + SLOT_CYCLES / 2) % SLOT_CYCLES;
    wait_cycle(stall_start);
    ready_mode = 2;
    kept_before = got_data.size();
    wait_cycle(stall_start + 10 * SLOT_CYCLES);
    ready_mode = 0;
    repeat (64) @(posedge clk);
    burst = got_data.size() - kept_before;
    if (burst != 4)
      error($sformatf("%0d results left right after a stall of ten results, the FIFO holds 4", burst));
    expect_reg(SB_DROPS_ADDR, 32'd6, 32'hFFFF, "SB_DROPS after a stall of ten results");
    expect_reg(STATUS_ADDR, 32'h4, 32'h4, "STATUS.SB_DROP after a stall of ten results");
    write_reg(STATUS_ADDR, 32'h4);
    expect_reg(STATUS_ADDR, 32'h0, 32'h4, "STATUS.SB_DROP after clearing it");
    expect_reg(SB_DROPS_ADDR, 32'd6, 32'hFFFF, "SB_DROPS after clearing STATUS.SB_DROP");

    // With sb_ready held high the FIFO is empty whenever a result arrives,
    // and results come exactly one slot apart.
    wait_cycle(slot_start(enable_period, 40));
    before_steady = got_data.size();
    wait_cycle(slot_start(enable_period, 43) + 100);
    count = got_data.size() - before_steady;
    arrival = got_cycle[got_data.size() - 1];
    if (count != 3)
      error($sformatf("%0d results in slots 40 to 42 with sb_ready high, expected 3", count));
    else if (got_cycle[before_steady + 1] - got_cycle[before_steady] != SLOT_CYCLES
             || arrival - got_cycle[before_steady + 1] != SLOT_CYCLES)
      error($sformatf("results at an empty FIFO in cycles %0d, %0d and %0d, not one slot apart",
                      got_cycle[before_steady], got_cycle[before_steady + 1], arrival));

    // The next result waits in the output register, which then leaves in the
    // cycle in which the one after it arrives. That one must show a cycle
    // later than at an empty FIFO, with sb_valid low for the cycle between.
    arrival += 2 * SLOT_CYCLES;
    ready_from = arrival - 1;
    ready_mode = 3;
    before_steady = got_data.size();
    wait_cycle(arrival + 32);
    count = got_data.size() - before_steady;
    if (count != 2)
      error($sformatf("%0d results left around cycle %0d, expected 2", count, arrival));
    else if (got_cycle[before_steady] != arrival - 1 || got_cycle[before_steady + 1] != arrival + 1)
      error($sformatf("held result left in cycle %0d and the next arrived in cycle %0d, expected %0d and %0d",
                      got_cycle[before_steady], got_cycle[before_steady + 1], arrival - 1, arrival + 1));
    else
      note($sformatf("a result arriving as the head left showed in cycle %0d, one after the empty-FIFO cycle %0d",
                     arrival + 1, arrival));

    ready_mode = 1;
    ready_percent = 50;
    run_until(stop);
    ready_mode = 0;

    drop_first = kept_before + 4;
    build_wanted('0, '0, drop_first, 6);
    required = wanted_among(guaranteed);
    compare_results(0, got_data.size(), required, "results");
    check_ovf_counts(tcyc);

    // a dropped result still updates the weights
    readback_case();
  endtask

  // -------------------------------------------------------------------
  // core_reset: rst_n alone

  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] cmd;
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] value;
    logic slverr;
    int first_segment;
    int good;
    int refused;
    int written;
    int read_start;
    int stop;
    int waits;
    bit interrupted_refused;

    load_case("workload");
    watchdog_cycles = 2 * PERIOD_CYCLES + run_length + 40000;
    initial_reset();
    samples_on = 1;

    // After an odd number of transfers, the last one a CTRL write. A replay
    // would leave CTRL at 0x35.
    read_reg(ID_ADDR, data);
    if (clk_transfers % 2 == 1)
      read_reg(ID_ADDR, data);
    write_reg(CTRL_ADDR, 32'h35);
    core_reset_across_reads(20, CTRL_ADDR, CTRL_RESET, 32'hFF, "CTRL after a reset that followed an odd count");

    // after an even number, the last one an ENABLE write to every finger
    if (clk_transfers % 2 == 0)
      read_reg(ID_ADDR, data);
    finger_write(0, 1'b1, ENABLE_ADDR, 4'hF, '1);
    core_reset_across_reads(20, ID_ADDR, ID_VALUE, '1, "ID after a reset that followed an even count");
    for (int finger = 0; finger < 4; finger++)
      expect_finger(finger, ENABLE_ADDR, 64'h0, '1, "ENABLE after a reset that followed an even count");

    // the first pclk edge at which APB may see the core out of reset
    for (int edge_number = 2; edge_number <= 3; edge_number++) begin
      bit usable;
      usable = 0;
      for (int attempt = 0; attempt < 4 && !usable; attempt++)
        write_at_release(edge_number, 6 + attempt, 32'h0000_2000 + 32'(edge_number), usable);
      if (!usable)
        error($sformatf("no core reset release clear of the pclk edges for edge %0d", edge_number));
    end

    // The first finger access after each release, to every finger. The read
    // goes last, so its reset leaves ADAPT clear for the case.
    for (int finger = 0; finger < 4; finger++) begin
      for (int write = 1; write >= 0; write--) begin
        bit usable;
        usable = 0;
        for (int attempt = 0; attempt < 4 && !usable; attempt++)
          finger_access_at_release(finger, write[0], 6 + attempt, usable);
        if (!usable)
          error($sformatf("no core reset release clear of the pclk edges for finger %0d", finger));
      end
    end

    // program and run until results flow
    program_case();
    enable_case();
    wait_cycle(slot_start(enable_period, 5));
    stop = tcyc;

    // a completed CTRL write that changes only ERR_SHIFT, then a US_CMD
    // write cut by rst_n in its access phase
    write_reg(CTRL_ADDR, {ctrl_shadow[31:8], 4'h3, ctrl_shadow[3:0]});
    old_word = shadow[2][4 * 40 + 3];
    value = random64();
    write_reg(STAGE_LO_ADDR, value[31:0]);
    write_reg(STAGE_HI_ADDR, value[63:32]);
    cmd = command(2, 4 * 40 + 3, 1'b0, 4'hF, 1'b0);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= 1'b1;
    apb_addr   <= US_CMD_ADDR;
    apb_wdata  <= cmd;
    apb_strb   <= 4'hF;
    @(posedge pclk);
    apb_enable <= 1'b1;
    @(posedge pclk);
    if (apb_ready === 1'b1)
      error("US_CMD write completed without a wait state");
    #3.0;
    rst_n = 1'b0;
    reset_shadow();
    waits = 0;
    while (apb_ready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(posedge pclk);
      waits++;
    end
    if (waits >= APB_TIMEOUT)
      error("US_CMD write cut by rst_n never completed");
    interrupted_refused = (apb_slverr === 1'b1);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_edge_time = $realtime;
    if (interrupted_refused)
      note("US_CMD write cut by rst_n completed with apb_slverr");
    else
      note("US_CMD write cut by rst_n completed normally");

    // in reset: clk-domain accesses are refused and change nothing, the
    // staging registers still work
    apb_access(1'b1, CTRL_ADDR, 32'h11, 4'hF, data, slverr);
    if (!slverr) error("CTRL write during the core reset was not refused");
    apb_access(1'b0, CTRL_ADDR, 32'h0, 4'h0, data, slverr);
    if (!slverr) error("CTRL read during the core reset was not refused");
    apb_access(1'b1, REF_ADDR, 32'h123, 4'hF, data, slverr);
    if (!slverr) error("REF write during the core reset was not refused");
    apb_access(1'b1, STATUS_ADDR, 32'h7, 4'hF, data, slverr);
    if (!slverr) error("STATUS write during the core reset was not refused");
    apb_access(1'b0, ID_ADDR, 32'h0, 4'h0, data, slverr);
    if (!slverr) error("ID read during the core reset was not refused");
    write_reg(STAGE_LO_ADDR, ~old_word[31:0]);
    write_reg(STAGE_HI_ADDR, ~old_word[63:32]);
    apb_access(1'b1, US_CMD_ADDR, command(1, 4 * 41 + 3, 1'b0, 4'hF, 1'b0), 4'hF, data, slverr);
    if (!slverr) error("US_CMD write during the core reset was not refused");
    expect_reg(STAGE_LO_ADDR, ~old_word[31:0], '1, "STAGE_LO during the core reset");
    if (rst_n !== 1'b0)
      error("the accesses meant for the core reset outlasted it");

    // Release while writes and reads run back to back across it. Every
    // access served must see the reset values and the writes served before.
    fork
      release_core_reset(60);
    join_none
    quiet = 1;
    quiet_until = slot_start(enable_period, 0);
    written = 0;
    good = 0;
    refused = 0;
    while (good < 3 && refused < 400) begin
      apb_access(1'b0, CTRL_ADDR, 32'h0, 4'h0, data, slverr);
      if (!slverr && data[7:0] !== CTRL_RESET[7:0])
        error($sformatf("CTRL reads %08h just after the core reset, expected %08h", data, CTRL_RESET));
      if (slverr && good > 0)
        error("CTRL read refused after an earlier access was served");
      apb_access(1'b1, REF_ADDR, 32'(good * 16 + refused + 1), 4'hF, data, slverr);
      if (!slverr) begin
        written = good * 16 + refused + 1;
        good++;
      end else begin
        if (good > 0)
          error("REF write refused after an earlier access was served");
        refused++;
      end
      apb_access(1'b0, REF_ADDR, 32'h0, 4'h0, data, slverr);
      if (!slverr && data[23:0] !== 24'(written))
        error($sformatf("REF reads %06h just after the core reset, the last write served was %06h",
                        data[23:0], written));
    end
    if (refused >= 400)
      error("accesses still refused long after rst_n rose");
    ref_shadow = 32'(written);
    first_segment = got_data.size();
    build_wanted('0, '0, 0, 0);
    compare_results(0, first_segment, required_by(stop), "results before the core reset");

    // registers back at their reset values
    expect_reg(CTRL_ADDR, CTRL_RESET, 32'hFF, "CTRL after the core reset");
    expect_reg(SB_DROPS_ADDR, 32'h0, 32'hFFFF, "SB_DROPS after the core reset");
    expect_reg(UPDATES_ADDR, 32'h0, 32'hFFFF, "UPDATES after the core reset");
    read_start = tcyc;
    read_reg(STATUS_ADDR, data);
    if (data[0] !== 1'b0 && meta[2] == 0)
      error($sformatf("STATUS.SEQ_ERR set after the core reset with a clean sample stream (%08h)", data));
    if (data[2] !== 1'b0)
      error($sformatf("STATUS.SB_DROP set after the core reset (%08h)", data));
    if (data[1] === 1'b1 && (full_scale_first < 0 || full_scale_first > tcyc))
      error($sformatf("STATUS.FULL_SCALE set with no full-scale sample since the core reset (%08h)", data));
    if (data[1] === 1'b0 && full_scale_first >= 0 && full_scale_first + 8 < read_start)
      error($sformatf("STATUS.FULL_SCALE clear after a full-scale sample in cycle %0d", full_scale_first));
    expect_reg(TIME_ADDR, 32'h0, 32'h1C0, "TIME period after the core reset");
    for (int finger = 0; finger < 4; finger++) begin
      expect_finger(finger, ENABLE_ADDR, 64'h0, '1, "ENABLE after the core reset");
      expect_finger(finger, ADAPT_ADDR, 64'h0, '1, "ADAPT after the core reset");
      expect_finger(finger, MU_ADDR, 64'(MU_RESET), 64'h1F, "MU after the core reset");
    end

    // user state survives; the refused writes left no trace
    finger_read(2, 4 * 40 + 3, word);
    if (interrupted_refused && word !== old_word)
      error($sformatf("US_CMD write refused by the core reset changed its word to %016h from %016h",
                      word, old_word));
    else if (word !== old_word && word !== value)
      error($sformatf("US_CMD write cut by rst_n left %016h, neither the old %016h nor the new %016h",
                      word, old_word, value));
    shadow[2][4 * 40 + 3] = word;
    expect_finger(1, 4 * 41 + 3, shadow[1][4 * 41 + 3], '1, "word written during the core reset");
    for (int user = 0; user < 64; user += 9)
      for (int finger = 0; finger < 4; finger++) begin
        expect_finger(finger, 4 * user + 3, shadow[finger][4 * user + 3], '1,
                      "long-code mask after the core reset");
        expect_finger(finger, 4 * user, shadow[finger][4 * user], 64'hFFFF_0000_0000_0000,
                      "delay after the core reset");
      end

    // reprogram, with nothing out before the users are valid again
    program_case();
    enable_case();
    stop = slot_start(enable_period, 7);
    wait_cycle(stop);
    build_wanted('0, '0, 0, 0);
    compare_results(first_segment, got_data.size() - first_segment, required_by(stop),
                    "results after the core reset");
  endtask

  // -------------------------------------------------------------------
  // apb_reset: presetn alone

  // Drives the setup and first access cycle of a transfer by hand and
  // asserts presetn 3 ns into the access phase. Returns with presetn low.
  task automatic cut_by_apb_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  output bit completed, output logic [31:0] rdata);
    if ($realtime != apb_edge_time)
      @(posedge pclk);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= address;
    apb_wdata  <= wdata;
    apb_strb   <= write ? 4'hF : 4'h0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    @(posedge pclk);
    completed = (apb_ready === 1'b1);
    rdata = apb_rdata;
    #3.0;
    presetn = 1'b0;
  endtask

  // Holds the abandoned access for two edges, which must not complete it,
  // then releases presetn at a pclk edge and returns there, so the next
  // access starts in the first cycle after the reset.
  task automatic end_apb_reset(input int cycles);
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge pclk);
      if (edge_index < 2 && apb_ready === 1'b1)
        error("APB access completed while presetn was low");
      if (edge_index == 1) begin
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
      end
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    presetn <= 1'b1;
    apb_edge_time = $realtime;
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] value;
    logic [31:0] old_ref;
    logic [31:0] new_ref;
    bit completed;
    int stop;

    start_case("workload");
    check_still_slot63();
    stop = run_length < slot_start(enable_period, 30) ? run_length : slot_start(enable_period, 30);

    // a US_CMD write cut in its access phase: performed whole or not at all
    wait_slot(enable_period, 4);
    old_word = shadow[0][4 * 2 + 3];
    value = random64();
    write_reg(STAGE_LO_ADDR, value[31:0]);
    write_reg(STAGE_HI_ADDR, value[63:32]);
    cut_by_apb_reset(1'b1, US_CMD_ADDR, command(0, 4 * 2 + 3, 1'b0, 4'hF, 1'b0), completed, data);
    end_apb_reset(6);
    expect_reg(CTRL_ADDR, ctrl_shadow, 32'hFF, "CTRL read in the first cycle after presetn");
    expect_reg(STAGE_LO_ADDR, 32'h0, '1, "STAGE_LO after presetn");
    expect_reg(STAGE_HI_ADDR, 32'h0, '1, "STAGE_HI after presetn");
    finger_read(0, 4 * 2 + 3, word);
    if (completed && word !== value)
      error($sformatf("US_CMD write completed before presetn but the word reads %016h, not %016h", word, value));
    else if (word !== old_word && word !== value)
      error($sformatf("US_CMD write cut by presetn left %016h, neither the old %016h nor the new %016h",
                      word, old_word, value));
    shadow[0][4 * 2 + 3] = word;
    if (word === value)
      note("US_CMD write cut by presetn was performed");
    else
      note("US_CMD write cut by presetn was not performed");

    // a read cut by a presetn pulse one pclk edge long, then a read of
    // another register in the first cycle after it
    wait_slot(enable_period, 12);
    old_ref = 32'h005A_5A5A;
    write_reg(REF_ADDR, old_ref);
    ref_shadow = old_ref;
    cut_by_apb_reset(1'b0, REF_ADDR, 32'h0, completed, data);
    @(posedge pclk);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    presetn <= 1'b1;
    apb_edge_time = $realtime;
    expect_reg(CTRL_ADDR, ctrl_shadow, 32'hFF, "CTRL read right after a read cut by presetn");
    expect_reg(REF_ADDR, old_ref, 32'hFF_FFFF, "REF after a read cut by presetn");
    expect_reg(STAGE_LO_ADDR, 32'h0, '1, "STAGE_LO after a presetn pulse");

    // a finger read as the first transfer after a presetn on an idle bus
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    presetn <= 1'b1;
    apb_edge_time = $realtime;
    expect_finger(3, MU_ADDR, shadow[3][MU_ADDR], 64'h1F, "MU read by the first transfer after presetn");

    // a write cut by a long presetn
    wait_slot(enable_period, 20);
    new_ref = 32'h0012_3456;
    cut_by_apb_reset(1'b1, REF_ADDR, new_ref, completed, data);
    end_apb_reset(12);
    read_reg(REF_ADDR, data);
    if (completed && data[23:0] !== new_ref[23:0])
      error($sformatf("REF write completed before presetn but REF reads %06h", data[23:0]));
    else if (data[23:0] !== old_ref[23:0] && data[23:0] !== new_ref[23:0])
      error($sformatf("REF write cut by presetn left %06h, neither %06h nor %06h",
                      data[23:0], old_ref[23:0], new_ref[23:0]));
    expect_reg(REF_ADDR, data, 32'hFF_FFFF, "REF read again after presetn");
    write_reg(REF_ADDR, 32'h0000_0777);
    expect_reg(REF_ADDR, 32'h0000_0777, 32'hFF_FFFF, "REF written after presetn");
    ref_shadow = 32'h777;

    // nothing else moved
    expect_reg(CTRL_ADDR, ctrl_shadow, 32'hFF, "CTRL after three APB resets");
    for (int finger = 0; finger < 4; finger++) begin
      expect_finger(finger, ENABLE_ADDR, shadow[finger][ENABLE_ADDR], '1, "ENABLE after APB resets");
      expect_finger(finger, ADAPT_ADDR, shadow[finger][ADAPT_ADDR], '1, "ADAPT after APB resets");
      expect_finger(finger, MU_ADDR, shadow[finger][MU_ADDR], 64'h1F, "MU after APB resets");
    end

    // the core went on demodulating throughout
    run_until(stop);
    expect_reg(SB_DROPS_ADDR, 32'h0, 32'hFFFF, "SB_DROPS");
    build_wanted('0, '0, 0, 0);
    compare_results(0, got_data.size(), required_by(stop), "results");
  endtask

  // -------------------------------------------------------------------
  // apb_protocol: APB4 phases, back-to-back transfers and wait states

  // One transfer with its checks: the read data under `mask`, and from
  // `waits_least` to `waits_most` wait states.
  task automatic protocol_step(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] mask, input int waits_least, input int waits_most,
                               input string what);
    logic [31:0] rdata;
    logic slverr;
    apb_access(write, address, data, 4'hF, rdata, slverr);
    protocol_steps++;
    if (slverr)
      error($sformatf("%s: apb_slverr", what));
    if (!write && (rdata & mask) !== (data & mask))
      error($sformatf("%s: read %08h, expected %08h under mask %08h", what, rdata, data, mask));
    if (apb_waits < waits_least || apb_waits > waits_most)
      error($sformatf("%s: %0d wait states, expected %0d to %0d", what, apb_waits, waits_least, waits_most));
  endtask

  task automatic run_apb_protocol();
    localparam int USER_WORD = 4 * 9 + 3;
    logic [63:0] word;
    logic [31:0] value;
    int setups;
    int completions;
    int idle_cycles;
    int steps;

    make_samples(400);
    watchdog_cycles = 40000;
    initial_reset();
    samples_on = 1;
    protocol_on = 1;

    // Back to back with apb_sel high throughout: each register class is
    // written and read straight back, and zero-wait and clk-domain
    // accesses follow each other both ways.
    word = random64();
    setups = protocol_setups;
    completions = protocol_completions;
    idle_cycles = protocol_idle_cycles;
    steps = protocol_steps;
    protocol_step(1, STAGE_LO_ADDR, word[31:0], '0, 0, 0, "STAGE_LO write");
    protocol_step(0, STAGE_LO_ADDR, word[31:0], '1, 0, 0, "STAGE_LO read right after its write");
    protocol_step(1, STAGE_HI_ADDR, word[63:32], '0, 0, 0, "STAGE_HI write");
    protocol_step(0, STAGE_HI_ADDR, word[63:32], '1, 0, 0, "STAGE_HI read right after its write");
    protocol_step(1, US_CMD_ADDR, command(1, USER_WORD, 1'b0, 4'hF, 1'b0), '0, 1, APB_TIMEOUT,
                  "US_CMD write of a user-state word");
    shadow_write(command(1, USER_WORD, 1'b0, 4'hF, 1'b0), word);
    protocol_step(1, STAGE_LO_ADDR, ~word[31:0], '0, 0, 0, "STAGE_LO write after a US_CMD write");
    protocol_step(1, STAGE_HI_ADDR, ~word[63:32], '0, 0, 0, "STAGE_HI write");
    protocol_step(1, US_CMD_ADDR, command(1, USER_WORD, 1'b0, 4'h0, 1'b1), '0, 1, APB_TIMEOUT,
                  "US_CMD read right after the write");
    protocol_step(0, STAGE_LO_ADDR, word[31:0], '1, 0, 0, "user-state word read right after its write, bits 31:0");
    protocol_step(0, STAGE_HI_ADDR, word[63:32], '1, 0, 0, "user-state word read right after its write, bits 63:32");
    protocol_step(1, CTRL_ADDR, 32'h0000_00A6, '0, 1, 8, "CTRL write");
    protocol_step(0, CTRL_ADDR, 32'h0000_00A6, 32'hFF, 1, 8, "CTRL read right after its write");
    ctrl_shadow = 32'hA6;
    protocol_step(1, REF_ADDR, 32'h0065_4321, '0, 1, 8, "REF write");
    protocol_step(0, REF_ADDR, 32'h0065_4321, 32'hFF_FFFF, 1, 8, "REF read right after its write");
    ref_shadow = 32'h0065_4321;
    protocol_step(1, STAGE_LO_ADDR, 32'h0000_0007, '0, 0, 0, "STAGE_LO write of a step size");
    protocol_step(1, US_CMD_ADDR, command(2, MU_ADDR, 1'b0, 4'h0, 1'b0), '0, 1, APB_TIMEOUT, "US_CMD write of MU");
    protocol_step(1, US_CMD_ADDR, command(2, MU_ADDR, 1'b0, 4'h0, 1'b1), '0, 1, APB_TIMEOUT,
                  "US_CMD read of MU right after its write");
    protocol_step(0, STAGE_LO_ADDR, 32'h0000_0007, 32'h1F, 0, 0, "MU read right after its write");
    shadow[2][MU_ADDR] = 64'h7;
    protocol_step(0, ID_ADDR, ID_VALUE, '1, 1, 8, "ID read");
    protocol_step(1, 12'h030, 32'hFFFF_FFFF, '0, 0, 0, "write to an unmapped address");
    protocol_step(0, 12'h030, 32'h0, '1, 0, 0, "read of an unmapped address right after its write");
    protocol_step(0, STAGE_LO_ADDR, 32'h0000_0007, '1, 0, 0, "STAGE_LO after an unmapped write");
    protocol_step(0, CTRL_ADDR, 32'h0000_00A6, 32'hFF, 1, 8, "CTRL after an unmapped write");
    steps = protocol_steps - steps;
    if (protocol_idle_cycles != idle_cycles)
      error($sformatf("apb_sel was low in %0d pclk cycles of a back-to-back sequence",
                      protocol_idle_cycles - idle_cycles));
    if (protocol_setups - setups != steps || protocol_completions - completions != steps)
      error($sformatf("%0d transfers back to back gave %0d setup phases and %0d completions", steps,
                      protocol_setups - setups, protocol_completions - completions));

    // RW1C straight after the sample errors have set STATUS
    wait_cycle(51 * CHIP_CYCLES + 64);
    protocol_step(0, STATUS_ADDR, 32'h3, 32'h7, 1, 8, "STATUS after sample errors");
    protocol_step(1, STATUS_ADDR, 32'h1, '0, 1, 8, "STATUS write clearing SEQ_ERR");
    protocol_step(0, STATUS_ADDR, 32'h2, 32'h7, 1, 8, "STATUS read right after clearing SEQ_ERR");
    protocol_step(1, STATUS_ADDR, 32'h2, '0, 1, 8, "STATUS write clearing FULL_SCALE");
    protocol_step(0, STATUS_ADDR, 32'h0, 32'h7, 1, 8, "STATUS read right after clearing FULL_SCALE");

    // one to three idle cycles between transfers, with the other inputs
    // moving while apb_sel is low
    for (int gap = 1; gap <= 3; gap++) begin
      value = $urandom;
      setups = protocol_setups;
      completions = protocol_completions;
      protocol_step(1, REF_ADDR, value, '0, 1, 8, $sformatf("REF write before %0d idle cycles", gap));
      apb_idle(gap);
      protocol_step(0, REF_ADDR, value, 32'hFF_FFFF, 1, 8, $sformatf("REF read after %0d idle cycles", gap));
      apb_idle(gap);
      protocol_step(1, STAGE_HI_ADDR, ~value, '0, 0, 0, $sformatf("STAGE_HI write after %0d idle cycles", gap));
      apb_idle(gap);
      protocol_step(0, STAGE_HI_ADDR, ~value, '1, 0, 0, $sformatf("STAGE_HI read after %0d idle cycles", gap));
      apb_idle(gap);
      if (protocol_setups - setups != 4 || protocol_completions - completions != 4)
        error($sformatf("4 transfers with %0d idle cycles between them gave %0d setup phases and %0d completions",
                        gap, protocol_setups - setups, protocol_completions - completions));
      ref_shadow = {8'h0, value[23:0]};
    end
    protocol_step(0, CTRL_ADDR, ctrl_shadow, 32'hFF, 1, 8, "CTRL after idle cycles with moving inputs");
    protocol_step(0, REF_ADDR, ref_shadow, 32'hFF_FFFF, 1, 8, "REF after idle cycles with moving inputs");
    protocol_step(0, STAGE_HI_ADDR, ~value, '1, 0, 0, "STAGE_HI after idle cycles with moving inputs");

    // A master may start in the first cycle after presetn. A setup phase
    // that the bridge's own reset synchronizer still hides is taken up in
    // its access phase, which costs at most two wait states. Each start
    // delay is tried with a staging access first and with a clk-domain one.
    for (int index = 0; index < 6; index++) begin
      int delay;
      bit core_first;
      delay = index % 3;
      core_first = index >= 3;
      apb_idle(1);
      presetn <= 1'b0;
      apb_idle(3);
      presetn <= 1'b1;
      apb_idle(delay);
      value = $urandom;
      if (core_first)
        protocol_step(1, REF_ADDR, ~value, '0, 1, 10, $sformatf("REF write %0d pclk cycles after presetn", delay));
      protocol_step(1, STAGE_LO_ADDR, value, '0, 0, core_first ? 0 : 2,
                    $sformatf("STAGE_LO write %0d pclk cycles after presetn", delay));
      protocol_step(0, STAGE_LO_ADDR, value, '1, 0, 0, "STAGE_LO read right after its write after presetn");
      protocol_step(0, STAGE_HI_ADDR, 32'h0, '1, 0, 0, "STAGE_HI after presetn");
      if (!core_first)
        protocol_step(1, REF_ADDR, ~value, '0, 1, 8, "REF write after presetn");
      protocol_step(0, REF_ADDR, ~value, 32'hFF_FFFF, 1, 8, "REF read right after its write after presetn");
      ref_shadow = {8'h0, ~value[23:0]};
    end
    protocol_step(0, CTRL_ADDR, ctrl_shadow, 32'hFF, 1, 8, "CTRL after six APB resets");
    expect_finger(1, USER_WORD, shadow[1][USER_WORD], '1, "user-state word after six APB resets");
    expect_finger(2, MU_ADDR, shadow[2][MU_ADDR], 64'h1F, "MU after six APB resets");

    protocol_on = 0;
    if (got_data.size() != 0)
      error($sformatf("%0d soft-bit transfers in a run with no valid slot", got_data.size()));
    note($sformatf("%0d setup phases, %0d completions, %0d idle pclk cycles, finished in cycle %0d",
                   protocol_setups, protocol_completions, protocol_idle_cycles, tcyc));
  endtask

  // -------------------------------------------------------------------
  // races: requests that meet on one user

  task automatic run_races();
    localparam int THREE_FINGERS = 5;
    localparam int NO_FINGER = 6;
    localparam int INVALID_FINGER = 7;
    localparam int WEIGHT_USER = 10;
    localparam int CODE_USER = 20;
    localparam int DISABLE_USER = 30;
    localparam int PREFETCH_USER = 40;
    localparam int FORWARD_USER = 46;
    localparam int READ_USER = 48;
    localparam int ORDER_USER = 52;
    logic [63:0] absent;
    logic [63:0] user_only;
    logic [63:0] word;
    logic [63:0] value;
    logic [63:0] enable;
    logic [63:0] prefetched [2];
    logic [31:0] updates_first;
    logic [31:0] updates_last;
    int completed;
    int stop;
    int target;
    int user;
    int increment;
    bit same;

    load_case("workload");
    watchdog_cycles = run_length + 40000;
    initial_reset();
    samples_on = 1;
    ovf_counting = 1;
    program_case();

    // while every user is still disabled: delay 0, so no valid window in
    // period 1, for finger 3 of two users
    finger_write(3, 1'b0, 4 * THREE_FINGERS, 4'b0010, 64'h0);
    finger_write(3, 1'b0, 4 * INVALID_FINGER, 4'b0010, 64'h0);
    enable_case();

    // still in slot 63: adapt everywhere, one user with no finger enabled
    // and one with finger 3 disabled over its invalid window
    same = 1;
    for (int finger = 0; finger < 4; finger++) begin
      if (shadow[finger][ADAPT_ADDR] !== '1)
        same = 0;
    end
    if (!same)
      finger_write(0, 1'b1, ADAPT_ADDR, 4'hF, '1);
    enable = shadow[0][ENABLE_ADDR];
    finger_write(0, 1'b1, ENABLE_ADDR, 4'hF, enable & ~(64'h1 << NO_FINGER));
    finger_write(3, 1'b0, ENABLE_ADDR, 4'hF, enable & ~(64'h1 << NO_FINGER) & ~(64'h1 << THREE_FINGERS));
    if (tcyc > slot_start(enable_period, THREE_FINGERS) - 64)
      error("ENABLE changes for the validity checks came too late");
    stop = run_length < slot_start(enable_period, 63) ? run_length : slot_start(enable_period, 63);

    // weights and delay written after the slot began: the update is lost
    wait_slot(enable_period, WEIGHT_USER);
    value = random64();
    value[63:48] = 16'd1000;
    finger_write(0, 1'b1, 4 * WEIGHT_USER, 4'b0011, value);
    finger_write(0, 1'b1, 4 * WEIGHT_USER + 1, 4'b0001, random64());

    // A user's update writes 80 to 110 cycles into the next slot, so this
    // window holds the update of this user alone.
    wait_cycle(slot_start(enable_period, WEIGHT_USER) + 300);
    read_reg(UPDATES_ADDR, updates_first);
    wait_cycle(slot_start(enable_period, WEIGHT_USER + 1) + 250);
    read_reg(UPDATES_ADDR, updates_last);
    if (updates_last[15:0] !== updates_first[15:0])
      error($sformatf("UPDATES rose by %0d across the update of a user whose weights were written after its slot began",
                      int'(16'(updates_last[15:0] - updates_first[15:0]))));

    wait_slot(enable_period, WEIGHT_USER + 4);
    for (int finger = 0; finger < 4; finger++) begin
      expect_finger(finger, 4 * WEIGHT_USER, shadow[finger][4 * WEIGHT_USER], '1,
                    "weights and delay written between the slot and its update");
      expect_finger(finger, 4 * WEIGHT_USER + 1, shadow[finger][4 * WEIGHT_USER + 1], 64'h0000_FFFF_FFFF_FFFF,
                    "weights written between the slot and its update");
    end

    // code states written during the slot stand in every finger; the next
    // user shows the normal write-back after 256 chips
    wait_slot(enable_period, CODE_USER);
    value = random64();
    value[63:57] = '0;
    finger_write(0, 1'b1, 4 * CODE_USER + 2, 4'b0100, value);
    wait_slot(enable_period, CODE_USER + 2);
    for (int finger = 0; finger < 4; finger++) begin
      expect_finger(finger, 4 * CODE_USER + 2, value, '1, "code states written during the slot");
      expect_finger(finger, 4 * CODE_USER + 1, shadow[finger][4 * CODE_USER + 1], 64'h7FFF_0000_0000_0000,
                    "PN I state of a slot whose write-back was cancelled");
      expect_finger(finger, 4 * CODE_USER + 6, {7'h0, stepped_word2(shadow[finger][4 * CODE_USER + 6])},
                    64'h01FF_FFFF_FFFF_FFFF, "code states written back after 256 chips");
      expect_finger(finger, 4 * CODE_USER + 5, {1'b0, stepped_pn_i(shadow[finger][4 * CODE_USER + 5]), 48'h0},
                    64'h7FFF_0000_0000_0000, "PN I state written back after 256 chips");
    end

    // disabled during its slot: no write-back in that finger
    wait_slot(enable_period, DISABLE_USER);
    finger_write(0, 1'b0, ENABLE_ADDR, 4'hF, shadow[0][ENABLE_ADDR] & ~(64'h1 << DISABLE_USER));
    wait_slot(enable_period, DISABLE_USER + 2);
    expect_finger(0, 4 * DISABLE_USER + 2, shadow[0][4 * DISABLE_USER + 2], '1,
                  "code states of a user disabled during its slot");
    expect_finger(0, 4 * DISABLE_USER + 1, shadow[0][4 * DISABLE_USER + 1], 64'h7FFF_0000_0000_0000,
                  "PN I state of a user disabled during its slot");
    expect_finger(1, 4 * DISABLE_USER + 2, {7'h0, stepped_word2(shadow[1][4 * DISABLE_USER + 2])},
                  64'h01FF_FFFF_FFFF_FFFF, "code states of the same user left enabled in finger 1");

    // Code states written at the end of the slot before: the slot uses them.
    // The second user gets the complement, so every bit of the merge into
    // the prefetched copy is driven both ways.
    value = random64();
    value[63:57] = '0;
    for (int index = 0; index < 2; index++) begin
      user = PREFETCH_USER + 2 * index;
      wait_slot(enable_period, user - 1);
      prefetched[index] = index == 0 ? value : {7'h0, ~value[56:0]};
      write_reg(STAGE_LO_ADDR, prefetched[index][31:0]);
      write_reg(STAGE_HI_ADDR, prefetched[index][63:32]);
      target = slot_start(enable_period, user) - 20 - command_latency;
      wait_cycle(target);
      write_reg(US_CMD_ADDR, command(0, 4 * user + 2, 1'b1, 4'b0100, 1'b0));
      completed = tcyc;
      shadow_write(command(0, 4 * user + 2, 1'b1, 4'b0100, 1'b0), prefetched[index]);
      note($sformatf("code-state write for slot %0d accepted %0d cycles before the slot",
                     user, slot_start(enable_period, user) - completed));
      if (completed >= slot_start(enable_period, user) - 2)
        error($sformatf("code-state write meant for the end of slot %0d was accepted in cycle %0d, too late",
                        user - 1, completed));
    end
    wait_slot(enable_period, PREFETCH_USER + 3);
    for (int index = 0; index < 2; index++) begin
      user = PREFETCH_USER + 2 * index;
      for (int finger = 0; finger < 4; finger++) begin
        expect_finger(finger, 4 * user + 2, {7'h0, stepped_word2(prefetched[index])}, 64'h01FF_FFFF_FFFF_FFFF,
                      "code states written just before the slot, after 256 chips");
        expect_finger(finger, 4 * user + 1, {1'b0, stepped_pn_i(shadow[finger][4 * user + 1]), 48'h0},
                      64'h7FFF_0000_0000_0000, "PN I state beside code states written just before the slot");
      end
    end

    // Weights of the next user written early in a slot, before its prefetch,
    // must not reach the slot that is running. Zero weights make any leak
    // show in that slot's soft bits.
    wait_slot(enable_period, FORWARD_USER);
    finger_write(0, 1'b1, 4 * (FORWARD_USER + 1), 4'b0001, 64'h0);
    finger_write(0, 1'b1, 4 * (FORWARD_USER + 1) + 1, 4'b0001, 64'h0);
    if (tcyc > slot_start(enable_period, FORWARD_USER) + 200)
      error($sformatf("weight writes for user %0d ended in cycle %0d, too late in slot %0d",
                      FORWARD_USER + 1, tcyc, FORWARD_USER));

    // a read that meets the write-back returns the old or the new word
    wait_slot(enable_period, READ_USER);
    wait_cycle(slot_start(enable_period, READ_USER) + 256 - command_latency / 2);
    finger_read(2, 4 * READ_USER + 2, word);
    if (word[56:0] !== shadow[2][4 * READ_USER + 2][56:0]
        && word[56:0] !== stepped_word2(shadow[2][4 * READ_USER + 2]))
      error($sformatf("read meeting the write-back returned %016h, neither the old nor the new code states", word));

    // two writes to one finger land in order
    wait_slot(enable_period, ORDER_USER);
    finger_write(1, 1'b0, 4 * ORDER_USER + 3, 4'hF, random64());
    finger_write(1, 1'b0, 4 * ORDER_USER + 3, 4'hF, random64());
    expect_finger(1, 4 * ORDER_USER + 3, shadow[1][4 * ORDER_USER + 3], '1, "second of two writes in a row");

    // updates go on where nothing meets them, four per slot
    wait_slot(enable_period, 55);
    read_reg(UPDATES_ADDR, updates_first);
    wait_slot(enable_period, 61);
    read_reg(UPDATES_ADDR, updates_last);
    increment = int'(16'(updates_last[15:0] - updates_first[15:0]));
    if (increment < 20 || increment > 28)
      error($sformatf("UPDATES rose by %0d over six slots of four fingers each", increment));
    else
      note($sformatf("UPDATES rose by %0d over six slots", increment));

    run_until(stop);
    absent = '0;
    absent[NO_FINGER] = 1'b1;
    absent[INVALID_FINGER] = 1'b1;
    user_only = '0;
    user_only[THREE_FINGERS] = 1'b1;
    user_only[PREFETCH_USER] = 1'b1;
    user_only[PREFETCH_USER + 2] = 1'b1;
    user_only[FORWARD_USER + 1] = 1'b1;
    build_wanted(absent, user_only, 0, 0);
    compare_results(0, got_data.size(), wanted_among(required_by(stop)), "results");
  endtask

  // -------------------------------------------------------------------
  // adapt: weight updates kept to their own user and finger

  // Users 0 and 1 of the converge case are programmed alike in all four
  // fingers, which then see the same chips and decisions. Only finger 0 lets
  // the update write user 0, so its update of user 1 always follows one of
  // another region, while the other fingers' follow user 1's own.
  localparam int ADAPT_CHECK_SLOT = 8;

  task automatic run_adapt();
    logic [63:0] programmed [8];
    logic [63:0] data;
    logic [63:0] reference [2];
    logic [31:0] updates;
    int issued;
    int completed;

    load_case("converge");
    watchdog_cycles = slot_start(enable_period + 1, ADAPT_CHECK_SLOT) + 40000;
    initial_reset();
    samples_on = 1;

    // registers, then every user-state word as a broadcast
    for (int line = 0; line < reg_count; line++) begin
      write_reg(reg_list[line][43:32], reg_list[line][31:0]);
      if (reg_list[line][43:32] == CTRL_ADDR)
        ctrl_shadow = {24'h0, reg_list[line][7:0]};
      if (reg_list[line][43:32] == REF_ADDR)
        ref_shadow = {8'h0, reg_list[line][23:0]};
    end
    for (int line = 0; line < prog_count; line++) begin
      raw_command(prog_list[line][95:64] | 32'h0000_4000, prog_list[line][63:0], issued, completed);
      if (prog_list[line][72:64] < 9'd8)
        programmed[prog_list[line][72:64]] = prog_list[line][63:0];
    end

    // users 0 and 1 everywhere, user 0 adapting in finger 0 alone
    wait_slot(enable_period - 1, 63);
    finger_write(0, 1'b1, ENABLE_ADDR, 4'h0, 64'h3);
    finger_write(0, 1'b0, ADAPT_ADDR, 4'h0, 64'h3);
    for (int finger = 1; finger < 4; finger++)
      finger_write(finger, 1'b0, ADAPT_ADDR, 4'h0, 64'h2);
    check_still_slot63();

    // two periods of updates, read back clear of the slots of users 0 and 1
    wait_slot(enable_period + 1, ADAPT_CHECK_SLOT);
    for (int word = 0; word < 2; word++) begin
      finger_read(1, 4 + word, reference[word]);
      if (reference[word][47:0] === programmed[4 + word][47:0])
        error($sformatf("finger 1: user 1 weight word %0d still as programmed after two periods", word));
      for (int finger = 0; finger < 4; finger++) begin
        if (finger != 1)
          expect_finger(finger, 4 + word, reference[word], '1,
                        $sformatf("user 1 weight word %0d against finger 1's", word));
      end
      finger_read(0, word, data);
      if (data[47:0] === programmed[word][47:0])
        error($sformatf("finger 0: user 0 weight word %0d still as programmed after two periods", word));
      for (int finger = 1; finger < 4; finger++)
        expect_finger(finger, word, programmed[word], 64'h0000_FFFF_FFFF_FFFF,
                      $sformatf("user 0 weight word %0d with its ADAPT bit clear", word));
    end

    // two updates a period in finger 0 and one in each of the others
    read_reg(UPDATES_ADDR, updates);
    if (updates[15:0] !== 16'd10)
      error($sformatf("UPDATES reads %0d after two periods, expected 10", updates[15:0]));
    note($sformatf("adapt checks ended in cycle %0d", tcyc));
  endtask

  // -------------------------------------------------------------------
  // finger_reads: US_CMD reads of one finger after another and of the same
  // finger twice, then reads that meet the slot's own port cycles

  // Wait states of a US_CMD read with the finger's user-state port free,
  // and with the prefetch holding it for up to six cycles
  localparam int READ_WAITS_LEAST = 9;
  localparam int READ_WAITS_MOST = 10;
  localparam int READ_WAITS_HELD = 12;

  // The prefetch holds the port from cycle 281 to 286 of finger i's slot,
  // which starts 1 + i cycles into the time base's. A read issued this many
  // cycles into the slot reaches the finger just before that.
  localparam int PREFETCH_SWEEP_FROM = 262;

  int read_waits_least [3] = '{APB_TIMEOUT, APB_TIMEOUT, APB_TIMEOUT};
  int read_waits_most [3] = '{0, 0, 0};
  int read_count [3] = '{0, 0, 0};

  // One US_CMD read. Kind 0 follows no read, 1 a read of another finger and
  // 2 a read of the same one.
  task automatic command_read(input int finger, input int address, input int kind);
    write_reg(US_CMD_ADDR, command(finger, address, 1'b0, 4'h0, 1'b1));
    read_count[kind]++;
    if (apb_waits < read_waits_least[kind])
      read_waits_least[kind] = apb_waits;
    if (apb_waits > read_waits_most[kind])
      read_waits_most[kind] = apb_waits;
    if (apb_waits < READ_WAITS_LEAST || apb_waits > READ_WAITS_MOST)
      error($sformatf("US_CMD read of finger %0d took %0d wait states with the port free, expected %0d to %0d",
                      finger, apb_waits, READ_WAITS_LEAST, READ_WAITS_MOST));
  endtask

  task automatic expect_stage(input int finger, input int address, input string what);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(STAGE_LO_ADDR, low);
    read_reg(STAGE_HI_ADDR, high);
    if ({high, low} !== shadow[finger][address])
      error($sformatf("%s: finger %0d address %03h read %016h, expected %016h",
                      what, finger, address, {high, low}, shadow[finger][address]));
  endtask

  task automatic run_finger_reads();
    string       kind_name [3] = '{"after no read", "after another finger", "after the same finger"};
    int          addresses [4];
    int          first;
    int          second;
    int          first_address;
    int          second_address;
    int          finger;
    int          slot;
    int          sweep;
    int          held;

    watchdog_cycles = total_cycles + 20000;
    initial_reset();

    // different words in every finger, at user state and at MU
    addresses = '{4 * 7, 4 * 7 + 1, 4 * 50 + 3, MU_ADDR};
    for (finger = 0; finger < 4; finger++) begin
      for (int index = 0; index < 3; index++)
        finger_write(finger, 1'b0, addresses[index], 4'hF, random64());
      finger_write(finger, 1'b0, MU_ADDR, 4'h0, 64'(3 * finger + 4));
    end

    // Every ordered pair of fingers, twice: with the staging reads between
    // the two reads, and with none. Two pairs run early in each slot, so
    // the port is free for their reads, and a third read meets the slot's
    // prefetch one cycle later than in the slot before.
    held = 0;
    for (int step = 0; step < 32; step++) begin
      first = step % 16 / 4;
      second = step % 4;
      first_address = addresses[$urandom_range(0, 3)];
      second_address = addresses[$urandom_range(0, 3)];
      if (step % 2 == 0) begin
        slot = tcyc / SLOT_CYCLES + 1;
        wait_cycle(slot * SLOT_CYCLES + 8 + $urandom_range(0, 30));
      end
      command_read(first, first_address, 0);
      if (step < 16)
        expect_stage(first, first_address, "first read of a pair");
      command_read(second, second_address, first == second ? 2 : 1);
      expect_stage(second, second_address, "second read of a pair");

      if (step % 2 == 1) begin
        finger = step / 2 % 4;
        sweep = slot * SLOT_CYCLES + PREFETCH_SWEEP_FROM + step / 2;
        if (tcyc >= sweep)
          error($sformatf("bench is late for the read in cycle %0d", sweep));
        wait_cycle(sweep);
        write_reg(US_CMD_ADDR, command(finger, addresses[finger], 1'b0, 4'h0, 1'b1));
        if (apb_waits > READ_WAITS_MOST)
          held++;
        if (apb_waits < READ_WAITS_LEAST || apb_waits > READ_WAITS_HELD)
          error($sformatf("US_CMD read of finger %0d near the prefetch took %0d wait states, expected %0d to %0d",
                          finger, apb_waits, READ_WAITS_LEAST, READ_WAITS_HELD));
        expect_stage(finger, addresses[finger], "read near the prefetch");
      end
    end

    for (int kind = 0; kind < 3; kind++)
      note($sformatf("%0d US_CMD reads %s took %0d to %0d wait states", read_count[kind], kind_name[kind],
                     read_waits_least[kind], read_waits_most[kind]));
    note($sformatf("%0d of 16 reads near the prefetch took more than %0d wait states, finished in cycle %0d",
                   held, READ_WAITS_MOST, tcyc));
    if (held == 0)
      error("no read met the prefetch");
  endtask

  // -------------------------------------------------------------------
  // reset_phase: rst_n at offsets across the pclk period while a
  // clk-domain register access, a US_CMD read or a US_CMD write waits for
  // its acknowledge

  localparam int PHASE_READ_WORD  = 4 * 7 + 3;
  localparam int PHASE_OTHER_WORD = 4 * 8 + 3;
  localparam int PHASE_WRITE_WORD = 4 * 9 + 3;
  localparam int PHASE_KINDS      = 4;

  // rst_n is held low for at least 60 ns
  localparam int PHASE_RESET_CYCLES = 8;

  // A transfer that the core acknowledged before its reset may still
  // complete as presented up to this many pclk edges after rst_n falls.
  localparam int PHASE_ANSWER_EDGES = 2;

  // wait states of a clk-domain register access and of a US_CMD read
  localparam int REGISTER_WAITS_LEAST = 5;
  localparam int REGISTER_WAITS_MOST  = 6;
  localparam int COMMAND_READ_WAITS_MOST = 13;

  // rst_n falls this many ns after a pclk edge, densely just before the
  // next edge, where the bridge's decision and the reset meet
  real   phase_offsets [10] = '{0.1, 3.0, 6.0, 9.0, 12.0, 15.0, 18.0, 19.5, 19.8, 19.95};
  string phase_names [PHASE_KINDS] = '{"CTRL read", "REF write", "US_CMD read", "US_CMD write"};

  logic [63:0] phase_marker;
  logic [63:0] phase_value;

  task automatic phase_transfer(input int kind, output bit write, output logic [11:0] address,
                                output logic [31:0] wdata);
    write = kind != 0;
    address = kind == 0 ? CTRL_ADDR : kind == 1 ? REF_ADDR : US_CMD_ADDR;
    case (kind)
      0:       wdata = 32'($urandom);
      // never 0, so that a write performed after the reset shows in REF
      1:       wdata = 32'($urandom) | 32'h1;
      2:       wdata = command(1, PHASE_READ_WORD, 1'b0, 4'h0, 1'b1);
      default: wdata = command(2, PHASE_WRITE_WORD, 1'b0, 4'hF, 1'b0);
    endcase
  endtask

  // The bridge's last read data is another word, and the staging register
  // holds a marker, so that a read completed on stale data shows.
  task automatic phase_prepare(input int kind);
    logic [31:0] data;
    if (kind == 0)
      read_reg(ID_ADDR, data);
    if (kind == 2) begin
      write_reg(US_CMD_ADDR, command(1, PHASE_OTHER_WORD, 1'b0, 4'h0, 1'b1));
      do
        phase_marker = random64();
      while (phase_marker === shadow[1][PHASE_READ_WORD] || phase_marker === shadow[1][PHASE_OTHER_WORD]);
      write_reg(STAGE_LO_ADDR, phase_marker[31:0]);
      write_reg(STAGE_HI_ADDR, phase_marker[63:32]);
    end
    if (kind == 3) begin
      phase_value = random64();
      write_reg(STAGE_LO_ADDR, phase_value[31:0]);
      write_reg(STAGE_HI_ADDR, phase_value[63:32]);
    end
  endtask

  // Drives one transfer by hand and asserts rst_n `offset` ns after pclk
  // edge `edges` of its access phase, for `low_cycles` clk cycles. Returns
  // with apb_sel low once apb_ready has fallen again. `outcome` is 0 when
  // the transfer ended before the reset, 1 when its apb_ready was already
  // high as rst_n fell, and 2 when it was still waiting. `rise_edge` counts
  // the pclk edges from rst_n's fall to the one at which apb_ready rose.
  task automatic cut_by_core_reset(input int kind, input int edges, input real offset, input int low_cycles,
                                   output int outcome, output int rise_edge, output bit refused,
                                   output logic [31:0] rdata);
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    bit          ended;
    int          waits;

    phase_transfer(kind, write, address, wdata);
    if ($realtime != apb_edge_time)
      @(posedge pclk);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= address;
    apb_wdata  <= wdata;
    apb_strb   <= write ? 4'hF : 4'h0;
    apb_prot   <= 3'($urandom);
    @(posedge pclk);
    apb_enable <= 1'b1;

    ended = 0;
    for (int edge_index = 0; edge_index < edges && !ended; edge_index++) begin
      @(posedge pclk);
      ended = apb_ready === 1'b1;
    end
    if (ended) begin
      refused = apb_slverr === 1'b1;
      rdata = apb_rdata;
      apb_sel <= 1'b0;
      apb_enable <= 1'b0;
    end

    #(offset);
    outcome = ended ? 0 : apb_ready === 1'b1 ? 1 : 2;
    rise_edge = 0;
    rst_n = 1'b0;
    reset_shadow();
    fork
      release_core_reset(low_cycles);
    join_none

    if (!ended) begin
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_ready === 1'b1)
          break;
        if (apb_ready !== 1'b0)
          error($sformatf("%s: apb_ready unknown after rst_n fell", phase_names[kind]));
        waits++;
        if (waits > 20) begin
          error($sformatf("%s cut by rst_n never completed", phase_names[kind]));
          break;
        end
      end
      rise_edge = waits;
      if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1)
        error($sformatf("%s: apb_slverr unknown as the transfer ends", phase_names[kind]));
      refused = apb_slverr === 1'b1;
      rdata = apb_rdata;
      apb_sel <= 1'b0;
      apb_enable <= 1'b0;
    end
    @(posedge pclk);
    if (apb_ready !== 1'b0)
      error($sformatf("%s: apb_ready still high in the cycle after the transfer ended", phase_names[kind]));

    // the APB side leaves reset two pclk edges after the core
    wait (rst_n === 1'b1);
    repeat (2) @(posedge clk);
    repeat (3) @(posedge pclk);
    apb_edge_time = $realtime;
  endtask

  task automatic run_reset_phase();
    int          measured [PHASE_KINDS];
    int          counts [PHASE_KINDS][4];
    int          served_early [PHASE_KINDS];
    int          stage_kept;
    int          stage_loaded;
    int          outcome;
    int          rise_edge;
    int          step;
    bit          refused;
    logic [31:0] rdata;
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] old_word;
    string       what;

    watchdog_cycles = 120000;
    initial_reset();
    protocol_on = 1;
    finger_write(1, 1'b0, PHASE_READ_WORD, 4'hF, random64());
    finger_write(1, 1'b0, PHASE_OTHER_WORD, 4'hF, random64());
    finger_write(2, 1'b0, PHASE_WRITE_WORD, 4'hF, random64());

    // wait states of each kind with the core running
    for (int kind = 0; kind < PHASE_KINDS; kind++) begin
      bit          write;
      logic [11:0] address;
      logic [31:0] wdata;
      phase_prepare(kind);
      phase_transfer(kind, write, address, wdata);
      apb_access(write, address, wdata, write ? 4'hF : 4'h0, data, refused);
      if (refused)
        error($sformatf("%s with the core running ended with apb_slverr", phase_names[kind]));
      measured[kind] = apb_waits;
      if (kind == 1)
        ref_shadow = {8'h0, wdata[23:0]};
      if (kind == 3)
        shadow_write(wdata, phase_value);
      for (int index = 0; index < 4; index++)
        counts[kind][index] = 0;
      served_early[kind] = 0;
    end

    // Every pclk edge of the access phase up to the one that presents the
    // completion, and the offsets across each period after it
    stage_kept = 0;
    stage_loaded = 0;
    step = 0;
    for (int kind = 0; kind < PHASE_KINDS; kind++)
      for (int edges = 0; edges <= measured[kind]; edges++)
        foreach (phase_offsets[index]) begin
          what = $sformatf("%s with rst_n %0.2f ns after access edge %0d", phase_names[kind],
                           phase_offsets[index], edges);
          old_word = shadow[2][PHASE_WRITE_WORD];
          phase_prepare(kind);
          cut_by_core_reset(kind, edges, phase_offsets[index], PHASE_RESET_CYCLES + step % 4, outcome,
                            rise_edge, refused, rdata);
          if (outcome == 2 && rise_edge > PHASE_ANSWER_EDGES)
            outcome = 3;
          counts[kind][outcome]++;
          if (outcome == 2 && !refused)
            served_early[kind]++;
          step++;

          // A transfer already presented completes as it stood. The APB side
          // sees the core reset two pclk edges late, so a completion in
          // those edges may rest on an acknowledge from before the reset and
          // may be served, with the right read data. Any later one is
          // refused.
          if (outcome == 3 && !refused)
            error($sformatf("%s completed without apb_slverr %0d pclk edges after rst_n fell", what, rise_edge));
          if (outcome < 2 && refused)
            error($sformatf("%s, %s, ended with apb_slverr", what,
                            outcome == 0 ? "completed before the reset" : "already presented"));
          if (kind == 0 && !refused && rdata[7:0] !== CTRL_RESET[7:0])
            error($sformatf("%s completed with %08h", what, rdata));

          // the first accesses after the reset complete normally
          case (kind)
            0: expect_reg(CTRL_ADDR, CTRL_RESET, 32'hFF, {what, ": CTRL after the reset"});
            1: expect_reg(REF_ADDR, 32'h0, 32'hFF_FFFF, {what, ": REF after the reset"});
            2: begin
              read_reg(STAGE_LO_ADDR, word[31:0]);
              read_reg(STAGE_HI_ADDR, word[63:32]);
              if (!refused && word !== shadow[1][PHASE_READ_WORD])
                error($sformatf("%s: staging data %016h after a read that completed, expected %016h",
                                what, word, shadow[1][PHASE_READ_WORD]));
              else if (refused && word !== phase_marker && word !== shadow[1][PHASE_READ_WORD])
                error($sformatf("%s: staging data %016h after a refused read, neither the marker %016h nor the word %016h",
                                what, word, phase_marker, shadow[1][PHASE_READ_WORD]));
              if (refused && word === phase_marker)
                stage_kept++;
              else if (refused)
                stage_loaded++;
              write_reg(US_CMD_ADDR, command(1, PHASE_READ_WORD, 1'b0, 4'h0, 1'b1));
              if (apb_waits < READ_WAITS_LEAST || apb_waits > COMMAND_READ_WAITS_MOST)
                error($sformatf("%s: the US_CMD read after the reset took %0d wait states", what, apb_waits));
              expect_stage(1, PHASE_READ_WORD, {what, ": US_CMD read after the reset"});
            end
            default: begin
              finger_read(2, PHASE_WRITE_WORD, word);
              if (word !== old_word && word !== phase_value)
                error($sformatf("%s left %016h, neither the old %016h nor the new %016h",
                                what, word, old_word, phase_value));
              shadow[2][PHASE_WRITE_WORD] = word;
            end
          endcase
          if (kind < 2 && (apb_waits < REGISTER_WAITS_LEAST || apb_waits > REGISTER_WAITS_MOST))
            error($sformatf("%s: the access after the reset took %0d wait states", what, apb_waits));
        end

    for (int kind = 0; kind < PHASE_KINDS; kind++) begin
      note($sformatf("%s, %0d wait states with the core running: %0d cut while waiting (%0d answered within %0d pclk edges of rst_n's fall, %0d of them served), %0d already presented, %0d ended before the reset",
                     phase_names[kind], measured[kind], counts[kind][2] + counts[kind][3], counts[kind][2],
                     PHASE_ANSWER_EDGES, served_early[kind], counts[kind][1], counts[kind][0]));
      if (counts[kind][2] + counts[kind][3] < 5 * $size(phase_offsets) || counts[kind][1] == 0)
        error($sformatf("%s: too few transfers cut while waiting or already presented", phase_names[kind]));
    end
    note($sformatf("refused US_CMD reads left the staging register as it was %0d times and loaded the word %0d times",
                   stage_kept, stage_loaded));
    if (protocol_setups != protocol_completions)
      error($sformatf("%0d setup phases and %0d completions", protocol_setups, protocol_completions));
    note($sformatf("%0d transfers cut, %0d setup phases, %0d clk cycles", step, protocol_setups, total_cycles));
  endtask

  // -------------------------------------------------------------------
  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (test_name == "workload")
      run_workload();
    else if (test_name == "decode")
      run_decode();
    else if (test_name == "converge")
      run_converge();
    else if (test_name == "apb") begin
      // the finger reads share the run, since a level takes at most 12 runs
      run_apb();
      run_finger_reads();
    end
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "sequence")
      run_sequence();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "apb_reset")
      run_apb_reset();
    else if (test_name == "races")
      run_races();
    else if (test_name == "apb_protocol")
      run_apb_protocol();
    else if (test_name == "adapt")
      run_adapt();
    else if (test_name == "finger_reads")
      run_finger_reads();
    else if (test_name == "reset_phase")
      run_reset_phase();
    else
      error($sformatf("unknown run '%s'", test_name));
    finish_run();
  end

endmodule
