// CoDel state per flow: reset sweep, scrub, verdict, control law and write-back.
module codel_unit #(
  parameter int FLOWS = 256,
  parameter int FLOW_BITS = $clog2(FLOWS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           phase,
  input  logic [31:0]          cycle,
  input  logic                 codel_enable,
  input  logic [15:0]          target,
  input  logic [15:0]          interval,
  output logic                 init_done,

  // Decision, held from s+1 to s+4
  input  logic                 decision_read,
  input  logic                 decision_valid,
  input  logic [FLOW_BITS-1:0] decision_flow,

  // Commit results, held from s+4 to s+7
  input  logic                 commit_valid,
  input  logic [FLOW_BITS-1:0] commit_flow,
  input  logic                 commit_served,
  input  logic                 commit_emptied,
  input  logic [13:0]          commit_length,

  // Accepted descriptor, P0 after its accept
  input  logic                 entry_write,
  input  logic [13:0]          entry_length,

  // Verdict (s+5)
  input  logic [31:0]          sojourn,
  output logic                 signal,

  // CoDel memories
  output logic                 memory_write,
  output logic [FLOW_BITS-1:0] memory_write_addr,
  output logic [31:0]          memory_write_word0,
  output logic [31:0]          memory_write_word1,
  output logic                 memory_read,
  output logic [FLOW_BITS-1:0] memory_read_addr,
  input  logic [31:0]          memory_read_word0,
  input  logic [31:0]          memory_read_word1
);

  localparam logic [1:0] P0 = 2'd0;
  localparam logic [1:0] P1 = 2'd1;
  localparam logic [1:0] P2 = 2'd2;
  localparam logic [1:0] P3 = 2'd3;

  localparam logic [22:0] MAX_PACKET = 23'd1514;

  // Control law, 65536 / sqrt(count) for the two parities of the exponent
  localparam logic [15:0] RATE_EVEN [16] = '{
    16'd65535, 16'd63578, 16'd61787, 16'd60139, 16'd58616, 16'd57204, 16'd55888, 16'd54660,
    16'd53509, 16'd52428, 16'd51410, 16'd50449, 16'd49540, 16'd48678, 16'd47860, 16'd47082
  };

  localparam logic [15:0] RATE_ODD [16] = '{
    16'd46340, 16'd44957, 16'd43690, 16'd42525, 16'd41448, 16'd40449, 16'd39519, 16'd38650,
    16'd37837, 16'd37072, 16'd36352, 16'd35673, 16'd35030, 16'd34421, 16'd33842, 16'd33292
  };

  function automatic logic [15:0] control_rate(input logic [9:0] count);
    logic [3:0]  exponent;
    logic [13:0] shifted;
    logic [3:0]  mantissa;
    logic [15:0] value;

    exponent = '0;
    for (int b = 0; b < 10; b++)
      if (count[b])
        exponent = 4'(b);

    shifted = {count, 4'd0} >> exponent;
    mantissa = shifted[3:0];
    value = exponent[0] ? RATE_ODD[mantissa] : RATE_EVEN[mantissa];
    return value >> exponent[3:1];
  endfunction

  // STATE FIELDS
  typedef struct packed {
    logic        dropping;
    logic [9:0]  count;
    logic [20:0] drop_next;
  } word0_t;

  typedef struct packed {
    logic        first_above_valid;
    logic [9:0]  last_count;
    logic [20:0] first_above;
  } word1_t;

  // TIME
  logic [20:0] now;
  logic [19:0] limit;
  logic [20:0] clamp_time;

  assign now = cycle[27:7];
  assign limit = {interval, 4'd0};
  assign clamp_time = now - {1'b0, limit};

  // A time more than 16 intervals before now.
  function automatic logic too_old(input logic [20:0] time_now, input logic [20:0] stamp, input logic [19:0] bound);
    logic [20:0] difference;
    difference = time_now - stamp;
    return !difference[20] && (difference[19:0] > bound);
  endfunction

  // RESET SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      init_done <= 1'b0;
    else if (cycle == 32'(FLOWS - 1))
      init_done <= 1'b1;
  end

  // SCRUB
  logic [FLOW_BITS-1:0] scrub_flow;
  logic                 scrub_read;
  logic                 scrub_visit;
  logic                 scrub_live;
  logic                 scrub_write;
  word0_t               scrub_read_word0;
  word1_t               scrub_read_word1;
  word0_t               scrub_word0;
  word1_t               scrub_word1;
  logic                 writeback;
  logic [FLOW_BITS-1:0] writeback_addr;
  word0_t               writeback_word0;
  word1_t               writeback_word1;

  assign scrub_read_word0 = memory_read_word0;
  assign scrub_read_word1 = memory_read_word1;

  always_comb begin
    scrub_word0 = scrub_read_word0;
    scrub_word1 = scrub_read_word1;

    if (too_old(now, scrub_read_word0.drop_next, limit))
      scrub_word0.drop_next = clamp_time;

    if (scrub_read_word1.first_above_valid && too_old(now, scrub_read_word1.first_above, limit))
      scrub_word1.first_above = clamp_time;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_flow <= '0;
      scrub_read <= 1'b0;
      scrub_visit <= 1'b0;
      scrub_live <= 1'b0;
      scrub_write <= 1'b0;
    end else begin
      scrub_read <= (phase == P2) && init_done;
      scrub_write <= (phase == P0) && scrub_live;

      // A write-back in the cycle of the scrub read already clamps, and the read is undefined.
      if (phase == P3) begin
        scrub_visit <= scrub_read;
        scrub_live <= scrub_read && !(writeback && (writeback_addr == scrub_flow));
      end

      if ((phase == P1) && scrub_visit)
        scrub_flow <= scrub_flow + 1'b1;
    end
  end

  // Scrub data that meet the decision read are kept for the decision copy.
  logic   scrub_forward;
  word0_t scrub_forward_word0;
  word1_t scrub_forward_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scrub_forward <= 1'b0;
    else if (phase == P1)
      scrub_forward <= decision_read && scrub_write && (scrub_flow == decision_flow);
  end

  always_ff @(posedge clk) begin
    if (phase == P1) begin
      scrub_forward_word0 <= scrub_word0;
      scrub_forward_word1 <= scrub_word1;
    end
  end

  // DECISION COPY (s+3)
  logic   writeback_forward;
  word0_t copy_word0;
  word1_t copy_word1;

  assign writeback_forward = writeback && (writeback_addr == decision_flow);

  always_ff @(posedge clk) begin
    if ((phase == P3) && decision_valid) begin
      if (writeback_forward) begin
        copy_word0 <= writeback_word0;
        copy_word1 <= writeback_word1;
      end else if (scrub_forward) begin
        copy_word0 <= scrub_forward_word0;
        copy_word1 <= scrub_forward_word1;
      end else begin
        copy_word0 <= memory_read_word0;
        copy_word1 <= memory_read_word1;
      end
    end
  end

  // PRECOMPUTE (s+4)
  logic [20:0]        first_difference;
  logic [20:0]        drop_difference;
  logic signed [21:0] drop_gap;
  logic [9:0]         count_increment;
  logic [9:0]         entry_count;
  logic [9:0]         count_next;

  assign first_difference = now - copy_word1.first_above;
  assign drop_difference = now - copy_word0.drop_next;
  assign drop_gap = 22'(signed'(drop_difference)) - signed'({2'b00, limit});
  assign count_increment = (copy_word0.count == 10'd1023) ? 10'd1023 : copy_word0.count + 10'd1;

  // RE-ENTRY COUNT
  assign entry_count = 10'd1;

  assign count_next = copy_word0.dropping ? count_increment : entry_count;

  logic        past_first;
  logic        past_drop;
  logic        clamp_first;
  logic        clamp_drop;
  logic [16:0] law_gap;
  logic [20:0] first_above_next;
  logic [20:0] clamp_value;
  logic [9:0]  law_count;
  logic [15:0] law_rate;
  logic [20:0] law_base;

  always_ff @(posedge clk) begin
    if (phase == P0) begin
      past_first <= !first_difference[20];
      past_drop <= !drop_difference[20];
      clamp_first <= copy_word1.first_above_valid && !first_difference[20] && (first_difference[19:0] > limit);
      clamp_drop <= !drop_difference[20] && (drop_difference[19:0] > limit);

      // Only a dropping flow advances an old drop-next, which can stay too old after the step.
      if (!copy_word0.dropping || drop_gap <= 0)
        law_gap <= '0;
      else if (drop_gap > 22'sd65536)
        law_gap <= 17'd65536;
      else
        law_gap <= drop_gap[16:0];

      first_above_next <= now + {5'd0, interval};
      clamp_value <= clamp_time;
      law_count <= count_next;
      law_rate <= control_rate(count_next);
      law_base <= copy_word0.dropping ? copy_word0.drop_next : now;
    end
  end

  // QUEUED BYTES
  // Accepts up to s+3 and the commit of s+3 are both counted in the P0 before the verdict of s+5.
  logic [22:0] queued_bytes;
  logic [22:0] bytes_added;
  logic [22:0] bytes_removed;

  assign bytes_added = entry_write ? {9'd0, entry_length} : '0;
  assign bytes_removed = (commit_valid && commit_served) ? {9'd0, commit_length} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queued_bytes <= '0;
    else if (phase == P0)
      queued_bytes <= queued_bytes + bytes_added - bytes_removed;
  end

  // VERDICT (s+5)
  logic   above;
  logic   ok;
  logic   use_law;
  logic   set_first;
  word0_t verdict_word0;
  word1_t verdict_word1;

  assign above = codel_enable && ((sojourn[31:23] != 9'd0) || (sojourn[22:7] >= target)) && (queued_bytes > MAX_PACKET);
  assign ok = above && copy_word1.first_above_valid && past_first;

  always_comb begin
    verdict_word0 = copy_word0;
    verdict_word1 = copy_word1;
    signal = 1'b0;
    use_law = 1'b0;
    set_first = 1'b0;

    if (!above) begin
      verdict_word1.first_above_valid = 1'b0;
    end else if (!copy_word1.first_above_valid) begin
      verdict_word1.first_above_valid = 1'b1;
      set_first = 1'b1;
    end

    if (copy_word0.dropping) begin
      if (!ok) begin
        verdict_word0.dropping = 1'b0;
      end else if (past_drop) begin
        signal = 1'b1;
        use_law = 1'b1;
        verdict_word0.count = law_count;
      end
    end else if (ok) begin
      signal = 1'b1;
      use_law = 1'b1;
      verdict_word0.dropping = 1'b1;
      verdict_word0.count = law_count;
      verdict_word1.last_count = law_count;
    end

    if (commit_emptied) begin
      verdict_word1.first_above_valid = 1'b0;
      verdict_word0.dropping = 1'b0;
    end
  end

  // Two-cycle multiply, split over the low and high byte of the rate.
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic        law_used;
  logic        first_set;
  word0_t      result_word0;
  word1_t      result_word1;

  always_ff @(posedge clk) begin
    if (phase == P1) begin
      product_low <= interval * law_rate[7:0];
      product_high <= interval * law_rate[15:8];
      law_used <= use_law;
      first_set <= set_first;
      result_word0 <= verdict_word0;
      result_word1 <= verdict_word1;
    end
  end

  // WRITE-BACK DATA (s+6)
  logic [31:0] product;
  logic [15:0] step;
  logic [20:0] law_time;
  logic        law_clamp;
  word0_t      final_word0;
  word1_t      final_word1;

  assign product = {8'd0, product_low} + {product_high, 8'd0};
  assign step = product[31:16];
  assign law_time = law_base + {5'd0, step};
  assign law_clamp = ({1'b0, step} < law_gap);

  always_comb begin
    final_word0 = result_word0;
    final_word1 = result_word1;

    if (law_used)
      final_word0.drop_next = law_clamp ? clamp_value : law_time;
    else if (clamp_drop)
      final_word0.drop_next = clamp_value;

    if (first_set)
      final_word1.first_above = first_above_next;
    else if (clamp_first)
      final_word1.first_above = clamp_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      writeback <= 1'b0;
    else
      writeback <= (phase == P2) && commit_valid && commit_served;
  end

  always_ff @(posedge clk) begin
    if (phase == P2) begin
      writeback_addr <= commit_flow;
      writeback_word0 <= final_word0;
      writeback_word1 <= final_word1;
    end
  end

  // MEMORY PORTS
  always_comb begin
    if (!init_done) begin
      memory_write = 1'b1;
      memory_write_addr = cycle[FLOW_BITS-1:0];
      memory_write_word0 = '0;
      memory_write_word1 = '0;
    end else if (writeback) begin
      memory_write = 1'b1;
      memory_write_addr = writeback_addr;
      memory_write_word0 = writeback_word0;
      memory_write_word1 = writeback_word1;
    end else begin
      memory_write = scrub_write;
      memory_write_addr = scrub_flow;
      memory_write_word0 = scrub_word0;
      memory_write_word1 = scrub_word1;
    end
  end

  assign memory_read = decision_read || scrub_read;
  assign memory_read_addr = decision_read ? decision_flow : scrub_flow;

endmodule
