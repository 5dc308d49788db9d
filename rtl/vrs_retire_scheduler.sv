// Ring and retire scheduler

module vrs_retire_scheduler
  import vrs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 cfg_split,
  input  logic                       flush_start,
  input  logic                       slices_ready,
  input  logic                       credit_return,
  input  logic                       group_valid,
  input  logic                       group_first,
  input  logic                       group_last,
  input  logic                       header_valid,
  input  logic [ROW_BITS-1:0]        header_row,
  input  logic                       line_torn,
  input  logic                       groups_upstream,
  output logic                       group_hold,
  output logic                       group_send,
  output logic                       header_pop,
  output logic                       line_end,
  output logic                       step_valid,
  output logic [COLUMN_BITS-1:0]     step_col,
  output logic [BANKS-1:0]           step_bank_en,
  output logic                       step_row_bit,
  output logic [DEPTH_HALF_BITS-1:0] step_depth,
  output logic                       flush_busy,
  output logic                       ring_empty,
  output logic                       ev_late_line,
  output logic                       ev_row_retired,
  output logic [ROW_BITS-1:0]        ev_skipped_rows
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_FIFO_BEATS) + 1;

  // Rows carry one extra bit so that base + 4 never wraps.
  logic [ROW_BITS:0]      base;
  logic [ROW_BITS:0]      retire_limit;
  logic [7:0]             step_count;
  logic [CREDIT_BITS-1:0] credits;
  logic                   last_step;
  logic                   flush_request;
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
  logic                   walk_needed;
  logic                   row_done;
  logic [3:0]             walk_column;
  logic [6:0]             walk_group;

  assign row = {1'b0, header_row};

  // classify the group at the decision stage
  assign new_line = group_valid && group_first;
  assign more_group = group_valid && !group_first;
  assign line_over = !line_active || new_line || (line_torn && !groups_upstream);

  assign flush_go = flush_request && !flushing && line_over;
  assign flush_done = flushing && (ring_empty || base == retire_limit);

  // The late and fits flags are a cycle old. Neither can turn wrong while the
  // head stays, because base and the retire limit only grow, and a stale
  // "does not fit" costs one wait cycle at a deadline. A line that must skip
  // rows waits for its jump even when it would fit earlier.
  assign line_start_ok = header_valid && header_fresh && !flush_request && !flushing && slices_ready;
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

  // walk steps take idle bundle slots only
  assign walk_needed = !ring_empty && base < retire_limit;
  assign step_valid = walk_needed && credits >= CREDIT_BITS'(2) && !last_step && slices_ready && !group_send;
  assign row_done = step_valid && step_count == 8'hFF;

  // split the step count into column group j and depth pair m
  always_comb begin
    case (cfg_split)
      2'd0: begin
        walk_group = step_count[7:1];
        walk_column = {3'b000, step_count[0]};
      end
      2'd1: begin
        walk_group = {1'b0, step_count[7:2]};
        walk_column = {2'b00, step_count[1:0]};
      end
      2'd2: begin
        walk_group = {2'b00, step_count[7:3]};
        walk_column = {1'b0, step_count[2:0]};
      end
      default: begin
        walk_group = {3'b000, step_count[7:4]};
        walk_column = step_count[3:0];
      end
    endcase
  end

  assign step_col = {3'b000, walk_group, 2'b00};
  assign step_depth = walk_column;
  assign step_row_bit = base[1];
  assign step_bank_en = base[0] ? 4'b1100 : 4'b0011;

  // ring state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_empty <= 1'b1;
      base <= '0;
      retire_limit <= '0;
      jump_pending <= 1'b0;
    end else begin
      if (flush_done) begin
        ring_empty <= 1'b1;
      end else if (line_take && ring_empty) begin
        ring_empty <= 1'b0;
      end

      if (line_take && ring_empty) begin
        base <= row;
      end else if (jump) begin
        base <= row;
      end else if (row_done) begin
        base <= base + 1'b1;
      end

      if (flush_go) begin
        retire_limit <= base + (ROW_BITS + 1)'(4);
      end else if (line_take && !line_late) begin
        retire_limit <= row;
      end else if (jump) begin
        retire_limit <= row;
      end else if (deadline && !jump_pending && skip_needed) begin
        retire_limit <= base + (ROW_BITS + 1)'(4);
      end else if (deadline && !jump_pending) begin
        retire_limit <= row;
      end

      if (flush_go || jump || line_take) begin
        jump_pending <= 1'b0;
      end else if (deadline && skip_needed) begin
        jump_pending <= 1'b1;
      end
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

  // flush request and walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      flushing <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_request <= 1'b1;
      end else if (flush_go) begin
        flush_request <= 1'b0;
      end

      if (flush_go) begin
        flushing <= 1'b1;
      end else if (flush_done) begin
        flushing <= 1'b0;
      end
    end
  end

  assign flush_busy = flush_request || flushing;

  // walk position, spacing and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= 8'h0;
      last_step <= 1'b0;
      credits <= CREDIT_BITS'(OUTPUT_FIFO_BEATS);
    end else begin
      if (step_valid) begin
        step_count <= step_count + 8'h1;
      end
      last_step <= step_valid;
      credits <= credits - (step_valid ? CREDIT_BITS'(2) : CREDIT_BITS'(0)) + (credit_return ? CREDIT_BITS'(1) : CREDIT_BITS'(0));
    end
  end

  // events for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_late_line <= 1'b0;
      ev_row_retired <= 1'b0;
      ev_skipped_rows <= '0;
    end else begin
      ev_late_line <= line_late;
      ev_row_retired <= row_done;
      ev_skipped_rows <= jump ? ROW_BITS'(row - base) : '0;
    end
  end

  // simulation checks
  credit_range : assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_BITS'(OUTPUT_FIFO_BEATS));
  steps_apart : assert property (@(posedge clk) disable iff (!rst_n) !(step_valid && last_step));
  step_or_group : assert property (@(posedge clk) disable iff (!rst_n) !(step_valid && group_send));
  limit_above_base : assert property (@(posedge clk) disable iff (!rst_n) ring_empty || retire_limit >= base);

endmodule
