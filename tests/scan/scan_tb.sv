`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = 8;
  localparam int EXTRA = 64;           // shift cycles beyond twice the longest chain

  // CLOCKS
  // Both clocks shift at 20 ns, in phase, since no chain crosses from one to the other.
  logic core_clk = 0;
  logic ahb_hclk = 0;
  always #10 core_clk = ~core_clk;
  always #10 ahb_hclk = ~ahb_hclk;

  // DEVICE UNDER TEST
  logic        core_rst_n = 1;
  logic        enq_valid = 0;
  logic        enq_ready;
  logic [63:0] enq_desc = '0;
  logic        deq_valid;
  logic        deq_ready = 0;
  logic [63:0] deq_desc;
  logic        rpt_valid;
  logic        rpt_ready = 0;
  logic [31:0] rpt_data;
  logic        ahb_hresetn = 1;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  gulbene_tm dut (.*);

  // CHAIN REPORT
  int    flops [CHAINS];
  string clock_of [CHAINS];
  int    errors = 0;

  task automatic read_report(string path);
    int    file;
    string line;
    int    chain;
    int    count;
    string clock;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open the chain report %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line == "\n") continue;
      if ($sscanf(line, "chain %d clock %s flops %d", chain, clock, count) != 3 || chain < 0 || chain >= CHAINS ||
          seen[chain] || count <= 0) begin
        $display("FAIL: chain report line not understood: %s", line);
        errors++;
        continue;
      end
      seen[chain] = 1;
      flops[chain] = count;
      clock_of[chain] = clock;
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $display("FAIL: chain %0d is missing from the chain report", chain);
        errors++;
      end
    end
  endtask

  // PATTERN
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Bit k is driven after edge k and taken by the first flop at edge k + 1, so a chain of n flops shows it on
  // scan_out after edge k + n, where it is sampled in step k + n.
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  function automatic int differences(int chain, int delay, bit invert);
    int count = 0;
    for (int k = delay; k < seen.size(); k++) begin
      if (seen[k][chain] !== (sent[k - delay][chain] ^ invert)) count++;
    end
    return count;
  endfunction

  function automatic int unknowns(int chain, int from);
    int count = 0;
    for (int k = from; k < seen.size(); k++) begin
      if ($isunknown(seen[k][chain])) count++;
    end
    return count;
  endfunction

  // A chain that fails is searched for the delay, straight or inverted, at which its output does follow the
  // input, to tell a wrong length from an inversion or a cut.
  task automatic judge(int chain);
    int expected = flops[chain];
    int compared = seen.size() - expected;
    int wrong = differences(chain, expected, 0);

    if (wrong == 0) begin
      $display("chain %0d clock %s: %0d flops, %0d bits through unchanged, PASS", chain, clock_of[chain], expected,
               compared);
      return;
    end
    errors++;
    for (int delay = 1; delay <= seen.size() - EXTRA; delay++) begin
      if (differences(chain, delay, 0) == 0) begin
        $display("chain %0d clock %s: FAIL length: %0d flops in the report, %0d shift cycles through the netlist",
                 chain, clock_of[chain], expected, delay);
        return;
      end
      if (differences(chain, delay, 1) == 0) begin
        $display("chain %0d clock %s: FAIL inverted: every bit comes out inverted after %0d shift cycles", chain,
                 clock_of[chain], delay);
        return;
      end
    end
    $display("chain %0d clock %s: FAIL lost bits: %0d of %0d bits wrong after %0d shift cycles, %0d of them unknown",
             chain, clock_of[chain], wrong, compared, expected, unknowns(chain, expected));
  endtask

  // SHIFT
  initial begin
    string path;
    int    longest;
    int    steps;
    logic [CHAINS-1:0] bits;

    if ($value$plusargs("chains=%s", path)) begin
      read_report(path);
    end else begin
      $display("FAIL: no chain report given (+chains=PATH)");
      errors++;
    end
    if (errors) begin
      $display("SCAN FAIL");
      $fatal(1, "the chain report cannot be used");
    end
    longest = 0;
    foreach (flops[chain]) longest = flops[chain] > longest ? flops[chain] : longest;
    foreach (state[chain]) state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    steps = 2 * longest + EXTRA;

    for (int k = 0; k < steps; k++) begin
      @(posedge core_clk);
      #5;
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = next_bit(chain);
      sent.push_back(bits);
      scan_in = bits;
    end
    $display("shifted %0d cycles at 20 ns with scan_en and test_mode high", steps);

    foreach (flops[chain]) judge(chain);
    if (errors) begin
      $display("SCAN FAIL");
      $error("%0d chains failed", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
