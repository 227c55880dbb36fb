// Kernel bank of 256 x 48, IHP SG13G2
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

  logic [47:0] dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(we),
    .A_REN(!we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0)
  );

  // Read register next to the macro, 5.3 ns access at the slow corner
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // Its copy for the register port, so that the multipliers' operand
  // registers drive the multipliers alone: the half word that the access reads
  skc_kernel_copy u_copy (
    .clk (clk),
    .high(high),
    .d   (dout),
    .q   (rdata_copy)
  );

endmodule
