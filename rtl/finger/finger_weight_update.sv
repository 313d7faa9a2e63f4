// Least-mean-squares weight update, started by a decision whose region tag
// matches. While the correlator runs, the user's weights are read from user
// state; then the 16 products of (z >>> 2) conj(e), which the correlator sets
// up, go through the pool lanes above the beamformer's four, NUM_MULT - 4 a
// round. Each component is then formed as sat12(w + (d >>> MU)), one a cycle,
// and the weight fields are written back only if the tag still holds when the
// first word is written.
module finger_weight_update #(
  parameter int NUM_MULT = 8
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         decision_valid,
  input  logic [5:0]   decision_user,
  input  logic [5:0]   decision_index,
  input  logic         lookup_match,
  input  logic         check_match,
  input  logic [4:0]   mu,
  input  logic         correlation_done,
  input  logic [(NUM_MULT-4)*24-1:0] products,
  input  logic         grant,
  input  logic         read_return,
  input  logic         read_word,
  input  logic [47:0]  read_data,

  output logic         correlator_start,
  output logic [1:0]   held_region,
  output logic [5:0]   held_index,
  output logic [5:0]   held_user,
  output logic [3:0]   lane_round,
  output logic         request,
  output logic         request_write,
  output logic         request_word,
  output logic [63:0]  request_data,
  output logic         update_clear,
  output logic         update_pulse,
  output logic         pool_active,
  output logic         stage_active
);

  localparam int LANES = NUM_MULT - 4;
  localparam int ROUNDS = (16 + LANES - 1) / LANES;
  localparam int ROUND_BITS = ROUNDS > 1 ? $clog2(ROUNDS) : 1;

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    MULTIPLY,
    COMBINE,
    WRITE
  } state_t;

  state_t state;
  logic        accept;
  logic [1:0]  reads_granted;
  logic [1:0]  reads_returned;
  logic        writes_granted;
  logic        multiply_issue;
  logic [ROUND_BITS-1:0] issue_round;
  logic        operand_valid;
  logic [ROUND_BITS-1:0] operand_round;
  logic        product_valid;
  logic [ROUND_BITS-1:0] product_round;
  logic        products_ready;
  logic        combine_issue;
  logic [2:0]  combine_component;
  logic        select_valid;
  logic [2:0]  select_component;
  logic        difference_valid;
  logic [2:0]  difference_component;
  logic        shift_valid;
  logic [2:0]  shift_component;
  logic        sum_valid;
  logic [2:0]  sum_component;
  logic        combine_finished;
  logic signed [23:0] product_store [16];
  logic signed [23:0] pair_first;
  logic signed [23:0] pair_second;
  logic signed [24:0] difference;
  logic signed [24:0] shifted;
  logic signed [11:0] weight_part;
  logic signed [25:0] new_weight;
  logic [11:0] limited_weight;
  logic [95:0] weights;
  logic        busy;

  assign busy = state != IDLE;
  assign accept = state == IDLE && decision_valid && lookup_match;
  assign correlator_start = accept;

  // decision held for the whole update
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      held_region <= decision_user[1:0];
      held_index <= decision_index;
      held_user <= decision_user;
    end
  end

  // user-state accesses: two weight reads first, two masked writes last
  always_comb begin
    request = 1'b0;
    request_write = 1'b0;
    request_word = 1'b0;
    if (busy && reads_granted != 2'd2) begin
      request = 1'b1;
      request_word = reads_granted[0];
    end else if (state == WRITE && (writes_granted || check_match)) begin
      request = 1'b1;
      request_write = 1'b1;
      request_word = writes_granted;
    end
  end

  assign request_data = {16'd0, request_word ? weights[95:48] : weights[47:0]};

  // the tag is taken with the first write, so a region updates once
  assign update_clear = grant & request_write & ~writes_granted;
  assign update_pulse = update_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reads_granted <= '0;
      reads_returned <= '0;
      writes_granted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= CORRELATE;
            reads_granted <= '0;
            reads_returned <= '0;
            writes_granted <= 1'b0;
          end
        end
        CORRELATE: begin
          if (correlation_done)
            state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (products_ready && reads_returned == 2'd2)
            state <= COMBINE;
        end
        COMBINE: begin
          if (combine_finished)
            state <= WRITE;
        end
        default: begin
          if (grant && request_write && writes_granted)
            state <= IDLE;
          else if (!writes_granted && !check_match)
            state <= IDLE;
        end
      endcase
      if (grant && !request_write)
        reads_granted <= reads_granted + 2'd1;
      if (read_return)
        reads_returned <= reads_returned + 2'd1;
      if (grant && request_write)
        writes_granted <= 1'b1;
    end
  end

  // products on the pool, LANES a round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_issue <= 1'b0;
      issue_round <= '0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      products_ready <= 1'b0;
    end else begin
      if (state == CORRELATE && correlation_done) begin
        multiply_issue <= 1'b1;
        issue_round <= '0;
      end else if (multiply_issue) begin
        issue_round <= issue_round + 1'b1;
        if (issue_round == ROUND_BITS'(ROUNDS - 1))
          multiply_issue <= 1'b0;
      end
      operand_valid <= multiply_issue;
      product_valid <= operand_valid;
      if (accept)
        products_ready <= 1'b0;
      else if (product_valid && product_round == ROUND_BITS'(ROUNDS - 1))
        products_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    operand_round <= issue_round;
    product_round <= operand_round;
  end

  assign lane_round = 4'(issue_round);

  always_ff @(posedge gated_clk) begin
    for (int product = 0; product < 16; product++) begin
      if (product_valid && product_round == ROUND_BITS'(product / LANES))
        product_store[product] <= products[24*(product % LANES) +: 24];
    end
  end

  // weights as read, then rewritten one component at a time
  always_ff @(posedge gated_clk) begin
    if (read_return) begin
      if (read_word)
        weights[95:48] <= read_data[47:0];
      else
        weights[47:0] <= read_data[47:0];
    end else if (sum_valid) begin
      // Written by a compare per component: Yosys's reading of the variable
      // part-select here kept only component 0, so netlists and mutants lost
      // the other seven.
      for (int component = 0; component < 8; component++) begin
        if (sum_component == 3'(component))
          weights[12*component +: 12] <= limited_weight;
      end
    end
  end

  // Components pass select, difference, shift, sum and saturation stages, so
  // that each stage holds at most one add or one shift. d = p(2c) + p(2c + 1)
  // for a real part and p(2c) - p(2c + 1) for an imaginary one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_issue <= 1'b0;
      combine_component <= '0;
      select_valid <= 1'b0;
      difference_valid <= 1'b0;
      shift_valid <= 1'b0;
      sum_valid <= 1'b0;
      combine_finished <= 1'b0;
    end else begin
      if (state == MULTIPLY && products_ready && reads_returned == 2'd2) begin
        combine_issue <= 1'b1;
        combine_component <= '0;
      end else if (combine_issue) begin
        combine_component <= combine_component + 3'd1;
        if (combine_component == 3'd7)
          combine_issue <= 1'b0;
      end
      select_valid <= combine_issue;
      difference_valid <= select_valid;
      shift_valid <= difference_valid;
      sum_valid <= shift_valid;
      // The last sum is written into weights in the cycle in which the state
      // moves to WRITE, so combine_finished still follows the last shift and
      // the first write request still reads every new component.
      combine_finished <= shift_valid & (shift_component == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    select_component <= combine_component;
    difference_component <= select_component;
    shift_component <= difference_component;
    sum_component <= shift_component;
  end

  always_ff @(posedge gated_clk) begin
    if (combine_issue) begin
      pair_first <= product_store[2*combine_component];
      pair_second <= product_store[2*combine_component+1];
    end
    if (select_valid) begin
      if (select_component[0])
        difference <= 25'(pair_first) - 25'(pair_second);
      else
        difference <= 25'(pair_first) + 25'(pair_second);
    end
    if (difference_valid) begin
      shifted <= difference >>> mu;
      weight_part <= weights[12*difference_component +: 12];
    end
    if (shift_valid)
      new_weight <= 26'(weight_part) + 26'(shifted);
  end

  always_comb begin
    if (new_weight > 26'sd2047)
      limited_weight = 12'h7FF;
    else if (new_weight < -26'sd2048)
      limited_weight = 12'h800;
    else
      limited_weight = new_weight[11:0];
  end

  assign pool_active = multiply_issue | operand_valid;
  assign stage_active = busy | accept;

  // decisions come one a slot, and an update takes well under a slot
  always_ff @(posedge clk) begin
    if (rst_n) begin
      decision_while_busy: assert (!(busy && decision_valid));
    end
  end

  // every sum is in weights before the writes start
  always_ff @(posedge clk) begin
    if (rst_n) begin
      sum_before_write: assert (!(sum_valid && state == WRITE));
    end
  end

endmodule
