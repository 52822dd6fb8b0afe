// Self-checking testbench of the INTERVAL clamp at the CoDel unit, in the case of review finding E1.
`timescale 1ns/1ps

module interval_clamp_tb #(
  parameter int JUMP_MARGIN = 48                     // ticks left before a stored time can be clamped
);
  localparam int FLOWS = 512;
  localparam int FLOW_BITS = $clog2(FLOWS);
  localparam logic [1:0] P0 = 2'd0;
  localparam logic [1:0] P1 = 2'd1;
  localparam logic [1:0] P3 = 2'd3;
  localparam logic [9:0] TARGET_ADDR = 10'd3;
  localparam logic [9:0] INTERVAL_ADDR = 10'd4;
  localparam int TARGET = 2;
  localparam int SHORT_INTERVAL = 4;                 // interval of the first dropping episode
  localparam int WIDEST = 65535;                     // the value written for the case
  localparam int FLOW = 100;
  localparam int EPISODE_SIGNALS = 6;                // entry with count 1 and five drops, so count - last count is 5
  localparam int VISIT_CYCLES = 4 * FLOWS;           // one visit of each flow in 2048 cycles, 16 ticks
  localparam int VISIT_TICKS = VISIT_CYCLES / 128;
  localparam int VISIT_RESIDUE = (FLOWS + 5 + 4 * FLOW) % VISIT_CYCLES;   // P1 of the visit write of FLOW
  localparam int ENTRY_AFTER = 80;                   // entry tick after drop-next plus 16 x 65535
  localparam int WATCHDOG_CYCLES = 400_000;
  localparam int REPORT_LIMIT = 30;

  // CLOCK AND TIME COUNTER
  // The time counter counts core cycles, and the bench can move it on by a multiple of the visit period in
  // one cycle. Such a jump stands for an idle stretch in which no visit changes a word, which the bench
  // checks against the memories before it jumps. The phase and the visit schedule are kept.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] cycle;
  logic [31:0] jump_cycles = '0;
  logic [1:0]  phase;
  logic [20:0] now;

  always #5 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle <= '1;
    else
      cycle <= cycle + 32'd1 + jump_cycles;
  end

  assign phase = cycle[1:0];
  assign now = cycle[27:7];

  // REGISTER FILE
  // INTERVAL, TARGET and the CoDel enable come from the register file of the revision under test, written at
  // its access port as the register crossing writes it: one cycle of access_valid, with the data held.
  logic        access_valid = 1'b0;
  logic        access_write = 1'b0;
  logic [9:0]  access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        codel_enable;
  logic        ecn_enable;
  logic        fq_enable;
  logic        shaper_enable;
  logic [13:0] quantum;
  logic [15:0] target;
  logic [15:0] interval;
  logic [17:0] burst;
  logic [9:0]  trace_length;
  logic        shaper_restart;
  logic        trace_write;
  logic [8:0]  trace_write_addr;
  logic [31:0] trace_write_data;
  logic        trace_read;
  logic [8:0]  trace_read_addr;

  register_file #(
    .FLOWS (FLOWS)
  ) u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .phase            (phase),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .codel_enable     (codel_enable),
    .ecn_enable       (ecn_enable),
    .fq_enable        (fq_enable),
    .shaper_enable    (shaper_enable),
    .quantum          (quantum),
    .target           (target),
    .interval         (interval),
    .burst            (burst),
    .trace_length     (trace_length),
    .shaper_restart   (shaper_restart),
    .enq_event        (1'b0),
    .deq_event        (1'b0),
    .drop_event       (1'b0),
    .mark_event       (1'b0),
    .store_count      (10'd0),
    .trace_index      (9'd0),
    .trace_write      (trace_write),
    .trace_write_addr (trace_write_addr),
    .trace_write_data (trace_write_data),
    .trace_read       (trace_read),
    .trace_read_addr  (trace_read_addr),
    .trace_read_data  (32'd0)
  );

  // CODEL UNIT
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
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .phase              (phase),
    .cycle              (cycle),
    .codel_enable       (codel_enable),
    .target             (target),
    .interval           (interval),
    .init_done          (init_done),
    .decision_read      (decision_read),
    .decision_valid     (decision_valid),
    .decision_flow      (decision_flow),
    .commit_valid       (commit_valid),
    .commit_flow        (commit_flow),
    .commit_served      (commit_served),
    .commit_emptied     (commit_emptied),
    .commit_length      (commit_length),
    .entry_write        (entry_write),
    .entry_length       (entry_length),
    .sojourn            (sojourn),
    .signal             (signal),
    .memory_write       (memory_write),
    .memory_write_addr  (memory_write_addr),
    .memory_write_word0 (memory_write_word0),
    .memory_write_word1 (memory_write_word1),
    .memory_read        (memory_read),
    .memory_read_addr   (memory_read_addr),
    .memory_read_word0  (memory_read_word0),
    .memory_read_word1  (memory_read_word1)
  );

  // One long entry in cycle 0 and no bytes taken by the commits keep more than one maximum packet queued, so
  // every verdict here is judged on its sojourn alone.
  assign entry_write = (cycle == 32'd0);

  // DECISION AND COMMIT REGISTERS
  logic                 search_valid = 1'b0;
  logic [FLOW_BITS-1:0] search_flow = '0;
  logic [31:0]          search_sojourn = '0;
  logic [31:0]          decision_sojourn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_read <= 1'b0;
      decision_valid <= 1'b0;
      decision_flow <= '0;
      decision_sojourn <= '0;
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
      end

      if (phase == P3) begin
        commit_valid <= decision_valid;
        commit_flow <= decision_flow;
        commit_served <= decision_valid;
        commit_emptied <= 1'b0;
        sojourn <= decision_sojourn;
      end
    end
  end

  // CODEL MEMORIES
  // Data of a read issued in cycle t reach the unit in t+2, as from the macro and its capture flop. A read of
  // the word written in the same cycle returns unknown data, as the macro does.
  logic [31:0] memory0 [FLOWS];
  logic [31:0] memory1 [FLOWS];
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

  // SPECIFICATION
  // The value that INTERVAL stores for a write (Gulbene-TM interface, Registers).
  function automatic int specified_interval(input logic [31:0] written);
    return (written[15:0] == 16'hFFFF) ? 65534 : int'(written[15:0]);
  endfunction

  localparam int unsigned LAW_TABLE [2][16] = '{
    '{65535, 63578, 61787, 60139, 58616, 57204, 55888, 54660,
      53509, 52428, 51410, 50449, 49540, 48678, 47860, 47082},
    '{46340, 44957, 43690, 42525, 41448, 40449, 39519, 38650,
      37837, 37072, 36352, 35673, 35030, 34421, 33842, 33292}
  };

  function automatic longint control_step(input int interval_ticks, input int count);
    int exponent;
    int mantissa;
    exponent = 0;
    for (int b = 0; b < 10; b++)
      if (((count >> b) & 1) != 0)
        exponent = b;
    mantissa = ((count << 4) >> exponent) & 15;
    return (longint'(interval_ticks) * longint'(LAW_TABLE[exponent % 2][mantissa] >> (exponent / 2))) / 65536;
  endfunction

  function automatic int signed_ticks(input logic [20:0] difference);
    return difference[20] ? int'(difference) - (1 << 21) : int'(difference);
  endfunction

  // A time in ticks as the CoDel words store it
  function automatic logic [20:0] stamp(input longint time_ticks);
    return time_ticks[20:0];
  endfunction

  // Ticks since the start, without the 21-bit wrap. The run stays below 2^21 ticks.
  function automatic longint ticks();
    return longint'(cycle >> 7);
  endfunction

  // REFERENCE STATE OF FLOW
  // Times are kept in ticks without a bound and clamped as the specification says, so the re-entry rule reads
  // the exact difference.
  int     spec_interval = 61035;
  int     spec_target = 3052;
  bit     spec_dropping = 1'b0;
  int     spec_count = 0;
  int     spec_last_count = 0;
  logic [9:0] spec_field = 10'd0;                   // count - last count - 1, and 0 from the reset sweep
  bit     spec_first_valid = 1'b0;
  longint spec_first_above = 0;
  longint spec_drop_next = 0;

  int errors = 0;
  int issued = 0;
  int evaluated = 0;
  int checked = 0;
  int signals = 0;
  int entries = 0;
  int visits = 0;
  int window_visits = 0;
  bit in_window = 1'b0;

  function automatic void report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %s", text);
  endfunction

  // EXPECTED RESULT (s+4)
  bit         expect_signal;
  bit         expect_entry;
  bit         expect_dropping;
  bit         expect_first_valid;
  int         expect_count;
  logic [9:0] expect_field;
  logic [20:0] expect_drop_next;
  logic [20:0] expect_first_above;
  longint     entry_distance;
  int         entry_stored_distance;
  int         entry_delta;
  bit         entry_recent;
  longint     verdict_cycle = -100;

  task automatic evaluate();
    longint      time_now;
    longint      limit;
    bit          above;
    bit          ok;
    bit          first_set;
    logic [31:0] word0;

    if (commit_flow != FLOW_BITS'(FLOW)) begin
      report($sformatf("decision of flow %0d, which the bench never makes", commit_flow));
      return;
    end

    time_now = ticks();
    limit = 16 * longint'(spec_interval);
    word0 = memory0[FLOW];
    above = (longint'(sojourn) >= longint'(spec_target) * 128);
    ok = 1'b0;
    first_set = 1'b0;
    expect_signal = 1'b0;
    expect_entry = 1'b0;

    if (!above) begin
      spec_first_valid = 1'b0;
    end else if (!spec_first_valid) begin
      spec_first_valid = 1'b1;
      spec_first_above = time_now + spec_interval;
      first_set = 1'b1;
    end else if (time_now >= spec_first_above) begin
      ok = 1'b1;
    end

    if (spec_dropping) begin
      if (!ok) begin
        spec_dropping = 1'b0;
      end else if (time_now >= spec_drop_next) begin
        expect_signal = 1'b1;
        if (spec_count < 1023) begin
          spec_count++;
          spec_field = spec_field + 10'd1;
        end
        spec_drop_next = spec_drop_next + control_step(spec_interval, spec_count);
      end
    end else if (ok) begin
      expect_signal = 1'b1;
      expect_entry = 1'b1;
      entry_distance = time_now - spec_drop_next;
      entry_stored_distance = signed_ticks(now - word0[20:0]);
      entry_delta = spec_count - spec_last_count;
      entry_recent = entry_distance < limit;
      spec_dropping = 1'b1;
      spec_count = (entry_recent && (entry_delta > 1)) ? entry_delta : 1;
      spec_last_count = spec_count;
      spec_field = 10'd1023;
      spec_drop_next = time_now + control_step(spec_interval, spec_count);
    end

    // Write-back clamp
    if (time_now - spec_drop_next > limit)
      spec_drop_next = time_now - limit;
    if (spec_first_valid && !first_set && (time_now - spec_first_above > limit))
      spec_first_above = time_now - limit;

    if (expect_signal)
      signals++;
    expect_dropping = spec_dropping;
    expect_first_valid = spec_first_valid;
    expect_count = spec_count;
    expect_field = spec_field;
    expect_drop_next = stamp(spec_drop_next);
    expect_first_above = stamp(spec_first_above);
    verdict_cycle = longint'(cycle) + 1;
    evaluated++;
  endtask

  // CHECKS
  task automatic check_signal();
    if (signal !== expect_signal)
      report($sformatf("flow %0d signal %b at tick %0d, expected %b", FLOW, signal, ticks(), expect_signal));
  endtask

  task automatic check_writeback();
    bit    match;
    string seen;
    string expected;

    match = (memory_write === 1'b1) && (memory_write_addr === FLOW_BITS'(FLOW)) &&
            (memory_write_word0[31] === expect_dropping) && (memory_write_word0[30:21] === 10'(expect_count)) &&
            (memory_write_word0[20:0] === expect_drop_next) && (memory_write_word1[30:21] === expect_field) &&
            (memory_write_word1[31] === expect_first_valid) &&
            (!expect_first_valid || (memory_write_word1[20:0] === expect_first_above));
    seen = $sformatf("dropping %b count %0d field %0d drop-next %0d first-above valid %b time %0d",
      memory_write_word0[31], memory_write_word0[30:21], memory_write_word1[30:21], memory_write_word0[20:0],
      memory_write_word1[31], memory_write_word1[20:0]);
    expected = $sformatf("dropping %b count %0d field %0d drop-next %0d first-above valid %b time %0d",
      expect_dropping, expect_count, expect_field, expect_drop_next, expect_first_valid, expect_first_above);

    if (!match)
      report($sformatf("flow %0d write-back at tick %0d: %s, expected %s", FLOW, ticks(), seen, expected));

    if (expect_entry) begin
      entries++;
      $display("%s", $sformatf({"entry flow %0d at tick %0d, d %0d ticks (%s), stored drop-next reads %0d, ",
        "delta %0d: count %0d field %0d, expected count %0d field %0d %s"}, FLOW, ticks(), entry_distance,
        entry_recent ? "recent" : "not recent", entry_stored_distance, entry_delta, memory_write_word0[30:21],
        memory_write_word1[30:21], expect_count, expect_field, match ? "ok" : "MISMATCH"));
    end

    checked++;
  endtask

  // The visit of FLOW writes in the P1 of the cycles given by the schedule (Gulbene-TM block plan, Scrub and
  // time range). A visit whose read meets the write-back of FLOW writes nothing, and one in the P1 of a
  // verdict on FLOW is replaced by the write-back, so neither is checked.
  task automatic check_visit();
    longint      time_now;
    longint      limit;
    bit          scheduled;
    bit          skipped;
    bit          wrote;
    bit          clamped;
    logic [20:0] expected;

    scheduled = (phase == P1) && (cycle % VISIT_CYCLES == VISIT_RESIDUE) && init_done;
    wrote = (phase == P1) && (memory_write === 1'b1) && (memory_write_addr === FLOW_BITS'(FLOW));
    if (wrote && !scheduled)
      report($sformatf("scrub write of flow %0d in cycle %0d, outside the visit schedule", FLOW, cycle));
    if (!scheduled)
      return;

    skipped = (longint'(cycle) == verdict_cycle) || (longint'(cycle) == verdict_cycle + 4);
    if (skipped)
      return;
    if (!wrote) begin
      report($sformatf("no scrub write of flow %0d in cycle %0d", FLOW, cycle));
      return;
    end

    time_now = ticks();
    limit = 16 * longint'(spec_interval);
    clamped = 1'b0;
    if (time_now - spec_drop_next > limit) begin
      spec_drop_next = time_now - limit;
      clamped = 1'b1;
    end
    if (spec_first_valid && (time_now - spec_first_above > limit))
      spec_first_above = time_now - limit;
    expected = stamp(spec_drop_next);

    visits++;
    if (in_window)
      window_visits++;

    if ((memory_write_word1[31] !== spec_first_valid) ||
        (spec_first_valid && (memory_write_word1[20:0] !== stamp(spec_first_above))))
      report($sformatf("scrub visit of flow %0d at tick %0d: first-above valid %b time %0d, expected %b time %0d", FLOW,
        time_now, memory_write_word1[31], memory_write_word1[20:0], spec_first_valid, stamp(spec_first_above)));
    if (memory_write_word0[20:0] !== expected)
      report($sformatf({"scrub visit of flow %0d at tick %0d: drop-next %0d, which reads %0d ticks old, expected %0d, ",
        "%0d ticks old%s"}, FLOW, time_now, memory_write_word0[20:0], signed_ticks(now - memory_write_word0[20:0]),
        expected, time_now - spec_drop_next, clamped ? " after the clamp" : ""));
    else if (in_window)
      $display("scrub visit of flow %0d at tick %0d: drop-next %0d ticks old%s ok", FLOW, time_now,
        time_now - spec_drop_next, clamped ? " after the clamp" : "");
  endtask

  // STIMULUS STEPS
  logic [31:0] claimed = '1;

  task automatic step();
    @(negedge clk);
    jump_cycles = '0;
    access_valid = 1'b0;
    search_valid = 1'b0;

    check_visit();
    if (commit_valid && commit_served) begin
      if (phase == P0)
        evaluate();
      else if (phase == P1)
        check_signal();
      else if (phase == P3)
        check_writeback();
    end
  endtask

  task automatic decide(input bit high);
    while ((phase != P0) || (cycle == claimed))
      step();

    search_valid = 1'b1;
    search_flow = FLOW_BITS'(FLOW);
    search_sojourn = !high ? 32'(TARGET) * 128 - 1 : issued[0] ? 32'(TARGET) * 128 : 32'h0123_4567;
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

  task automatic wait_tick(input longint tick);
    if (tick < ticks())
      report($sformatf("tick %0d planned after it has passed (now %0d)", tick, ticks()));
    forever begin
      step();
      if ((phase == P0) && (ticks() == tick) && (cycle[6:0] == 7'd0))
        break;
    end
  endtask

  // REGISTER ACCESS
  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    step();
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = address;
    access_wdata = data;
    step();
    if (address == INTERVAL_ADDR)
      spec_interval = specified_interval(data);
    if (address == TARGET_ADDR)
      spec_target = int'(data[15:0]);
    while (access_done !== 1'b1)
      step();
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] data);
    step();
    access_valid = 1'b1;
    access_write = 1'b0;
    access_addr = address;
    step();
    while (access_done !== 1'b1)
      step();
    data = access_rdata;
  endtask

  task automatic finish_run();
    $display("write-backs %0d, entries %0d, visits %0d (%0d beside the entry), errors %0d, tick %0d", checked,
      entries, visits, window_visits, errors, ticks());
    if (errors == 0) begin
      $display("INTERVAL CLAMP PASS");
    end else begin
      $display("%0d errors", errors);
      $display("INTERVAL CLAMP FAIL");
    end
    $finish;
  endtask

  // JUMP
  // A visit clamps a stored time when its difference to now, as 21 bits, is not negative and above the
  // limit. The jump is allowed only if no visit within it would find such a time in any flow, with the
  // unit's limit and the specified one.
  function automatic longint ticks_to_clamp(input logic [20:0] stored, input longint limit);
    logic [20:0] age;
    logic [20:0] distance;
    age = now - stored;
    if (!age[20] && (longint'(age[19:0]) > limit))
      return 0;
    distance = stamp(limit + 1) - age;
    return longint'(distance);
  endfunction

  task automatic jump_before(input longint tick);
    longint span;
    longint limits [2];
    longint room;
    int     tightest;

    drain();
    span = ((tick - ticks() - 2) / VISIT_TICKS) * VISIT_TICKS;
    if (span <= 0)
      return;

    limits[0] = 16 * longint'(interval);
    limits[1] = 16 * longint'(spec_interval);
    room = 1 << 21;
    tightest = -1;
    for (int f = 0; f < FLOWS; f++) begin
      foreach (limits[i]) begin
        if (ticks_to_clamp(memory0[f][20:0], limits[i]) < room) begin
          room = ticks_to_clamp(memory0[f][20:0], limits[i]);
          tightest = f;
        end
        if ((memory1[f][31] === 1'b1) && (ticks_to_clamp(memory1[f][20:0], limits[i]) < room)) begin
          room = ticks_to_clamp(memory1[f][20:0], limits[i]);
          tightest = f;
        end
      end
    end

    if (span >= room) begin
      report($sformatf("a jump of %0d ticks from tick %0d would pass a visit that clamps flow %0d in %0d ticks",
        span, ticks(), tightest, room));
      finish_run();
    end
    $display("jump of %0d ticks from tick %0d, %0d ticks before a stored time can be clamped (flow %0d)", span,
      ticks(), room, tightest);
    jump_cycles = 32'(span * 128);
    step();
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("MISMATCH watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("INTERVAL CLAMP FAIL");
    $finish;
  end

  // SEQUENCE
  logic [31:0] data;
  longint      exit_drop_next;
  longint      entry_tick;
  longint      first_above_tick;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (init_done);
    step();

    // First episode at a short interval: an entry with count 1 and five drops, ended by a verdict below
    // target, which leaves count 6 and last count 1.
    register_write(TARGET_ADDR, TARGET);
    register_write(INTERVAL_ADDR, SHORT_INTERVAL);
    while (signals < EPISODE_SIGNALS) begin
      decide(1'b1);
      settle();
    end
    decide(1'b0);
    drain();
    if (spec_dropping || (spec_count - spec_last_count != EPISODE_SIGNALS - 1))
      report($sformatf("first episode left dropping %b and count minus last count %0d", spec_dropping,
        spec_count - spec_last_count));
    exit_drop_next = spec_drop_next;

    // INTERVAL written with 65535
    register_write(INTERVAL_ADDR, WIDEST);
    register_read(INTERVAL_ADDR, data);
    if ((data !== 32'(specified_interval(WIDEST))) || (interval !== 16'(specified_interval(WIDEST))))
      report($sformatf("INTERVAL reads back %0d, the unit takes %0d, expected %0d", data, interval,
        specified_interval(WIDEST)));
    else
      $display("INTERVAL written with %0d reads back %0d, the unit takes %0d ok", WIDEST, data, interval);

    // The flow comes back above target one interval of 65535 ticks before the entry, which lies 80 ticks after
    // drop-next has become 16 x 65535 ticks old. On the way, the scrub clamps drop-next, and with an interval
    // of 65535 its next visit finds the clamped time 2^20 ticks old.
    entry_tick = exit_drop_next + 16 * longint'(WIDEST) + ENTRY_AFTER;
    first_above_tick = entry_tick - WIDEST;
    jump_before(first_above_tick);
    wait_tick(first_above_tick);
    decide(1'b1);
    drain();

    jump_before(16 * longint'(spec_interval) - JUMP_MARGIN);
    in_window = 1'b1;
    wait_tick(entry_tick);
    decide(1'b1);
    drain();
    repeat (8) step();
    in_window = 1'b0;

    if (entries != 2)
      report($sformatf("%0d entries, expected 2", entries));
    if (window_visits < 5)
      report($sformatf("%0d visits of flow %0d checked before the entry, expected at least 5", window_visits, FLOW));

    finish_run();
  end

endmodule
