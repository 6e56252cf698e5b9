--- a/tb/pta_tb.sv
+++ b/tb/pta_tb.sv
@@ -559,7 +559,7 @@
         item.line = line;
         item.free = word[255:252] == 4'd3;
         item.epoch = epoch;
-        if (kind_has_packet(word[3:0])) begin
+        if (packet_follows(word[31:0])) begin
           collecting = 1'b1;
         end else begin
           case_items.push_back(item);
@@ -1011,7 +1011,7 @@
       end
       return;
     end
-    has_packet = kind_has_packet(kind);
+    has_packet = packet_follows(desc[31:0]);
     if (has_packet) begin
       packet_descs_taken++;
     end
@@ -1024,7 +1024,7 @@
 
   // a deferred descriptor is judged when the packet ahead of it has ended
   task automatic judge_deferred();
-    while (deferred.size() > 0 && (!kind_has_packet(deferred[0][3:0]) || done_packets.size() > 0)) begin
+    while (deferred.size() > 0 && (!packet_follows(deferred[0][31:0]) || done_packets.size() > 0)) begin
       judge_descriptor(deferred.pop_front());
     end
   endtask
@@ -1038,7 +1038,7 @@
 
     kind = desc[3:0];
     conn = int'(desc[11:4]);
-    has_packet = kind_has_packet(kind);
+    has_packet = packet_follows(desc[31:0]);
     if (has_packet) begin
       packet = done_packets.pop_front();
       bytes = count_bytes(packet);
@@ -1251,7 +1251,7 @@
       if (host_tvalid === 1'b1 && host_tready === 1'b1 && host_tlast === 1'b1) begin
         end_counted = 1'b0;
       end
-      if (host_desc_tvalid === 1'b1 && !awaiting_restart && kind_has_packet(host_desc_tdata[3:0])
+      if (host_desc_tvalid === 1'b1 && !awaiting_restart && packet_follows(host_desc_tdata[31:0])
           && packet_ends_offered <= packet_descs_taken) begin
         fail($sformatf("descriptor %s is offered before the last beat of its packet", describe(host_desc_tdata)));
       end
@@ -2232,21 +2232,11 @@
     repeat (RESET_CYCLES) @(negedge clk);
     rst_n = 1'b1;
 
-    case (test_name)
-      "workload", "headers", "turnaround", "split", "order", "errors": run_case(test_name);
-      "config": begin
-        start_stalls(8);
-        run_case(test_name);
-        stop_stalls();
-      end
-      "single": run_single();
-      "overflow": run_overflow();
-      "backpressure": run_backpressure();
-      "reset": run_reset();
-      "bist": run_bist();
-      default: fatal($sformatf("unknown test %s", test_name));
-    endcase
+    run_phase(test_name);
+    run_later_phases();
     finish_run();
   end
 
+  `include "pta_pi_bench.svh"
+
 endmodule
