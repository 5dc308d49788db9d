// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  // chain lengths and inversions traced from the database
  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int REPORT_LIMIT = 5;

  // Each chain gets a 0, its own number in four bits, then 0110 1001 four times and the inverse four times.
  // The leading 0 after a fill of ones marks where the pattern starts, and the number tells crossed chains apart.
  localparam int PATTERN_BITS = 5 + 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int SHIFTS = 2 * LONGEST + PATTERN_BITS;

  function automatic logic pattern_bit(input int chain, input int index);
    logic [7:0] base;
    if (index == 0) return 1'b0;
    if (index < 5) return chain[4 - index];
    base = 8'b0110_1001;
    index -= 5;
    if (index < 32) return base[7 - index % 8];
    return !base[7 - index % 8];
  endfunction

  // bit shifted in before edge n+1: a fill of ones, the pattern, ones again
  function automatic logic input_bit(input int chain, input int shift);
    if (shift >= LONGEST && shift < LONGEST + PATTERN_BITS) begin
      return pattern_bit(chain, shift - LONGEST);
    end
    return 1'b1;
  endfunction

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

`ifdef TOP_LEVEL
  // Shift mode: test_mode selects scan_clk in every domain and passes the reset pins straight through.
  lualaba_vrs dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .rx_clk0     (1'b0),
    .rx_clk1     (1'b0),
    .rx_clk2     (1'b0),
    .rx_clk3     (1'b0),
    .rx_rst_n0   (1'b1),
    .rx_rst_n1   (1'b1),
    .rx_rst_n2   (1'b1),
    .rx_rst_n3   (1'b1),
    .rx_data0    (40'h0),
    .rx_data1    (40'h0),
    .rx_data2    (40'h0),
    .rx_data3    (40'h0),
    .vox_data    (),
    .vox_valid   (),
    .vox_ready   (1'b0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'h0),
    .reg_wdata   (32'h0),
    .reg_ack     (),
    .reg_rdata   (),
    .stage_pos   (32'h0),
    .sweep_pulse (1'b0),
    .scan_clk    (clock),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  // In shift mode the slice's core_clk carries scan_clk.
  vrs_slice dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .slice_id       (2'd0),
    .bc_valid       (1'b0),
    .bc_pair        (1'b0),
    .bc_step_valid  (1'b0),
    .bc_step_group  ('0),
    .bc_step_depth  ('0),
    .bc_step_row    (1'b0),
    .bc_step_parity (1'b0),
    .bc_col         ('0),
    .bc_value       ('0),
    .bc_dcol        ('0),
    .bc_frac        ('0),
    .bc_bank_en     ('0),
    .bc_bank_row    ('0),
    .bc_bank_depth  ('0),
    .bc_bank_weight ('0),
    .cfg_split      (2'd0),
    .ret_valid      (),
    .ret_rec0       (),
    .ret_rec1       (),
    .sts_ready      (),
    .sts_saturate   (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    logic expected;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      $display("scan shift: chain %0d, %0d stages%s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? ", inverting" : "");
    end
    $display("scan shift: %0d shifts at %.1f ns, pattern of %0d bits after a fill of %0d ones",
             SHIFTS, SCAN_PERIOD, PATTERN_BITS, LONGEST);

    // Drive each bit after a falling edge and read the outputs just before the next rising edge, so that
    // a lockup latch at the end of a chain has passed its bit.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = input_bit(chain, shift);
      end
      #(SCAN_PERIOD / 2 - 1.0);

      // compare once every chain is full
      if (shift >= LONGEST) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          expected = input_bit(chain, shift - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("scan shift: chain %0d after %0d shifts: scan_out %b, expected %b",
                       chain, shift, scan_out[chain], expected);
            end
          end
        end
      end

      #1.0 clock = 1'b1;
      #(SCAN_PERIOD / 2) clock = 1'b0;
      if ((shift + 1) % 200 == 0) begin
        $display("scan shift: %0d of %0d shifts", shift + 1, SHIFTS);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d bits compared, %0d wrong", chain, compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] == 0) failed++;
    end
    if (failed == 0) begin
      $display("scan shift: PASS");
      $finish;
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains wrong", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
