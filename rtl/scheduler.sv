// Flow vectors, round-robin search and deficit commit of the decision loop.
module scheduler #(
  parameter int FLOWS = 256,
  parameter int FLOW_BITS = $clog2(FLOWS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           phase,
  input  logic                 init_done,
  input  logic                 fq_enable,
  input  logic [13:0]          quantum,

  // Search conditions
  input  logic                 shaper_ok,
  input  logic [2:0]           output_count,
  input  logic [2:0]           report_count,

  // Enqueue marking in P0
  input  logic                 mark_valid,
  input  logic [FLOW_BITS-1:0] mark_flow,
  output logic                 mark_fresh,

  // Enqueue accepted in the P3 before the search
  input  logic                 pending_valid,
  input  logic [FLOW_BITS-1:0] pending_flow,

  // Decision, held from s+1 to s+4
  output logic                 decision_read,        // s+1 only
  output logic                 decision_valid,
  output logic [FLOW_BITS-1:0] decision_flow,

  // Flow state of the decision at the commit
  input  logic [19:0]          flow_deficit,
  input  logic [9:0]           flow_backlog,
  input  logic [13:0]          head_length,
  output logic                 charge,               // s+3, serves a descriptor

  // Commit results, held from s+4 to s+7
  output logic                 commit_valid,
  output logic [FLOW_BITS-1:0] commit_flow,
  output logic                 commit_served,
  output logic                 commit_emptied,
  output logic                 commit_turn_ended,
  output logic [19:0]          commit_deficit,
  output logic [13:0]          commit_length,

  // Drop refund in s+5
  input  logic                 refund
);

  localparam logic [1:0] P0 = 2'd0;
  localparam logic [1:0] P1 = 2'd1;
  localparam logic [1:0] P3 = 2'd3;

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = FLOWS / GROUP_SIZE;
  localparam int GROUP_BITS = FLOW_BITS - 4;

  localparam logic signed [21:0] DEFICIT_MAX = 22'sd524287;
  localparam logic signed [21:0] DEFICIT_MIN = -22'sd524288;

  logic [FLOWS-1:0]     backlogged;
  logic [FLOWS-1:0]     new_mask;
  logic [FLOWS-1:0]     old_mask;
  logic [FLOWS-1:0]     debt;
  logic [FLOW_BITS-1:0] new_pointer;
  logic [FLOW_BITS-1:0] old_pointer;

  logic                 decision_new;
  logic                 decision_serving;
  logic                 commit_debt_set;

  // PRIORITY TREE
  // First set bit of a vector, searched by groups of 16, with the data bit at that position.
  typedef struct packed {
    logic                 found;
    logic [FLOW_BITS-1:0] index;
    logic                 data;
  } choice_t;

  function automatic choice_t first_set(input logic [FLOWS-1:0] vector, input logic [FLOWS-1:0] data);
    logic [GROUPS-1:0]     group_any;
    logic [GROUP_BITS-1:0] group;
    logic [GROUP_SIZE-1:0] group_vector;
    logic [GROUP_SIZE-1:0] group_data;
    logic [3:0]            position;
    choice_t               choice;

    for (int g = 0; g < GROUPS; g++)
      group_any[g] = |vector[g*GROUP_SIZE +: GROUP_SIZE];

    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (group_any[g])
        group = GROUP_BITS'(g);

    group_vector = vector[group*GROUP_SIZE +: GROUP_SIZE];
    group_data = data[group*GROUP_SIZE +: GROUP_SIZE];

    position = '0;
    for (int b = GROUP_SIZE - 1; b >= 0; b--)
      if (group_vector[b])
        position = 4'(b);

    choice.found = |group_any;
    choice.index = {group, position};
    choice.data = group_data[position];
    return choice;
  endfunction

  // Positions at or after a pointer, built from a group compare and a bit compare.
  function automatic logic [FLOWS-1:0] at_or_after(input logic [FLOW_BITS-1:0] pointer);
    logic [FLOWS-1:0] mask;
    for (int g = 0; g < GROUPS; g++)
      for (int b = 0; b < GROUP_SIZE; b++)
        mask[g*GROUP_SIZE + b] = (GROUP_BITS'(g) > pointer[FLOW_BITS-1:4])
                               || (GROUP_BITS'(g) == pointer[FLOW_BITS-1:4] && 4'(b) >= pointer[3:0]);
    return mask;
  endfunction

  // SEARCH
  logic [FLOWS-1:0] new_candidates;
  logic [FLOWS-1:0] old_candidates;
  choice_t          new_ahead;
  choice_t          new_wrapped;
  choice_t          old_ahead;
  choice_t          old_wrapped;
  choice_t          new_choice;
  choice_t          old_choice;
  logic [2:0]       in_flight;
  logic             room;
  logic             search_valid;
  logic [FLOW_BITS-1:0] search_flow;
  logic             search_serving;

  assign new_candidates = new_mask & backlogged;
  assign old_candidates = old_mask & (backlogged | debt);

  assign new_ahead = first_set(new_candidates & at_or_after(new_pointer), backlogged);
  assign new_wrapped = first_set(new_candidates, backlogged);
  assign old_ahead = first_set(old_candidates & at_or_after(old_pointer), backlogged);
  assign old_wrapped = first_set(old_candidates, backlogged);

  assign new_choice = new_ahead.found ? new_ahead : new_wrapped;
  assign old_choice = old_ahead.found ? old_ahead : old_wrapped;

  // The previous decision loads its buffers one cycle after this search.
  assign in_flight = {2'b00, decision_valid};
  assign room = (output_count + in_flight <= 3'd3) && (report_count + in_flight <= 3'd3);

  assign search_valid = (phase == P0) && init_done && room && shaper_ok && (new_choice.found || old_choice.found);
  assign search_flow = new_choice.found ? new_choice.index : old_choice.index;
  assign search_serving = new_choice.found || old_choice.data;

  // DECISION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_read <= 1'b0;
      decision_valid <= 1'b0;
      decision_flow <= '0;
      decision_new <= 1'b0;
      decision_serving <= 1'b0;
    end else begin
      decision_read <= search_valid;

      if (phase == P0) begin
        decision_valid <= search_valid;
        decision_flow <= search_flow;
        decision_new <= new_choice.found;
        decision_serving <= search_serving;
      end
    end
  end

  // COMMIT
  logic               pending;
  logic signed [21:0] deficit;
  logic signed [21:0] quantum_value;
  logic signed [21:0] length_value;
  logic signed [21:0] refill_sum;
  logic signed [21:0] charge_sum;
  logic signed [21:0] refill_charge_sum;
  logic               refill;
  logic signed [21:0] refilled;
  logic signed [21:0] charged;
  logic signed [21:0] final_deficit;
  logic [19:0]        stored_deficit;
  logic [9:0]         stored_before;
  logic [9:0]         stored_after;
  logic               empty_after;
  logic               credit_after;
  logic               stay;
  logic               debt_next;
  logic [FLOW_BITS-1:0] next_flow;

  assign pending = pending_valid && (pending_flow == decision_flow);

  assign deficit = 22'(signed'(flow_deficit));
  assign quantum_value = signed'({8'd0, quantum});
  assign length_value = signed'({8'd0, head_length});

  // The three sums run side by side, and the sign of the stored deficit picks one.
  assign refill_sum = deficit + quantum_value;
  assign charge_sum = deficit - length_value;
  assign refill_charge_sum = deficit + quantum_value - length_value;

  assign refill = (deficit <= 0);
  assign refilled = refill ? refill_sum : deficit;
  assign charge = decision_valid && decision_serving && (refilled > 0);
  assign charged = refill ? refill_charge_sum : charge_sum;
  assign final_deficit = charge ? charged : refilled;

  always_comb begin
    if (final_deficit > DEFICIT_MAX)
      stored_deficit = 20'(DEFICIT_MAX);
    else if (final_deficit < DEFICIT_MIN)
      stored_deficit = 20'(DEFICIT_MIN);
    else
      stored_deficit = final_deficit[19:0];
  end

  assign stored_before = flow_backlog + {9'd0, pending};
  assign stored_after = stored_before - {9'd0, charge};
  assign empty_after = (stored_after == 10'd0);
  assign credit_after = (final_deficit > 0);

  assign stay = charge && !empty_after && credit_after;
  assign debt_next = empty_after && !credit_after;
  assign next_flow = decision_flow + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_flow <= '0;
      commit_served <= 1'b0;
      commit_emptied <= 1'b0;
      commit_turn_ended <= 1'b0;
      commit_deficit <= '0;
      commit_length <= '0;
      commit_debt_set <= 1'b0;
    end else if (phase == P3) begin
      commit_valid <= decision_valid;
      commit_flow <= decision_flow;
      commit_served <= charge;
      commit_emptied <= empty_after;
      commit_turn_ended <= charge && !empty_after && !credit_after;
      commit_deficit <= stored_deficit;
      commit_length <= head_length;
      commit_debt_set <= decision_valid && debt_next;
    end
  end

  // OLD MASK CLEARING
  // Flows passed by an old decision that are neither backlogged nor in debt leave the old mask.
  logic [FLOWS-1:0] from_pointer;
  logic [FLOWS-1:0] from_choice;
  logic [FLOWS-1:0] passed;
  logic [FLOWS-1:0] old_release;

  assign from_pointer = at_or_after(old_pointer);
  assign from_choice = at_or_after(decision_flow);
  assign passed = (old_pointer <= decision_flow) ? (from_pointer & ~from_choice) : (from_pointer | ~from_choice);
  assign old_release = (decision_valid && !decision_new) ? (passed & ~backlogged & ~debt) : '0;

  // ENQUEUE MARKING
  assign mark_fresh = !new_mask[mark_flow] && !old_mask[mark_flow];

  // VECTORS AND POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlogged <= '0;
      new_mask <= '0;
      old_mask <= '0;
      debt <= '0;
      new_pointer <= '0;
      old_pointer <= '0;
    end else begin
      case (phase)
        P0: begin
          if (mark_valid) begin
            backlogged[mark_flow] <= 1'b1;

            if (mark_fresh && fq_enable)
              new_mask[mark_flow] <= 1'b1;

            if (mark_fresh && !fq_enable)
              old_mask[mark_flow] <= 1'b1;
          end
        end

        P1: begin
          if (refund && commit_debt_set)
            debt[commit_flow] <= 1'b0;
        end

        P3: begin
          if (decision_valid) begin
            old_mask <= old_mask & ~old_release;

            if (!stay && decision_new) begin
              new_mask[decision_flow] <= 1'b0;
              old_mask[decision_flow] <= 1'b1;
            end

            if (decision_new)
              new_pointer <= stay ? decision_flow : next_flow;
            else
              old_pointer <= stay ? decision_flow : next_flow;

            if (charge && empty_after)
              backlogged[decision_flow] <= 1'b0;

            debt[decision_flow] <= debt_next;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
