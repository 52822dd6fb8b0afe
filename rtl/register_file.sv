// Control and status registers, statistics counters and trace memory access of the core domain.
module register_file #(
  parameter int FLOWS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  // Access from the register crossing
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // Settings
  output logic        codel_enable,
  output logic        ecn_enable,
  output logic        fq_enable,
  output logic        shaper_enable,
  output logic [13:0] quantum,
  output logic [15:0] target,
  output logic [15:0] interval,
  output logic [17:0] burst,
  output logic [9:0]  trace_length,
  output logic        shaper_restart,

  // Statistics and status
  input  logic        enq_event,
  input  logic        deq_event,
  input  logic        drop_event,
  input  logic        mark_event,
  input  logic [9:0]  store_count,
  input  logic [8:0]  trace_index,

  // Trace memory
  output logic        trace_write,
  output logic [8:0]  trace_write_addr,
  output logic [31:0] trace_write_data,
  output logic        trace_read,
  output logic [8:0]  trace_read_addr,
  input  logic [31:0] trace_read_data
);

  localparam logic [8:0] ID_INDEX = 9'd0;
  localparam logic [8:0] CONTROL_INDEX = 9'd1;
  localparam logic [8:0] QUANTUM_INDEX = 9'd2;
  localparam logic [8:0] TARGET_INDEX = 9'd3;
  localparam logic [8:0] INTERVAL_INDEX = 9'd4;
  localparam logic [8:0] BURST_INDEX = 9'd5;
  localparam logic [8:0] TRACE_LENGTH_INDEX = 9'd6;
  localparam logic [8:0] STATUS_INDEX = 9'd7;
  localparam logic [8:0] COUNT_INDEX = 9'd8;          // ENQ, DEQ, DROP and MARK_COUNT follow in order

  localparam logic [31:0] ID_VALUE = {16'h4754, 16'(FLOWS)};

  logic [8:0]  index;
  logic        register_access;
  logic        register_write;
  logic        register_read;
  logic        trace_access;
  logic        control_write;
  logic        quantum_write;
  logic        target_write;
  logic        interval_write;
  logic        burst_write;
  logic        trace_length_write;
  logic [9:0]  trace_length_stored;
  logic [3:0]  count_event;
  logic [3:0]  count_clear;
  logic [31:0] count [4];
  logic [31:0] read_value;
  logic        write_pending;
  logic        read_pending;
  logic        write_issue;
  logic        read_issue;
  logic        read_capture;
  logic        rdata_load;

  logic control_clk;
  logic quantum_clk;
  logic target_clk;
  logic interval_clk;
  logic burst_clk;
  logic trace_length_clk;
  logic trace_clk;
  logic rdata_clk;

  // DECODE

  assign index = access_addr[8:0];
  assign trace_access = access_valid && access_addr[9];
  assign register_access = access_valid && !access_addr[9];
  assign register_write = register_access && access_write;
  assign register_read = register_access && !access_write;

  assign control_write = register_write && (index == CONTROL_INDEX);
  assign quantum_write = register_write && (index == QUANTUM_INDEX);
  assign target_write = register_write && (index == TARGET_INDEX);
  assign interval_write = register_write && (index == INTERVAL_INDEX);
  assign burst_write = register_write && (index == BURST_INDEX);
  assign trace_length_write = register_write && (index == TRACE_LENGTH_INDEX);

  // SETTINGS

  // Every gate with reset flops behind it also opens while rst_n is low. A
  // simulation that starts with the reset already low sees no reset edge, and the
  // gated flops then take their reset at the first gated clock edge instead.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      codel_enable <= 1'b1;
      ecn_enable <= 1'b1;
      fq_enable <= 1'b1;
      shaper_enable <= 1'b0;
    end else begin
      codel_enable <= access_wdata[0];
      ecn_enable <= access_wdata[1];
      fq_enable <= access_wdata[2];
      shaper_enable <= access_wdata[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaper_restart <= 1'b0;
    end else begin
      shaper_restart <= control_write && access_wdata[3] && !shaper_enable;
    end
  end

  clock_gate u_quantum_gate (
    .clk         (clk),
    .enable      (quantum_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (quantum_clk)
  );

  always_ff @(posedge quantum_clk or negedge rst_n) begin
    if (!rst_n) begin
      quantum <= 14'd1514;
    end else begin
      quantum <= access_wdata[13:0];
    end
  end

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 16'd3052;
    end else begin
      target <= access_wdata[15:0];
    end
  end

  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (interval_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 16'd61035;
    end else begin
      interval <= access_wdata[15:0];
    end
  end

  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst <= 18'd3028;
    end else begin
      burst <= access_wdata[17:0];
    end
  end

  clock_gate u_trace_length_gate (
    .clk         (clk),
    .enable      (trace_length_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (trace_length_clk)
  );

  // The written value reads back unchanged, and the played length is kept
  // within 1 to 512 beside it.
  always_ff @(posedge trace_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_length_stored <= 10'd1;
      trace_length <= 10'd1;
    end else begin
      trace_length_stored <= access_wdata[9:0];
      if (access_wdata[9:0] == 10'd0) begin
        trace_length <= 10'd1;
      end else if (access_wdata[9:0] > 10'd512) begin
        trace_length <= 10'd512;
      end else begin
        trace_length <= access_wdata[9:0];
      end
    end
  end

  // STATISTICS

  assign count_event = {mark_event, drop_event, deq_event, enq_event};

  // A write clears the counter whatever its data, and wins over a count in the same cycle.
  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    assign count_clear[i] = register_write && (index == COUNT_INDEX + 9'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[i] || count_clear[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (count_clear[i]) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // READ

  always_comb begin
    case (index)
      ID_INDEX: read_value = ID_VALUE;
      CONTROL_INDEX: read_value = {28'd0, shaper_enable, fq_enable, ecn_enable, codel_enable};
      QUANTUM_INDEX: read_value = {18'd0, quantum};
      TARGET_INDEX: read_value = {16'd0, target};
      INTERVAL_INDEX: read_value = {16'd0, interval};
      BURST_INDEX: read_value = {14'd0, burst};
      TRACE_LENGTH_INDEX: read_value = {22'd0, trace_length_stored};
      STATUS_INDEX: read_value = {7'd0, trace_index, 6'd0, store_count};
      COUNT_INDEX: read_value = count[0];
      COUNT_INDEX + 9'd1: read_value = count[1];
      COUNT_INDEX + 9'd2: read_value = count[2];
      COUNT_INDEX + 9'd3: read_value = count[3];
      default: read_value = 32'd0;
    endcase
  end

  // TRACE ACCESS

  // Port 0 is free for register writes in P1 and port 1 for register reads in P2,
  // so each access waits for the cycle before its phase.
  assign write_issue = ((trace_access && access_write) || write_pending) && (phase == 2'd0);
  assign read_issue = ((trace_access && !access_write) || read_pending) && (phase == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      trace_write <= 1'b0;
      trace_read <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      write_pending <= ((trace_access && access_write) || write_pending) && !write_issue;
      read_pending <= ((trace_access && !access_write) || read_pending) && !read_issue;
      trace_write <= write_issue;
      trace_read <= read_issue;
      if (trace_read) begin
        read_capture <= 1'b1;
      end else if (phase == 2'd0) begin
        read_capture <= 1'b0;
      end
    end
  end

  clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (trace_access),
    .test_enable (scan_en),
    .gated_clk   (trace_clk)
  );

  always_ff @(posedge trace_clk) begin
    trace_write_addr <= access_addr[8:0];
    trace_write_data <= access_wdata;
  end

  assign trace_read_addr = trace_write_addr;

  // COMPLETION

  // The trace memory captures port-1 data at the end of the P3 after the read,
  // and the register takes them from that capture at the end of the next P0.
  assign rdata_load = register_read || (read_capture && (phase == 2'd0));

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (register_read) begin
      access_rdata <= read_value;
    end else begin
      access_rdata <= trace_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= register_access || trace_write || (read_capture && (phase == 2'd0));
    end
  end

endmodule
