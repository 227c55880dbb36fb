// Kettering-SKC top-level testbench
`timescale 1ns/1ps

module skc_tb;

  localparam logic [31:0] ID_VALUE = 32'h534B4301;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_FRAMES = 16'h0003;
  localparam logic [15:0] ADDR_KERNEL = 16'h1000;
  localparam int ROW_BEATS = 512;
  localparam real REG_PERIOD = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int ERROR_LIMIT = 10;

  // pins
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_sol = 1'b0;
  logic [31:0] pix_in_data = '0;
  wire pix_out_valid;
  wire pix_out_sof;
  wire pix_out_sol;
  wire [31:0] pix_out_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  skc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_sol(pix_in_sol),
    .pix_in_data(pix_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_sol(pix_out_sol),
    .pix_out_data(pix_out_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // In scan mode the core and the register port both run on scan_clk, and the bench follows
  wire core_clock = scan_mode ? scan_clk : clk;
  wire port_clock = scan_mode ? scan_clk : reg_clk;

  string test_name = "workload";
  string case_path;
  int seed = 1;
  real period_ns = 8.51;
  real cycle_ns = 8.51;
  real reg_phase_ns = 7.3;
  int errors = 0;
  bit finished = 1'b0;
  realtime deadline = 1.0e6;

  // run result
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("[%0.3f ns] mismatch: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  initial begin
    forever begin
      #5000;
      if ($realtime > deadline && !finished) begin
        finished = 1'b1;
        errors++;
        $display("BENCH FAIL: watchdog expired in test %s at %0.1f ns", test_name, $realtime);
        $finish;
      end
    end
  end

  function automatic realtime random_time(input real low, input real high);
    return low + (high - low) * real'($urandom_range(10000, 0)) / 10000.0;
  endfunction

  // stream helpers
  function automatic logic [31:0] beat_word(input logic [31:0] key, input logic [31:0] index);
    logic [31:0] x;
    x = key ^ (index * 32'h9E3779B1);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] word);
    for (int i = 0; i < 32; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [15:0] staging_address(input int index);
    return (index < 8) ? 16'h0010 + 16'(index) : 16'h0020 + 16'(index - 8);
  endfunction

  // core cycle count
  longint edges = 0;
  longint origin = 0;
  bit case_started = 1'b0;

  always @(posedge core_clock) begin
    edges <= edges + 1;
  end

  function automatic longint case_cycle();
    return case_started ? edges - origin : -1;
  endfunction

  // reset times
  realtime core_reset_fall = -1.0;
  realtime port_reset_fall = -1.0;
  realtime ack_rise_time = -1.0;
  int ack_rises = 0;

  // Judge a reset that falls in a monitor's own time step one edge later, to avoid racing the
  // design's asynchronous clear.
  function automatic bit core_in_reset();
    return !rst_n && core_reset_fall < $realtime;
  endfunction

  function automatic bit port_in_reset();
    return !reg_rst_n && port_reset_fall < $realtime;
  endfunction

  // The front end sees rst_n through two reg_clk flops, so reg_ack may still rise at the first
  // and second reg_clk edge after rst_n falls. Until the second edge has passed its time stays
  // in the future, which keeps the check free of races with the counting below.
  int core_reset_edges = 0;
  realtime core_reset_last_ack = 1.0e18;

  always @(negedge rst_n) begin
    core_reset_edges = 0;
    core_reset_last_ack = 1.0e18;
  end

  always @(posedge port_clock) begin
    if (core_in_reset() && core_reset_edges < 2) begin
      core_reset_edges++;
      if (core_reset_edges == 2) begin
        core_reset_last_ack = $realtime;
      end
    end
  end

  // An acknowledge before rst_n fell or at its first two reg_clk edges is for an access that the
  // core performed before the reset.
  function automatic bit acked_ahead(input bit acked, input realtime ack_time, input realtime fall);
    return acked && (ack_time < fall || ack_time <= core_reset_last_ack);
  endfunction

  // register port monitor
  bit monitors_on = 1'b0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rises++;
    if (monitors_on) begin
      if (core_in_reset() && $realtime > core_reset_last_ack) begin
        fail($sformatf("reg_ack rose after the second reg_clk edge of rst_n (addr %h, rst_n fell at %0.3f ns)",
                       reg_addr, core_reset_fall));
      end
      if (port_in_reset()) begin
        fail("reg_ack rose while reg_rst_n was low");
      end
      if (!reg_req) begin
        fail("reg_ack rose without reg_req");
      end
    end
  end

  always @(negedge port_clock) begin
    if (monitors_on) begin
      if (!reg_ack && reg_rdata != 32'h0) begin
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      end
      if (port_in_reset() && reg_ack) begin
        fail("reg_ack high while reg_rst_n is low");
      end
    end
  end

  // output stream structure
  int out_beats = 0;
  bit out_gap = 1'b0;
  longint out_row_first = 0;
  longint row_cycles = 0;
  int rows_seen = 0;

  always @(negedge core_clock) begin
    if (!monitors_on || !rst_n) begin
      if (monitors_on && core_in_reset() && (pix_out_valid || pix_out_sof || pix_out_sol || pix_out_data != 0)) begin
        fail("pix_out not 0 while rst_n is low");
      end
      out_beats = 0;
    end else if (pix_out_valid) begin
      if (pix_out_sof && !pix_out_sol) begin
        fail("pix_out_sof without pix_out_sol");
      end
      if (pix_out_sol) begin
        if (out_beats != 0) begin
          fail($sformatf("output row cut after %0d beats", out_beats));
        end
        out_beats = 1;
        out_gap = 1'b0;
        out_row_first = edges;
      end else if (out_beats == 0) begin
        fail("output beat outside a row");
      end else begin
        out_beats++;
      end
      if (out_beats == ROW_BEATS) begin
        rows_seen++;
        if (edges - out_row_first + 1 > row_cycles) begin
          row_cycles = edges - out_row_first + 1;
        end
        out_beats = 0;
      end
    end else begin
      if (pix_out_sof || pix_out_sol || pix_out_data != 32'h0) begin
        fail($sformatf("pix_out sof %b sol %b data %h while pix_out_valid is low", pix_out_sof, pix_out_sol,
                       pix_out_data));
      end
      if (out_beats != 0 && !out_gap) begin
        fail($sformatf("gap in output row after %0d beats", out_beats));
        out_gap = 1'b1;
      end
    end
  end

  // case contents
  typedef struct {
    longint cycle;
    int count;
    bit sof;
    bit sol;
    logic [31:0] key;
  } burst_t;

  typedef struct {
    longint cycle;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
  } access_t;

  typedef struct {
    longint cycle;
    bit sof;
    logic [31:0] crc;
  } out_row_t;

  burst_t bursts[$];
  access_t setup_writes[$];
  access_t accesses[$];
  out_row_t rows[$];
  longint end_cycle;
  int case_reach;
  string fields[$];

  // expected output rows
  bit rows_checked = 1'b0;
  bit row_active = 1'b0;
  int next_row = 0;
  int row_beat = 0;
  logic [31:0] row_crc;
  longint in_row_start[longint];
  longint out_row_start[longint];
  int in_frame = -1;
  int in_row = 0;
  int out_frame = -1;
  int out_row = 0;

  always @(negedge core_clock) begin
    longint cycle;
    cycle = case_cycle();
    if (rows_checked && rst_n) begin
      if (!row_active && next_row < rows.size() && case_started && cycle == rows[next_row].cycle) begin
        row_active = 1'b1;
        row_beat = 0;
        row_crc = 32'hFFFFFFFF;
        if (rows[next_row].sof) begin
          out_frame++;
          out_row = 0;
        end else begin
          out_row++;
        end
        out_row_start[out_frame * 256 + out_row] = cycle;
      end
      if (row_active) begin
        if (!pix_out_valid) begin
          fail($sformatf("row at cycle %0d: beat %0d missing at cycle %0d", rows[next_row].cycle, row_beat, cycle));
        end else begin
          if (pix_out_sol != (row_beat == 0)) begin
            fail($sformatf("row at cycle %0d: beat %0d has sol %b", rows[next_row].cycle, row_beat, pix_out_sol));
          end
          if (pix_out_sof != (row_beat == 0 && rows[next_row].sof)) begin
            fail($sformatf("row at cycle %0d: beat %0d has sof %b", rows[next_row].cycle, row_beat, pix_out_sof));
          end
        end
        row_crc = crc_step(row_crc, pix_out_data);
        row_beat++;
        if (row_beat == ROW_BEATS) begin
          if (~row_crc != rows[next_row].crc) begin
            fail($sformatf("row at cycle %0d: crc expected %h got %h", rows[next_row].cycle, rows[next_row].crc,
                           ~row_crc));
          end
          row_active = 1'b0;
          next_row++;
        end
      end else if (pix_out_valid) begin
        if (next_row < rows.size()) begin
          fail($sformatf("unexpected output beat at cycle %0d (sof %b sol %b data %h), next row due at cycle %0d",
                         cycle, pix_out_sof, pix_out_sol, pix_out_data, rows[next_row].cycle));
        end else begin
          fail($sformatf("unexpected output beat at cycle %0d (sof %b sol %b data %h)", cycle, pix_out_sof, pix_out_sol,
                         pix_out_data));
        end
      end
    end
  end

  // beat trace for netlist comparison
  bit trace_on = 1'b0;

  always @(negedge core_clock) begin
    if (trace_on && case_started && pix_out_valid) begin
      $display("TRACE %0d %b %b %h", case_cycle(), pix_out_sof, pix_out_sol, pix_out_data);
    end
  end

  // case file reader
  function automatic bit parse_number(input string text, output logic [63:0] value);
    int first;
    int base;
    byte character;
    int digit;
    value = '0;
    first = 0;
    base = 10;
    if (text.len() == 0) begin
      return 1'b0;
    end
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
      first = 2;
      base = 16;
    end
    for (int i = first; i < text.len(); i++) begin
      character = text.getc(i);
      if (character >= "0" && character <= "9") begin
        digit = character - "0";
      end else if (base == 16 && character >= "a" && character <= "f") begin
        digit = character - "a" + 10;
      end else if (base == 16 && character >= "A" && character <= "F") begin
        digit = character - "A" + 10;
      end else begin
        return 1'b0;
      end
      value = value * base + 64'(digit);
    end
    return 1'b1;
  endfunction

  function automatic void split_fields(input string line);
    string word;
    byte character;
    fields.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == "#") begin
        break;
      end
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0) begin
          fields.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) begin
      fields.push_back(word);
    end
  endfunction

  task automatic load_case(input string path);
    int file;
    int line_number;
    string line;
    logic [63:0] value[6];
    bit ok;
    bit seen_setup_end;
    bit seen_end;
    string kind;
    int expected_fields;

    bursts.delete();
    setup_writes.delete();
    accesses.delete();
    rows.delete();
    end_cycle = -1;
    case_reach = -1;
    seen_setup_end = 1'b0;
    seen_end = 1'b0;
    line_number = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end

    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      line_number++;
      split_fields(line);
      if (fields.size() == 0) begin
        continue;
      end
      kind = fields[0];
      if (kind == "C") begin
        continue;
      end
      case (kind)
        "R": expected_fields = 2;
        "W": expected_fields = 3;
        "Z": expected_fields = 1;
        "B": expected_fields = 6;
        "A": expected_fields = 4;
        "Q": expected_fields = 5;
        "O": expected_fields = 4;
        "E": expected_fields = 2;
        default: expected_fields = -1;
      endcase
      ok = (expected_fields == fields.size());
      for (int i = 1; ok && i < fields.size(); i++) begin
        ok = parse_number(fields[i], value[i]);
      end
      if (ok && kind == "W" && seen_setup_end) begin
        ok = 1'b0;
      end
      if (ok && (kind == "B" || kind == "A" || kind == "Q" || kind == "O" || kind == "E") && !seen_setup_end) begin
        ok = 1'b0;
      end
      if (!ok || seen_end) begin
        fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
        finish_run();
        return;
      end
      case (kind)
        "R": case_reach = int'(value[1]);
        "W": setup_writes.push_back('{cycle: 0, write: 1'b1, addr: value[1][15:0], data: value[2][31:0], mask: '0});
        "Z": seen_setup_end = 1'b1;
        "B": bursts.push_back('{cycle: longint'(value[1]), count: int'(value[2]), sof: value[3][0], sol: value[4][0],
                                key: value[5][31:0]});
        "A": accesses.push_back('{cycle: longint'(value[1]), write: 1'b1, addr: value[2][15:0], data: value[3][31:0],
                                  mask: '0});
        "Q": accesses.push_back('{cycle: longint'(value[1]), write: 1'b0, addr: value[2][15:0], data: value[3][31:0],
                                  mask: value[4][31:0]});
        "O": rows.push_back('{cycle: longint'(value[1]), sof: value[2][0], crc: value[3][31:0]});
        "E": begin
          end_cycle = longint'(value[1]);
          seen_end = 1'b1;
        end
        default: ;
      endcase
    end
    $fclose(file);

    if (!seen_end) begin
      fail($sformatf("%s has no end line", path));
      finish_run();
      return;
    end
    for (int i = 1; i < bursts.size(); i++) begin
      if (bursts[i].cycle < bursts[i - 1].cycle + bursts[i - 1].count) begin
        fail($sformatf("%s: burst at cycle %0d overlaps the one before", path, bursts[i].cycle));
        finish_run();
        return;
      end
    end
    for (int i = 1; i < rows.size(); i++) begin
      if (rows[i].cycle < rows[i - 1].cycle + ROW_BEATS) begin
        fail($sformatf("%s: output row at cycle %0d overlaps the one before", path, rows[i].cycle));
        finish_run();
        return;
      end
    end
    for (int i = 1; i < accesses.size(); i++) begin
      if (accesses[i].cycle < accesses[i - 1].cycle) begin
        fail($sformatf("%s: access at cycle %0d out of order", path, accesses[i].cycle));
        finish_run();
        return;
      end
    end
    $display("case %s: reach %0d, %0d setup writes, %0d bursts, %0d accesses, %0d output rows, end at cycle %0d", path,
             case_reach, setup_writes.size(), bursts.size(), accesses.size(), rows.size(), end_cycle);
  endtask

  // register port master
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    realtime raise_time;
    realtime ack_time;
    realtime done_time;
    bit acked;
    bit aborted;
  } transfer_t;

  // Scramble the bus while reg_req is low, to catch a front end that reads it live instead of
  // from its holding registers.
  task automatic scramble_port_bus();
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic port_transfer(inout transfer_t transfer, input int hold_cycles);
    int waited;
    transfer.acked = 1'b0;
    transfer.aborted = 1'b0;
    transfer.rdata = '0;
    transfer.ack_time = -1.0;

    @(negedge port_clock);
    while (!reg_rst_n) begin
      @(negedge port_clock);
    end
    reg_we = transfer.write;
    reg_addr = transfer.addr;
    reg_wdata = transfer.write ? transfer.wdata : $urandom;
    reg_req = 1'b1;
    transfer.raise_time = $realtime;

    // request phase
    waited = 0;
    forever begin
      @(negedge port_clock);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        transfer.aborted = 1'b1;
        transfer.done_time = $realtime;
        @(negedge port_clock);
        scramble_port_bus();
        return;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for %s of %h", transfer.write ? "write" : "read", transfer.addr));
        reg_req = 1'b0;
        transfer.aborted = 1'b1;
        transfer.done_time = $realtime;
        return;
      end
    end
    transfer.acked = 1'b1;
    transfer.ack_time = ack_rise_time;
    transfer.rdata = reg_rdata;
    if (transfer.write && reg_rdata != 32'h0) begin
      fail($sformatf("write of %h returned reg_rdata %h", transfer.addr, reg_rdata));
    end

    // acknowledged, held for a while
    for (int i = 0; i < hold_cycles; i++) begin
      @(negedge port_clock);
      if (!reg_rst_n) begin
        break;
      end
      if (!reg_ack || reg_rdata != transfer.rdata) begin
        fail($sformatf("acknowledged %s of %h changed before reg_req fell: ack %b rdata %h, was %h",
                       transfer.write ? "write" : "read", transfer.addr, reg_ack, reg_rdata, transfer.rdata));
      end
    end
    reg_req = 1'b0;

    // release phase
    waited = 0;
    forever begin
      @(negedge port_clock);
      if (waited == 0) begin
        scramble_port_bus();
      end
      if (!reg_rst_n || !reg_ack) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_ack stuck high after %s of %h", transfer.write ? "write" : "read", transfer.addr));
        break;
      end
    end
    transfer.done_time = $realtime;
  endtask

  task automatic port_write(input logic [15:0] addr, input logic [31:0] data);
    transfer_t transfer;
    transfer.write = 1'b1;
    transfer.addr = addr;
    transfer.wdata = data;
    port_transfer(transfer, 0);
  endtask

  task automatic port_read(input logic [15:0] addr, output logic [31:0] data);
    transfer_t transfer;
    transfer.write = 1'b0;
    transfer.addr = addr;
    transfer.wdata = '0;
    port_transfer(transfer, 0);
    data = transfer.rdata;
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    port_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %h gave %h, expected %h under mask %h", what, addr, data, expected, mask));
    end
  endtask

  // pixel input
  task automatic drive_idle();
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_sol = 1'b0;
    pix_in_data = '0;
  endtask

  task automatic drive_beat(input bit sof, input bit sol, input logic [31:0] data);
    pix_in_valid = 1'b1;
    pix_in_sof = sof;
    pix_in_sol = sol;
    pix_in_data = data;
  endtask

  task automatic send_beat(input bit sof, input bit sol, input logic [31:0] data);
    @(negedge core_clock);
    drive_beat(sof, sol, data);
    @(negedge core_clock);
    drive_idle();
  endtask

  // case execution
  bit case_cut = 1'b0;

  task automatic drive_case_input();
    int index;
    int beat;
    longint cycle;
    index = 0;
    beat = 0;
    while (index < bursts.size()) begin
      @(negedge core_clock);
      if (case_cut) begin
        break;
      end
      cycle = case_cycle();
      if (beat > 0 || cycle == bursts[index].cycle) begin
        drive_beat(beat == 0 && bursts[index].sof, beat == 0 && bursts[index].sol, beat_word(bursts[index].key, beat));
        if (beat == 0 && bursts[index].sof) begin
          in_frame++;
          in_row = 0;
          in_row_start[in_frame * 256 + in_row] = cycle;
        end else if (beat == 0 && bursts[index].sol && in_frame >= 0) begin
          in_row++;
          in_row_start[in_frame * 256 + in_row] = cycle;
        end
        beat++;
        if (beat == bursts[index].count) begin
          index++;
          beat = 0;
        end
      end else begin
        drive_idle();
      end
    end
    @(negedge core_clock);
    drive_idle();
  endtask

  task automatic run_case_accesses();
    transfer_t transfer;
    foreach (accesses[i]) begin
      while (!case_cut && case_cycle() < accesses[i].cycle) begin
        @(negedge core_clock);
      end
      if (case_cut) begin
        break;
      end
      transfer.write = accesses[i].write;
      transfer.addr = accesses[i].addr;
      transfer.wdata = accesses[i].data;
      port_transfer(transfer, 0);
      if (!transfer.acked) begin
        fail($sformatf("access at cycle %0d to %h not acknowledged", accesses[i].cycle, accesses[i].addr));
      end else if (!accesses[i].write && (transfer.rdata & accesses[i].mask) != accesses[i].data) begin
        fail($sformatf("read at cycle %0d of %h: expected %h under mask %h, got %h", accesses[i].cycle,
                       accesses[i].addr, accesses[i].data, accesses[i].mask, transfer.rdata));
      end
    end
  endtask

  task automatic start_case();
    rows_checked = 1'b0;
    row_active = 1'b0;
    next_row = 0;
    case_cut = 1'b0;
    case_started = 1'b0;
    in_frame = -1;
    out_frame = -1;
    in_row_start.delete();
    out_row_start.delete();
    rows_checked = 1'b1;
  endtask

  task automatic run_case_setup();
    foreach (setup_writes[i]) begin
      port_write(setup_writes[i].addr, setup_writes[i].data);
    end
    repeat (64) begin
      @(posedge core_clock);
    end
    @(negedge core_clock);
    origin = edges + 1;
    case_started = 1'b1;
  endtask

  task automatic run_case(input string path);
    load_case(path);
    deadline = $realtime + setup_writes.size() * 2000.0 + (end_cycle + 4000) * cycle_ns + accesses.size() * 2000.0;
    start_case();
    run_case_setup();
    fork
      drive_case_input();
      run_case_accesses();
      begin
        while (case_cycle() < end_cycle) begin
          @(negedge core_clock);
        end
      end
    join
    if (row_active || next_row != rows.size()) begin
      fail($sformatf("%s: %0d of %0d output rows seen by cycle %0d", path, next_row, rows.size(), end_cycle));
    end
  endtask

  // figures
  task automatic print_figures();
    longint latency;
    latency = -1;
    foreach (out_row_start[key]) begin
      if (in_row_start.exists(key + 3) && (key % 256) + 3 < 256) begin
        if (out_row_start[key] - in_row_start[key + 3] > latency) begin
          latency = out_row_start[key] - in_row_start[key + 3];
        end
      end
    end
    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency < 0 || row_cycles == 0) begin
      fail("no output rows to measure");
    end
  endtask

  // resets
  task automatic pulse_core_reset();
    core_reset_fall = $realtime;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic pulse_port_reset();
    port_reset_fall = $realtime;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    reg_rst_n = 1'b1;
  endtask

  logic [31:0] staging_model[16];

  task automatic power_on_reset();
    #1.0;
    core_reset_fall = $realtime;
    port_reset_fall = $realtime;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int i = 0; i < 16; i++) begin
      staging_model[i] = 32'h0;
    end
    #60.0;
    monitors_on = 1'b1;
    fork
      begin
        #(random_time(150.0, 260.0));
        rst_n = 1'b1;
      end
      begin
        #(random_time(150.0, 260.0));
        reg_rst_n = 1'b1;
      end
    join
    read_expect(ADDR_ID, ID_VALUE, '1, "ID after power-on reset");
    read_expect(ADDR_STATUS, 32'h1, 32'h1FF, "STATUS after power-on reset");
  endtask

  task automatic fill_staging();
    for (int i = 0; i < 16; i++) begin
      staging_model[i] = $urandom;
      port_write(staging_address(i), staging_model[i]);
    end
  endtask

  task automatic check_staging(input int skip, input string what);
    for (int i = 0; i < 16; i++) begin
      if (i != skip) begin
        read_expect(staging_address(i), staging_model[i], '1, what);
      end
    end
  endtask

  // reg_rst_n in each cycle of a transfer
  task automatic test_port_reset();
    transfer_t transfer;
    int length;
    int target;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] status;
    realtime fall;
    realtime latency;
    realtime delay;
    bit seen;

    deadline = $realtime + 50000.0;
    port_write(ADDR_CTRL, 32'h1);
    port_write(ADDR_KERNEL, 32'h123);
    send_beat(1'b1, 1'b1, 32'h1);
    send_beat(1'b0, 1'b0, 32'h2);
    send_beat(1'b0, 1'b1, 32'h3);
    send_beat(1'b1, 1'b1, 32'h4);
    send_beat(1'b1, 1'b1, 32'h5);
    read_expect(ADDR_STATUS, 32'hA2, 32'h1FF, "STATUS with KERNEL_BUSY, ERR_SHORT and ERR_SOF set");
    fill_staging();

    // undisturbed transfers
    latency = 0.0;
    for (int i = 0; i < 40; i++) begin
      transfer.write = 1'b1;
      transfer.addr = staging_address(0);
      transfer.wdata = staging_model[0];
      port_transfer(transfer, 0);
      if (transfer.ack_time - transfer.raise_time > latency) begin
        latency = transfer.ack_time - transfer.raise_time;
      end
      #(random_time(0.0, 40.0));
    end
    length = int'((transfer.done_time - transfer.raise_time) / REG_PERIOD) + 2;
    $display("register transfer spans %0d reg_clk cycles, reg_ack after at most %0.1f ns", length - 2, latency);

    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= 3 * length; offset++) begin
          deadline = $realtime + 50000.0;
          target = (offset * 5 + kind) % 16;
          old_value = staging_model[target];
          case (kind)
            0: begin
              transfer.write = 1'b1;
              transfer.addr = staging_address(target);
              transfer.wdata = $urandom | 32'h0000_00A2;
            end
            1: begin
              transfer.write = 1'b1;
              transfer.addr = ADDR_STATUS;
              transfer.wdata = 32'h80;
            end
            default: begin
              transfer.write = 1'b0;
              transfer.addr = staging_address(target);
              transfer.wdata = '0;
            end
          endcase

          fork
            port_transfer(transfer, $urandom_range(2, 0));
            begin
              @(posedge reg_req);
              #(offset * REG_PERIOD / 3.0 + random_time(0.2, REG_PERIOD / 3.0 - 0.2));
              fall = $realtime;
              pulse_port_reset();
            end
          join

          // A reset within two reg_clk periods of the latest acknowledge must find the access performed,
          // because the completion level crosses two flops before reg_ack rises.
          delay = fall - transfer.raise_time;
          seen = !transfer.acked && delay > latency - 2.0 * REG_PERIOD + 1.0;

          // first access after release
          port_read(staging_address(target), data);
          if (kind == 0 && seen && data != transfer.wdata) begin
            fail($sformatf("reg_rst_n %0.1f ns after reg_req: write of %h done in the core was lost, read %h, wrote %h",
                           delay, transfer.addr, data, transfer.wdata));
          end
          if (kind == 0) begin
            if (transfer.acked && transfer.ack_time < fall && data != transfer.wdata) begin
              fail($sformatf("reg_rst_n %0.1f ns after reg_req: acknowledged write of %h lost, read %h, wrote %h",
                             delay, transfer.addr, data, transfer.wdata));
            end else if (data != transfer.wdata && data != old_value) begin
              fail($sformatf("reg_rst_n %0.1f ns after reg_req: write of %h landed mixed, read %h, old %h, new %h",
                             delay, transfer.addr, data, old_value, transfer.wdata));
            end
            staging_model[target] = data;
          end else if (data != staging_model[target]) begin
            fail($sformatf("reg_rst_n %0.1f ns after reg_req: first read after reset of %h gave %h, expected %h",
                           delay, staging_address(target), data, staging_model[target]));
          end
          if (kind == 2 && transfer.acked && transfer.rdata != staging_model[target]) begin
            fail($sformatf("reg_rst_n %0.1f ns after reg_req: acknowledged read of %h gave %h, expected %h",
                           delay, transfer.addr, transfer.rdata, staging_model[target]));
          end

          check_staging(target, $sformatf("staging after reg_rst_n %0.1f ns into a transfer", delay));
          read_expect(ADDR_CTRL, 32'h1, '1, $sformatf("CTRL after reg_rst_n %0.1f ns into a transfer", delay));
          port_read(ADDR_STATUS, status);
          if ((status & 32'h17F) != 32'h22) begin
            fail($sformatf("STATUS after reg_rst_n %0.1f ns into a transfer is %h, bits other than ERR_SOF changed",
                           delay, status));
          end
          if (kind == 1 && (seen || transfer.acked && transfer.ack_time < fall) && status[7]) begin
            fail($sformatf("reg_rst_n %0.1f ns after reg_req: clear of ERR_SOF completed in the core did not land",
                           delay));
          end
          if (kind != 1 && !status[7]) begin
            fail($sformatf("STATUS.ERR_SOF cleared by reg_rst_n %0.1f ns after reg_req", delay));
          end
          if (!status[7]) begin
            send_beat(1'b1, 1'b1, $urandom);
            read_expect(ADDR_STATUS, 32'hA2, 32'h1FF, "STATUS after ERR_SOF is raised again");
          end
        end
      end
    end

    // Drop the open frame with a one-beat row, because a sof into an open frame raises ERR_SOF.
    send_beat(1'b0, 1'b1, $urandom);
  endtask

  // rst_n in each cycle of a transfer
  int acked_before_reset = 0;

  task automatic core_reset_sequence(input int offset, input int target, input bit apply_reset);
    transfer_t first;
    transfer_t second;
    transfer_t third;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] ctrl_expected;
    realtime fall;

    value = $urandom | 32'h100;
    first.write = 1'b1;
    first.addr = staging_address(target);
    first.wdata = value;
    second.write = 1'b0;
    second.addr = staging_address(target);
    second.wdata = '0;
    third.write = 1'b1;
    third.addr = ADDR_CTRL;
    third.wdata = 32'h1;

    fork
      begin
        port_transfer(first, $urandom_range(4, 0));
        port_transfer(second, $urandom_range(4, 0));
        port_transfer(third, $urandom_range(4, 0));
      end
      begin
        if (apply_reset) begin
          @(posedge reg_req);
          #(offset * period_ns + random_time(0.2, period_ns - 0.2));
          fall = $realtime;
          pulse_core_reset();
        end
      end
    join

    if (!apply_reset) begin
      return;
    end
    if (!first.acked || !second.acked || !third.acked) begin
      fail($sformatf("rst_n at offset %0d: a transfer was not acknowledged", offset));
    end
    expected = acked_ahead(first.acked, first.ack_time, fall) ? 32'h0 : value;
    acked_before_reset += acked_ahead(first.acked, first.ack_time, fall) ? 1 : 0;
    ctrl_expected = acked_ahead(third.acked, third.ack_time, fall) ? 32'h0 : 32'h1;
    if (acked_ahead(second.acked, second.ack_time, fall) && second.rdata != value) begin
      fail($sformatf("rst_n at offset %0d: read acknowledged before reset gave %h, expected %h", offset, second.rdata,
                     value));
    end
    if (!acked_ahead(second.acked, second.ack_time, fall) && second.rdata != expected) begin
      fail($sformatf("rst_n at offset %0d: read performed after reset gave %h, expected %h", offset, second.rdata,
                     expected));
    end
    read_expect(staging_address(target), expected, '1,
                $sformatf("staging write with rst_n at offset %0d (ack %0.1f, reset %0.1f)", offset, first.ack_time,
                          fall));
    read_expect(ADDR_CTRL, ctrl_expected, '1,
                $sformatf("CTRL write with rst_n at offset %0d (ack %0.1f, reset %0.1f)", offset, third.ack_time,
                          fall));
    read_expect(ADDR_STATUS, ctrl_expected ^ 32'h1, 32'h1FF, $sformatf("STATUS after rst_n at offset %0d", offset));
    read_expect(ADDR_FRAMES, 32'h0, '1, $sformatf("FRAMES after rst_n at offset %0d", offset));
  endtask

  // rst_n close to the acknowledge of a read
  function automatic longint common_multiple(input longint first, input longint second);
    longint a;
    longint b;
    longint rest;
    a = first;
    b = second;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return first / a * second;
  endfunction

  // Each trial starts a whole number of common clk and reg_clk periods after the undisturbed read,
  // so the phase of the clocks repeats and the edge that would acknowledge the read is known. A
  // last undisturbed read confirms that the edge did not move.
  task automatic core_reset_near_ack();
    real offsets[11] = '{1.0, 5.0, 12.5, 20.0, 24.0, 26.0, 37.0, 49.0, 51.0, 60.0, 80.0};
    transfer_t transfer;
    logic [15:0] addr;
    logic [31:0] value;
    longint clk_ps;
    longint reg_ps;
    realtime start;
    realtime common;
    realtime anchor;
    realtime latency;
    realtime due;
    realtime fall;
    realtime rise;
    real offset;
    bit reset;
    bit early;
    bit on_edge;
    int rises;
    int kept;
    string what;

    // clock periods as simulated
    @(posedge core_clock);
    start = $realtime;
    @(posedge core_clock);
    clk_ps = longint'(($realtime - start) * 1000.0);
    @(posedge port_clock);
    start = $realtime;
    @(posedge port_clock);
    reg_ps = longint'(($realtime - start) * 1000.0);
    common = real'(common_multiple(clk_ps, reg_ps)) / 1000.0;
    if (common > 100000.0) begin
      fail($sformatf("clk at %0d ps and reg_clk at %0d ps repeat their phase only every %0.1f ns", clk_ps, reg_ps,
                     common));
      return;
    end

    addr = staging_address(5);
    anchor = $realtime;
    latency = 0.0;
    kept = 0;
    for (int trial = 0; trial <= $size(offsets) + 1; trial++) begin
      deadline = $realtime + common + 50000.0;
      reset = (trial > 0 && trial <= $size(offsets));
      offset = reset ? offsets[trial - 1] : 0.0;
      value = beat_word(32'h5EED0000, trial) | 32'h01010101;
      port_write(addr, value);
      while (anchor < $realtime + 100.0) begin
        anchor += common;
      end
      #(anchor - $realtime);

      transfer.write = 1'b0;
      transfer.addr = addr;
      transfer.wdata = '0;
      rises = ack_rises;
      fall = -1.0;
      rise = -1.0;
      fork
        port_transfer(transfer, 0);
        if (reset) begin
          #(latency - offset);
          fall = $realtime;
          pulse_core_reset();
          rise = $realtime;
        end
      join
      repeat (8) begin
        @(negedge port_clock);
      end
      if (ack_rises - rises != 1) begin
        fail($sformatf("read of %h with rst_n %0.1f ns before its acknowledge edge: %0d acknowledges", addr, offset,
                       ack_rises - rises));
      end

      // undisturbed reads
      due = anchor + latency;
      if (!reset) begin
        if (transfer.rdata != value) begin
          fail($sformatf("undisturbed read of %h gave %h, expected %h", addr, transfer.rdata, value));
        end
        if (trial == 0) begin
          latency = transfer.ack_time - anchor;
          if (!transfer.acked || latency < offsets[$size(offsets) - 1] + 1.0) begin
            fail($sformatf("undisturbed read of %h acknowledged %0.3f ns after its start, too early to place rst_n",
                           addr, latency));
            return;
          end
        end else if (transfer.ack_time > due + 0.001 || transfer.ack_time < due - 0.001) begin
          fail($sformatf("undisturbed read of %h acknowledged at %0.3f ns, expected %0.3f ns as the clocks repeat",
                         addr, transfer.ack_time, due));
        end
        continue;
      end

      // Before the second edge the front end cannot see the reset, so a read that the undisturbed
      // run acknowledged at that edge is acknowledged there with its data.
      what = $sformatf("read of %h with rst_n %0.1f ns before its acknowledge edge at %0.3f ns", addr, offset, due);
      early = acked_ahead(transfer.acked, transfer.ack_time, fall);
      on_edge = early && transfer.ack_time < due + 0.001 && transfer.ack_time > due - 0.001;
      kept += early ? 1 : 0;
      if (early && transfer.rdata != value) begin
        fail($sformatf("%s: acknowledged at %0.3f ns ahead of the reset with %h, expected %h", what,
                       transfer.ack_time, transfer.rdata, value));
      end
      if (!early && (transfer.ack_time < rise || transfer.rdata != 32'h0)) begin
        fail($sformatf("%s: acknowledged at %0.3f ns with %h, expected after rst_n rose at %0.3f ns with 0", what,
                       transfer.ack_time, transfer.rdata, rise));
      end
      if (offset < 2.0 * REG_PERIOD && !on_edge) begin
        fail($sformatf("%s: acknowledged at %0.3f ns with %h, expected at that edge with %h", what, transfer.ack_time,
                       transfer.rdata, value));
      end
      if (offset > 2.0 * REG_PERIOD && transfer.ack_time < rise) begin
        fail($sformatf("%s: acknowledged at %0.3f ns, before rst_n rose at %0.3f ns", what, transfer.ack_time, rise));
      end
      if (!early && transfer.ack_time > rise + 12.0 * REG_PERIOD) begin
        fail($sformatf("%s: acknowledged at %0.3f ns, more than 12 reg_clk edges after rst_n rose at %0.3f ns", what,
                       transfer.ack_time, rise));
      end
      read_expect(addr, 32'h0, '1, $sformatf("staging after %s", what));
    end
    $display("read acknowledged %0.1f ns after its start, and ahead of rst_n in %0d of %0d trials", latency, kept,
             $size(offsets));
  endtask

  task automatic test_core_reset();
    transfer_t transfer;
    realtime start;
    int length;
    int target;
    logic [31:0] value;

    // access right after release
    for (int i = 0; i < 6; i++) begin
      deadline = $realtime + 50000.0;
      target = $urandom_range(15, 0);
      port_write(staging_address(target), $urandom | 32'h1);
      port_write(ADDR_CTRL, 32'h1);
      #(random_time(0.0, 40.0));
      pulse_core_reset();
      read_expect(ADDR_ID, ID_VALUE, '1, "ID read in the first cycle after rst_n");
      value = $urandom;
      port_write(staging_address(target), value);
      read_expect(staging_address(target), value, '1, "staging after rst_n");
      read_expect(ADDR_CTRL, 32'h0, '1, "CTRL after rst_n");
    end

    // sequence length in core cycles
    start = $realtime;
    core_reset_sequence(0, 0, 1'b0);
    length = int'(($realtime - start) / period_ns);
    $display("write, read and CTRL write span %0d core cycles", length);
    pulse_core_reset();

    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset < length; offset++) begin
        deadline = $realtime + 50000.0;
        core_reset_sequence(offset, offset % 16, 1'b1);
      end
    end
    $display("staging write acknowledged ahead of rst_n in %0d of %0d sequences", acked_before_reset, 2 * length);

    core_reset_near_ack();
  endtask

  // mid-frame core reset on a short case
  task automatic cut_case(input string path);
    longint cut;
    longint first;
    longint last;
    bit clear;
    transfer_t transfer;
    realtime fall;
    logic [31:0] value;
    int target;

    load_case(path);
    if (rows.size() == 0) begin
      fail($sformatf("%s has no output rows to cut", path));
      return;
    end
    deadline = $realtime + setup_writes.size() * 2000.0 + (end_cycle + 4000) * cycle_ns + accesses.size() * 2000.0;

    first = rows[0].cycle + 100;
    last = rows[rows.size() - 1].cycle + ROW_BEATS - 100;
    cut = first;
    for (int attempt = 0; attempt < 50; attempt++) begin
      cut = first + longint'($urandom_range(int'(last - first), 0));
      clear = 1'b1;
      foreach (accesses[i]) begin
        if (accesses[i].cycle > cut - 400 && accesses[i].cycle < cut + 100) begin
          clear = 1'b0;
        end
      end
      if (clear) begin
        break;
      end
    end
    if (!clear) begin
      fail($sformatf("%s leaves no cycle for a mid-frame reset clear of register accesses", path));
      return;
    end

    start_case();
    run_case_setup();
    target = $urandom_range(15, 0);
    value = $urandom | 32'h1;
    transfer.write = 1'b1;
    transfer.addr = staging_address(target);
    transfer.wdata = value;
    fork
      drive_case_input();
      run_case_accesses();
      begin
        while (case_cycle() < cut - 20) begin
          @(negedge core_clock);
        end
        port_transfer(transfer, $urandom_range(3, 0));
      end
      begin
        while (case_cycle() < cut) begin
          @(negedge core_clock);
        end
        #(random_time(0.2, period_ns - 0.2));
        $display("core reset at cycle %0d of the case, %0d beats into an output row", cut, out_beats);
        rows_checked = 1'b0;
        case_cut = 1'b1;
        fall = $realtime;
        pulse_core_reset();
      end
    join

    // nothing may leave after the reset
    rows.delete();
    row_active = 1'b0;
    next_row = 0;
    rows_checked = 1'b1;
    read_expect(staging_address(target), acked_ahead(transfer.acked, transfer.ack_time, fall) ? 32'h0 : value, '1,
                "staging write in flight at a mid-frame rst_n");
    read_expect(ADDR_CTRL, 32'h0, '1, "CTRL after mid-frame rst_n");
    read_expect(ADDR_STATUS, 32'h1, 32'h1FF, "STATUS after mid-frame rst_n");
    read_expect(ADDR_FRAMES, 32'h0, '1, "FRAMES after mid-frame rst_n");
    repeat (1200) begin
      @(negedge core_clock);
    end
  endtask

  // random traffic
  function automatic bit is_staging(input logic [15:0] addr);
    return (addr[15:4] == 12'h001 || addr[15:4] == 12'h002) && addr[3] == 1'b0;
  endfunction

  function automatic int staging_index(input logic [15:0] addr);
    return addr[5] * 8 + addr[2:0];
  endfunction

  bit traffic_on = 1'b0;
  transfer_t last_transfer;
  int resets_in_flight = 0;

  task automatic random_pixel_traffic();
    int length;
    int beat;
    bit frame_open;
    frame_open = 1'b0;
    while (traffic_on) begin
      case ($urandom_range(31, 0))
        0: length = $urandom_range(511, 1);
        1: length = $urandom_range(530, 513);
        default: length = ROW_BEATS;
      endcase
      beat = 0;
      while (traffic_on && beat < length) begin
        @(negedge core_clock);
        if ($urandom_range(31, 0) == 0) begin
          drive_idle();
        end else begin
          drive_beat(beat == 0 && ($urandom_range(15, 0) == 0 || !frame_open), beat == 0, $urandom);
          frame_open = 1'b1;
          beat++;
        end
      end
      @(negedge core_clock);
      drive_idle();
      repeat ($urandom_range(3, 0) == 0 ? $urandom_range(60, 1) : 0) begin
        @(negedge core_clock);
      end
    end
    drive_idle();
  endtask

  task automatic random_port_traffic();
    int choice;
    int target;
    transfer_t transfer;
    while (traffic_on) begin
      choice = $urandom_range(19, 0);
      target = $urandom_range(15, 0);
      transfer.write = 1'b0;
      transfer.wdata = $urandom;
      if (choice < 8) begin
        transfer.write = 1'b1;
        transfer.addr = staging_address(target);
      end else if (choice < 12) begin
        transfer.addr = staging_address(target);
      end else if (choice < 14) begin
        transfer.write = 1'b1;
        transfer.addr = ADDR_CTRL;
        transfer.wdata = ($urandom_range(3, 0) != 0) ? 32'h1 : 32'(1 << $urandom_range(2, 0));
      end else if (choice == 14) begin
        transfer.write = 1'b1;
        transfer.addr = ADDR_STATUS;
      end else if (choice == 15) begin
        transfer.write = 1'($urandom);
        transfer.addr = ADDR_KERNEL + 16'($urandom_range(16'h7FF, 0));
      end else if (choice == 16) begin
        transfer.addr = ADDR_ID;
      end else if (choice == 17) begin
        transfer.addr = ADDR_FRAMES;
      end else begin
        transfer.write = 1'($urandom);
        transfer.addr = 16'h0028 + 16'($urandom_range(16'h0FD7, 0));
      end
      last_transfer = transfer;
      last_transfer.done_time = 1.0e12;
      port_transfer(transfer, $urandom_range(2, 0));
      last_transfer = transfer;

      // checks of transfers clear of any reset
      if (transfer.acked && traffic_on) begin
        if (transfer.write && is_staging(transfer.addr)) begin
          staging_model[staging_index(transfer.addr)] = transfer.wdata;
        end
        if (!transfer.write) begin
          if (is_staging(transfer.addr) && transfer.rdata != staging_model[staging_index(transfer.addr)]) begin
            fail($sformatf("random traffic: staging %h read %h, expected %h", transfer.addr, transfer.rdata,
                           staging_model[staging_index(transfer.addr)]));
          end
          if (transfer.addr == ADDR_ID && transfer.rdata != ID_VALUE) begin
            fail($sformatf("random traffic: ID read %h", transfer.rdata));
          end
          if (transfer.addr >= 16'h1000 && transfer.addr < 16'h1800 && transfer.rdata[31:24] != 8'h0) begin
            fail($sformatf("random traffic: kernel read of %h gave %h", transfer.addr, transfer.rdata));
          end
          if (transfer.addr >= 16'h0028 && transfer.addr < 16'h1000 && transfer.rdata != 32'h0) begin
            fail($sformatf("random traffic: unmapped read of %h gave %h", transfer.addr, transfer.rdata));
          end
        end
      end
      repeat ($urandom_range(8, 0)) begin
        @(negedge port_clock);
      end
    end
  endtask

  // reset kinds: 0 reg_rst_n alone, 1 rst_n alone, 2 both
  task automatic random_reset_trial(input int kind);
    realtime fall;
    transfer_t pending;
    bit in_flight;
    logic [31:0] data;
    logic [31:0] ctrl;
    logic [31:0] ctrl_mask;
    int index;
    string name;

    name = (kind == 0) ? "reg_rst_n" : (kind == 1) ? "rst_n" : "rst_n and reg_rst_n";
    deadline = $realtime + 100000.0;
    rows_checked = 1'b0;
    if ($urandom_range(3, 0) != 0) begin
      port_write(ADDR_CTRL, 32'h1);
    end
    last_transfer.aborted = 1'b0;
    last_transfer.done_time = 0.0;
    traffic_on = 1'b1;
    fork
      random_pixel_traffic();
      random_port_traffic();
      begin
        #(random_time(2000.0, 40000.0));
        traffic_on = 1'b0;
        fall = $realtime;
        if (kind == 0) begin
          pulse_port_reset();
        end else if (kind == 1) begin
          pulse_core_reset();
        end else begin
          fork
            pulse_port_reset();
            pulse_core_reset();
          join
        end
      end
    join

    pending = last_transfer;
    in_flight = pending.aborted || pending.done_time > fall;
    resets_in_flight += in_flight ? 1 : 0;
    index = staging_index(pending.addr);

    // first access after release
    read_expect(ADDR_ID, ID_VALUE, '1, $sformatf("ID read right after %s", name));

    if (kind != 0) begin
      for (int i = 0; i < 16; i++) begin
        staging_model[i] = 32'h0;
      end
    end
    if (in_flight && pending.write && is_staging(pending.addr)) begin
      port_read(pending.addr, data);
      if (kind == 0) begin
        if (pending.acked ? data != pending.wdata : (data != pending.wdata && data != staging_model[index])) begin
          fail($sformatf("%s during write of %h: read %h, old %h, new %h, acknowledged %b", name, pending.addr, data,
                         staging_model[index], pending.wdata, pending.acked));
        end
      end else if (acked_ahead(pending.acked, pending.ack_time, fall)) begin
        if (data != 32'h0) begin
          fail($sformatf("%s after acknowledged write of %h: read %h, expected the reset value", name, pending.addr,
                         data));
        end
      end else if (kind == 1 || pending.acked) begin
        if (data != pending.wdata) begin
          fail($sformatf("%s during write of %h: read %h, expected %h once after reset", name, pending.addr, data,
                         pending.wdata));
        end
      end else if (data != pending.wdata && data != 32'h0) begin
        fail($sformatf("%s during write of %h: read %h, expected %h or the reset value", name, pending.addr, data,
                       pending.wdata));
      end
      staging_model[index] = data;
    end
    check_staging(-1, $sformatf("staging after %s", name));

    if (kind != 0) begin
      ctrl = 32'h0;
      ctrl_mask = '1;
      if (in_flight && pending.write && pending.addr == ADDR_CTRL &&
          !acked_ahead(pending.acked, pending.ack_time, fall)) begin
        ctrl_mask = 32'h1;
        if (kind == 1 || pending.acked) begin
          ctrl = pending.wdata & 32'h1;
        end else begin
          ctrl_mask = 32'h0;
        end
      end
      port_read(ADDR_CTRL, data);
      if ((data & ctrl_mask) != (ctrl & ctrl_mask)) begin
        fail($sformatf("CTRL after %s is %h, expected %h", name, data, ctrl));
      end
      read_expect(ADDR_STATUS, {31'h0, !data[0]}, 32'h1FF, $sformatf("STATUS after %s", name));
      read_expect(ADDR_FRAMES, 32'h0, '1, $sformatf("FRAMES after %s", name));

      // nothing may leave after a core reset
      rows.delete();
      row_active = 1'b0;
      next_row = 0;
      rows_checked = 1'b1;
    end
  endtask

  task automatic test_resets();
    for (int trial = 0; trial < 24; trial++) begin
      random_reset_trial(trial % 3);
    end
    $display("24 resets, %0d with a transfer in flight, %0d output rows left", resets_in_flight, rows_seen);
  endtask

  // scan mode
  bit scan_clk_on = 1'b1;

  task automatic timed_write(input int index, input logic [31:0] value, output realtime latency);
    transfer_t transfer;
    transfer.write = 1'b1;
    transfer.addr = staging_address(index);
    transfer.wdata = value;
    port_transfer(transfer, 0);
    staging_model[index] = value;
    latency = transfer.acked ? transfer.ack_time - transfer.raise_time : -1.0;
  endtask

  // Each reset is pulsed with scan_clk stopped. In scan mode the resets bypass their synchronizers,
  // so the registers must clear without a clock edge and the first access after the release must
  // take exactly as long as one with no reset before it.
  task automatic test_scan();
    realtime steady;
    realtime latency;
    string name;

    deadline = $realtime + 100000.0;
    fill_staging();
    port_write(ADDR_CTRL, 32'h1);
    check_staging(-1, "staging on scan_clk");
    read_expect(ADDR_CTRL, 32'h1, '1, "CTRL on scan_clk");
    read_expect(ADDR_STATUS, 32'h0, 32'h1FF, "STATUS with ENABLE set on scan_clk");

    for (int kind = 0; kind < 2; kind++) begin
      name = (kind == 0) ? "reg_rst_n" : "rst_n";

      // Both writes start with the handshake levels settled, so that they take the same time
      repeat (8) begin
        @(negedge scan_clk);
      end
      timed_write(3, $urandom, steady);
      repeat (8) begin
        @(negedge scan_clk);
      end
      scan_clk_on = 1'b0;
      #(SCAN_PERIOD);
      if (kind == 0) begin
        pulse_port_reset();
      end else begin
        pulse_core_reset();
        for (int i = 0; i < 16; i++) begin
          staging_model[i] = 32'h0;
        end
      end
      #(SCAN_PERIOD);
      scan_clk_on = 1'b1;

      timed_write(5, $urandom, latency);
      $display("scan mode: write after %s acknowledged in %0.1f ns, %0.1f ns with no reset before it", name, latency,
               steady);
      if (latency < 0.0 || latency > steady + 1.0 || latency < steady - 1.0) begin
        fail($sformatf("scan mode: first write after %s took %0.1f ns, %0.1f ns without a reset", name, latency,
                       steady));
      end
      check_staging(-1, $sformatf("staging after %s in scan mode", name));
      read_expect(ADDR_CTRL, (kind == 0) ? 32'h1 : 32'h0, '1, $sformatf("CTRL after %s in scan mode", name));
      read_expect(ADDR_STATUS, (kind == 0) ? 32'h0 : 32'h1, 32'h1FF, $sformatf("STATUS after %s in scan mode", name));
    end
  endtask

  // top
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_on = $test$plusargs("trace");
    void'($urandom(seed));
    if (test_name == "reg_reset" || test_name == "core_reset" || test_name == "resets") begin
      reg_phase_ns = random_time(0.5, REG_PERIOD - 0.5);
    end
    $display("test %s, seed %0d, clk period %0.3f ns, reg_clk phase %0.3f ns", test_name, seed, period_ns,
             reg_phase_ns);

    // The scan run holds clk and reg_clk still, so the core can run on scan_clk alone
    scan_mode = (test_name == "scan");
    cycle_ns = scan_mode ? SCAN_PERIOD : period_ns;
    fork
      if (!scan_mode) begin
        forever #(period_ns / 2.0) clk = ~clk;
      end
      if (!scan_mode) begin
        #(reg_phase_ns);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
      forever begin
        #(SCAN_PERIOD / 2.0);
        if (scan_clk_on || scan_clk) begin
          scan_clk = ~scan_clk;
        end
      end
    join_none

    deadline = 20000.0;
    power_on_reset();

    case_path = {"tests/cases/", test_name, ".case"};
    case (test_name)
      "workload": begin
        run_case(case_path);
        print_figures();
      end
      "frames", "gaps", "errors", "clamps", "abort", "regs": begin
        run_case(case_path);
      end
      "reg_reset": begin
        test_port_reset();
        run_case(case_path);
      end
      "core_reset": begin
        test_core_reset();
        cut_case(case_path);
        run_case(case_path);
      end
      "resets": begin
        test_resets();
        run_case(case_path);
      end
      "scan": begin
        test_scan();
        run_case(case_path);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    repeat (20) begin
      @(negedge core_clock);
    end
    finish_run();
  end

endmodule
