// Input and output registers at the partition boundary
module finger_port_registers (
  input  logic        clk,
  input  logic        rst_n,

  // pins in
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
  input  logic        dec_valid,
  input  logic [5:0]  dec_user,
  input  logic [5:0]  dec_index,
  input  logic [11:0] dec_err_re,
  input  logic [11:0] dec_err_im,

  // registered inputs
  output logic        sample_valid,
  output logic        sample_half,
  output logic        sample_bank,
  output logic [8:0]  sample_addr,
  output logic [31:0] sample_data,
  output logic        start,
  output logic [5:0]  start_user,
  output logic [1:0]  start_period,
  output logic [1:0]  start_fill,
  output logic        access_valid,
  output logic        access_write,
  output logic [8:0]  access_addr,
  output logic [3:0]  access_field,
  output logic [63:0] access_wdata,
  output logic        decision_valid,
  output logic [5:0]  decision_user,
  output logic [5:0]  decision_index,
  output logic [11:0] decision_err_re,
  output logic [11:0] decision_err_im,

  // from the core
  input  logic        ready_next,
  input  logic        read_valid_next,
  input  logic [63:0] read_data_next,
  input  logic        beat_valid,
  input  logic [15:0] beat_re,
  input  logic [15:0] beat_im,
  input  logic        slot_window,
  input  logic        slot_enable,
  input  logic        update_next,

  // pins out
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [63:0] cfg_rdata,
  output logic        bf_valid,
  output logic [15:0] bf_re,
  output logic [15:0] bf_im,
  output logic        bf_window,
  output logic        bf_enable,
  output logic        sts_update
);

  logic beat_enabled;

  // input controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      start <= 1'b0;
      access_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      start <= seq_start;
      access_valid <= cfg_valid;
      decision_valid <= dec_valid;
    end
  end

  // input data, qualified by the controls above
  always_ff @(posedge clk) begin
    sample_half <= smp_half;
    sample_bank <= smp_bank;
    sample_addr <= smp_addr;
    sample_data <= smp_data;
    start_user <= seq_user;
    start_period <= seq_period;
    start_fill <= seq_fill;
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_field <= cfg_field;
    access_wdata <= cfg_wdata;
    decision_user <= dec_user;
    decision_index <= dec_index;
    decision_err_re <= dec_err_re;
    decision_err_im <= dec_err_im;
  end

  // a disabled user sends zero data
  assign beat_enabled = beat_valid & slot_enable;

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      bf_valid <= 1'b0;
      bf_re <= '0;
      bf_im <= '0;
      bf_window <= 1'b0;
      bf_enable <= 1'b0;
      sts_update <= 1'b0;
    end else begin
      cfg_ready <= ready_next;
      cfg_rvalid <= read_valid_next;
      if (read_valid_next)
        cfg_rdata <= read_data_next;
      bf_valid <= beat_valid;
      bf_re <= beat_enabled ? beat_re : 16'd0;
      bf_im <= beat_enabled ? beat_im : 16'd0;
      bf_window <= slot_window;
      bf_enable <= slot_enable;
      sts_update <= update_next;
    end
  end

endmodule
