// Byte credit of the shaper, filled by playback of the capacity trace.
module shaper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        shaper_enable,
  input  logic        shaper_restart,
  input  logic [17:0] burst,
  input  logic [9:0]  trace_length,
  output logic        shaper_ok,
  output logic [8:0]  trace_index,

  // Trace memory, read in P0 with data in P2
  output logic        trace_read,
  output logic [8:0]  trace_read_addr,
  input  logic [31:0] trace_read_data,

  // Commit charge (P3) and drop refund (P1)
  input  logic        charge,
  input  logic [13:0] charge_length,
  input  logic        refund,
  input  logic [13:0] refund_length
);

  localparam logic [1:0] P1 = 2'd1;
  localparam logic [1:0] P2 = 2'd2;
  localparam logic [1:0] P3 = 2'd3;

  logic               playing;
  logic [15:0]        rate;
  logic [20:0]        slots_left;
  logic               next_valid;
  logic [15:0]        next_rate;
  logic [15:0]        next_duration;
  logic [8:0]         next_index;
  logic [8:0]         fetch_index;
  logic               fetch_wait;
  logic signed [27:0] credit;
  logic signed [27:0] limited_credit;

  // PLAYBACK
  logic        restart;
  logic        fetch_arrives;
  logic [8:0]  fetch_following;
  logic        entry_ends;

  assign restart = !shaper_enable || shaper_restart;
  assign fetch_arrives = (phase == P2) && fetch_wait;
  assign fetch_following = ({1'b0, fetch_index} + 10'd1 >= trace_length) ? 9'd0 : fetch_index + 9'd1;
  assign entry_ends = (phase == P3) && playing && (slots_left == 21'd1);

  assign trace_read_addr = fetch_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      playing <= 1'b0;
      rate <= '0;
      slots_left <= '0;
      next_valid <= 1'b0;
      next_rate <= '0;
      next_duration <= '0;
      next_index <= '0;
      fetch_index <= '0;
      fetch_wait <= 1'b0;
      trace_read <= 1'b0;
      trace_index <= '0;
    end else if (restart) begin
      playing <= 1'b0;
      next_valid <= 1'b0;
      fetch_index <= '0;
      fetch_wait <= 1'b0;
      trace_read <= 1'b0;
      trace_index <= '0;
    end else begin
      trace_read <= (phase == P3) && !next_valid && !fetch_wait;

      if (trace_read)
        fetch_wait <= 1'b1;
      else if (fetch_arrives)
        fetch_wait <= 1'b0;

      // The first entry goes straight to playback, later ones wait as the next entry.
      if (fetch_arrives) begin
        fetch_index <= fetch_following;

        if (!playing) begin
          playing <= 1'b1;
          rate <= trace_read_data[15:0];
          slots_left <= {1'b0, trace_read_data[31:16], 4'd0} + 21'd16;
          trace_index <= fetch_index;
        end else begin
          next_valid <= 1'b1;
          next_rate <= trace_read_data[15:0];
          next_duration <= trace_read_data[31:16];
          next_index <= fetch_index;
        end
      end

      if (phase == P3 && playing) begin
        if (!entry_ends) begin
          slots_left <= slots_left - 21'd1;
        end else if (next_valid) begin
          rate <= next_rate;
          slots_left <= {1'b0, next_duration, 4'd0} + 21'd16;
          trace_index <= next_index;
          next_valid <= 1'b0;
        end else begin
          playing <= 1'b0;
        end
      end
    end
  end

  // CREDIT
  // Rate and limit are added in P2, so the P3 update only subtracts the charge.
  logic signed [27:0] credit_sum;
  logic signed [27:0] burst_credit;
  logic [15:0]        slot_rate;

  assign slot_rate = playing ? rate : ((fetch_arrives && !restart) ? trace_read_data[15:0] : 16'd0);
  assign credit_sum = credit + signed'({12'd0, slot_rate});
  assign burst_credit = signed'({2'b00, burst, 8'd0});

  always_ff @(posedge clk) begin
    if (phase == P2)
      limited_credit <= (credit_sum > burst_credit) ? burst_credit : credit_sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit <= '0;
    else if (restart)
      credit <= '0;
    else if (phase == P3)
      credit <= charge ? limited_credit - signed'({6'd0, charge_length, 8'd0}) : limited_credit;
    else if (phase == P1 && refund)
      credit <= credit + signed'({6'd0, refund_length, 8'd0});
  end

  assign shaper_ok = !shaper_enable || (credit > 0);

endmodule
