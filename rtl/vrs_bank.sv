// Voxel bank read-modify-write

module vrs_bank
  import vrs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        clearing,
  input  logic [BANK_ADDR_BITS-1:0]   clear_addr,
  input  logic                        update,
  input  logic                        step,
  input  logic                        pair,
  input  logic [BANK_ADDR_BITS-1:0]   addr,
  input  logic [BANK_WEIGHT_BITS-1:0] weight,
  input  logic [SUM_BITS-1:0]         pixel_sum,
  input  logic [WEIGHT_SUM_BITS:0]    weight_sum,
  output logic                        retire_valid,
  output logic [RECORD_BITS-1:0]      retire_record,
  output logic                        saturate
);

  localparam int SUM_ADDEND_BITS = 18;
  localparam int WEIGHT_ADDEND_BITS = 7;
  localparam int WEIGHT_SHIFT = 20;

  logic                        update1;
  logic                        step1;
  logic                        pair1;
  logic [BANK_ADDR_BITS-1:0]   addr1;
  logic [BANK_WEIGHT_BITS-1:0] weight1;

  logic                          update2;
  logic                          step2;
  logic                          pair2;
  logic [BANK_ADDR_BITS-1:0]     addr2;
  logic [SUM_ADDEND_BITS-1:0]    sum_addend;
  logic [WEIGHT_ADDEND_BITS-1:0] weight_addend;

  logic                          update3;
  logic                          step3;
  logic [BANK_ADDR_BITS-1:0]     addr3;
  logic [SUM_ADDEND_BITS-1:0]    sum_addend3;
  logic [WEIGHT_ADDEND_BITS-1:0] weight_addend3;
  logic [RECORD_BITS-1:0]        rd_data;
  logic [RECORD_BITS-1:0]        sram_dout;

  logic                      wr_valid;
  logic [BANK_ADDR_BITS-1:0] wr_addr;
  logic [RECORD_BITS-1:0]    wr_data;
  logic                      wr2_valid;
  logic [BANK_ADDR_BITS-1:0] wr2_addr;
  logic [RECORD_BITS-1:0]    wr2_data;
  logic                      wr3_valid;
  logic [BANK_ADDR_BITS-1:0] wr3_addr;
  logic [RECORD_BITS-1:0]    wr3_data;

  logic stage1_clk;
  logic addend_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic read_clk;
  logic write_clk;
  logic write2_clk;
  logic write3_clk;
  logic retire_clk;

  // memory, port A reads and port B writes
  vrs_sram_512x32 u_sram (
    .clk     (clk),
    .rd_en   (update1 | step1),
    .rd_addr (addr1),
    .rd_data (sram_dout),
    .wr_en   (wr_valid),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // e1: request flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update1 <= 1'b0;
      step1 <= 1'b0;
      pair1 <= 1'b0;
    end else begin
      update1 <= update;
      step1 <= step;
      pair1 <= pair;
    end
  end

  // e1: address and bank weight
  vrs_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (update | step | pair),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr1 <= '0;
      weight1 <= '0;
    end else begin
      addr1 <= addr;
      weight1 <= weight;
    end
  end

  // scale the column sums by the bank weight
  logic [SUM_BITS+BANK_WEIGHT_BITS-1:0]          sum_product;
  logic [WEIGHT_SUM_BITS+1+BANK_WEIGHT_BITS-1:0] weight_product;

  assign sum_product = pixel_sum * weight1;
  assign weight_product = weight_sum * weight1;

  // e2: flags, SRAM samples addr1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update2 <= 1'b0;
      step2 <= 1'b0;
      pair2 <= 1'b0;
    end else begin
      update2 <= update1;
      step2 <= step1;
      pair2 <= pair1;
    end
  end

  // e2: addend AD, which is AD2 for the update ahead when this is a pair second
  vrs_clock_gate u_addend_gate (
    .clk     (clk),
    .enable  (update1 | pair1),
    .scan_en (scan_en),
    .gclk    (addend_clk)
  );

  always_ff @(posedge addend_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_addend <= '0;
      weight_addend <= '0;
    end else begin
      sum_addend <= SUM_ADDEND_BITS'(sum_product >> WEIGHT_SHIFT);
      weight_addend <= WEIGHT_ADDEND_BITS'(weight_product >> WEIGHT_SHIFT);
    end
  end

  // e2: address
  vrs_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (update1 | step1),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr2 <= '0;
    end else begin
      addr2 <= addr1;
    end
  end

  // e3: flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update3 <= 1'b0;
      step3 <= 1'b0;
    end else begin
      update3 <= update2;
      step3 <= step2;
    end
  end

  // e3: address and addend of the merge
  vrs_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (update2 | step2),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr3 <= '0;
      sum_addend3 <= '0;
      weight_addend3 <= '0;
    end else begin
      addr3 <= addr2;
      sum_addend3 <= sum_addend;
      weight_addend3 <= weight_addend;
    end
  end

  // e3: read data, taken at the macro pins with no logic in front
  vrs_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (update2 | step2),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= sram_dout;
    end
  end

  // forward the youngest write in flight
  logic                   hit_wr;
  logic                   hit_wr2;
  logic                   hit_wr3;
  logic [2:0]             forward;
  logic [RECORD_BITS-1:0] old_record;

  assign hit_wr = wr_valid & (wr_addr == addr3);
  assign hit_wr2 = wr2_valid & (wr2_addr == addr3);
  assign hit_wr3 = wr3_valid & (wr3_addr == addr3);

  assign forward[0] = hit_wr;
  assign forward[1] = hit_wr2 & ~hit_wr;
  assign forward[2] = hit_wr3 & ~hit_wr2 & ~hit_wr;

  always_comb begin
    if (forward[0]) begin
      old_record = wr_data;
    end else if (forward[1]) begin
      old_record = wr2_data;
    end else if (forward[2]) begin
      old_record = wr3_data;
    end else begin
      old_record = rd_data;
    end
  end

  // add the pair second's addend only when one follows
  logic [SUM_ADDEND_BITS-1:0]    sum_addend2;
  logic [WEIGHT_ADDEND_BITS-1:0] weight_addend2;

  assign sum_addend2 = pair2 ? sum_addend : '0;
  assign weight_addend2 = pair2 ? weight_addend : '0;

  // reduce the three sum operands to two
  logic [SUM_BITS:0] sum_a;
  logic [SUM_BITS:0] sum_b;
  logic [SUM_BITS:0] sum_c;
  logic [SUM_BITS:0] sum_save;
  logic [SUM_BITS:0] sum_carry;

  assign sum_a = {1'b0, old_record[RECORD_BITS-1:WEIGHT_SUM_BITS]};
  assign sum_b = (SUM_BITS + 1)'(sum_addend3);
  assign sum_c = (SUM_BITS + 1)'(sum_addend2);
  assign sum_save = sum_a ^ sum_b ^ sum_c;
  assign sum_carry = {((sum_a[SUM_BITS-1:0] & sum_b[SUM_BITS-1:0])
                     | (sum_a[SUM_BITS-1:0] & sum_c[SUM_BITS-1:0])
                     | (sum_b[SUM_BITS-1:0] & sum_c[SUM_BITS-1:0])), 1'b0};

  // reduce the three weight operands to two
  logic [WEIGHT_SUM_BITS:0] weight_a;
  logic [WEIGHT_SUM_BITS:0] weight_b;
  logic [WEIGHT_SUM_BITS:0] weight_c;
  logic [WEIGHT_SUM_BITS:0] weight_save;
  logic [WEIGHT_SUM_BITS:0] weight_carry;

  assign weight_a = {1'b0, old_record[WEIGHT_SUM_BITS-1:0]};
  assign weight_b = (WEIGHT_SUM_BITS + 1)'(weight_addend3);
  assign weight_c = (WEIGHT_SUM_BITS + 1)'(weight_addend2);
  assign weight_save = weight_a ^ weight_b ^ weight_c;
  assign weight_carry = {((weight_a[WEIGHT_SUM_BITS-1:0] & weight_b[WEIGHT_SUM_BITS-1:0])
                        | (weight_a[WEIGHT_SUM_BITS-1:0] & weight_c[WEIGHT_SUM_BITS-1:0])
                        | (weight_b[WEIGHT_SUM_BITS-1:0] & weight_c[WEIGHT_SUM_BITS-1:0])), 1'b0};

  // saturating add
  // The sum of two non-negative addends clamped once equals two clamps in sequence, so a pair
  // gives the record of two separate updates.
  logic [SUM_BITS:0]        sum_total;
  logic [WEIGHT_SUM_BITS:0] weight_total;
  logic                     sum_clamp;
  logic                     weight_clamp;
  logic [RECORD_BITS-1:0]   merged;
  logic                     write_zero;

  assign sum_total = sum_save + sum_carry;
  assign weight_total = weight_save + weight_carry;
  assign sum_clamp = sum_total[SUM_BITS];
  assign weight_clamp = weight_total[WEIGHT_SUM_BITS];

  always_comb begin
    merged[RECORD_BITS-1:WEIGHT_SUM_BITS] = sum_clamp ? '1 : sum_total[SUM_BITS-1:0];
    merged[WEIGHT_SUM_BITS-1:0] = weight_clamp ? '1 : weight_total[WEIGHT_SUM_BITS-1:0];
  end

  // Retirement and the post-reset clear both write zero.
  assign write_zero = step3 | clearing;

  // e4: write result, drives port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= update3 | step3 | clearing;
    end
  end

  vrs_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (update3 | step3 | clearing),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_addr <= clearing ? clear_addr : addr3;
      wr_data <= write_zero ? '0 : merged;
    end
  end

  // e5 and e6: older writes kept for forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr2_valid <= 1'b0;
      wr3_valid <= 1'b0;
    end else begin
      wr2_valid <= wr_valid;
      wr3_valid <= wr2_valid;
    end
  end

  vrs_clock_gate u_write2_gate (
    .clk     (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (write2_clk)
  );

  always_ff @(posedge write2_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr2_addr <= '0;
      wr2_data <= '0;
    end else begin
      wr2_addr <= wr_addr;
      wr2_data <= wr_data;
    end
  end

  vrs_clock_gate u_write3_gate (
    .clk     (clk),
    .enable  (wr2_valid),
    .scan_en (scan_en),
    .gclk    (write3_clk)
  );

  always_ff @(posedge write3_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr3_addr <= '0;
      wr3_data <= '0;
    end else begin
      wr3_addr <= wr2_addr;
      wr3_data <= wr2_data;
    end
  end

  // e4: retired record and saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      saturate <= 1'b0;
    end else begin
      retire_valid <= step3;
      saturate <= update3 & (sum_clamp | weight_clamp);
    end
  end

  vrs_clock_gate u_retire_gate (
    .clk     (clk),
    .enable  (step3),
    .scan_en (scan_en),
    .gclk    (retire_clk)
  );

  always_ff @(posedge retire_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_record <= '0;
    end else begin
      retire_record <= old_record;
    end
  end

  // A read that meets a write on its address at one edge must merge the forwarded record,
  // because the macro may return either the old or the new data.
  property same_edge_forwarded;
    @(posedge clk) disable iff (!rst_n)
      $past((update1 || step1) && wr_valid && addr1 == wr_addr, 2) |-> forward != 3'b000;
  endproperty

  assert property (same_edge_forwarded);

  property forward_one_hot;
    @(posedge clk) disable iff (!rst_n)
      forward inside {3'b000, 3'b001, 3'b010, 3'b100};
  endproperty

  assert property (forward_one_hot);

  // A pair second's addend is lost unless an update of this bank is in the merge.
  property pair_joins_update;
    @(posedge clk) disable iff (!rst_n)
      pair2 |-> update3;
  endproperty

  assert property (pair_joins_update);

endmodule
