// Register file in the core clock domain, with control and status, the coefficient sets and kernel access.
// An access from the register port is performed once per request, in the first cycle the
// synchronized request is seen high, and only after the request has been seen low since reset.
// The completion level stays high until the request falls, and read data is held meanwhile.
// Kernel bank accesses go to the datapath and are allowed only while the block is idle.
module skc_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Register port
  input  logic         req,
  input  logic [15:0]  addr,
  input  logic         we,
  input  logic [31:0]  wdata,
  output logic         done,
  output logic [31:0]  rdata,

  // Control and status
  output logic         enable,
  output logic         abort_pending,
  output logic         abort_start,
  input  logic         frame_start,
  input  logic         frame_open,
  input  logic         seq_busy,
  input  logic         frame_done,
  input  logic         err_short,
  input  logic         err_long,
  input  logic         err_sof,
  input  logic         err_nosof,

  // Datapath
  output logic [127:0] smile_even,
  output logic [127:0] smile_odd,
  output logic [127:0] key_shift,
  output logic [127:0] key_scale,
  output logic         kern_req,
  output logic         kern_we,
  output logic [1:0]   kern_bank,
  output logic [7:0]   kern_phase,
  output logic         kern_high,
  output logic [47:0]  kern_wdata,
  input  logic [23:0]  kern_rdata,
  input  logic         kern_done,
  input  logic         dp_busy,
  input  logic         smile_clamp,
  input  logic         key_clamp,
  input  logic         saturated
);

  localparam logic [31:0] ID = 32'h534B4301;

  typedef enum logic [1:0] {
    UNARMED = 2'd0,
    READY   = 2'd1,
    KERNEL  = 2'd2,
    HELD    = 2'd3
  } port_t;

  logic        req_seen;
  port_t       port;
  port_t       port_next;
  logic        ready;
  logic        kernel_wait;
  logic        start;
  logic        write;
  logic        is_kernel;
  logic        kernel_refused;
  logic        kernel_op;
  logic        kernel_half_write;
  logic        write_ctrl;
  logic        write_status;
  logic        is_stage;
  logic [3:0]  stage_index;
  logic [31:0] read_value;

  logic        commit;
  logic        idle;
  logic [8:1]  sticky;
  logic [8:1]  sticky_set;
  logic [8:1]  sticky_clear;
  logic [31:0] frames;
  logic [23:0] kern_taps_high;
  logic [23:0] kern_taps_low;

  logic [31:0] stage [16];
  logic [31:0] active [16];
  logic [15:0] stage_clk;
  logic        active_clk;
  logic        kern_stage_clk;

  // Request handshake
  skc_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_seen)
  );

  assign start = ready && req_seen;
  assign write = start && we;
  assign is_kernel = (addr[15:11] == 5'b00010);
  assign kernel_refused = start && is_kernel && !idle;
  assign kernel_half_write = write && is_kernel && idle && !addr[0];
  assign kernel_op = start && is_kernel && idle && !(we && !addr[0]);

  always_comb begin
    port_next = port;
    case (port)
      UNARMED: begin
        if (!req_seen)
          port_next = READY;
      end
      READY: begin
        if (req_seen)
          port_next = kernel_op ? KERNEL : HELD;
      end
      KERNEL: begin
        if (kern_done)
          port_next = HELD;
      end
      HELD: begin
        if (!req_seen)
          port_next = READY;
      end
    endcase
  end

  // The completion level is a flop of its own, since it crosses into reg_clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port <= UNARMED;
      done <= 1'b0;
    end else begin
      port <= port_next;
      done <= (port_next == HELD);
    end
  end

  // READY and KERNEL as flops of their own, which gate the read data's load. The core reset
  // only clears them, so a reset in HELD, where the completion level is high, leaves the load
  // off through every step of the state's clear, and the read data stays as the front end reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      kernel_wait <= 1'b0;
    end else begin
      ready <= (port_next == READY);
      kernel_wait <= (port_next == KERNEL);
    end
  end

  // Read data, held without reset until the next access
  assign is_stage = (addr[15:6] == 10'd0) && ((addr[5:3] == 3'b010) || (addr[5:3] == 3'b100));
  assign stage_index = {addr[5], addr[2:0]};

  always_comb begin
    read_value = 32'd0;
    if (is_stage)
      read_value = stage[stage_index];
    else if (addr == 16'h0000)
      read_value = ID;
    else if (addr == 16'h0001)
      read_value = {29'd0, abort_pending, commit, enable};
    else if (addr == 16'h0002)
      read_value = {23'd0, sticky, idle};
    else if (addr == 16'h0003)
      read_value = frames;
  end

  always_ff @(posedge clk) begin
    if (start)
      rdata <= read_value;
    else if (kernel_wait && kern_done)
      rdata <= {8'd0, kern_rdata};
  end

  // CTRL
  assign write_ctrl = write && (addr == 16'h0001);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      commit <= 1'b0;
      abort_pending <= 1'b0;
      abort_start <= 1'b0;
    end else begin
      if (write_ctrl)
        enable <= wdata[0];
      // A COMMIT written in the copy cycle lands after the copy and waits for the next frame
      commit <= (commit && !frame_start) || (write_ctrl && wdata[1]);
      abort_pending <= (abort_pending && (seq_busy || dp_busy)) || (write_ctrl && wdata[2]);
      abort_start <= write_ctrl && wdata[2];
    end
  end

  // STATUS
  assign write_status = write && (addr == 16'h0002);
  assign sticky_set = {err_nosof, err_sof, err_long, err_short, saturated, key_clamp, smile_clamp, kernel_refused};
  assign sticky_clear = write_status ? wdata[8:1] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
      sticky <= 8'd0;
      frames <= 32'd0;
    end else begin
      idle <= !enable && !frame_open && !seq_busy && !dp_busy;
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (frame_done)
        frames <= frames + 32'd1;
    end
  end

  // Coefficient staging, one gate per register
  for (genvar i = 0; i < 16; i++) begin : g_stage
    skc_icg u_gate (
      .clk(clk),
      .en(write && is_stage && (stage_index == 4'(i))),
      .test_en(scan_en),
      .gclk(stage_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge stage_clk[i] or negedge rst_n) begin
      if (!rst_n)
        value <= 32'd0;
      else
        value <= wdata;
    end

    assign stage[i] = value;
  end

  // Active set, copied at the edge that ends T(0)
  skc_icg u_active_gate (
    .clk(clk),
    .en(commit && frame_start),
    .test_en(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n)
      active <= '{default: 32'd0};
    else
      active <= stage;
  end

  assign smile_even = {active[3], active[2], active[1], active[0]};
  assign smile_odd = {active[7], active[6], active[5], active[4]};
  assign key_shift = {active[11], active[10], active[9], active[8]};
  assign key_scale = {active[15], active[14], active[13], active[12]};

  // Kernel half word staging, taps 0 and 1
  skc_icg u_kern_stage_gate (
    .clk(clk),
    .en(kernel_half_write),
    .test_en(scan_en),
    .gclk(kern_stage_clk)
  );

  always_ff @(posedge kern_stage_clk) begin
    kern_taps_low <= wdata[23:0];
  end

  // Kernel bank access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      kern_req <= 1'b0;
    else
      kern_req <= kernel_op;
  end

  always_ff @(posedge clk) begin
    if (kernel_op) begin
      kern_we <= we;
      kern_bank <= addr[10:9];
      kern_phase <= addr[8:1];
      kern_high <= addr[0];
      kern_taps_high <= wdata[23:0];
    end
  end

  assign kern_wdata = {kern_taps_high, kern_taps_low};

endmodule
