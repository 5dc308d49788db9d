// Pixel unpacker

module vrs_unpack
  import vrs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [12:0]                            line_pixels,
  input  logic                                   set_valid,
  input  logic [127:0]                           set_data,
  input  logic                                   set_first,
  input  logic                                   set_last,
  output logic                                   set_ready,
  output logic                                   px_valid,
  output logic [PIXELS_PER_CYCLE*PIXEL_BITS-1:0] px_value,
  output logic                                   px_first,
  output logic                                   px_last,
  output logic [11:0]                            px_x,
  input  logic                                   px_ready
);

  function automatic int greatest_common_divisor(input int a, input int b);
    int x;
    int y;
    int remainder;
    x = a;
    y = b;
    while (y != 0) begin
      remainder = x % y;
      x = y;
      y = remainder;
    end
    return x;
  endfunction

  function automatic logic [1:0] add_modulo_three(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Count the buffer in units of the greatest common divisor of a set and a group. Every fill
  // level is then a whole number of units, and the insert shifter has few positions.
  localparam int PIXELS = PIXELS_PER_CYCLE;
  localparam int GROUP_BITS = PIXELS * PIXEL_BITS;
  localparam int SET_BITS = 128;
  localparam int UNIT_BITS = greatest_common_divisor(SET_BITS, GROUP_BITS);
  localparam int GROUP_UNITS = GROUP_BITS / UNIT_BITS;
  localparam int SET_UNITS = SET_BITS / UNIT_BITS;
  localparam int PAD_UNITS_MAX = (PIXELS == 3) ? 2 * PIXEL_BITS / UNIT_BITS : 0;

  // Take a set while less than two groups are held. The output then never waits for a set that was offered.
  localparam int READY_UNITS = 2 * GROUP_UNITS - 1;
  localparam int BUFFER_UNITS = READY_UNITS + SET_UNITS + PAD_UNITS_MAX;
  localparam int BUFFER_BITS = BUFFER_UNITS * UNIT_BITS;
  localparam int FILL_BITS = $clog2(BUFFER_UNITS + 1);

  logic [BUFFER_BITS-1:0] buffer;
  logic [BUFFER_BITS-1:0] buffer_kept;
  logic [BUFFER_BITS-1:0] buffer_incoming;
  logic [FILL_BITS-1:0]   fill;
  logic [FILL_BITS-1:0]   fill_after_group;
  logic [FILL_BITS-1:0]   fill_kept;
  logic [FILL_BITS-1:0]   fill_added;
  logic [FILL_BITS-1:0]   fill_next;
  logic [FILL_BITS-1:0]   insert_position;
  logic [FILL_BITS-1:0]   pad_units;
  logic                   line_open;
  logic                   enough;
  logic                   consume;
  logic                   position_load;
  logic                   position_clk;
  logic                   group_clk;
  logic                   in_reset;
  logic                   accept;
  logic                   restart;
  logic [12:0]            x;
  logic [12:0]            x_advanced;
  logic                   group_last;

  // pad the last group of a line
  if (PIXELS == 3) begin : g_tail
    logic [13:0] length;
    logic [1:0]  digit_residue [7];
    logic [1:0]  residue_low;
    logic [1:0]  residue_high;
    logic [1:0]  residue;
    logic [1:0]  missing;

    assign length = {1'b0, line_pixels};

    // Each base-4 digit is worth its own value modulo 3, and the residues are added in a tree.
    for (genvar d = 0; d < 7; d++) begin : g_digit
      logic [1:0] digit;
      assign digit = length[2*d +: 2];
      assign digit_residue[d] = (digit == 2'd3) ? 2'd0 : digit;
    end

    assign residue_low = add_modulo_three(add_modulo_three(digit_residue[0], digit_residue[1]), add_modulo_three(digit_residue[2], digit_residue[3]));
    assign residue_high = add_modulo_three(add_modulo_three(digit_residue[4], digit_residue[5]), digit_residue[6]);
    assign residue = add_modulo_three(residue_low, residue_high);

    // Fill the last group with zero pixels.
    assign missing = (residue == 2'd0) ? 2'd0 : 2'd3 - residue;
    assign pad_units = FILL_BITS'(missing) * FILL_BITS'(PIXEL_BITS / UNIT_BITS);
  end else begin : g_no_tail
    // Line lengths are multiples of 32, and groups of 2 or 4 pixels end exactly with the line.
    assign pad_units = '0;
  end

  // take sets and give groups
  assign enough = (fill >= FILL_BITS'(GROUP_UNITS));
  assign consume = enough && (!px_valid || px_ready);

  // Open every gate while the reset is asserted. A reset that is low from
  // the start of a simulation has no falling edge, so the flip-flops behind
  // a closed gate would keep their start values.
  assign in_reset = !rst_n;
  assign accept = set_valid && set_ready;

  // Drop the bits of a torn line when a first set arrives while its line is still open.
  assign restart = accept && set_first && line_open;

  // shift out the group and insert the set above the bits that remain
  assign fill_after_group = fill - FILL_BITS'(GROUP_UNITS);
  assign fill_kept = consume ? fill_after_group : fill;
  assign buffer_kept = consume ? (buffer >> GROUP_BITS) : buffer;
  assign insert_position = restart ? '0 : fill_kept;
  assign buffer_incoming = BUFFER_BITS'(set_data) << (insert_position * UNIT_BITS);
  assign fill_added = FILL_BITS'(SET_UNITS) + (set_last ? pad_units : '0);

  always_comb begin
    if (restart) begin
      fill_next = fill_added;
    end else if (accept) begin
      fill_next = fill_kept + fill_added;
    end else begin
      fill_next = fill_kept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      fill <= '0;
      line_open <= 1'b0;
      set_ready <= 1'b0;
    end else begin
      if (restart) begin
        buffer <= buffer_incoming;
      end else if (accept) begin
        buffer <= buffer_kept | buffer_incoming;
      end else begin
        buffer <= buffer_kept;
      end
      fill <= fill_next;
      if (accept) begin
        line_open <= !set_last;
      end
      set_ready <= (fill_next <= FILL_BITS'(READY_UNITS));
    end
  end

  // count pixels in the line
  assign x_advanced = x + 13'(PIXELS);
  assign group_last = (x_advanced >= line_pixels);

  assign position_load = restart || consume;

  vrs_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (position_load || in_reset),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
    end else if (restart) begin
      x <= '0;
    end else begin
      x <= group_last ? 13'd0 : x_advanced;
    end
  end

  // load the output group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_first <= 1'b0;
      px_last <= 1'b0;
    end else if (consume) begin
      px_valid <= 1'b1;
      px_first <= (x == 13'd0);
      px_last <= group_last;
    end else if (px_ready) begin
      px_valid <= 1'b0;
    end
  end

  vrs_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (consume || in_reset),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      px_value <= '0;
      px_x <= '0;
    end else begin
      px_value <= buffer[GROUP_BITS-1:0];
      px_x <= x[11:0];
    end
  end

endmodule
