// Self-checking testbench of the CoDel unit's re-entry count and word 1 count field.
`timescale 1ns/1ps

module codel_unit_tb;
  localparam int FLOWS = 512;
  localparam int FLOW_BITS = $clog2(FLOWS);
  localparam logic [1:0] P0 = 2'd0;
  localparam logic [1:0] P1 = 2'd1;
  localparam logic [1:0] P3 = 2'd3;
  localparam logic [15:0] TARGET = 16'd2;
  localparam logic [15:0] INTERVAL = 16'd4;
  localparam logic [15:0] LONG_INTERVAL = 16'd4000;   // puts the next drop-next far ahead
  localparam int FRESH = -1000000;                    // entry of a flow that never dropped
  localparam int AHEAD = -1000001;                    // entry with drop-next in the future
  localparam int BACKGROUND_FLOW = 200;
  localparam int WATCHDOG_CYCLES = 2_000_000;
  localparam int REPORT_LIMIT = 20;

  // CLOCK AND CYCLE COUNTER
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] cycle;
  logic [1:0]  phase;
  logic [20:0] now;

  always #5 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle <= '1;
    else
      cycle <= cycle + 32'd1;
  end

  assign phase = cycle[1:0];
  assign now = cycle[27:7];

  // DEVICE UNDER TEST
  logic                 codel_enable = 1'b1;
  logic [15:0]          target = TARGET;
  logic [15:0]          interval = INTERVAL;
  logic                 init_done;
  logic                 decision_read;
  logic                 decision_valid;
  logic [FLOW_BITS-1:0] decision_flow;
  logic                 commit_valid;
  logic [FLOW_BITS-1:0] commit_flow;
  logic                 commit_served;
  logic                 commit_emptied;
  logic [13:0]          commit_length = '0;
  logic                 entry_write;
  logic [13:0]          entry_length = 14'd16383;
  logic [31:0]          sojourn;
  logic                 signal;
  logic                 memory_write;
  logic [FLOW_BITS-1:0] memory_write_addr;
  logic [31:0]          memory_write_word0;
  logic [31:0]          memory_write_word1;
  logic                 memory_read;
  logic [FLOW_BITS-1:0] memory_read_addr;
  logic [31:0]          memory_read_word0;
  logic [31:0]          memory_read_word1;

  codel_unit #(
    .FLOWS (FLOWS)
  ) dut (.*);

  // One long entry in cycle 0 and no bytes taken by the commits keep more than one maximum packet queued, so
  // every verdict here is judged on its sojourn alone.
  assign entry_write = (cycle == 32'd0);

  // DECISION AND COMMIT REGISTERS
  logic                 search_valid = 1'b0;
  logic [FLOW_BITS-1:0] search_flow = '0;
  logic [31:0]          search_sojourn = '0;
  logic                 search_emptied = 1'b0;
  logic [31:0]          decision_sojourn;
  logic                 decision_emptied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_read <= 1'b0;
      decision_valid <= 1'b0;
      decision_flow <= '0;
      decision_sojourn <= '0;
      decision_emptied <= 1'b0;
      commit_valid <= 1'b0;
      commit_flow <= '0;
      commit_served <= 1'b0;
      commit_emptied <= 1'b0;
      sojourn <= '0;
    end else begin
      decision_read <= (phase == P0) && search_valid;

      if (phase == P0) begin
        decision_valid <= search_valid;
        decision_flow <= search_flow;
        decision_sojourn <= search_sojourn;
        decision_emptied <= search_emptied;
      end

      if (phase == P3) begin
        commit_valid <= decision_valid;
        commit_flow <= decision_flow;
        commit_served <= decision_valid;
        commit_emptied <= decision_valid && decision_emptied;
        sojourn <= decision_sojourn;
      end
    end
  end

  // CODEL MEMORIES
  // Data of a read issued in cycle t reach the unit in t+2, as from the macro and its capture flop. A read of
  // the word written in the same cycle returns unknown data, as the macro does.
  logic [31:0] memory0 [512];
  logic [31:0] memory1 [512];
  logic [31:0] macro_word0;
  logic [31:0] macro_word1;

  always @(posedge clk) begin
    if (memory_read) begin
      if (memory_write && (memory_write_addr == memory_read_addr)) begin
        macro_word0 <= 'x;
        macro_word1 <= 'x;
      end else begin
        macro_word0 <= memory0[memory_read_addr];
        macro_word1 <= memory1[memory_read_addr];
      end
    end

    memory_read_word0 <= macro_word0;
    memory_read_word1 <= macro_word1;

    if (memory_write) begin
      memory0[memory_write_addr] <= memory_write_word0;
      memory1[memory_write_addr] <= memory_write_word1;
    end
  end

  // REFERENCE STATE
  bit         model_dropping [FLOWS];
  int         model_count [FLOWS];
  int         model_last_count [FLOWS];
  logic [9:0] model_field [FLOWS];
  int         drop_events [FLOWS];

  initial begin
    for (int f = 0; f < FLOWS; f++) begin
      model_dropping[f] = 1'b0;
      model_count[f] = 0;
      model_last_count[f] = 0;
      model_field[f] = 10'd0;
      drop_events[f] = 0;
    end
  end

  // Intended entry, checked so that every case below is known to have been reached
  bit intent_valid = 1'b0;
  int intent_flow;
  int intent_distance;
  int intent_delta;

  int errors = 0;
  int issued = 0;
  int evaluated = 0;
  int checked = 0;
  int entries = 0;
  int drops = 0;
  int saturated_drops = 0;

  function automatic int signed_ticks(input logic [20:0] difference);
    return difference[20] ? int'(difference) - (1 << 21) : int'(difference);
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %s", text);
  endfunction

  // EXPECTED RESULT (s+4)
  bit         expect_signal;
  bit         expect_dropping;
  bit         expect_first_valid;
  int         expect_count;
  logic [9:0] expect_field;
  bit         expect_entry;
  int         expect_flow;
  int         entry_distance;
  int         entry_delta;
  bit         entry_recent;

  // The memories in s+4 hold every write up to the decision copy of s+3, so they stand for the copy. Times are
  // compared with now of s+4, as in the unit's precompute.
  task automatic evaluate();
    int          flow;
    logic [31:0] word0;
    logic [31:0] word1;
    bit          above;
    bit          ok;
    bit          past_drop;
    int          distance;

    flow = commit_flow;
    word0 = memory0[flow];
    word1 = memory1[flow];

    above = codel_enable && (longint'(sojourn) >= longint'(target) * 128);
    ok = above && (word1[31] === 1'b1) && (signed_ticks(now - word1[20:0]) >= 0);
    distance = signed_ticks(now - word0[20:0]);
    past_drop = (distance >= 0);

    expect_flow = flow;
    expect_signal = 1'b0;
    expect_entry = 1'b0;
    expect_first_valid = above;

    if (model_dropping[flow]) begin
      if (!ok) begin
        model_dropping[flow] = 1'b0;
      end else if (past_drop) begin
        expect_signal = 1'b1;
        drops++;
        drop_events[flow]++;
        if (model_count[flow] < 1023) begin
          model_count[flow]++;
          model_field[flow] = model_field[flow] + 10'd1;
        end else begin
          saturated_drops++;
        end
      end
    end else if (ok) begin
      expect_signal = 1'b1;
      expect_entry = 1'b1;
      entry_distance = distance;
      entry_delta = model_count[flow] - model_last_count[flow];
      entry_recent = distance < 16 * int'(interval);
      model_dropping[flow] = 1'b1;
      model_count[flow] = (entry_recent && (entry_delta > 1)) ? entry_delta : 1;
      model_last_count[flow] = model_count[flow];
      model_field[flow] = 10'd1023;

      if (intent_valid && (intent_flow == flow)) begin
        if ((intent_distance == AHEAD) ? (distance >= 0) :
            ((intent_distance != FRESH) && (distance != intent_distance)))
          report($sformatf("flow %0d entry at d %0d, planned %0d", flow, distance, intent_distance));
        if (entry_delta != intent_delta)
          report($sformatf("flow %0d entry with delta %0d, planned %0d", flow, entry_delta, intent_delta));
        intent_valid = 1'b0;
      end
    end

    if (commit_emptied) begin
      model_dropping[flow] = 1'b0;
      expect_first_valid = 1'b0;
    end

    expect_dropping = model_dropping[flow];
    expect_count = model_count[flow];
    expect_field = model_field[flow];
    evaluated++;
  endtask

  // CHECKS
  // Verdict in s+5 and the write-back in s+7
  task automatic check_signal();
    if (signal !== expect_signal)
      report($sformatf("flow %0d signal %b, expected %b", expect_flow, signal, expect_signal));
  endtask

  task automatic check_writeback();
    bit    match;
    string result;
    string kind;

    match = (memory_write === 1'b1) && (memory_write_addr === FLOW_BITS'(expect_flow)) &&
            (memory_write_word0[31] === expect_dropping) && (memory_write_word0[30:21] === 10'(expect_count)) &&
            (memory_write_word1[30:21] === expect_field) && (memory_write_word1[31] === expect_first_valid);
    result = match ? "ok" : $sformatf("MISMATCH, expected dropping %b count %0d field %0d first-above valid %b",
      expect_dropping, expect_count, expect_field, expect_first_valid);

    if (!match)
      report($sformatf("flow %0d write-back %b at %0d dropping %b count %0d field %0d first-above valid %b", expect_flow,
        memory_write, memory_write_addr, memory_write_word0[31], memory_write_word0[30:21],
        memory_write_word1[30:21], memory_write_word1[31]));

    if (expect_entry) begin
      entries++;
      if (entry_recent)
        kind = "recent";
      else
        kind = "not recent";
      $display("entry flow %0d d %0d %s delta %0d: count %0d field %0d %s", expect_flow, entry_distance, kind,
        entry_delta, memory_write_word0[30:21], memory_write_word1[30:21], result);
    end

    checked++;
  endtask

  // STIMULUS STEPS
  // Every step of the stimulus passes through here, so the reference is updated before the next decision.
  logic [31:0] claimed = '1;
  int          idle_slots = 0;

  task automatic step();
    @(negedge clk);
    search_valid = 1'b0;
    search_emptied = 1'b0;

    if (commit_valid && commit_served) begin
      if (phase == P0)
        evaluate();
      else if (phase == P1)
        check_signal();
      else if (phase == P3)
        check_writeback();
    end
  endtask

  task automatic decide(input int flow, input bit high, input bit emptied = 1'b0);
    while ((phase != P0) || (cycle == claimed))
      step();

    search_valid = 1'b1;
    search_flow = FLOW_BITS'(flow);
    search_sojourn = !high ? 32'(TARGET) * 128 - 1 : issued[0] ? 32'(TARGET) * 128 : 32'h0123_4567;
    search_emptied = emptied;
    claimed = cycle;
    issued++;
  endtask

  task automatic settle();
    while (evaluated != issued)
      step();
  endtask

  // The last write lands at the edge after its check, so one more step is taken.
  task automatic drain();
    while (checked != issued)
      step();
    step();
  endtask

  // Waits for the first slot of a tick, with a below-target decision of another flow in some idle slots.
  task automatic wait_tick(input logic [20:0] tick);
    if (signed_ticks(tick - now) < 0)
      report($sformatf("tick %0d planned after it has passed (now %0d)", tick, now));

    forever begin
      step();
      if (phase == P0) begin
        if ((now == tick) && (cycle[6:0] == 7'd0))
          break;
        idle_slots++;
        if (idle_slots % 4 == 0)
          decide(BACKGROUND_FLOW, 1'b0);
      end
    end
  endtask

  // Makes exactly count drops, the last one with the long interval if asked.
  task automatic run_drops(input int flow, input int count, input bit long_last = 1'b0);
    int goal;
    goal = drop_events[flow] + count;

    while (drop_events[flow] < goal) begin
      if (long_last && (drop_events[flow] == goal - 1) && (interval != LONG_INTERVAL)) begin
        drain();
        interval = LONG_INTERVAL;
      end
      decide(flow, 1'b1);
      settle();
    end

    drain();
    interval = INTERVAL;
  endtask

  // Drop that also empties the flow, which ends the episode.
  task automatic emptied_drop(input int flow);
    drain();
    while (signed_ticks(now - memory0[flow][20:0]) < 0)
      step();
    decide(flow, 1'b1, 1'b1);
    drain();
  endtask

  // Leaves, sets first-above and enters at distance d from drop-next.
  task automatic reenter(input int flow, input int distance, input int delta, input bit long_entry = 1'b0);
    logic [20:0] first_above;
    logic [20:0] tick;

    decide(flow, 1'b0);
    settle();
    decide(flow, 1'b1);
    drain();

    first_above = memory1[flow][20:0];
    tick = ((distance == AHEAD) || (distance == FRESH)) ? first_above : memory0[flow][20:0] + 21'(distance);
    if (signed_ticks(tick - first_above) < 0)
      report($sformatf("flow %0d entry tick %0d before first-above %0d", flow, tick, first_above));

    wait_tick(tick);
    if (long_entry)
      interval = LONG_INTERVAL;
    intent_valid = 1'b1;
    intent_flow = flow;
    intent_distance = distance;
    intent_delta = delta;
    decide(flow, 1'b1);
    drain();
    interval = INTERVAL;

    if (intent_valid)
      report($sformatf("flow %0d planned entry did not happen", flow));
    intent_valid = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("CODEL UNIT FAIL");
    $finish;
  end

  // SEQUENCE
  localparam int FLOW_A = 3;
  localparam int FLOW_B = 130;
  localparam int FLOW_C = 258;
  localparam int FLOW_D = 511;
  localparam int RECENT = 16 * INTERVAL - 1;
  localparam int EDGE = 16 * INTERVAL;
  localparam int BEYOND = 16 * INTERVAL + 1;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (init_done);
    step();

    // Recent entries over the count differences
    reenter(FLOW_A, FRESH, 0);
    reenter(FLOW_A, RECENT, 0);
    run_drops(FLOW_A, 1);
    reenter(FLOW_A, RECENT, 1);
    run_drops(FLOW_A, 2);
    reenter(FLOW_A, RECENT, 2);
    run_drops(FLOW_A, 16);
    reenter(FLOW_A, RECENT, 16);
    run_drops(FLOW_A, 349);
    reenter(FLOW_A, RECENT, 349);
    run_drops(FLOW_A, 349);
    reenter(FLOW_A, EDGE, 349);
    run_drops(FLOW_A, 1100);
    reenter(FLOW_A, RECENT, 1022);
    run_drops(FLOW_A, 60);
    reenter(FLOW_A, RECENT, 1);

    // Entries at and beyond 16 intervals
    reenter(FLOW_B, FRESH, 0);
    run_drops(FLOW_B, 2);
    reenter(FLOW_B, EDGE, 2);
    run_drops(FLOW_B, 16);
    reenter(FLOW_B, BEYOND, 16);

    // Drop-next in the future
    run_drops(FLOW_B, 2, 1'b1);
    reenter(FLOW_B, AHEAD, 2);
    run_drops(FLOW_B, 16, 1'b1);
    reenter(FLOW_B, AHEAD, 16);
    run_drops(FLOW_B, 349, 1'b1);
    reenter(FLOW_B, AHEAD, 349);

    // Saturated counts
    reenter(FLOW_C, FRESH, 0);
    run_drops(FLOW_C, 1030);
    reenter(FLOW_C, EDGE, 1022);
    run_drops(FLOW_C, 1040);
    reenter(FLOW_C, BEYOND, 1022);
    run_drops(FLOW_C, 1050, 1'b1);
    reenter(FLOW_C, AHEAD, 1022, 1'b1);
    reenter(FLOW_C, AHEAD, 0);
    run_drops(FLOW_C, 1, 1'b1);
    reenter(FLOW_C, AHEAD, 1);

    // Episodes ended by an emptied flow
    reenter(FLOW_D, FRESH, 0);
    run_drops(FLOW_D, 15);
    emptied_drop(FLOW_D);
    reenter(FLOW_D, RECENT, 16);
    run_drops(FLOW_D, 5);
    reenter(FLOW_D, BEYOND, 5);
    run_drops(FLOW_D, 1100);
    emptied_drop(FLOW_D);
    reenter(FLOW_D, RECENT, 1022);
    run_drops(FLOW_D, 3);

    drain();
    repeat (8) step();

    if (saturated_drops == 0)
      report("no drop at the saturated count");

    $display("write-backs %0d, entries %0d, drops %0d (%0d at count 1023), errors %0d, cycles %0d", checked,
      entries, drops, saturated_drops, errors, cycle);
    if (errors == 0) begin
      $display("CODEL UNIT PASS");
    end else begin
      $error("%0d errors", errors);
      $display("CODEL UNIT FAIL");
    end
    $finish;
  end

endmodule
