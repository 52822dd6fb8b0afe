// Wrapper of the 512x32 dual-port SRAM macro, writing through port 0 and reading through port 1.
module sram_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic [31:0] unused_port0_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (macro_read_data)
  );

  // READ CAPTURE
  // The data arrive after the falling edge, so the flop is placed beside the macro.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
