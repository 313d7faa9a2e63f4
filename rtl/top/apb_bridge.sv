// APB4 slave and the crossing into the core clock. STAGE_LO and STAGE_HI live
// here in pclk and answer without wait states. Every other register access is
// held in pclk registers and passed to the core by a request toggle, and the
// core answers with an acknowledge toggle once the result is in its read-data
// register. Held data is written one pclk cycle before the request toggles and
// read data one clk cycle before the acknowledge toggles, so both are stable
// whenever the far side samples them.
module apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        command_valid,
  output logic [3:0]  command_address,
  output logic        command_write,
  output logic [31:0] command_wdata,
  output logic [3:0]  command_strobe,
  output logic [63:0] command_stage,
  input  logic        command_done,
  input  logic [63:0] command_rdata
);

  localparam logic [9:0] STAGE_LO = 10'h008;
  localparam logic [9:0] STAGE_HI = 10'h009;
  localparam logic [3:0] US_CMD = 4'hA;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ISSUE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic [63:0] stage;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_pclk;
  logic [63:0] read_data;

  // address decode
  logic       start;
  logic [9:0] word;
  logic       core_hit;
  logic       stage_low_hit;
  logic       stage_high_hit;
  logic       idle_match;
  logic       start_core;

  // A transfer is taken up in its setup phase, or in its access phase when
  // presetn released too late for the bridge to see the setup phase.
  assign start = apb_sel && state == IDLE;
  assign word = apb_addr[11:2];
  assign stage_low_hit = word == STAGE_LO;
  assign stage_high_hit = word == STAGE_HI;
  assign core_hit = (word[9:3] == 7'd0 && word[2:0] != 3'd7) || word == {6'd0, US_CMD};
  assign idle_match = request == acknowledge_pclk;
  assign start_core = (start && core_hit) || state == HOLD;

  // held access, not reset by presetn so a request in flight keeps its data
  logic [3:0]  held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [3:0]  held_strobe;
  logic [63:0] held_stage;
  logic        held_stage_load;

  assign held_stage_load = held_write && held_address == US_CMD && held_wdata[31];

  always_ff @(posedge pclk) begin
    if (start_core && core_rst_pclk_n && idle_match) begin
      held_address <= apb_addr[5:2];
      held_write <= apb_write;
      held_wdata <= apb_wdata;
      held_strobe <= apb_strb;
      held_stage <= stage;
    end
  end

  // access state
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      stage <= 64'd0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !core_hit) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b0;
            apb_rdata <= stage_low_hit ? stage[31:0] : stage_high_hit ? stage[63:32] : 32'd0;
            state <= DONE;
            if (apb_write && stage_low_hit) begin
              for (int lane = 0; lane < 4; lane++) begin
                if (apb_strb[lane]) begin
                  stage[8*lane +: 8] <= apb_wdata[8*lane +: 8];
                end
              end
            end
            if (apb_write && stage_high_hit) begin
              for (int lane = 0; lane < 4; lane++) begin
                if (apb_strb[lane]) begin
                  stage[32+8*lane +: 8] <= apb_wdata[8*lane +: 8];
                end
              end
            end
          end else if (start && !core_rst_pclk_n) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            state <= DONE;
          end else if (start && idle_match) begin
            state <= ISSUE;
          end else if (start) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!core_rst_pclk_n) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            state <= DONE;
          end else if (idle_match) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!core_rst_pclk_n) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            state <= DONE;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_rst_pclk_n) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            state <= DONE;
          end else if (idle_match) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b0;
            apb_rdata <= read_data[31:0];
            if (held_stage_load) begin
              stage <= read_data;
            end
            state <= DONE;
          end
        end
        default: begin
          apb_ready <= 1'b0;
          apb_slverr <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Clear the request with the core, not with presetn, so that an APB reset
  // never turns a pending toggle into a new request. The clear is synchronous
  // because the state machine reads the request through idle_match.
  always_ff @(posedge pclk) begin
    if (!core_rst_pclk_n) begin
      request <= 1'b0;
    end else if (state == ISSUE) begin
      request <= !request;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .clear (!core_rst_pclk_n),
    .d     (acknowledge),
    .q     (acknowledge_pclk)
  );

  // core side
  logic       request_clk;
  logic       seen;
  logic [1:0] settle;
  logic       settling;
  logic       finishing;
  logic       take;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .clear (1'b0),
    .d     (request),
    .q     (request_clk)
  );

  assign take = settle == 2'd0 && request_clk != seen;

  // For three cycles after reset the core follows the request without acting
  // on it, so nothing issued before or during its reset is performed.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= 2'd3;
      settling <= 1'b0;
      seen <= 1'b0;
      command_valid <= 1'b0;
      finishing <= 1'b0;
    end else begin
      command_valid <= take;
      finishing <= command_done;
      settling <= settle != 2'd0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
        seen <= request_clk;
      end else if (take) begin
        seen <= request_clk;
      end
    end
  end

  // The acknowledge has no reset, and its enable comes only from flops that
  // the core reset clears, so a core reset never toggles it. A toggle at the
  // reset could reach pclk before the reset does and end a pending access
  // as if it were done.
  always_ff @(posedge clk) begin
    if (settling || finishing) begin
      acknowledge <= seen;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      command_address <= held_address;
      command_write <= held_write;
      command_wdata <= held_wdata;
      command_strobe <= held_strobe;
      command_stage <= held_stage;
    end
    if (command_done) begin
      read_data <= command_rdata;
    end
  end

endmodule
