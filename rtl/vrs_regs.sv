// Register port and registers

module vrs_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cfg_enable,
  output logic [1:0]  cfg_split,
  output logic [12:0] cfg_line_pixels,
  output logic [7:0]  cfg_col_step,
  output logic [31:0] cfg_row_origin,
  output logic [15:0] cfg_row_scale,
  output logic [15:0] cfg_depth_center,
  output logic [15:0] cfg_depth_amp,
  output logic [4:0]  cfg_sweep_gain,
  output logic        cfg_sweep_track,
  output logic [3:0]  cfg_lane_invert,
  output logic        flush_start,
  output logic        phase_write,
  output logic        phase_inc_write,
  output logic        phase_offset_write,
  output logic [31:0] write_data,
  input  logic        sts_ready,
  input  logic        sts_sweep_locked,
  input  logic        sts_flushing,
  input  logic        sts_stalled,
  input  logic [3:0]  sts_lane_present,
  input  logic [3:0]  sts_lane_aligned,
  input  logic        sts_ring_empty,
  input  logic [31:0] sweep_phase,
  input  logic [31:0] sweep_phase_inc,
  input  logic [9:0]  sweep_phase_offset,
  input  logic [3:0]  ev_lane_error,
  input  logic        ev_dropped_line,
  input  logic        ev_late_line,
  input  logic [23:0] ev_skipped_rows,
  input  logic [3:0]  ev_saturation,
  input  logic        ev_row_retired,
  input  logic        ev_pixels_in,
  input  logic        ev_stall_cycle
);

  import vrs_pkg::PIXELS_PER_CYCLE;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h04;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_LINE_PIXELS   = 8'h0C;
  localparam logic [7:0] ADDR_COL_STEP      = 8'h10;
  localparam logic [7:0] ADDR_ROW_ORIGIN    = 8'h14;
  localparam logic [7:0] ADDR_ROW_SCALE     = 8'h18;
  localparam logic [7:0] ADDR_DEPTH_CENTER  = 8'h1C;
  localparam logic [7:0] ADDR_DEPTH_AMP     = 8'h20;
  localparam logic [7:0] ADDR_PHASE_INC     = 8'h24;
  localparam logic [7:0] ADDR_PHASE         = 8'h28;
  localparam logic [7:0] ADDR_SWEEP         = 8'h2C;
  localparam logic [7:0] ADDR_LANES         = 8'h30;
  localparam logic [7:0] ADDR_CFG_ERROR     = 8'h34;
  localparam logic [7:0] ADDR_LANE_ERRORS0  = 8'h40;
  localparam logic [7:0] ADDR_DROPPED_LINES = 8'h50;
  localparam logic [7:0] ADDR_LATE_LINES    = 8'h54;
  localparam logic [7:0] ADDR_SKIPPED_ROWS  = 8'h58;
  localparam logic [7:0] ADDR_SATURATIONS   = 8'h5C;
  localparam logic [7:0] ADDR_ROWS_RETIRED  = 8'h60;
  localparam logic [7:0] ADDR_PIXELS_IN     = 8'h64;
  localparam logic [7:0] ADDR_STALL_CYCLES  = 8'h68;
  localparam logic [7:0] ADDR_PHASE_OFFSET  = 8'h74;

  localparam logic [31:0] ID_VALUE = 32'h5652_5301;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_ACCESS,
    PORT_ANSWER,
    PORT_ACK,
    PORT_HOLDOFF
  } port_state_t;

  logic        request_reg;
  logic        write_reg;
  logic [7:0]  addr_reg;
  logic [31:0] wdata_reg;
  port_state_t port_state;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        access_write;

  logic        static_open;
  logic        line_pixels_legal;
  logic        col_step_legal;
  logic        write_ctrl;
  logic        write_static;
  logic        write_line_pixels;
  logic        write_col_step;
  logic        split_blocked;
  logic        static_blocked;
  logic        cfg_error;
  logic        cfg_error_set;

  // Each lane's counter is written on its own gated clock.
  // verilator lint_off MULTIDRIVEN
  logic [15:0] lane_errors [4];
  // verilator lint_on MULTIDRIVEN
  logic [15:0] dropped_lines;
  logic [15:0] late_lines;
  logic [15:0] skipped_rows;
  logic [15:0] saturations;
  logic [31:0] rows_retired;
  logic [31:0] pixels_in;
  logic [31:0] stall_cycles;
  logic [2:0]  saturation_count;
  logic [24:0] skipped_sum;

  // register enables and gated clocks
  logic        in_reset;
  logic        write_row_origin;
  logic        write_row_scale;
  logic        write_depth_center;
  logic        write_depth_amp;
  logic        clear_dropped_lines;
  logic        clear_late_lines;
  logic        clear_skipped_rows;
  logic        clear_saturations;
  logic        clear_rows_retired;
  logic        clear_pixels_in;
  logic        clear_stall_cycles;
  logic        count_dropped_lines;
  logic        count_late_lines;
  logic        read_load;
  logic        answer_load;
  logic        read_data_clk;
  logic        rdata_clk;
  logic        line_pixels_clk;
  logic        col_step_clk;
  logic        row_origin_clk;
  logic        row_scale_clk;
  logic        depth_center_clk;
  logic        depth_amp_clk;
  logic        dropped_lines_clk;
  logic        late_lines_clk;
  logic        skipped_rows_clk;
  logic        saturations_clk;
  logic        rows_retired_clk;
  logic        pixels_in_clk;
  logic        stall_cycles_clk;

  // Open every gate while the reset is asserted. A reset that is low from
  // the start of a simulation has no falling edge, so the flip-flops behind
  // a closed gate would keep their start values.
  assign in_reset = !rst_n;

  // sample the request pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_reg <= 1'b0;
      write_reg <= 1'b0;
      addr_reg <= 8'h0;
      wdata_reg <= 32'h0;
    end else begin
      request_reg <= reg_req;
      write_reg <= reg_write;
      addr_reg <= reg_addr;
      wdata_reg <= reg_wdata;
    end
  end

  // The edge after the ack cycle still sees the request that was just
  // answered in the input registers, so the port skips it before idling.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (request_reg) begin
            port_state <= PORT_ACCESS;
          end
        end
        PORT_ACCESS: port_state <= PORT_ANSWER;
        PORT_ANSWER: port_state <= PORT_ACK;
        PORT_ACK: port_state <= PORT_HOLDOFF;
        default: port_state <= PORT_IDLE;
      endcase
    end
  end

  assign access_write = (port_state == PORT_ACCESS) && write_reg;
  assign write_data = wdata_reg;

  // answer two cycles after taking the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= port_state == PORT_ANSWER;
    end
  end

  // take the read value
  assign read_load = port_state == PORT_ACCESS;

  vrs_clock_gate u_read_data_gate (
    .clk     (clk),
    .enable  (read_load || in_reset),
    .scan_en (scan_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'h0;
    end else begin
      read_data <= write_reg ? 32'h0 : read_value;
    end
  end

  // Clock the read data output only in the answer and ack states. It is zero
  // in every other state, so the cycles it skips would have loaded zero again.
  assign answer_load = port_state == PORT_ANSWER || port_state == PORT_ACK;

  vrs_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (answer_load || in_reset),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'h0;
    end else begin
      reg_rdata <= (port_state == PORT_ANSWER) ? read_data : 32'h0;
    end
  end

  // check configuration writes
  assign static_open = !cfg_enable && sts_ring_empty && !sts_flushing;
  assign line_pixels_legal = (wdata_reg[4:0] == 5'h0) && (wdata_reg[12:5] != 8'h0) && (!wdata_reg[12] || (wdata_reg[11:5] == 7'h0));
  assign col_step_legal = (wdata_reg[7:0] != 8'h0) && (wdata_reg[7:0] <= 8'd128);

  assign write_ctrl = access_write && (addr_reg == ADDR_CTRL);
  assign write_static = access_write && (addr_reg == ADDR_LINE_PIXELS || addr_reg == ADDR_COL_STEP || addr_reg == ADDR_ROW_ORIGIN || addr_reg == ADDR_ROW_SCALE || addr_reg == ADDR_DEPTH_CENTER || addr_reg == ADDR_DEPTH_AMP);
  assign write_line_pixels = access_write && (addr_reg == ADDR_LINE_PIXELS) && static_open && line_pixels_legal;
  assign write_col_step = access_write && (addr_reg == ADDR_COL_STEP) && static_open && col_step_legal;
  assign write_row_origin = access_write && (addr_reg == ADDR_ROW_ORIGIN) && static_open;
  assign write_row_scale = access_write && (addr_reg == ADDR_ROW_SCALE) && static_open;
  assign write_depth_center = access_write && (addr_reg == ADDR_DEPTH_CENTER) && static_open;
  assign write_depth_amp = access_write && (addr_reg == ADDR_DEPTH_AMP) && static_open;

  // A change of SPLIT is refused while the slab may hold data, but the rest
  // of CTRL is still written because ENABLE and FLUSH work at any time.
  assign split_blocked = write_ctrl && !static_open && (wdata_reg[5:4] != cfg_split);
  assign static_blocked = write_static && !static_open;

  assign cfg_error_set = split_blocked || static_blocked || (access_write && static_open && ((addr_reg == ADDR_LINE_PIXELS && !line_pixels_legal) || (addr_reg == ADDR_COL_STEP && !col_step_legal)));

  // write control and narrow fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_split <= 2'd0;
      cfg_sweep_gain <= 5'h0;
      cfg_sweep_track <= 1'b0;
      cfg_lane_invert <= 4'h0;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= wdata_reg[0];
      end
      if (write_ctrl && !split_blocked) begin
        cfg_split <= wdata_reg[5:4];
      end
      if (access_write && addr_reg == ADDR_SWEEP) begin
        cfg_sweep_gain <= wdata_reg[4:0];
        cfg_sweep_track <= wdata_reg[8];
      end
      if (access_write && addr_reg == ADDR_LANES) begin
        cfg_lane_invert <= wdata_reg[3:0];
      end
    end
  end

  // write the line length
  vrs_clock_gate u_line_pixels_gate (
    .clk     (clk),
    .enable  (write_line_pixels || in_reset),
    .scan_en (scan_en),
    .gclk    (line_pixels_clk)
  );

  always_ff @(posedge line_pixels_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_line_pixels <= 13'd1024;
    end else begin
      cfg_line_pixels <= wdata_reg[12:0];
    end
  end

  // write the column step
  vrs_clock_gate u_col_step_gate (
    .clk     (clk),
    .enable  (write_col_step || in_reset),
    .scan_en (scan_en),
    .gclk    (col_step_clk)
  );

  always_ff @(posedge col_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_col_step <= 8'd128;
    end else begin
      cfg_col_step <= wdata_reg[7:0];
    end
  end

  // write the row origin
  vrs_clock_gate u_row_origin_gate (
    .clk     (clk),
    .enable  (write_row_origin || in_reset),
    .scan_en (scan_en),
    .gclk    (row_origin_clk)
  );

  always_ff @(posedge row_origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_row_origin <= 32'h0;
    end else begin
      cfg_row_origin <= wdata_reg;
    end
  end

  // write the row scale
  vrs_clock_gate u_row_scale_gate (
    .clk     (clk),
    .enable  (write_row_scale || in_reset),
    .scan_en (scan_en),
    .gclk    (row_scale_clk)
  );

  always_ff @(posedge row_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_row_scale <= 16'd256;
    end else begin
      cfg_row_scale <= wdata_reg[15:0];
    end
  end

  // write the depth center
  vrs_clock_gate u_depth_center_gate (
    .clk     (clk),
    .enable  (write_depth_center || in_reset),
    .scan_en (scan_en),
    .gclk    (depth_center_clk)
  );

  always_ff @(posedge depth_center_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_depth_center <= 16'h0;
    end else begin
      cfg_depth_center <= wdata_reg[15:0];
    end
  end

  // write the depth amplitude
  vrs_clock_gate u_depth_amp_gate (
    .clk     (clk),
    .enable  (write_depth_amp || in_reset),
    .scan_en (scan_en),
    .gclk    (depth_amp_clk)
  );

  always_ff @(posedge depth_amp_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_depth_amp <= 16'h0;
    end else begin
      cfg_depth_amp <= wdata_reg[15:0];
    end
  end

  assign flush_start = write_ctrl && wdata_reg[1];
  assign phase_write = access_write && (addr_reg == ADDR_PHASE);
  assign phase_inc_write = access_write && (addr_reg == ADDR_PHASE_INC);
  assign phase_offset_write = access_write && (addr_reg == ADDR_PHASE_OFFSET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_error <= 1'b0;
    end else if (cfg_error_set) begin
      cfg_error <= 1'b1;
    end else if (access_write && addr_reg == ADDR_CFG_ERROR && wdata_reg[0]) begin
      cfg_error <= 1'b0;
    end
  end

  // count lane errors
  // A write clears a counter and wins over a count in the same cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_errors
    logic clear;
    logic count;
    logic lane_errors_clk;

    assign clear = access_write && addr_reg == ADDR_LANE_ERRORS0 + 8'(4 * lane);
    assign count = ev_lane_error[lane] && lane_errors[lane] != 16'hFFFF;

    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || count || in_reset),
      .scan_en (scan_en),
      .gclk    (lane_errors_clk)
    );

    always_ff @(posedge lane_errors_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_errors[lane] <= 16'h0;
      end else if (clear) begin
        lane_errors[lane] <= 16'h0;
      end else begin
        lane_errors[lane] <= lane_errors[lane] + 16'd1;
      end
    end
  end

  // count dropped lines
  assign clear_dropped_lines = access_write && addr_reg == ADDR_DROPPED_LINES;
  assign count_dropped_lines = ev_dropped_line && dropped_lines != 16'hFFFF;

  vrs_clock_gate u_dropped_lines_gate (
    .clk     (clk),
    .enable  (clear_dropped_lines || count_dropped_lines || in_reset),
    .scan_en (scan_en),
    .gclk    (dropped_lines_clk)
  );

  always_ff @(posedge dropped_lines_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_lines <= 16'h0;
    end else if (clear_dropped_lines) begin
      dropped_lines <= 16'h0;
    end else begin
      dropped_lines <= dropped_lines + 16'd1;
    end
  end

  // count late lines
  assign clear_late_lines = access_write && addr_reg == ADDR_LATE_LINES;
  assign count_late_lines = ev_late_line && late_lines != 16'hFFFF;

  vrs_clock_gate u_late_lines_gate (
    .clk     (clk),
    .enable  (clear_late_lines || count_late_lines || in_reset),
    .scan_en (scan_en),
    .gclk    (late_lines_clk)
  );

  always_ff @(posedge late_lines_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_lines <= 16'h0;
    end else if (clear_late_lines) begin
      late_lines <= 16'h0;
    end else begin
      late_lines <= late_lines + 16'd1;
    end
  end

  // count skipped rows
  // With no rows skipped the saturating sum equals the count, so the count
  // is clocked only on a clear or a skip.
  assign skipped_sum = {9'h0, skipped_rows} + {1'b0, ev_skipped_rows};
  assign clear_skipped_rows = access_write && addr_reg == ADDR_SKIPPED_ROWS;

  vrs_clock_gate u_skipped_rows_gate (
    .clk     (clk),
    .enable  (clear_skipped_rows || ev_skipped_rows != 24'h0 || in_reset),
    .scan_en (scan_en),
    .gclk    (skipped_rows_clk)
  );

  always_ff @(posedge skipped_rows_clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped_rows <= 16'h0;
    end else if (clear_skipped_rows) begin
      skipped_rows <= 16'h0;
    end else if (skipped_sum[24:16] != 9'h0) begin
      skipped_rows <= 16'hFFFF;
    end else begin
      skipped_rows <= skipped_sum[15:0];
    end
  end

  // count saturations
  // Several slices can saturate in one cycle. With none the sum equals the
  // count, so the count is clocked only on a clear or a saturation.
  assign saturation_count = 3'(ev_saturation[0]) + 3'(ev_saturation[1]) + 3'(ev_saturation[2]) + 3'(ev_saturation[3]);
  assign clear_saturations = access_write && addr_reg == ADDR_SATURATIONS;

  vrs_clock_gate u_saturations_gate (
    .clk     (clk),
    .enable  (clear_saturations || ev_saturation != 4'h0 || in_reset),
    .scan_en (scan_en),
    .gclk    (saturations_clk)
  );

  always_ff @(posedge saturations_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturations <= 16'h0;
    end else if (clear_saturations) begin
      saturations <= 16'h0;
    end else if (saturations > 16'hFFFF - 16'(saturation_count)) begin
      saturations <= 16'hFFFF;
    end else begin
      saturations <= saturations + 16'(saturation_count);
    end
  end

  // count retired rows
  assign clear_rows_retired = access_write && addr_reg == ADDR_ROWS_RETIRED;

  vrs_clock_gate u_rows_retired_gate (
    .clk     (clk),
    .enable  (clear_rows_retired || ev_row_retired || in_reset),
    .scan_en (scan_en),
    .gclk    (rows_retired_clk)
  );

  always_ff @(posedge rows_retired_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_retired <= 32'h0;
    end else if (clear_rows_retired) begin
      rows_retired <= 32'h0;
    end else begin
      rows_retired <= rows_retired + 32'd1;
    end
  end

  // count pixels taken
  assign clear_pixels_in = access_write && addr_reg == ADDR_PIXELS_IN;

  vrs_clock_gate u_pixels_in_gate (
    .clk     (clk),
    .enable  (clear_pixels_in || ev_pixels_in || in_reset),
    .scan_en (scan_en),
    .gclk    (pixels_in_clk)
  );

  always_ff @(posedge pixels_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels_in <= 32'h0;
    end else if (clear_pixels_in) begin
      pixels_in <= 32'h0;
    end else begin
      pixels_in <= pixels_in + 32'(PIXELS_PER_CYCLE);
    end
  end

  // count stall cycles
  assign clear_stall_cycles = access_write && addr_reg == ADDR_STALL_CYCLES;

  vrs_clock_gate u_stall_cycles_gate (
    .clk     (clk),
    .enable  (clear_stall_cycles || ev_stall_cycle || in_reset),
    .scan_en (scan_en),
    .gclk    (stall_cycles_clk)
  );

  always_ff @(posedge stall_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= 32'h0;
    end else if (clear_stall_cycles) begin
      stall_cycles <= 32'h0;
    end else begin
      stall_cycles <= stall_cycles + 32'd1;
    end
  end

  // read multiplexer
  always_comb begin
    case (addr_reg)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {26'h0, cfg_split, 2'b00, sts_flushing, cfg_enable};
      ADDR_STATUS: read_value = {20'h0, sts_lane_aligned, sts_lane_present, sts_stalled, sts_flushing, sts_sweep_locked, sts_ready};
      ADDR_LINE_PIXELS: read_value = {19'h0, cfg_line_pixels};
      ADDR_COL_STEP: read_value = {24'h0, cfg_col_step};
      ADDR_ROW_ORIGIN: read_value = cfg_row_origin;
      ADDR_ROW_SCALE: read_value = {16'h0, cfg_row_scale};
      ADDR_DEPTH_CENTER: read_value = {16'h0, cfg_depth_center};
      ADDR_DEPTH_AMP: read_value = {16'h0, cfg_depth_amp};
      ADDR_PHASE_INC: read_value = sweep_phase_inc;
      ADDR_PHASE: read_value = sweep_phase;
      ADDR_SWEEP: read_value = {23'h0, cfg_sweep_track, 3'b000, cfg_sweep_gain};
      ADDR_LANES: read_value = {28'h0, cfg_lane_invert};
      ADDR_CFG_ERROR: read_value = {31'h0, cfg_error};
      8'h40: read_value = {16'h0, lane_errors[0]};
      8'h44: read_value = {16'h0, lane_errors[1]};
      8'h48: read_value = {16'h0, lane_errors[2]};
      8'h4C: read_value = {16'h0, lane_errors[3]};
      ADDR_DROPPED_LINES: read_value = {16'h0, dropped_lines};
      ADDR_LATE_LINES: read_value = {16'h0, late_lines};
      ADDR_SKIPPED_ROWS: read_value = {16'h0, skipped_rows};
      ADDR_SATURATIONS: read_value = {16'h0, saturations};
      ADDR_ROWS_RETIRED: read_value = rows_retired;
      ADDR_PIXELS_IN: read_value = pixels_in;
      ADDR_STALL_CYCLES: read_value = stall_cycles;
      ADDR_PHASE_OFFSET: read_value = {22'h0, sweep_phase_offset};
      default: read_value = 32'h0;
    endcase
  end

endmodule
