--- a/tb/lualaba_vrs_tb.sv
+++ b/tb/lualaba_vrs_tb.sv
@@ -170,6 +170,11 @@
   always @(posedge core_clk)
     core_cycles++;
 
+  // clear the model's PHASE_OFFSET at every core reset
+  always @(negedge core_rst_n)
+    if (model != null)
+      model.reset_phase_offset(core_cycles);
+
   // Lane access
 
   function automatic void lane_configure(int lane, real ppm, real phase_ns, int offset, bit inverted);
@@ -384,6 +389,7 @@
   longint      agent_timeout;
   string       agent_what;
   bit [31:0]   agent_result;
+  longint      last_ack_cycle;
 
   task automatic agent_handshake();
     int cycles;
@@ -397,8 +403,10 @@
     forever begin
       @(negedge core_clk);
       cycles++;
-      if (reg_ack)
+      if (reg_ack) begin
+        last_ack_cycle = core_cycles;
         break;
+      end
       if (cycles > 2000)
         fail($sformatf("no acknowledge for the request to 0x%02h", agent_address));
     end
@@ -773,6 +781,7 @@
     pixels_of_words(data, plan.pixels.size(), last_line.pixels);
     last_line.stage = plan.stage;
     last_line.phase = current_phase;
+    last_line.phase_offset = model.phase_offset;
     last_line.delivered = plan.delivered;
     if (plan.to_model)
       model.line(last_line);
@@ -1216,6 +1225,7 @@
     check_register(ADDR_ROWS_RETIRED, 0, what);
     check_register(ADDR_PIXELS_IN, 0, what);
     check_register(ADDR_STALL_CYCLES, 0, what);
+    check_register(ADDR_PHASE_OFFSET, 0, what);
   endtask
 
   // Reprogram after a core reset, and start the model over.
@@ -2457,6 +2467,431 @@
     clear_counter(ADDR_SATURATIONS, "SATURATIONS");
   endtask
 
+  // Release 1.2 tests
+
+  // Put the bench state that one test may leave behind back to its start, before the next test of the same run.
+  task automatic bench_defaults();
+    wait_camera();
+    stall_percent = 0;
+    camera_back_to_back = 0;
+    line_gap = 3;
+    class_mode = 0;
+    beats_deferred = 0;
+    deferred_beats.delete();
+    order_open = 0;
+    pulses_running = 0;
+    sweep_pulse = 1'b0;
+    current_phase = 0;
+    model = new();
+    grid = reset_config();
+    beat_index = 0;
+  endtask
+
+  // Write PHASE_OFFSET and give the model the write with the cycle of its acknowledge.
+  task automatic write_phase_offset(bit [31:0] data, bit hold = 0);
+    reg_write_word(ADDR_PHASE_OFFSET, data, hold);
+    model.write_phase_offset(data, last_ack_cycle);
+  endtask
+
+  task automatic write_phase(bit [31:0] phase);
+    current_phase = phase;
+    reg_write_word(ADDR_PHASE, phase);
+  endtask
+
+  // Phase with the lookup position in [31:22] and random bits below, which the lookup must ignore.
+  function automatic bit [31:0] phase_at(int position);
+    return {10'(position), 22'($urandom())};
+  endfunction
+
+  // Lookup with offsets: one inside a quadrant, across a quadrant, across the end of the period, 1023, and random
+  // ones. Each line has a twin one position further on, whose depth fraction differs, so the quotients weigh the
+  // two fractions and a position that is one off shows.
+  task automatic test_phase_offset();
+    grid_config_t g;
+    line_plan     plan;
+    int           positions[$];
+    int           offsets[$];
+    int           row;
+    bit [31:0]    data;
+    bit [9:0]     first_offset;
+    bit [9:0]     second_offset;
+    int           line_pixels;
+
+    g = base_config(64, 2);
+    g.col_step = 100;
+    g.depth_center = 2048;
+    g.depth_amp = 2000;
+    setup_lanes(4, 0, 0, -1);
+    stall_percent = 10;
+    start_block(g, 0);
+    check_register(ADDR_PHASE_OFFSET, 0, "PHASE_OFFSET after reset");
+
+    positions = '{100, 200, 1000, 0, 1, 700, 767, 255};
+    offsets = '{20, 100, 50, 1023, 1023, 600, 1, 1};
+    for (int k = 0; k < 6; k++) begin
+      positions.push_back($urandom_range(1023));
+      offsets.push_back($urandom_range(1023));
+    end
+    row = 8;
+    foreach (positions[k]) begin
+      bit [9:0] position;
+      write_phase_offset(offsets[k]);
+      check_register(ADDR_PHASE_OFFSET, offsets[k], "PHASE_OFFSET");
+      for (int twin = 0; twin < 2; twin++) begin
+        write_phase(phase_at(positions[k] + twin));
+        send_line(random_line(g.line_pixels, stage_at(row + k / 2, 11 + 120 * (k % 2) + 60 * twin)));
+        wait_camera();
+        wait_register(ADDR_PIXELS_IN, 32'hFFFF_FFFF, 32'(model.pixels_in), 2000, "line with a phase offset");
+      end
+      position = lookup_position(current_phase, offsets[k]);
+      note($sformatf("position %0d plus offset %0d looks up %0d, quadrant %0d, depth %0d", positions[k], offsets[k],
+                     position, position[9:8], depth_of_phase(g, current_phase, offsets[k])));
+    end
+    flush_ring();
+    check_counters(0, 0, 0, "phase offsets");
+
+    // The offset written in the middle of a line leaves that line's tag, and the next line takes it. PIXELS_IN
+    // read right after the write shows that the line was still coming in.
+    line_pixels = 512;
+    set_enable(0);
+    g.line_pixels = line_pixels;
+    write_config(g);
+    model.grid = g;
+    set_enable(1);
+    reg_write_word(ADDR_PIXELS_IN, 0);
+    model.pixels_in = 0;
+    write_phase(phase_at(60));
+    first_offset = 10'($urandom_range(1, 1023));
+    second_offset = 10'(512 + first_offset);
+    write_phase_offset(first_offset);
+    row = 20;
+    plan = random_line(line_pixels, stage_at(row, 40));
+    send_line(plan);
+    wait_cycle(marker_edge() + 40);
+    write_phase_offset(second_offset);
+    reg_read_word(ADDR_PIXELS_IN, data);
+    if (data == 0 || data >= line_pixels)
+      fail($sformatf("PIXELS_IN %0d right after the write, so the write did not meet the line", data));
+    note($sformatf("PHASE_OFFSET %0d written with %0d of %0d pixels of the line taken", second_offset, data, line_pixels));
+    wait_camera();
+    send_line(random_line(line_pixels, stage_at(row, 200)));
+    flush_ring();
+    check_counters(0, 0, 0, "offset written in a line");
+    note($sformatf("the line kept offset %0d and the next one took %0d", first_offset, second_offset));
+  endtask
+
+  // A PHASE_OFFSET write swept across a line's marker pop, one cycle a step. stage_pos moves one grid row a cycle,
+  // so the line's row, read back as SKIPPED_ROWS after the ring jumps to it, gives the cycle of the pop. The two
+  // offsets look the phase up half a period apart, at depths in different grid depths, so the voxels show which
+  // one the lookup added in that cycle.
+  localparam int TIMING_ANCHOR_ROW = 100;
+  localparam int TIMING_STEPS = 8;
+
+  // Cycles from the last marker's edge to the pop, as this bench's lanes give them. It only centres the sweep.
+  int     timing_latency = 19;
+  longint ramp_first_cycle;
+  bit     ramp_running = 0;
+
+  function automatic int ramp_row(longint cycle);
+    return TIMING_ANCHOR_ROW + 5 + int'(cycle - ramp_first_cycle);
+  endfunction
+
+  // Drive in each cycle the position that the next edge registers.
+  task automatic stage_ramp(longint last_cycle);
+    ramp_running = 1;
+    while (core_cycles < last_cycle) begin
+      stage_pos = stage_at(ramp_row(core_cycles + 1), 64);
+      @(negedge core_clk);
+    end
+    ramp_running = 0;
+  endtask
+
+  task automatic test_offset_timing();
+    grid_config_t g;
+    line_plan     plan;
+    bit [31:0]    skipped;
+    bit [9:0]     offsets[2];
+    int           row;
+    longint       pop;
+    longint       ack;
+    longint       marker;
+    bit           took_new;
+    bit           first_new_seen;
+    bit           last_old_seen;
+
+    g = base_config(64, 2);
+    g.depth_center = 2048;
+    g.depth_amp = 2000;
+    setup_lanes(3, 0, 0, -1);
+    start_block(g, 0);
+    write_phase(phase_at(64));
+    offsets = '{10'd0, 10'd512};
+    first_new_seen = 0;
+    last_old_seen = 0;
+
+    for (int step = 0; step < TIMING_STEPS; step++) begin
+      // anchor line, which sets the ring's base
+      send_line(random_line(g.line_pixels, stage_at(TIMING_ANCHOR_ROW, 64)));
+      quiesce();
+      reg_write_word(ADDR_SKIPPED_ROWS, 0);
+
+      // line with stage_pos moving, and the write placed around its pop
+      beats_deferred = 1;
+      plan = random_line(g.line_pixels, stage_at(TIMING_ANCHOR_ROW, 64));
+      plan.to_model = 0;
+      send_line(plan);
+      marker = marker_edge();
+      ramp_first_cycle = core_cycles + 1;
+      fork
+        stage_ramp(marker + timing_latency + 40);
+      join_none
+      wait_cycle(marker + timing_latency + step - TIMING_STEPS / 2 - 5);
+      write_phase_offset(offsets[(step + 1) % 2]);
+      ack = last_ack_cycle;
+      wait (!ramp_running);
+      stage_pos = stage_at(TIMING_ANCHOR_ROW, 64);
+
+      // row of the line, and so the cycle of its pop
+      skipped = 0;
+      for (int tries = 0; tries < 600 && skipped == 0; tries++) begin
+        repeat (8) @(negedge core_clk);
+        reg_read_word(ADDR_SKIPPED_ROWS, skipped);
+      end
+      if (skipped == 0)
+        fail("the line of the timing step never jumped the ring");
+      row = TIMING_ANCHOR_ROW + 4 + int'(skipped);
+      pop = ramp_first_cycle + (row - ramp_row(ramp_first_cycle));
+      last_line.stage = stage_at(row, 64);
+      last_line.phase = current_phase;
+      last_line.phase_offset = model.offset_at(pop);
+      took_new = last_line.phase_offset == offsets[(step + 1) % 2];
+      model.line(last_line);
+      release_beats();
+      flush_ring();
+      note($sformatf("step %0d: markers popped %0d cycles after the last marker edge and %0d after the acknowledge, %s offset",
+                     step, pop - marker, pop - ack, took_new ? "new" : "old"));
+      if (pop - ack == -PHASE_OFFSET_LEAD && took_new)
+        first_new_seen = 1;
+      if (pop - ack == -PHASE_OFFSET_LEAD - 1 && !took_new)
+        last_old_seen = 1;
+    end
+    if (!first_new_seen || !last_old_seen)
+      fail("the sweep missed the cycle before the acknowledge or the one before that");
+    note("the first cycle of the new offset is the one before its acknowledge");
+  endtask
+
+  // A PHASE_OFFSET write raised in the first cycle after a core reset ends: it is sampled at the third edge after
+  // the release, acknowledged at the sixth, and the next line looks its depth up with it.
+  task automatic test_offset_after_reset();
+    grid_config_t g;
+    bit [31:0]    value;
+    real          minimum_ns;
+    int           edges;
+
+    g = base_config(64, 2);
+    g.col_step = 96;
+    g.depth_center = 2048;
+    g.depth_amp = 2000;
+    setup_lanes(3, 0, 0, -1);
+    start_block(g, 0);
+    write_phase(phase_at(300));
+    write_phase_offset(10'd700);
+    send_line(random_line(g.line_pixels, stage_at(6, 30)));
+    flush_ring();
+
+    // reset at the minimum length with a line streaming
+    minimum_ns = 8.0 * core_period_ns > 2.0 * 25.005 ? 8.0 * core_period_ns : 2.0 * 25.005;
+    send_line(random_line(g.line_pixels, stage_at(7, 30)));
+    wait_cycle(marker_edge() + 20);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    model.expected.delete();
+    #(minimum_ns);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    reset_release_cycle = core_cycles;
+
+    value = 32'hFFFF_F000 | 32'($urandom_range(1023));
+    reg_req = 1'b1;
+    reg_write = 1'b1;
+    reg_addr = ADDR_PHASE_OFFSET;
+    reg_wdata = value;
+    requests_issued++;
+    edges = 0;
+    while (!reg_ack) begin
+      @(posedge core_clk);
+      edges++;
+      @(negedge core_clk);
+      if (edges > 9)
+        fail("no acknowledge for a PHASE_OFFSET write in the first cycle after the reset");
+    end
+    if (edges != 6)
+      fail($sformatf("PHASE_OFFSET write after the reset answered after edge %0d, expected edge 6", edges));
+    model.write_phase_offset(value, core_cycles);
+    @(negedge core_clk);
+    reg_req = 1'b0;
+    check_register(ADDR_PHASE_OFFSET, value & PHASE_OFFSET_MASK, "PHASE_OFFSET written in the first cycle after a reset");
+
+    // lines after the clear take the phase written again and the offset written at the release
+    wait_register(ADDR_STATUS, 1 << STATUS_READY, 1 << STATUS_READY, 700, "post-reset clear");
+    wait_camera();
+    check_register(ADDR_PHASE, 0, "PHASE after a core reset");
+    restart_after_reset(g);
+    write_phase(phase_at(300));
+    for (int n = 0; n < 4; n++)
+      send_line(random_line(g.line_pixels, stage_at(3 + n / 2, 50 + 90 * (n % 2))));
+    flush_ring();
+    check_counters(0, 0, 0, "offset written after a core reset");
+    note($sformatf("PHASE_OFFSET %0d written in the first cycle after the reset", value[9:0]));
+  endtask
+
+  // Reset value and read-back of every word address, with PHASE_OFFSET among the other registers and the
+  // unmapped words around it reading 0 and ignoring writes.
+  task automatic test_register_map();
+    bit [31:0] expected[int];
+    bit [31:0] values[$];
+    bit [31:0] value;
+    int        holes[$];
+
+    setup_lanes(2, 0, 0, -1);
+    core_rst_n = 1'b0;
+    rx_rst_n = 4'b0000;
+    #(150.0);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    repeat (4) @(negedge core_clk);
+    check_reset_values("reset value");
+    rx_rst_n = 4'b1111;
+    train_lanes();
+    wait_register(ADDR_STATUS, 32'hFFF, 32'hFF1, 700, "READY and lane alignment");
+
+    // PHASE_OFFSET field: ones, zero, the bits above the field alone, and random values
+    values = '{32'h0000_03FF, 32'h0, 32'hFFFF_FC00, 32'h0000_0200, 32'h0000_0155};
+    for (int k = 0; k < 3; k++)
+      values.push_back($urandom());
+    foreach (values[k]) begin
+      write_phase_offset(values[k]);
+      check_register(ADDR_PHASE_OFFSET, model.read_phase_offset(), "PHASE_OFFSET");
+    end
+
+    // unmapped words and the byte addresses beside PHASE_OFFSET
+    write_phase_offset(32'h0000_02A5);
+    holes = '{'h38, 'h3C, 'h6C, 'h70, 'h78, 'h7C, 'h80, 'hF4, 'hFC, 'h75, 'h76, 'h77, 'h73};
+    foreach (holes[k]) begin
+      reg_write_word(8'(holes[k]), $urandom());
+      check_register(8'(holes[k]), 0, $sformatf("address 0x%02h outside the map", holes[k]));
+    end
+    check_register(ADDR_PHASE_OFFSET, 32'h0000_02A5, "PHASE_OFFSET after writes outside the map");
+
+    // running registers, each read back on its own
+    value = $urandom();
+    reg_write_word(ADDR_PHASE_INC, value);
+    check_register(ADDR_PHASE_INC, value, "PHASE_INC");
+    reg_write_word(ADDR_PHASE_INC, 0);
+    write_phase($urandom());
+
+    // every writable register, then every word address of the map read back
+    for (int address = 0; address < 256; address += 4)
+      expected[address] = 0;
+    expected[ADDR_ID] = ID_VALUE;
+    expected[ADDR_STATUS] = 32'hFF1;
+    expected[ADDR_PHASE] = current_phase;
+    reg_write_word(ADDR_CTRL, 32'hFFFF_FFF0 & ~32'h2);
+    expected[ADDR_CTRL] = 32'h30;
+    reg_write_word(ADDR_LINE_PIXELS, 32'hFFFF_E060);
+    expected[ADDR_LINE_PIXELS] = 32'h60;
+    reg_write_word(ADDR_COL_STEP, 32'hFFFF_FF4D);
+    expected[ADDR_COL_STEP] = 32'h4D;
+    value = $urandom();
+    reg_write_word(ADDR_ROW_ORIGIN, value);
+    expected[ADDR_ROW_ORIGIN] = value;
+    value = $urandom();
+    reg_write_word(ADDR_ROW_SCALE, value);
+    expected[ADDR_ROW_SCALE] = value & 32'hFFFF;
+    value = $urandom();
+    reg_write_word(ADDR_DEPTH_CENTER, value);
+    expected[ADDR_DEPTH_CENTER] = value & 32'hFFFF;
+    value = $urandom();
+    reg_write_word(ADDR_DEPTH_AMP, value);
+    expected[ADDR_DEPTH_AMP] = value & 32'hFFFF;
+    reg_write_word(ADDR_SWEEP, 32'hFFFF_FEFF);
+    expected[ADDR_SWEEP] = 32'h1F;
+    reg_write_word(ADDR_CFG_ERROR, 32'hFFFF_FFFF);
+    value = $urandom();
+    write_phase_offset(value);
+    expected[ADDR_PHASE_OFFSET] = model.read_phase_offset();
+    for (int pass = 0; pass < 2; pass++) begin
+      foreach (expected[address])
+        check_register(8'(address), expected[address], $sformatf("map read-back, pass %0d", pass));
+
+      // A second PHASE_OFFSET write must change that register alone.
+      write_phase_offset(~value);
+      expected[ADDR_PHASE_OFFSET] = model.read_phase_offset();
+    end
+    note("every word address read back");
+  endtask
+
+  // Mutants that no port can see, so that no test is written for them:
+  // A lost reset of u_normalizer.g_lane[N].first_quotient. The register is loaded by the first quotient of every
+  // step before the second quotient pushes it into the alignment FIFO, so its reset value is never read.
+  // A lost reset of u_slice1.ret_valid. It is loaded from the banks' retire valid at every edge, which the slice
+  // reset holds at 0, so it is 0 from the second edge of any reset of the minimum length. The normalizer, its only
+  // load, is in reset for that time and leaves it one edge before the slice.
+  // A lost reset of u_weight.g_header[2].shifted. A header entry is read only after a push into it, or a shift from
+  // the entry above when that entry holds a pushed header, so a value left from before a reset is never read.
+  // The enable of u_regs.u_saturations_gate stuck at 1. The counter then loads in every cycle, and with no
+  // saturation it loads its own value, so only the power changes.
+  // The flushing term of u_weight.u_scheduler.more_wait stuck at 0. A flush starts only where the line at the
+  // decision stage is over, and the next line's first group waits there until the flush is done, so no later
+  // group of a line reaches that stage while flushing is 1.
+
+  // Each lane's error counter after counted errors: read back, kept through writes to other registers and to the
+  // byte addresses beside it, and cleared alone by a write to its own address.
+  task automatic test_lane_counters();
+    grid_config_t g;
+    line_plan     plan;
+    int           counts[LANE_COUNT];
+    int           row;
+
+    g = base_config(256, 1);
+    setup_lanes(4, 0, 0, -1);
+    start_block(g, 0);
+    counts = '{3, 5, 2, 7};
+    row = 10;
+    for (int round = 0; round < 2; round++) begin
+      for (int lane = 0; lane < LANE_COUNT; lane++) begin
+        plan = random_line(g.line_pixels, stage_at(row, 30 + 50 * lane));
+        for (int n = 0; n < counts[lane]; n++)
+          plan.add_fault(lane, 2 * n + 1, $urandom_range(3), FAULT_CODE);
+        send_line(plan);
+      end
+      quiesce();
+      check_lane_errors(counts, "errors counted");
+
+      // writes to other registers and to unmapped byte addresses
+      reg_write_word(ADDR_SWEEP, 0);
+      reg_write_word(ADDR_CFG_ERROR, 1);
+      write_phase_offset($urandom());
+      reg_write_word(ADDR_STALL_CYCLES, $urandom());
+      for (int lane = 0; lane < LANE_COUNT; lane++)
+        for (int byte_offset = 1; byte_offset < 4; byte_offset++)
+          reg_write_word(ADDR_LANE_ERRORS + 8'(4 * lane + byte_offset), $urandom());
+      reg_write_word(ADDR_DROPPED_LINES, $urandom());
+      check_lane_errors(counts, "after writes to other addresses");
+
+      // clear the lanes one at a time
+      for (int lane = 0; lane < LANE_COUNT; lane++) begin
+        clear_counter(ADDR_LANE_ERRORS + 8'(4 * lane), $sformatf("LANE_ERRORS%0d", lane));
+        counts[lane] = 0;
+        check_lane_errors(counts, $sformatf("after clearing lane %0d", lane));
+      end
+      counts = '{6, 1, 4, 2};
+      row++;
+    end
+    flush_ring();
+    check_counters(0, 0, 0, "lane counters");
+  endtask
+
   // Run
 
   // Hold the design's assertions off until the first resets have reached every
@@ -2472,14 +2907,25 @@
   initial begin
     real    watchdog_us;
     string  name;
+    string  tests[$];
+    int     first;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 7.81;
+    // A run may name several tests, with commas between them, to be run one after the other. The seed comes
+    // from the first, so that it sees the stimulus of a run of its own.
+    first = 0;
+    for (int k = 0; k <= test_name.len(); k++)
+      if (k == test_name.len() || test_name[k] == ",") begin
+        tests.push_back(test_name.substr(first, k - 1));
+        first = k + 1;
+      end
+    name = tests[0];
     seed = 1;
-    foreach (test_name[k])
-      seed = (seed * 31 + test_name[k]) % 1000003;
+    foreach (name[k])
+      seed = (seed * 31 + name[k]) % 1000003;
     if ($value$plusargs("seed=%d", seed))
       ;
     void'($urandom(seed));
@@ -2494,15 +2940,18 @@
       end
     join_none
 
-    case (test_name)
-      "workload": watchdog_us = 400.0;
-      "pitch2_limit": watchdog_us = 500.0;
-      "pitch2_beyond": watchdog_us = 500.0;
-      "pitch2_flat": watchdog_us = 400.0;
-      "flush_ring": watchdog_us = 2000.0;
-      "pairs": watchdog_us = 1500.0;
-      default: watchdog_us = 600.0;
-    endcase
+    watchdog_us = 0.0;
+    foreach (tests[k])
+      case (tests[k])
+        "workload": watchdog_us += 400.0;
+        "pitch2_limit": watchdog_us += 500.0;
+        "pitch2_beyond": watchdog_us += 500.0;
+        "pitch2_flat": watchdog_us += 400.0;
+        "flush_ring": watchdog_us += 2000.0;
+        "pairs": watchdog_us += 1500.0;
+        "offset_timing": watchdog_us += 1500.0;
+        default: watchdog_us += 600.0;
+      endcase
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -2510,21 +2959,32 @@
       end
     join_none
 
-    case (test_name)
-      "workload": test_workload();
-      "lanes": test_lanes();
-      "reset_core": test_reset_core();
-      "reset_lane": test_reset_lane();
-      "pitch2_limit": test_pitch2_limit();
-      "pitch2_beyond": test_pitch2_beyond();
-      "pitch2_flat": test_pitch2_flat();
-      "registers": test_registers();
-      "sweep": test_sweep();
-      "flush_ring": test_flush_ring();
-      "saturate": test_saturate();
-      "pairs": test_pairs();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[k]) begin
+      if (k > 0) begin
+        bench_defaults();
+        note($sformatf("test %s", tests[k]));
+      end
+      case (tests[k])
+        "workload": test_workload();
+        "lanes": test_lanes();
+        "reset_core": test_reset_core();
+        "reset_lane": test_reset_lane();
+        "pitch2_limit": test_pitch2_limit();
+        "pitch2_beyond": test_pitch2_beyond();
+        "pitch2_flat": test_pitch2_flat();
+        "registers": test_registers();
+        "sweep": test_sweep();
+        "flush_ring": test_flush_ring();
+        "saturate": test_saturate();
+        "pairs": test_pairs();
+        "phase_offset": test_phase_offset();
+        "offset_timing": test_offset_timing();
+        "offset_after_reset": test_offset_after_reset();
+        "register_map": test_register_map();
+        "lane_counters": test_lane_counters();
+        default: fail($sformatf("unknown test %s", tests[k]));
+      endcase
+    end
 
     repeat (20) @(negedge core_clk);
     note($sformatf("%0d lines sent, %0d beats checked", lines_sent, beats_received));
