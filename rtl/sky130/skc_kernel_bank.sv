// Kernel bank of 256 x 48 as two 256 x 32 macros, sky130
module skc_kernel_bank (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  input  logic        high,
  output logic [47:0] rdata,
  output logic [23:0] rdata_copy
);

  // Only 24 bits of each macro hold taps, and the second read port is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dout_low;
  logic [31:0] dout_high;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off PINCONNECTEMPTY */
  // Taps 0 and 1
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram_low (
    .clk0(clk),
    .csb0(!en),
    .web0(!we),
    .wmask0(4'b0111),
    .addr0(addr),
    .din0({8'd0, wdata[23:0]}),
    .dout0(dout_low),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1()
  );

  // Taps 2 and 3
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram_high (
    .clk0(clk),
    .csb0(!en),
    .web0(!we),
    .wmask0(4'b0111),
    .addr0(addr),
    .din0({8'd0, wdata[47:24]}),
    .dout0(dout_high),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    rdata <= {dout_high[23:0], dout_low[23:0]};
  end

  // Its copy for the register port, as in the IHP wrapper
  skc_kernel_copy u_copy (
    .clk (clk),
    .high(high),
    .d   ({dout_high[23:0], dout_low[23:0]}),
    .q   (rdata_copy)
  );

endmodule
