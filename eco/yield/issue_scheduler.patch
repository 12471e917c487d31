--- a/rtl/issue_scheduler.sv
+++ b/rtl/issue_scheduler.sv
@@ -106,6 +106,7 @@
 
   // TRANSMIT CREDITS: INTERIOR CHILD 0, CHILD 1, PARENT, LEAF PARENT
   input  logic [3:0]        credit_available,
+  input  logic [3:0]        credit_low,
   output logic [3:0]        credit_consume,
 
   // HOST-WRITE FIFO CREDITS
@@ -267,6 +268,15 @@
   assign interior_ready   = (|forward_ready) | drain_ready;
   assign prefer_forward_1 = forward_ready[1] & (!forward_ready[0] | child_turn);
 
+  // YIELD
+  // A tree whose candidate's destination holds fewer than 4 credits gives its turn to a tree that holds 4 or more.
+  // The flags are registers of the credit counters, and a drain reads the parent's counter.
+  logic       interior_low;
+  logic       prefer_interior;
+
+  assign interior_low    = prefer_forward_1 ? credit_low[1] : forward_ready[0] ? credit_low[0] : credit_low[2];
+  assign prefer_interior = (interior_low != credit_low[3]) ? credit_low[3] : interior_turn;
+
   // TRANSMIT PICK
   logic       take_interior;
   logic       take_send;
@@ -277,7 +287,7 @@
   logic [1:0] tx_read_bank;
   logic [7:0] tx_read_row;
 
-  assign take_interior  = !bypass & interior_ready & (!send_ready | interior_turn);
+  assign take_interior  = !bypass & interior_ready & (!send_ready | prefer_interior);
   assign take_send      = !bypass & send_ready & !take_interior;
   assign take_forward_1 = take_interior & prefer_forward_1;
   assign take_forward_0 = take_interior & forward_ready[0] & !prefer_forward_1;
