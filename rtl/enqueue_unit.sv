// Descriptor accept, store write and tail linking of the enqueue pipeline.
module enqueue_unit #(
  parameter int FLOWS = 256,
  parameter int FLOW_BITS = $clog2(FLOWS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           phase,
  input  logic [31:0]          cycle,
  input  logic                 init_done,
  input  logic [13:0]          quantum,

  // Descriptor port
  input  logic                 enq_valid,
  output logic                 enq_ready,
  input  logic [63:0]          enq_desc,
  output logic                 accept,

  // Free list
  input  logic                 store_room,
  input  logic [8:0]           free_entry,

  // New entry, words 0 to 2 (P0)
  output logic                 entry_write,
  output logic [8:0]           entry_addr,
  output logic [31:0]          entry_word0,
  output logic [31:0]          entry_word1,
  output logic [31:0]          entry_stamp,

  // Scheduler marking (P0) and pending enqueue for the commit
  output logic                 mark_valid,
  output logic [FLOW_BITS-1:0] mark_flow,
  input  logic                 mark_fresh,
  output logic                 pending_valid,
  output logic [FLOW_BITS-1:0] pending_flow,

  // Flow read (P2)
  output logic                 flow_read,
  output logic [FLOW_BITS-1:0] flow_read_addr,
  input  logic [31:0]          flow_read_word0,
  input  logic [31:0]          flow_read_word1,

  // Dequeue write of the same slot (P2)
  input  logic                 dequeue_write,
  input  logic [FLOW_BITS-1:0] dequeue_write_addr,
  input  logic [31:0]          dequeue_write_word0,
  input  logic [31:0]          dequeue_write_word1,

  // Flow write (P0)
  output logic                 flow_write,
  output logic [FLOW_BITS-1:0] flow_write_addr,
  output logic [31:0]          flow_write_word0,
  output logic [31:0]          flow_write_word1,

  // Link of the old tail (P1)
  output logic                 link_write,
  output logic [8:0]           link_addr,
  output logic [31:0]          link_data
);

  localparam logic [1:0] P0 = 2'd0;
  localparam logic [1:0] P1 = 2'd1;
  localparam logic [1:0] P2 = 2'd2;
  localparam logic [1:0] P3 = 2'd3;

  // ACCEPT
  assign accept = enq_valid && enq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_ready <= 1'b0;
      pending_valid <= 1'b0;
      entry_write <= 1'b0;
    end else begin
      enq_ready <= (phase == P2) && init_done && store_room;

      if (phase == P3)
        pending_valid <= accept;

      entry_write <= accept;
    end
  end

  // ACCEPTED DESCRIPTOR REGISTER
  logic        accept_clk;
  logic [63:0] accepted_desc;
  logic [31:0] accepted_stamp;
  logic [8:0]  accepted_entry;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accepted_desc <= enq_desc;
    accepted_stamp <= cycle;
    accepted_entry <= free_entry;
  end

  assign entry_addr = accepted_entry;
  assign entry_word0 = accepted_desc[31:0];
  assign entry_word1 = accepted_desc[63:32];
  assign entry_stamp = accepted_stamp;

  assign pending_flow = accepted_desc[32 +: FLOW_BITS];

  // MARKING
  assign mark_valid = entry_write;
  assign mark_flow = accepted_desc[32 +: FLOW_BITS];

  // PIPELINE REGISTERS
  // Loaded in P0, so they hold the enqueue until its link write in the next P1.
  logic                 stage_valid;
  logic                 stage_fresh;
  logic [FLOW_BITS-1:0] stage_flow;
  logic [8:0]           stage_entry;
  logic [13:0]          stage_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
      stage_flow <= '0;
    end else if (phase == P0) begin
      stage_valid <= entry_write;
      stage_fresh <= mark_fresh;
      stage_flow <= mark_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == P0) begin
      stage_entry <= accepted_entry;
      stage_length <= accepted_desc[29:16];
    end
  end

  // FLOW READ
  logic dequeue_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_read <= 1'b0;
      flow_write <= 1'b0;
      dequeue_forward <= 1'b0;
    end else begin
      flow_read <= (phase == P1) && stage_valid;
      flow_write <= (phase == P3) && stage_valid;

      // The macro result is undefined when the dequeue writes the flow being read.
      if (phase == P2)
        dequeue_forward <= flow_read && dequeue_write && (dequeue_write_addr == stage_flow);
    end
  end

  assign flow_read_addr = stage_flow;

  // FLOW WRITE
  logic [31:0] base_word0;
  logic [31:0] base_word1;
  logic [9:0]  base_backlog;
  logic        held_descriptors;

  assign base_word0 = dequeue_forward ? dequeue_write_word0 : flow_read_word0;
  assign base_word1 = dequeue_forward ? dequeue_write_word1 : flow_read_word1;
  assign base_backlog = base_word1[29:20];
  assign held_descriptors = !stage_fresh && (base_backlog != 10'd0);

  assign flow_write_addr = stage_flow;

  always_comb begin
    if (held_descriptors) begin
      flow_write_word0 = {base_word0[31:9], stage_entry};
      flow_write_word1 = {2'b00, base_backlog + 10'd1, base_word1[19:0]};
    end else if (stage_fresh) begin
      flow_write_word0 = {stage_length, stage_entry, stage_entry};
      flow_write_word1 = {2'b00, 10'd1, 6'd0, quantum};
    end else begin
      flow_write_word0 = {stage_length, stage_entry, stage_entry};
      flow_write_word1 = {2'b00, 10'd1, base_word1[19:0]};
    end
  end

  // LINK OF THE OLD TAIL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_write <= 1'b0;
    else
      link_write <= flow_write && held_descriptors;
  end

  logic [13:0] link_length;
  logic [8:0]  link_entry;

  always_ff @(posedge clk) begin
    if (flow_write) begin
      link_addr <= base_word0[8:0];
      link_length <= stage_length;
      link_entry <= stage_entry;
    end
  end

  assign link_data = {9'd0, link_length, link_entry};

endmodule
