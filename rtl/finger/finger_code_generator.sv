// Long-code and short-PN generators, one step per despread chip
module finger_code_generator (
  input  logic        gated_clk,
  input  logic        load,
  input  logic        step,
  input  logic [41:0] load_long,
  input  logic [41:0] long_mask,
  input  logic [14:0] load_pn_i,
  input  logic [14:0] load_pn_q,

  output logic [41:0] long_state,
  output logic [14:0] pn_i_state,
  output logic [14:0] pn_q_state,
  output logic        long_chip,
  output logic        pn_i_chip,
  output logic        pn_q_chip
);

  localparam logic [41:0] LONG_TAPS = 42'h3DC83D9C540;
  localparam logic [14:0] PN_I_TAPS = 15'h42E2;
  localparam logic [14:0] PN_Q_TAPS = 15'h4F1C;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      long_state <= load_long;
      pn_i_state <= load_pn_i;
      pn_q_state <= load_pn_q;
    end else if (step) begin
      long_state <= {long_state[40:0], ^(long_state & LONG_TAPS)};
      pn_i_state <= {pn_i_state[13:0], ^(pn_i_state & PN_I_TAPS)};
      pn_q_state <= {pn_q_state[13:0], ^(pn_q_state & PN_Q_TAPS)};
    end
  end

  // chips of the state before the step, 1 meaning -1
  assign long_chip = ^(long_state & long_mask);
  assign pn_i_chip = pn_i_state[14];
  assign pn_q_chip = pn_q_state[14];

endmodule
