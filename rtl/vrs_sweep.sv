// Sweep tracker

module vrs_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_pulse,
  input  logic [31:0] stage_pos,
  input  logic        line_start,
  input  logic        cfg_track,
  input  logic [4:0]  cfg_gain,
  input  logic [1:0]  cfg_split,
  input  logic [15:0] cfg_depth_center,
  input  logic [15:0] cfg_depth_amp,
  input  logic        phase_write,
  input  logic        phase_inc_write,
  input  logic        phase_offset_write,
  input  logic [31:0] write_data,
  output logic [31:0] phase,
  output logic [31:0] phase_inc,
  output logic [9:0]  phase_offset,
  output logic        locked,
  output logic        tag_valid,
  output logic [31:0] tag_stage,
  output logic [12:0] tag_depth
);

  logic        pulse_sync;
  logic        pulse_prev;
  logic        pulse;
  logic        track_pulse;
  logic [31:0] correction;
  logic        increment_load;
  logic        increment_clk;
  logic        error_small;
  logic [31:0] stage_reg;

  logic        offset_clk;
  logic [9:0]  lookup_phase;
  logic [7:0]  table_index;
  logic [14:0] table_value;
  logic signed [15:0] sine;
  logic signed [15:0] sine_reg;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [31:0] product;
  logic signed [17:0] depth_offset;
  logic signed [18:0] depth_sum;
  logic [12:0] depth_limit;
  logic [12:0] depth_clamped;

  logic [3:1]  start_delay;
  logic [3:0]  stage_load;
  logic [3:0]  stage_clk;
  logic [31:0] stage_delay [1:3];
  logic        in_reset;

  // Open every gate while the reset is asserted. A reset that is low from
  // the start of a simulation has no falling edge, so the flip-flops behind
  // a closed gate would keep their start values.
  assign in_reset = !rst_n;

  // synchronize the pulse and find its rising edge
  vrs_sync u_pulse_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sweep_pulse),
    .q     (pulse_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_prev <= 1'b0;
    end else begin
      pulse_prev <= pulse_sync;
    end
  end

  assign pulse = pulse_sync & ~pulse_prev;
  assign track_pulse = pulse & cfg_track;

  // phase error and lock test
  assign correction = $signed(phase) >>> cfg_gain;
  assign error_small = (phase[31:24] == 8'h00) || ((phase[31:24] == 8'hFF) && (phase[23:0] != 24'h0));

  // phase accumulator and increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'h0;
    end else if (phase_write) begin
      phase <= write_data;
    end else if (track_pulse) begin
      phase <= phase_inc;
    end else begin
      phase <= phase + phase_inc;
    end
  end

  // gate the increment on a write or a tracked pulse
  // The write strobe is decoded from the register unit's registers, not this
  // unit's, and has no earlier form without new registers.
  assign increment_load = phase_inc_write || track_pulse;

  vrs_clock_gate u_increment_gate (
    .clk     (clk),
    .enable  (increment_load || in_reset),
    .scan_en (scan_en),
    .gclk    (increment_clk)
  );

  always_ff @(posedge increment_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_inc <= 32'h0;
    end else if (phase_inc_write) begin
      phase_inc <= write_data;
    end else begin
      phase_inc <= phase_inc - correction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (!cfg_track) begin
      locked <= 1'b0;
    end else if (pulse) begin
      locked <= error_small;
    end
  end

  // stage position port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_reg <= 32'h0;
    end else begin
      stage_reg <= stage_pos;
    end
  end

  // phase offset of the lookup, in 1/1024 of a sweep period, on a clock
  // gated by its write strobe
  vrs_clock_gate u_offset_gate (
    .clk     (clk),
    .enable  (phase_offset_write || in_reset),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_offset <= 10'h0;
    end else begin
      phase_offset <= write_data[9:0];
    end
  end

  // look up the quadrant sine of the running phase plus the offset
  assign lookup_phase = phase[31:22] + phase_offset;
  assign table_index = lookup_phase[8] ? ~lookup_phase[7:0] : lookup_phase[7:0];

  vrs_sine_table u_table (
    .index (table_index),
    .value (table_value)
  );

  assign sine = lookup_phase[9] ? -$signed({1'b0, table_value}) : $signed({1'b0, table_value});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_reg <= 16'sh0;
    end else begin
      sine_reg <= sine;
    end
  end

  // scale by the amplitude in two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= 24'sh0;
      product_high <= 24'sh0;
    end else begin
      product_low <= sine_reg * $signed({1'b0, cfg_depth_amp[7:0]});
      product_high <= sine_reg * $signed({1'b0, cfg_depth_amp[15:8]});
    end
  end

  assign product = 32'(product_low) + (32'(product_high) <<< 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_offset <= 18'sh0;
    end else begin
      depth_offset <= 18'(product >>> 15);
    end
  end

  // add the centre and clamp to the slab depth
  assign depth_sum = $signed({3'b000, cfg_depth_center}) + 19'(depth_offset);
  always_comb begin
    case (cfg_split)
      2'd0: depth_limit = 13'd1023;
      2'd1: depth_limit = 13'd2047;
      2'd2: depth_limit = 13'd4095;
      default: depth_limit = 13'd8191;
    endcase
  end

  always_comb begin
    if (depth_sum < 0) begin
      depth_clamped = 13'd0;
    end else if (depth_sum > $signed({6'b000000, depth_limit})) begin
      depth_clamped = depth_limit;
    end else begin
      depth_clamped = depth_sum[12:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_depth <= 13'h0;
    end else begin
      tag_depth <= depth_clamped;
    end
  end

  // carry the line start and its stage position alongside the depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 3'b000;
      tag_valid <= 1'b0;
    end else begin
      start_delay <= {start_delay[2:1], line_start};
      tag_valid <= start_delay[3];
    end
  end

  // gate each stage-position register on the strobe that loads it
  // The first gate takes the line marker strobe as the deskew unit decides it
  // in that cycle, because no earlier form exists outside that unit.
  assign stage_load = {start_delay, line_start};

  for (genvar n = 0; n < 4; n++) begin : g_stage_gate
    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load[n] || in_reset),
      .scan_en (scan_en),
      .gclk    (stage_clk[n])
    );
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      stage_delay[1] <= 32'h0;
    end else begin
      stage_delay[1] <= stage_reg;
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      stage_delay[2] <= 32'h0;
    end else begin
      stage_delay[2] <= stage_delay[1];
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      stage_delay[3] <= 32'h0;
    end else begin
      stage_delay[3] <= stage_delay[2];
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      tag_stage <= 32'h0;
    end else begin
      tag_stage <= stage_delay[3];
    end
  end

endmodule
