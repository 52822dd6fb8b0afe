`timescale 1ns/1ps

module xcheck_tb;
  localparam int IDLE_CYCLES = 800;      // past the end of initialization
  localparam int DESCRIPTORS = 8;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_QUANTUM = 12'h008;
  localparam logic [11:0] REG_TARGET = 12'h00C;
  localparam logic [11:0] REG_INTERVAL = 12'h010;
  localparam logic [11:0] REG_ENQ_COUNT = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4754_0200;

  // CLOCKS
  logic core_clk = 0;
  logic ahb_hclk = 0;
  always #6.4 core_clk = ~core_clk;
  always #10 ahb_hclk = ~ahb_hclk;

  // DEVICE UNDER TEST
  logic        core_rst_n = 1;
  logic        enq_valid = 0;
  logic        enq_ready;
  logic [63:0] enq_desc = '0;
  logic        deq_valid;
  logic        deq_ready = 1;
  logic [63:0] deq_desc;
  logic        rpt_valid;
  logic        rpt_ready = 1;
  logic [31:0] rpt_data;
  logic        ahb_hresetn = 1;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  gulbene_tm dut (.*);

  // CONTROL OUTPUTS
  // Checking starts once both resets have been held for two fabric cycles, and goes on through their release
  // and to the end of the run.
  localparam int CONTROLS = 5;
  localparam string NAMES [CONTROLS] = '{"enq_ready", "deq_valid", "rpt_valid", "ahb_hreadyout", "ahb_hresp"};

  bit     armed = 0;
  int     errors = 0;
  longint samples = 0;
  longint unknown [CONTROLS];
  real    first_unknown_ns [CONTROLS];

  function automatic void check_controls();
    logic [CONTROLS-1:0] values;
    if (!armed) return;
    values = {ahb_hresp, ahb_hreadyout, rpt_valid, deq_valid, enq_ready};
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(values[i])) begin
        if (unknown[i] == 0) first_unknown_ns[i] = $realtime;
        unknown[i]++;
      end
    end
  endfunction

  always @(negedge core_clk) check_controls();
  always @(negedge ahb_hclk) check_controls();

  // TRANSFERS
  int enqueued = 0;
  int dequeued = 0;
  int marked = 0;
  int dropped = 0;
  int accesses = 0;

  always @(negedge core_clk) begin
    if (enq_valid && enq_ready === 1'b1) enqueued++;
    if (deq_valid === 1'b1 && deq_ready) dequeued++;
    if (rpt_valid === 1'b1 && rpt_ready) begin
      marked += rpt_data[30];
      dropped += rpt_data[31];
    end
  end

  task automatic enqueue(int flow, int length, int handle);
    @(negedge core_clk);
    enq_valid = 1;
    enq_desc = {23'h5A5A5A, 9'(flow), 2'b01, 14'(length), 16'(handle)};
    while (enq_ready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    enq_valid = 0;
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge ahb_hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge ahb_hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    for (int waits = 0; ahb_hreadyout !== 1'b1; waits++) begin
      if (waits > 300) begin
        $display("FAIL: access to %h never completed", address);
        errors++;
        break;
      end
      @(negedge ahb_hclk);
    end
    if (ahb_hresp !== 1'b0) begin
      $display("FAIL: access to %h ended with response %b", address, ahb_hresp);
      errors++;
    end
    rdata = ahb_hrdata;
    accesses++;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    ahb_access(0, address, '0, data);
    if (data !== expected) begin
      $display("FAIL: read of %h gave %h, expected %h", address, data, expected);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    #3;
    core_rst_n = 0;
    ahb_hresetn = 0;
    repeat (2) @(negedge ahb_hclk);
    armed = 1;
    repeat (8) @(negedge ahb_hclk);
    ahb_hresetn = 1;
    #7;
    core_rst_n = 1;

    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("idle: %0d core cycles after the reset release", IDLE_CYCLES);

    expect_read(REG_ID, ID_VALUE);
    ahb_access(1, REG_QUANTUM, 32'd1514, data);
    expect_read(REG_QUANTUM, 32'd1514);
    for (int i = 0; i < DESCRIPTORS; i++) enqueue(3 + 7 * i, 64 + 180 * i, i);
    repeat (200) @(negedge core_clk);

    // CoDel at target 0 and interval 1 tick, with the output held, marks or drops the descriptors of one flow
    // and so sends report words. Each is longer than one maximum packet, so that every verdict with a descriptor
    // still queued behind it may signal.
    ahb_access(1, REG_TARGET, 32'd0, data);
    ahb_access(1, REG_INTERVAL, 32'd1, data);
    deq_ready = 0;
    for (int i = 0; i < DESCRIPTORS; i++) enqueue(9, 2000 + 100 * i, DESCRIPTORS + i);
    repeat (400) @(negedge core_clk);
    deq_ready = 1;
    repeat (300) @(negedge core_clk);
    expect_read(REG_ENQ_COUNT, 2 * DESCRIPTORS);

    if (enqueued != 2 * DESCRIPTORS || dequeued + dropped != 2 * DESCRIPTORS || marked + dropped == 0) begin
      $display("FAIL: %0d descriptors enqueued, %0d dequeued, %0d marked and %0d dropped, of %0d sent", enqueued,
               dequeued, marked, dropped, 2 * DESCRIPTORS);
      errors++;
    end
    $display("transfers: %0d enqueued, %0d dequeued, %0d marked, %0d dropped, %0d register accesses", enqueued,
             dequeued, marked, dropped, accesses);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0) begin
        $display("%s: known in all %0d samples, PASS", NAMES[i], samples);
      end else begin
        $display("%s: FAIL unknown in %0d of %0d samples, first at %0.1f ns", NAMES[i], unknown[i], samples,
                 first_unknown_ns[i]);
        errors++;
      end
    end
    if (errors) begin
      $display("XCHECK FAIL");
      $error("%0d failures", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
