// The top captures the antenna samples, keeps the time base, and drives the
// four partitions through register stages in the band beside each of them.
// It adds the fingers' beamformed chips in a chain of registered adders, runs a
// 64-point Hadamard transform on each slot's sums, decides the Walsh symbol,
// queues the soft bits for the east link and returns each decision to the
// fingers. APB reaches the core-clock registers and the fingers' state through
// a request and acknowledge crossing.
module rake_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,

  input  logic        fe_valid,
  input  logic        fe_phase,
  input  logic [31:0] fe_data,
  output logic [1:0]  fe_ovf,

  output logic        sb_valid,
  output logic [53:0] sb_data,
  input  logic        sb_ready,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  input  logic [2:0]  apb_prot,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr
);

  // chains are stitched after placement
  assign scan_out = 17'd0;

  // resets
  logic core_rst_n;
  logic core_rst_pclk_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The bridge takes the core reset as data through a plain synchronizer, so
  // its pclk logic sees the reset assert and release on pclk edges, two after
  // the core. An asynchronous clear here would reach the bridge's state
  // machine at no fixed phase.
  logic core_reset_pclk;

  sync_2ff u_core_reset_pclk (
    .clk   (pclk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_reset_pclk)
  );

  // scan drives the reset straight from the pin
  assign core_rst_pclk_n = test_mode ? core_rst_n : core_reset_pclk;

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // time base and sample capture
  logic [5:0] offset;
  logic       half;
  logic [9:0] chip;
  logic [1:0] fill;
  logic       slot_start;

  time_base u_time_base (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .offset     (offset),
    .half       (half),
    .chip       (chip),
    .fill       (fill),
    .slot_start (slot_start)
  );

  // Index i + 1 of a west-to-east chain is the stage beside finger i, index 0
  // its source. East to west, index i is beside finger i and index 4 the source.
  logic        smp_valid [5];
  logic        smp_half [5];
  logic        smp_bank [5];
  logic [8:0]  smp_addr [5];
  logic [31:0] smp_data [5];

  sample_capture u_capture (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .fe_valid   (fe_valid),
    .fe_phase   (fe_phase),
    .fe_data    (fe_data),
    .fe_ovf     (fe_ovf),
    .offset     (offset),
    .half       (half),
    .chip       (chip),
    .beat_valid (smp_valid[0]),
    .beat_half  (smp_half[0]),
    .beat_bank  (smp_bank[0]),
    .beat_addr  (smp_addr[0]),
    .beat_data  (smp_data[0])
  );

  logic       seq_start [5];
  logic [5:0] seq_user [5];
  logic [1:0] seq_period [5];
  logic [1:0] seq_fill [5];

  assign seq_start[0] = slot_start;
  assign seq_user[0] = chip[7:2];
  assign seq_period[0] = chip[9:8];
  assign seq_fill[0] = fill;

  // APB crossing and registers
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

  logic [3:0]   sb_shift;
  logic [3:0]   err_shift;
  logic [23:0]  reference;
  logic         sb_drop;
  logic [3:0]   update;
  logic [3:0]   cfg_select;
  logic [3:0]   finger_ready;
  logic [3:0]   finger_rvalid;
  logic [255:0] finger_rdata;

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
    .seq_error       (fe_ovf[0]),
    .full_scale      (fe_ovf[1]),
    .sb_drop         (sb_drop),
    .updates         (update),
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

  // Finger accesses leave the register file for the two middle bands and pass
  // outward, so no two band registers hold the same value in the same cycle.
  logic        cfg_select_in [4];
  logic        cfg_forward_in [4];
  logic        cfg_write_in [4];
  logic [8:0]  cfg_addr_in [4];
  logic [3:0]  cfg_field_in [4];
  logic [63:0] cfg_wdata_in [4];
  logic        cfg_valid [4];
  logic        cfg_forward [4];
  logic        cfg_write [4];
  logic [8:0]  cfg_addr [4];
  logic [3:0]  cfg_field [4];
  logic [63:0] cfg_wdata [4];

  assign cfg_select_in[1] = cfg_select[1];
  assign cfg_forward_in[1] = cfg_select[0];
  assign cfg_select_in[2] = cfg_select[2];
  assign cfg_forward_in[2] = cfg_select[3];
  assign cfg_select_in[0] = cfg_forward[1];
  assign cfg_forward_in[0] = 1'b0;
  assign cfg_select_in[3] = cfg_forward[2];
  assign cfg_forward_in[3] = 1'b0;

  for (genvar side = 1; side < 3; side++) begin : middle
    assign cfg_write_in[side] = !command_wdata[31];
    assign cfg_addr_in[side] = command_wdata[8:0];
    assign cfg_field_in[side] = command_wdata[19:16];
    assign cfg_wdata_in[side] = command_stage;
  end

  assign cfg_write_in[0] = cfg_write[1];
  assign cfg_addr_in[0] = cfg_addr[1];
  assign cfg_field_in[0] = cfg_field[1];
  assign cfg_wdata_in[0] = cfg_wdata[1];
  assign cfg_write_in[3] = cfg_write[2];
  assign cfg_addr_in[3] = cfg_addr[2];
  assign cfg_field_in[3] = cfg_field[2];
  assign cfg_wdata_in[3] = cfg_wdata[2];

  // partition outputs
  logic        cfg_ready [4];
  logic        cfg_rvalid [4];
  logic [63:0] cfg_rdata [4];
  logic        bf_valid [4];
  logic [15:0] bf_re [4];
  logic [15:0] bf_im [4];
  logic        bf_window [4];
  logic        bf_enable [4];
  logic        sts_update [4];

  // combine chain, index 0 is the empty sum
  logic        sum_valid [5];
  logic        sum_first [5];
  logic [17:0] sum_re [5];
  logic [17:0] sum_im [5];
  logic        sum_enabled [5];
  logic        sum_good [5];
  logic [5:0]  slot_user [5];

  assign sum_valid[0] = bf_valid[0];
  assign sum_first[0] = 1'b0;
  assign sum_re[0] = 18'd0;
  assign sum_im[0] = 18'd0;
  assign sum_enabled[0] = 1'b0;
  assign sum_good[0] = 1'b1;
  assign slot_user[0] = 6'd0;

  logic        dec_valid [5];
  logic [5:0]  dec_user [5];
  logic [5:0]  dec_index [5];
  logic [11:0] dec_err_re [5];
  logic [11:0] dec_err_im [5];

  for (genvar finger = 0; finger < 4; finger++) begin : band
    finger_band u_band (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .smp_valid_in   (smp_valid[finger]),
      .smp_half_in    (smp_half[finger]),
      .smp_bank_in    (smp_bank[finger]),
      .smp_addr_in    (smp_addr[finger]),
      .smp_data_in    (smp_data[finger]),
      .smp_valid      (smp_valid[finger+1]),
      .smp_half       (smp_half[finger+1]),
      .smp_bank       (smp_bank[finger+1]),
      .smp_addr       (smp_addr[finger+1]),
      .smp_data       (smp_data[finger+1]),
      .seq_start_in   (seq_start[finger]),
      .seq_user_in    (seq_user[finger]),
      .seq_period_in  (seq_period[finger]),
      .seq_fill_in    (seq_fill[finger]),
      .seq_start      (seq_start[finger+1]),
      .seq_user       (seq_user[finger+1]),
      .seq_period     (seq_period[finger+1]),
      .seq_fill       (seq_fill[finger+1]),
      .cfg_select_in  (cfg_select_in[finger]),
      .cfg_forward_in (cfg_forward_in[finger]),
      .cfg_write_in   (cfg_write_in[finger]),
      .cfg_addr_in    (cfg_addr_in[finger]),
      .cfg_field_in   (cfg_field_in[finger]),
      .cfg_wdata_in   (cfg_wdata_in[finger]),
      .cfg_valid      (cfg_valid[finger]),
      .cfg_forward    (cfg_forward[finger]),
      .cfg_write      (cfg_write[finger]),
      .cfg_addr       (cfg_addr[finger]),
      .cfg_field      (cfg_field[finger]),
      .cfg_wdata      (cfg_wdata[finger]),
      .cfg_ready      (cfg_ready[finger]),
      .cfg_rvalid     (cfg_rvalid[finger]),
      .cfg_rdata      (cfg_rdata[finger]),
      .ready          (finger_ready[finger]),
      .read_valid     (finger_rvalid[finger]),
      .read_data      (finger_rdata[64*finger +: 64]),
      .bf_valid       (bf_valid[finger]),
      .bf_re          (bf_re[finger]),
      .bf_im          (bf_im[finger]),
      .bf_window      (bf_window[finger]),
      .bf_enable      (bf_enable[finger]),
      .sum_valid_in   (sum_valid[finger]),
      .sum_re_in      (sum_re[finger]),
      .sum_im_in      (sum_im[finger]),
      .sum_enabled_in (sum_enabled[finger]),
      .sum_good_in    (sum_good[finger]),
      .sum_valid      (sum_valid[finger+1]),
      .sum_first      (sum_first[finger+1]),
      .sum_re         (sum_re[finger+1]),
      .sum_im         (sum_im[finger+1]),
      .sum_enabled    (sum_enabled[finger+1]),
      .sum_good       (sum_good[finger+1]),
      .slot_user      (slot_user[finger+1]),
      .dec_valid_in   (dec_valid[finger+1]),
      .dec_user_in    (dec_user[finger+1]),
      .dec_index_in   (dec_index[finger+1]),
      .dec_err_re_in  (dec_err_re[finger+1]),
      .dec_err_im_in  (dec_err_im[finger+1]),
      .dec_valid      (dec_valid[finger]),
      .dec_user       (dec_user[finger]),
      .dec_index      (dec_index[finger]),
      .dec_err_re     (dec_err_re[finger]),
      .dec_err_im     (dec_err_im[finger]),
      .sts_update     (sts_update[finger]),
      .update         (update[finger])
    );
  end

  // partitions
  rake_finger u_finger0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (),
    .smp_valid  (smp_valid[1]),
    .smp_half   (smp_half[1]),
    .smp_bank   (smp_bank[1]),
    .smp_addr   (smp_addr[1]),
    .smp_data   (smp_data[1]),
    .seq_start  (seq_start[1]),
    .seq_user   (seq_user[1]),
    .seq_period (seq_period[1]),
    .seq_fill   (seq_fill[1]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_field  (cfg_field[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ready  (cfg_ready[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .bf_valid   (bf_valid[0]),
    .bf_re      (bf_re[0]),
    .bf_im      (bf_im[0]),
    .bf_window  (bf_window[0]),
    .bf_enable  (bf_enable[0]),
    .dec_valid  (dec_valid[0]),
    .dec_user   (dec_user[0]),
    .dec_index  (dec_index[0]),
    .dec_err_re (dec_err_re[0]),
    .dec_err_im (dec_err_im[0]),
    .sts_update (sts_update[0])
  );

  rake_finger u_finger1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (),
    .smp_valid  (smp_valid[2]),
    .smp_half   (smp_half[2]),
    .smp_bank   (smp_bank[2]),
    .smp_addr   (smp_addr[2]),
    .smp_data   (smp_data[2]),
    .seq_start  (seq_start[2]),
    .seq_user   (seq_user[2]),
    .seq_period (seq_period[2]),
    .seq_fill   (seq_fill[2]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_field  (cfg_field[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ready  (cfg_ready[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .bf_valid   (bf_valid[1]),
    .bf_re      (bf_re[1]),
    .bf_im      (bf_im[1]),
    .bf_window  (bf_window[1]),
    .bf_enable  (bf_enable[1]),
    .dec_valid  (dec_valid[1]),
    .dec_user   (dec_user[1]),
    .dec_index  (dec_index[1]),
    .dec_err_re (dec_err_re[1]),
    .dec_err_im (dec_err_im[1]),
    .sts_update (sts_update[1])
  );

  rake_finger u_finger2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (),
    .smp_valid  (smp_valid[3]),
    .smp_half   (smp_half[3]),
    .smp_bank   (smp_bank[3]),
    .smp_addr   (smp_addr[3]),
    .smp_data   (smp_data[3]),
    .seq_start  (seq_start[3]),
    .seq_user   (seq_user[3]),
    .seq_period (seq_period[3]),
    .seq_fill   (seq_fill[3]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_field  (cfg_field[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ready  (cfg_ready[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .bf_valid   (bf_valid[2]),
    .bf_re      (bf_re[2]),
    .bf_im      (bf_im[2]),
    .bf_window  (bf_window[2]),
    .bf_enable  (bf_enable[2]),
    .dec_valid  (dec_valid[2]),
    .dec_user   (dec_user[2]),
    .dec_index  (dec_index[2]),
    .dec_err_re (dec_err_re[2]),
    .dec_err_im (dec_err_im[2]),
    .sts_update (sts_update[2])
  );

  rake_finger u_finger3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (),
    .smp_valid  (smp_valid[4]),
    .smp_half   (smp_half[4]),
    .smp_bank   (smp_bank[4]),
    .smp_addr   (smp_addr[4]),
    .smp_data   (smp_data[4]),
    .seq_start  (seq_start[4]),
    .seq_user   (seq_user[4]),
    .seq_period (seq_period[4]),
    .seq_fill   (seq_fill[4]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_field  (cfg_field[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ready  (cfg_ready[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .bf_valid   (bf_valid[3]),
    .bf_re      (bf_re[3]),
    .bf_im      (bf_im[3]),
    .bf_window  (bf_window[3]),
    .bf_enable  (bf_enable[3]),
    .dec_valid  (dec_valid[3]),
    .dec_user   (dec_user[3]),
    .dec_index  (dec_index[3]),
    .dec_err_re (dec_err_re[3]),
    .dec_err_im (dec_err_im[3]),
    .sts_update (sts_update[3])
  );

  // transform and decision at the east end
  logic        last_input;
  logic        value_valid;
  logic [5:0]  value_index;
  logic [23:0] value_re;
  logic [23:0] value_im;

  hadamard_transform u_transform (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (sum_valid[4]),
    .in_first   (sum_first[4]),
    .in_re      (sum_re[4]),
    .in_im      (sum_im[4]),
    .last_input (last_input),
    .out_valid  (value_valid),
    .out_index  (value_index),
    .out_re     (value_re),
    .out_im     (value_im)
  );

  logic        decision_done;
  logic        decision_good;
  logic [5:0]  decision_user;
  logic [5:0]  decision_index;
  logic [47:0] decision_soft;
  logic [11:0] decision_err_re;
  logic [11:0] decision_err_im;

  symbol_decision u_decision (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slot_capture (last_input),
    .slot_user    (slot_user[4]),
    .slot_good    (sum_enabled[4] && sum_good[4]),
    .value_valid  (value_valid),
    .value_index  (value_index),
    .value_re     (value_re),
    .value_im     (value_im),
    .sb_shift     (sb_shift),
    .err_shift    (err_shift),
    .reference    (reference),
    .done         (decision_done),
    .good         (decision_good),
    .user         (decision_user),
    .index        (decision_index),
    .soft_bits    (decision_soft),
    .err_re       (decision_err_re),
    .err_im       (decision_err_im)
  );

  // A valid slot's decision goes to the fingers even when the FIFO drops its
  // soft bits, because the weight update follows dec_ only.
  assign dec_valid[4] = decision_done && decision_good;
  assign dec_user[4] = decision_user;
  assign dec_index[4] = decision_index;
  assign dec_err_re[4] = decision_err_re;
  assign dec_err_im[4] = decision_err_im;

  soft_bit_fifo u_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .push      (decision_done && decision_good),
    .push_data ({decision_user, decision_soft}),
    .drop      (sb_drop),
    .sb_valid  (sb_valid),
    .sb_data   (sb_data),
    .sb_ready  (sb_ready)
  );

endmodule
