--- a/tb/flc_tb.sv
+++ b/tb/flc_tb.sv
@@ -2136,8 +2136,12 @@
     join
     cpl_hold = 0;
     run_traffic(1500);
+    // Stale completions stop while the counters are read, because the expected
+    // CPL_DROPPED is taken before the read reaches the core.
+    cpl_stale_percent = 0;
     drain();
     check_counters("after core reset in traffic");
+    cpl_stale_percent = 2;
 
     // APB reset alone in mid-traffic and in mid-access
     set_age_period(32'h0300);
@@ -2158,8 +2162,10 @@
     join
     apb_expect(ADDR_SCRATCH, 0, "SCRATCH after APB reset");
     apb_expect(ADDR_AGE_PERIOD, 32'h0300, "AGE_PERIOD kept across APB reset");
+    cpl_stale_percent = 0;
     drain();
     check_counters("after APB reset in traffic");
+    cpl_stale_percent = 2;
 
     // APB access in the first cycle after the APB reset
     apb_write(ADDR_SCRATCH, 32'h1234);
