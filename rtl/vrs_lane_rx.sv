// Lane receiver

module vrs_lane_rx
  import vrs_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        invert,
  input  logic [39:0] rx_data,
  output logic        wr_valid,
  output logic [35:0] wr_word,
  output logic        aligned
);

  localparam int OFFSETS = LANE_WORD_BITS;
  localparam int HEAD_BITS = 2 * SYMBOL_BITS;
  localparam int TREE_LEAVES = 64;

  // Align on the first two symbols of a marker, not on the comma alone. An idle word holds four
  // commas ten bits apart, so commas give the symbol boundary but never the word boundary.
  // The head is K28.5 of negative disparity and then K27.7, first bit in bit 0.
  localparam logic [HEAD_BITS-1:0] MARKER_HEAD = {10'h3A4, 10'h17C};
  localparam logic [HEAD_BITS-2:0] MARKER_EDGES = MARKER_HEAD[HEAD_BITS-1:1] ^ MARKER_HEAD[HEAD_BITS-2:0];

  localparam logic [31:0] IDLE_DATA = 32'hBCBC_BCBC;
  localparam logic [31:0] MARKER_DATA = 32'h0000_FBBC;

  logic [39:0]                 port_data;
  logic [39:0]                 current_word;
  logic [39:0]                 previous_word;
  logic [79:0]                 window;
  logic [78:0]                 window_edges;
  logic [OFFSETS-1:0]          head_found;
  logic                        head_single;
  logic [5:0]                  head_offset;
  logic                        move;
  logic [5:0]                  offset;
  logic [39:0]                 word;
  logic                        word_in_place;
  logic                        disparity;
  logic [4:0]                  symbol_disparity;
  logic [31:0]                 data;
  logic [3:0]                  control;
  logic [3:0]                  code_error;
  logic [3:0]                  disparity_error;
  logic                        idle_shape;
  logic                        marker_shape;
  logic                        any_disparity_error;
  logic                        any_code_error;
  logic                        idle;
  logic                        marker;
  logic                        flag_code;
  logic                        idle_seen;
  logic [35:0]                 decoded_word;
  logic [31:0]                 payload_data;

  // register the port
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= rx_data;
    end
  end

  // undo the polarity and form the window
  assign current_word = port_data ^ {40{invert}};
  assign window = {current_word, previous_word};

  // Match bit changes rather than bits. One compare then finds the head in both disparities.
  assign window_edges = window[79:1] ^ window[78:0];

  // find the marker head at each offset
  always_comb begin
    for (int p = 0; p < OFFSETS; p++) begin
      head_found[p] = (window_edges[p +: HEAD_BITS-1] == MARKER_EDGES);
    end
  end

  // count heads in a balanced tree
  always_comb begin
    logic [TREE_LEAVES-1:0] one;
    logic [TREE_LEAVES-1:0] several;
    one = '0;
    several = '0;
    one[OFFSETS-1:0] = head_found;
    for (int width = TREE_LEAVES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        several[i] = several[2*i] || several[2*i+1] || (one[2*i] && one[2*i+1]);
        one[i] = one[2*i] || one[2*i+1];
      end
    end
    head_single = one[0] && !several[0];
  end

  // encode the head offset
  always_comb begin
    head_offset = '0;
    for (int p = 0; p < OFFSETS; p++) begin
      head_offset = head_offset | (head_found[p] ? 6'(p) : 6'd0);
    end
  end

  assign move = head_single && (head_offset != offset);

  // move the offset and extract the word
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      previous_word <= '0;
      offset <= '0;
      word <= '0;
      word_in_place <= 1'b0;
    end else begin
      previous_word <= current_word;
      if (move) begin
        offset <= head_offset;
      end
      word <= 40'(window >> offset);
      word_in_place <= !move;
    end
  end

  // decode four symbols
  assign symbol_disparity[0] = disparity;

  for (genvar s = 0; s < 4; s++) begin : g_symbol
    vrs_8b10b_decoder u_decoder (
      .symbol          (word[SYMBOL_BITS*s +: SYMBOL_BITS]),
      .disparity_in    (symbol_disparity[s]),
      .data            (data[8*s +: 8]),
      .control         (control[s]),
      .code_error      (code_error[s]),
      .disparity_error (disparity_error[s]),
      .disparity_out   (symbol_disparity[s+1])
    );
  end

  // classify the word
  assign idle_shape = (control == 4'b1111) && (data == IDLE_DATA);
  assign marker_shape = (control == 4'b0011) && (data == MARKER_DATA);
  // An invalid symbol decodes as byte 00 without a K flag, the same as D0.0, so a code error must
  // also keep the word from being a marker. The K flags of an idle already require valid codes.
  assign any_disparity_error = |disparity_error;
  assign any_code_error = |code_error;
  assign idle = idle_shape && !any_disparity_error;
  assign marker = marker_shape && !any_disparity_error && !any_code_error;
  assign flag_code = any_code_error || ((|control) && !idle && !marker);

  // assemble the buffer word, LOST is added by the buffer
  // zero the K bytes of any word that is not a marker
  for (genvar s = 0; s < 4; s++) begin : g_payload_byte
    assign payload_data[8*s +: 8] = (control[s] && !marker) ? 8'h00 : data[8*s +: 8];
  end

  assign decoded_word[31:0] = payload_data;
  assign decoded_word[FLAG_MARKER] = marker;
  assign decoded_word[FLAG_CODE] = flag_code;
  assign decoded_word[FLAG_DISPARITY] = any_disparity_error;
  assign decoded_word[FLAG_LOST] = 1'b0;

  // carry the running disparity
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      disparity <= 1'b0;
    end else begin
      disparity <= symbol_disparity[4];
    end
  end

  // set aligned after two idle words in a row at the current offset
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      aligned <= 1'b0;
      idle_seen <= 1'b0;
    end else if (move) begin
      aligned <= 1'b0;
      idle_seen <= 1'b0;
    end else if (word_in_place) begin
      if (idle && idle_seen) begin
        aligned <= 1'b1;
      end
      idle_seen <= idle;
    end
  end

  // write every word but idles
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      wr_valid <= 1'b0;
      wr_word <= '0;
    end else begin
      wr_valid <= aligned && word_in_place && !idle;
      wr_word <= decoded_word;
    end
  end

endmodule
