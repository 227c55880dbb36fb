// Copy of the half of a kernel bank's read word that the register port reads
//
// Each kernel bank's read register feeds only its four multipliers; a read
// through the register port takes this copy, which lies beside the bank and
// drives the readback mux alone. A register read returns one 24-bit half of
// the 48-bit word, chosen with the access, so the copy holds that half only:
// 24 flops a bank instead of 48, which keeps the floorplan utilization under
// its ceiling. Synthesis keeps the module whole (flow/ihp/synthesis.tcl,
// flow/sky130/synth.tcl), since merging equal registers would fold the copy
// back into the read register.
module skc_kernel_copy (
  input  logic        clk,
  input  logic        high,
  input  logic [47:0] d,
  output logic [23:0] q
);

  always_ff @(posedge clk) begin
    q <= high ? d[47:24] : d[23:0];
  end

endmodule
