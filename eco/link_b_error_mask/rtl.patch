--- a/rtl/ldb_status.sv
+++ b/rtl/ldb_status.sv
@@ -107,6 +107,12 @@
   );
 
   // outputs
+  // Link B is idle in mode_b, so its lock loss, lane range and write-side FIFO
+  // events set no flag there.
+  logic link_b_counts;
+
+  assign link_b_counts = ~mode_b;
+
   always_ff @(posedge clk_pll or negedge rst_pll_n) begin
     if (!rst_pll_n) begin
       sts_lock <= '0;
@@ -115,8 +121,8 @@
       sts_lock[0] <= lock_a_seen & ~la_dead;
       sts_lock[1] <= lock_b_seen & ~lb_dead & ~mode_b;
       sts_err[0] <= sts_err[0] | change[0];
-      sts_err[1] <= sts_err[1] | change[3];
-      sts_err[2] <= sts_err[2] | change[1] | change[4];
+      sts_err[1] <= sts_err[1] | (change[3] & link_b_counts);
+      sts_err[2] <= sts_err[2] | change[1] | (change[4] & link_b_counts);
       sts_err[3] <= sts_err[3] | change[2] | change[5];
     end
   end
