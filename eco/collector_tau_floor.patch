diff --git a/rtl/top/vaasa_collect.sv b/rtl/top/vaasa_collect.sv
index 46936c8..7a198f6 100644
--- a/rtl/top/vaasa_collect.sv
+++ b/rtl/top/vaasa_collect.sv
@@ -394,8 +394,18 @@ module vaasa_collect
     .gated_clk  (soft_data_clk)
   );
 
+  // Tau floor
+  // The demapper scales by the reciprocal of tau from a table with no entry
+  // for zero, so the port sends max(tau, 1). Bits 23:9 are zero wherever the
+  // floor acts, and only bit 8 takes the NOR of them.
+  logic [SOFT_WIDTH-1:0] soft_next;
+  logic                  tau_zero;
+
+  assign soft_next = fifo_q[read_ptr_q];
+  assign tau_zero = ~|soft_next[TAG_WIDTH+1 +: VAR_WIDTH-1];
+
   always_ff @(posedge soft_data_clk) begin
-    soft_data <= fifo_q[read_ptr_q];
+    soft_data <= soft_next | (SOFT_WIDTH'(tau_zero) << TAG_WIDTH);
   end
 
   // Return count: the slot is read out with its last word in the FIFO
