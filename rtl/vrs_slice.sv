// Grid slice

module vrs_slice
  import vrs_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic [1:0]                             slice_id,
  input  logic                                   bc_valid,
  input  logic                                   bc_pair,
  input  logic                                   bc_step_valid,
  input  logic [STEP_GROUP_BITS-1:0]             bc_step_group,
  input  logic [DEPTH_HALF_BITS-1:0]             bc_step_depth,
  input  logic                                   bc_step_row,
  input  logic                                   bc_step_parity,
  input  logic [COLUMN_BITS-1:0]                 bc_col,
  input  logic [PIXELS_PER_CYCLE*PIXEL_BITS-1:0] bc_value,
  input  logic [PIXELS_PER_CYCLE*2-1:0]          bc_dcol,
  input  logic [PIXELS_PER_CYCLE*8-1:0]          bc_frac,
  input  logic [BANKS-1:0]                       bc_bank_en,
  input  logic [BANKS-1:0]                       bc_bank_row,
  input  logic [BANKS*DEPTH_HALF_BITS-1:0]       bc_bank_depth,
  input  logic [BANKS*BANK_WEIGHT_BITS-1:0]      bc_bank_weight,
  input  logic [1:0]                             cfg_split,
  output logic                                   ret_valid,
  output logic [RECORD_BITS-1:0]                 ret_rec0,
  output logic [RECORD_BITS-1:0]                 ret_rec1,
  output logic                                   sts_ready,
  output logic                                   sts_saturate,
  input  logic                                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                             scan_out
);

  localparam int P = PIXELS_PER_CYCLE;

  // column groups of four (Nu / 4) at split 0
  localparam int COLUMN_GROUPS = 128;

  // e0: bundle input register
  logic                                in_valid;
  logic                                in_pair;
  logic                                in_step_valid;
  logic [STEP_GROUP_BITS-1:0]          in_step_group;
  logic [DEPTH_HALF_BITS-1:0]          in_step_depth;
  logic                                in_step_row;
  logic                                in_step_parity;
  logic [COLUMN_BITS-1:0]              in_col;
  logic [P*PIXEL_BITS-1:0]             in_value;
  logic [P*2-1:0]                      in_dcol;
  logic [P*8-1:0]                      in_frac;
  logic [BANKS-1:0]                    in_bank_en;
  logic [BANKS-1:0]                    in_bank_row;
  logic [BANKS*DEPTH_HALF_BITS-1:0]    in_bank_depth;
  logic [BANKS*BANK_WEIGHT_BITS-1:0]   in_bank_weight;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_pair <= 1'b0;
      in_step_valid <= 1'b0;
      in_step_group <= '0;
      in_step_depth <= '0;
      in_step_row <= 1'b0;
      in_step_parity <= 1'b0;
      in_col <= '0;
      in_value <= '0;
      in_dcol <= '0;
      in_frac <= '0;
      in_bank_en <= '0;
      in_bank_row <= '0;
      in_bank_depth <= '0;
      in_bank_weight <= '0;
    end else begin
      in_valid <= bc_valid;
      in_pair <= bc_pair;
      in_step_valid <= bc_step_valid;
      in_step_group <= bc_step_group;
      in_step_depth <= bc_step_depth;
      in_step_row <= bc_step_row;
      in_step_parity <= bc_step_parity;
      in_col <= bc_col;
      in_value <= bc_value;
      in_dcol <= bc_dcol;
      in_frac <= bc_frac;
      in_bank_en <= bc_bank_en;
      in_bank_row <= bc_bank_row;
      in_bank_depth <= bc_bank_depth;
      in_bank_weight <= bc_bank_weight;
    end
  end

  // post-reset clear of all four banks
  logic                      ready;
  logic                      in_ready;
  logic [BANK_ADDR_BITS-1:0] clear_addr;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      clear_addr <= '0;
    end else if (!ready) begin
      clear_addr <= clear_addr + 1'b1;
      ready <= &clear_addr;
    end
  end

  // Take a bundle only if sts_ready was high while it stood at the port. The weight unit
  // sends none before, and one that comes anyway must not disturb the clear.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready;
    end
  end

  property no_bundle_in_clear;
    @(posedge core_clk) disable iff (!core_rst_n)
      (in_valid || in_step_valid) |-> in_ready;
  endproperty

  assert property (no_bundle_in_clear);

  // select the column of this slice
  logic [1:0]             offset;
  logic [COLUMN_BITS-2:0] column_quarter;
  logic                   in_range;

  assign offset = slice_id - in_col[1:0];
  assign column_quarter = {1'b0, in_col[COLUMN_BITS-1:2]} + (COLUMN_BITS - 1)'(slice_id < in_col[1:0]);
  assign in_range = column_quarter < ((COLUMN_BITS - 1)'(COLUMN_GROUPS) >> cfg_split);

  // column sums
  logic [SUM_BITS-1:0]      pixel_sum;
  logic [WEIGHT_SUM_BITS:0] weight_sum;
  logic                     touched;

  vrs_column_sum u_column_sum (
    .offset        (offset),
    .value         (in_value),
    .column_offset (in_dcol),
    .fraction      (in_frac),
    .pixel_sum     (pixel_sum),
    .weight_sum    (weight_sum),
    .touched       (touched)
  );

  // e1: column sums
  logic                     sums_clk;
  logic [SUM_BITS-1:0]      pixel_sum1;
  logic [WEIGHT_SUM_BITS:0] weight_sum1;

  vrs_clock_gate u_sums_gate (
    .clk     (core_clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (sums_clk)
  );

  always_ff @(posedge sums_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pixel_sum1 <= '0;
      weight_sum1 <= '0;
    end else begin
      pixel_sum1 <= pixel_sum;
      weight_sum1 <= weight_sum;
    end
  end

  // decide which banks work
  // A pair second reads nothing. Its addend joins the merge of the update one bundle ahead.
  logic             update_read;
  logic             pair_second;
  logic             step;
  logic [BANKS-1:0] bank_update;
  logic [BANKS-1:0] bank_pair;
  logic [BANKS-1:0] bank_step;

  assign update_read = in_valid & in_ready & touched & in_range & ~in_pair;
  assign pair_second = in_valid & in_ready & in_pair;
  assign step = in_step_valid & in_ready;
  assign bank_update = {BANKS{update_read}} & in_bank_en;
  assign bank_pair = {BANKS{pair_second}} & in_bank_en;
  assign bank_step = {{2{step & in_step_parity}}, {2{step & ~in_step_parity}}};

  // banks
  logic [BANKS-1:0]                  bank_retire_valid;
  logic [BANKS-1:0][RECORD_BITS-1:0] bank_retire_record;
  logic [BANKS-1:0]                  bank_saturate;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [STEP_GROUP_BITS-1:0] group;
    logic                       row;
    logic [DEPTH_HALF_BITS-1:0] depth;
    logic [BANK_ADDR_BITS-1:0]  addr;

    // take the step's record or the update's
    assign group = in_step_valid ? in_step_group : column_quarter[STEP_GROUP_BITS-1:0];
    assign row = in_step_valid ? in_step_row : in_bank_row[b];
    assign depth = in_step_valid ? in_step_depth : in_bank_depth[DEPTH_HALF_BITS*b +: DEPTH_HALF_BITS];

    // form the address {column / 4, row bit, depth / 2} for the split
    always_comb begin
      case (cfg_split)
        2'd0: addr = {group[6:0], row, depth[0]};
        2'd1: addr = {group[5:0], row, depth[1:0]};
        2'd2: addr = {group[4:0], row, depth[2:0]};
        default: addr = {group[3:0], row, depth[3:0]};
      endcase
    end

    vrs_bank u_bank (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .clearing      (~ready),
      .clear_addr    (clear_addr),
      .update        (bank_update[b]),
      .step          (bank_step[b]),
      .pair          (bank_pair[b]),
      .addr          (addr),
      .weight        (in_bank_weight[BANK_WEIGHT_BITS*b +: BANK_WEIGHT_BITS]),
      .pixel_sum     (pixel_sum1),
      .weight_sum    (weight_sum1),
      .retire_valid  (bank_retire_valid[b]),
      .retire_record (bank_retire_record[b]),
      .saturate      (bank_saturate[b])
    );
  end

  // e5: outputs
  logic retire_any;

  assign retire_any = |bank_retire_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ret_valid <= 1'b0;
      sts_saturate <= 1'b0;
    end else begin
      ret_valid <= retire_any;
      sts_saturate <= |bank_saturate;
    end
  end

  logic output_clk;

  vrs_clock_gate u_output_gate (
    .clk     (core_clk),
    .enable  (retire_any),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // pick the retiring row's bank for each depth parity
  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ret_rec0 <= '0;
      ret_rec1 <= '0;
    end else begin
      ret_rec0 <= ({RECORD_BITS{bank_retire_valid[0]}} & bank_retire_record[0])
                | ({RECORD_BITS{bank_retire_valid[2]}} & bank_retire_record[2]);
      ret_rec1 <= ({RECORD_BITS{bank_retire_valid[1]}} & bank_retire_record[1])
                | ({RECORD_BITS{bank_retire_valid[3]}} & bank_retire_record[3]);
    end
  end

  assign sts_ready = ready;

  // Scan chains are stitched after synthesis, so scan_out stays low until then.
  assign scan_out = '0;

  // check what the weight unit guarantees
  property update_or_step;
    @(posedge core_clk) disable iff (!core_rst_n)
      !(update_read && in_bank_en != '0 && step);
  endproperty

  assert property (update_or_step);

  property pair_after_update;
    @(posedge core_clk) disable iff (!core_rst_n)
      pair_second |-> touched && in_range && $past(update_read && in_bank_en != '0)
                      && $past(column_quarter) == column_quarter;
  endproperty

  assert property (pair_after_update);

  property steps_apart;
    @(posedge core_clk) disable iff (!core_rst_n)
      step |-> !$past(step);
  endproperty

  assert property (steps_apart);

endmodule
