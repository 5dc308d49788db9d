// Clock gate cell model

`timescale 1ns/1ps

// The cell's Liberty describes it by a state table, which the model generator skips.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  // hold the enable while the clock is high
  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
