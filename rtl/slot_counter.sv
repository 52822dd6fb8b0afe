// Cycle counter of the core domain, whose two low bits are the slot phase.
module slot_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [1:0]  phase,
  output logic [31:0] cycle
);

  // The counter leaves reset at all ones, so the first edge after the release starts cycle 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle <= '1;
    else
      cycle <= cycle + 32'd1;
  end

  assign phase = cycle[1:0];

endmodule
