// Ring and retire scheduler

module vrs_retire_scheduler
  import vrs_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic [1:0]                                     cfg_split,
  input  logic                                           flush_start,
  input  logic                                           line_opened,
  input  logic                                           line_discarded,
  input  logic                                           slices_ready,
  input  logic                                           credit_return,
  input  logic                                           group_valid,
  input  logic                                           group_first,
  input  logic                                           group_last,
  input  logic                                           header_valid,
  input  logic [ROW_BITS-1:0]                            header_row,
  input  logic                                           line_torn,
  input  logic                                           groups_upstream,
  input  logic                                           slot_empty,
  input  logic [SLICES-1:0]                              slice_free,
  output logic                                           group_hold,
  output logic                                           group_send,
  output logic                                           header_pop,
  output logic                                           line_end,
  output logic [SLICES-1:0]                              step_take,
  output logic [SLICES-1:0][STEP_GROUP_BITS-1:0]         step_group,
  output logic [SLICES-1:0][DEPTH_HALF_BITS-1:0]         step_depth,
  output logic                                           step_row,
  output logic                                           step_parity,
  output logic                                           flush_busy,
  output logic                                           ring_empty,
  output logic                                           ev_late_line,
  output logic                                           ev_row_retired,
  output logic [ROW_BITS-1:0]                            ev_skipped_rows
);

  localparam int STEP_BITS = $clog2(STEPS_PER_WALK) + 1;
  localparam int CREDIT_BITS = $clog2(CREDIT_STEPS + 2);
  localparam int LINE_COUNT_BITS = 4;
  localparam int LINE_SLOTS = 2 ** LINE_COUNT_BITS - 1;

  // Rows carry one extra bit so that base + 4 never wraps.
  logic [ROW_BITS:0]      base;
  logic [ROW_BITS:0]      retire_limit;
  logic [LINE_COUNT_BITS-1:0] lines_upstream;
  logic [LINE_COUNT_BITS-1:0] lines_upstream_next;
  logic [LINE_SLOTS-1:0]  flush_after;
  logic [LINE_SLOTS-1:0]  flush_after_next;
  logic [LINE_SLOTS:0]    flush_places;
  logic                   flush_due;
  logic                   flushing;
  logic                   jump_pending;
  logic                   line_active;
  logic                   line_dropping;
  logic                   header_late;
  logic                   header_fits;
  logic                   header_fresh;

  logic [ROW_BITS:0]      row;
  logic                   new_line;
  logic                   more_group;
  logic                   line_over;
  logic                   flush_go;
  logic                   flush_done;
  logic                   line_wait;
  logic                   line_start_ok;
  logic                   fits_now;
  logic                   line_take;
  logic                   line_late;
  logic                   deadline;
  logic                   skip_needed;
  logic                   jump;
  logic                   more_wait;
  logic                   more_send;

  // walk state
  // Each slice's count is written on its own gated clock.
  // verilator lint_off MULTIDRIVEN
  logic [SLICES-1:0][STEP_BITS-1:0] position;
  // verilator lint_on MULTIDRIVEN
  logic [SLICES-1:0]                stepped;
  logic [CREDIT_BITS-1:0]           credits;
  logic                             walk_needed;
  logic                             walk_open;
  logic [SLICES-1:0]                leading;
  logic [SLICES-1:0]                finished;
  logic                             credit_take;
  logic                             walk_done;

  // gate enables and clocks
  logic                             in_reset;
  logic                             base_load;
  logic                             limit_load;
  logic                             skipped_load;
  logic                             base_clk;
  logic                             limit_clk;
  logic                             skipped_clk;

  // Open every gate while the reset is asserted. A reset that is low from
  // the start of a simulation has no falling edge, so the flip-flops behind
  // a closed gate would keep their start values.
  assign in_reset = !rst_n;

  assign row = {1'b0, header_row};

  // classify the group at the decision stage
  assign new_line = group_valid && group_first;
  assign more_group = group_valid && !group_first;
  assign line_over = !line_active || new_line || (line_torn && !groups_upstream);

  // A flush goes after every line whose markers popped before it was requested, and holds back the
  // lines that start later.
  assign flush_go = flush_due && !flushing && line_over;
  assign flush_done = flushing && (ring_empty || base == retire_limit);

  // The late and fits flags are a cycle old. Neither can turn wrong while the
  // head stays, because base and the retire limit only grow, and a stale
  // "does not fit" costs one wait cycle at a deadline. A line that must skip
  // rows waits for its jump even when it would fit earlier.
  assign line_start_ok = header_valid && header_fresh && !flush_due && !flushing && slices_ready;
  assign fits_now = header_fits && !jump_pending;
  assign line_wait = new_line && !(line_start_ok && (ring_empty || header_late || fits_now));
  assign line_take = new_line && !line_wait;
  assign line_late = line_take && !ring_empty && header_late;
  assign deadline = new_line && line_start_ok && !ring_empty && !header_late && !fits_now;

  // A line four or more rows ahead waits for the four resident rows to be
  // walked, then base jumps to its row.
  assign skip_needed = row >= base + (ROW_BITS + 1)'(4);
  assign jump = deadline && jump_pending && base == retire_limit;

  // groups after the first
  assign more_wait = more_group && (flushing || (line_active && !line_dropping && !slices_ready));
  assign more_send = more_group && line_active && !line_dropping && !more_wait;

  assign group_hold = line_wait || more_wait;
  assign group_send = (line_take && !line_late) || more_send;
  assign header_pop = line_take;
  assign line_end = line_active && (line_take || flush_go || (more_group && group_last && !more_wait));

  // The first step of a walk waits for an empty slot, so that no group of an
  // earlier line can still follow it to the slices.
  assign walk_needed = !ring_empty && base < retire_limit;
  assign walk_open = walk_needed && slices_ready && (position != '0 || slot_empty);

  // choose the slices that step in the next bundle
  // A slice that takes a new step number spends a credit, and slices that
  // take the same new number in one bundle share it.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_take
    logic [SLICES-1:0] not_behind;
    logic [SLICES-1:0] in_lead;
    logic              ahead_ok;
    logic              credit_ok;

    // Compare with every other count, which is shorter than forming the
    // lowest and highest count first.
    for (genvar other = 0; other < SLICES; other++) begin : g_other
      assign not_behind[other] = position[slice] >= position[other];
      assign in_lead[other] = {1'b0, position[slice]} < {1'b0, position[other]} + (STEP_BITS + 1)'(STEP_LEAD);
    end

    assign leading[slice] = &not_behind;
    assign ahead_ok = &in_lead;
    assign credit_ok = !leading[slice] || credits != '0;
    assign step_take[slice] = walk_open && !position[slice][STEP_BITS-1] && slice_free[slice] && !stepped[slice]
                              && ahead_ok && credit_ok;
    assign finished[slice] = position[slice][STEP_BITS-1]
                             || (step_take[slice] && position[slice] == STEP_BITS'(STEPS_PER_WALK - 1));
  end

  assign credit_take = |(step_take & leading);
  assign walk_done = walk_open && &finished;

  // split each slice's count into column group j and depth half m
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_step
    logic [7:0] count;

    assign count = position[slice][7:0];

    always_comb begin
      case (cfg_split)
        2'd0: begin
          step_group[slice] = count[7:1];
          step_depth[slice] = {3'b000, count[0]};
        end
        2'd1: begin
          step_group[slice] = {1'b0, count[7:2]};
          step_depth[slice] = {2'b00, count[1:0]};
        end
        2'd2: begin
          step_group[slice] = {2'b00, count[7:3]};
          step_depth[slice] = {1'b0, count[2:0]};
        end
        default: begin
          step_group[slice] = {3'b000, count[7:4]};
          step_depth[slice] = count[3:0];
        end
      endcase
    end
  end

  assign step_row = base[1];
  assign step_parity = base[0];

  // ring state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_empty <= 1'b1;
      jump_pending <= 1'b0;
    end else begin
      if (flush_done) begin
        ring_empty <= 1'b1;
      end else if (line_take && ring_empty) begin
        ring_empty <= 1'b0;
      end

      if (flush_go || jump || line_take) begin
        jump_pending <= 1'b0;
      end else if (deadline && skip_needed) begin
        jump_pending <= 1'b1;
      end
    end
  end

  // move the ring base
  assign base_load = (line_take && ring_empty) || jump || walk_done;

  vrs_clock_gate u_base_gate (
    .clk     (clk),
    .enable  (base_load || in_reset),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if ((line_take && ring_empty) || jump) begin
      base <= row;
    end else begin
      base <= base + 1'b1;
    end
  end

  // move the retire limit
  assign limit_load = flush_go || (line_take && !line_late) || jump || (deadline && !jump_pending);

  vrs_clock_gate u_limit_gate (
    .clk     (clk),
    .enable  (limit_load || in_reset),
    .scan_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_limit <= '0;
    end else if (flush_go) begin
      retire_limit <= base + (ROW_BITS + 1)'(4);
    end else if ((line_take && !line_late) || jump) begin
      retire_limit <= row;
    end else if (skip_needed) begin
      retire_limit <= base + (ROW_BITS + 1)'(4);
    end else begin
      retire_limit <= row;
    end
  end

  // flags for the head of the header queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_late <= 1'b0;
      header_fits <= 1'b0;
      header_fresh <= 1'b0;
    end else begin
      header_late <= row < retire_limit;
      header_fits <= row <= base + (ROW_BITS + 1)'(2);
      header_fresh <= header_valid && !header_pop;
    end
  end

  // line in progress at the decision stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      line_dropping <= 1'b0;
    end else if (line_take) begin
      line_active <= !group_last;
      line_dropping <= line_late;
    end else if (flush_go || (more_group && group_last && !more_wait)) begin
      line_active <= 1'b0;
      line_dropping <= 1'b0;
    end
  end

  // flush walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else if (flush_go) begin
      flushing <= 1'b1;
    end else if (flush_done) begin
      flushing <= 1'b0;
    end
  end

  assign flush_busy = flush_after != '0 || flushing;

  // Count the lines between the deskew unit and the decision stage, and mark each place among them where
  // a requested flush waits: bit k is set when a flush must hold back the k youngest lines. A write puts
  // its flush behind every line counted after this cycle, each write a flush of its own, and the flush is
  // due once every older line is taken. A line dropped before its first set leaves the count a cycle
  // late, in the cycle in which the next line's markers may pop, so it is the youngest line but the one
  // that opens then, and the flushes on either side of it meet.
  assign lines_upstream_next = lines_upstream + LINE_COUNT_BITS'(line_opened) - LINE_COUNT_BITS'(line_take)
                               - LINE_COUNT_BITS'(line_discarded);
  assign flush_places = {1'b0, flush_after};
  assign flush_due = flush_places[lines_upstream];

  always_comb begin
    flush_after_next = flush_after;
    for (int slot = 0; slot < LINE_SLOTS; slot++) begin
      if (flush_go && lines_upstream == LINE_COUNT_BITS'(slot)) begin
        flush_after_next[slot] = 1'b0;
      end
    end
    case ({line_opened, line_discarded})
      2'b10: flush_after_next = flush_after_next << 1;
      2'b01: flush_after_next = {1'b0, flush_after_next[LINE_SLOTS-1:2], flush_after_next[1] || flush_after_next[0]};
      2'b11: flush_after_next = {flush_after_next[LINE_SLOTS-1:2], flush_after_next[1] || flush_after_next[0], 1'b0};
      default: ;
    endcase
    if (flush_start) begin
      flush_after_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_upstream <= '0;
      flush_after <= '0;
    end else begin
      lines_upstream <= lines_upstream_next;
      flush_after <= flush_after_next;
    end
  end

  // count each slice's steps
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_position
    logic position_clk;

    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (walk_done || step_take[slice] || in_reset),
      .scan_en (scan_en),
      .gclk    (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        position[slice] <= '0;
      end else if (walk_done) begin
        position[slice] <= '0;
      end else begin
        position[slice] <= position[slice] + 1'b1;
      end
    end
  end

  // space the steps and count credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepped <= '0;
      credits <= CREDIT_BITS'(CREDIT_STEPS);
    end else begin
      stepped <= step_take;
      credits <= credits - CREDIT_BITS'(credit_take) + CREDIT_BITS'(credit_return);
    end
  end

  // events for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_late_line <= 1'b0;
      ev_row_retired <= 1'b0;
    end else begin
      ev_late_line <= line_late;
      ev_row_retired <= walk_done;
    end
  end

  // Clock the skipped-row count only on a jump and on the cycle after, which
  // clears it. Between jumps it stays zero.
  assign skipped_load = jump || ev_skipped_rows != '0;

  vrs_clock_gate u_skipped_gate (
    .clk     (clk),
    .enable  (skipped_load || in_reset),
    .scan_en (scan_en),
    .gclk    (skipped_clk)
  );

  always_ff @(posedge skipped_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_skipped_rows <= '0;
    end else begin
      ev_skipped_rows <= jump ? ROW_BITS'(row - base) : '0;
    end
  end

  // simulation checks
  // The checks read registers only, directly or through a function, so that
  // they sample the state of the edge they check. An underflow of the credits
  // wraps above the pool, so one range check covers both ends.
  function automatic logic [STEP_BITS-1:0] step_spread(input logic [SLICES-1:0][STEP_BITS-1:0] count);
    logic [STEP_BITS-1:0] low;
    logic [STEP_BITS-1:0] high;

    low = count[0];
    high = count[0];
    for (int slice = 1; slice < SLICES; slice++) begin
      low = count[slice] < low ? count[slice] : low;
      high = count[slice] > high ? count[slice] : high;
    end
    return high - low;
  endfunction

  lead_bound : assert property (@(posedge clk) disable iff (!rst_n) step_spread(position) <= STEP_BITS'(STEP_LEAD));
  credit_range : assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_BITS'(CREDIT_STEPS));
  walk_idle : assert property (@(posedge clk) disable iff (!rst_n) (!ring_empty && base < retire_limit) || position == '0);
  limit_above_base : assert property (@(posedge clk) disable iff (!rst_n) ring_empty || retire_limit >= base);
  lines_in_range : assert property (@(posedge clk) disable iff (!rst_n) lines_upstream != '1);
  flush_in_range : assert property (@(posedge clk) disable iff (!rst_n) (flush_after >> lines_upstream) <= LINE_SLOTS'(1));

endmodule
