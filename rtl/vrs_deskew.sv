// Lane deskew

module vrs_deskew
  import vrs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lines_enable,
  input  logic [8:0]   line_words,
  input  logic [3:0]   lane_valid,
  input  logic [143:0] lane_word,
  input  logic [19:0]  lane_count,
  input  logic [3:0]   lane_reset,
  output logic [3:0]   lane_pop,
  output logic         set_valid,
  output logic [127:0] set_data,
  output logic         set_first,
  output logic         set_last,
  input  logic         set_ready,
  output logic         line_start,
  output logic         event_dropped,
  output logic [3:0]   event_lane_error
);

  localparam logic [4:0] TIMEOUT_COUNT = 5'd10;

  typedef enum logic {
    HUNT,
    LINE
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [3:0]   head_valid;
  logic [3:0]   head_marker;
  logic [3:0]   head_lost;
  logic [3:0]   head_error;
  logic [127:0] head_data;
  logic [3:0]   waiting;
  logic [3:0]   waited;
  logic [3:0]   count_high;
  logic         all_waiting;
  logic         timeout;
  logic         set_complete;
  logic         output_free;
  logic         any_reset;
  logic         any_marker;
  logic [3:0]   lost_here;
  logic         any_lost;
  logic         take_set;
  logic         drop;
  logic [8:0]   sets_left;
  logic         count_load;
  logic         count_clk;
  logic         set_clk;
  logic         in_reset;
  logic         last_set;
  logic         first_set;

  // split the head words
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    assign head_valid[n] = lane_valid[n] && !lane_reset[n];
    assign head_marker[n] = lane_word[BUFFER_WORD_BITS*n + FLAG_MARKER];
    assign head_lost[n] = lane_word[BUFFER_WORD_BITS*n + FLAG_LOST];
    assign head_error[n] = lane_word[BUFFER_WORD_BITS*n + FLAG_CODE] || lane_word[BUFFER_WORD_BITS*n + FLAG_DISPARITY];
    assign head_data[32*n +: 32] = lane_word[BUFFER_WORD_BITS*n +: 32];
  end

  // hold markers while hunting
  assign waiting = (state == HUNT && lines_enable) ? (head_valid & head_marker) : 4'b0000;
  assign all_waiting = (waiting == 4'b1111);

  // Compare the occupancy a cycle late, to keep the buffer's count off the pop path. A lane that
  // waited in the previous cycle has popped nothing since, and its count can only have grown.
  assign timeout = !all_waiting && |(waiting & waited & count_high);

  // check the next set
  assign set_complete = (head_valid == 4'b1111);
  // Open every gate while the reset is asserted. A reset that is low from
  // the start of a simulation has no falling edge, so the flip-flops behind
  // a closed gate would keep their start values.
  assign in_reset = !rst_n;

  assign output_free = !set_valid || set_ready;
  assign any_reset = |lane_reset;
  assign any_marker = |head_marker;
  assign lost_here = head_valid & head_lost;
  assign any_lost = |lost_here;
  assign last_set = (sets_left == 9'd1);

  // decide pops, drops and the next state
  always_comb begin
    lane_pop = 4'b0000;
    line_start = 1'b0;
    take_set = 1'b0;
    drop = 1'b0;
    state_next = state;
    if (state == HUNT) begin
      if (all_waiting) begin
        lane_pop = 4'b1111;
        line_start = 1'b1;
        state_next = LINE;
      end else begin
        lane_pop = head_valid & ~waiting;
        if (timeout) begin
          lane_pop = head_valid;
          drop = 1'b1;
        end
      end
    end else begin
      if (any_reset) begin
        drop = 1'b1;
        state_next = HUNT;
      end else if (set_complete && any_marker) begin
        drop = 1'b1;
        state_next = HUNT;
      end else if (any_lost) begin
        // Abort on a lost word at once, without a set. The lane that lost the tail of a line
        // may hold nothing else, and a marker behind the loss is kept for the hunt.
        lane_pop = lost_here & ~head_marker;
        drop = 1'b1;
        state_next = HUNT;
      end else if (set_complete && output_free) begin
        lane_pop = 4'b1111;
        take_set = 1'b1;
        if (last_set) begin
          state_next = HUNT;
        end
      end
    end
  end

  // track the state and the line position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      first_set <= 1'b0;
      waited <= '0;
      count_high <= '0;
    end else begin
      state <= state_next;
      if (line_start) begin
        first_set <= 1'b1;
      end else if (take_set) begin
        first_set <= 1'b0;
      end
      waited <= waiting & ~lane_pop;
      for (int n = 0; n < LANES; n++) begin
        count_high[n] <= (lane_count[5*n +: 5] >= TIMEOUT_COUNT);
      end
    end
  end

  // load the output set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_first <= 1'b0;
      set_last <= 1'b0;
    end else if (take_set) begin
      set_valid <= 1'b1;
      set_first <= first_set;
      set_last <= last_set;
    end else if (set_ready) begin
      set_valid <= 1'b0;
    end
  end

  // count the sets left on a gate of their own
  assign count_load = line_start || take_set;

  vrs_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_load || in_reset),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_left <= '0;
    end else if (line_start) begin
      sets_left <= line_words;
    end else begin
      sets_left <= sets_left - 9'd1;
    end
  end

  // load the set data on a gate of its own
  vrs_clock_gate u_set_gate (
    .clk     (clk),
    .enable  (take_set || in_reset),
    .scan_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_data <= '0;
    end else begin
      set_data <= head_data;
    end
  end

  // report events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_dropped <= 1'b0;
      event_lane_error <= '0;
    end else begin
      event_dropped <= drop;
      event_lane_error <= take_set ? head_error : 4'b0000;
    end
  end

endmodule
