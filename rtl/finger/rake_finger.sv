// One finger for each of 64 users, placed four times under rake_top.
// Each slot reads 257 chip words at the user's delay, despreads them with the
// user's codes, stores the Walsh chips for the weight update and sends the
// beamformed chips on bf_. A decision on dec_ starts the weight update for
// the region tagged with its user.
module rake_finger #(
  // Trial synthesis gave 16,601 logic cells at 5, 17,444 at 6 and 19,091 at
  // 8; 5 is the nearest to the planned 17,000 and leaves throughput as it is.
  parameter int NUM_MULT = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        smp_valid,
  input  logic        smp_half,
  input  logic        smp_bank,
  input  logic [8:0]  smp_addr,
  input  logic [31:0] smp_data,

  input  logic        seq_start,
  input  logic [5:0]  seq_user,
  input  logic [1:0]  seq_period,
  input  logic [1:0]  seq_fill,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [3:0]  cfg_field,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [63:0] cfg_rdata,

  output logic        bf_valid,
  output logic [15:0] bf_re,
  output logic [15:0] bf_im,
  output logic        bf_window,
  output logic        bf_enable,

  input  logic        dec_valid,
  input  logic [5:0]  dec_user,
  input  logic [5:0]  dec_index,
  input  logic [11:0] dec_err_re,
  input  logic [11:0] dec_err_im,

  output logic        sts_update
);

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // Only the port registers take rst_n from the pin. The logic behind them
  // leaves reset one cycle later, from a flop, so that its reset tree starts
  // at a register and has a whole period while the ports behave as before.
  // Test mode bypasses the flop, as in the top's reset synchronizers.
  logic reset_retimed;
  logic core_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_retimed <= 1'b0;
    else
      reset_retimed <= 1'b1;
  end

  assign core_rst_n = test_mode ? rst_n : reset_retimed;

  // registered ports
  logic        sample_valid;
  logic        sample_half;
  logic        sample_bank;
  logic [8:0]  sample_addr;
  logic [31:0] sample_data;
  logic        start;
  logic [5:0]  start_user;
  logic [1:0]  start_period;
  logic [1:0]  start_fill;
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [3:0]  access_field;
  logic [63:0] access_wdata;
  logic        decision_valid;
  logic [5:0]  decision_user;
  logic [5:0]  decision_index;
  logic [11:0] decision_err_re;
  logic [11:0] decision_err_im;

  // slot
  logic [8:0]  slot_time;
  logic        slot_load;
  logic [5:0]  slot_user;
  logic        slot_enable;
  logic        slot_window;
  logic        half_delay;
  logic [9:0]  start_chip;
  logic        tag_valid;
  logic        writeback_first;
  logic        writeback_second;
  logic        prefetch_read;
  logic [1:0]  prefetch_word;
  logic        prefetch_valid;
  logic        port_reserved;

  // configuration
  logic        access_request;
  logic        access_memory;
  logic        access_request_write;
  logic [7:0]  access_request_addr;
  logic [63:0] access_request_wdata;
  logic [3:0]  access_mask;
  logic        access_code;
  logic        access_grant;
  logic        access_return;
  logic        state_clear;
  logic [5:0]  state_clear_user;
  logic [63:0] flag_change;
  logic [63:0] enable_bits;
  logic [63:0] adapt_bits;
  logic [4:0]  mu;
  logic        ready_next;
  logic        read_valid_next;
  logic [63:0] read_data_next;

  // user state
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_wmask;
  logic [63:0] memory_rdata;
  logic [63:0] memory_data;
  logic        return_word;
  logic [47:0] weight_word;
  logic [1:0]  weight_enable;
  logic [95:0] load_weights;
  logic [10:0] load_delay;
  logic [14:0] load_pn_i;
  logic [41:0] load_long;
  logic [14:0] load_pn_q;
  logic [41:0] load_mask;

  // samples and despreading
  logic        pending_valid;
  logic        pending_bank;
  logic [8:0]  pending_addr;
  logic [63:0] pending_data;
  logic        write_taken;
  logic        even_enable;
  logic        even_write;
  logic [8:0]  even_addr;
  logic [63:0] even_rdata;
  logic        odd_enable;
  logic        odd_write;
  logic [8:0]  odd_addr;
  logic [63:0] odd_rdata;
  logic [31:0] next_on_time;
  logic [63:0] held_word;
  logic        chip_valid;
  logic        read_active;
  logic [41:0] long_state;
  logic [14:0] pn_i_state;
  logic [14:0] pn_q_state;
  logic        long_chip;
  logic        pn_i_chip;
  logic        pn_q_chip;
  logic        walsh_valid;
  logic [5:0]  walsh_index;
  logic [63:0] walsh_chip;
  logic        despread_active;
  logic        walsh_write_enable;
  logic [7:0]  walsh_write_addr;
  logic [63:0] walsh_write_data;
  logic        walsh_active;

  // beamformer, pool and weight update
  logic [NUM_MULT*12-1:0] operand_a;
  logic [NUM_MULT*12-1:0] operand_b;
  logic [NUM_MULT*24-1:0] products;
  logic        beat_valid;
  logic [15:0] beat_re;
  logic [15:0] beat_im;
  logic        beam_active;
  logic        correlator_start;
  logic [1:0]  held_region;
  logic [5:0]  held_index;
  logic [5:0]  held_user;
  logic        walsh_read_enable;
  logic [7:0]  walsh_read_addr;
  logic [31:0] walsh_a_rdata;
  logic [31:0] walsh_b_rdata;
  logic [3:0]  lane_round;
  logic        correlation_done;
  logic        correlator_active;
  logic        lookup_match;
  logic        check_match;
  logic        update_request;
  logic        update_write;
  logic        update_word;
  logic [63:0] update_data;
  logic        update_grant;
  logic        update_return;
  logic        update_clear;
  logic        update_pulse;
  logic        update_pool_active;
  logic        update_active;

  // gated clocks
  logic        despread_clk;
  logic        beam_clk;
  logic        update_clk;

  finger_port_registers ports (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_half        (smp_half),
    .smp_bank        (smp_bank),
    .smp_addr        (smp_addr),
    .smp_data        (smp_data),
    .seq_start       (seq_start),
    .seq_user        (seq_user),
    .seq_period      (seq_period),
    .seq_fill        (seq_fill),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_field       (cfg_field),
    .cfg_wdata       (cfg_wdata),
    .dec_valid       (dec_valid),
    .dec_user        (dec_user),
    .dec_index       (dec_index),
    .dec_err_re      (dec_err_re),
    .dec_err_im      (dec_err_im),
    .sample_valid    (sample_valid),
    .sample_half     (sample_half),
    .sample_bank     (sample_bank),
    .sample_addr     (sample_addr),
    .sample_data     (sample_data),
    .start           (start),
    .start_user      (start_user),
    .start_period    (start_period),
    .start_fill      (start_fill),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_field    (access_field),
    .access_wdata    (access_wdata),
    .decision_valid  (decision_valid),
    .decision_user   (decision_user),
    .decision_index  (decision_index),
    .decision_err_re (decision_err_re),
    .decision_err_im (decision_err_im),
    .ready_next      (ready_next),
    .read_valid_next (read_valid_next),
    .read_data_next  (read_data_next),
    .beat_valid      (beat_valid),
    .beat_re         (beat_re),
    .beat_im         (beat_im),
    .slot_window     (slot_window),
    .slot_enable     (slot_enable),
    .update_next     (update_pulse),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .bf_valid        (bf_valid),
    .bf_re           (bf_re),
    .bf_im           (bf_im),
    .bf_window       (bf_window),
    .bf_enable       (bf_enable),
    .sts_update      (sts_update)
  );

  finger_slot_control slot (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (start),
    .start_user       (start_user),
    .start_period     (start_period),
    .start_fill       (start_fill),
    .load_delay       (load_delay),
    .enable_bits      (enable_bits),
    .adapt_bits       (adapt_bits),
    .slot_time        (slot_time),
    .slot_load        (slot_load),
    .slot_user        (slot_user),
    .slot_enable      (slot_enable),
    .slot_window      (slot_window),
    .half_delay       (half_delay),
    .start_chip       (start_chip),
    .tag_valid        (tag_valid),
    .writeback_first  (writeback_first),
    .writeback_second (writeback_second),
    .prefetch_read    (prefetch_read),
    .prefetch_word    (prefetch_word),
    .prefetch_valid   (prefetch_valid),
    .port_reserved    (port_reserved)
  );

  finger_config_port config_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_field     (access_field),
    .access_wdata     (access_wdata),
    .grant            (access_grant),
    .memory_return    (access_return),
    .memory_data      (memory_data),
    .request          (access_request),
    .request_memory   (access_memory),
    .request_write    (access_request_write),
    .request_addr     (access_request_addr),
    .request_wdata    (access_request_wdata),
    .request_mask     (access_mask),
    .request_code     (access_code),
    .state_clear      (state_clear),
    .state_clear_user (state_clear_user),
    .flag_change      (flag_change),
    .enable_bits      (enable_bits),
    .adapt_bits       (adapt_bits),
    .mu               (mu),
    .ready_next       (ready_next),
    .read_valid_next  (read_valid_next),
    .read_data_next   (read_data_next)
  );

  finger_user_state user_state_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slot_load        (slot_load),
    .slot_user        (slot_user),
    .slot_enable      (slot_enable),
    .enable_bits      (enable_bits),
    .writeback_first  (writeback_first),
    .writeback_second (writeback_second),
    .prefetch_read    (prefetch_read),
    .prefetch_word    (prefetch_word),
    .prefetch_valid   (prefetch_valid),
    .port_reserved    (port_reserved),
    .long_state       (long_state),
    .pn_i_state       (pn_i_state),
    .pn_q_state       (pn_q_state),
    .update_request   (update_request),
    .update_write     (update_write),
    .update_word      (update_word),
    .update_user      (held_user),
    .update_data      (update_data),
    .update_grant     (update_grant),
    .update_return    (update_return),
    .access_request   (access_request),
    .access_memory    (access_memory),
    .access_write     (access_request_write),
    .access_addr      (access_request_addr),
    .access_wdata     (access_request_wdata),
    .access_mask      (access_mask),
    .access_code      (access_code),
    .access_grant     (access_grant),
    .access_return    (access_return),
    .memory_enable    (memory_enable),
    .memory_write     (memory_write),
    .memory_addr      (memory_addr),
    .memory_wdata     (memory_wdata),
    .memory_wmask     (memory_wmask),
    .memory_rdata     (memory_rdata),
    .read_data        (memory_data),
    .return_word      (return_word),
    .weight_word      (weight_word),
    .weight_enable    (weight_enable),
    .load_delay       (load_delay),
    .load_pn_i        (load_pn_i),
    .load_long        (load_long),
    .load_pn_q        (load_pn_q),
    .load_mask        (load_mask)
  );

  sram_user_state user_state (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable),
    .write     (memory_write),
    .addr      (memory_addr),
    .wdata     (memory_wdata),
    .wmask     (memory_wmask),
    .rdata     (memory_rdata)
  );

  // sample window
  finger_sample_write sample_write (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_valid  (sample_valid),
    .sample_half   (sample_half),
    .sample_bank   (sample_bank),
    .sample_addr   (sample_addr),
    .sample_data   (sample_data),
    .write_taken   (write_taken),
    .pending_valid (pending_valid),
    .pending_bank  (pending_bank),
    .pending_addr  (pending_addr),
    .pending_data  (pending_data)
  );

  finger_bank_read bank_read (
    .clk           (clk),
    .gated_clk     (despread_clk),
    .rst_n         (core_rst_n),
    .slot_load     (slot_load),
    .start_chip    (start_chip),
    .pending_valid (pending_valid),
    .pending_bank  (pending_bank),
    .pending_addr  (pending_addr),
    .even_rdata    (even_rdata),
    .odd_rdata     (odd_rdata),
    .write_taken   (write_taken),
    .even_enable   (even_enable),
    .even_write    (even_write),
    .even_addr     (even_addr),
    .odd_enable    (odd_enable),
    .odd_write     (odd_write),
    .odd_addr      (odd_addr),
    .next_on_time  (next_on_time),
    .held_word     (held_word),
    .chip_valid    (chip_valid),
    .stage_active  (read_active)
  );

  sram_bank bank_even (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (even_enable),
    .write     (even_write),
    .addr      (even_addr),
    .wdata     (pending_data),
    .rdata     (even_rdata)
  );

  sram_bank bank_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (odd_enable),
    .write     (odd_write),
    .addr      (odd_addr),
    .wdata     (pending_data),
    .rdata     (odd_rdata)
  );

  // despreading
  clock_gate despread_gate (
    .clk         (clk),
    .enable      (slot_load | read_active | despread_active | walsh_active),
    .test_enable (scan_en),
    .gated_clk   (despread_clk)
  );

  finger_code_generator codes (
    .gated_clk  (despread_clk),
    .load       (slot_load),
    .step       (chip_valid),
    .load_long  (load_long),
    .long_mask  (load_mask),
    .load_pn_i  (load_pn_i),
    .load_pn_q  (load_pn_q),
    .long_state (long_state),
    .pn_i_state (pn_i_state),
    .pn_q_state (pn_q_state),
    .long_chip  (long_chip),
    .pn_i_chip  (pn_i_chip),
    .pn_q_chip  (pn_q_chip)
  );

  finger_despreader despreader (
    .clk          (clk),
    .gated_clk    (despread_clk),
    .rst_n        (core_rst_n),
    .slot_load    (slot_load),
    .chip_valid   (chip_valid),
    .half_delay   (half_delay),
    .next_on_time (next_on_time),
    .held_word    (held_word),
    .long_chip    (long_chip),
    .pn_i_chip    (pn_i_chip),
    .pn_q_chip    (pn_q_chip),
    .walsh_valid  (walsh_valid),
    .walsh_index  (walsh_index),
    .walsh_chip   (walsh_chip),
    .stage_active (despread_active)
  );

  finger_walsh_write walsh_write (
    .clk          (clk),
    .gated_clk    (despread_clk),
    .rst_n        (core_rst_n),
    .walsh_valid  (walsh_valid),
    .walsh_index  (walsh_index),
    .walsh_chip   (walsh_chip),
    .slot_region  (slot_user[1:0]),
    .write_enable (walsh_write_enable),
    .write_addr   (walsh_write_addr),
    .write_data   (walsh_write_data),
    .stage_active (walsh_active)
  );

  sram_walsh walsh_a (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (walsh_write_enable),
    .write_addr   (walsh_write_addr),
    .wdata        (walsh_write_data[31:0]),
    .read_enable  (walsh_read_enable),
    .read_addr    (walsh_read_addr),
    .rdata        (walsh_a_rdata)
  );

  sram_walsh walsh_b (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (walsh_write_enable),
    .write_addr   (walsh_write_addr),
    .wdata        (walsh_write_data[63:32]),
    .read_enable  (walsh_read_enable),
    .read_addr    (walsh_read_addr),
    .rdata        (walsh_b_rdata)
  );

  // beamformer and multiplier pool
  clock_gate beam_gate (
    .clk         (clk),
    .enable      (beam_active | update_pool_active),
    .test_enable (scan_en),
    .gated_clk   (beam_clk)
  );

  finger_weight_load weight_load (
    .clk           (clk),
    .weight_word   (weight_word),
    .weight_enable (weight_enable),
    .load_weights  (load_weights)
  );

  finger_beamformer beamformer (
    .clk          (clk),
    .gated_clk    (beam_clk),
    .rst_n        (core_rst_n),
    .walsh_valid  (walsh_valid),
    .walsh_chip   (walsh_write_data),
    .weights      (load_weights),
    .products     (products[95:0]),
    .operand_a    (operand_a[47:0]),
    .operand_b    (operand_b[47:0]),
    .beat_valid   (beat_valid),
    .beat_re      (beat_re),
    .beat_im      (beat_im),
    .stage_active (beam_active)
  );

  finger_multiplier_pool #(
    .NUM_MULT (NUM_MULT)
  ) pool (
    .gated_clk (beam_clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (products)
  );

  // weight update
  finger_region_tags region_tags (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slot_load        (slot_load),
    .slot_user        (slot_user),
    .tag_valid        (tag_valid),
    .state_clear      (state_clear),
    .state_clear_user (state_clear_user),
    .flag_change      (flag_change),
    .update_clear     (update_clear),
    .update_region    (held_region),
    .lookup_user      (decision_user),
    .check_user       (held_user),
    .lookup_match     (lookup_match),
    .check_match      (check_match)
  );

  clock_gate update_gate (
    .clk         (clk),
    .enable      (update_active | correlator_active),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  finger_lms_correlator #(
    .NUM_MULT (NUM_MULT)
  ) correlator (
    .clk             (clk),
    .gated_clk       (update_clk),
    .rst_n           (core_rst_n),
    .start           (correlator_start),
    .region          (held_region),
    .index           (held_index),
    .decision_err_re (decision_err_re),
    .decision_err_im (decision_err_im),
    .a_rdata         (walsh_a_rdata),
    .b_rdata         (walsh_b_rdata),
    .issue_round     (lane_round),
    .read_enable     (walsh_read_enable),
    .read_addr       (walsh_read_addr),
    .operand_a       (operand_a[NUM_MULT*12-1:48]),
    .operand_b       (operand_b[NUM_MULT*12-1:48]),
    .done            (correlation_done),
    .stage_active    (correlator_active)
  );

  finger_weight_update #(
    .NUM_MULT (NUM_MULT)
  ) weight_update (
    .clk              (clk),
    .gated_clk        (update_clk),
    .rst_n            (core_rst_n),
    .decision_valid   (decision_valid),
    .decision_user    (decision_user),
    .decision_index   (decision_index),
    .lookup_match     (lookup_match),
    .check_match      (check_match),
    .mu               (mu),
    .correlation_done (correlation_done),
    .products         (products[NUM_MULT*24-1:96]),
    .grant            (update_grant),
    .read_return      (update_return),
    .read_word        (return_word),
    .read_data        (memory_data[47:0]),
    .correlator_start (correlator_start),
    .held_region      (held_region),
    .held_index       (held_index),
    .held_user        (held_user),
    .lane_round       (lane_round),
    .request          (update_request),
    .request_write    (update_write),
    .request_word     (update_word),
    .request_data     (update_data),
    .update_clear     (update_clear),
    .update_pulse     (update_pulse),
    .pool_active      (update_pool_active),
    .stage_active     (update_active)
  );

  // The Walsh buffer keeps four users, so a decision must come back within
  // 768 cycles of its slot's last bf_ beat, which leaves the port 273 cycles
  // after seq_start. Slots are 384 cycles and served in user order, so the
  // age since seq_start follows from the slot timer.
  localparam int LOOP_LIMIT = 768;
  localparam int LAST_BEAT = 273;

  logic [5:0] slots_behind;
  logic [15:0] decision_age;

  assign slots_behind = slot_user - decision_user;
  assign decision_age = 16'(slots_behind) * 16'd384 + 16'(slot_time);

  always_ff @(posedge clk) begin
    if (core_rst_n && decision_valid) begin
      decision_loop: assert (decision_age <= 16'(LAST_BEAT + LOOP_LIMIT));
    end
  end

endmodule
