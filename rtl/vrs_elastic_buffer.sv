// Lane elastic buffer

module vrs_elastic_buffer
  import vrs_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_sync_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [35:0] wr_word,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [35:0] rd_word,
  output logic [4:0]  rd_count,
  output logic        lane_reset
);

  localparam int ENTRIES = 16;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic                         rx_side_rst_n;
  logic [4:0]                   write_pointer;
  logic [4:0]                   write_pointer_next;
  logic [4:0]                   write_gray;
  logic [4:0]                   read_gray_rx;
  logic                         full;
  logic                         write_enable;
  logic                         lost_pending;
  logic [35:0]                  stored_word;
  logic [ENTRIES-1:0]           entry_write;
  logic [ENTRIES-1:0]           entry_clk;
  logic [ENTRIES-1:0][35:0]     storage;
  logic [4:0]                   write_gray_core;
  logic                         lane_running;
  logic [4:0]                   write_pointer_core;
  logic [4:0]                   read_pointer;
  logic [4:0]                   read_pointer_next;
  logic [4:0]                   read_gray;
  logic                         storage_ready;
  logic                         load_head;
  logic                         head_valid;
  logic [35:0]                  head_word;
  logic                         head_clk;
  logic                         core_checks_off;
  logic                         rx_checks_off;

  // Clear the write side on either reset pin, because a core reset alone must also restart the lane.
  vrs_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_side_rst_n)
  );

  // bring the read pointer to the write side
  vrs_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk   (rx_clk),
    .rst_n (rx_side_rst_n),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  // compare for full in Gray code
  assign full = (write_gray == {~read_gray_rx[4:3], read_gray_rx[2:0]});
  // A drop that no word follows still writes an entry of its own, flagged LOST, once there is room,
  // so that the deskew unit ends a line whose tail was lost before the camera stopped.
  assign write_enable = (wr_valid || lost_pending) && !full;
  assign write_pointer_next = write_pointer + 5'd1;

  // advance the write pointer, remember a dropped word
  always_ff @(posedge rx_clk or negedge rx_side_rst_n) begin
    if (!rx_side_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      lost_pending <= 1'b0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= binary_to_gray(write_pointer_next);
      lost_pending <= 1'b0;
    end else if (wr_valid) begin
      lost_pending <= 1'b1;
    end
  end

  // mark the first entry written after a drop, and never a lone LOST entry as a marker
  always_comb begin
    stored_word = wr_word;
    stored_word[FLAG_MARKER] = wr_word[FLAG_MARKER] && wr_valid;
    stored_word[FLAG_LOST] = wr_word[FLAG_LOST] || lost_pending;
  end

  // store the word, one clock gate per entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_write[i] = write_enable && (write_pointer[3:0] == 4'(i));

    vrs_clock_gate u_gate (
      .clk     (rx_clk),
      .enable  (entry_write[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [35:0] entry;

    // Keep the entries out of reset. The core side may still read old words for a few cycles
    // before it sees lane_reset, and a reset here would change them under it without a pointer.
    always_ff @(posedge entry_clk[i]) begin
      entry <= stored_word;
    end

    assign storage[i] = entry;
  end

  // bring the write pointer to the read side
  vrs_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // sample the lane reset pin as data, 0 while the lane is in reset
  vrs_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_lane_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (rx_rst_n),
    .q     (lane_running)
  );

  assign lane_reset = !lane_running;

  // The extra stage lets lane_reset arrive no later than the jump of the pointer to zero after an rx reset.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      write_pointer_core <= '0;
    end else if (lane_reset) begin
      write_pointer_core <= '0;
    end else begin
      write_pointer_core <= gray_to_binary(write_gray_core);
    end
  end

  // move the oldest word into the head register
  assign storage_ready = (write_pointer_core != read_pointer);
  assign load_head = !lane_reset && storage_ready && (!head_valid || rd_pop);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else if (lane_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      if (load_head) begin
        read_pointer <= read_pointer_next;
        read_gray <= binary_to_gray(read_pointer_next);
      end
      head_valid <= load_head || (head_valid && !rd_pop);
    end
  end

  // gate the head word on its load, and open the gate in reset
  vrs_clock_gate u_head_gate (
    .clk     (core_clk),
    .enable  (load_head || !core_rst_sync_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      head_word <= '0;
    end else begin
      head_word <= storage[read_pointer[3:0]];
    end
  end

  // drive the read port
  assign rd_valid = head_valid && !lane_reset;
  assign rd_word = head_word;
  assign rd_count = lane_reset ? 5'd0 : (write_pointer_core - read_pointer) + 5'(head_valid);

  // disable the checks in reset and in scan
  assign core_checks_off = !core_rst_sync_n || test_mode;
  assign rx_checks_off = !rx_side_rst_n || test_mode;

  // never pop an empty buffer
  no_pop_when_empty: assert property (
    @(posedge core_clk) disable iff (core_checks_off)
    !rd_pop || rd_valid
  );

  // Compare with the read pointer of the core side itself, to check the stale copy the write side uses.
  no_write_when_full: assert property (
    @(posedge rx_clk) disable iff (rx_checks_off)
    !(|entry_write) || ((write_pointer - read_pointer) < 5'd16)
  );

endmodule
