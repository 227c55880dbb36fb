// Copy of a kernel bank's read register for the register port
//
// Each kernel bank's read register feeds only its four multipliers; a read
// through the register port takes this copy, which lies beside the bank and
// drives the readback mux alone. Synthesis keeps the module whole
// (flow/ihp/synthesis.tcl, flow/sky130/synth.tcl), since merging equal
// registers would fold the copy back into the read register.
module skc_kernel_copy (
  input  logic        clk,
  input  logic [47:0] d,
  output logic [47:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
