Functional ECO 1: output mapping packet and Gray-coded decisions
diff -ruN a/rtl/mlse_config_decoder.sv b/rtl/mlse_config_decoder.sv
--- a/rtl/mlse_config_decoder.sv	2026-12-21 21:55:37.707986826 +0000
+++ b/rtl/mlse_config_decoder.sv	2026-12-21 21:55:49.964016693 +0000
@@ -7,13 +7,16 @@
   input  logic         packet_valid,
   input  logic [143:0] packet,
   output logic         cfg_we,
-  output logic [95:0]  cfg_level
+  output logic [95:0]  cfg_level,
+  output logic         map_gray
 );
 
   localparam logic [5:0] TARGET_PACKET = 6'b100101;
+  localparam logic [5:0] MAPPING_PACKET = 6'b100110;
 
   logic [5:0] check;
   logic       well_formed;
+  logic       map_well_formed;
 
   // XOR of the sixteen level fields
   always_comb begin
@@ -41,4 +44,18 @@
     .q       (cfg_level)
   );
 
+  // Decode the mapping packet from its own fields. Slots 37 to 51 must be
+  // zero, so the check over slots 36 to 51 reduces to slot 36 itself.
+  assign map_well_formed = (packet[96 +: 6] == MAPPING_PACKET) & ~|packet[5:1] & ~|packet[6 +: 90] & (packet[102 +: 6] == packet[0 +: 6]) & ~|packet[108 +: 36];
+
+  // Clock the output code without a gate, so that reset clears it even when
+  // no packet arrives during reset.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      map_gray <= 1'b0;
+    end else if (packet_valid & map_well_formed) begin
+      map_gray <= packet[0];
+    end
+  end
+
 endmodule
diff -ruN a/rtl/mlse_output_slice.sv b/rtl/mlse_output_slice.sv
--- a/rtl/mlse_output_slice.sv	2026-12-21 21:55:37.708209474 +0000
+++ b/rtl/mlse_output_slice.sv	2026-12-21 21:55:49.964189407 +0000
@@ -6,15 +6,24 @@
   input  logic             clk,
   input  logic             scan_en,
   input  logic             valid,
+  input  logic             gray,
   input  logic [WIDTH-1:0] dec_data,
   output logic [WIDTH-1:0] fec_data
 );
 
+  logic [WIDTH-1:0] coded_data;
+
+  // Gray code: low bit becomes the XOR of both index bits
+  for (genvar decision = 0; decision < WIDTH / 2; decision++) begin : g_code
+    assign coded_data[2*decision+1] = dec_data[2*decision+1];
+    assign coded_data[2*decision] = dec_data[2*decision] ^ (dec_data[2*decision+1] & gray);
+  end
+
   mlse_stage_register #(.WIDTH(WIDTH)) u_data (
     .clk     (clk),
     .enable  (valid),
     .scan_en (scan_en),
-    .d       (dec_data),
+    .d       (coded_data),
     .q       (fec_data)
   );
 
diff -ruN a/rtl/mlse_top.sv b/rtl/mlse_top.sv
--- a/rtl/mlse_top.sv	2026-12-21 21:55:37.708776978 +0000
+++ b/rtl/mlse_top.sv	2026-12-21 21:55:49.964332345 +0000
@@ -26,6 +26,8 @@
   logic                        packet_valid;
   logic                        cfg_we;
   logic [95:0]                 cfg_level;
+  logic                        map_gray;
+  logic [19:1]                 gray_stage;
   logic [BLOCK_SYMBOLS*6-1:0]  symbols;
   logic [TILES-1:0]            sym_valid;
   logic [27:0]                 metrics;
@@ -67,6 +69,15 @@
     end
   end
 
+  // Carry each block's output code beside it, stage k beside valid[k]. A
+  // packet accepted at edge p loads map_gray at p+1, the edge that accepts
+  // the first block to use it, so map_gray serves as stage 0. The stages need
+  // no reset, because every block loads its code at stage 1 from map_gray,
+  // which reset clears.
+  always_ff @(posedge clk) begin
+    gray_stage <= {gray_stage[18:1], map_gray};
+  end
+
   // input registers, one slice above each tile
   for (genvar tile = 0; tile < TILES; tile++) begin : g_input
     mlse_input_slice #(.WIDTH(SYMBOL_WIDTH)) u_slice (
@@ -89,7 +100,8 @@
     .packet_valid (packet_valid),
     .packet       (symbols[6*36 +: 144]),
     .cfg_we       (cfg_we),
-    .cfg_level    (cfg_level)
+    .cfg_level    (cfg_level),
+    .map_gray     (map_gray)
   );
 
   // tile row, tile 0 at the west end
@@ -201,6 +213,7 @@
       .clk      (clk),
       .scan_en  (scan_en),
       .valid    (deliver),
+      .gray     (gray_stage[19]),
       .dec_data (decisions[DECISION_WIDTH*tile +: DECISION_WIDTH]),
       .fec_data (fec_data[DECISION_WIDTH*tile +: DECISION_WIDTH])
     );
