Testbench for the output mapping cases, reading the patched vectors, and a four-state check of decisions after a reset with no packet
diff -ruN a/tb/mlse_reset_x_tb.sv b/tb/mlse_reset_x_tb.sv
--- a/tb/mlse_reset_x_tb.sv	2026-12-21 21:55:28.644698562 +0000
+++ b/tb/mlse_reset_x_tb.sv	2026-12-21 21:59:39.989850968 +0000
@@ -15,6 +15,7 @@
   logic                       fec_valid;
   logic [BLOCK_SYMBOLS*2-1:0] fec_data;
   int                         unknown_cycles;
+  int                         delivered_known;
 
   mlse_top dut (
     .clk       (clk),
@@ -44,6 +45,7 @@
 
   initial begin
     unknown_cycles = 0;
+    delivered_known = 0;
     scan_en = 1'b0;
     scan_in = '0;
     eq_cfg = 1'b0;
@@ -78,10 +80,32 @@
       #10 check_controls(cycle);
     end
 
+    // check decisions of known symbols after a reset with no packet
+    @(negedge clk);
+    rst_n = 1'b0;
+    eq_valid = 1'b0;
+    eq_data = '0;
+    for (int cycle = 90; cycle < 140; cycle++) begin
+      @(negedge clk);
+      if (cycle == 92) rst_n = 1'b1;
+      eq_valid = (cycle >= 95);
+      @(posedge clk);
+      #10 check_controls(cycle);
+      if (fec_valid === 1'b1) delivered_known++;
+      if (fec_valid === 1'b1 && $isunknown(fec_data)) begin
+        unknown_cycles++;
+        $error("cycle %0d: fec_data=%h unknown for a block of known symbols", cycle, fec_data);
+      end
+    end
+    if (delivered_known == 0) begin
+      unknown_cycles++;
+      $error("no block of known symbols was delivered");
+    end
+
     if (unknown_cycles == 0) begin
       $display("RESET X CHECK PASS");
     end else begin
-      $display("RESET X CHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
+      $display("RESET X CHECK FAIL: %0d cycles with an unknown output", unknown_cycles);
     end
     $finish;
   end
diff -ruN a/tb/mlse_tb.sv b/tb/mlse_tb.sv
--- a/tb/mlse_tb.sv	2026-12-21 21:55:28.644794152 +0000
+++ b/tb/mlse_tb.sv	2026-12-21 21:58:17.376973379 +0000
@@ -46,7 +46,7 @@
 
   // Run state, set here because a netlist run may start the bench's variables from random bits
   string test_name = "";
-  string case_folder = "tests/cases";
+  string case_folder = "build/mlse_top_eco1/src/tests/cases";
   string suffix = "";
   real period_ns = 0.889;
   int period_ps = 889;
@@ -77,8 +77,8 @@
   real edge_time = 0.0;
 
   function automatic bit known_case(string name);
-    string names [9] = '{"workload", "reset", "packets", "idle", "extremes", "ties", "boundary",
-                         "random1", "random2"};
+    string names [11] = '{"workload", "reset", "packets", "idle", "extremes", "ties", "boundary",
+                          "random1", "random2", "mapping", "mapping_reset"};
     foreach (names[i]) begin
       if (name == names[i]) begin
         return 1;
@@ -245,7 +245,7 @@
       period_ns = 0.889;
     end
     if (!$value$plusargs("cases=%s", case_folder)) begin
-      case_folder = "tests/cases";
+      case_folder = "build/mlse_top_eco1/src/tests/cases";
     end
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
