// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  // clocks, ns
  localparam realtime CORE_PERIOD = 7.81;
  localparam realtime RX_PERIOD = 25.0;
  localparam realtime RX_HIGH = 11.25;
  localparam realtime SCAN_PERIOD = 40.0;

  // minimum reset lengths
  localparam int CORE_RESET_CORE_CYCLES = 8;
  localparam int CORE_RESET_RX_CYCLES = 2;
  localparam int RX_RESET_RX_CYCLES = 4;
  localparam int RX_RESET_CORE_CYCLES = 5;

  // run lengths, core cycles
  localparam int CLEAR_LIMIT = 600;
  localparam int ACK_LIMIT = 16;
  localparam int TRAFFIC_CYCLES = 1200;
  localparam int ROW_CYCLES = 300;
  localparam int REPORT_LIMIT = 10;

  // registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_LINE_PIXELS = 8'h0C;
  localparam logic [7:0] ADDR_DROPPED_LINES = 8'h50;
  localparam logic [7:0] ADDR_ROWS_RETIRED = 8'h60;
  localparam logic [7:0] ADDR_PIXELS_IN = 8'h64;
  localparam logic [31:0] BLOCK_ID = 32'h5652_5301;

  // 8b/10b symbols, first bit in bit 0, by running disparity
  localparam logic [9:0] K28_5_NEGATIVE = 10'h17C;
  localparam logic [9:0] K28_5_POSITIVE = 10'h283;
  localparam logic [9:0] K27_7_NEGATIVE = 10'h05B;
  localparam logic [9:0] K27_7_POSITIVE = 10'h3A4;
  localparam logic [9:0] D0_0_NEGATIVE = 10'h0B9;
  localparam logic [9:0] D0_0_POSITIVE = 10'h346;
  localparam logic [9:0] D0_1_NEGATIVE = 10'h279;
  localparam logic [9:0] D0_1_POSITIVE = 10'h246;

  typedef enum int {K28_5, K27_7, D0_0, D0_1} symbol_kind_t;

  // A line of 32 pixels is a marker and three payload words, and 12 idle words follow it.
  // The first payload symbol is D0.1, which turns the running disparity back, so every marker starts negative.
  localparam int FRAME_WORDS = 16;
  localparam int LINE_PIXELS = 32;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  rx_clk = '0;
  logic [3:0]  rx_rst_n = '1;
  logic [39:0] rx_data [4];
  logic [63:0] vox_data;
  logic        vox_valid;
  logic        vox_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] stage_pos = '0;
  logic        sweep_pulse = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lualaba_vrs dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx_data0    (rx_data[0]),
    .rx_data1    (rx_data[1]),
    .rx_data2    (rx_data[2]),
    .rx_data3    (rx_data[3]),
    .vox_data    (vox_data),
    .vox_valid   (vox_valid),
    .vox_ready   (vox_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .stage_pos   (stage_pos),
    .sweep_pulse (sweep_pulse),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // core and scan clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // Give each lane its own phase and an offset within +/-200 ppm.
  realtime rx_period [4];
  realtime rx_phase [4];
  realtime longest_rx_period;

  initial begin
    longest_rx_period = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_period[lane] = RX_PERIOD * (1.0 + (($urandom_range(400) - 200.0) * 1.0e-6));
      rx_phase[lane] = $urandom_range(24000) / 1000.0;
      if (rx_period[lane] > longest_rx_period) begin
        longest_rx_period = rx_period[lane];
      end
      $display("[%9.1f ns] lane %0d: period %.4f ns, phase %.3f ns", $realtime, lane, rx_period[lane], rx_phase[lane]);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    // Start after the phases are drawn at time 0
    initial begin
      #0.001;
      #(rx_phase[lane]);
      forever begin
        rx_clk[lane] = 1'b1;
        #(rx_period[lane] * RX_HIGH / RX_PERIOD);
        rx_clk[lane] = 1'b0;
        #(rx_period[lane] * (RX_PERIOD - RX_HIGH) / RX_PERIOD);
      end
    end
  end

  // lane words
  function automatic logic [9:0] encode_symbol(input symbol_kind_t kind, inout logic positive);
    logic [9:0] code;
    case (kind)
      K28_5: code = positive ? K28_5_POSITIVE : K28_5_NEGATIVE;
      K27_7: code = positive ? K27_7_POSITIVE : K27_7_NEGATIVE;
      D0_0: code = positive ? D0_0_POSITIVE : D0_0_NEGATIVE;
      default: code = positive ? D0_1_POSITIVE : D0_1_NEGATIVE;
    endcase
    if (kind == K28_5 || kind == D0_1) begin
      positive = !positive;
    end
    return code;
  endfunction

  function automatic logic [39:0] frame_word(input int index, inout logic positive);
    symbol_kind_t kinds [4];
    logic [39:0] word;
    if (index == 0) begin
      kinds = '{K28_5, K27_7, D0_0, D0_0};
    end else if (index == 1) begin
      kinds = '{D0_1, D0_0, D0_0, D0_0};
    end else if (index <= 3) begin
      kinds = '{D0_0, D0_0, D0_0, D0_0};
    end else begin
      kinds = '{K28_5, K28_5, K28_5, K28_5};
    end
    for (int symbol = 0; symbol < 4; symbol++) begin
      word[symbol*10 +: 10] = encode_symbol(kinds[symbol], positive);
    end
    return word;
  endfunction

  // Every lane sends the same frames without regard to resets, as a camera would.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_data
    logic positive = 1'b0;
    int index = FRAME_WORDS - 1;

    initial begin
      rx_data[lane] = '0;
    end

    always @(posedge rx_clk[lane]) begin
      index = (index + 1) % FRAME_WORDS;
      rx_data[lane] <= frame_word(index, positive);
    end
  end

  // Pulse the sweep input off the clock grid, 120 ns high every 1.5 us.
  initial begin
    #333.3;
    forever begin
      sweep_pulse = 1'b1;
      #120.0;
      sweep_pulse = 1'b0;
      #1380.0;
    end
  end

  // check every output in the middle of each core cycle
  logic checking = 1'b0;
  int   checked_cycles = 0;
  int   unknown_cycles = 0;
  int   beats = 0;
  int   acks = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      string unknown;
      unknown = "";
      if ($isunknown(vox_valid)) unknown = {unknown, " vox_valid"};
      if (vox_valid === 1'b1 && $isunknown(vox_data)) unknown = {unknown, " vox_data"};
      if ($isunknown(reg_ack)) unknown = {unknown, " reg_ack"};
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown = {unknown, " reg_rdata"};
      if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
      checked_cycles++;
      if (vox_valid === 1'b1 && vox_ready === 1'b1) beats++;
      if (reg_ack === 1'b1) acks++;
      if (unknown != "") begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $display("[%9.1f ns] unknown:%s (vox_valid %b, reg_ack %b, scan_out %b)", $realtime, unknown, vox_valid, reg_ack, scan_out);
        end
      end
    end
  end

  // A failed step counts as an error and ends the run at once.
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%9.1f ns] error: %s", $realtime, message);
    finish_run();
  endtask

  task automatic finish_run();
    $display("fourstate: %0d core cycles checked, %0d with an unknown output, %0d voxel beats, %0d acknowledges",
             checked_cycles, unknown_cycles, beats, acks);
    if (errors == 0 && unknown_cycles == 0) begin
      $display("fourstate: PASS");
      $finish;
    end else begin
      $display("fourstate: FAIL");
      $fatal(1, "fourstate check failed");
    end
  endtask

  // Hold the request and its fields until the edge after the acknowledge, as the register port asks.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited;
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no acknowledge for address 0x%02h within %0d cycles", address, ACK_LIMIT));
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    @(negedge core_clk);
    reg_req = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  // Poll STATUS until the post-reset clear is done.
  task automatic wait_ready(input int round, input int release_cycle);
    logic [31:0] status;
    int cycle;
    do begin
      read_register(ADDR_STATUS, status);
      cycle = checked_cycles - release_cycle;
      if (cycle > CLEAR_LIMIT) begin
        fail($sformatf("round %0d: STATUS.READY still 0 after %0d core cycles", round, cycle));
      end
    end while (status[0] !== 1'b1);
    $display("[%9.1f ns] round %0d: STATUS.READY read 1, %0d core cycles after release (STATUS 0x%08h)",
             $realtime, round, cycle, status);
  endtask

  // Step the stage one grid row every ROW_CYCLES, read counters and vary the DMA's ready.
  int row = 0;

  task automatic run_traffic(input int cycles);
    logic [31:0] value;
    int start;
    int next_row;
    start = checked_cycles;
    next_row = start + ROW_CYCLES;
    while (checked_cycles - start < cycles) begin
      if (checked_cycles >= next_row) begin
        row++;
        next_row += ROW_CYCLES;
      end
      stage_pos = row << 8;
      vox_ready = ($urandom_range(3) != 0);
      case ((checked_cycles / 7) % 4)
        0: read_register(ADDR_STATUS, value);
        1: read_register(ADDR_PIXELS_IN, value);
        2: read_register(ADDR_ROWS_RETIRED, value);
        default: read_register(ADDR_DROPPED_LINES, value);
      endcase
    end
  endtask

  task automatic report_counters(input int round);
    logic [31:0] pixels;
    logic [31:0] rows;
    logic [31:0] dropped;
    read_register(ADDR_PIXELS_IN, pixels);
    read_register(ADDR_ROWS_RETIRED, rows);
    read_register(ADDR_DROPPED_LINES, dropped);
    $display("[%9.1f ns] round %0d: PIXELS_IN %0d, ROWS_RETIRED %0d, DROPPED_LINES %0d, %0d beats so far",
             $realtime, round, pixels, rows, dropped, beats);
  endtask

  initial begin
    int release_cycle;
    int beats_before;

    $display("[%9.1f ns] fourstate: core clock %.2f ns, lane clocks %.2f ns, every register starts unknown",
             $realtime, CORE_PERIOD, RX_PERIOD);

    // Run from the unknown state before the first reset, with the design's assertions off until the reset has
    // reached the slices, because every assertion fails on unknown state.
    $assertoff;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    if (!$isunknown(vox_valid) && !$isunknown(reg_ack)) begin
      fail("outputs known before any reset, so the simulation does not start from unknown state");
    end
    $display("[%9.1f ns] before any reset: vox_valid %b, reg_ack %b", $realtime, vox_valid, reg_ack);

    // round 1: reset from the unknown state, with a read held from before the release
    fork
      reset_round(1, release_cycle);
      begin
        wait (core_rst_n === 1'b0);
        @(negedge core_clk);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_ID;
      end
    join
    begin
      int waited;
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge core_clk);
        waited++;
        if (waited > ACK_LIMIT) begin
          fail("no acknowledge for the read held through the reset");
        end
      end
      if (reg_rdata !== BLOCK_ID) begin
        fail($sformatf("ID read 0x%08h, expected 0x%08h", reg_rdata, BLOCK_ID));
      end
      $display("[%9.1f ns] round 1: read held through the reset answered, ID 0x%08h", $realtime, reg_rdata);
      @(negedge core_clk);
      reg_req = 1'b0;
    end
    wait_ready(1, release_cycle);
    write_register(ADDR_LINE_PIXELS, LINE_PIXELS);
    write_register(ADDR_CTRL, 32'h1);
    $display("[%9.1f ns] round 1: lines of %0d pixels enabled, stage steps one grid row every %0d cycles",
             $realtime, LINE_PIXELS, ROW_CYCLES);
    run_traffic(TRAFFIC_CYCLES);
    report_counters(1);
    if (beats == 0) begin
      fail("round 1: no voxel beat left the block, so vox_data was never checked");
    end

    // round 2: reset in mid-traffic, while a read waits and beats flow
    beats_before = beats;
    fork
      run_traffic(TRAFFIC_CYCLES);
      begin
        wait (beats > beats_before + 20 && reg_req === 1'b1);
      end
    join_any
    disable fork;
    $display("[%9.1f ns] round 2: resetting with a read pending and %0d beats since round 1",
             $realtime, beats - beats_before);
    fork
      reset_round(2, release_cycle);
      begin
        wait (core_rst_n === 1'b0);
        @(negedge core_clk);
        reg_req = 1'b0;
      end
    join
    wait_ready(2, release_cycle);
    report_counters(2);

    finish_run();
  end

  // Assert all resets together and release each after its own minimum length.
  task automatic reset_round(input int round, output int release_cycle);
    realtime core_length;
    realtime rx_length;

    core_length = CORE_RESET_CORE_CYCLES * CORE_PERIOD;
    if (CORE_RESET_RX_CYCLES * longest_rx_period > core_length) begin
      core_length = CORE_RESET_RX_CYCLES * longest_rx_period;
    end
    rx_length = RX_RESET_RX_CYCLES * longest_rx_period;
    if (RX_RESET_CORE_CYCLES * CORE_PERIOD > rx_length) begin
      rx_length = RX_RESET_CORE_CYCLES * CORE_PERIOD;
    end

    #($urandom_range(7800) / 1000.0);
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    row = 0;
    stage_pos = '0;
    $display("[%9.1f ns] round %0d: all resets asserted, core for %.2f ns, lanes for %.2f ns",
             $realtime, round, core_length, rx_length);
    fork
      begin
        @(posedge core_clk);
        checking = 1'b1;
        @(posedge core_clk);
        $asserton;
      end
      begin
        #(core_length);
        core_rst_n = 1'b1;
        release_cycle = checked_cycles;
        $display("[%9.1f ns] round %0d: core reset released", $realtime, round);
      end
      begin
        #(rx_length);
        rx_rst_n = '1;
        $display("[%9.1f ns] round %0d: lane resets released", $realtime, round);
      end
    join
  endtask

endmodule
