// Core-clock registers and the US_CMD finger access. A finger access waits for
// the ready of every finger it targets, sends one cfg_ beat, and completes at
// once for a write or when the selected finger returns the word for a read.
module register_file (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         command_valid,
  input  logic [3:0]   command_address,
  input  logic         command_write,
  input  logic [31:0]  command_wdata,
  input  logic [3:0]   command_strobe,
  output logic         command_done,
  output logic [63:0]  command_rdata,

  input  logic         seq_error,
  input  logic         full_scale,
  input  logic         sb_drop,
  input  logic [3:0]   updates,
  input  logic [9:0]   chip,
  input  logic [1:0]   fill,

  output logic [3:0]   sb_shift,
  output logic [3:0]   err_shift,
  output logic [23:0]  reference,

  output logic [3:0]   cfg_select,
  input  logic [3:0]   finger_ready,
  input  logic [3:0]   finger_rvalid,
  input  logic [255:0] finger_rdata
);

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CTRL = 4'h1;
  localparam logic [3:0] REF = 4'h2;
  localparam logic [3:0] STATUS = 4'h3;
  localparam logic [3:0] SB_DROPS = 4'h4;
  localparam logic [3:0] UPDATES = 4'h5;
  localparam logic [3:0] TIME = 4'h6;
  localparam logic [3:0] US_CMD = 4'hA;

  logic [2:0]  status;
  logic [15:0] drop_count;
  logic [15:0] update_count;

  // US_CMD fields
  logic       finger_read;
  logic [1:0] finger;
  logic [3:0] targets;
  logic       finger_command;

  assign finger_read = command_wdata[31];
  assign finger = command_wdata[13:12];
  assign targets = (command_wdata[14] && !finger_read) ? 4'b1111 : 4'b0001 << finger;
  assign finger_command = command_valid && command_write && command_address == US_CMD;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    RECEIVE
  } state_t;

  state_t state;
  logic   send;
  logic   received;

  assign send = state == SEND && (finger_ready & targets) == targets;
  assign received = state == RECEIVE && finger_rvalid[finger];
  assign cfg_select = send ? targets : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (finger_command) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (send && finger_read) begin
            state <= RECEIVE;
          end else if (send) begin
            state <= IDLE;
          end
        end
        default: begin
          if (received) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // completion and read data
  logic [31:0] register_value;

  always_comb begin
    case (command_address)
      ID: register_value = 32'h5241_4B45;
      CTRL: register_value = {24'd0, err_shift, sb_shift};
      REF: register_value = {8'd0, reference};
      STATUS: register_value = {29'd0, status};
      SB_DROPS: register_value = {16'd0, drop_count};
      UPDATES: register_value = {16'd0, update_count};
      TIME: register_value = {23'd0, fill == 2'd3, chip[9:8], chip[7:2]};
      default: register_value = 32'd0;
    endcase
  end

  assign command_done = (command_valid && !finger_command) || (send && !finger_read) || received;
  assign command_rdata = received ? finger_rdata[64*finger +: 64] : {32'd0, register_value};

  // registers
  logic       register_write;
  logic [2:0] status_clear;
  logic [2:0] update_total;

  assign register_write = command_valid && command_write;
  assign status_clear = (register_write && command_address == STATUS) ? command_wdata[2:0] : 3'd0;
  assign update_total = 3'(updates[0]) + 3'(updates[1]) + 3'(updates[2]) + 3'(updates[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_shift <= 4'd8;
      err_shift <= 4'd8;
      reference <= 24'd0;
      status <= 3'd0;
      drop_count <= 16'd0;
      update_count <= 16'd0;
    end else begin
      if (register_write && command_address == CTRL && command_strobe[0]) begin
        sb_shift <= command_wdata[3:0];
        err_shift <= command_wdata[7:4];
      end
      if (register_write && command_address == REF) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (command_strobe[lane]) begin
            reference[8*lane +: 8] <= command_wdata[8*lane +: 8];
          end
        end
      end
      // an event in the cycle of a clear keeps its bit set
      status <= (status & ~status_clear) | {sb_drop, full_scale, seq_error};
      if (sb_drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      update_count <= update_count + 16'(update_total);
    end
  end

endmodule
