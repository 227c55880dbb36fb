// Resampling datapath. Each output row streams 512 beats from row_start through two lanes (even
// and odd columns), first the smile-driven spectral filter across the five logical rows, then the
// keystone crossbar over a window of spectral results and the spatial filter. A shift register of
// beat valids times every stage, so the first beat leaves 12 + (R+2)/2 cycles after row_start. The
// same valids enable the clock gates, and each gate stays on until its own stages have drained.
module skc_datapath #(
  parameter int R = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row_start,
  input  logic [7:0]   band,
  input  logic         frame_first,
  input  logic [159:0] row_data,
  input  logic [127:0] smile_even,
  input  logic [127:0] smile_odd,
  input  logic [127:0] key_shift,
  input  logic [127:0] key_scale,
  input  logic         kern_req,
  input  logic         kern_we,
  input  logic [1:0]   kern_bank,
  input  logic [7:0]   kern_phase,
  input  logic         kern_high,
  input  logic [47:0]  kern_wdata,
  output logic [23:0]  kern_rdata,
  output logic         kern_done,
  output logic         busy,
  output logic         smile_clamp,
  output logic         key_clamp,
  output logic         saturated,
  output logic         pix_out_valid,
  output logic         pix_out_sof,
  output logic         pix_out_sol,
  output logic [31:0]  pix_out_data
);

  localparam int SB = $clog2(2 * R);
  localparam int COLUMNS = 2 * R + 4;

  // Stage numbers count cycles after row_start, valid[n] marking a beat n cycles behind the read.
  // Read data and smile decode at 2, spectral result at 7, keystone decode at 6+AHEAD, crossbar
  // select at 7+AHEAD, spatial result at LAST and the output register one cycle later.
  localparam int AHEAD = (R + 2) / 2;
  localparam int LAST = 11 + AHEAD;

  logic              reading;
  logic [8:0]        read_count;
  logic [LAST:1]     valid_q;
  logic [LAST:1]     first_q;
  logic [LAST:0]     valid;
  logic [LAST:0]     first;
  logic              band_zero;

  logic              smile_clock;
  logic [1:0]        lane_clock;
  logic              window_clock;
  logic              spatial_clock;

  logic [1:0]        smile_lower;
  logic [15:0]       smile_phase;
  logic [1:0]        smile_clamp_lane;
  logic [15:0]       key_phase;
  logic [1:0]        key_clamp_lane;
  logic [8*SB-1:0]   key_select;

  logic [63:0]       row_taps [2];
  logic [15:0]       spectral_result [2];
  logic [1:0]        spectral_saturated;
  logic [16*COLUMNS-1:0] window_columns;
  logic [63:0]       crossbar_taps [2];
  logic [15:0]       spatial_result [2];
  logic [1:0]        spatial_saturated;

  logic [3:1]        access;
  logic              access_we;
  logic [1:0]        access_bank;
  logic [7:0]        access_phase;
  logic              access_high;
  logic [47:0]       access_wdata;
  logic [3:0]        bank_en;
  logic [3:0]        bank_we;
  logic [7:0]        bank_addr [4];
  logic [7:0]        stream_addr [4];
  logic [3:0]        stream_en;
  logic [47:0]       bank_rdata [4];
  logic [23:0]       bank_copy [4];

  // Row read, 512 beats from row_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= 9'd0;
    end else if (row_start) begin
      reading <= 1'b1;
      read_count <= 9'd1;
    end else if (reading) begin
      reading <= read_count != 9'd511;
      read_count <= read_count + 9'd1;
    end
  end

  // Beat valid and first-beat pipelines
  assign valid = {valid_q, row_start || reading};
  assign first = {first_q, row_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
      band_zero <= 1'b0;
    end else begin
      valid_q <= valid[LAST-1:0];
      first_q <= first[LAST-1:0];
      if (row_start) begin
        band_zero <= band == 8'd0;
      end
    end
  end

  assign busy = valid[0] || (|valid_q) || pix_out_valid;

  // Clock gates
  skc_icg u_gate_smile (
    .clk     (clk),
    .en      (|valid[1:0]),
    .test_en (scan_en),
    .gclk    (smile_clock)
  );

  skc_icg u_gate_lane0 (
    .clk     (clk),
    .en      (|valid[6:0]),
    .test_en (scan_en),
    .gclk    (lane_clock[0])
  );

  skc_icg u_gate_lane1 (
    .clk     (clk),
    .en      (|valid[6:0]),
    .test_en (scan_en),
    .gclk    (lane_clock[1])
  );

  skc_icg u_gate_window (
    .clk     (clk),
    .en      (|valid[7+AHEAD:0]),
    .test_en (scan_en),
    .gclk    (window_clock)
  );

  skc_icg u_gate_spatial (
    .clk     (clk),
    .en      (valid[0] || (|valid[10+AHEAD:8+AHEAD])),
    .test_en (scan_en),
    .gclk    (spatial_clock)
  );

  // Evaluators
  skc_smile_eval u_smile (
    .clk        (smile_clock),
    .start      (row_start),
    .smile_even (smile_even),
    .smile_odd  (smile_odd),
    .lower      (smile_lower),
    .phase      (smile_phase),
    .clamp      (smile_clamp_lane)
  );

  skc_keystone_eval #(
    .R (R)
  ) u_keystone (
    .clk         (window_clock),
    .start       (row_start),
    .frame_first (frame_first),
    .launch      (first[4+AHEAD]),
    .key_shift   (key_shift),
    .key_scale   (key_scale),
    .phase       (key_phase),
    .clamp       (key_clamp_lane),
    .select      (key_select)
  );

  // Spectral lanes
  for (genvar lane = 0; lane < 2; lane++) begin : spectral
    logic [79:0] rows;

    for (genvar i = 0; i < 5; i++) begin : row
      assign rows[16*i +: 16] = row_data[32*i + 16*lane +: 16];
    end

    skc_row_select u_row_select (
      .clk   (lane_clock[lane]),
      .rows  (rows),
      .lower (smile_lower[lane]),
      .taps  (row_taps[lane])
    );

    skc_spectral_mac u_mac (
      .clk       (lane_clock[lane]),
      .taps      (row_taps[lane]),
      .kernel    (bank_rdata[lane]),
      .result    (spectral_result[lane]),
      .saturated (spectral_saturated[lane])
    );
  end

  // Window
  skc_window #(
    .R (R)
  ) u_window (
    .clk         (window_clock),
    .even_result (spectral_result[0]),
    .odd_result  (spectral_result[1]),
    .columns     (window_columns)
  );

  // Spatial lanes
  for (genvar lane = 0; lane < 2; lane++) begin : spatial
    // Lane 0 never reaches the last window column and lane 1 never the first
    skc_crossbar #(
      .R (R)
    ) u_crossbar (
      .clk     (window_clock),
      .columns (window_columns[16*lane +: 16*(COLUMNS-1)]),
      .select  (key_select[4*SB*lane +: 4*SB]),
      .taps    (crossbar_taps[lane])
    );

    skc_spatial_mac u_mac (
      .clk       (spatial_clock),
      .taps      (crossbar_taps[lane]),
      .kernel    (bank_rdata[2+lane]),
      .result    (spatial_result[lane]),
      .saturated (spatial_saturated[lane])
    );
  end

  // Output register
  skc_pix_out u_pix_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid         (valid[LAST]),
    .first         (first[LAST]),
    .band_zero     (band_zero),
    .even_result   (spatial_result[0]),
    .odd_result    (spatial_result[1]),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_data  (pix_out_data)
  );

  // Status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smile_clamp <= 1'b0;
      key_clamp <= 1'b0;
      saturated <= 1'b0;
    end else begin
      smile_clamp <= valid[2] && (|smile_clamp_lane);
      key_clamp <= valid[6+AHEAD] && (|key_clamp_lane);
      saturated <= (valid[7] && (|spectral_saturated)) || (valid[LAST] && (|spatial_saturated));
    end
  end

  // Kernel access, taken only while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= '0;
      kern_done <= 1'b0;
    end else begin
      access <= {access[2:1], kern_req};
      kern_done <= access[3];
    end
  end

  always_ff @(posedge clk) begin
    if (kern_req) begin
      access_we <= kern_we;
      access_bank <= kern_bank;
      access_phase <= kern_phase;
      access_high <= kern_high;
      access_wdata <= kern_wdata;
    end
    if (access[3] && !access_we) begin
      kern_rdata <= bank_copy[access_bank];
    end
  end

  // Kernel banks on the free clock, read two cycles ahead of the multipliers
  assign stream_en = {valid[6+AHEAD], valid[6+AHEAD], valid[2], valid[2]};
  assign stream_addr[0] = smile_phase[7:0];
  assign stream_addr[1] = smile_phase[15:8];
  assign stream_addr[2] = key_phase[7:0];
  assign stream_addr[3] = key_phase[15:8];

  for (genvar b = 0; b < 4; b++) begin : kernel
    logic selected;

    assign selected = access[1] && (access_bank == 2'(b));
    assign bank_en[b] = stream_en[b] || selected;
    assign bank_we[b] = selected && access_we;
    assign bank_addr[b] = access[1] ? access_phase : stream_addr[b];

    skc_kernel_bank u_bank (
      .clk   (clk),
      .en    (bank_en[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (access_wdata),
      .high  (access_high),
      .rdata (bank_rdata[b]),
      .rdata_copy (bank_copy[b])
    );
  end

endmodule
