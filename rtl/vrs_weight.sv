// Weight unit

module vrs_weight
  import vrs_pkg::*;
#(
  parameter int P = PIXELS_PER_CYCLE
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,
  input  logic [1:0]                                       cfg_split,
  input  logic [7:0]                                       cfg_col_step,
  input  logic [31:0]                                      cfg_row_origin,
  input  logic [15:0]                                      cfg_row_scale,
  input  logic                                             flush_start,
  input  logic                                             line_start,
  input  logic                                             line_dropped,
  input  logic                                             set_valid,
  input  logic                                             set_ready,
  input  logic                                             set_first,
  input  logic                                             set_last,
  input  logic                                             tag_valid,
  input  logic [31:0]                                      tag_stage,
  input  logic [12:0]                                      tag_depth,
  input  logic                                             px_valid,
  input  logic [P*PIXEL_BITS-1:0]                          px_value,
  input  logic                                             px_first,
  input  logic                                             px_last,
  input  logic [COLUMN_BITS-1:0]                           px_x,
  output logic                                             px_ready,
  input  logic                                             slices_ready,
  input  logic                                             credit_return,
  output logic [SLICES-1:0]                                bc_valid,
  output logic [SLICES-1:0]                                bc_pair,
  output logic [SLICES-1:0]                                bc_step_valid,
  output logic [SLICES-1:0][STEP_GROUP_BITS-1:0]           bc_step_group,
  output logic [SLICES-1:0][DEPTH_HALF_BITS-1:0]           bc_step_depth,
  output logic [SLICES-1:0]                                bc_step_row,
  output logic [SLICES-1:0]                                bc_step_parity,
  output logic [SLICES-1:0][COLUMN_BITS-1:0]               bc_col,
  output logic [SLICES-1:0][P*PIXEL_BITS-1:0]              bc_value,
  output logic [SLICES-1:0][P*2-1:0]                       bc_dcol,
  output logic [SLICES-1:0][P*8-1:0]                       bc_frac,
  output logic [SLICES-1:0][BANKS-1:0]                     bc_bank_en,
  output logic [SLICES-1:0][BANKS-1:0]                     bc_bank_row,
  output logic [SLICES-1:0][BANKS*DEPTH_HALF_BITS-1:0]     bc_bank_depth,
  output logic [SLICES-1:0][BANKS*BANK_WEIGHT_BITS-1:0]    bc_bank_weight,
  output logic                                             flush_busy,
  output logic                                             ring_empty,
  output logic                                             stalled,
  output logic                                             ev_late_line,
  output logic                                             ev_row_retired,
  output logic [ROW_BITS-1:0]                              ev_skipped_rows,
  output logic                                             ev_pixels_in,
  output logic                                             ev_stall_cycle
);

  localparam int TAG_DEPTH = 2;
  localparam int FATE_DEPTH = 4;
  localparam int HEADER_DEPTH = 4;
  localparam int TORN_DEPTH = 8;
  localparam int DELAY_STAGES = 2;
  localparam int COLUMN_GROUPS = 128;
  localparam int FATE_INDEX_BITS = $clog2(FATE_DEPTH);
  localparam int TORN_INDEX_BITS = $clog2(TORN_DEPTH);
  localparam int TAG_INDEX_BITS = $clog2(TAG_DEPTH);
  localparam int HEADER_INDEX_BITS = $clog2(HEADER_DEPTH);

  typedef struct packed {
    logic [31:0] stage;
    logic [12:0] depth;
  } tag_t;

  typedef struct packed {
    logic [BANKS-1:0]                        en;
    logic [BANKS-1:0]                        row;
    logic [BANKS*DEPTH_HALF_BITS-1:0]        depth;
    logic [BANKS*BANK_WEIGHT_BITS-1:0]       weight;
  } banks_t;

  typedef struct packed {
    logic [ROW_BITS-1:0]                     row;
    banks_t                                  banks;
  } header_t;

  typedef struct packed {
    logic                        valid;
    logic                        first;
    logic                        last;
    logic [P*PIXEL_BITS-1:0]     value;
  } pixels_t;

  typedef struct packed {
    pixels_t                     pixels;
    logic [COLUMN_BITS-1:0]      col;
    logic [P*2-1:0]              dcol;
    logic [P*8-1:0]              frac;
  } group_t;

  typedef struct packed {
    logic [SLICES-1:0]           touch;
    logic [SLICES-1:0]           adjacent;
    logic                        split_valid;
    logic [1:0]                  split_slice;
  } mark_t;

  // line bookkeeping
  logic                        set_held;
  logic                        set_loaded;
  logic                        line_commit;
  logic                        line_close;
  logic                        line_pending;
  logic                        line_streaming;
  logic                        fate_push;
  logic                        fate_value;
  logic                        fate_pop;
  logic [FATE_DEPTH-1:0]       fate_queue;
  logic [FATE_INDEX_BITS:0]    fate_count;
  logic                        torn_push;
  logic                        torn_value;
  logic                        torn_pop;
  logic [TORN_DEPTH-1:0]       torn_queue;
  logic [TORN_INDEX_BITS:0]    torn_count;
  logic                        line_torn;

  // tags and row mapping
  tag_t                        tag_in;
  // Each entry is written on its own gated clock.
  // verilator lint_off MULTIDRIVEN
  tag_t                        tag_queue [TAG_DEPTH];
  // verilator lint_on MULTIDRIVEN
  logic [TAG_INDEX_BITS:0]     tag_count;
  logic                        tag_queued;
  logic                        pair;
  logic                        tag_push;
  logic                        tag_pop;
  tag_t                        pair_tag;
  logic [4:0]                  depth_low;
  logic [5:0]                  depth_count;
  logic [5:0]                  depth_pick [2];
  logic [8:0]                  depth_weight_pick [2];

  logic                        map1_valid;
  logic [31:0]                 map1_offset;
  logic [DEPTH_HALF_BITS-1:0]  map1_depth_half [2];
  logic [8:0]                  map1_depth_weight [2];
  logic [1:0]                  map1_depth_ok;
  logic                        map2_valid;
  logic [35:0]                 map2_partial [4];
  logic [DEPTH_HALF_BITS-1:0]  map2_depth_half [2];
  logic [8:0]                  map2_depth_weight [2];
  logic [1:0]                  map2_depth_ok;
  logic                        map3_valid;
  logic [ROW_BITS-1:0]         map3_row;
  logic [7:0]                  map3_row_frac;
  logic [DEPTH_HALF_BITS-1:0]  map3_depth_half [2];
  logic [8:0]                  map3_depth_weight [2];
  logic [1:0]                  map3_depth_ok;
  logic [31:0]                 row_fix;
  logic [1:0]                  row_bit;
  logic [8:0]                  row_weight [2];
  header_t                     header_new;

  // verilator lint_off MULTIDRIVEN
  header_t                     header_queue [HEADER_DEPTH];
  // verilator lint_on MULTIDRIVEN
  logic [HEADER_INDEX_BITS:0]  header_count;
  logic                        header_valid;
  logic                        header_pop;
  banks_t                      active;

  // pixel path
  logic                        skid_valid;
  pixels_t                     skid;
  logic [COLUMN_BITS-1:0]      skid_x;
  logic                        px_take;
  logic                        advance;
  pixels_t                     stage1;
  logic [COLUMN_BITS-1:0]      stage1_x;
  pixels_t                     stage2;
  logic [15:0]                 stage2_low;
  logic [15:0]                 stage2_high;
  pixels_t                     stage3;
  logic [19:0]                 stage3_base;
  pixels_t                     stage4;
  logic [19:0]                 stage4_position [P];
  group_t                      stage5;
  group_t                      delay [DELAY_STAGES];
  logic                        groups_upstream;
  group_t                      decide;
  logic [9:0]                  step_times [P];

  // marks for pairing and idle balance
  logic [COLUMN_BITS-1:0]      previous_col;
  logic [SLICES-1:0]           mark_touch;
  logic [SLICES-1:0]           mark_adjacent;
  mark_t                       mark_new;
  mark_t                       delay_mark [DELAY_STAGES];
  mark_t                       decide_mark;

  // scheduler
  logic                        group_hold;
  logic                        group_send;
  logic                        line_end;
  logic [SLICES-1:0]           step_take;
  logic [SLICES-1:0][STEP_GROUP_BITS-1:0] step_group;
  logic [SLICES-1:0][DEPTH_HALF_BITS-1:0] step_depth;
  logic                        step_row;
  logic                        step_parity;

  // slot and output stage
  banks_t                      decide_banks;
  logic                        slot_valid;
  group_t                      slot;
  mark_t                       slot_mark;
  banks_t                      slot_banks;
  logic                        split_valid;
  logic [1:0]                  split_slice;
  logic                        sent_group;
  logic                        sent_split_valid;
  logic [1:0]                  sent_split_slice;
  logic [SLICES-1:0]           sent_read;
  logic                        insert;
  logic                        next_valid;
  group_t                      next;
  mark_t                       next_mark;
  banks_t                      next_banks;
  logic [SLICES-1:0]           next_pair;
  logic [SLICES-1:0]           next_read;

  // gate enables and clocks
  logic                        in_reset;
  logic                        skid_load;
  logic                        slot_load;
  logic                        active_clk;
  logic                        skid_clk;
  logic                        previous_clk;
  logic                        slot_clk;

  // Open every gate while the reset is asserted. A reset that is low from
  // the start of a simulation has no falling edge, so the flip-flops behind
  // a closed gate would keep their start values.
  assign in_reset = !rst_n;

  // Watch the deskew unit's output register. A line counts as committed
  // when its first set is loaded there, because a loaded set reaches unpack
  // even if the line is dropped before the handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_held <= 1'b0;
    end else begin
      set_held <= set_valid && !set_ready;
    end
  end

  assign set_loaded = set_valid && !set_held;
  assign line_commit = set_loaded && set_first;
  assign line_close = set_loaded && set_last;

  // Track the line that the deskew unit has open. A line can be dropped
  // before its first set (no pixels will follow, so its tag is discarded) or
  // after it (torn: no last group will arrive, so a flush must not wait).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending <= 1'b0;
      line_streaming <= 1'b0;
    end else begin
      if (line_start) begin
        line_pending <= 1'b1;
      end else if (line_commit || line_dropped) begin
        line_pending <= 1'b0;
      end

      if (line_commit && line_pending) begin
        line_streaming <= 1'b1;
      end else if (line_close || line_dropped) begin
        line_streaming <= 1'b0;
      end
    end
  end

  assign fate_push = line_pending && (line_commit || line_dropped);
  assign fate_value = line_commit;
  assign torn_push = line_streaming && (line_close || line_dropped);
  assign torn_value = !line_close;

  // fate of each started line, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fate_queue <= '0;
      fate_count <= '0;
    end else begin
      if (fate_pop) begin
        fate_queue <= fate_queue >> 1;
      end
      if (fate_push) begin
        fate_queue[FATE_INDEX_BITS'(fate_count - fate_pop)] <= fate_value;
      end
      fate_count <= fate_count + fate_push - fate_pop;
    end
  end

  // end of each committed line, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      torn_queue <= '0;
      torn_count <= '0;
    end else begin
      if (torn_pop) begin
        torn_queue <= torn_queue >> 1;
      end
      if (torn_push) begin
        torn_queue[TORN_INDEX_BITS'(torn_count - torn_pop)] <= torn_value;
      end
      torn_count <= torn_count + torn_push - torn_pop;
    end
  end

  assign torn_pop = line_end;
  assign line_torn = (torn_count != '0) && torn_queue[0];

  // pair tags with fates
  // A tag whose fate is already known skips the queue.
  assign tag_in = '{stage: tag_stage, depth: tag_depth};
  assign tag_queued = tag_count != '0;
  assign pair = (fate_count != '0) && (tag_queued || tag_valid);
  assign fate_pop = pair;
  assign tag_pop = pair && tag_queued;
  assign tag_push = tag_valid && !(pair && !tag_queued);
  assign pair_tag = tag_queued ? tag_queue[0] : tag_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= '0;
    end else begin
      tag_count <= tag_count + tag_push - tag_pop;
    end
  end

  // shift or load each tag entry
  // A pop moves every entry up by one, and a push loads the entry that
  // becomes the tail, so each entry has its own gate.
  for (genvar entry = 0; entry < TAG_DEPTH; entry++) begin : g_tag
    logic push_here;
    tag_t shifted;
    logic tag_clk;

    assign push_here = tag_push && TAG_INDEX_BITS'(tag_count - tag_pop) == TAG_INDEX_BITS'(entry);

    if (entry < TAG_DEPTH - 1) begin : g_shift
      assign shifted = tag_queue[entry + 1];
    end else begin : g_tail
      assign shifted = '0;
    end

    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (tag_pop || push_here || in_reset),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_queue[entry] <= '0;
      end else begin
        tag_queue[entry] <= push_here ? tag_in : shifted;
      end
    end
  end

  // pick the depth of each parity and its weight
  assign depth_low = pair_tag.depth[12:8];
  assign depth_count = 6'd4 << cfg_split;

  for (genvar parity = 0; parity < 2; parity++) begin : g_depth
    always_comb begin
      if (depth_low[0] == 1'(parity)) begin
        depth_pick[parity] = {1'b0, depth_low};
        depth_weight_pick[parity] = 9'd256 - {1'b0, pair_tag.depth[7:0]};
      end else begin
        depth_pick[parity] = {1'b0, depth_low} + 6'd1;
        depth_weight_pick[parity] = {1'b0, pair_tag.depth[7:0]};
      end
    end
  end

  // offset from the row origin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map1_valid <= 1'b0;
      map1_offset <= 32'h0;
      map1_depth_half <= '{default: '0};
      map1_depth_weight <= '{default: '0};
      map1_depth_ok <= 2'b00;
    end else begin
      map1_valid <= pair && fate_queue[0];
      map1_offset <= pair_tag.stage - cfg_row_origin;
      for (int parity = 0; parity < 2; parity++) begin
        map1_depth_half[parity] <= depth_pick[parity][4:1];
        map1_depth_weight[parity] <= depth_weight_pick[parity];
        map1_depth_ok[parity] <= depth_pick[parity] < depth_count;
      end
    end
  end

  // split the row multiply in four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map2_valid <= 1'b0;
      map2_partial <= '{default: '0};
      map2_depth_half <= '{default: '0};
      map2_depth_weight <= '{default: '0};
      map2_depth_ok <= 2'b00;
    end else begin
      map2_valid <= map1_valid;
      for (int part = 0; part < 4; part++) begin
        map2_partial[part] <= map1_offset * 36'(cfg_row_scale[4*part +: 4]);
      end
      map2_depth_half <= map1_depth_half;
      map2_depth_weight <= map1_depth_weight;
      map2_depth_ok <= map1_depth_ok;
    end
  end

  // sum the parts to r_fix
  assign row_fix = 32'((48'(map2_partial[0]) + (48'(map2_partial[1]) << 4) + (48'(map2_partial[2]) << 8) + (48'(map2_partial[3]) << 12)) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map3_valid <= 1'b0;
      map3_row <= '0;
      map3_row_frac <= 8'h0;
      map3_depth_half <= '{default: '0};
      map3_depth_weight <= '{default: '0};
      map3_depth_ok <= 2'b00;
    end else begin
      map3_valid <= map2_valid;
      map3_row <= row_fix[31:8];
      map3_row_frac <= row_fix[7:0];
      map3_depth_half <= map2_depth_half;
      map3_depth_weight <= map2_depth_weight;
      map3_depth_ok <= map2_depth_ok;
    end
  end

  // work out the bank fields
  for (genvar parity = 0; parity < 2; parity++) begin : g_row
    always_comb begin
      if (map3_row[0] == 1'(parity)) begin
        row_bit[parity] = map3_row[1];
        row_weight[parity] = 9'd256 - {1'b0, map3_row_frac};
      end else begin
        row_bit[parity] = map3_row[1] ^ map3_row[0];
        row_weight[parity] = {1'b0, map3_row_frac};
      end
    end
  end

  always_comb begin
    header_new.row = map3_row;
    for (int bank = 0; bank < BANKS; bank++) begin
      header_new.banks.row[bank] = row_bit[bank / 2];
      header_new.banks.depth[bank*DEPTH_HALF_BITS +: DEPTH_HALF_BITS] = map3_depth_half[bank % 2];
      header_new.banks.weight[bank*BANK_WEIGHT_BITS +: BANK_WEIGHT_BITS] = BANK_WEIGHT_BITS'(row_weight[bank / 2] * map3_depth_weight[bank % 2]);
      header_new.banks.en[bank] = map3_depth_ok[bank % 2] && (row_weight[bank / 2] != 9'h0) && (map3_depth_weight[bank % 2] != 9'h0);
    end
  end

  // mapped lines waiting for their first pixels
  assign header_valid = header_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
    end else begin
      header_count <= header_count + map3_valid - header_pop;
    end
  end

  // shift or load each header entry
  for (genvar entry = 0; entry < HEADER_DEPTH; entry++) begin : g_header
    logic    push_here;
    header_t shifted;
    logic    header_clk;

    assign push_here = map3_valid && HEADER_INDEX_BITS'(header_count - header_pop) == HEADER_INDEX_BITS'(entry);

    if (entry < HEADER_DEPTH - 1) begin : g_shift
      assign shifted = header_queue[entry + 1];
    end else begin : g_tail
      assign shifted = '0;
    end

    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (header_pop || push_here || in_reset),
      .scan_en (scan_en),
      .gclk    (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        header_queue[entry] <= '0;
      end else begin
        header_queue[entry] <= push_here ? header_new : shifted;
      end
    end
  end

  // keep the banks of the line being sent
  vrs_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (header_pop || in_reset),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= header_queue[0].banks;
    end
  end

  // The input is a skid register, so px_ready comes from a flop even though
  // the hold below is combinational.
  assign px_ready = !skid_valid;
  assign px_take = px_valid && px_ready;
  assign advance = !group_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      stage1 <= '0;
      stage1_x <= '0;
    end else if (advance) begin
      skid_valid <= 1'b0;
      if (skid_valid) begin
        stage1 <= skid;
        stage1_x <= skid_x;
      end else begin
        stage1 <= '{valid: px_take, first: px_first, last: px_last, value: px_value};
        stage1_x <= px_x;
      end
    end else if (px_take) begin
      skid_valid <= 1'b1;
    end
  end

  // park the pixels taken while the pipeline holds
  assign skid_load = px_take && !advance;

  vrs_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load || in_reset),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
      skid_x <= '0;
    end else begin
      skid <= '{valid: 1'b1, first: px_first, last: px_last, value: px_value};
      skid_x <= px_x;
    end
  end

  // map the first column in two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
      stage2_low <= 16'h0;
      stage2_high <= 16'h0;
      stage3 <= '0;
      stage3_base <= 20'h0;
    end else if (advance) begin
      stage2 <= stage1;
      stage2_low <= stage1_x * 16'(cfg_col_step[3:0]);
      stage2_high <= stage1_x * 16'(cfg_col_step[7:4]);
      stage3 <= stage2;
      stage3_base <= 20'(stage2_low) + (20'(stage2_high) << 4);
    end
  end

  // precompute step multiples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_times <= '{default: '0};
    end else begin
      for (int pixel = 0; pixel < P; pixel++) begin
        step_times[pixel] <= 10'(pixel) * 10'(cfg_col_step);
      end
    end
  end

  // columns and fractions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4 <= '0;
      stage4_position <= '{default: '0};
      stage5 <= '0;
    end else if (advance) begin
      stage4 <= stage3;
      for (int pixel = 0; pixel < P; pixel++) begin
        stage4_position[pixel] <= stage3_base + 20'(step_times[pixel]);
      end
      stage5.pixels <= stage4;
      stage5.col <= stage4_position[0][19:8];
      for (int pixel = 0; pixel < P; pixel++) begin
        stage5.dcol[2*pixel +: 2] <= stage4_position[pixel][9:8] - stage4_position[0][9:8];
        stage5.frac[8*pixel +: 8] <= stage4_position[pixel][7:0];
      end
    end
  end

  // mark each group for pairing and idle balance
  // The slices' own rule decides whether a group touches a slice in range,
  // and a group is adjacent for a slice when it follows a group of the same
  // line on the same column of that slice.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_mark
    logic [1:0]             offset;
    logic [1:0]             previous_offset;
    logic [COLUMN_BITS-2:0] quarter;
    logic [COLUMN_BITS-2:0] previous_quarter;
    logic [P-1:0]           reach;

    assign offset = 2'(slice) - stage5.col[1:0];
    assign previous_offset = 2'(slice) - previous_col[1:0];
    assign quarter = (COLUMN_BITS - 1)'(({1'b0, stage5.col} + (COLUMN_BITS + 1)'(offset)) >> 2);
    assign previous_quarter = (COLUMN_BITS - 1)'(({1'b0, previous_col} + (COLUMN_BITS + 1)'(previous_offset)) >> 2);

    for (genvar pixel = 0; pixel < P; pixel++) begin : g_pixel
      logic [2:0] near;

      assign near = {1'b0, stage5.dcol[2*pixel +: 2]};
      assign reach[pixel] = (near == {1'b0, offset}) || ((near + 3'd1 == {1'b0, offset}) && stage5.frac[8*pixel +: 8] != 8'h0);
    end

    assign mark_touch[slice] = |reach && quarter < ((COLUMN_BITS - 1)'(COLUMN_GROUPS) >> cfg_split);
    assign mark_adjacent[slice] = !stage5.pixels.first && quarter == previous_quarter;
  end

  // An idle after this group would split the pair of the slice that owns the
  // column after its last pixel.
  assign mark_new.touch = mark_touch;
  assign mark_new.adjacent = mark_adjacent;
  assign mark_new.split_valid = stage5.frac[8*(P-1) +: 8] != 8'h0 && !stage5.pixels.last;
  assign mark_new.split_slice = stage5.col[1:0] + stage5.dcol[2*(P-1) +: 2] + 2'd1;

  // remember the column of the last group
  vrs_clock_gate u_previous_gate (
    .clk     (clk),
    .enable  ((advance && stage5.pixels.valid) || in_reset),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_col <= '0;
    end else begin
      previous_col <= stage5.col;
    end
  end

  // Delay the groups so that a line's header is ready when its first group
  // reaches the decision stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '{default: '0};
      delay_mark <= '{default: '0};
    end else if (advance) begin
      delay[0] <= stage5;
      delay_mark[0] <= mark_new;
      for (int stage = 1; stage < DELAY_STAGES; stage++) begin
        delay[stage] <= delay[stage - 1];
        delay_mark[stage] <= delay_mark[stage - 1];
      end
    end
  end

  assign decide = delay[DELAY_STAGES - 1];
  assign decide_mark = delay_mark[DELAY_STAGES - 1];

  // A torn line may still have groups on the way to the decision stage, and a
  // flush must not start until they are sent.
  always_comb begin
    groups_upstream = set_valid || px_valid || skid_valid || stage1.valid || stage2.valid;
    groups_upstream = groups_upstream || stage3.valid || stage4.valid || stage5.pixels.valid;
    for (int stage = 0; stage < DELAY_STAGES - 1; stage++) begin
      groups_upstream = groups_upstream || delay[stage].pixels.valid;
    end
  end

  vrs_retire_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_split       (cfg_split),
    .flush_start     (flush_start),
    .line_opened     (line_start),
    .line_discarded  (fate_push && !fate_value),
    .slices_ready    (slices_ready),
    .credit_return   (credit_return),
    .group_valid     (decide.pixels.valid),
    .group_first     (decide.pixels.first),
    .group_last      (decide.pixels.last),
    .header_valid    (header_valid),
    .header_row      (header_queue[0].row),
    .line_torn       (line_torn),
    .groups_upstream (groups_upstream),
    .slot_empty      (!slot_valid),
    .slice_free      (~next_read),
    .group_hold      (group_hold),
    .group_send      (group_send),
    .header_pop      (header_pop),
    .line_end        (line_end),
    .step_take       (step_take),
    .step_group      (step_group),
    .step_depth      (step_depth),
    .step_row        (step_row),
    .step_parity     (step_parity),
    .flush_busy      (flush_busy),
    .ring_empty      (ring_empty),
    .ev_late_line    (ev_late_line),
    .ev_row_retired  (ev_row_retired),
    .ev_skipped_rows (ev_skipped_rows)
  );

  assign decide_banks = decide.pixels.first ? header_queue[0].banks : active;

  // choose the next bundle's group
  // While the slot holds a group the stream runs a cycle late, and the first
  // cycle without a new group empties the slot. Otherwise a group waits in
  // the slot behind an idle where that idle splits another slice's pair than
  // the last idle did, so that idles alternate between the pair phases.
  always_comb begin
    insert = 1'b0;
    next_valid = 1'b0;
    next = decide;
    next_mark = decide_mark;
    next_banks = decide_banks;
    if (slot_valid) begin
      next_valid = 1'b1;
      next = slot;
      next_mark = slot_mark;
      next_banks = slot_banks;
    end else if (group_send) begin
      insert = split_valid && sent_group && sent_split_valid && sent_split_slice != split_slice;
      next_valid = !insert;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (slot_valid || insert) begin
      slot_valid <= group_send;
    end
  end

  // load the slot
  assign slot_load = group_send && (slot_valid || insert);

  vrs_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (slot_load || in_reset),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      slot_mark <= '0;
      slot_banks <= '0;
    end else begin
      slot <= decide;
      slot_mark <= decide_mark;
      slot_banks <= decide_banks;
    end
  end

  // remember the slice whose pair the last idle split
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_slice <= 2'd0;
    end else if (!next_valid && sent_group) begin
      split_valid <= sent_split_valid;
      split_slice <= sent_split_slice;
    end
  end

  // pair a slice with the update read one bundle ahead
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pair
    assign next_pair[slice] = next_valid && next_mark.touch[slice] && next_mark.adjacent[slice] && sent_read[slice];
    assign next_read[slice] = next_valid && next_mark.touch[slice] && |next_banks.en && !next_pair[slice];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_group <= 1'b0;
      sent_split_valid <= 1'b0;
      sent_split_slice <= 2'd0;
      sent_read <= '0;
    end else begin
      sent_group <= next_valid;
      sent_split_valid <= next_mark.split_valid;
      sent_split_slice <= next_mark.split_slice;
      sent_read <= next_read;
    end
  end

  // One copy a slice, each placed at its slice. The keep attribute stops
  // synthesis from merging the pixel fields of the four copies, which have
  // the same inputs.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_copy
    (* keep = "true" *) logic                               copy_valid;
    (* keep = "true" *) logic                               copy_pair;
    (* keep = "true" *) logic                               copy_step_valid;
    (* keep = "true" *) logic [STEP_GROUP_BITS-1:0]         copy_step_group;
    (* keep = "true" *) logic [DEPTH_HALF_BITS-1:0]         copy_step_depth;
    (* keep = "true" *) logic                               copy_step_row;
    (* keep = "true" *) logic                               copy_step_parity;
    (* keep = "true" *) logic [COLUMN_BITS-1:0]             copy_col;
    (* keep = "true" *) logic [P*PIXEL_BITS-1:0]            copy_value;
    (* keep = "true" *) logic [P*2-1:0]                     copy_dcol;
    (* keep = "true" *) logic [P*8-1:0]                     copy_frac;
    (* keep = "true" *) logic [BANKS-1:0]                   copy_bank_en;
    (* keep = "true" *) logic [BANKS-1:0]                   copy_bank_row;
    (* keep = "true" *) logic [BANKS*DEPTH_HALF_BITS-1:0]   copy_bank_depth;
    (* keep = "true" *) logic [BANKS*BANK_WEIGHT_BITS-1:0]  copy_bank_weight;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_valid <= 1'b0;
        copy_pair <= 1'b0;
        copy_step_valid <= 1'b0;
        copy_step_group <= '0;
        copy_step_depth <= '0;
        copy_step_row <= 1'b0;
        copy_step_parity <= 1'b0;
        copy_col <= '0;
        copy_value <= '0;
        copy_dcol <= '0;
        copy_frac <= '0;
        copy_bank_en <= '0;
        copy_bank_row <= '0;
        copy_bank_depth <= '0;
        copy_bank_weight <= '0;
      end else begin
        copy_valid <= next_valid;
        copy_pair <= next_pair[slice];
        copy_step_valid <= step_take[slice];
        copy_step_group <= step_group[slice];
        copy_step_depth <= step_depth[slice];
        copy_step_row <= step_row;
        copy_step_parity <= step_parity;
        copy_col <= next.col;
        copy_value <= next.pixels.value;
        copy_dcol <= next.dcol;
        copy_frac <= next.frac;
        copy_bank_en <= next_banks.en;
        copy_bank_row <= next_banks.row;
        copy_bank_depth <= next_banks.depth;
        copy_bank_weight <= next_banks.weight;
      end
    end

    assign bc_valid[slice] = copy_valid;
    assign bc_pair[slice] = copy_pair;
    assign bc_step_valid[slice] = copy_step_valid;
    assign bc_step_group[slice] = copy_step_group;
    assign bc_step_depth[slice] = copy_step_depth;
    assign bc_step_row[slice] = copy_step_row;
    assign bc_step_parity[slice] = copy_step_parity;
    assign bc_col[slice] = copy_col;
    assign bc_value[slice] = copy_value;
    assign bc_dcol[slice] = copy_dcol;
    assign bc_frac[slice] = copy_frac;
    assign bc_bank_en[slice] = copy_bank_en;
    assign bc_bank_row[slice] = copy_bank_row;
    assign bc_bank_depth[slice] = copy_bank_depth;
    assign bc_bank_weight[slice] = copy_bank_weight;
  end

  // status and counter events
  assign stalled = !px_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_pixels_in <= 1'b0;
      ev_stall_cycle <= 1'b0;
    end else begin
      ev_pixels_in <= px_take;
      ev_stall_cycle <= px_valid && !px_ready;
    end
  end

  // simulation checks
  fate_room : assert property (@(posedge clk) disable iff (!rst_n) !(fate_push && !fate_pop && fate_count == (FATE_INDEX_BITS + 1)'(FATE_DEPTH)));
  torn_room : assert property (@(posedge clk) disable iff (!rst_n) !(torn_push && !torn_pop && torn_count == (TORN_INDEX_BITS + 1)'(TORN_DEPTH)));
  torn_known : assert property (@(posedge clk) disable iff (!rst_n) !(torn_pop && torn_count == '0));
  tag_room : assert property (@(posedge clk) disable iff (!rst_n) !(tag_push && !tag_pop && tag_count == (TAG_INDEX_BITS + 1)'(TAG_DEPTH)));
  header_room : assert property (@(posedge clk) disable iff (!rst_n) !(map3_valid && !header_pop && header_count == (HEADER_INDEX_BITS + 1)'(HEADER_DEPTH)));
  header_in_time : assert property (@(posedge clk) disable iff (!rst_n) !(decide.pixels.valid && decide.pixels.first && !header_valid));

  // Check the slices' bundles against the slices' own rule, worked out again
  // from the copies rather than from the marks. The rule is written as
  // functions, not nets, so that the assertions sample it with the registers
  // it reads.
  function automatic logic [COLUMN_BITS-2:0] slice_quarter(input logic [1:0] slice, input logic [COLUMN_BITS-1:0] col);
    logic [1:0] offset;

    offset = slice - col[1:0];
    return (COLUMN_BITS - 1)'(({1'b0, col} + (COLUMN_BITS + 1)'(offset)) >> 2);
  endfunction

  function automatic logic slice_touched(input logic [1:0] slice, input logic [COLUMN_BITS-1:0] col,
                                         input logic [P*2-1:0] dcol, input logic [P*8-1:0] frac, input logic [1:0] split);
    logic [2:0] offset;
    logic [2:0] near;
    logic       touched;

    offset = {1'b0, slice - col[1:0]};
    touched = 1'b0;
    for (int pixel = 0; pixel < P; pixel++) begin
      near = {1'b0, dcol[2*pixel +: 2]};
      if (near == offset || (near + 3'd1 == offset && frac[8*pixel +: 8] != 8'h0)) begin
        touched = 1'b1;
      end
    end
    return touched && slice_quarter(slice, col) < ((COLUMN_BITS - 1)'(COLUMN_GROUPS) >> split);
  endfunction

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    step_without_update : assert property (@(posedge clk) disable iff (!rst_n)
      !(bc_step_valid[slice] && bc_valid[slice] && |bc_bank_en[slice] && !bc_pair[slice]
        && slice_touched(2'(slice), bc_col[slice], bc_dcol[slice], bc_frac[slice], cfg_split)));
    pair_after_update : assert property (@(posedge clk) disable iff (!rst_n)
      bc_pair[slice] |-> bc_valid[slice] && slice_touched(2'(slice), bc_col[slice], bc_dcol[slice], bc_frac[slice], cfg_split)
        && $past(bc_valid[slice] && |bc_bank_en[slice] && !bc_pair[slice]
                 && slice_touched(2'(slice), bc_col[slice], bc_dcol[slice], bc_frac[slice], cfg_split))
        && $past(slice_quarter(2'(slice), bc_col[slice])) == slice_quarter(2'(slice), bc_col[slice]));
    steps_apart : assert property (@(posedge clk) disable iff (!rst_n) bc_step_valid[slice] |-> !$past(bc_step_valid[slice]));
  end

endmodule
