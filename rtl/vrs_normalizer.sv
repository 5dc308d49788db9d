// Voxel normalizer

module vrs_normalizer
  import vrs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [SLICES-1:0]                    ret_valid,
  input  logic [SLICES-1:0][RECORD_BITS-1:0]   ret_rec0,
  input  logic [SLICES-1:0][RECORD_BITS-1:0]   ret_rec1,
  output logic                                 vox_valid,
  output logic [BEAT_BITS-1:0]                 vox_data,
  input  logic                                 vox_ready,
  output logic                                 credit_return
);

  localparam int ALIGN_ENTRIES = CREDIT_STEPS;
  localparam int ALIGN_INDEX_BITS = $clog2(ALIGN_ENTRIES);
  localparam int ALIGN_COUNT_BITS = $clog2(ALIGN_ENTRIES + 1);
  localparam int ENTRY_BITS = 2 * VOXEL_BITS;
  localparam int FIFO_INDEX_BITS = $clog2(OUTPUT_FIFO_BEATS);

  logic [SLICES-1:0]                  step_valid;
  logic [SLICES-1:0]                  second_valid;
  logic [SLICES-1:0][RECORD_BITS-1:0] first_record;
  logic [SLICES-1:0][RECORD_BITS-1:0] second_record;
  logic [SLICES-1:0]                  lane_valid;
  logic [SLICES-1:0][VOXEL_BITS-1:0]  lane_quotient;

  logic [SLICES-1:0]                  align_push;
  logic [SLICES-1:0]                  align_ready;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  align_head;
  logic                               pair_write;

  logic [BEAT_BITS-1:0]     fifo_data [OUTPUT_FIFO_BEATS];
  logic [OUTPUT_FIFO_BEATS/2-1:0] pair_load;
  logic [FIFO_INDEX_BITS-1:0] pair_pointer;
  logic [FIFO_INDEX_BITS:0] write_pointer;
  logic [FIFO_INDEX_BITS:0] read_pointer;
  logic [FIFO_INDEX_BITS:0] fifo_count;
  logic                     fifo_room;
  logic                     fifo_empty;
  logic [BEAT_BITS-1:0]     fifo_head;
  logic                     fifo_pop;
  logic [BEAT_BITS-1:0]     even_beat;
  logic [BEAT_BITS-1:0]     odd_beat;

  logic                   skid_valid;
  logic [BEAT_BITS-1:0]   skid_data;
  logic                   output_load;
  logic                   vox_load;
  logic                   skid_load;
  logic                   vox_clk;
  logic                   skid_clk;
  logic                   second_beat;
  logic                   in_reset;

  // Open every gate while the reset is asserted. A reset that is low from
  // the start of a simulation has no falling edge, so the flip-flops behind
  // a closed gate would keep their start values.
  assign in_reset = !rst_n;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_lane
    logic [RECORD_BITS-1:0]      record;
    logic                        record_clk;
    logic                        second_due;
    logic                        quotient_load;
    logic                        quotient_clk;
    logic [VOXEL_BITS-1:0]       first_quotient;
    logic [ENTRY_BITS-1:0]       storage [ALIGN_ENTRIES];
    logic [ALIGN_ENTRIES-1:0]    entry_write;
    logic [ALIGN_INDEX_BITS-1:0] write_index;
    logic [ALIGN_INDEX_BITS-1:0] read_index;
    logic [ALIGN_COUNT_BITS-1:0] count;

    // hold the second record a cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_valid[slice] <= 1'b0;
        second_valid[slice] <= 1'b0;
      end else begin
        step_valid[slice] <= ret_valid[slice];
        second_valid[slice] <= step_valid[slice];
      end
    end

    // gate the records on the retire valid
    // The enable comes straight from the slice's output register. No earlier form of it exists outside the slice.
    vrs_clock_gate u_record_gate (
      .clk     (clk),
      .enable  (ret_valid[slice] || in_reset),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_record[slice] <= '0;
        second_record[slice] <= '0;
      end else begin
        first_record[slice] <= ret_rec0[slice];
        second_record[slice] <= ret_rec1[slice];
      end
    end

    assign record = step_valid[slice] ? first_record[slice] : second_record[slice];

    vrs_divider u_divider (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (step_valid[slice] | second_valid[slice]),
      .in_sum       (record[RECORD_BITS-1:WEIGHT_SUM_BITS]),
      .in_weight    (record[WEIGHT_SUM_BITS-1:0]),
      .out_valid    (lane_valid[slice]),
      .out_quotient (lane_quotient[slice])
    );

    // join the two quotients of a step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_due <= 1'b0;
      end else if (lane_valid[slice]) begin
        second_due <= !second_due;
      end
    end

    assign quotient_load = lane_valid[slice] && !second_due;

    vrs_clock_gate u_quotient_gate (
      .clk     (clk),
      .enable  (quotient_load || in_reset),
      .scan_en (scan_en),
      .gclk    (quotient_clk)
    );

    always_ff @(posedge quotient_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_quotient <= '0;
      end else begin
        first_quotient <= lane_quotient[slice];
      end
    end

    assign align_push[slice] = lane_valid[slice] && second_due;

    // alignment FIFO, one entry a step, each entry on its own gate
    for (genvar entry = 0; entry < ALIGN_ENTRIES; entry++) begin : g_entry
      logic entry_clk;

      assign entry_write[entry] = align_push[slice] && (write_index == ALIGN_INDEX_BITS'(entry));

      vrs_clock_gate u_gate (
        .clk     (clk),
        .enable  (entry_write[entry] || in_reset),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          storage[entry] <= '0;
        end else begin
          storage[entry] <= {lane_quotient[slice], first_quotient};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= '0;
      end else if (align_push[slice]) begin
        write_index <= (write_index == ALIGN_INDEX_BITS'(ALIGN_ENTRIES - 1)) ? '0 : write_index + 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index <= '0;
      end else if (pair_write) begin
        read_index <= (read_index == ALIGN_INDEX_BITS'(ALIGN_ENTRIES - 1)) ? '0 : read_index + 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (align_push[slice] && !pair_write) begin
        count <= count + 1'b1;
      end else if (pair_write && !align_push[slice]) begin
        count <= count - 1'b1;
      end
    end

    assign align_ready[slice] = count != '0;
    assign align_head[slice] = storage[read_index];

    // simulation checks
    // The credits bound the steps in flight, so a push never finds the FIFO full.
    align_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      align_push[slice] |-> count < ALIGN_COUNT_BITS'(ALIGN_ENTRIES));
    steps_apart : assert property (@(posedge clk) disable iff (!rst_n)
      !(step_valid[slice] && ret_valid[slice]));
    quotients_together : assert property (@(posedge clk) disable iff (!rst_n)
      second_due |-> lane_valid[slice]);
  end

  // form the two beats of a step once every slice has it
  assign fifo_count = write_pointer - read_pointer;
  assign fifo_room = fifo_count <= (FIFO_INDEX_BITS + 1)'(OUTPUT_FIFO_BEATS - 2);
  assign pair_write = (&align_ready) && fifo_room;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      even_beat[VOXEL_BITS*slice +: VOXEL_BITS] = align_head[slice][VOXEL_BITS-1:0];
      odd_beat[VOXEL_BITS*slice +: VOXEL_BITS] = align_head[slice][ENTRY_BITS-1:VOXEL_BITS];
    end
  end

  // output FIFO
  // Beats are written two at a time, so the write side counts pairs and its pointer's low bit is always 0.
  assign write_pointer = {pair_pointer, 1'b0};
  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_head = fifo_data[read_pointer[FIFO_INDEX_BITS-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pointer <= '0;
    end else if (pair_write) begin
      pair_pointer <= pair_pointer + 1'b1;
    end
  end

  // gate each pair of entries written together
  for (genvar pair = 0; pair < OUTPUT_FIFO_BEATS / 2; pair++) begin : g_pair
    logic pair_clk;

    assign pair_load[pair] = pair_write && (pair_pointer[FIFO_INDEX_BITS-2:0] == (FIFO_INDEX_BITS-1)'(pair));

    vrs_clock_gate u_gate (
      .clk     (clk),
      .enable  (pair_load[pair] || in_reset),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_data[2*pair] <= '0;
        fifo_data[2*pair+1] <= '0;
      end else begin
        fifo_data[2*pair] <= even_beat;
        fifo_data[2*pair+1] <= odd_beat;
      end
    end
  end

  // The FIFO pops on the skid register's state alone. Only the output and skid
  // gates see vox_ready, so no path runs from the port into the FIFO. Their
  // enables take vox_ready straight from the pin, since no earlier form of the
  // answer exists.
  assign fifo_pop = !fifo_empty && !skid_valid;
  assign output_load = !vox_valid || vox_ready;
  assign vox_load = output_load && (skid_valid || fifo_pop);
  assign skid_load = !output_load && fifo_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (fifo_pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      vox_valid <= skid_valid || fifo_pop;
      skid_valid <= 1'b0;
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
    end
  end

  // load the output and skid data on their own gates
  vrs_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (vox_load || in_reset),
    .scan_en (scan_en),
    .gclk    (vox_clk)
  );

  always_ff @(posedge vox_clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_data <= '0;
    end else begin
      vox_data <= skid_valid ? skid_data : fifo_head;
    end
  end

  vrs_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load || in_reset),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= fifo_head;
    end
  end

  // return one credit when the second beat of a step leaves the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else if (vox_valid && vox_ready) begin
      second_beat <= !second_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= vox_valid && vox_ready && second_beat;
    end
  end

  // simulation checks
  fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    fifo_count <= (FIFO_INDEX_BITS + 1)'(OUTPUT_FIFO_BEATS));

endmodule
