--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -21,6 +21,7 @@
   // SCHEDULER: INTERIOR CHILD 0, INTERIOR CHILD 1, INTERIOR PARENT, LEAF PARENT
   input  logic [3:0] consume,
   output logic [3:0] available,
+  output logic [3:0] low,          // fewer than 4 credits, for the yield rule
 
   // EVENTS
   output logic       event_stale,
@@ -114,6 +115,16 @@
         else
           available[(i == 5) ? 3 : i] <= fits ? (added != 10'd0) : (base != 10'd0);
       end
+
+      // Registered live < 4, so that the pick's yield compare starts from a flop
+      always_ff @(posedge clk) begin
+        if (!reset_n)
+          low[(i == 5) ? 3 : i] <= 1'b1;
+        else if (take)
+          low[(i == 5) ? 3 : i] <= fits_after_take ? (added < 10'd5) : (base < 10'd5);
+        else
+          low[(i == 5) ? 3 : i] <= fits ? (added < 10'd4) : (base < 10'd4);
+      end
     end
   end
 
@@ -163,11 +174,13 @@
     end
   end
 
-  // The pick never takes a credit that is not there
+  // The pick never takes a credit that is not there, and its low flags follow the counters
   always_ff @(posedge clk) begin
     if (reset_n)
-      for (int j = 0; j < 4; j++)
+      for (int j = 0; j < 4; j++) begin
         assert (!consume[j] || live[consume_index[j]] != 9'd0);
+        assert (low[j] == (live[consume_index[j]] < 9'd4));
+      end
   end
 
 endmodule
