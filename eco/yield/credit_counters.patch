--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -21,6 +21,7 @@
   // SCHEDULER: INTERIOR CHILD 0, INTERIOR CHILD 1, INTERIOR PARENT, LEAF PARENT
   input  logic [3:0] consume,
   output logic [3:0] available,
+  output logic [3:0] low,          // fewer than 4 credits, for the yield rule
 
   // EVENTS
   output logic       event_stale,
@@ -125,6 +126,27 @@
         else
           available[(i == 5) ? 3 : i] <= fits ? (added != 10'd0) : (base != 10'd0);
       end
+
+      // Registered live < 4, so that the pick's yield compare starts from a flop. The next count is below 4
+      // (below 5 before a take) only when base and grant are both below 8, so the compare needs the sum of their
+      // three low bits and not the counter's carry chain. A sum below 5 always fits, so the flag needs no fits
+      // select: this equals fits_after_take ? added < 5 : base < 5 (and the same with 4) for every base and grant.
+      logic [5:0] grant_in;
+      logic       both_below_8;
+      logic [3:0] low_bits_sum;
+
+      assign grant_in     = (to_live && live_index == 3'(i)) ? grant_count : 6'd0;
+      assign both_below_8 = (base[9:3] == 7'd0) & (grant_in[5:3] == 3'd0);
+      assign low_bits_sum = {1'b0, base[2:0]} + {1'b0, grant_in[2:0]};
+
+      always_ff @(posedge clk) begin
+        if (!reset_n)
+          low[(i == 5) ? 3 : i] <= 1'b1;
+        else if (take)
+          low[(i == 5) ? 3 : i] <= both_below_8 & (low_bits_sum < 4'd5);
+        else
+          low[(i == 5) ? 3 : i] <= both_below_8 & (low_bits_sum < 4'd4);
+      end
     end
   end
 
@@ -172,11 +194,13 @@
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
