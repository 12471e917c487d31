--- a/rtl/allreduce_engine.sv
+++ b/rtl/allreduce_engine.sv
@@ -547,6 +547,7 @@
 
   // TRANSMIT CREDITS AND GRANTS
   logic [3:0] credit_available;
+  logic [3:0] credit_low;
   logic [3:0] credit_consume;
 
   credit_counters u_credits (
@@ -565,6 +566,7 @@
     .grant_message       (grant_message),
     .consume             (credit_consume),
     .available           (credit_available),
+    .low                 (credit_low),
     .event_stale         (event_stale_credit),
     .event_overflow      (event_credit_overflow)
   );
@@ -713,6 +715,7 @@
     .leaf_write_slot              (leaf_write_slot),
     .leaf_write_finish            (leaf_write_finish),
     .credit_available             (credit_available),
+    .credit_low                   (credit_low),
     .credit_consume               (credit_consume),
     .write_credit_return          (write_credit_return),
     .bank_enable                  (command_bank_enable),
