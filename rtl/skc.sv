// Kettering-SKC smile and keystone resampler, top level
module skc #(
  parameter int R = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [31:0] pix_in_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_sol,
  output logic [31:0] pix_out_data,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched by the flow, so the RTL leaves the inputs unread
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int DELAY = 12 + (R + 4) / 2;

  logic         core_clk;
  logic         port_clk;
  logic         core_rst_n;
  logic         port_rst_n;
  logic         core_rst_port_n;

  logic         enable;
  logic         abort_pending;
  logic         abort_start;

  logic         wr_en;
  logic [4:0]   wr_ring;
  logic [8:0]   wr_addr;
  logic [31:0]  wr_data;
  logic         row_done;
  logic [7:0]   row_index;
  logic [4:0]   row_ring;
  logic         frame_open;
  logic         err_short;
  logic         err_long;
  logic         err_sof;
  logic         err_nosof;

  logic         rd_en;
  logic [8:0]   rd_addr;
  logic [4:0]   rd_ring [5];
  logic [159:0] row_data;
  logic         row_start;
  logic [7:0]   band;
  logic         frame_first;
  logic         frame_start;
  logic         seq_busy;
  logic         frame_done;

  logic         port_req;
  logic [15:0]  hold_addr;
  logic         hold_we;
  logic [31:0]  hold_wdata;
  logic         port_done;
  logic [31:0]  port_rdata;

  logic [127:0] smile_even;
  logic [127:0] smile_odd;
  logic [127:0] key_shift;
  logic [127:0] key_scale;
  logic         kern_req;
  logic         kern_we;
  logic [1:0]   kern_bank;
  logic [7:0]   kern_phase;
  logic [47:0]  kern_wdata;
  logic         kern_high;
  logic [23:0]  kern_rdata;
  logic         kern_done;
  logic         dp_busy;
  logic         smile_clamp;
  logic         key_clamp;
  logic         saturated;

  // Clock trees
  skc_clk_mux u_core_clk_mux (
    .clk0(clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(core_clk)
  );

  skc_clk_mux u_port_clk_mux (
    .clk0(reg_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(port_clk)
  );

  // Resets
  skc_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  skc_reset_sync u_port_rst_sync (
    .clk(port_clk),
    .rst_in_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(port_rst_n)
  );

  // The core reset as a level in the register-port domain, asserted and released at
  // reg_clk edges, since it clears front end state that reg_rst_n's flops read
  skc_sync u_core_rst_port_sync (
    .clk(port_clk),
    .d(rst_n),
    .q(core_rst_port_n)
  );

  // Pixel input and row store
  skc_pix_in u_pix_in (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .enable(enable),
    .abort_start(abort_start),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_sol(pix_in_sol),
    .pix_in_data(pix_in_data),
    .wr_en(wr_en),
    .wr_ring(wr_ring),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .row_done(row_done),
    .row_index(row_index),
    .row_ring(row_ring),
    .frame_open(frame_open),
    .err_short(err_short),
    .err_long(err_long),
    .err_sof(err_sof),
    .err_nosof(err_nosof)
  );

  skc_row_store u_row_store (
    .clk(core_clk),
    .wr_en(wr_en),
    .wr_ring(wr_ring),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_ring0(rd_ring[0]),
    .rd_ring1(rd_ring[1]),
    .rd_ring2(rd_ring[2]),
    .rd_ring3(rd_ring[3]),
    .rd_ring4(rd_ring[4]),
    .rd_data(row_data)
  );

  // Row sequencing
  skc_seq #(
    .DELAY(DELAY)
  ) u_seq (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .abort_pending(abort_pending),
    .row_done(row_done),
    .row_index(row_index),
    .row_ring(row_ring),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_ring0(rd_ring[0]),
    .rd_ring1(rd_ring[1]),
    .rd_ring2(rd_ring[2]),
    .rd_ring3(rd_ring[3]),
    .rd_ring4(rd_ring[4]),
    .row_start(row_start),
    .band(band),
    .frame_first(frame_first),
    .frame_start(frame_start),
    .busy(seq_busy),
    .frame_done(frame_done)
  );

  // Register port
  skc_reg_if u_reg_if (
    .clk(port_clk),
    .rst_n(port_rst_n),
    .core_rst_n(core_rst_port_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req(port_req),
    .hold_addr(hold_addr),
    .hold_we(hold_we),
    .hold_wdata(hold_wdata),
    .done(port_done),
    .core_rdata(port_rdata)
  );

  skc_regs u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req(port_req),
    .addr(hold_addr),
    .we(hold_we),
    .wdata(hold_wdata),
    .done(port_done),
    .rdata(port_rdata),
    .enable(enable),
    .abort_pending(abort_pending),
    .abort_start(abort_start),
    .frame_start(frame_start),
    .frame_open(frame_open),
    .seq_busy(seq_busy),
    .frame_done(frame_done),
    .err_short(err_short),
    .err_long(err_long),
    .err_sof(err_sof),
    .err_nosof(err_nosof),
    .smile_even(smile_even),
    .smile_odd(smile_odd),
    .key_shift(key_shift),
    .key_scale(key_scale),
    .kern_req(kern_req),
    .kern_we(kern_we),
    .kern_bank(kern_bank),
    .kern_phase(kern_phase),
    .kern_high(kern_high),
    .kern_wdata(kern_wdata),
    .kern_rdata(kern_rdata),
    .kern_done(kern_done),
    .dp_busy(dp_busy),
    .smile_clamp(smile_clamp),
    .key_clamp(key_clamp),
    .saturated(saturated)
  );

  // Datapath
  skc_datapath #(
    .R(R)
  ) u_datapath (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_start(row_start),
    .band(band),
    .frame_first(frame_first),
    .row_data(row_data),
    .smile_even(smile_even),
    .smile_odd(smile_odd),
    .key_shift(key_shift),
    .key_scale(key_scale),
    .kern_req(kern_req),
    .kern_we(kern_we),
    .kern_bank(kern_bank),
    .kern_phase(kern_phase),
    .kern_high(kern_high),
    .kern_wdata(kern_wdata),
    .kern_rdata(kern_rdata),
    .kern_done(kern_done),
    .busy(dp_busy),
    .smile_clamp(smile_clamp),
    .key_clamp(key_clamp),
    .saturated(saturated),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_sol(pix_out_sol),
    .pix_out_data(pix_out_data)
  );

  assign scan_out = 8'd0;

endmodule
