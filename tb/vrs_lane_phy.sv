// Camera lane and PHY

module vrs_lane_phy (
  input  logic        scan_clk,
  output logic        rx_clk,
  output logic [39:0] rx_data
);

  import vrs_model_pkg::*;

  class lane_segment;
    real        start_ns;
    lane_word_t words[$];
  endclass

  real              period_ns = 25.0;
  real              high_ns = 11.25;
  real              first_edge_ns = 10.0;
  bit               running = 0;
  int               alignment = 0;
  bit               invert = 0;
  int               minimum_gap = 2;
  longint           words_sent = 0;
  vrs_8b10b_encoder encoder = new();
  lane_segment      segments[$];
  lane_word_t       current[$];
  int               idle_run = 0;
  bit [39:0]        previous_code = 0;
  real              last_edge_ns = 0.0;
  bit               capture = 0;
  logic             own_clock;
  logic             word_clock;

  // In capture mode the words follow scan_clk and the clock pin stays low.
  assign word_clock = capture ? scan_clk : own_clock;
  assign rx_clk = capture ? 1'b0 : own_clock;

  initial begin
    own_clock = 1'b0;
    rx_data = '0;
  end

  // Set the lane's frequency offset, phase, bit alignment and polarity.
  function void configure(real ppm, real phase_ns, int bit_offset, bit inverted);
    period_ns = 25.0 * (1.0 + ppm * 1.0e-6);
    high_ns = 0.45 * period_ns;
    first_edge_ns = phase_ns;
    alignment = bit_offset;
    invert = inverted;
  endfunction

  function void push(real start_ns, lane_word_t words[$]);
    lane_segment segment;
    segment = new();
    segment.start_ns = start_ns;
    segment.words = words;
    segments.push_back(segment);
  endfunction

  // First rising edge at or after a time, from the last edge and the period.
  function real edge_after(real time_ns);
    real edge_ns;
    edge_ns = last_edge_ns;
    while (edge_ns < time_ns)
      edge_ns += period_ns;
    return edge_ns;
  endfunction

  function bit busy();
    return segments.size() != 0 || current.size() != 0;
  endfunction

  function void discard();
    segments.delete();
    current.delete();
  endfunction

  // clock, 45% high
  initial begin
    wait (running);
    #(first_edge_ns);
    forever begin
      if (!running) begin
        own_clock = 1'b0;
        wait (running);
      end
      own_clock = 1'b1;
      #(high_ns);
      own_clock = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // Send one word a cycle, 11.0 ns after the rising edge.
  always @(posedge word_clock) begin
    lane_word_t word;
    bit [39:0]  code;
    bit [79:0]  window;
    bit [39:0]  delivered;

    last_edge_ns = $realtime;
    if (current.size() == 0 && segments.size() != 0 && idle_run >= minimum_gap &&
        segments[0].start_ns <= $realtime) begin
      lane_segment segment;
      segment = segments.pop_front();
      current = segment.words;
    end
    if (current.size() != 0) begin
      word = current.pop_front();
      idle_run = 0;
    end else begin
      word.kind = WORD_IDLE;
      word.fault = FAULT_NONE;
      word.fault_symbol = 0;
      word.data = 0;
      idle_run++;
    end

    code = encoder.encode_word(word);
    window = {code, previous_code};
    delivered = window[79 - alignment -: 40];
    previous_code = code;
    words_sent++;

    #11.0;
    rx_data = invert ? ~delivered : delivered;
  end

endmodule
