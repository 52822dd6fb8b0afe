// Bit 0 of a written interval, cleared when the write is 65535, so that the register stores 65534.
module interval_clamp (
  input  logic [15:0] written,
  output logic        stored_0
);

  assign stored_0 = written[0] && (written[15:1] != 15'h7FFF);

endmodule
