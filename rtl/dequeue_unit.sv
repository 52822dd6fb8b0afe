// Flow copy, head entry, verdict outcome and flow write of the decision pipeline.
module dequeue_unit #(
  parameter int FLOWS = 256,
  parameter int FLOW_BITS = $clog2(FLOWS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           phase,
  input  logic [31:0]          cycle,
  input  logic                 ecn_enable,
  input  logic [13:0]          quantum,

  // Decision, held from s+1 to s+4
  input  logic                 decision_read,
  input  logic                 decision_valid,
  input  logic [FLOW_BITS-1:0] decision_flow,

  // Flow read data (s+3)
  input  logic [31:0]          flow_read_word0,
  input  logic [31:0]          flow_read_word1,

  // Flow copy for the commit (s+3)
  output logic [19:0]          flow_deficit,
  output logic [9:0]           flow_backlog,
  output logic [13:0]          head_length,

  // Commit results, held from s+4 to s+7
  input  logic                 commit_valid,
  input  logic [FLOW_BITS-1:0] commit_flow,
  input  logic                 commit_served,
  input  logic                 commit_turn_ended,
  input  logic [19:0]          commit_deficit,
  input  logic [13:0]          commit_length,

  // Head entry read (s+3) and its data (s+5)
  output logic                 head_read,
  output logic [8:0]           head_addr,
  input  logic [31:0]          head_word0,
  input  logic [31:0]          head_word1,
  input  logic [31:0]          head_stamp,
  input  logic [31:0]          head_link,

  // Enqueue flow write (P0) and link write (P1)
  input  logic                 enqueue_write,
  input  logic [FLOW_BITS-1:0] enqueue_write_addr,
  input  logic [31:0]          enqueue_write_word0,
  input  logic [31:0]          enqueue_write_word1,
  input  logic                 link_write,
  input  logic [8:0]           link_addr,
  input  logic [31:0]          link_data,

  // CoDel verdict (s+5)
  output logic [31:0]          sojourn,
  input  logic                 signal,

  // Refund and statistics (s+5)
  output logic                 refund,
  output logic                 deq_event,
  output logic                 drop_event,
  output logic                 mark_event,

  // Dequeue write and free-list push (s+6)
  output logic                 dequeue_write,
  output logic [FLOW_BITS-1:0] dequeue_write_addr,
  output logic [31:0]          dequeue_write_word0,
  output logic [31:0]          dequeue_write_word1,
  output logic                 push,
  output logic [8:0]           push_entry,

  // Ports
  output logic                 deq_valid,
  input  logic                 deq_ready,
  output logic [63:0]          deq_desc,
  output logic                 rpt_valid,
  input  logic                 rpt_ready,
  output logic [31:0]          rpt_data,
  output logic [2:0]           output_count,
  output logic [2:0]           report_count
);

  localparam logic [1:0] P0 = 2'd0;
  localparam logic [1:0] P1 = 2'd1;
  localparam logic [1:0] P2 = 2'd2;
  localparam logic [1:0] P3 = 2'd3;

  localparam logic signed [21:0] DEFICIT_MAX = 22'sd524287;
  localparam logic signed [21:0] DEFICIT_MIN = -22'sd524288;

  // FORWARDING FROM THE PREVIOUS DECISION
  // The previous decision writes the flow one cycle after this decision reads it.
  logic previous_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_forward <= 1'b0;
      head_read <= 1'b0;
    end else begin
      if (phase == P1)
        previous_forward <= decision_read && commit_valid && (commit_flow == decision_flow);

      head_read <= (phase == P2) && decision_valid;
    end
  end

  // FLOW COPY AT THE COMMIT
  logic [8:0] read_tail;
  logic [8:0] read_head;

  assign read_tail = flow_read_word0[8:0];
  assign read_head = previous_forward ? dequeue_write_word0[17:9] : flow_read_word0[17:9];
  assign head_length = previous_forward ? dequeue_write_word0[31:18] : flow_read_word0[31:18];
  assign flow_deficit = previous_forward ? dequeue_write_word1[19:0] : flow_read_word1[19:0];
  assign flow_backlog = previous_forward ? dequeue_write_word1[29:20] : flow_read_word1[29:20];

  // The head read issues in the cycle after the flow capture, so its address passes the forwarding
  // multiplexer on the way to the macro.
  assign head_addr = read_head;

  // COPY UNTIL THE DEQUEUE WRITE
  // An enqueue accepted just before the search writes the flow in s+4, and its tail, head, head length
  // and count replace the copy so that the dequeue write keeps them.
  logic [8:0]  copy_tail;
  logic [8:0]  copy_head;
  logic [13:0] copy_head_length;
  logic [9:0]  copy_backlog;
  logic [8:0]  served_entry;
  logic        enqueue_forward;

  assign enqueue_forward = (phase == P0) && enqueue_write && commit_valid && (enqueue_write_addr == commit_flow);

  always_ff @(posedge clk) begin
    if (phase == P3) begin
      copy_tail <= read_tail;
      copy_head <= read_head;
      copy_head_length <= head_length;
      copy_backlog <= flow_backlog;
      served_entry <= read_head;
    end

    if (enqueue_forward) begin
      copy_tail <= enqueue_write_word0[8:0];
      copy_head <= enqueue_write_word0[17:9];
      copy_head_length <= enqueue_write_word0[31:18];
      copy_backlog <= enqueue_write_word1[29:20];
    end
  end

  // REFUND PRECOMPUTE (s+4)
  logic signed [21:0] refund_sum;
  logic [19:0]        refund_deficit;

  assign refund_sum = 22'(signed'(commit_deficit)) + signed'({8'd0, commit_length})
                    + (commit_turn_ended ? signed'({8'd0, quantum}) : 22'sd0);

  always_ff @(posedge clk) begin
    if (phase == P0) begin
      if (refund_sum > DEFICIT_MAX)
        refund_deficit <= 20'(DEFICIT_MAX);
      else if (refund_sum < DEFICIT_MIN)
        refund_deficit <= 20'(DEFICIT_MIN);
      else
        refund_deficit <= refund_sum[19:0];
    end
  end

  // VERDICT OUTCOME (s+5)
  logic        outcome_slot;
  logic        ecn_capable;
  logic        mark;
  logic        drop;
  logic [31:0] next_link;
  logic [63:0] marked_desc;
  logic [31:0] report_word;
  logic        output_load;
  logic        report_load;

  assign outcome_slot = (phase == P1) && commit_valid && commit_served;

  assign sojourn = cycle - head_stamp;

  assign ecn_capable = (head_word0[31:30] != 2'b00);
  assign mark = outcome_slot && signal && ecn_enable && ecn_capable;
  assign drop = outcome_slot && signal && !mark;

  assign marked_desc = {head_word1, mark ? 2'b11 : head_word0[31:30], head_word0[29:0]};
  assign report_word = {drop, mark, 5'd0, 9'(commit_flow), head_word0[15:0]};

  assign output_load = outcome_slot && !drop;
  assign report_load = outcome_slot && signal;

  assign refund = drop;
  assign drop_event = drop;
  assign mark_event = mark;

  // The link written to the served entry in s+5 is newer than the captured one.
  assign next_link = (link_write && (link_addr == served_entry)) ? link_data : head_link;

  // DEQUEUE WRITE AND PUSH (s+6)
  logic [9:0]  write_backlog;
  logic [19:0] write_deficit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_write <= 1'b0;
      push <= 1'b0;
    end else begin
      dequeue_write <= (phase == P1) && commit_valid;
      push <= outcome_slot;
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == P1) && commit_valid) begin
      dequeue_write_addr <= commit_flow;
      dequeue_write_word0 <= commit_served ? {next_link[22:9], next_link[8:0], copy_tail}
                                           : {copy_head_length, copy_head, copy_tail};
      write_backlog <= copy_backlog - {9'd0, commit_served};
      write_deficit <= drop ? refund_deficit : commit_deficit;
      push_entry <= served_entry;
    end
  end

  assign dequeue_write_word1 = {2'b00, write_backlog, write_deficit};

  // OUTPUT AND REPORT BUFFERS
  result_buffer #(
    .WIDTH (64)
  ) u_output_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (output_load),
    .load_data (marked_desc),
    .valid     (deq_valid),
    .data      (deq_desc),
    .ready     (deq_ready),
    .count     (output_count)
  );

  result_buffer #(
    .WIDTH (32)
  ) u_report_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (report_load),
    .load_data (report_word),
    .valid     (rpt_valid),
    .data      (rpt_data),
    .ready     (rpt_ready),
    .count     (report_count)
  );

  assign deq_event = deq_valid && deq_ready;

endmodule
