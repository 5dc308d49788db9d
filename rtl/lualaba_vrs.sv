// Volumetric slice resampler

module lualaba_vrs
  import vrs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [39:0] rx_data0,
  input  logic [39:0] rx_data1,
  input  logic [39:0] rx_data2,
  input  logic [39:0] rx_data3,
  output logic [63:0] vox_data,
  output logic        vox_valid,
  input  logic        vox_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [31:0] stage_pos,
  input  logic        sweep_pulse,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int P = PIXELS_PER_CYCLE;

  // clocks and resets
  logic                                  core_clock;
  logic                                  core_reset_n;
  logic [SLICES-1:0]                     slice_rst_n;
  logic [LANES-1:0]                      rx_clk_pin;
  logic [LANES-1:0]                      rx_rst_n_pin;
  logic [LANES-1:0][LANE_WORD_BITS-1:0]  rx_data_pin;
  logic [LANES-1:0]                      rx_clock;
  logic [LANES-1:0]                      rx_reset_n;

  // lanes
  logic [LANES-1:0]                      lane_invert;
  logic [LANES-1:0]                      lane_aligned_rx;
  logic [LANES-1:0]                      lane_aligned;
  logic [LANES-1:0]                      lane_wr_valid;
  logic [LANES-1:0][BUFFER_WORD_BITS-1:0] lane_wr_word;
  logic [LANES-1:0]                      lane_valid;
  logic [LANES-1:0][BUFFER_WORD_BITS-1:0] lane_word;
  logic [LANES-1:0][4:0]                 lane_count;
  logic [LANES-1:0]                      lane_reset;
  logic [LANES-1:0]                      lane_pop;

  // deskew and unpack
  logic [8:0]                            line_words;
  logic                                  set_valid;
  logic [127:0]                          set_data;
  logic                                  set_first;
  logic                                  set_last;
  logic                                  set_ready;
  logic                                  line_start;
  logic                                  event_dropped;
  logic [LANES-1:0]                      event_lane_error;
  logic                                  px_valid;
  logic [P*PIXEL_BITS-1:0]               px_value;
  logic                                  px_first;
  logic                                  px_last;
  logic [COLUMN_BITS-1:0]                px_x;
  logic                                  px_ready;

  // sweep
  logic [31:0]                           phase;
  logic [31:0]                           phase_inc;
  logic [9:0]                            phase_offset;
  logic                                  phase_offset_write;
  logic                                  sweep_locked;
  logic                                  tag_valid;
  logic [31:0]                           tag_stage;
  logic [12:0]                           tag_depth;

  // weight unit and bundle
  logic [SLICES-1:0]                             bc_valid;
  logic [SLICES-1:0]                             bc_pair;
  logic [SLICES-1:0]                             bc_step_valid;
  logic [SLICES-1:0][STEP_GROUP_BITS-1:0]        bc_step_group;
  logic [SLICES-1:0][DEPTH_HALF_BITS-1:0]        bc_step_depth;
  logic [SLICES-1:0]                             bc_step_row;
  logic [SLICES-1:0]                             bc_step_parity;
  logic [SLICES-1:0][COLUMN_BITS-1:0]            bc_col;
  logic [SLICES-1:0][P*PIXEL_BITS-1:0]           bc_value;
  logic [SLICES-1:0][P*2-1:0]                    bc_dcol;
  logic [SLICES-1:0][P*8-1:0]                    bc_frac;
  logic [SLICES-1:0][BANKS-1:0]                  bc_bank_en;
  logic [SLICES-1:0][BANKS-1:0]                  bc_bank_row;
  logic [SLICES-1:0][BANKS*DEPTH_HALF_BITS-1:0]  bc_bank_depth;
  logic [SLICES-1:0][BANKS*BANK_WEIGHT_BITS-1:0] bc_bank_weight;
  logic                                  flush_busy;
  logic                                  ring_empty;
  logic                                  stalled;
  logic                                  ev_late_line;
  logic                                  ev_row_retired;
  logic [ROW_BITS-1:0]                   ev_skipped_rows;
  logic                                  ev_pixels_in;
  logic                                  ev_stall_cycle;

  // slices and normalizer
  logic [SLICES-1:0]                     ret_valid;
  logic [SLICES-1:0][RECORD_BITS-1:0]    ret_rec0;
  logic [SLICES-1:0][RECORD_BITS-1:0]    ret_rec1;
  logic [SLICES-1:0]                     sts_ready;
  logic [SLICES-1:0]                     sts_saturate;
  logic                                  slices_ready;
  logic                                  credit_return;
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES:0][7:0]                  slice_scan;
  // verilator lint_on UNUSEDSIGNAL

  // configuration
  logic                                  cfg_enable;
  logic [1:0]                            cfg_split;
  logic [12:0]                           cfg_line_pixels;
  logic [7:0]                            cfg_col_step;
  logic [31:0]                           cfg_row_origin;
  logic [15:0]                           cfg_row_scale;
  logic [15:0]                           cfg_depth_center;
  logic [15:0]                           cfg_depth_amp;
  logic [4:0]                            cfg_sweep_gain;
  logic                                  cfg_sweep_track;
  logic [LANES-1:0]                      cfg_lane_invert;
  logic                                  flush_start;
  logic                                  phase_write;
  logic                                  phase_inc_write;
  logic [31:0]                           write_data;

  // core clock root and reset
  vrs_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  vrs_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // One flop a slice re-times the core reset at the slice's pins. It has no
  // reset of its own, so assertion reaches the slice one edge late.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    (* keep = "true" *) logic slice_reset_reg;

    always_ff @(posedge core_clock) begin
      slice_reset_reg <= core_reset_n;
    end

    assign slice_rst_n[slice] = test_mode ? core_rst_n : slice_reset_reg;
  end

  // lane pins as arrays
  assign rx_clk_pin = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n_pin = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data_pin = {rx_data3, rx_data2, rx_data1, rx_data0};

  // lane receivers and elastic buffers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vrs_clock_mux u_rx_clock_mux (
      .clk0    (rx_clk_pin[lane]),
      .clk1    (scan_clk),
      .select  (test_mode),
      .clk_out (rx_clock[lane])
    );

    vrs_reset_sync u_rx_reset_sync (
      .clk       (rx_clock[lane]),
      .rst_n_in  (rx_rst_n_pin[lane]),
      .test_mode (test_mode),
      .rst_n_out (rx_reset_n[lane])
    );

    logic       invert_synced;
    logic [1:0] invert_count;
    logic       invert_held;

    vrs_sync u_invert_sync (
      .clk   (rx_clock[lane]),
      .rst_n (rx_reset_n[lane]),
      .d     (cfg_lane_invert[lane]),
      .q     (invert_synced)
    );

    // Take LANES.INVERT in the third cycle after the lane reset and hold it until the next. A core
    // reset alone clears the register, and a running receiver must keep its polarity.
    always_ff @(posedge rx_clock[lane] or negedge rx_reset_n[lane]) begin
      if (!rx_reset_n[lane]) begin
        invert_count <= 2'd0;
        invert_held <= 1'b0;
      end else if (invert_count != 2'd3) begin
        invert_count <= invert_count + 2'd1;
        invert_held <= invert_synced;
      end
    end

    assign lane_invert[lane] = invert_held;

    vrs_lane_rx u_lane_rx (
      .rx_clk   (rx_clock[lane]),
      .rx_rst_n (rx_reset_n[lane]),
      .invert   (lane_invert[lane]),
      .rx_data  (rx_data_pin[lane]),
      .wr_valid (lane_wr_valid[lane]),
      .wr_word  (lane_wr_word[lane]),
      .aligned  (lane_aligned_rx[lane])
    );

    vrs_sync u_aligned_sync (
      .clk   (core_clock),
      .rst_n (core_reset_n),
      .d     (lane_aligned_rx[lane]),
      .q     (lane_aligned[lane])
    );

    vrs_elastic_buffer u_buffer (
      .rx_clk          (rx_clock[lane]),
      .rx_rst_n        (rx_rst_n_pin[lane]),
      .core_clk        (core_clock),
      .core_rst_n      (core_rst_n),
      .core_rst_sync_n (core_reset_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .wr_valid        (lane_wr_valid[lane]),
      .wr_word         (lane_wr_word[lane]),
      .rd_pop          (lane_pop[lane]),
      .rd_valid        (lane_valid[lane]),
      .rd_word         (lane_word[lane]),
      .rd_count        (lane_count[lane]),
      .lane_reset      (lane_reset[lane])
    );
  end

  // words per lane and line, 3 * LINE_PIXELS / 32
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      line_words <= 9'h0;
    end else begin
      line_words <= {cfg_line_pixels[12:5], 1'b0} + {1'b0, cfg_line_pixels[12:5]};
    end
  end

  // all slices have cleared their banks
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= &sts_ready;
    end
  end

  vrs_deskew u_deskew (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lines_enable     (cfg_enable && slices_ready),
    .line_words       (line_words),
    .lane_valid       (lane_valid),
    .lane_word        (lane_word),
    .lane_count       (lane_count),
    .lane_reset       (lane_reset),
    .lane_pop         (lane_pop),
    .set_valid        (set_valid),
    .set_data         (set_data),
    .set_first        (set_first),
    .set_last         (set_last),
    .set_ready        (set_ready),
    .line_start       (line_start),
    .event_dropped    (event_dropped),
    .event_lane_error (event_lane_error)
  );

  vrs_unpack u_unpack (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .line_pixels (cfg_line_pixels),
    .set_valid   (set_valid),
    .set_data    (set_data),
    .set_first   (set_first),
    .set_last    (set_last),
    .set_ready   (set_ready),
    .px_valid    (px_valid),
    .px_value    (px_value),
    .px_first    (px_first),
    .px_last     (px_last),
    .px_x        (px_x),
    .px_ready    (px_ready)
  );

  vrs_sweep u_sweep (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .sweep_pulse      (sweep_pulse),
    .stage_pos        (stage_pos),
    .line_start       (line_start),
    .cfg_track        (cfg_sweep_track),
    .cfg_gain         (cfg_sweep_gain),
    .cfg_split        (cfg_split),
    .cfg_depth_center (cfg_depth_center),
    .cfg_depth_amp    (cfg_depth_amp),
    .phase_write      (phase_write),
    .phase_inc_write  (phase_inc_write),
    .phase_offset_write (phase_offset_write),
    .write_data       (write_data),
    .phase            (phase),
    .phase_inc        (phase_inc),
    .phase_offset     (phase_offset),
    .locked           (sweep_locked),
    .tag_valid        (tag_valid),
    .tag_stage        (tag_stage),
    .tag_depth        (tag_depth)
  );

  vrs_weight u_weight (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .cfg_split       (cfg_split),
    .cfg_col_step    (cfg_col_step),
    .cfg_row_origin  (cfg_row_origin),
    .cfg_row_scale   (cfg_row_scale),
    .flush_start     (flush_start),
    .line_start      (line_start),
    .line_dropped    (event_dropped),
    .set_valid       (set_valid),
    .set_ready       (set_ready),
    .set_first       (set_first),
    .set_last        (set_last),
    .tag_valid       (tag_valid),
    .tag_stage       (tag_stage),
    .tag_depth       (tag_depth),
    .px_valid        (px_valid),
    .px_value        (px_value),
    .px_first        (px_first),
    .px_last         (px_last),
    .px_x            (px_x),
    .px_ready        (px_ready),
    .slices_ready    (slices_ready),
    .credit_return   (credit_return),
    .bc_valid        (bc_valid),
    .bc_pair         (bc_pair),
    .bc_step_valid   (bc_step_valid),
    .bc_step_group   (bc_step_group),
    .bc_step_depth   (bc_step_depth),
    .bc_step_row     (bc_step_row),
    .bc_step_parity  (bc_step_parity),
    .bc_col          (bc_col),
    .bc_value        (bc_value),
    .bc_dcol         (bc_dcol),
    .bc_frac         (bc_frac),
    .bc_bank_en      (bc_bank_en),
    .bc_bank_row     (bc_bank_row),
    .bc_bank_depth   (bc_bank_depth),
    .bc_bank_weight  (bc_bank_weight),
    .flush_busy      (flush_busy),
    .ring_empty      (ring_empty),
    .stalled         (stalled),
    .ev_late_line    (ev_late_line),
    .ev_row_retired  (ev_row_retired),
    .ev_skipped_rows (ev_skipped_rows),
    .ev_pixels_in    (ev_pixels_in),
    .ev_stall_cycle  (ev_stall_cycle)
  );

  // Scan chains are stitched after synthesis. Until then they pass through
  // the slices in order and scan_out stays low.
  assign slice_scan[0] = scan_in;
  assign scan_out = '0;

  vrs_slice u_slice0 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_rst_n[0]),
    .slice_id       (2'd0),
    .bc_valid       (bc_valid[0]),
    .bc_pair        (bc_pair[0]),
    .bc_step_valid  (bc_step_valid[0]),
    .bc_step_group  (bc_step_group[0]),
    .bc_step_depth  (bc_step_depth[0]),
    .bc_step_row    (bc_step_row[0]),
    .bc_step_parity (bc_step_parity[0]),
    .bc_col         (bc_col[0]),
    .bc_value       (bc_value[0]),
    .bc_dcol        (bc_dcol[0]),
    .bc_frac        (bc_frac[0]),
    .bc_bank_en     (bc_bank_en[0]),
    .bc_bank_row    (bc_bank_row[0]),
    .bc_bank_depth  (bc_bank_depth[0]),
    .bc_bank_weight (bc_bank_weight[0]),
    .cfg_split      (cfg_split),
    .ret_valid      (ret_valid[0]),
    .ret_rec0       (ret_rec0[0]),
    .ret_rec1       (ret_rec1[0]),
    .sts_ready      (sts_ready[0]),
    .sts_saturate   (sts_saturate[0]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[0]),
    .scan_out       (slice_scan[1])
  );

  vrs_slice u_slice1 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_rst_n[1]),
    .slice_id       (2'd1),
    .bc_valid       (bc_valid[1]),
    .bc_pair        (bc_pair[1]),
    .bc_step_valid  (bc_step_valid[1]),
    .bc_step_group  (bc_step_group[1]),
    .bc_step_depth  (bc_step_depth[1]),
    .bc_step_row    (bc_step_row[1]),
    .bc_step_parity (bc_step_parity[1]),
    .bc_col         (bc_col[1]),
    .bc_value       (bc_value[1]),
    .bc_dcol        (bc_dcol[1]),
    .bc_frac        (bc_frac[1]),
    .bc_bank_en     (bc_bank_en[1]),
    .bc_bank_row    (bc_bank_row[1]),
    .bc_bank_depth  (bc_bank_depth[1]),
    .bc_bank_weight (bc_bank_weight[1]),
    .cfg_split      (cfg_split),
    .ret_valid      (ret_valid[1]),
    .ret_rec0       (ret_rec0[1]),
    .ret_rec1       (ret_rec1[1]),
    .sts_ready      (sts_ready[1]),
    .sts_saturate   (sts_saturate[1]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[1]),
    .scan_out       (slice_scan[2])
  );

  vrs_slice u_slice2 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_rst_n[2]),
    .slice_id       (2'd2),
    .bc_valid       (bc_valid[2]),
    .bc_pair        (bc_pair[2]),
    .bc_step_valid  (bc_step_valid[2]),
    .bc_step_group  (bc_step_group[2]),
    .bc_step_depth  (bc_step_depth[2]),
    .bc_step_row    (bc_step_row[2]),
    .bc_step_parity (bc_step_parity[2]),
    .bc_col         (bc_col[2]),
    .bc_value       (bc_value[2]),
    .bc_dcol        (bc_dcol[2]),
    .bc_frac        (bc_frac[2]),
    .bc_bank_en     (bc_bank_en[2]),
    .bc_bank_row    (bc_bank_row[2]),
    .bc_bank_depth  (bc_bank_depth[2]),
    .bc_bank_weight (bc_bank_weight[2]),
    .cfg_split      (cfg_split),
    .ret_valid      (ret_valid[2]),
    .ret_rec0       (ret_rec0[2]),
    .ret_rec1       (ret_rec1[2]),
    .sts_ready      (sts_ready[2]),
    .sts_saturate   (sts_saturate[2]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[2]),
    .scan_out       (slice_scan[3])
  );

  vrs_slice u_slice3 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_rst_n[3]),
    .slice_id       (2'd3),
    .bc_valid       (bc_valid[3]),
    .bc_pair        (bc_pair[3]),
    .bc_step_valid  (bc_step_valid[3]),
    .bc_step_group  (bc_step_group[3]),
    .bc_step_depth  (bc_step_depth[3]),
    .bc_step_row    (bc_step_row[3]),
    .bc_step_parity (bc_step_parity[3]),
    .bc_col         (bc_col[3]),
    .bc_value       (bc_value[3]),
    .bc_dcol        (bc_dcol[3]),
    .bc_frac        (bc_frac[3]),
    .bc_bank_en     (bc_bank_en[3]),
    .bc_bank_row    (bc_bank_row[3]),
    .bc_bank_depth  (bc_bank_depth[3]),
    .bc_bank_weight (bc_bank_weight[3]),
    .cfg_split      (cfg_split),
    .ret_valid      (ret_valid[3]),
    .ret_rec0       (ret_rec0[3]),
    .ret_rec1       (ret_rec1[3]),
    .sts_ready      (sts_ready[3]),
    .sts_saturate   (sts_saturate[3]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[3]),
    .scan_out       (slice_scan[4])
  );

  vrs_normalizer u_normalizer (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .ret_valid     (ret_valid),
    .ret_rec0      (ret_rec0),
    .ret_rec1      (ret_rec1),
    .vox_valid     (vox_valid),
    .vox_data      (vox_data),
    .vox_ready     (vox_ready),
    .credit_return (credit_return)
  );

  vrs_regs u_regs (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_split        (cfg_split),
    .cfg_line_pixels  (cfg_line_pixels),
    .cfg_col_step     (cfg_col_step),
    .cfg_row_origin   (cfg_row_origin),
    .cfg_row_scale    (cfg_row_scale),
    .cfg_depth_center (cfg_depth_center),
    .cfg_depth_amp    (cfg_depth_amp),
    .cfg_sweep_gain   (cfg_sweep_gain),
    .cfg_sweep_track  (cfg_sweep_track),
    .cfg_lane_invert  (cfg_lane_invert),
    .flush_start      (flush_start),
    .phase_write      (phase_write),
    .phase_inc_write  (phase_inc_write),
    .phase_offset_write (phase_offset_write),
    .write_data       (write_data),
    .sts_ready        (slices_ready),
    .sts_sweep_locked (sweep_locked),
    .sts_flushing     (flush_busy),
    .sts_stalled      (stalled),
    .sts_lane_present (~lane_reset),
    .sts_lane_aligned (lane_aligned),
    .sts_ring_empty   (ring_empty),
    .sweep_phase      (phase),
    .sweep_phase_inc  (phase_inc),
    .sweep_phase_offset (phase_offset),
    .ev_lane_error    (event_lane_error),
    .ev_dropped_line  (event_dropped),
    .ev_late_line     (ev_late_line),
    .ev_skipped_rows  (ev_skipped_rows),
    .ev_saturation    (sts_saturate),
    .ev_row_retired   (ev_row_retired),
    .ev_pixels_in     (ev_pixels_in),
    .ev_stall_cycle   (ev_stall_cycle)
  );

endmodule
