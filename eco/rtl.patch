diff -ru a/rtl/lualaba_vrs.sv b/rtl/lualaba_vrs.sv
--- a/rtl/lualaba_vrs.sv
+++ b/rtl/lualaba_vrs.sv
@@ -79,6 +79,8 @@
   // sweep
   logic [31:0]                           phase;
   logic [31:0]                           phase_inc;
+  logic [9:0]                            phase_offset;
+  logic                                  phase_offset_write;
   logic                                  sweep_locked;
   logic                                  tag_valid;
   logic [31:0]                           tag_stage;
@@ -299,9 +301,11 @@
     .cfg_depth_amp    (cfg_depth_amp),
     .phase_write      (phase_write),
     .phase_inc_write  (phase_inc_write),
+    .phase_offset_write (phase_offset_write),
     .write_data       (write_data),
     .phase            (phase),
     .phase_inc        (phase_inc),
+    .phase_offset     (phase_offset),
     .locked           (sweep_locked),
     .tag_valid        (tag_valid),
     .tag_stage        (tag_stage),
@@ -521,6 +525,7 @@
     .flush_start      (flush_start),
     .phase_write      (phase_write),
     .phase_inc_write  (phase_inc_write),
+    .phase_offset_write (phase_offset_write),
     .write_data       (write_data),
     .sts_ready        (slices_ready),
     .sts_sweep_locked (sweep_locked),
@@ -531,6 +536,7 @@
     .sts_ring_empty   (ring_empty),
     .sweep_phase      (phase),
     .sweep_phase_inc  (phase_inc),
+    .sweep_phase_offset (phase_offset),
     .ev_lane_error    (event_lane_error),
     .ev_dropped_line  (event_dropped),
     .ev_late_line     (ev_late_line),
diff -ru a/rtl/vrs_regs.sv b/rtl/vrs_regs.sv
--- a/rtl/vrs_regs.sv
+++ b/rtl/vrs_regs.sv
@@ -24,6 +24,7 @@
   output logic        flush_start,
   output logic        phase_write,
   output logic        phase_inc_write,
+  output logic        phase_offset_write,
   output logic [31:0] write_data,
   input  logic        sts_ready,
   input  logic        sts_sweep_locked,
@@ -34,6 +35,7 @@
   input  logic        sts_ring_empty,
   input  logic [31:0] sweep_phase,
   input  logic [31:0] sweep_phase_inc,
+  input  logic [9:0]  sweep_phase_offset,
   input  logic [3:0]  ev_lane_error,
   input  logic        ev_dropped_line,
   input  logic        ev_late_line,
@@ -68,6 +70,7 @@
   localparam logic [7:0] ADDR_ROWS_RETIRED  = 8'h60;
   localparam logic [7:0] ADDR_PIXELS_IN     = 8'h64;
   localparam logic [7:0] ADDR_STALL_CYCLES  = 8'h68;
+  localparam logic [7:0] ADDR_PHASE_OFFSET  = 8'h74;
 
   localparam logic [31:0] ID_VALUE = 32'h5652_5301;
 
@@ -381,6 +384,7 @@
   assign flush_start = write_ctrl && wdata_reg[1];
   assign phase_write = access_write && (addr_reg == ADDR_PHASE);
   assign phase_inc_write = access_write && (addr_reg == ADDR_PHASE_INC);
+  assign phase_offset_write = access_write && (addr_reg == ADDR_PHASE_OFFSET);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -600,6 +604,7 @@
       ADDR_ROWS_RETIRED: read_value = rows_retired;
       ADDR_PIXELS_IN: read_value = pixels_in;
       ADDR_STALL_CYCLES: read_value = stall_cycles;
+      ADDR_PHASE_OFFSET: read_value = {22'h0, sweep_phase_offset};
       default: read_value = 32'h0;
     endcase
   end
diff -ru a/rtl/vrs_sweep.sv b/rtl/vrs_sweep.sv
--- a/rtl/vrs_sweep.sv
+++ b/rtl/vrs_sweep.sv
@@ -14,9 +14,11 @@
   input  logic [15:0] cfg_depth_amp,
   input  logic        phase_write,
   input  logic        phase_inc_write,
+  input  logic        phase_offset_write,
   input  logic [31:0] write_data,
   output logic [31:0] phase,
   output logic [31:0] phase_inc,
+  output logic [9:0]  phase_offset,
   output logic        locked,
   output logic        tag_valid,
   output logic [31:0] tag_stage,
@@ -33,6 +35,8 @@
   logic        error_small;
   logic [31:0] stage_reg;
 
+  logic        offset_clk;
+  logic [9:0]  lookup_phase;
   logic [7:0]  table_index;
   logic [14:0] table_value;
   logic signed [15:0] sine;
@@ -133,15 +137,33 @@
     end
   end
 
-  // look up the quadrant sine of the running phase
-  assign table_index = phase[30] ? ~phase[29:22] : phase[29:22];
+  // phase offset of the lookup, in 1/1024 of a sweep period, on a clock
+  // gated by its write strobe
+  vrs_clock_gate u_offset_gate (
+    .clk     (clk),
+    .enable  (phase_offset_write || in_reset),
+    .scan_en (scan_en),
+    .gclk    (offset_clk)
+  );
+
+  always_ff @(posedge offset_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase_offset <= 10'h0;
+    end else begin
+      phase_offset <= write_data[9:0];
+    end
+  end
+
+  // look up the quadrant sine of the running phase plus the offset
+  assign lookup_phase = phase[31:22] + phase_offset;
+  assign table_index = lookup_phase[8] ? ~lookup_phase[7:0] : lookup_phase[7:0];
 
   vrs_sine_table u_table (
     .index (table_index),
     .value (table_value)
   );
 
-  assign sine = phase[31] ? -$signed({1'b0, table_value}) : $signed({1'b0, table_value});
+  assign sine = lookup_phase[9] ? -$signed({1'b0, table_value}) : $signed({1'b0, table_value});
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
