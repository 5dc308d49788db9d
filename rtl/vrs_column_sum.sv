// Column pixel and weight sums

module vrs_column_sum
  import vrs_pkg::*;
#(
  parameter int PIXELS = PIXELS_PER_CYCLE
) (
  input  logic [1:0]                   offset,
  input  logic [PIXELS*PIXEL_BITS-1:0] value,
  input  logic [PIXELS*2-1:0]          column_offset,
  input  logic [PIXELS*8-1:0]          fraction,
  output logic [SUM_BITS-1:0]          pixel_sum,
  output logic [WEIGHT_SUM_BITS:0]     weight_sum,
  output logic                         touched
);

  localparam int COLUMN_WEIGHT_BITS = 9;
  localparam int PRODUCT_BITS = PIXEL_BITS + COLUMN_WEIGHT_BITS;

  logic [PIXELS-1:0][COLUMN_WEIGHT_BITS-1:0] column_weight;
  logic [PIXELS-1:0][PRODUCT_BITS-1:0]       product;
  logic [PIXELS-1:0]                         contributes;

  // per-pixel weight on this column
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      logic [2:0] near;
      logic [2:0] far;
      logic [7:0] frac;
      near = {1'b0, column_offset[2*p +: 2]};
      far = near + 3'd1;
      frac = fraction[8*p +: 8];
      if (near == {1'b0, offset}) begin
        column_weight[p] = 9'd256 - {1'b0, frac};
        contributes[p] = 1'b1;
      end else if (far == {1'b0, offset}) begin
        column_weight[p] = {1'b0, frac};
        contributes[p] = |frac;
      end else begin
        column_weight[p] = '0;
        contributes[p] = 1'b0;
      end
    end
  end

  // weighted pixel values
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      product[p] = PRODUCT_BITS'(value[PIXEL_BITS*p +: PIXEL_BITS]) * PRODUCT_BITS'(column_weight[p]);
    end
  end

  // add up the pixels
  always_comb begin
    pixel_sum = '0;
    weight_sum = '0;
    for (int p = 0; p < PIXELS; p++) begin
      pixel_sum = pixel_sum + SUM_BITS'(product[p]);
      weight_sum = weight_sum + (WEIGHT_SUM_BITS + 1)'(column_weight[p]);
    end
  end

  assign touched = |contributes;

endmodule
