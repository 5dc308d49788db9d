// Voxel divider lane

module vrs_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [21:0] in_sum,
  input  logic [9:0]  in_weight,
  output logic        out_valid,
  output logic [15:0] out_quotient
);

  localparam int STAGES = 8;

  // stage registers
  logic        valid     [1:STAGES];
  logic [15:0] quotient  [1:STAGES];
  logic [9:0]  remainder [1:STAGES-1];
  logic [15:0] dividend  [1:STAGES-1];
  logic [9:0]  divisor   [1:STAGES-1];
  logic        saturate  [1:STAGES-1];
  logic        zero      [1:STAGES-1];

  // what each stage starts from
  logic        from_valid     [1:STAGES];
  logic [15:0] from_quotient  [1:STAGES];
  logic [9:0]  from_remainder [1:STAGES];
  logic [15:0] from_dividend  [1:STAGES];
  logic [9:0]  from_divisor   [1:STAGES];
  logic        from_saturate  [1:STAGES];
  logic        from_zero      [1:STAGES];

  // what each stage computes
  logic [10:0] first_step  [1:STAGES];
  logic [10:0] second_step [1:STAGES];

  // restoring step
  function automatic logic [10:0] divide_step(input logic [9:0] partial, input logic next_bit, input logic [9:0] divisor_value);
    logic [10:0] shifted;
    shifted = {partial, next_bit};
    if (shifted >= {1'b0, divisor_value}) begin
      divide_step = {1'b1, 10'(shifted - {1'b0, divisor_value})};
    end else begin
      divide_step = {1'b0, shifted[9:0]};
    end
  endfunction

  // The dividend is 16*S, so its top ten bits start the remainder. The
  // quotient overflows 16 bits exactly when S >= 4096*W, which only needs
  // the top ten bits of S.
  always_comb begin
    from_valid[1] = in_valid;
    from_quotient[1] = 16'h0;
    from_remainder[1] = in_sum[21:12];
    from_dividend[1] = {in_sum[11:0], 4'b0000};
    from_divisor[1] = in_weight;
    from_saturate[1] = in_sum[21:12] >= in_weight;
    from_zero[1] = in_weight == 10'h0;
    for (int stage = 2; stage <= STAGES; stage++) begin
      from_valid[stage] = valid[stage-1];
      from_quotient[stage] = quotient[stage-1];
      from_remainder[stage] = remainder[stage-1];
      from_dividend[stage] = dividend[stage-1];
      from_divisor[stage] = divisor[stage-1];
      from_saturate[stage] = saturate[stage-1];
      from_zero[stage] = zero[stage-1];
    end
  end

  // two quotient bits a stage
  always_comb begin
    for (int stage = 1; stage <= STAGES; stage++) begin
      first_step[stage] = divide_step(from_remainder[stage], from_dividend[stage][15], from_divisor[stage]);
      second_step[stage] = divide_step(first_step[stage][9:0], from_dividend[stage][14], from_divisor[stage]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        valid[stage] <= 1'b0;
        quotient[stage] <= 16'h0;
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        remainder[stage] <= 10'h0;
        dividend[stage] <= 16'h0;
        divisor[stage] <= 10'h0;
        saturate[stage] <= 1'b0;
        zero[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        valid[stage] <= from_valid[stage];
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        quotient[stage] <= {from_quotient[stage][13:0], first_step[stage][10], second_step[stage][10]};
        remainder[stage] <= second_step[stage][9:0];
        dividend[stage] <= {from_dividend[stage][13:0], 2'b00};
        divisor[stage] <= from_divisor[stage];
        saturate[stage] <= from_saturate[stage];
        zero[stage] <= from_zero[stage];
      end

      // apply the zero-weight and overflow rules with the last two bits
      if (from_zero[STAGES]) begin
        quotient[STAGES] <= 16'h0;
      end else if (from_saturate[STAGES]) begin
        quotient[STAGES] <= 16'hFFFF;
      end else begin
        quotient[STAGES] <= {from_quotient[STAGES][13:0], first_step[STAGES][10], second_step[STAGES][10]};
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_quotient = quotient[STAGES];

endmodule
