--- a/tb/pta_tb.sv
+++ b/tb/pta_tb.sv
@@ -426,7 +426,7 @@
     item.line = 0;
     item.free = 1'b0;
     item.epoch = 0;
-    for (int offset = 0; offset < count; offset += 16) begin
+    for (int offset = 0; offset < count || offset == 0; offset += 16) begin
       beat = '0;
       for (int lane = 0; lane < 16 && offset + lane < count; lane++) begin
         beat.data[8 * lane +: 8] = build_bytes[first + offset + lane];
@@ -1261,7 +1261,7 @@
       if (host_tvalid === 1'b1 && host_tready === 1'b1) begin
         last_activity = cycle;
         beat = {host_tlast, host_tkeep, host_tdata};
-        if (!keep_contiguous(host_tkeep) || (!host_tlast && host_tkeep != 16'hFFFF)) begin
+        if (!keep_packed(host_tkeep, host_tlast, open_packet)) begin
           fail($sformatf("host_tkeep %04h is not packed from lane 0 (tlast %0d)", host_tkeep, host_tlast));
         end
         if (!open_packet) begin
@@ -2621,37 +2621,14 @@
     repeat (test_name == "power_up" ? POWER_UP_RESET_CYCLES : RESET_CYCLES) @(negedge clk);
     rst_n = 1'b1;
 
-    case (test_name)
-      "headers", "turnaround", "split", "order", "errors": run_case(test_name);
-      "workload": run_full_rate("workload", "ingress_beats_per_kcycle", WORKLOAD_WINDOW_CYCLES);
-      "config": begin
-        start_stalls(8);
-        run_case(test_name);
-        stop_stalls();
-      end
-      "single": run_single();
-      "uneven", "shared_placed", "shared_unplaced", "eight_placed", "sixteen_unplaced", "rate": run_rate(test_name,
-        rate_minimum(test_name));
-      "overflow": begin
-        run_overflow();
-        run_after("capacity");
-      end
-      "backpressure": begin
-        run_backpressure();
-        run_rate_cases();
-      end
-      "reset": begin
-        run_reset();
-        run_after("reset_hold");
-      end
-      "power_up": run_power_up();
-      "bist": run_bist();
-      default: fatal($sformatf("unknown test %s", test_name));
-    endcase
+    run_phase(test_name);
+    run_later_phases();
     if (errors == 0) begin
       page_audit();
     end
     finish_run();
   end
 
+  `include "pta_pi_bench.svh"
+
 endmodule
