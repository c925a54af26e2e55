--- a/rtl/xcq_ahb_regs.sv
+++ b/rtl/xcq_ahb_regs.sv
@@ -156,10 +156,13 @@
   assign request_write_data = hwdata;
 
   // Read data
+  // Bit 8 of CAPABILITY marks the clamp flags of the batch energy packet.
+  localparam logic [31:0] CAPABILITY = 32'(LANES) | 32'h0000_0100;
+
   logic hrdata_clk;
 
   assign load_hrdata = (state == STATE_IDLE && transfer && is_capability && !access_error) || bridge_done;
-  assign next_hrdata = bridge_done ? response_data : 32'(LANES);
+  assign next_hrdata = bridge_done ? response_data : CAPABILITY;
 
   xcq_clock_gate u_hrdata_gate (
     .clk       (hclk),
--- a/rtl/xcq_egress.sv
+++ b/rtl/xcq_egress.sv
@@ -13,6 +13,7 @@
   input  logic         energy_valid,
   input  logic [31:0]  energy_value,
   input  logic [15:0]  energy_batch,
+  input  logic [1:0]   energy_flags,
   output logic         energy_ready,
   input  logic         readout_start,
   output logic         egress_busy,
@@ -118,7 +119,7 @@
   // The header goes in the cycle after the first read, one cycle ahead of that read's word.
   assign push = landing || header_pending || energy_take;
   assign push_data = landing ? readout_data
-                   : {160'd0, header_pending ? 32'd0 : energy_value,
+                   : {158'd0, header_pending ? 2'b00 : energy_flags, header_pending ? 32'd0 : energy_value,
                       16'd0, header_pending ? block_number : energy_batch,
                       30'd0, header_pending, !header_pending};
 
--- a/rtl/xcq_engine.sv
+++ b/rtl/xcq_engine.sv
@@ -373,6 +373,7 @@
   logic         energy_ready;
   logic [31:0]  energy_value;
   logic [15:0]  energy_batch;
+  logic [1:0]   energy_flags;
 
   xcq_kernel u_kernel (
     .clk                  (clk),
@@ -406,7 +407,8 @@
     .energy_valid         (energy_valid),
     .energy_ready         (energy_ready),
     .energy_value         (energy_value),
-    .energy_batch         (energy_batch)
+    .energy_batch         (energy_batch),
+    .energy_flags         (energy_flags)
   );
 
   xcq_sram_256x128 u_kernel_table (
@@ -517,6 +519,7 @@
     .energy_valid       (energy_valid),
     .energy_value       (energy_value),
     .energy_batch       (energy_batch),
+    .energy_flags       (energy_flags),
     .energy_ready       (energy_ready),
     .readout_start      (readout_start),
     .egress_busy        (egress_busy),
--- a/rtl/xcq_kernel.sv
+++ b/rtl/xcq_kernel.sv
@@ -41,7 +41,8 @@
   output logic         energy_valid,
   input  logic         energy_ready,
   output logic [31:0]  energy_value,
-  output logic [15:0]  energy_batch
+  output logic [15:0]  energy_batch,
+  output logic [1:0]   energy_flags
 );
 
   // register file
@@ -1060,6 +1061,48 @@
     end
   end
 
+  // Clamp flags
+  // A point counts when it passed the threshold test and its weight is not zero after flushing. Its flags are taken
+  // from its registers when it finishes, against the ends of the last bands of the settings that it ran with: bit 0
+  // for a density past the last density band, bit 1 for t past the last gradient band above density band 0. A value
+  // exactly at a band's end is not past it, and an infinite or NaN value always is.
+  logic [10:0] density_end;
+  logic [10:0] gradient_end;
+  logic [31:0] point_t;
+  logic        point_counted;
+  logic        density_past;
+  logic        gradient_past;
+  logic        density_above_first;
+  logic [1:0]  point_flags;
+  logic [1:0]  batch_flags;
+
+  assign density_end = {1'b0, density_base, 2'b00} + (11'(density_last) << density_shift);
+  assign gradient_end = {1'b0, gradient_base, 2'b00} + (11'(gradient_last) << gradient_shift);
+  assign point_t = registers[REG_T];
+  assign point_counted = active && registers[REG_W][30:23] != 8'd0;
+  assign density_past = rho_exponent == 8'hFF || (!density_end[10] && rho[30:0] > {density_end[9:0], 21'd0});
+  assign gradient_past = point_t[30:23] == 8'hFF || (!gradient_end[10] && point_t[30:0] > {gradient_end[9:0], 21'd0});
+  assign density_above_first = rho_exponent >= density_base;
+  assign point_flags = point_counted ? {gradient_past && density_above_first, density_past} : 2'b00;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      batch_flags <= 2'b00;
+    end
+    else if (issue && kind == KIND_FINISH) begin
+      batch_flags <= last_of_batch ? 2'b00 : batch_flags | point_flags;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      energy_flags <= 2'b00;
+    end
+    else if (issue && kind == KIND_FINISH && last_of_batch) begin
+      energy_flags <= batch_flags | point_flags;
+    end
+  end
+
   // Index ranges
   // The index is x until the first prepare step loads it, so an unknown index is let through.
   always_ff @(posedge clk) begin
