// Top-level testbench

module lualaba_vrs_tb;

  import vrs_model_pkg::*;

  // Ports

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  rx_rst_n = 4'b0000;
  logic        rx_clk0;
  logic        rx_clk1;
  logic        rx_clk2;
  logic        rx_clk3;
  logic [39:0] rx_data0;
  logic [39:0] rx_data1;
  logic [39:0] rx_data2;
  logic [39:0] rx_data3;
  logic [63:0] vox_data;
  logic        vox_valid;
  logic        vox_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] stage_pos = '0;
  logic        sweep_pulse = 1'b0;
  logic        scan_clk;
  logic        capture_mode = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // In capture mode the bench's clock drives scan_clk and the core_clk pin stays low.
  assign scan_clk = capture_mode & core_clk;

  lualaba_vrs dut (
    .core_clk    (core_clk & ~capture_mode),
    .core_rst_n  (core_rst_n),
    .rx_clk0     (rx_clk0),
    .rx_clk1     (rx_clk1),
    .rx_clk2     (rx_clk2),
    .rx_clk3     (rx_clk3),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx_data0    (rx_data0),
    .rx_data1    (rx_data1),
    .rx_data2    (rx_data2),
    .rx_data3    (rx_data3),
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

  vrs_lane_phy u_lane0 (.scan_clk(scan_clk), .rx_clk(rx_clk0), .rx_data(rx_data0));
  vrs_lane_phy u_lane1 (.scan_clk(scan_clk), .rx_clk(rx_clk1), .rx_data(rx_data1));
  vrs_lane_phy u_lane2 (.scan_clk(scan_clk), .rx_clk(rx_clk2), .rx_data(rx_data2));
  vrs_lane_phy u_lane3 (.scan_clk(scan_clk), .rx_clk(rx_clk3), .rx_data(rx_data3));

  // Line to send

  class line_plan;
    int        pixels[];
    bit [31:0] stage;
    bit        to_model = 1;
    int        delivered;
    int        fault_lanes[$];
    int        fault_words[$];
    int        fault_symbols[$];
    symbol_fault_t fault_kinds[$];
    int        skew_words = -1;
    int        skew_lane;
    int        lost_marker_lane = -1;
    int        false_marker_lane = -1;
    int        false_marker_word;
    int        pause_lane = -1;
    int        pause_word;
    int        pause_words;
    int        marker_fault_lane = -1;
    int        marker_fault_symbol;
    symbol_fault_t marker_fault_kind;
    int        idle_after_word = 0;

    function new(int line_pixels);
      pixels = new[line_pixels];
      delivered = line_pixels;
    endfunction

    // One fault a word.
    function void add_fault(int lane, int word, int symbol, symbol_fault_t kind);
      fault_lanes.push_back(lane);
      fault_words.push_back(word);
      fault_symbols.push_back(symbol);
      fault_kinds.push_back(kind);
    endfunction
  endclass

  // Bench state

  string        test_name;
  int           seed;
  real          core_period_ns = 7.81;
  real          functional_period_ns;
  longint       core_cycles = 0;
  vrs_model     model;
  grid_config_t grid;
  bit [31:0]    ctrl_value = 0;
  bit [31:0]    current_phase = 0;
  int           stall_percent = 0;
  int           requests_issued = 0;
  int           acks_seen = 0;
  bit           previous_ack = 0;
  bit           beat_held = 0;
  bit [63:0]    held_data;
  longint       beats_received = 0;
  longint       beat_index = 0;
  real          camera_next_ns = 0.0;
  bit           camera_back_to_back = 0;
  int           line_gap = 3;
  int           lane_skew[LANE_COUNT];
  int           lines_sent = 0;
  bit           pulses_running = 0;

  // beats kept until the model knows them
  bit           beats_deferred = 0;
  bit [63:0]    deferred_beats[$];

  // second model for an event whose order is free
  vrs_model     other_model;
  bit           order_open = 0;
  bit           order_second = 0;

  // voxel check by value class, for runs with lost lines
  bit           class_mode = 0;
  int           class_first_row = 0;
  int           class_depth = 0;
  int           class_block_row = -1;
  int           class_last_row = -1;
  int           class_rows_seen = 0;

  // Report and stop

  function automatic void note(string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, seed %0d, at %.1f ns)", reason, test_name, seed, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // Clocks

  always @(posedge core_clk)
    core_cycles++;

  // clear the model's PHASE_OFFSET at every core reset
  always @(negedge core_rst_n)
    if (model != null)
      model.reset_phase_offset(core_cycles);

  // Lane access

  function automatic void lane_configure(int lane, real ppm, real phase_ns, int offset, bit inverted);
    case (lane)
      0: u_lane0.configure(ppm, phase_ns, offset, inverted);
      1: u_lane1.configure(ppm, phase_ns, offset, inverted);
      2: u_lane2.configure(ppm, phase_ns, offset, inverted);
      default: u_lane3.configure(ppm, phase_ns, offset, inverted);
    endcase
  endfunction

  function automatic void lane_push(int lane, real start_ns, lane_word_t words[$]);
    case (lane)
      0: u_lane0.push(start_ns, words);
      1: u_lane1.push(start_ns, words);
      2: u_lane2.push(start_ns, words);
      default: u_lane3.push(start_ns, words);
    endcase
  endfunction

  function automatic void lane_run(int lane, bit running);
    case (lane)
      0: u_lane0.running = running;
      1: u_lane1.running = running;
      2: u_lane2.running = running;
      default: u_lane3.running = running;
    endcase
  endfunction

  function automatic void lane_gap(int lane, int gap);
    case (lane)
      0: u_lane0.minimum_gap = gap;
      1: u_lane1.minimum_gap = gap;
      2: u_lane2.minimum_gap = gap;
      default: u_lane3.minimum_gap = gap;
    endcase
  endfunction

  function automatic real lane_edge_after(int lane, real time_ns);
    case (lane)
      0: return u_lane0.edge_after(time_ns);
      1: return u_lane1.edge_after(time_ns);
      2: return u_lane2.edge_after(time_ns);
      default: return u_lane3.edge_after(time_ns);
    endcase
  endfunction

  function automatic real lane_period(int lane);
    case (lane)
      0: return u_lane0.period_ns;
      1: return u_lane1.period_ns;
      2: return u_lane2.period_ns;
      default: return u_lane3.period_ns;
    endcase
  endfunction

  function automatic void lane_capture(int lane, bit capture);
    case (lane)
      0: u_lane0.capture = capture;
      1: u_lane1.capture = capture;
      2: u_lane2.capture = capture;
      default: u_lane3.capture = capture;
    endcase
  endfunction

  function automatic bit camera_busy();
    return u_lane0.busy() || u_lane1.busy() || u_lane2.busy() || u_lane3.busy();
  endfunction

  // Monitor the voxel stream and the register port

  always @(negedge core_clk) begin
    bit ready;

    if (!core_rst_n) begin
      if (vox_valid || vox_data != 0)
        fail("voxel stream active while core_rst_n is low");
      if (reg_ack || reg_rdata != 0)
        fail("register port answers while core_rst_n is low");
      beat_held = 0;
    end

    // register port rules
    if (reg_ack) begin
      acks_seen++;
      if (previous_ack)
        fail("reg_ack high for two cycles");
      if (acks_seen > requests_issued)
        fail("reg_ack without a request");
    end else if (reg_rdata != 0)
      fail($sformatf("reg_rdata 0x%08h while reg_ack is 0", reg_rdata));
    previous_ack = reg_ack;

    // voxel stream
    ready = stall_percent == 0 || $urandom_range(99) >= stall_percent;
    vox_ready = ready;
    if (beat_held && core_rst_n && (!vox_valid || vox_data != held_data))
      fail($sformatf("beat changed while held: 0x%016h to valid %0d data 0x%016h", held_data, vox_valid, vox_data));
    if (vox_valid && ready && core_rst_n && beats_deferred) begin
      deferred_beats.push_back(vox_data);
      beat_held = 0;
    end else if (vox_valid && ready && core_rst_n) begin
      check_beat(vox_data);
      beat_held = 0;
    end else begin
      beat_held = vox_valid && core_rst_n;
      held_data = vox_data;
    end
  end

  function automatic void check_beat(bit [63:0] beat);
    bit [63:0] expected;
    int        row_beat;
    int        depths;
    beats_received++;
    depths = depth_count(grid.split);
    row_beat = int'(beat_index % BEATS_PER_ROW);
    if (class_mode) begin
      check_class_beat(beat, row_beat);
      beat_index++;
      return;
    end
    // While two orders are open, follow both until a beat fits only one.
    if (order_open) begin
      bit first_fits;
      bit second_fits;
      first_fits = model.expected.size() != 0 && model.expected[0] == beat;
      second_fits = other_model.expected.size() != 0 && other_model.expected[0] == beat;
      if (second_fits && !first_fits)
        model = other_model;
      else if (second_fits)
        void'(other_model.expected.pop_front());
      if (first_fits != second_fits) begin
        order_open = 0;
        order_second = second_fits;
      end
    end
    if (model.expected.size() == 0)
      fail($sformatf("unexpected beat 0x%016h after %0d beats", beat, beat_index));
    expected = model.expected.pop_front();
    if (beat != expected) begin
      int row;
      row = model.walked.size() > beat_index / BEATS_PER_ROW ? model.walked[beat_index / BEATS_PER_ROW] : -1;
      fail($sformatf("voxel mismatch at beat %0d (row %0d, columns %0d to %0d, depth %0d): got 0x%016h, expected 0x%016h",
                     beat_index, row, 4 * (row_beat / depths), 4 * (row_beat / depths) + 3, row_beat % depths,
                     beat, expected));
    end
    beat_index++;
  endfunction

  function automatic void release_beats();
    beats_deferred = 0;
    while (deferred_beats.size() != 0)
      check_beat(deferred_beats.pop_front());
  endfunction

  // Value of the pixels of a grid row in a class-checked run.
  function automatic int class_value(int row);
    return 100 + 37 * (row - class_first_row);
  endfunction

  function automatic void check_class_beat(bit [63:0] beat, int row_beat);
    int depth;
    depth = row_beat % depth_count(grid.split);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      int voxel;
      int value;
      int row;
      voxel = int'(beat[16 * s +: 16]);
      if (voxel == 0)
        continue;
      if (depth != class_depth)
        fail($sformatf("voxel %0d at depth %0d, which no line reaches (beat %0d)", voxel, depth, beat_index));
      value = voxel / 16;
      row = (value - 100) / 37 + class_first_row;
      if (voxel % 16 != 0 || value < 100 || (value - 100) % 37 != 0)
        fail($sformatf("voxel %0d is no row's value: mixed or corrupt line (beat %0d)", voxel, beat_index));
      if (class_block_row < 0) begin
        if (row <= class_last_row)
          fail($sformatf("row %0d arrives after row %0d (beat %0d)", row, class_last_row, beat_index));
        class_block_row = row;
      end else if (row != class_block_row)
        fail($sformatf("rows %0d and %0d mixed in one walk (beat %0d)", class_block_row, row, beat_index));
    end
    if (row_beat == BEATS_PER_ROW - 1) begin
      if (class_block_row >= 0) begin
        class_last_row = class_block_row;
        class_rows_seen++;
      end
      class_block_row = -1;
    end
  endfunction

  // Register port

  // Every access goes through one agent process, which keeps the bench's compiled code small.
  typedef enum bit [1:0] {
    AGENT_ACCESS,
    AGENT_CHECK,
    AGENT_POLL
  } agent_kind_t;

  bit          agent_request = 0;
  agent_kind_t agent_kind;
  bit          agent_write;
  bit [7:0]    agent_address;
  bit [31:0]   agent_data;
  bit          agent_hold;
  int          agent_latency;
  bit [31:0]   agent_mask;
  bit [31:0]   agent_expected;
  longint      agent_timeout;
  string       agent_what;
  bit [31:0]   agent_result;
  longint      last_ack_cycle;

  task automatic agent_handshake();
    int cycles;
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = agent_write;
    reg_addr = agent_address;
    reg_wdata = agent_data;
    requests_issued++;
    cycles = 0;
    forever begin
      @(negedge core_clk);
      cycles++;
      if (reg_ack) begin
        last_ack_cycle = core_cycles;
        break;
      end
      if (cycles > 2000)
        fail($sformatf("no acknowledge for the request to 0x%02h", agent_address));
    end
    agent_result = reg_rdata;
    if (agent_latency > 0 && cycles != agent_latency)
      fail($sformatf("acknowledge for 0x%02h after %0d cycles, expected %0d", agent_address, cycles, agent_latency));
    if (agent_write && agent_result != 0)
      fail($sformatf("reg_rdata 0x%08h in the acknowledge of a write", agent_result));
    if (!agent_hold) begin
      @(negedge core_clk);
      reg_req = 1'b0;
    end
  endtask

  always begin
    longint deadline;
    wait (agent_request);
    case (agent_kind)
      AGENT_ACCESS: agent_handshake();
      AGENT_CHECK: begin
        agent_handshake();
        if (agent_result != agent_expected)
          fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", agent_what, agent_address, agent_result,
                         agent_expected));
      end
      default: begin
        deadline = core_cycles + agent_timeout;
        forever begin
          agent_handshake();
          if ((agent_result & agent_mask) == agent_expected)
            break;
          if (core_cycles > deadline)
            fail($sformatf("%s: register 0x%02h reads 0x%08h, waited for 0x%08h under mask 0x%08h", agent_what,
                           agent_address, agent_result, agent_expected, agent_mask));
          repeat (8) @(negedge core_clk);
        end
      end
    endcase
    agent_request = 0;
  end

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input bit hold = 0, input int latency = 4);
    agent_kind = AGENT_ACCESS;
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_hold = hold;
    agent_latency = latency;
    agent_request = 1;
    wait (!agent_request);
    read_data = agent_result;
  endtask

  task automatic reg_write_word(bit [7:0] address, bit [31:0] data, bit hold = 0);
    bit [31:0] unused;
    reg_access(1, address, data, unused, hold);
  endtask

  task automatic reg_read_word(input bit [7:0] address, output bit [31:0] data, input bit hold = 0);
    reg_access(0, address, 0, data, hold);
  endtask

  task automatic check_register(bit [7:0] address, bit [31:0] expected, string what, bit hold = 0);
    agent_kind = AGENT_CHECK;
    agent_write = 0;
    agent_address = address;
    agent_data = 0;
    agent_hold = hold;
    agent_latency = 4;
    agent_expected = expected;
    agent_what = what;
    agent_request = 1;
    wait (!agent_request);
  endtask

  // Poll a register until its masked value matches.
  task automatic wait_register(bit [7:0] address, bit [31:0] mask, bit [31:0] value, longint timeout_cycles, string what);
    agent_kind = AGENT_POLL;
    agent_write = 0;
    agent_address = address;
    agent_data = 0;
    agent_hold = 0;
    agent_latency = 4;
    agent_mask = mask;
    agent_expected = value;
    agent_timeout = timeout_cycles;
    agent_what = what;
    agent_request = 1;
    wait (!agent_request);
  endtask

  // Camera

  function automatic real lane_offset_ns(int lane);
    return lane_skew[lane] > 0 ? 25.0 * lane_skew[lane] - 20.0 : 0.0;
  endfunction

  function automatic int earliest_lane();
    int earliest;
    earliest = 0;
    foreach (lane_skew[lane])
      if (lane_skew[lane] < lane_skew[earliest])
        earliest = lane;
    return earliest;
  endfunction

  // Value of core_cycles after the first core clock edge that follows the last marker of the line sent last.
  function automatic longint marker_edge();
    return longint'($ceil(line_marker_ns / core_period_ns - 0.5)) + 1;
  endfunction

  function automatic int largest_skew();
    int largest;
    largest = 0;
    foreach (lane_skew[lane])
      if (lane_skew[lane] > largest)
        largest = lane_skew[lane];
    return largest;
  endfunction

  // Draw lane clocks, phases, alignments and skews, and start the lane clocks.
  task automatic setup_lanes(int skew_limit, bit full_skew, bit extreme_ppm, int inverted_lane,
                             int second_inverted_lane = -1);
    int ppm[LANE_COUNT];
    ppm[0] = extreme_ppm ? 200 : $urandom_range(200);
    ppm[1] = extreme_ppm ? -200 : -$urandom_range(200);
    ppm[2] = $urandom_range(199) - 100;
    ppm[3] = $urandom_range(101, 199) * ($urandom_range(1) ? 1 : -1);
    if (ppm[3] == ppm[0] || ppm[3] == -ppm[1])
      ppm[3] = ppm[3] > 0 ? ppm[3] - 1 : ppm[3] + 1;
    ppm.shuffle();
    foreach (lane_skew[lane])
      lane_skew[lane] = $urandom_range(skew_limit);
    if (full_skew) begin
      int early;
      int late;
      early = $urandom_range(LANE_COUNT - 1);
      late = (early + 1 + $urandom_range(LANE_COUNT - 2)) % LANE_COUNT;
      lane_skew[early] = 0;
      lane_skew[late] = skew_limit;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      real phase_ns;
      int  offset;
      phase_ns = 1.0 + $urandom_range(23999) / 1000.0;
      offset = $urandom_range(39);
      lane_configure(lane, real'(ppm[lane]), phase_ns, offset, lane == inverted_lane || lane == second_inverted_lane);
      note($sformatf("lane %0d: %0d ppm, phase %.3f ns, bit offset %0d, skew %0d words", lane, ppm[lane], phase_ns,
                     offset, lane_skew[lane]));
      if (lane == inverted_lane || lane == second_inverted_lane)
        note($sformatf("lane %0d inverted", lane));
      lane_run(lane, 1);
    end
  endtask

  task automatic wait_camera();
    while (camera_busy() || $realtime < camera_next_ns)
      @(negedge core_clk);
    repeat (80) @(negedge core_clk);
  endtask

  // Send markers alone, so that every lane finds its offset.
  task automatic train_lanes();
    lane_word_t marker[$];
    lane_word_t word;
    word.kind = WORD_MARKER;
    word.fault = FAULT_NONE;
    word.fault_symbol = 0;
    word.data = 0;
    marker.push_back(word);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int k = 0; k < 3; k++)
        lane_push(lane, $realtime + 150.0 * k, marker);
    camera_next_ns = $realtime + 600.0;
  endtask

  function automatic line_plan random_line(int line_pixels, bit [31:0] stage);
    line_plan plan;
    plan = new(line_pixels);
    foreach (plan.pixels[x])
      plan.pixels[x] = $urandom_range(4095);
    plan.stage = stage;
    return plan;
  endfunction

  function automatic line_plan flat_line(int line_pixels, bit [31:0] stage, int value);
    line_plan plan;
    plan = new(line_pixels);
    foreach (plan.pixels[x])
      plan.pixels[x] = value;
    plan.stage = stage;
    return plan;
  endfunction

  function automatic int row_of(bit [31:0] stage);
    bit [31:0] row_fix;
    row_fix = row_of_stage(grid, stage);
    return int'(row_fix[31:8]);
  endfunction

  // Stage position of a row and fraction, for ROW_SCALE = 256.
  function automatic bit [31:0] stage_at(int row, int fraction);
    return grid.row_origin + 32'(row * 256 + fraction);
  endfunction

  // Send one line on all four lanes and hand it to the model. The camera process does the work.
  line_plan camera_plan;
  bit       camera_request = 0;
  vrs_line  last_line;
  longint   line_send_cycle;
  real      line_marker_ns;

  task automatic send_line(line_plan plan);
    camera_plan = plan;
    camera_request = 1;
    wait (!camera_request);
  endtask

  always begin
    wait (camera_request);
    camera_send(camera_plan);
    camera_request = 0;
  end

  // Send the first lane's marker and, skew words and a few nanoseconds later, the last marker. The last lane
  // is the one whose clock phase gives the smallest excess, and beyond eight words the send waits, for up to
  // 40 us of drift between the lane clocks, until that excess is under 6.5 ns. The first marker's edge is then
  // chosen so that no core clock edge falls between the first lane's word at the skew and the last marker,
  // which makes the boundary as tight as the clocks allow. The other two lanes start two words after the first.
  task automatic push_skewed(ref real start_ns, input int first, input int skew_words,
                            input lane_word_t words[LANE_COUNT][$]);
    int  last;
    real first_edge;
    real last_edge;
    real best;
    for (int tries = 0; tries < 1600; tries++) begin
      best = 1.0e9;
      for (int late = 0; late < LANE_COUNT; late++)
        if (late != first) begin
          real early_edge;
          real late_edge;
          early_edge = lane_edge_after(first, start_ns);
          late_edge = lane_edge_after(late, early_edge + 25.0 * skew_words + 0.5);
          if (late_edge - early_edge < best) begin
            best = late_edge - early_edge;
            last = late;
          end
        end
      if (skew_words <= 8 || best - 25.0 * skew_words < 6.5)
        break;
      #(25.0);
      start_ns = $realtime;
    end

    // pick the first marker's edge against the core clock
    best = -1.0e9;
    for (int shift = 0; shift < 6; shift++) begin
      real early_edge;
      real late_edge;
      real word_edge;
      real core_edge;
      early_edge = lane_edge_after(first, start_ns + 25.0 * shift);
      late_edge = lane_edge_after(last, early_edge + 25.0 * skew_words + 0.5);
      word_edge = early_edge + 25.0 * skew_words;
      core_edge = ($floor(word_edge / core_period_ns - 0.5) + 1.5) * core_period_ns;
      if (core_edge - late_edge > best) begin
        best = core_edge - late_edge;
        first_edge = early_edge;
        last_edge = late_edge;
      end
    end

    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (lane == first)
        lane_push(lane, first_edge - 0.5, words[lane]);
      else if (lane == last)
        lane_push(lane, last_edge - 0.5, words[lane]);
      else
        lane_push(lane, first_edge + 50.0, words[lane]);
    line_marker_ns = last_edge;
    note($sformatf("markers of lanes %0d and %0d sent %.2f ns apart", first, last, last_edge - first_edge));
  endtask

  task automatic camera_send(line_plan plan);
    bit [31:0]  data[LANE_COUNT][$];
    lane_word_t words[LANE_COUNT][$];
    int         line_words;
    int         gap;
    real        spacing_ns;
    real        start_ns;

    line_words = words_per_line(plan.pixels.size());
    words_of_line(plan.pixels, data);

    // A balanced byte after a D7.1 keeps its running disparity into the next word.
    foreach (plan.fault_kinds[f])
      if (plan.fault_kinds[f] == FAULT_DISPARITY7 && plan.fault_symbols[f] < 3)
        data[plan.fault_lanes[f]][plan.fault_words[f]][8 * (plan.fault_symbols[f] + 1) +: 8] = BALANCED_BYTE;

    // marker and payload words
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_word_t word;
      word.kind = WORD_MARKER;
      word.fault = FAULT_NONE;
      word.fault_symbol = 0;
      word.data = 0;
      if (lane == plan.marker_fault_lane) begin
        word.fault = plan.marker_fault_kind;
        word.fault_symbol = 2'(plan.marker_fault_symbol);
      end
      if (lane != plan.lost_marker_lane)
        words[lane].push_back(word);
      for (int s = 0; s < line_words; s++) begin
        word.kind = WORD_PAYLOAD;
        word.data = data[lane][s];
        word.fault = FAULT_NONE;
        word.fault_symbol = 0;
        foreach (plan.fault_kinds[f])
          if (lane == plan.fault_lanes[f] && s == plan.fault_words[f]) begin
            word.fault = plan.fault_kinds[f];
            word.fault_symbol = 2'(plan.fault_symbols[f]);
          end
        if (lane == plan.false_marker_lane && s == plan.false_marker_word)
          word.kind = WORD_MARKER;
        words[lane].push_back(word);

        // idle words inside the line, on one lane or on all (pause_lane = LANE_COUNT)
        if ((lane == plan.pause_lane || plan.pause_lane == LANE_COUNT) && s == plan.pause_word) begin
          word.kind = WORD_IDLE;
          word.data = 0;
          for (int k = 0; k < plan.pause_words; k++)
            words[lane].push_back(word);
        end

        // idle words after every payload word, which lower the line's rate
        word.kind = WORD_IDLE;
        word.data = 0;
        for (int k = 0; k < plan.idle_after_word; k++)
          words[lane].push_back(word);
      end
    end

    // decoded bytes of the injected symbols
    foreach (plan.fault_kinds[f])
      data[plan.fault_lanes[f]][plan.fault_words[f]][8 * plan.fault_symbols[f] +: 8] = fault_byte(plan.fault_kinds[f]);

    // wait for the line's slot
    if (camera_back_to_back) begin
      gap = line_gap;
      spacing_ns = (line_words + 1 + gap) * 24.99;
    end else begin
      // Keep line starts ten words apart beyond the skew, so that stage_pos never changes near a marker pop.
      gap = line_gap;
      if (largest_skew() + 8 - line_words > gap)
        gap = largest_skew() + 8 - line_words;
      if (plan.skew_words >= 0)
        gap += plan.skew_words + 1;
      spacing_ns = (line_words * (1 + plan.idle_after_word) + 2 + gap) * 25.006;
    end
    if ($realtime < camera_next_ns)
      #(camera_next_ns - $realtime);
    @(negedge core_clk);
    stage_pos = plan.stage;
    start_ns = $realtime;
    line_send_cycle = core_cycles;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_gap(lane, camera_back_to_back ? line_gap : 2);
    if (plan.skew_words >= 0)
      push_skewed(start_ns, plan.skew_lane, plan.skew_words, words);
    else begin
      line_marker_ns = 0.0;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        lane_push(lane, start_ns + lane_offset_ns(lane), words[lane]);
        if (lane_edge_after(lane, start_ns + lane_offset_ns(lane)) > line_marker_ns)
          line_marker_ns = lane_edge_after(lane, start_ns + lane_offset_ns(lane));
      end
    end
    camera_next_ns = start_ns + spacing_ns;
    lines_sent++;

    last_line = new(plan.pixels.size());
    pixels_of_words(data, plan.pixels.size(), last_line.pixels);
    last_line.stage = plan.stage;
    last_line.phase = current_phase;
    last_line.phase_offset = model.phase_offset;
    last_line.delivered = plan.delivered;
    if (plan.to_model)
      model.line(last_line);
  endtask

  // Block bring-up

  task automatic write_config(grid_config_t g);
    grid = g;
    reg_write_word(ADDR_LINE_PIXELS, g.line_pixels);
    reg_write_word(ADDR_COL_STEP, g.col_step);
    reg_write_word(ADDR_ROW_ORIGIN, g.row_origin);
    reg_write_word(ADDR_ROW_SCALE, g.row_scale);
    reg_write_word(ADDR_DEPTH_CENTER, g.depth_center);
    reg_write_word(ADDR_DEPTH_AMP, g.depth_amp);
    ctrl_value = 32'(g.split) << 4;
    reg_write_word(ADDR_CTRL, ctrl_value);
    check_register(ADDR_LINE_PIXELS, g.line_pixels, "configuration");
    check_register(ADDR_COL_STEP, g.col_step, "configuration");
    check_register(ADDR_ROW_SCALE, g.row_scale, "configuration");
    check_register(ADDR_CFG_ERROR, 0, "configuration");
  endtask

  task automatic set_enable(bit enable);
    ctrl_value[CTRL_ENABLE] = enable;
    reg_write_word(ADDR_CTRL, ctrl_value);
  endtask

  // Reset everything, align the lanes, configure and enable.
  task automatic start_block(grid_config_t g, bit [3:0] inverted);
    bit [31:0] unused;
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    #(150.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    note("core reset released");

    // Keep the port quiet until its first sampling edge, the third after the release, so that every access here
    // sees the ordinary latency. The first-cycle access is the reset runs' own case.
    repeat (3) @(negedge core_clk);
    if (inverted != 0)
      reg_access(1, ADDR_LANES, 32'(inverted), unused, 0, 0);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      #($urandom_range(20000) / 1000.0);
      rx_rst_n[lane] = 1'b1;
    end
    note("lane resets released");
    train_lanes();
    wait_register(ADDR_STATUS, 1 << STATUS_READY, 1 << STATUS_READY, 700, "post-reset clear");
    write_config(g);
    wait_register(ADDR_STATUS, 32'hF00, 32'hF00, 2000, "lane alignment");
    wait_camera();
    model.grid = g;
    model.clear();
    beat_index = 0;
    set_enable(1);
    note("block ready and enabled");
  endtask

  // Wait until every line sent is in, every retirable row walked and every beat out.
  task automatic quiesce(longint timeout_cycles = 20000);
    longint deadline;
    wait_camera();
    wait_register(ADDR_PIXELS_IN, 32'hFFFF_FFFF, 32'(model.pixels_in), timeout_cycles, "pixels taken");
    wait_register(ADDR_ROWS_RETIRED, 32'hFFFF_FFFF, 32'(model.rows_walked), timeout_cycles, "rows walked");
    deadline = core_cycles + timeout_cycles;
    while (model.expected.size() != 0) begin
      @(negedge core_clk);
      if (core_cycles > deadline)
        fail($sformatf("%0d expected beats never arrived", model.expected.size()));
    end
  endtask

  task automatic flush_ring(longint timeout_cycles = 30000);
    quiesce(timeout_cycles);
    model.flush();
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, timeout_cycles, "flush");
    quiesce(timeout_cycles);
    note($sformatf("flush done, %0d rows walked, %0d beats checked", model.rows_walked, beats_received));
  endtask

  task automatic check_counters(int dropped, int late, int skipped, string what);
    check_register(ADDR_DROPPED_LINES, dropped, {what, ": DROPPED_LINES"});
    check_register(ADDR_LATE_LINES, late, {what, ": LATE_LINES"});
    check_register(ADDR_SKIPPED_ROWS, skipped, {what, ": SKIPPED_ROWS"});
    check_saturations(what);
    check_register(ADDR_ROWS_RETIRED, model.rows_walked, {what, ": ROWS_RETIRED"});
    check_register(ADDR_PIXELS_IN, 32'(model.pixels_in), {what, ": PIXELS_IN"});
  endtask

  // A pair of updates gives one pulse, so the count lies between the model's two bounds.
  task automatic check_saturations(string what);
    bit [31:0] count;
    reg_read_word(ADDR_SATURATIONS, count);
    if (count < model.saturations_paired || count > model.saturations)
      fail($sformatf("%s: SATURATIONS %0d outside %0d to %0d", what, count, model.saturations_paired,
                     model.saturations));
  endtask

  task automatic check_lane_errors(int expected[LANE_COUNT], string what);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      check_register(ADDR_LANE_ERRORS + 8'(4 * lane), expected[lane], $sformatf("%s: LANE_ERRORS%0d", what, lane));
  endtask

  // Check that a write clears a counter.
  task automatic clear_counter(bit [7:0] address, string name);
    reg_write_word(address, $urandom());
    check_register(address, 0, {name, " after a clearing write"});
  endtask

  task automatic wait_cycle(longint cycle);
    while (core_cycles < cycle)
      @(negedge core_clk);
  endtask

  // Sweep pulses

  // Drive pulses of three cycles high every period cycles until stopped.
  task automatic pulse_train(int period);
    pulses_running = 1;
    while (pulses_running) begin
      @(negedge core_clk);
      sweep_pulse = 1'b1;
      repeat (3) @(negedge core_clk);
      sweep_pulse = 1'b0;
      repeat (period - 4) @(negedge core_clk);
    end
  endtask

  // Tests

  function automatic grid_config_t base_config(int line_pixels, int split);
    grid_config_t g;
    g = reset_config();
    g.line_pixels = line_pixels;
    g.split = split;
    g.col_step = 128;
    g.row_origin = $urandom();
    g.row_scale = 256;
    g.depth_center = 16'($urandom_range(depth_count(split) * 256 - 1));
    g.depth_amp = 0;
    return g;
  endfunction

  // Stage units of one grid row at ROW_SCALE = 2048. A line every 16 units gives two lines a grid row.
  localparam int ROW_UNITS = 32;

  // Stage position of a line at ROW_SCALE = 2048.
  function automatic bit [31:0] stage_of_line(int first_row, int line, int step);
    return grid.row_origin + 32'(first_row * ROW_UNITS + line * step);
  endfunction

  // Read STATUS and STALL_CYCLES while lines stream, and stop at the first stall.
  task automatic check_no_stall(string what);
    bit [31:0] data;
    reg_read_word(ADDR_STATUS, data);
    if (data[STATUS_STALLED])
      fail($sformatf("%s: STATUS.STALLED set", what));
    reg_read_word(ADDR_STALL_CYCLES, data);
    if (data != 0)
      fail($sformatf("%s: STALL_CYCLES %0d", what, data));
  endtask

  // Sustained workload at the hardest lossless case: pitch 2 in both directions, split 512 x 4, lines of
  // 1,024 pixels back to back at the full lane rate and the DMA always ready. It gives the throughput figure
  // and the activity for power.
  task automatic test_workload();
    grid_config_t g;
    bit [31:0]    pixels;
    bit [31:0]    stalls;
    real          figure;
    int           first_row;
    int           rows;

    g = base_config(1024, 0);
    g.row_scale = 2048;
    g.depth_center = 16'(256 * $urandom_range(2) + $urandom_range(1, 255));
    setup_lanes(2, 0, 0, -1);
    start_block(g, 0);
    reg_write_word(ADDR_PHASE_INC, 32'd4396078);
    reg_write_word(ADDR_SWEEP, (1 << SWEEP_TRACK) | 11);
    fork
      pulse_train(977);
    join_none

    // two lines a grid row, the odd ones halfway between two rows
    camera_back_to_back = 1;
    line_gap = 1;
    first_row = 40;
    rows = 25;
    for (int n = 0; n < 2 * rows; n++) begin
      send_line(random_line(g.line_pixels, stage_of_line(first_row, n, ROW_UNITS / 2)));
      if (n % 8 == 7) begin
        note($sformatf("row %0d sent, %0d rows walked, %0d beats checked", first_row + n / 2, model.rows_walked,
                       beats_received));
        check_no_stall("workload");
      end
    end
    quiesce();
    pulses_running = 0;

    reg_read_word(ADDR_PIXELS_IN, pixels);
    reg_read_word(ADDR_STALL_CYCLES, stalls);
    figure = real'(pixels) / (real'(pixels) / PIXELS + real'(stalls)) * (1000.0 / core_period_ns);
    note($sformatf("pixels taken %0d, stall cycles %0d, %0d rows walked", pixels, stalls, model.rows_walked));
    $display("FIGURE mpixel_per_s %.2f", figure);
    if (model.rows_walked < 24)
      fail($sformatf("only %0d grid rows walked in the stream", model.rows_walked));
    check_counters(0, 0, 0, "workload");
    check_register(ADDR_STALL_CYCLES, 0, "workload");
    check_lane_errors('{0, 0, 0, 0}, "workload");

    flush_ring();
    clear_counter(ADDR_PIXELS_IN, "PIXELS_IN");
    clear_counter(ADDR_ROWS_RETIRED, "ROWS_RETIRED");
  endtask

  // Lane faults: clock offsets, full skew, code and disparity errors, lost and false markers.
  task automatic test_lanes();
    grid_config_t g;
    line_plan     plan;
    int           inverted;
    int           row;
    int           dropped;

    g = base_config(256, 1);
    g.col_step = 64 + $urandom_range(64);
    inverted = $urandom_range(LANE_COUNT - 1);
    setup_lanes(8, 1, 1, inverted);
    start_block(g, 4'(1 << inverted));
    line_gap = 3;
    row = 10;
    dropped = 0;

    // plain lines
    for (int n = 0; n < 3; n++)
      send_line(random_line(g.line_pixels, stage_at(row, 40 * n)));

    // code error on lane 1, disparity error on lane 2, pixels still used
    plan = random_line(g.line_pixels, stage_at(row, 200));
    plan.add_fault(1, $urandom_range(words_per_line(g.line_pixels) - 1), $urandom_range(3), FAULT_CODE);
    send_line(plan);
    plan = random_line(g.line_pixels, stage_at(row + 1, 30));
    plan.add_fault(2, $urandom_range(words_per_line(g.line_pixels) - 1), $urandom_range(3), FAULT_DISPARITY);
    send_line(plan);
    note("code and disparity errors sent");

    // a lost marker on lane 3, so that the window drops the line
    plan = random_line(g.line_pixels, stage_at(row + 1, 60));
    plan.lost_marker_lane = 3;
    plan.to_model = 0;
    send_line(plan);
    dropped++;
    send_line(random_line(g.line_pixels, stage_at(row + 1, 90)));

    // A marker in place of payload word 3 tears the line after three sets, and the window then drops the stray
    // marker.
    plan = random_line(g.line_pixels, stage_at(row + 1, 120));
    plan.false_marker_lane = earliest_lane();
    plan.false_marker_word = 3;
    plan.delivered = pixels_of_sets(3);
    send_line(plan);
    dropped += 2;
    note("lost and false markers sent");

    for (int n = 0; n < 3; n++)
      send_line(random_line(g.line_pixels, stage_at(row + 2, 70 * n)));

    // Every symbol of every lane gets the invalid x.7 forms, twice in each of two lines so that both running
    // disparities are likely, and each line a D7.1 from the wrong column, whose disparity must carry on.
    for (int n = 0; n < 2 * LANE_COUNT; n++) begin
      int lane;
      lane = n % LANE_COUNT;
      plan = random_line(g.line_pixels, stage_at(row + 2, 100 + 20 * n));
      for (int symbol = 0; symbol < 4; symbol++) begin
        plan.add_fault(lane, 2 * symbol, symbol, FAULT_PRIMARY7);
        plan.add_fault(lane, 2 * symbol + 1, symbol, FAULT_PRIMARY7);
        plan.add_fault(lane, 8 + symbol, symbol, FAULT_ALTERNATE7);
      end
      plan.add_fault(lane, 12 + $urandom_range(3), $urandom_range(3), FAULT_CODE);
      plan.add_fault(lane, 16 + $urandom_range(6), 2, FAULT_DISPARITY7);
      send_line(plan);
    end
    note("invalid x.7 forms and D7.1 disparity errors sent");

    // Markers exactly eight words apart are always taken, and ten words apart always dropped, whichever lane
    // is first. The late lane's marker then waits alone until the window drops it too.
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      plan = random_line(g.line_pixels, stage_at(row + 2, 230 + lane));
      plan.skew_words = 8;
      plan.skew_lane = lane;
      send_line(plan);
      plan = random_line(g.line_pixels, stage_at(row + 2, 240));
      plan.skew_words = 10;
      plan.skew_lane = lane;
      plan.to_model = 0;
      send_line(plan);
      dropped += 2;
    end

    quiesce();
    check_counters(dropped, 0, 0, "lanes");
    check_lane_errors('{28, 29, 29, 28}, "lanes");
    check_register(ADDR_STATUS, 32'hFF1, "lanes status");

    // A K28.5 in a payload word decodes as byte 00.
    plan = random_line(g.line_pixels, stage_at(row + 3, 60));
    plan.add_fault($urandom_range(LANE_COUNT - 1), $urandom_range(words_per_line(g.line_pixels) - 1), $urandom_range(3),
                   FAULT_CONTROL);
    send_line(plan);
    note("control symbol in a payload word sent");
    flush_ring();
    check_register(ADDR_LANE_ERRORS + 8'(4 * plan.fault_lanes[0]), plan.fault_lanes[0] % 3 == 0 ? 29 : 30,
                   "LANE_ERRORS after a control symbol in a payload word");
    clear_counter(ADDR_LANE_ERRORS + 4, "LANE_ERRORS1");
    clear_counter(ADDR_LANE_ERRORS + 8, "LANE_ERRORS2");
    clear_counter(ADDR_DROPPED_LINES, "DROPPED_LINES");

    // Capture mode: with test_mode = 1 and scan_en = 0 every domain runs on scan_clk alone. The lane clock pins
    // and core_clk stay low, so a lane that is not switched to scan_clk never aligns.
    set_capture(1);
    g = base_config(32, 1);
    start_block(g, 4'(1 << inverted));
    note("lanes aligned on scan_clk");
    for (int n = 0; n < 4; n++) begin
      send_line(random_line(g.line_pixels, stage_at(row + 4 + n / 2, 100 * (n % 2))));
      wait_camera();
    end
    flush_ring();
    check_counters(0, 0, 0, "capture mode");
    check_lane_errors('{0, 0, 0, 0}, "capture mode");
    set_capture(0);
  endtask

  // Switch every clock domain between its own clock and scan_clk, with every reset asserted. The switch
  // falls on a falling edge of the bench's clock, where both clock pins of the core are low.
  task automatic set_capture(bit capture);
    wait_camera();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    model.expected.delete();
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_capture(lane, capture);
    capture_mode = capture;
    test_mode = capture;
    if (capture) begin
      functional_period_ns = core_period_ns;
      core_period_ns = 40.0;
    end else
      core_period_ns = functional_period_ns;
    note($sformatf("%s mode", capture ? "capture" : "functional"));
  endtask

  // Release the core reset and check the first access and the clear that follow.
  longint reset_release_cycle;
  int     ready_low_edge;
  int     ready_high_edge;

  task automatic core_reset_pulse(real length_ns, bit with_lanes, int lead);
    bit [31:0] data;
    int        edges;
    int        value_edge;

    core_rst_n = 1'b0;
    if (with_lanes)
      rx_rst_n = 4'b0000;
    model.expected.delete();

    // Raise a read of ID during the reset. It must wait for the third edge after the release.
    #(length_ns / 2.0);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_wdata = 0;
    requests_issued++;
    #(length_ns / 2.0);

    core_rst_n = 1'b1;
    reset_release_cycle = core_cycles;
    if (with_lanes)
      rx_rst_n = 4'b1111;
    edges = 0;
    while (!reg_ack) begin
      @(posedge core_clk);
      edges++;
      @(negedge core_clk);
      if (edges > 9)
        fail("no acknowledge for a request held across the core reset release");
    end
    if (edges != 6)
      fail($sformatf("request held across the reset release answered after edge %0d, expected edge 6", edges));
    if (reg_rdata != ID_VALUE)
      fail($sformatf("ID reads 0x%08h right after the reset", reg_rdata));
    @(negedge core_clk);
    reg_req = 1'b0;
    repeat (lead) @(negedge core_clk);

    // Read STATUS back to back. Each read returns the value after the edge two before its acknowledge.
    ready_low_edge = 0;
    ready_high_edge = 0;
    for (int k = 0; k < 140 && ready_high_edge == 0; k++) begin
      reg_read_word(ADDR_STATUS, data, 1);
      value_edge = int'(core_cycles - 2 - reset_release_cycle);
      if (data[STATUS_READY])
        ready_high_edge = value_edge;
      else if ((data & 32'hF) != 0)
        fail($sformatf("STATUS 0x%08h after a core reset", data));
      else
        ready_low_edge = value_edge;
    end
    @(negedge core_clk);
    reg_req = 1'b0;
    if (ready_high_edge < 512 || ready_low_edge >= 520)
      fail($sformatf("READY rose after edge %0d and by edge %0d of the release, expected at edge 512 to 520",
                     ready_low_edge, ready_high_edge));
  endtask

  task automatic check_reset_values(string what);
    check_register(ADDR_ID, ID_VALUE, what);
    check_register(ADDR_CTRL, 0, what);
    check_register(ADDR_LINE_PIXELS, 1024, what);
    check_register(ADDR_COL_STEP, 128, what);
    check_register(ADDR_ROW_ORIGIN, 0, what);
    check_register(ADDR_ROW_SCALE, 256, what);
    check_register(ADDR_DEPTH_CENTER, 0, what);
    check_register(ADDR_DEPTH_AMP, 0, what);
    check_register(ADDR_PHASE_INC, 0, what);
    check_register(ADDR_PHASE, 0, what);
    check_register(ADDR_SWEEP, 0, what);
    check_register(ADDR_LANES, 0, what);
    check_register(ADDR_CFG_ERROR, 0, what);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      check_register(ADDR_LANE_ERRORS + 8'(4 * lane), 0, what);
    check_register(ADDR_DROPPED_LINES, 0, what);
    check_register(ADDR_LATE_LINES, 0, what);
    check_register(ADDR_SKIPPED_ROWS, 0, what);
    check_register(ADDR_SATURATIONS, 0, what);
    check_register(ADDR_ROWS_RETIRED, 0, what);
    check_register(ADDR_PIXELS_IN, 0, what);
    check_register(ADDR_STALL_CYCLES, 0, what);
    check_register(ADDR_PHASE_OFFSET, 0, what);
  endtask

  // Reprogram after a core reset, and start the model over.
  task automatic restart_after_reset(grid_config_t g);
    write_config(g);
    model.clear();
    beat_index = 0;
    set_enable(1);
  endtask

  // Core resets in mid-traffic, at the minimum length, alone and with the lane resets.
  task automatic test_reset_core();
    grid_config_t g;
    real          minimum_ns;
    real          slowest_ns;
    int           row;
    int           ready_first;
    int           ready_last;

    g = base_config(64, 1);
    g.col_step = 96;
    setup_lanes(4, 0, 0, -1);
    stall_percent = 25;
    start_block(g, 0);
    slowest_ns = 0.0;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (lane_period(lane) > slowest_ns)
        slowest_ns = lane_period(lane);
    minimum_ns = 8.0 * core_period_ns > 2.0 * slowest_ns ? 8.0 * core_period_ns : 2.0 * slowest_ns;
    minimum_ns += 0.05;

    // lines into rows 8 to 10, so that walks stream while lines arrive
    row = 8;
    for (int n = 0; n < 9; n++)
      send_line(random_line(g.line_pixels, stage_at(row + n / 3, 20 + 70 * (n % 3))));
    while (model.expected.size() >= 400)
      @(negedge core_clk);
    note($sformatf("core reset in mid-traffic after %0d beats", beats_received));
    send_line(random_line(g.line_pixels, stage_at(row + 3, 10)));
    #(100.0 + $urandom_range(3000) / 100.0);
    core_reset_pulse(minimum_ns, 0, 0);
    ready_first = ready_low_edge + 1;
    ready_last = ready_high_edge;
    wait_camera();
    check_reset_values("after a core reset");
    restart_after_reset(g);

    // lines after the reset, checked to the last voxel
    row = 3;
    for (int n = 0; n < 6; n++)
      send_line(random_line(g.line_pixels, stage_at(row + n / 2, 50 + 90 * (n % 2))));
    flush_ring();
    check_counters(0, 0, 0, "after a core reset");

    // Sweep the assertion time across an rx period and a core period, in steps of 25/12 ns.
    for (int step = 0; step < 12; step++) begin
      bit together;
      together = step % 4 == 3;
      send_line(random_line(g.line_pixels, stage_at(20, 0)));
      send_line(random_line(g.line_pixels, stage_at(20, 100)));
      #(60.0 + step * 25.0 / 12.0);
      core_reset_pulse(together ? 100.1 : minimum_ns, together, step % 5);
      if (ready_low_edge + 1 > ready_first)
        ready_first = ready_low_edge + 1;
      if (ready_high_edge < ready_last)
        ready_last = ready_high_edge;
      wait_camera();
      if (together) begin
        train_lanes();
        wait_register(ADDR_STATUS, 32'hF00, 32'hF00, 3000, "lane alignment after the resets");
        wait_camera();
      end
      restart_after_reset(g);
      send_line(random_line(g.line_pixels, stage_at(20 + step, 77)));
      wait_camera();
      wait_register(ADDR_PIXELS_IN, 32'hFFFF_FFFF, 32'(model.pixels_in), 2000, "line after a short reset");
      check_register(ADDR_DROPPED_LINES, 0, "line after a short reset");
      check_lane_errors('{0, 0, 0, 0}, "line after a short reset");
      note($sformatf("short %s reset %0d done", together ? "core and lane" : "core", step));
    end
    send_line(random_line(g.line_pixels, stage_at(32, 10)));
    flush_ring();
    check_counters(0, 0, 0, "after the short resets");

    // Five phases of the STATUS reads pin down the edge at which READY rises.
    if (ready_first != ready_last)
      fail($sformatf("READY rises at no single edge: after edge %0d and by edge %0d", ready_first - 1, ready_last));
    if (ready_last < 512 || ready_last > 520)
      fail($sformatf("READY rises at edge %0d of the release, expected 512 to 520", ready_last));
    note($sformatf("READY rises at edge %0d after the core reset release", ready_last));

    // Configure during the clear and enable in the first cycle after it, so that the request is sampled
    // at the edge after READY rises.
    core_rst_n = 1'b0;
    model.expected.delete();
    #(minimum_ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_release_cycle = core_cycles;
    @(negedge core_clk);
    write_config(g);
    model.clear();
    beat_index = 0;
    wait_cycle(reset_release_cycle + ready_last - 7);
    check_register(ADDR_STATUS, 32'hFF0, "STATUS four edges before READY rises");
    ctrl_value[CTRL_ENABLE] = 1;
    wait_cycle(reset_release_cycle + ready_last - 1);
    reg_write_word(ADDR_CTRL, ctrl_value);
    if (core_cycles - reset_release_cycle != ready_last + 5)
      fail($sformatf("enable sampled at edge %0d, expected edge %0d", core_cycles - reset_release_cycle - 4,
                     ready_last + 1));
    for (int n = 0; n < 4; n++)
      send_line(random_line(g.line_pixels, stage_at(40 + n / 2, 30 + 100 * (n % 2))));
    flush_ring();
    check_counters(0, 0, 0, "after an access in the first cycle after the clear");

    // Fill every column and depth of the two resident rows of one row bit at pitch 2, then reset the core in
    // the walk that the next line starts. After the clear the walks of four rows read every address of every
    // bank, and each record must start from zero. The two passes take the two row bits, so that every
    // address bit of the clear is seen at both values.
    for (int pass = 0; pass < 2; pass++) begin
      g = base_config(1024, 0);
      g.depth_center = 384;
      g.depth_amp = 256;
      reconfigure(g);
      row = 40 + 2 * pass;
      for (int n = 0; n < 4; n++) begin
        current_phase = n % 2 == 0 ? 32'hC000_0000 : 32'h4000_0000;
        reg_write_word(ADDR_PHASE, current_phase);
        send_line(random_line(g.line_pixels, stage_at(row, 128)));
        wait_camera();
      end
      send_line(random_line(g.line_pixels, stage_at(row + 1, 0)));
      wait_cycle(marker_edge() + $urandom_range(40, 300));
      #($urandom_range(100, 700) / 100.0);
      note($sformatf("core reset in the walk of row %0d, %0d beats out", row, beats_received));
      core_reset_pulse(minimum_ns, 0, pass);
      current_phase = 0;
      wait_camera();
      restart_after_reset(g);
      send_line(random_line(g.line_pixels, stage_at(row + 8, 0)));
      flush_ring();
      note($sformatf("every address of row bit %0d read zero after the clear", pass));
    end
    check_counters(0, 0, 0, "after core resets in a walk");
  endtask

  // Lane resets in mid-traffic and in the gap before a marker, swept across the clock periods.
  task automatic test_reset_lane();
    grid_config_t g;
    bit [31:0]    data;
    bit [31:0]    dropped;
    bit [31:0]    late;
    bit [31:0]    pixels;
    int           row;
    int           fraction;
    int           previous_total;
    int           checked_pixels;

    g = base_config(256, 0);
    g.col_step = 128;
    setup_lanes(3, 0, 0, -1);
    stall_percent = 20;
    start_block(g, 0);
    line_gap = 3;

    // set the ring's top well above the sacrificial lines
    row = 12;
    fraction = 0;
    for (int n = 0; n < 2; n++)
      send_line(random_line(g.line_pixels, stage_at(row, 30 + 60 * n)));
    quiesce();
    previous_total = 0;

    for (int step = 0; step < 13; step++) begin
      int        lane;
      bit        in_gap;
      bit        stopped;
      real       length_ns;
      line_plan  plan;
      int        expected_sum;

      lane = step % LANE_COUNT;
      in_gap = step % 3 == 2 || step == 12;
      stopped = step == 12;
      length_ns = 4.0 * lane_period(lane) + 0.05;
      if (length_ns < 5.0 * core_period_ns)
        length_ns = 5.0 * core_period_ns + 0.05;
      reg_write_word(ADDR_PIXELS_IN, 0);
      model.pixels_in = 0;

      if (!in_gap) begin
        // reset in the middle of a late line that has begun to flow
        plan = random_line(g.line_pixels, stage_at(2, 0));
        plan.to_model = 0;
        send_line(plan);
        #(lane_offset_ns(lane) + 10.0 * lane_period(lane) + step * 25.0 / 12.0);
        rx_rst_n[lane] = 1'b0;
        #(length_ns);
        rx_rst_n[lane] = 1'b1;
        expected_sum = 2;
      end else begin
        // reset in the idle gap, released right before the next marker
        wait_camera();
        if (stopped) begin
          lane_run(lane, 0);
          #(60.0);
        end
        rx_rst_n[lane] = 1'b0;
        if (stopped) begin
          repeat (4) @(negedge core_clk);
          check_register(ADDR_STATUS, 32'hFF1 & ~(32'h110 << lane), "lane absent in reset");
          #(length_ns);
        end else
          #(length_ns + step * 25.0 / 12.0);
        rx_rst_n[lane] = 1'b1;
        if (stopped) begin
          #(40.0);
          lane_run(lane, 1);
        end
        camera_next_ns = $realtime - lane_offset_ns(lane);
        expected_sum = 0;
      end

      // two late lines, each either started as late or dropped by the window
      for (int k = 0; k < 2; k++) begin
        plan = random_line(g.line_pixels, stage_at(2, 10 * k));
        plan.to_model = 0;
        send_line(plan);
        expected_sum++;
      end

      // Lines that must arrive whole. On odd steps the first starts the walk of the row before, and the next
      // step's reset falls in that walk.
      if (step % 2 == 1)
        row++;
      checked_pixels = 0;
      for (int k = 0; k < 2; k++) begin
        fraction = (fraction + 37) % 256;
        send_line(random_line(g.line_pixels, stage_at(row, fraction)));
        checked_pixels += g.line_pixels;
      end
      wait_camera();
      wait_register(ADDR_STATUS, 32'hFF0, 32'hFF0, 500, "lane back after its reset");
      reg_read_word(ADDR_DROPPED_LINES, dropped);
      reg_read_word(ADDR_LATE_LINES, late);
      reg_read_word(ADDR_PIXELS_IN, pixels);
      if (int'(dropped) + int'(late) - previous_total != expected_sum)
        fail($sformatf("lane %0d reset %0d: DROPPED_LINES %0d and LATE_LINES %0d grew by %0d, expected %0d", lane,
                       step, dropped, late, int'(dropped) + int'(late) - previous_total, expected_sum));
      if (pixels < checked_pixels || pixels > checked_pixels + 3 * g.line_pixels)
        fail($sformatf("lane %0d reset %0d: PIXELS_IN %0d outside %0d to %0d", lane, step, pixels, checked_pixels,
                       checked_pixels + 3 * g.line_pixels));
      model.pixels_in = pixels;
      previous_total = int'(dropped) + int'(late);
      note($sformatf("lane %0d reset %0d%s%s: dropped %0d, late %0d", lane, step, in_gap ? " in the gap" : " mid-line",
                     stopped ? " with its clock stopped" : "", dropped, late));
    end
    check_lane_errors('{0, 0, 0, 0}, "lane resets");
    flush_ring();
    reg_read_word(ADDR_STATUS, data);
    if (data[11:4] != 8'hFF)
      fail($sformatf("STATUS 0x%08h after the lane resets", data));
  endtask

  // Shortest grid-row period at pitch 2 and split 512 x 4 with neither loss nor input stall, two lines of
  // 960 pixels a row, as measured on the RTL. At 928 pixels the input stalls for about 13 cycles a row and the
  // buffers absorb it. The run beyond the limit takes 896 pixels, the longest lines that lose lines.
  localparam int LIMIT_LINE_PIXELS = 960;
  localparam int BEYOND_LINE_PIXELS = 896;

  // Lines at the shortest lossless grid-row period, over many rows.
  task automatic test_pitch2_limit();
    grid_config_t g;
    int           line_pixels;
    int           step;
    int           rows;
    int           first_row;
    bit [31:0]    stalls;

    if (!$value$plusargs("line_pixels=%d", line_pixels))
      line_pixels = LIMIT_LINE_PIXELS;
    if (!$value$plusargs("line_step=%d", step))
      step = ROW_UNITS / 2;
    if (!$value$plusargs("rows=%d", rows))
      rows = 30;
    g = base_config(line_pixels, 0);
    g.row_scale = 2048;
    g.depth_center = 16'(256 * $urandom_range(2) + $urandom_range(1, 255));
    setup_lanes(3, 0, 0, -1);
    start_block(g, 0);
    camera_back_to_back = 1;
    line_gap = 1;
    first_row = 60;
    note($sformatf("lines of %0d pixels, one every %0d of %0d stage units a row", line_pixels, step, ROW_UNITS));
    for (int n = 0; n < rows * ROW_UNITS / step; n++) begin
      send_line(random_line(g.line_pixels, stage_of_line(first_row, n, step)));
      if (n % 10 == 9)
        note($sformatf("%0d lines sent, %0d rows walked, %0d beats checked", n + 1, model.rows_walked,
                       beats_received));
    end
    quiesce();
    reg_read_word(ADDR_STALL_CYCLES, stalls);
    note($sformatf("%0d rows walked, %0d stall cycles", model.rows_walked, stalls));
    check_counters(0, 0, 0, "pitch 2 at the limit");
    check_register(ADDR_STALL_CYCLES, 0, "pitch 2 at the limit");
    flush_ring();
    clear_counter(ADDR_STALL_CYCLES, "STALL_CYCLES");
  endtask

  // Wait until ROWS_RETIRED stands still for longer than a walk.
  task automatic wait_walks();
    bit [31:0] rows;
    bit [31:0] previous;
    previous = 32'hFFFF_FFFF;
    reg_read_word(ADDR_ROWS_RETIRED, rows);
    while (rows != previous) begin
      previous = rows;
      repeat (3000) @(negedge core_clk);
      reg_read_word(ADDR_ROWS_RETIRED, rows);
    end
  endtask

  // One step beyond the shortest lossless period: lines are lost, whole and counted.
  task automatic test_pitch2_beyond();
    grid_config_t g;
    bit [31:0]    dropped;
    bit [31:0]    rows;
    bit [31:0]    stalls;
    bit [31:0]    pixels;
    bit [31:0]    late;
    int           line_pixels;
    int           first_row;
    int           lines;

    if (!$value$plusargs("line_pixels=%d", line_pixels))
      line_pixels = BEYOND_LINE_PIXELS;
    if (!$value$plusargs("rows=%d", lines))
      lines = 36;
    lines *= 2;
    g = base_config(line_pixels, 0);
    g.depth_center = 16'(256 * $urandom_range(3));
    setup_lanes(3, 0, 0, -1);
    start_block(g, 0);
    class_mode = 1;
    first_row = 30;
    class_first_row = first_row;
    class_depth = g.depth_center >> 8;
    camera_back_to_back = 1;
    line_gap = 1;
    note($sformatf("lines of %0d pixels, two a grid row", line_pixels));
    for (int n = 0; n < lines; n++) begin
      line_plan plan;
      plan = flat_line(g.line_pixels, stage_at(first_row + n / 2, 0), class_value(first_row + n / 2));
      plan.to_model = 0;
      send_line(plan);
      if (n % 8 == 7)
        note($sformatf("%0d lines sent, %0d rows out", n + 1, class_rows_seen));
    end
    wait_camera();
    wait_walks();

    // Close the stream with two late lines: a line torn at its last words stays open until a word follows.
    for (int n = 0; n < 2; n++) begin
      line_plan plan;
      plan = flat_line(g.line_pixels, stage_at(first_row, 0), class_value(first_row));
      plan.to_model = 0;
      send_line(plan);
    end
    wait_camera();
    wait_walks();
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush");
    repeat (400) @(negedge core_clk);

    reg_read_word(ADDR_DROPPED_LINES, dropped);
    reg_read_word(ADDR_ROWS_RETIRED, rows);
    reg_read_word(ADDR_STALL_CYCLES, stalls);
    reg_read_word(ADDR_PIXELS_IN, pixels);
    note($sformatf("dropped %0d lines, stalled %0d cycles, %0d pixels in, %0d rows walked, %0d rows with data",
                   dropped, stalls, pixels, rows, class_rows_seen));
    if (dropped == 0)
      fail("no line dropped beyond the lossless limit");
    if (stalls == 0)
      fail("no input stall beyond the lossless limit");
    if (pixels >= (lines + 2) * g.line_pixels)
      fail("every pixel taken beyond the lossless limit");
    if (beats_received != longint'(rows) * BEATS_PER_ROW)
      fail($sformatf("%0d beats for %0d rows walked", beats_received, rows));
    if (class_rows_seen < 4)
      fail($sformatf("only %0d rows carried data", class_rows_seen));
    reg_read_word(ADDR_LATE_LINES, late);
    if (late < 1 || late > 2)
      fail($sformatf("LATE_LINES %0d after two closing late lines", late));
    check_lane_errors('{0, 0, 0, 0}, "beyond the limit");
  endtask

  // Grid rows of 2,048 pixels at pitch 2, two flat lines a row. Under lockstep retirement this period lost
  // lines, and the run was pitch2_beyond. With pairs and steps in each slice's own free cycles it lies inside
  // the lossless limit, so the run now checks every voxel and that no line is lost.
  task automatic test_pitch2_flat();
    grid_config_t g;
    int           first_row;
    int           lines;

    g = base_config(1024, 0);
    g.depth_center = 16'(256 * $urandom_range(3));
    setup_lanes(3, 0, 0, -1);
    start_block(g, 0);
    first_row = 30;
    camera_back_to_back = 1;
    line_gap = 1;
    lines = 24;
    for (int n = 0; n < lines; n++) begin
      send_line(flat_line(g.line_pixels, stage_at(first_row + n / 2, 0), class_value(first_row + n / 2)));
      if (n % 4 == 3)
        note($sformatf("%0d lines sent, %0d beats checked", n + 1, beats_received));
    end
    quiesce();
    check_register(ADDR_STALL_CYCLES, 0, "flat lines at pitch 2");

    // Two late lines close the stream, and both are counted.
    for (int n = 0; n < 2; n++)
      send_line(flat_line(g.line_pixels, stage_at(first_row, 0), class_value(first_row)));
    quiesce();
    if (model.late_lines != 2)
      fail($sformatf("the model counts %0d late lines, the bench meant 2", model.late_lines));
    check_counters(0, 2, 0, "flat lines at pitch 2");
    check_lane_errors('{0, 0, 0, 0}, "flat lines at pitch 2");
    flush_ring();
  endtask

  // Every register: reset value, access, field masks, range checks, locking and the held request.
  task automatic test_registers();
    grid_config_t g;
    bit [31:0]    data;
    bit [31:0]    value;
    bit [31:0]    increment;
    int           values[$];

    setup_lanes(2, 0, 0, -1);
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    #(150.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // reset values, lanes still in reset
    check_register(ADDR_STATUS, 0, "STATUS during the clear with every lane in reset");
    check_reset_values("reset value");
    value = $urandom();
    reg_write_word(ADDR_LANES, value);
    check_register(ADDR_LANES, value & 32'hF, "LANES");
    reg_write_word(ADDR_LANES, 0);
    rx_rst_n = 4'b1011;
    repeat (6) @(negedge core_clk);
    check_register(ADDR_STATUS, 32'hB0, "LANE_PRESENT with lane 2 in reset");
    rx_rst_n = 4'b1111;
    train_lanes();
    wait_register(ADDR_STATUS, 32'hFFF, 32'hFF1, 700, "READY and lane alignment");

    // static fields and their ranges
    values = '{32, 4096, 992, 64};
    foreach (values[k]) begin
      reg_write_word(ADDR_LINE_PIXELS, values[k]);
      check_register(ADDR_LINE_PIXELS, values[k], "LINE_PIXELS");
    end
    values = '{0, 16, 33, 4097, 4128, 8160};
    foreach (values[k]) begin
      reg_write_word(ADDR_LINE_PIXELS, values[k]);
      check_register(ADDR_LINE_PIXELS, 64, "LINE_PIXELS after an invalid write");
      check_register(ADDR_CFG_ERROR, 1, "CFG_ERROR after an invalid LINE_PIXELS");
      reg_write_word(ADDR_CFG_ERROR, 0);
      check_register(ADDR_CFG_ERROR, 1, "CFG_ERROR after writing 0");
      reg_write_word(ADDR_CFG_ERROR, 32'hFFFF_FFFF);
      check_register(ADDR_CFG_ERROR, 0, "CFG_ERROR after writing 1");
    end
    values = '{1, 128, 77};
    foreach (values[k]) begin
      reg_write_word(ADDR_COL_STEP, values[k]);
      check_register(ADDR_COL_STEP, values[k], "COL_STEP");
    end
    values = '{0, 129, 255};
    foreach (values[k]) begin
      reg_write_word(ADDR_COL_STEP, values[k]);
      check_register(ADDR_COL_STEP, 77, "COL_STEP after an invalid write");
      check_register(ADDR_CFG_ERROR, 1, "CFG_ERROR after an invalid COL_STEP");
      reg_write_word(ADDR_CFG_ERROR, 1);
    end
    value = $urandom();
    reg_write_word(ADDR_ROW_ORIGIN, value);
    check_register(ADDR_ROW_ORIGIN, value, "ROW_ORIGIN");
    value = $urandom();
    reg_write_word(ADDR_ROW_SCALE, value);
    check_register(ADDR_ROW_SCALE, value & 32'hFFFF, "ROW_SCALE");
    value = $urandom();
    reg_write_word(ADDR_DEPTH_CENTER, value);
    check_register(ADDR_DEPTH_CENTER, value & 32'hFFFF, "DEPTH_CENTER");
    value = $urandom();
    reg_write_word(ADDR_DEPTH_AMP, value);
    check_register(ADDR_DEPTH_AMP, value & 32'hFFFF, "DEPTH_AMP");
    reg_write_word(ADDR_SWEEP, 32'hFFFF_FFFF);
    check_register(ADDR_SWEEP, 32'h11F, "SWEEP");
    reg_write_word(ADDR_SWEEP, 0);
    check_register(ADDR_STATUS, 32'hFF1, "STATUS with tracking off");

    // running phase: a write, then a held read four edges later
    increment = $urandom();
    value = $urandom();
    reg_write_word(ADDR_PHASE_INC, increment);
    reg_write_word(ADDR_PHASE, value, 1);
    check_register(ADDR_PHASE, value + 4 * increment, "PHASE four edges after its write");
    check_register(ADDR_PHASE_INC, increment, "PHASE_INC");
    reg_write_word(ADDR_PHASE_INC, 0);
    reg_write_word(ADDR_PHASE, 32'h1234_5678);
    check_register(ADDR_PHASE, 32'h1234_5678, "PHASE standing still");

    // read-only registers and addresses outside the map
    reg_write_word(ADDR_ID, $urandom());
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_STATUS, $urandom());
    check_register(ADDR_STATUS, 32'hFF1, "STATUS after a write");
    values = '{'h38, 'h3C, 'h6C, 'h70, 'h80, 'hFC, 'h05, 'h0D, 'h12, 'h4B};
    foreach (values[k]) begin
      reg_write_word(8'(values[k]), $urandom());
      check_register(8'(values[k]), 0, $sformatf("address 0x%02h outside the map", values[k]));
    end
    check_register(ADDR_CTRL, 0, "CTRL after writes outside the map");
    check_register(ADDR_LINE_PIXELS, 64, "LINE_PIXELS after writes outside the map");
    check_register(ADDR_COL_STEP, 77, "COL_STEP after writes outside the map");
    for (int k = 0; k < 11; k++)
      clear_counter(ADDR_LANE_ERRORS + 8'(4 * k), "counter");

    // back to back with reg_req held high
    value = $urandom();
    reg_write_word(ADDR_ROW_ORIGIN, value, 1);
    check_register(ADDR_ROW_ORIGIN, value, "held request 2", 1);
    reg_write_word(ADDR_DEPTH_AMP, ~value, 1);
    check_register(ADDR_DEPTH_AMP, ~value & 32'hFFFF, "held request 4", 1);
    check_register(ADDR_ID, ID_VALUE, "held request 5", 1);
    reg_write_word(ADDR_ROW_ORIGIN, 0, 1);
    check_register(ADDR_ROW_ORIGIN, 0, "held request 7", 1);
    check_register(ADDR_ID, ID_VALUE, "held request 8");
    repeat (12) @(negedge core_clk);

    // locking of the static fields
    reg_write_word(ADDR_CTRL, 32'h21);
    check_register(ADDR_CTRL, 32'h21, "SPLIT and ENABLE in one write");
    reg_write_word(ADDR_LINE_PIXELS, 128);
    check_register(ADDR_LINE_PIXELS, 64, "LINE_PIXELS written while enabled");
    check_register(ADDR_CFG_ERROR, 1, "CFG_ERROR after a write to a locked field");
    reg_write_word(ADDR_CFG_ERROR, 1);
    reg_write_word(ADDR_CTRL, 32'h11);
    check_register(ADDR_CTRL, 32'h21, "SPLIT written while enabled");
    check_register(ADDR_CFG_ERROR, 1, "CFG_ERROR after a SPLIT change while enabled");
    reg_write_word(ADDR_CFG_ERROR, 1);
    reg_write_word(ADDR_CTRL, 32'h20);
    check_register(ADDR_CFG_ERROR, 0, "CFG_ERROR after a CTRL write with the same SPLIT");
    reg_write_word(ADDR_CTRL, 32'h00);
    check_register(ADDR_CTRL, 32'h00, "SPLIT written while disabled with an empty ring");

    // one line makes the ring hold rows
    g = base_config(64, 0);
    g.col_step = 100;
    write_config(g);
    model.grid = g;
    model.clear();
    beat_index = 0;
    set_enable(1);
    send_line(random_line(g.line_pixels, stage_at(5, 99)));
    quiesce();
    set_enable(0);
    reg_write_word(ADDR_COL_STEP, 90);
    check_register(ADDR_COL_STEP, 100, "COL_STEP written while the ring holds rows");
    check_register(ADDR_CFG_ERROR, 1, "CFG_ERROR while the ring holds rows");
    reg_write_word(ADDR_CFG_ERROR, 1);
    model.flush();
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH), 1);
    check_register(ADDR_STATUS, 32'hFF5, "STATUS while flushing", 1);
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH), 1);
    check_register(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH), "CTRL while flushing", 1);
    reg_write_word(ADDR_ROW_SCALE, 512);
    check_register(ADDR_ROW_SCALE, 256, "ROW_SCALE written during a flush");
    check_register(ADDR_CFG_ERROR, 1, "CFG_ERROR during a flush");
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 10000, "flush");
    quiesce();
    reg_write_word(ADDR_ROW_SCALE, 512);
    check_register(ADDR_ROW_SCALE, 512, "ROW_SCALE after the flush");
    reg_write_word(ADDR_CFG_ERROR, 1);
    check_counters(0, 0, 0, "registers");
    clear_counter(ADDR_ROWS_RETIRED, "ROWS_RETIRED");
    clear_counter(ADDR_PIXELS_IN, "PIXELS_IN");
    check_register(ADDR_CFG_ERROR, 0, "CFG_ERROR at the end");
  endtask

  // Phase tracking, running phase and the depth from the sine table.
  task automatic test_sweep();
    grid_config_t g;
    bit [31:0]    increment[$];
    bit [31:0]    error;
    bit [31:0]    data;
    bit [31:0]    written;
    bit [31:0]    restart;
    int           period;
    int           gain;
    longint       next_pulse;
    bit [31:0]    phases[$];
    int           row;

    g = base_config(64, 2);
    g.col_step = 100;
    g.depth_center = 2048;
    g.depth_amp = 4000;
    setup_lanes(5, 0, 0, -1);
    stall_percent = 10;
    start_block(g, 0);

    // Start the phase so that it reads 0 at the first correction, then pulse every period cycles.
    period = 200;
    gain = 9;
    increment.push_back(32'd21474836 + 32'($urandom_range(600000)) - 32'd300000);
    reg_write_word(ADDR_PHASE_INC, increment[0]);
    reg_write_word(ADDR_SWEEP, (1 << SWEEP_TRACK) | gain);
    reg_write_word(ADDR_PHASE, -(32'd20 * increment[0]));
    next_pulse = core_cycles - 4 + 20;
    // Pulse 8 meets a write of PHASE_INC and pulse 10 a write of PHASE at the edge of the correction.
    restart = 0;
    for (int pulse = 1; pulse <= 11; pulse++) begin
      longint    rise;
      bit [31:0] next_increment;
      rise = next_pulse;
      next_pulse += period;
      error = pulse == 1 ? 0 : restart + 32'(period - 1) * increment[pulse - 1];
      next_increment = corrected_increment(increment[pulse - 1], error, gain);
      restart = increment[pulse - 1];

      if (pulse == 8 || pulse == 10) begin
        // Sample the write at the edge that first sees the pulse, so that it lands with the correction.
        written = pulse == 8 ? increment[7] + 32'd1000 : increment[9] + 32'($urandom_range(1 << 21)) - 32'(1 << 20);
        wait_cycle(rise - 1);
        fork
          begin
            @(negedge core_clk);
            sweep_pulse = 1'b1;
            repeat (3) @(negedge core_clk);
            sweep_pulse = 1'b0;
          end
        join_none
        reg_write_word(pulse == 8 ? ADDR_PHASE_INC : ADDR_PHASE, written);
        if (pulse == 8)
          next_increment = written;
        else
          restart = written;
      end else begin
        wait_cycle(rise);
        sweep_pulse = 1'b1;
        wait_cycle(rise + 3);
        sweep_pulse = 1'b0;
      end
      increment.push_back(next_increment);

      wait_cycle(rise + 40);
      check_register(ADDR_PHASE_INC, increment[pulse], $sformatf("PHASE_INC after pulse %0d", pulse));
      check_register(ADDR_STATUS, 32'hFF1 | (32'(tracker_locked(error)) << STATUS_SWEEP_LOCKED),
                     $sformatf("SWEEP_LOCKED after pulse %0d", pulse));
    end
    if (!tracker_locked(error))
      fail("the pulse train should have locked the tracker");
    note("tracker followed the pulse train");

    // tracking off: pulses ignored, lock cleared
    reg_write_word(ADDR_SWEEP, gain);
    reg_write_word(ADDR_PHASE_INC, 0);
    @(negedge core_clk);
    sweep_pulse = 1'b1;
    repeat (3) @(negedge core_clk);
    sweep_pulse = 1'b0;
    repeat (10) @(negedge core_clk);
    check_register(ADDR_PHASE_INC, 0, "PHASE_INC with tracking off");
    check_register(ADDR_STATUS, 32'hFF1, "SWEEP_LOCKED with tracking off");

    // Depth at fixed phases, then at random phases where the depth does not clamp. Each phase has a twin
    // 2^23 later, so that lines of two depth fractions share records and the quotients weigh them.
    phases = '{32'h0000_0000, 32'h1FC0_0000, 32'h2000_0000, 32'h4000_0000, 32'h7FC0_0000, 32'h8000_0000,
               32'hA5A5_A5A5, 32'hC000_0000, 32'hE040_0000};
    for (int k = 0; k < 12; k++)
      phases.push_back($urandom_range(32'h2AAA_AAAA) - 32'h1555_5555 + ($urandom_range(1) ? 32'h8000_0000 : 0));
    row = 8;
    foreach (phases[k]) begin
      for (int twin = 0; twin < 2; twin++) begin
        current_phase = phases[k] + 32'(twin << 23);
        reg_write_word(ADDR_PHASE, current_phase);
        send_line(random_line(g.line_pixels, stage_at(row + k / 2, 11 + 120 * (k % 2) + 60 * twin)));
        wait_camera();
        wait_register(ADDR_PIXELS_IN, 32'hFFFF_FFFF, 32'(model.pixels_in), 2000, "line at a fixed phase");
      end
      note($sformatf("phase 0x%08h gives depth %0d", phases[k], depth_of_phase(g, phases[k])));
    end
    flush_ring();
    check_counters(0, 0, 0, "sweep");

    // Stage positions that wrap past zero, at a small ROW_SCALE, so that every high bit of the position changes.
    set_enable(0);
    g.row_origin = -32'd150000;
    g.row_scale = 5;
    write_config(g);
    model.grid = g;
    set_enable(1);
    for (int k = 0; k < 8; k++) begin
      send_line(random_line(g.line_pixels, g.row_origin + 32'(120000 + 13000 * k)));
      wait_camera();
      wait_register(ADDR_PIXELS_IN, 32'hFFFF_FFFF, 32'(model.pixels_in), 20000, "line across zero");
    end
    flush_ring();
    check_counters(0, 0, 0, "stage positions across zero");
  endtask

  // Write FLUSH so that the flush is pending from the given edge on.
  task automatic flush_at(longint pending_edge);
    // Take the earliest edge left when the register port was busy past the wanted one. Every caller's
    // expectation holds from that edge on.
    if (pending_edge - 4 < core_cycles) begin
      note($sformatf("flush wanted at edge %0d, moved to edge %0d", pending_edge, core_cycles + 4));
      pending_edge = core_cycles + 4;
    end
    wait_cycle(pending_edge - 4);
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
  endtask

  // A DMA stall and a flush in the middle of walks at pitch 2, and a line that fits the ring during a flush.
  task automatic interrupt_walks(int dropped);
    grid_config_t g;
    longint       stall_edge;
    longint       flush_edge;
    bit [31:0]    stalls;
    bit [31:0]    data;
    int           row;

    g = base_config(1024, 0);
    g.row_scale = 2048;
    g.depth_center = 16'(256 * $urandom_range(2) + $urandom_range(1, 255));
    stall_percent = 0;
    reconfigure(g);
    reg_read_word(ADDR_STALL_CYCLES, stalls);
    camera_back_to_back = 1;
    line_gap = 1;
    row = 100;

    // The first line of row + 3 starts the walk of row + 2, and the DMA stops 150 edges into it.
    for (int n = 0; n < 14; n++) begin
      send_line(random_line(g.line_pixels, stage_of_line(row, n, ROW_UNITS / 2)));
      if (n == 6) begin
        stall_edge = marker_edge() + 150;
        fork
          begin
            wait_cycle(stall_edge);
            stall_percent = 100;
            repeat (200) @(negedge core_clk);
            stall_percent = 0;
            note("vox_ready low for 200 cycles in the walk of a row");
          end
        join_none
      end
    end
    quiesce();
    reg_read_word(ADDR_STALL_CYCLES, data);
    note($sformatf("%0d stall cycles with the DMA stopped for 200 cycles", data - stalls));
    check_counters(dropped, model.late_lines, model.skipped_rows, "DMA stall in a walk");

    // The next line starts the walk of row + 6, and a FLUSH pending 60 edges after its markers follows the
    // line. That walk still runs when the line ends, so the flush walks rows + 6 to + 9.
    send_line(random_line(g.line_pixels, stage_of_line(row, 14, ROW_UNITS / 2)));
    flush_edge = marker_edge() + 60;
    model.flush(1);
    flush_at(flush_edge);
    wait_camera();
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush in a walk");
    quiesce();
    camera_back_to_back = 0;
    check_counters(dropped, model.late_lines, model.skipped_rows, "flush in a walk");
    note("flush in the middle of a walk done");

    // A short line fits the buffers whole. Sent during a flush at a resident row, it waits for the flush
    // to end and then starts a new ring.
    g = base_config(32, 0);
    g.depth_center = 16'($urandom_range(1, 3 * 256 - 1));
    reconfigure(g);
    row = 120;
    send_line(random_line(g.line_pixels, stage_at(row, 20)));
    send_line(random_line(g.line_pixels, stage_at(row, 150)));
    send_line(random_line(g.line_pixels, stage_at(row + 1, 60)));
    quiesce();
    model.flush();
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
    repeat (300) @(negedge core_clk);
    check_register(ADDR_STATUS, 32'hFF5, "STATUS before a line during a flush");
    send_line(random_line(g.line_pixels, stage_at(row + 1, 200)));
    wait_camera();
    check_register(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH), "CTRL with a line waiting for a flush");
    // The weight unit's pipeline takes the first groups of the waiting line, but never the whole line.
    reg_read_word(ADDR_PIXELS_IN, data);
    if (data < model.pixels_in - g.line_pixels || data >= model.pixels_in)
      fail($sformatf("PIXELS_IN %0d with a line waiting for a flush, expected %0d to %0d", data,
                     model.pixels_in - g.line_pixels, model.pixels_in - PIXELS));
    note($sformatf("%0d pixels of the waiting line taken into the pipeline", data + g.line_pixels - model.pixels_in));
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush with a line waiting");
    flush_ring();
    check_counters(dropped, model.late_lines, model.skipped_rows, "line during a flush");
    note("line sent during a flush waited for it");
  endtask

  // Ring deadline with a stalled DMA, late lines, skipped rows, and flushes that meet lines.
  task automatic test_flush_ring();
    grid_config_t g;
    line_plan     plan;
    bit [31:0]    data;
    bit [31:0]    rows;
    bit [31:0]    stalls;
    bit [31:0]    pixels;
    bit           stalled_seen;
    int           dropped;
    int           row;
    int           offsets[$];
    longint       flush_start;
    int           last_flush_first;
    int           first_line_first;

    g = base_config(32, 3);
    g.col_step = 60 + $urandom_range(68);
    setup_lanes(8, 0, 0, -1);
    stall_percent = 25;
    start_block(g, 0);
    dropped = 0;

    // rows 20 to 22
    send_line(random_line(g.line_pixels, stage_at(20, 10)));
    send_line(random_line(g.line_pixels, stage_at(20, 140)));
    send_line(random_line(g.line_pixels, stage_at(21, 30)));
    send_line(random_line(g.line_pixels, stage_at(21, 200)));
    send_line(random_line(g.line_pixels, stage_at(22, 50)));

    // The line at base + 3 waits for the walk of row 20, and the DMA stops that walk for a while.
    stall_percent = 100;
    send_line(random_line(g.line_pixels, stage_at(23, 90)));
    stalled_seen = 0;
    for (int k = 0; k < 200 && !stalled_seen; k++) begin
      reg_read_word(ADDR_STATUS, data);
      stalled_seen = data[STATUS_STALLED];
    end
    if (!stalled_seen)
      fail("STATUS.STALLED never seen at the ring deadline");
    reg_read_word(ADDR_ROWS_RETIRED, rows);
    reg_read_word(ADDR_STALL_CYCLES, stalls);
    repeat (600) @(negedge core_clk);
    check_register(ADDR_STATUS, 32'hFF9, "STATUS at a ring deadline with the DMA stalled");
    check_register(ADDR_ROWS_RETIRED, rows, "ROWS_RETIRED with the DMA stalled");
    reg_read_word(ADDR_STALL_CYCLES, data);
    if (data - stalls < 600)
      fail($sformatf("STALL_CYCLES grew by %0d in 600 cycles of a ring deadline", data - stalls));
    stall_percent = 25;
    note("ring deadline held through a DMA stall");

    // A line at row 21 is late. Stage jitter across a row boundary then gives a late line at a resident row.
    // Lines go only after the deadline, because a line start that the hold delays takes a later stage_pos.
    quiesce();
    send_line(random_line(g.line_pixels, stage_at(21, 250)));
    send_line(random_line(g.line_pixels, stage_at(23, 250)));
    send_line(random_line(g.line_pixels, stage_at(24, 3)));
    send_line(random_line(g.line_pixels, stage_at(23, 252)));
    quiesce();
    if (model.late_lines != 2)
      fail($sformatf("the model counts %0d late lines, the bench meant 2", model.late_lines));
    check_counters(0, model.late_lines, 0, "late lines");

    // a jump of six rows, four walked and two skipped
    send_line(random_line(g.line_pixels, stage_at(30, 0)));
    send_line(random_line(g.line_pixels, stage_at(30, 128)));
    quiesce();
    check_counters(0, model.late_lines, model.skipped_rows, "ring jump");

    // flush with ENABLE cleared in the same write, and a second FLUSH while it runs
    model.flush();
    ctrl_value[CTRL_ENABLE] = 0;
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH), 1);
    check_register(ADDR_STATUS, 32'hFF5, "STATUS during a flush", 1);
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush");
    quiesce();

    // After a flush the ring is empty, so a low row is not late.
    set_enable(1);
    send_line(random_line(g.line_pixels, stage_at(5, 60)));
    send_line(random_line(g.line_pixels, stage_at(6, 20)));
    flush_ring();

    // A flush of an empty ring ends at once, so a line that meets it is taken. A second flush sends the line's
    // rows in both orders alike. The DMA stays ready to keep the flushes short.
    stall_percent = 0;
    offsets = '{2, 12, 22, 32};
    foreach (offsets[k]) begin
      plan = random_line(g.line_pixels, stage_at(8 + k, 70));
      plan.to_model = 0;
      send_line(plan);
      flush_at(marker_edge() + offsets[k]);
      model.line(last_line);
      model.flush();
      wait_camera();
      wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush of an empty ring");
      reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
      wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush after the line");
      quiesce();
    end
    check_counters(0, model.late_lines, model.skipped_rows, "flushes of an empty ring");
    note("lines that met a flush of an empty ring were taken");

    // Sweep a FLUSH across the start of a line that fits the resident rows, one cycle a step from the edge
    // after the line's last marker. A flush pending before the markers arrive makes the line wait, and one
    // written after the line has passed walks it. In between either order may be taken, but the line stays
    // whole, and the orders do not interleave by more than the cycle by which synchronization can move.
    last_flush_first = -1000;
    first_line_first = 1000;
    offsets = '{-20};
    for (int offset = 27; offset <= 39; offset++)
      offsets.push_back(offset);
    offsets.push_back(100);
    row = 12;
    foreach (offsets[k]) begin
      if (model.ring_empty) begin
        row += 6;
        send_line(random_line(g.line_pixels, stage_at(row, 30)));
        quiesce();
      end
      row = model.base;
      plan = random_line(g.line_pixels, stage_at(row + 1, 40 + $urandom_range(150)));
      plan.to_model = 0;
      send_line(plan);
      other_model = model.copy();
      model.line(last_line);
      model.flush(1);
      other_model.flush();
      other_model.line(last_line);
      order_open = 1;
      flush_at(marker_edge() + offsets[k]);
      wait_camera();
      wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush that meets a line");
      quiesce();
      if (order_open)
        fail("a flush that meets a line left both orders open");
      if (k == 0 && !order_second)
        fail("a line walked by a flush pending before its markers were sent");
      if (k == offsets.size() - 1 && order_second)
        fail("a line held by a flush written after the line had passed");
      if (order_second && offsets[k] > last_flush_first)
        last_flush_first = offsets[k];
      if (!order_second && offsets[k] < first_line_first)
        first_line_first = offsets[k];
      if (order_second)
        note($sformatf("flush pending %0d edges after the last marker: the line waits", offsets[k]));
      else
        note($sformatf("flush pending %0d edges after the last marker: the flush walks the line", offsets[k]));
    end
    if (last_flush_first > first_line_first + 1)
      fail($sformatf("the line waited at edge %0d but was walked at edge %0d", last_flush_first, first_line_first));
    check_counters(0, model.late_lines, model.skipped_rows, "flushes that meet a line");

    // Long lines for the rest, configured while the ring is empty.
    flush_ring();
    set_enable(0);
    g.line_pixels = 1024;
    write_config(g);
    model.grid = g;
    set_enable(1);
    send_line(random_line(g.line_pixels, stage_at(40, 60)));
    send_line(random_line(g.line_pixels, stage_at(41, 20)));
    quiesce();

    // A flush of resident rows walks 1,024 steps, far longer than the buffers hold a line at the full lane
    // rate, so a line sent now is torn. Its pixels are zero, so its voxels read 0 however many arrive.
    model.flush();
    flush_start = core_cycles;
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
    reg_read_word(ADDR_PIXELS_IN, pixels);
    plan = flat_line(g.line_pixels, stage_at(50, 0), 0);
    plan.to_model = 0;
    send_line(plan);
    dropped++;
    wait_camera();
    check_register(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH), "CTRL after the torn line");
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush under a long line");
    note($sformatf("flush of four rows with the DMA ready took %0d cycles", core_cycles - flush_start));
    if (core_cycles - flush_start < 2048)
      fail($sformatf("a flush of four rows took %0d cycles", core_cycles - flush_start));

    // Count the torn line's pixels once its buffered words have drained.
    data = pixels;
    do begin
      rows = data;
      repeat (100) @(negedge core_clk);
      reg_read_word(ADDR_PIXELS_IN, data);
    end while (data != rows);
    if (data == pixels || data - pixels >= g.line_pixels || (data - pixels) % PIXELS != 0)
      fail($sformatf("%0d pixels of the line held through the flush taken", data - pixels));
    last_line.delivered = int'(data - pixels);
    model.line(last_line);
    note($sformatf("line torn during the flush after %0d pixels", last_line.delivered));

    // The torn line stays open until a word follows. A late line closes it and may itself start as a late line.
    pixels = data;
    plan = flat_line(g.line_pixels, stage_at(49, 0), 0);
    plan.to_model = 0;
    send_line(plan);
    wait_camera();
    reg_read_word(ADDR_LATE_LINES, rows);
    reg_read_word(ADDR_PIXELS_IN, data);
    if (rows != model.late_lines && rows != model.late_lines + 1)
      fail($sformatf("LATE_LINES %0d after the line that closes a torn line", rows));
    if (data - pixels != (rows - model.late_lines) * g.line_pixels)
      fail($sformatf("%0d pixels of the line that closes a torn line taken", data - pixels));
    model.late_lines = rows;
    model.pixels_in = data;
    check_register(ADDR_DROPPED_LINES, dropped, "DROPPED_LINES after a line held through a flush");
    flush_ring();

    // Row 64 reuses the records of row 60. The line at row 63 waits for the walk of row 60, and at pitch 2
    // on 64 columns it reaches the walk's last column group about 30 groups after the walk's last step.
    set_enable(0);
    g.line_pixels = 128;
    g.col_step = 128;
    g.depth_center = 16'(30 * 256 + 64);
    write_config(g);
    model.grid = g;
    set_enable(1);
    send_line(random_line(g.line_pixels, stage_at(60, 30)));
    send_line(random_line(g.line_pixels, stage_at(61, 80)));
    send_line(random_line(g.line_pixels, stage_at(62, 130)));
    send_line(random_line(g.line_pixels, stage_at(63, 200)));
    flush_ring();

    // A FLUSH that waits for a line walks column group 0 first. At a pitch of 256 pixels every group of the line
    // updates columns 0 and 1 at depths 0 and 1, so the first RETIRE steps meet the line's last updates in the
    // merge window.
    set_enable(0);
    g.line_pixels = 32;
    g.col_step = 1;
    g.depth_center = 16'(100);
    write_config(g);
    model.grid = g;
    set_enable(1);
    for (int k = 0; k < 2; k++) begin
      plan = random_line(g.line_pixels, stage_at(80 + 6 * k, 20));
      plan.to_model = 0;
      send_line(plan);
      flush_at(marker_edge() + 38);
      model.line(last_line);
      model.flush(1);
      wait_camera();
      wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush right behind a line");
      quiesce();
    end
    check_counters(dropped, model.late_lines, model.skipped_rows, "flushes");

    // A FLUSH that waits for a line that is then torn walks all the line's delivered pixels. The beats wait
    // until PIXELS_IN gives their number. A pitch of 16 pixels keeps the whole line on the 64 columns.
    set_enable(0);
    g.line_pixels = 1024;
    g.col_step = 16;
    write_config(g);
    model.grid = g;
    set_enable(1);
    send_line(random_line(g.line_pixels, stage_at(70, 90)));
    quiesce();
    reg_read_word(ADDR_PIXELS_IN, pixels);
    plan = random_line(g.line_pixels, stage_at(71, 40));
    plan.false_marker_lane = earliest_lane();
    plan.false_marker_word = 40;
    plan.to_model = 0;
    send_line(plan);
    note("line torn while a flush waits sent");
    dropped += 2;
    beats_deferred = 1;
    flush_at(marker_edge() + 60);
    wait_camera();
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush that waits for a torn line");
    reg_read_word(ADDR_PIXELS_IN, data);
    last_line.delivered = int'(data - pixels);
    note($sformatf("line torn after %0d pixels while a flush waited", last_line.delivered));
    model.line(last_line);
    model.flush(1);
    release_beats();
    quiesce();
    check_counters(dropped, model.late_lines, model.skipped_rows, "flush that waits for a torn line");
    interrupt_walks(dropped);
    check_lane_errors('{0, 0, 0, 0}, "flushes");
    clear_counter(ADDR_SKIPPED_ROWS, "SKIPPED_ROWS");
    clear_counter(ADDR_LATE_LINES, "LATE_LINES");
    clear_counter(ADDR_STALL_CYCLES, "STALL_CYCLES");
    clear_counter(ADDR_DROPPED_LINES, "DROPPED_LINES");
  endtask

  // Empty the ring, then take a new configuration.
  task automatic reconfigure(grid_config_t g);
    flush_ring();
    set_enable(0);
    write_config(g);
    model.grid = g;
    set_enable(1);
  endtask

  // Random pixels, with zero on every pixel that reaches column 0 and full scale on the last group, so that
  // a contribution past column Nu - 1 that wraps into column 0 shows in its voxels.
  function automatic line_plan edge_line(grid_config_t g, bit [31:0] stage);
    line_plan plan;
    plan = random_line(g.line_pixels, stage);
    foreach (plan.pixels[x])
      if (x * g.col_step < 256)
        plan.pixels[x] = 0;
    for (int x = g.line_pixels - PIXELS; x < g.line_pixels; x++)
      plan.pixels[x] = 4095;
    return plan;
  endfunction

  // Pairs split by line ends, idle cycles and held input, the grid's last column and depth, every split, and
  // pitches just above two pixels.
  task automatic test_pairs();
    grid_config_t g;
    line_plan     plan;
    int           steps[$];
    int           row;

    g = base_config(1024, 0);
    setup_lanes(0, 0, 0, -1);
    start_block(g, 0);
    line_gap = 2;
    row = 10;

    // Lines reach column Nu at every split and pitch. Every second configuration puts the depth at Nz - 1
    // with a fraction, so that half its weight falls on depth Nz, which no bank holds.
    steps = '{128, 127, 120, 100, 86};
    for (int split = 0; split < 4; split++)
      foreach (steps[k]) begin
        int reach;
        g.split = split;
        g.col_step = steps[k];
        reach = column_count(split) * 256 - 128;
        g.line_pixels = (reach + 32 * steps[k] - 1) / (32 * steps[k]) * 32;
        if ((split + k) % 2 == 0)
          g.depth_center = 16'((depth_count(split) - 1) * 256 + $urandom_range(1, 255));
        else
          g.depth_center = 16'($urandom_range((depth_count(split) - 1) * 256 - 1));
        reconfigure(g);
        row += 6;
        send_line(edge_line(g, stage_at(row, $urandom_range(255))));
        send_line(edge_line(g, stage_at(row + 1, $urandom_range(255))));
        note($sformatf("split %0d, COL_STEP %0d, lines of %0d pixels, depth %0d/256 sent", split, steps[k],
                       g.line_pixels, g.depth_center));
      end

    // Idle words inside lines at pitch 2 hold the input for a few cycles, on all lanes or on one.
    g = base_config(1024, 0);
    g.depth_center = 16'(256 + $urandom_range(1, 255));
    reconfigure(g);
    camera_back_to_back = 1;
    line_gap = 1;
    row += 6;
    for (int n = 0; n < 8; n++) begin
      plan = random_line(g.line_pixels, stage_at(row + n / 3, 80 * (n % 3)));
      plan.pause_lane = n % 2 == 0 ? LANE_COUNT : $urandom_range(LANE_COUNT - 1);
      plan.pause_word = $urandom_range(4, words_per_line(g.line_pixels) - 4);
      plan.pause_words = $urandom_range(1, 4);
      send_line(plan);
      note($sformatf("line with %0d idle words after word %0d on %s sent", plan.pause_words, plan.pause_word,
                     plan.pause_lane == LANE_COUNT ? "every lane" : $sformatf("lane %0d", plan.pause_lane)));
    end

    // Short lines at a pitch of 64 pixels put slices 0 and 1 on columns 0 and 1 in every group of every line.
    // The line at row + 3 waits for the walk of the first row, and the two behind it wait in the elastic
    // buffers, so that the three follow each other with no gap. The waiting lines take the stage position
    // at the end of the wait, so all three are given one.
    g = base_config(32, 0);
    g.col_step = 4;
    g.depth_center = 16'($urandom_range(1, 2 * 256));
    reconfigure(g);
    camera_back_to_back = 0;
    line_gap = 2;
    for (int round = 0; round < 3; round++) begin
      int fraction;
      row += 6;
      fraction = $urandom_range(255);
      send_line(random_line(g.line_pixels, stage_at(row, 0)));
      send_line(random_line(g.line_pixels, stage_at(row + 1, 30)));
      send_line(random_line(g.line_pixels, stage_at(row + 2, 0)));
      for (int n = 0; n < 3; n++)
        send_line(random_line(g.line_pixels, stage_at(row + 3, fraction)));
      wait_camera();
      check_register(ADDR_DROPPED_LINES, 0, "lines held behind a walk");
      flush_ring();
      note($sformatf("round %0d of lines held behind a walk done", round));
    end
    camera_back_to_back = 0;
    check_counters(0, 0, 0, "pairs");
  endtask

  // Records driven into saturation.
  task automatic test_saturate();
    grid_config_t g;
    int           full_voxels;

    g = base_config(32, 1);
    g.col_step = 128;
    g.depth_center = 16'(256 * (1 + $urandom_range(5)));
    setup_lanes(4, 0, 0, -1);
    stall_percent = 20;
    start_block(g, 0);

    // Full weight on one bank: bright pixels clamp the sums, dim ones the weight sums.
    for (int n = 0; n < 40; n++) begin
      line_plan plan;
      plan = flat_line(g.line_pixels, stage_at(6, 0), 4095);
      for (int x = 16; x < 32; x++)
        plan.pixels[x] = 1 + x % 3;
      send_line(plan);
    end
    for (int n = 0; n < 3; n++)
      send_line(random_line(g.line_pixels, stage_at(7, 50 + 60 * n)));
    if (model.saturations == 0)
      fail("the saturation lines clamp no record in the model");
    quiesce();
    model.flush();
    full_voxels = model.full_quotients;
    if (full_voxels == 0)
      fail("no quotient clamps in the model");
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 20000, "flush");
    quiesce();
    note($sformatf("%0d saturating updates, at least %0d pulses once paired, %0d clamped quotients",
                   model.saturations, model.saturations_paired, full_voxels));
    check_counters(0, 0, 0, "saturation");
    clear_counter(ADDR_SATURATIONS, "SATURATIONS");
  endtask

  // Release 1.2 tests

  // Put the bench state that one test may leave behind back to its start, before the next test of the same run.
  task automatic bench_defaults();
    wait_camera();
    stall_percent = 0;
    camera_back_to_back = 0;
    line_gap = 3;
    class_mode = 0;
    beats_deferred = 0;
    deferred_beats.delete();
    order_open = 0;
    pulses_running = 0;
    sweep_pulse = 1'b0;
    current_phase = 0;
    model = new();
    grid = reset_config();
    beat_index = 0;
  endtask

  // Write PHASE_OFFSET and give the model the write with the cycle of its acknowledge.
  task automatic write_phase_offset(bit [31:0] data, bit hold = 0);
    reg_write_word(ADDR_PHASE_OFFSET, data, hold);
    model.write_phase_offset(data, last_ack_cycle);
  endtask

  task automatic write_phase(bit [31:0] phase);
    current_phase = phase;
    reg_write_word(ADDR_PHASE, phase);
  endtask

  // Phase with the lookup position in [31:22] and random bits below, which the lookup must ignore.
  function automatic bit [31:0] phase_at(int position);
    return {10'(position), 22'($urandom())};
  endfunction

  // Lookup with offsets: one inside a quadrant, across a quadrant, across the end of the period, 1023, and random
  // ones. Each line has a twin one position further on, whose depth fraction differs, so the quotients weigh the
  // two fractions and a position that is one off shows.
  task automatic test_phase_offset();
    grid_config_t g;
    line_plan     plan;
    int           positions[$];
    int           offsets[$];
    int           row;
    bit [31:0]    data;
    bit [9:0]     first_offset;
    bit [9:0]     second_offset;
    int           line_pixels;

    g = base_config(64, 2);
    g.col_step = 100;
    g.depth_center = 2048;
    g.depth_amp = 2000;
    setup_lanes(4, 0, 0, -1);
    stall_percent = 10;
    start_block(g, 0);
    check_register(ADDR_PHASE_OFFSET, 0, "PHASE_OFFSET after reset");

    positions = '{100, 200, 1000, 0, 1, 700, 767, 255};
    offsets = '{20, 100, 50, 1023, 1023, 600, 1, 1};
    for (int k = 0; k < 6; k++) begin
      positions.push_back($urandom_range(1023));
      offsets.push_back($urandom_range(1023));
    end
    row = 8;
    foreach (positions[k]) begin
      bit [9:0] position;
      write_phase_offset(offsets[k]);
      check_register(ADDR_PHASE_OFFSET, offsets[k], "PHASE_OFFSET");
      for (int twin = 0; twin < 2; twin++) begin
        write_phase(phase_at(positions[k] + twin));
        send_line(random_line(g.line_pixels, stage_at(row + k / 2, 11 + 120 * (k % 2) + 60 * twin)));
        wait_camera();
        wait_register(ADDR_PIXELS_IN, 32'hFFFF_FFFF, 32'(model.pixels_in), 2000, "line with a phase offset");
      end
      position = lookup_position(current_phase, offsets[k]);
      note($sformatf("position %0d plus offset %0d looks up %0d, quadrant %0d, depth %0d", positions[k], offsets[k],
                     position, position[9:8], depth_of_phase(g, current_phase, offsets[k])));
    end
    flush_ring();
    check_counters(0, 0, 0, "phase offsets");

    // The offset written in the middle of a line leaves that line's tag, and the next line takes it. PIXELS_IN
    // read right after the write shows that the line was still coming in.
    line_pixels = 512;
    set_enable(0);
    g.line_pixels = line_pixels;
    write_config(g);
    model.grid = g;
    set_enable(1);
    reg_write_word(ADDR_PIXELS_IN, 0);
    model.pixels_in = 0;
    write_phase(phase_at(60));
    first_offset = 10'($urandom_range(1, 1023));
    second_offset = 10'(512 + first_offset);
    write_phase_offset(first_offset);
    row = 20;
    plan = random_line(line_pixels, stage_at(row, 40));
    send_line(plan);
    wait_cycle(marker_edge() + 40);
    write_phase_offset(second_offset);
    reg_read_word(ADDR_PIXELS_IN, data);
    if (data == 0 || data >= line_pixels)
      fail($sformatf("PIXELS_IN %0d right after the write, so the write did not meet the line", data));
    note($sformatf("PHASE_OFFSET %0d written with %0d of %0d pixels of the line taken", second_offset, data, line_pixels));
    wait_camera();
    send_line(random_line(line_pixels, stage_at(row, 200)));
    flush_ring();
    check_counters(0, 0, 0, "offset written in a line");
    note($sformatf("the line kept offset %0d and the next one took %0d", first_offset, second_offset));
  endtask

  // A PHASE_OFFSET write swept across a line's marker pop, one cycle a step. stage_pos moves one grid row a cycle,
  // so the line's row, read back as SKIPPED_ROWS after the ring jumps to it, gives the cycle of the pop. The two
  // offsets look the phase up half a period apart, at depths in different grid depths, so the voxels show which
  // one the lookup added in that cycle.
  localparam int TIMING_ANCHOR_ROW = 100;
  localparam int TIMING_STEPS = 8;

  // Cycles from the last marker's edge to the pop, as this bench's lanes give them. It only centres the sweep.
  int     timing_latency = 19;
  longint ramp_first_cycle;
  bit     ramp_running = 0;

  function automatic int ramp_row(longint cycle);
    return TIMING_ANCHOR_ROW + 5 + int'(cycle - ramp_first_cycle);
  endfunction

  // Drive in each cycle the position that the next edge registers.
  task automatic stage_ramp(longint last_cycle);
    ramp_running = 1;
    while (core_cycles < last_cycle) begin
      stage_pos = stage_at(ramp_row(core_cycles + 1), 64);
      @(negedge core_clk);
    end
    ramp_running = 0;
  endtask

  task automatic test_offset_timing();
    grid_config_t g;
    line_plan     plan;
    bit [31:0]    skipped;
    bit [9:0]     offsets[2];
    int           row;
    longint       pop;
    longint       ack;
    longint       marker;
    bit           took_new;
    bit           first_new_seen;
    bit           last_old_seen;

    g = base_config(64, 2);
    g.depth_center = 2048;
    g.depth_amp = 2000;
    setup_lanes(3, 0, 0, -1);
    start_block(g, 0);
    write_phase(phase_at(64));
    offsets = '{10'd0, 10'd512};
    first_new_seen = 0;
    last_old_seen = 0;

    for (int step = 0; step < TIMING_STEPS; step++) begin
      // anchor line, which sets the ring's base
      send_line(random_line(g.line_pixels, stage_at(TIMING_ANCHOR_ROW, 64)));
      quiesce();
      reg_write_word(ADDR_SKIPPED_ROWS, 0);

      // line with stage_pos moving, and the write placed around its pop
      beats_deferred = 1;
      plan = random_line(g.line_pixels, stage_at(TIMING_ANCHOR_ROW, 64));
      plan.to_model = 0;
      send_line(plan);
      marker = marker_edge();
      ramp_first_cycle = core_cycles + 1;
      fork
        stage_ramp(marker + timing_latency + 40);
      join_none
      wait_cycle(marker + timing_latency + step - TIMING_STEPS / 2 - 5);
      write_phase_offset(offsets[(step + 1) % 2]);
      ack = last_ack_cycle;
      wait (!ramp_running);
      stage_pos = stage_at(TIMING_ANCHOR_ROW, 64);

      // row of the line, and so the cycle of its pop
      skipped = 0;
      for (int tries = 0; tries < 600 && skipped == 0; tries++) begin
        repeat (8) @(negedge core_clk);
        reg_read_word(ADDR_SKIPPED_ROWS, skipped);
      end
      if (skipped == 0)
        fail("the line of the timing step never jumped the ring");
      row = TIMING_ANCHOR_ROW + 4 + int'(skipped);
      pop = ramp_first_cycle + (row - ramp_row(ramp_first_cycle));
      last_line.stage = stage_at(row, 64);
      last_line.phase = current_phase;
      last_line.phase_offset = model.offset_at(pop);
      took_new = last_line.phase_offset == offsets[(step + 1) % 2];
      model.line(last_line);
      release_beats();
      flush_ring();
      note($sformatf("step %0d: markers popped %0d cycles after the last marker edge and %0d after the acknowledge, %s offset",
                     step, pop - marker, pop - ack, took_new ? "new" : "old"));
      if (pop - ack == -PHASE_OFFSET_LEAD && took_new)
        first_new_seen = 1;
      if (pop - ack == -PHASE_OFFSET_LEAD - 1 && !took_new)
        last_old_seen = 1;
    end
    if (!first_new_seen || !last_old_seen)
      fail("the sweep missed the cycle before the acknowledge or the one before that");
    note("the first cycle of the new offset is the one before its acknowledge");
  endtask

  // A PHASE_OFFSET write raised in the first cycle after a core reset ends: it is sampled at the third edge after
  // the release, acknowledged at the sixth, and the next line looks its depth up with it.
  task automatic test_offset_after_reset();
    grid_config_t g;
    bit [31:0]    value;
    real          minimum_ns;
    int           edges;

    g = base_config(64, 2);
    g.col_step = 96;
    g.depth_center = 2048;
    g.depth_amp = 2000;
    setup_lanes(3, 0, 0, -1);
    start_block(g, 0);
    write_phase(phase_at(300));
    write_phase_offset(10'd700);
    send_line(random_line(g.line_pixels, stage_at(6, 30)));
    flush_ring();

    // reset at the minimum length with a line streaming
    minimum_ns = 8.0 * core_period_ns > 2.0 * 25.005 ? 8.0 * core_period_ns : 2.0 * 25.005;
    send_line(random_line(g.line_pixels, stage_at(7, 30)));
    wait_cycle(marker_edge() + 20);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    model.expected.delete();
    #(minimum_ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_release_cycle = core_cycles;

    value = 32'hFFFF_F000 | 32'($urandom_range(1023));
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_PHASE_OFFSET;
    reg_wdata = value;
    requests_issued++;
    edges = 0;
    while (!reg_ack) begin
      @(posedge core_clk);
      edges++;
      @(negedge core_clk);
      if (edges > 9)
        fail("no acknowledge for a PHASE_OFFSET write in the first cycle after the reset");
    end
    if (edges != 6)
      fail($sformatf("PHASE_OFFSET write after the reset answered after edge %0d, expected edge 6", edges));
    model.write_phase_offset(value, core_cycles);
    @(negedge core_clk);
    reg_req = 1'b0;
    check_register(ADDR_PHASE_OFFSET, value & PHASE_OFFSET_MASK, "PHASE_OFFSET written in the first cycle after a reset");

    // lines after the clear take the phase written again and the offset written at the release
    wait_register(ADDR_STATUS, 1 << STATUS_READY, 1 << STATUS_READY, 700, "post-reset clear");
    wait_camera();
    check_register(ADDR_PHASE, 0, "PHASE after a core reset");
    restart_after_reset(g);
    write_phase(phase_at(300));
    for (int n = 0; n < 4; n++)
      send_line(random_line(g.line_pixels, stage_at(3 + n / 2, 50 + 90 * (n % 2))));
    flush_ring();
    check_counters(0, 0, 0, "offset written after a core reset");
    note($sformatf("PHASE_OFFSET %0d written in the first cycle after the reset", value[9:0]));
  endtask

  // Reset value and read-back of every word address, with PHASE_OFFSET among the other registers and the
  // unmapped words around it reading 0 and ignoring writes.
  task automatic test_register_map();
    bit [31:0] expected[int];
    bit [31:0] values[$];
    bit [31:0] value;
    int        holes[$];

    setup_lanes(2, 0, 0, -1);
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    #(150.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    check_reset_values("reset value");
    rx_rst_n = 4'b1111;
    train_lanes();
    wait_register(ADDR_STATUS, 32'hFFF, 32'hFF1, 700, "READY and lane alignment");

    // PHASE_OFFSET field: ones, zero, the bits above the field alone, and random values
    values = '{32'h0000_03FF, 32'h0, 32'hFFFF_FC00, 32'h0000_0200, 32'h0000_0155};
    for (int k = 0; k < 3; k++)
      values.push_back($urandom());
    foreach (values[k]) begin
      write_phase_offset(values[k]);
      check_register(ADDR_PHASE_OFFSET, model.read_phase_offset(), "PHASE_OFFSET");
    end

    // unmapped words and the byte addresses beside PHASE_OFFSET
    write_phase_offset(32'h0000_02A5);
    holes = '{'h38, 'h3C, 'h6C, 'h70, 'h78, 'h7C, 'h80, 'hF4, 'hFC, 'h75, 'h76, 'h77, 'h73};
    foreach (holes[k]) begin
      reg_write_word(8'(holes[k]), $urandom());
      check_register(8'(holes[k]), 0, $sformatf("address 0x%02h outside the map", holes[k]));
    end
    check_register(ADDR_PHASE_OFFSET, 32'h0000_02A5, "PHASE_OFFSET after writes outside the map");

    // running registers, each read back on its own
    value = $urandom();
    reg_write_word(ADDR_PHASE_INC, value);
    check_register(ADDR_PHASE_INC, value, "PHASE_INC");
    reg_write_word(ADDR_PHASE_INC, 0);
    write_phase($urandom());

    // every writable register, then every word address of the map read back
    for (int address = 0; address < 256; address += 4)
      expected[address] = 0;
    expected[ADDR_ID] = ID_VALUE;
    expected[ADDR_STATUS] = 32'hFF1;
    expected[ADDR_PHASE] = current_phase;
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFF0 & ~32'h2);
    expected[ADDR_CTRL] = 32'h30;
    reg_write_word(ADDR_LINE_PIXELS, 32'hFFFF_E060);
    expected[ADDR_LINE_PIXELS] = 32'h60;
    reg_write_word(ADDR_COL_STEP, 32'hFFFF_FF4D);
    expected[ADDR_COL_STEP] = 32'h4D;
    value = $urandom();
    reg_write_word(ADDR_ROW_ORIGIN, value);
    expected[ADDR_ROW_ORIGIN] = value;
    value = $urandom();
    reg_write_word(ADDR_ROW_SCALE, value);
    expected[ADDR_ROW_SCALE] = value & 32'hFFFF;
    value = $urandom();
    reg_write_word(ADDR_DEPTH_CENTER, value);
    expected[ADDR_DEPTH_CENTER] = value & 32'hFFFF;
    value = $urandom();
    reg_write_word(ADDR_DEPTH_AMP, value);
    expected[ADDR_DEPTH_AMP] = value & 32'hFFFF;
    reg_write_word(ADDR_SWEEP, 32'hFFFF_FEFF);
    expected[ADDR_SWEEP] = 32'h1F;
    reg_write_word(ADDR_CFG_ERROR, 32'hFFFF_FFFF);
    value = $urandom();
    write_phase_offset(value);
    expected[ADDR_PHASE_OFFSET] = model.read_phase_offset();
    for (int pass = 0; pass < 2; pass++) begin
      foreach (expected[address])
        check_register(8'(address), expected[address], $sformatf("map read-back, pass %0d", pass));

      // A second PHASE_OFFSET write must change that register alone.
      write_phase_offset(~value);
      expected[ADDR_PHASE_OFFSET] = model.read_phase_offset();
    end
    note("every word address read back");
  endtask

  // Mutants that no port can see, so that no test is written for them:
  // A lost reset of u_normalizer.g_lane[N].first_quotient. The register is loaded by the first quotient of every
  // step before the second quotient pushes it into the alignment FIFO, so its reset value is never read.
  // A lost reset of u_slice1.ret_valid. It is loaded from the banks' retire valid at every edge, which the slice
  // reset holds at 0, so it is 0 from the second edge of any reset of the minimum length. The normalizer, its only
  // load, is in reset for that time and leaves it one edge before the slice.
  // A lost reset of u_weight.g_header[2].shifted. A header entry is read only after a push into it, or a shift from
  // the entry above when that entry holds a pushed header, so a value left from before a reset is never read.
  // The enable of u_regs.u_saturations_gate stuck at 1. The counter then loads in every cycle, and with no
  // saturation it loads its own value, so only the power changes.
  // The flushing term of u_weight.u_scheduler.more_wait stuck at 0. A flush starts only where the line at the
  // decision stage is over, and the next line's first group waits there until the flush is done, so no later
  // group of a line reaches that stage while flushing is 1.

  // Each lane's error counter after counted errors: read back, kept through writes to other registers and to the
  // byte addresses beside it, and cleared alone by a write to its own address.
  task automatic test_lane_counters();
    grid_config_t g;
    line_plan     plan;
    int           counts[LANE_COUNT];
    int           row;

    g = base_config(256, 1);
    setup_lanes(4, 0, 0, -1);
    start_block(g, 0);
    counts = '{3, 5, 2, 7};
    row = 10;
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        plan = random_line(g.line_pixels, stage_at(row, 30 + 50 * lane));
        for (int n = 0; n < counts[lane]; n++)
          plan.add_fault(lane, 2 * n + 1, $urandom_range(3), FAULT_CODE);
        send_line(plan);
      end
      quiesce();
      check_lane_errors(counts, "errors counted");

      // writes to other registers and to unmapped byte addresses
      reg_write_word(ADDR_SWEEP, 0);
      reg_write_word(ADDR_CFG_ERROR, 1);
      write_phase_offset($urandom());
      reg_write_word(ADDR_STALL_CYCLES, $urandom());
      for (int lane = 0; lane < LANE_COUNT; lane++)
        for (int byte_offset = 1; byte_offset < 4; byte_offset++)
          reg_write_word(ADDR_LANE_ERRORS + 8'(4 * lane + byte_offset), $urandom());
      reg_write_word(ADDR_DROPPED_LINES, $urandom());
      check_lane_errors(counts, "after writes to other addresses");

      // clear the lanes one at a time
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        clear_counter(ADDR_LANE_ERRORS + 8'(4 * lane), $sformatf("LANE_ERRORS%0d", lane));
        counts[lane] = 0;
        check_lane_errors(counts, $sformatf("after clearing lane %0d", lane));
      end
      counts = '{6, 1, 4, 2};
      row++;
    end
    flush_ring();
    check_counters(0, 0, 0, "lane counters");
  endtask

  // Tests run by their own process

  // The simulator builds each process as one function, and the initial block's is already the longest part of
  // the bench's build, so these tests run in a process of their own.
  bit    process_request = 0;
  string process_test;

  always begin
    wait (process_request);
    case (process_test)
      "flush_torn": test_flush_torn();
      "flush_popped": test_flush_popped();
      "marker_code": test_marker_code();
      "reset_invert": test_reset_invert();
      "flush_dropped": test_flush_dropped();
      "flush_again": test_flush_again();
    endcase
    process_request = 0;
  end

  task automatic run_in_process(string name);
    process_test = name;
    process_request = 1;
    wait (!process_request);
  endtask

  // Read a register until its masked value matches or the cycles run out, and return the last value read.
  task automatic poll_register(input bit [7:0] address, input bit [31:0] mask, input bit [31:0] value,
                               input longint timeout_cycles, output bit [31:0] data);
    longint deadline;
    deadline = core_cycles + timeout_cycles;
    reg_read_word(address, data);
    while ((data & mask) != value && core_cycles < deadline) begin
      repeat (8) @(negedge core_clk);
      reg_read_word(address, data);
    end
  endtask

  // Count the voxels of the held beats that differ from the model's, and those that hold data in either.
  function automatic void count_deferred_errors(output int errors, output int filled);
    errors = 0;
    filled = 0;
    foreach (deferred_beats[k])
      if (k < model.expected.size())
        for (int s = 0; s < SLICE_COUNT; s++) begin
          if (deferred_beats[k][16 * s +: 16] != model.expected[k][16 * s +: 16])
            errors++;
          if (deferred_beats[k][16 * s +: 16] != 0 || model.expected[k][16 * s +: 16] != 0)
            filled++;
        end
  endfunction

  // Random line at a rate that the weight unit takes whole. Below four pixels a cycle the lanes' full rate is
  // too fast, so an idle word follows every payload word.
  function automatic line_plan rated_line(int line_pixels, bit [31:0] stage);
    line_plan plan;
    plan = random_line(line_pixels, stage);
    plan.idle_after_word = PIXELS < 4 ? 1 : 0;
    return plan;
  endfunction

  // Line B waits at a ring deadline until its buffers overflow, and the camera then stops. Line B must be
  // dropped and counted, and a flush behind it must walk the ring and end. PIXELS_IN gives the pixels that
  // line B delivered, since the cycle in which the loss ends it depends on the clock phases.
  localparam int TORN_FLUSH_CYCLES = 4000;

  task automatic test_flush_torn();
    grid_config_t g;
    line_plan     plan;
    bit [31:0]    status;
    bit [31:0]    pixels;
    bit [31:0]    dropped;
    longint       flush_cycle;
    int           delivered;

    g = base_config(512, 0);
    setup_lanes(2, 0, 0, -1);
    start_block(g, 0);

    // line A sets the base at row 10, and line B at row 13 waits for the walk of row 10
    send_line(rated_line(g.line_pixels, stage_at(10, $urandom_range(20, 235))));
    plan = rated_line(g.line_pixels, stage_at(13, $urandom_range(20, 235)));
    plan.to_model = 0;
    beats_deferred = 1;
    send_line(plan);
    wait_camera();
    wait_register(ADDR_ROWS_RETIRED, 32'hFFFF_FFFF, 3, 5000, "walks of rows 10 to 12");
    note("rows 10 to 12 walked with the camera stopped");

    // flush, bounded well below a hang
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
    flush_cycle = last_ack_cycle;
    poll_register(ADDR_STATUS, 1 << STATUS_FLUSHING, 0, TORN_FLUSH_CYCLES, status);
    reg_read_word(ADDR_PIXELS_IN, pixels);
    reg_read_word(ADDR_DROPPED_LINES, dropped);
    if (status[STATUS_FLUSHING])
      fail($sformatf("flush behind a line torn at a ring deadline still running %0d cycles after its write: DROPPED_LINES %0d, PIXELS_IN %0d",
                     core_cycles - flush_cycle, dropped, pixels));
    note($sformatf("flush behind the torn line ended within %0d cycles of its write", core_cycles - flush_cycle));
    check_register(ADDR_CTRL, ctrl_value, "CTRL after the flush behind a torn line");
    if (dropped != 1)
      fail($sformatf("line torn at a ring deadline: DROPPED_LINES %0d, expected 1", dropped));

    // Every buffer held 16 payload words of line B when the deadline released it.
    delivered = int'(pixels - 32'(model.pixels_in));
    if (delivered < pixels_of_sets(16) || delivered >= g.line_pixels || delivered % PIXELS != 0)
      fail($sformatf("line torn at a ring deadline delivered %0d pixels, expected whole groups from %0d to %0d",
                     delivered, pixels_of_sets(16), g.line_pixels - PIXELS));
    last_line.delivered = delivered;
    model.line(last_line);
    model.flush();
    release_beats();
    quiesce();
    check_counters(1, 0, 0, "flush behind a torn line");
    check_lane_errors('{0, 0, 0, 0}, "flush behind a torn line");
    note($sformatf("line B delivered %0d of %0d pixels and was counted, and the flush walked rows 13 to 16",
                   delivered, g.line_pixels));
  endtask

  // A FLUSH written just after a line's markers pop, in effect from 22 to 29 edges after the line's last
  // marker edge, with ENABLE kept and cleared in the same write on alternate steps. The markers pop 20 or 21
  // edges after that edge, as this bench's lanes give it, and the first group reaches the decision stage
  // about 13 edges later. The line must go first and stay whole, and the flush then walks the ring.
  localparam int POPPED_STEPS = 6;
  localparam int POPPED_EDGES[POPPED_STEPS] = '{22, 23, 24, 25, 27, 29};

  task automatic test_flush_popped();
    grid_config_t g;
    bit [31:0]    pixels;
    longint       effect;
    int           row;
    bit           clear_enable;

    g = base_config(1024, 0);
    setup_lanes(3, 0, 0, -1);
    start_block(g, 0);

    // two lines on row 10 and two on row 11, and every walk ends
    row = 10;
    for (int n = 0; n < 4; n++)
      send_line(rated_line(g.line_pixels, stage_at(row + n / 2, 40 + 120 * (n % 2))));
    quiesce();
    row++;

    for (int step = 0; step < POPPED_STEPS; step++) begin
      clear_enable = step % 2 == 1;

      // after the first step, one line on an empty ring
      if (step > 0) begin
        row += 6;
        send_line(rated_line(g.line_pixels, stage_at(row, $urandom_range(20, 120))));
        quiesce();
      end

      // the line, and the write behind it
      send_line(rated_line(g.line_pixels, stage_at(row, $urandom_range(130, 250))));
      model.flush();
      beats_deferred = 1;
      ctrl_value[CTRL_ENABLE] = !clear_enable;
      flush_at(marker_edge() + POPPED_EDGES[step]);
      effect = last_ack_cycle - 1 - marker_edge();
      wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 5000, "flush after a line's markers pop");
      wait_camera();

      // line whole, then the beats of the line and the flush
      poll_register(ADDR_PIXELS_IN, 32'hFFFF_FFFF, 32'(model.pixels_in), 400, pixels);
      if (pixels != model.pixels_in)
        fail($sformatf("line torn by a FLUSH in effect %0d edges after its last marker, once its markers had popped, ENABLE %0d: %0d of its %0d pixels taken",
                       effect, !clear_enable, g.line_pixels - (int'(model.pixels_in) - int'(pixels)), g.line_pixels));
      check_register(ADDR_DROPPED_LINES, 0, "DROPPED_LINES after a flush behind a popped line");
      release_beats();
      quiesce();
      if (clear_enable)
        set_enable(1);
      note($sformatf("FLUSH in effect %0d edges after the last marker, ENABLE %0d: line whole, then the flush",
                     effect, !clear_enable));
    end
    check_counters(0, 0, 0, "flushes after a line's markers pop");
  endtask

  // Lines whose marker on one lane carries an invalid code in symbol 2 or 3, each of three forms in both
  // symbols, among whole lines. Such a marker is payload with CODE, and the window rule drops its line. The
  // word is discarded outside a line, so no lane counts an error. Lane 0 is inverted, since the run that
  // inverts a lane draws it from its seed.
  task automatic test_marker_code();
    grid_config_t  g;
    line_plan      plan;
    symbol_fault_t kinds[3];
    bit [31:0]     dropped;
    int            lines;

    g = base_config(1024, 0);
    setup_lanes(3, 0, 0, 0);
    start_block(g, 4'b0001);
    kinds = '{FAULT_FGHJ_ZEROS, FAULT_FGHJ_ONES, FAULT_CROSSED_COLUMNS};
    lines = 0;

    for (int n = 0; n < 6; n++) begin
      if (n % 2 == 0)
        send_line(rated_line(g.line_pixels, stage_at(20 + n / 2, $urandom_range(255))));
      plan = rated_line(g.line_pixels, stage_at(20 + n / 2, 128));
      plan.marker_fault_lane = n % LANE_COUNT;
      plan.marker_fault_symbol = 2 + n % 2;
      plan.marker_fault_kind = kinds[n / 2];
      plan.to_model = 0;
      send_line(plan);
      lines++;
      wait_camera();
      reg_read_word(ADDR_DROPPED_LINES, dropped);
      if (dropped != lines)
        fail($sformatf("marker with %s in symbol %0d on lane %0d taken as a marker: DROPPED_LINES %0d, expected %0d",
                       plan.marker_fault_kind.name(), plan.marker_fault_symbol, plan.marker_fault_lane, dropped, lines));
      check_register(ADDR_PIXELS_IN, 32'(model.pixels_in), "PIXELS_IN after a marker with an invalid symbol");
      note($sformatf("line with %s in symbol %0d of lane %0d's marker dropped", plan.marker_fault_kind.name(),
                     plan.marker_fault_symbol, plan.marker_fault_lane));
    end
    flush_ring();
    check_counters(lines, 0, 0, "markers with an invalid symbol");
    check_lane_errors('{0, 0, 0, 0}, "markers with an invalid symbol");
  endtask

  // LANES.INVERT set for lanes 0 and 1 before the lane resets are released, then a core reset alone of 12
  // cycles in mid-traffic. LANES may not be written again while the lanes run, and the lines after READY must
  // decode as sent. The beats are held until every row is out, so that a failure counts the wrong voxels. Lines of 128
  // pixels fit the buffers whole, so one line a row may wait at a ring deadline without loss.
  task automatic test_reset_invert();
    grid_config_t g;
    bit [31:0]    errors;
    longint       deadline;
    longint       reset_beat;
    int           wrong;
    int           filled;

    g = base_config(128, 0);
    setup_lanes(3, 0, 0, 1, 0);
    start_block(g, 4'b0011);
    check_register(ADDR_LANES, 32'h3, "LANES before the core reset");

    // three grid rows of lines, and the reset in the walk of the first
    reset_beat = beats_received + 100 + $urandom_range(200);
    for (int n = 0; n < 3; n++)
      send_line(random_line(g.line_pixels, stage_at(8 + n, $urandom_range(20, 235))));
    while (beats_received < reset_beat)
      @(negedge core_clk);
    #($urandom_range(2000) / 100.0);
    note($sformatf("core reset alone in mid-traffic after %0d beats", beats_received));
    core_reset_pulse(12.0 * core_period_ns, 0, 0);
    wait_camera();
    check_register(ADDR_LANES, 0, "LANES after a core reset alone");
    check_register(ADDR_STATUS, 32'hFF1, "STATUS after a core reset alone");

    // four grid rows of lines and a flush
    restart_after_reset(g);
    deferred_beats.delete();
    beats_deferred = 1;
    for (int n = 0; n < 4; n++)
      send_line(random_line(g.line_pixels, stage_at(3 + n, $urandom_range(20, 235))));
    wait_camera();
    wait_register(ADDR_PIXELS_IN, 32'hFFFF_FFFF, 32'(model.pixels_in), 2000, "lines after the core reset");
    wait_register(ADDR_ROWS_RETIRED, 32'hFFFF_FFFF, 32'(model.rows_walked), 5000, "walks after the core reset");
    model.flush();
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 8000, "flush after the core reset");
    deadline = core_cycles + 2000;
    while (deferred_beats.size() < model.expected.size() && core_cycles < deadline)
      @(negedge core_clk);

    // compare every voxel before the scoreboard stops at the first
    count_deferred_errors(wrong, filled);
    if (wrong != 0) begin
      reg_read_word(ADDR_LANE_ERRORS + 4, errors);
      fail($sformatf("lines after a core reset alone differ from the model in %0d of the %0d voxels with data, with lanes 0 and 1 inverted and LANE_ERRORS1 %0d",
                     wrong, filled, errors));
    end
    release_beats();
    quiesce();
    check_counters(0, 0, 0, "lines after a core reset alone");
    check_lane_errors('{0, 0, 0, 0}, "lines after a core reset alone");
    note($sformatf("%0d rows after a core reset alone decoded as sent", model.rows_walked));
  endtask

  // Hold the next line back until the given number of idle words has followed, on every lane, the line that
  // send_line has just started.
  function automatic void idle_after_line(line_plan plan, int idle_words);
    int words;
    words = 1 + words_per_line(plan.pixels.size()) * (1 + plan.idle_after_word);
    camera_next_ns = $realtime + 25.006 * (words + idle_words);
  endfunction

  // Line A is a marker with no payload, so the deskew unit drops it before its first set only when the marker
  // of line N reaches the heads, and pops line N's markers in the next cycle. A FLUSH in effect between the
  // two pops goes after line A alone, so line N waits for the flush and then starts a new ring at its row.
  // Lines of 128 pixels fit the buffers whole while they wait. The markers pop 20 or 21 edges after the last
  // marker edge, as this bench's lanes give it, so the FLUSH takes effect about 35 edges after line A's pop
  // and about 65 before line N's.
  localparam int DROPPED_IDLE_WORDS = 30;
  localparam int DROPPED_FLUSH_EDGES = 55;

  task automatic test_flush_dropped();
    grid_config_t g;
    line_plan     plan;
    bit [31:0]    dropped;
    longint       effect;
    longint       deadline;
    int           row;
    int           wrong;
    int           filled;

    g = base_config(128, 0);
    setup_lanes(2, 0, 0, -1);
    start_block(g, 0);
    row = 10 + $urandom_range(20);

    // fill rows R and R + 1, and let the walk of row R end
    for (int n = 0; n < 8; n++)
      send_line(rated_line(g.line_pixels, stage_at(row + n / 4, 20 + 60 * (n % 4))));
    quiesce();
    note($sformatf("rows %0d and %0d filled, row %0d walked", row, row + 1, row));

    // send line A, then idle words on every lane
    plan = new(0);
    plan.stage = stage_at(row + 1, 240);
    plan.to_model = 0;
    send_line(plan);
    idle_after_line(plan, DROPPED_IDLE_WORDS);

    // write FLUSH after line A's markers pop and well before line N's arrive
    beats_deferred = 1;
    model.flush();
    flush_at(marker_edge() + DROPPED_FLUSH_EDGES);
    effect = last_ack_cycle - 1 - marker_edge();

    // send line N, and flush again once the first flush is done
    send_line(rated_line(g.line_pixels, stage_at(row + 1, $urandom_range(20, 235))));
    wait_camera();
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 5000, "flush behind a line dropped before its first set");
    model.flush();
    reg_write_word(ADDR_CTRL, ctrl_value | (1 << CTRL_FLUSH));
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 5000, "flush after line N");
    deadline = core_cycles + 500;
    while (deferred_beats.size() < model.expected.size() && core_cycles < deadline)
      @(negedge core_clk);

    // count the differing voxels before any beat is checked
    count_deferred_errors(wrong, filled);
    reg_read_word(ADDR_DROPPED_LINES, dropped);
    if (wrong != 0 || deferred_beats.size() != model.expected.size())
      fail($sformatf("flush behind line A, dropped before its first set, with line N after it: %0d beats out, expected %0d, and %0d of the %0d voxels with data differ from the model (FLUSH in effect %0d edges after line A's last marker, DROPPED_LINES %0d)",
                     deferred_beats.size(), model.expected.size(), wrong, filled, effect, dropped));
    release_beats();
    quiesce();
    check_counters(1, 0, 0, "flush behind a line dropped before its first set");
    check_lane_errors('{0, 0, 0, 0}, "flush behind a line dropped before its first set");
    note($sformatf("FLUSH in effect %0d edges after line A's last marker went after line A alone, and line N started a new ring at row %0d",
                   effect, row + 1));
  endtask

  // Line L1 waits at a ring deadline, and FLUSH is written just after its markers pop and again just after the
  // markers of line L2 pop. Each write is a flush of its own, so L2 goes between the two flushes on a ring of
  // its own, and the second flush empties that ring before CTRL.FLUSH reads 0. A line on a lower row then
  // starts a new ring and is not late. With the markers 20 or 21 edges behind the last marker edge, the writes
  // take effect about 8 edges after L1's pop and about 20 after L2's, some 450 edges before L1 is taken.
  localparam int AGAIN_IDLE_WORDS = 10;
  localparam int AGAIN_FIRST_EDGES = 28;
  localparam int AGAIN_SECOND_EDGES = 40;

  task automatic test_flush_again();
    grid_config_t g;
    line_plan     plan;
    bit [31:0]    data;
    bit [31:0]    rows;
    longint       first_effect;
    longint       second_effect;
    longint       deadline;
    int           row;

    g = base_config(32, 0);
    setup_lanes(2, 0, 0, -1);
    start_block(g, 0);
    row = 10 + $urandom_range(20);

    // send two lines on row R, one on row R + 1, and L1 on row R + 3 right behind them
    send_line(rated_line(g.line_pixels, stage_at(row, $urandom_range(20, 120))));
    send_line(rated_line(g.line_pixels, stage_at(row, $urandom_range(130, 235))));
    send_line(rated_line(g.line_pixels, stage_at(row + 1, $urandom_range(20, 235))));
    plan = rated_line(g.line_pixels, stage_at(row + 3, $urandom_range(20, 235)));
    send_line(plan);
    idle_after_line(plan, AGAIN_IDLE_WORDS);

    // write the first FLUSH, which waits for L1
    flush_at(marker_edge() + AGAIN_FIRST_EDGES);
    first_effect = last_ack_cycle - 1 - marker_edge();
    model.flush(1);

    // send L2, and write FLUSH again while the first flush still waits
    send_line(rated_line(g.line_pixels, stage_at(row + 3, $urandom_range(20, 235))));
    wait_cycle(marker_edge() + AGAIN_SECOND_EDGES - 16);
    reg_read_word(ADDR_CTRL, data);
    if (!data[CTRL_FLUSH])
      fail($sformatf("CTRL 0x%08h before the second FLUSH, expected FLUSH 1 while the first flush waits for L1", data));
    reg_read_word(ADDR_ROWS_RETIRED, rows);
    if (rows != 0)
      fail($sformatf("ROWS_RETIRED %0d before the second FLUSH, expected 0 while L1 waits for the walk of row %0d",
                     rows, row));
    flush_at(marker_edge() + AGAIN_SECOND_EDGES);
    second_effect = last_ack_cycle - 1 - marker_edge();
    model.flush();
    note($sformatf("FLUSH in effect %0d edges after L1's last marker and again %0d edges after L2's", first_effect,
                   second_effect));

    // wait for both flushes to end with the ring empty
    wait_camera();
    wait_register(ADDR_CTRL, 1 << CTRL_FLUSH, 0, 10000, "two flushes");
    deadline = core_cycles + 300;
    while (model.expected.size() != 0 && core_cycles < deadline)
      @(negedge core_clk);
    if (model.expected.size() != 0) begin
      reg_read_word(ADDR_ROWS_RETIRED, rows);
      fail($sformatf("CTRL.FLUSH reads 0 with %0d of the %0d expected beats not sent and ROWS_RETIRED %0d, expected %0d: no second flush followed L2",
                     model.expected.size(), BEATS_PER_ROW * model.rows_walked, rows, model.rows_walked));
    end
    note($sformatf("two flushes walked %0d rows, L2's ring the last four", model.rows_walked));

    // start a new ring with a line on row R + 1
    send_line(rated_line(g.line_pixels, stage_at(row + 1, $urandom_range(20, 235))));
    flush_ring();
    check_counters(0, 0, 0, "a second FLUSH while the first waits");
    check_lane_errors('{0, 0, 0, 0}, "a second FLUSH while the first waits");
    note($sformatf("line on row %0d after the two flushes started a new ring", row + 1));
  endtask

  // Run

  // Hold the design's assertions off until the first resets have reached every
  // clock domain. A netlist started from random or all-ones state shows the old
  // synchronizer outputs until the first clock edges, and the assertions would
  // judge that state.
  initial begin
    $assertoff;
    #(120.0);
    $asserton;
  end

  initial begin
    real    watchdog_us;
    string  name;
    string  tests[$];
    int     first;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.81;
    // A run may name several tests, with commas between them, to be run one after the other. The seed comes
    // from the first, so that it sees the stimulus of a run of its own.
    first = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        tests.push_back(test_name.substr(first, k - 1));
        first = k + 1;
      end
    name = tests[0];
    seed = 1;
    foreach (name[k])
      seed = (seed * 31 + name[k]) % 1000003;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    model = new();
    grid = reset_config();
    note($sformatf("test %s, seed %0d, core clock %.3f ns", test_name, seed, core_period_ns));

    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    watchdog_us = 0.0;
    foreach (tests[k])
      case (tests[k])
        "workload": watchdog_us += 400.0;
        "pitch2_limit": watchdog_us += 500.0;
        "pitch2_beyond": watchdog_us += 500.0;
        "pitch2_flat": watchdog_us += 400.0;
        "flush_ring": watchdog_us += 2000.0;
        "pairs": watchdog_us += 1500.0;
        "offset_timing": watchdog_us += 1500.0;
        "flush_torn": watchdog_us += 100.0;
        "flush_popped": watchdog_us += 300.0;
        "marker_code": watchdog_us += 150.0;
        "reset_invert": watchdog_us += 100.0;
        "flush_dropped": watchdog_us += 100.0;
        "flush_again": watchdog_us += 100.0;
        default: watchdog_us += 600.0;
      endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %.0f us", watchdog_us));
      end
    join_none

    foreach (tests[k]) begin
      if (k > 0) begin
        bench_defaults();
        note($sformatf("test %s", tests[k]));
      end
      case (tests[k])
        "workload": test_workload();
        "lanes": test_lanes();
        "reset_core": test_reset_core();
        "reset_lane": test_reset_lane();
        "pitch2_limit": test_pitch2_limit();
        "pitch2_beyond": test_pitch2_beyond();
        "pitch2_flat": test_pitch2_flat();
        "registers": test_registers();
        "sweep": test_sweep();
        "flush_ring": test_flush_ring();
        "saturate": test_saturate();
        "pairs": test_pairs();
        "phase_offset": test_phase_offset();
        "offset_timing": test_offset_timing();
        "offset_after_reset": test_offset_after_reset();
        "register_map": test_register_map();
        "lane_counters": test_lane_counters();
        "flush_torn", "flush_popped", "marker_code", "reset_invert": run_in_process(tests[k]);
        "flush_dropped", "flush_again": run_in_process(tests[k]);
        default: fail($sformatf("unknown test %s", tests[k]));
      endcase
    end

    repeat (20) @(negedge core_clk);
    note($sformatf("%0d lines sent, %0d beats checked", lines_sent, beats_received));
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
