--- a/model/vrs_model_pkg.sv
+++ b/model/vrs_model_pkg.sv
@@ -34,6 +34,7 @@
   localparam bit [7:0] ADDR_ROWS_RETIRED = 8'h60;
   localparam bit [7:0] ADDR_PIXELS_IN = 8'h64;
   localparam bit [7:0] ADDR_STALL_CYCLES = 8'h68;
+  localparam bit [7:0] ADDR_PHASE_OFFSET = 8'h74;
 
   localparam bit [31:0] ID_VALUE = 32'h5652_5301;
 
@@ -46,6 +47,14 @@
   localparam int STATUS_STALLED = 3;
   localparam int SWEEP_TRACK = 8;
 
+  // phase offset of the sine lookup, release 1.2
+  localparam bit [31:0] PHASE_OFFSET_MASK = 32'h0000_03FF;
+
+  // A PHASE_OFFSET write loads the register at edge s+2 of its access, one edge before the edge that raises
+  // reg_ack, and the lookup of the cycle after that edge is the first to add it. Counted in the bench's cycles,
+  // a line popped in the cycle before the acknowledge cycle or later takes the new offset.
+  localparam int PHASE_OFFSET_LEAD = 1;
+
   typedef struct {
     int        line_pixels;
     int        col_step;
@@ -125,10 +134,17 @@
     return -int'($floor(-value + 0.5));
   endfunction
 
-  function automatic int sine_of_phase(bit [31:0] phase);
+  // Lookup position p = (phase[31:22] + offset) mod 1024, so q = p[9:8] and i = p[7:0].
+  function automatic bit [9:0] lookup_position(bit [31:0] phase, bit [9:0] offset);
+    return phase[31:22] + offset;
+  endfunction
+
+  function automatic int sine_of_phase(bit [31:0] phase, bit [9:0] offset = 0);
+    bit [9:0] position;
     int index;
-    index = int'(phase[29:22]);
-    case (phase[31:30])
+    position = lookup_position(phase, offset);
+    index = int'(position[7:0]);
+    case (position[9:8])
       2'd0: return sine_entry(index);
       2'd1: return sine_entry(255 - index);
       2'd2: return -sine_entry(index);
@@ -136,11 +152,11 @@
     endcase
   endfunction
 
-  function automatic int depth_of_phase(grid_config_t grid, bit [31:0] phase);
+  function automatic int depth_of_phase(grid_config_t grid, bit [31:0] phase, bit [9:0] offset = 0);
     longint product;
     longint depth;
     longint top;
-    product = longint'(sine_of_phase(phase)) * longint'(grid.depth_amp);
+    product = longint'(sine_of_phase(phase, offset)) * longint'(grid.depth_amp);
     depth = longint'(grid.depth_center) + (product >>> 15);
     top = longint'(depth_count(grid.split)) * 256 - 1;
     if (depth < 0)
@@ -365,6 +381,7 @@
     int        pixels[];
     bit [31:0] stage;
     bit [31:0] phase;
+    bit [9:0]  phase_offset = 0;
     int        delivered;
 
     function new(int line_pixels);
@@ -408,6 +425,11 @@
     longint       pixels_in;
     int           walked[$];
 
+    // PHASE_OFFSET as read back, and each value with the first cycle whose lookup adds it
+    bit [9:0]     phase_offset;
+    longint       offset_start[$];
+    bit [9:0]     offset_value[$];
+
     // Fewest sts_saturate pulses of each slice over every way its updates may pair, with the state of the
     // slice's last update: the best total with and without that update, its clamp and its column.
     int           fewest_with[SLICE_COUNT];
@@ -417,9 +439,43 @@
 
     function new();
       grid = reset_config();
+      reset_phase_offset(0);
       clear();
     endfunction
 
+    // A core reset clears PHASE_OFFSET at its assertion. The register is not configuration that clear() keeps
+    // for the bench, so the bench calls this at each core reset.
+    function void reset_phase_offset(longint cycle);
+      phase_offset = 0;
+      offset_start.delete();
+      offset_value.delete();
+      offset_start.push_back(cycle);
+      offset_value.push_back(0);
+    endfunction
+
+    // Take a PHASE_OFFSET write, given the cycle in which its reg_ack is 1.
+    function void write_phase_offset(bit [31:0] data, longint ack_cycle);
+      bit [31:0] field;
+      field = data & PHASE_OFFSET_MASK;
+      phase_offset = field[9:0];
+      offset_start.push_back(ack_cycle - PHASE_OFFSET_LEAD);
+      offset_value.push_back(phase_offset);
+    endfunction
+
+    function bit [31:0] read_phase_offset();
+      return {22'h0, phase_offset};
+    endfunction
+
+    // Offset that the lookup adds in a cycle, which a line popped in that cycle keeps to its end.
+    function bit [9:0] offset_at(longint cycle);
+      bit [9:0] value;
+      value = 0;
+      foreach (offset_start[k])
+        if (offset_start[k] <= cycle)
+          value = offset_value[k];
+      return value;
+    endfunction
+
     // Return to the state after a core reset, keeping the configuration.
     function void clear();
       rows.delete();
@@ -472,6 +528,9 @@
       other.full_quotients = full_quotients;
       other.pixels_in = pixels_in;
       other.walked = walked;
+      other.phase_offset = phase_offset;
+      other.offset_start = offset_start;
+      other.offset_value = offset_value;
       return other;
     endfunction
 
@@ -538,7 +597,7 @@
       row_fix = row_of_stage(grid, source.stage);
       row_low = int'(row_fix[31:8]);
       row_fraction = int'(row_fix[7:0]);
-      depth_fix = depth_of_phase(grid, source.phase);
+      depth_fix = depth_of_phase(grid, source.phase, source.phase_offset);
       pixels_in += source.delivered;
 
       if (ring_empty) begin
