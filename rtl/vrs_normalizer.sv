// Voxel normalizer

module vrs_normalizer
  import vrs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [SLICES-1:0]                    ret_valid,
  input  logic [SLICES-1:0][RECORD_BITS-1:0]   ret_rec0,
  input  logic [SLICES-1:0][RECORD_BITS-1:0]   ret_rec1,
  output logic                                 vox_valid,
  output logic [BEAT_BITS-1:0]                 vox_data,
  input  logic                                 vox_ready,
  output logic                                 credit_return
);

  localparam int FIFO_INDEX_BITS = $clog2(OUTPUT_FIFO_BEATS);

  logic [SLICES-1:0]                  step_valid;
  logic [SLICES-1:0]                  second_valid;
  logic [SLICES-1:0][RECORD_BITS-1:0] first_record;
  logic [SLICES-1:0][RECORD_BITS-1:0] second_record;
  logic [SLICES-1:0]                  lane_valid;
  logic [SLICES-1:0][VOXEL_BITS-1:0]  lane_quotient;

  logic [BEAT_BITS-1:0]   fifo_data [OUTPUT_FIFO_BEATS];
  logic [FIFO_INDEX_BITS:0] write_pointer;
  logic [FIFO_INDEX_BITS:0] read_pointer;
  logic                   fifo_empty;
  logic [BEAT_BITS-1:0]   fifo_head;
  logic                   fifo_pop;

  logic                   skid_valid;
  logic [BEAT_BITS-1:0]   skid_data;
  logic                   output_load;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_lane
    logic [RECORD_BITS-1:0] record;

    // hold the second record a cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_valid[slice] <= 1'b0;
        second_valid[slice] <= 1'b0;
        first_record[slice] <= '0;
        second_record[slice] <= '0;
      end else begin
        step_valid[slice] <= ret_valid[slice];
        second_valid[slice] <= step_valid[slice];
        if (ret_valid[slice]) begin
          first_record[slice] <= ret_rec0[slice];
          second_record[slice] <= ret_rec1[slice];
        end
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
  end

  // output FIFO
  // The weight unit's credits keep it from overflowing, so it has no full flag.
  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_head = fifo_data[read_pointer[FIFO_INDEX_BITS-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (lane_valid[0]) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beat = 0; beat < OUTPUT_FIFO_BEATS; beat++) begin
        fifo_data[beat] <= '0;
      end
    end else if (lane_valid[0]) begin
      fifo_data[write_pointer[FIFO_INDEX_BITS-1:0]] <= lane_quotient;
    end
  end

  // The FIFO pops on the skid register's state alone. Only the load enables
  // of the output and skid registers see vox_ready, so no path runs from the
  // port into the FIFO.
  assign fifo_pop = !fifo_empty && !skid_valid;
  assign output_load = !vox_valid || vox_ready;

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
      vox_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (output_load) begin
      vox_valid <= skid_valid || fifo_pop;
      if (skid_valid) begin
        vox_data <= skid_data;
      end else if (fifo_pop) begin
        vox_data <= fifo_head;
      end
      skid_valid <= 1'b0;
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
      skid_data <= fifo_head;
    end
  end

  // return one credit for every beat taken at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= vox_valid && vox_ready;
    end
  end

  // simulation checks
  slices_in_step : assert property (@(posedge clk) disable iff (!rst_n) ret_valid == '0 || ret_valid == '1);
  lanes_in_step : assert property (@(posedge clk) disable iff (!rst_n) lane_valid == '0 || lane_valid == '1);
  steps_apart : assert property (@(posedge clk) disable iff (!rst_n) !(step_valid[0] && ret_valid[0]));
  fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_valid[0] && (write_pointer - read_pointer) == (FIFO_INDEX_BITS + 1)'(OUTPUT_FIFO_BEATS)));

endmodule
