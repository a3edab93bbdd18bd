diff -ru a/rtl/cfg_ring.sv b/rtl/cfg_ring.sv
--- a/rtl/cfg_ring.sv
+++ b/rtl/cfg_ring.sv
@@ -18,6 +18,7 @@
   output logic [1:0]  cfg_delta_shift,
   output logic [8:0]  cfg_cell_id,
   output logic [2:0]  cfg_n_prb,
+  output logic [3:0]  cfg_antenna_off,
   output logic [1:0]  cfg_wlen1,
   output logic [1:0]  cfg_wlen2,
   output logic [1:0]  cfg_wlen3,
@@ -173,4 +174,15 @@
     end
   end
 
+  // Copy the excluded antennas
+  // Keep these on the ungated clock with a hold on copy, because spare
+  // flip-flops with a hold mux on D carry them in the netlist change.
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      cfg_antenna_off <= 4'd0;
+    end else if (copy) begin
+      cfg_antenna_off <= image[2][7:4];
+    end
+  end
+
 endmodule
diff -ru a/rtl/pucch_detector.sv b/rtl/pucch_detector.sv
--- a/rtl/pucch_detector.sv
+++ b/rtl/pucch_detector.sv
@@ -64,6 +64,7 @@
   logic [1:0]  cfg_delta_shift;
   logic [8:0]  cfg_cell_id;
   logic [2:0]  cfg_n_prb;
+  logic [3:0]  cfg_antenna_off;
   logic [1:0]  cfg_wlen1;
   logic [1:0]  cfg_wlen2;
   logic [1:0]  cfg_wlen3;
@@ -333,6 +334,7 @@
     .cfg_delta_shift (cfg_delta_shift),
     .cfg_cell_id     (cfg_cell_id),
     .cfg_n_prb       (cfg_n_prb),
+    .cfg_antenna_off (cfg_antenna_off),
     .cfg_wlen1       (cfg_wlen1),
     .cfg_wlen2       (cfg_wlen2),
     .cfg_wlen3       (cfg_wlen3),
@@ -563,10 +565,11 @@
       page_delay[1] <= page_delay[0];
     end
 
+    // Zero the word of an excluded antenna
     if (LANES == 2) begin : g_pair
-      assign bank_rdata[32 * i +: 32] = grid_rd_data[{1'(i), select_delay[1][0], page_delay[1]}];
+      assign bank_rdata[32 * i +: 32] = cfg_antenna_off[{1'(i), select_delay[1][0]}] ? 32'd0 : grid_rd_data[{1'(i), select_delay[1][0], page_delay[1]}];
     end else begin : g_all
-      assign bank_rdata[32 * i +: 32] = grid_rd_data[{select_delay[1], page_delay[1]}];
+      assign bank_rdata[32 * i +: 32] = cfg_antenna_off[select_delay[1]] ? 32'd0 : grid_rd_data[{select_delay[1], page_delay[1]}];
     end
   end
 
