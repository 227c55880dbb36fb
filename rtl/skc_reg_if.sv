// Register port front end in the reg_clk domain.
// A request is taken into holding registers without reset and passed to the core as a level
// through a synchronizer, and the core's completion level comes back the same way. When the core
// reset is seen before the acknowledge, we withdraw the level and issue it again once the core
// is out of reset and its completion is low, so that the access is performed once, after the reset.
// The core reset arrives here through a synchronizer on both edges (core_rst_n), so every flop
// of this unit changes only at reg_clk edges or through rst_n, which clears all of them.
module skc_reg_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req,
  output logic [15:0] hold_addr,
  output logic        hold_we,
  output logic [31:0] hold_wdata,
  input  logic        done,
  input  logic [31:0] core_rdata
);

  logic       done_seen;
  logic       taken;
  logic       take;
  logic       acknowledge;
  logic       finish;
  logic       waiting;
  logic [1:0] pause;

  // Completion, never cleared by either reset
  skc_sync u_done_sync (
    .clk(clk),
    .d(done),
    .q(done_seen)
  );

  assign take = !taken && reg_req && !done_seen;
  assign waiting = taken && !reg_ack && !req;
  assign acknowledge = taken && !reg_ack && req && done_seen && core_rst_n;
  assign finish = reg_ack && !reg_req;

  // Holding registers keep a request that the core may already have seen through a port reset
  always_ff @(posedge clk) begin
    if (take) begin
      hold_addr <= reg_addr;
      hold_we <= reg_we;
      hold_wdata <= reg_wdata;
    end
  end

  // Transfer state and pin outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (take) begin
      taken <= 1'b1;
    end else if (acknowledge) begin
      reg_ack <= 1'b1;
      reg_rdata <= hold_we ? 32'd0 : core_rdata;
    end else if (finish) begin
      taken <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

  // Request level. While the core reset is seen, the level and the pause count are cleared
  // at each edge, which withdraws an unacknowledged request. The level rises again after two
  // cycles with the core out of reset and the completion low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      pause <= 2'd0;
    end else if (!core_rst_n) begin
      req <= 1'b0;
      pause <= 2'd0;
    end else if (take) begin
      pause <= 2'd2;
    end else if (finish) begin
      req <= 1'b0;
    end else if (waiting) begin
      if (done_seen)
        pause <= 2'd0;
      else if (pause == 2'd2)
        req <= 1'b1;
      else
        pause <= pause + 2'd1;
    end
  end

endmodule
