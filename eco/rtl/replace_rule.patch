--- a/rtl/qar_slice.sv
+++ b/rtl/qar_slice.sv
@@ -331,6 +331,7 @@
   logic [1:0]  slot;
   logic [15:0] remaining;
   logic        price_differs;
+  logic        carried;
 
   qar_slice_update u_update (
     .record_in   (record_in),
@@ -349,7 +350,8 @@
     .result      (result),
     .slot        (slot),
     .remaining   (remaining),
-    .price_differs (price_differs)
+    .price_differs (price_differs),
+    .carried     (carried)
   );
 
   // Forwarding register
@@ -377,13 +379,17 @@
   logic [15:0]  s1_filled;
   logic [6:0]   state_after;
   logic         record_new;
+  logic         new_or_carried;
 
   assign state_after = duplicate ? record_in[254:248] : record_out[254:248];
   assign record_new  = ~select_forward & ~select_bank0 & ~select_bank1;
 
+  // New record or carried fill
+  assign new_or_carried = record_new | carried;
+
   assign s1_filled = (s1_slot[39:24] | s1_slot[71:56]) & {16{s1_fill & ~duplicate}};
 
-  assign s1_report = {record_new,
+  assign s1_report = {new_or_carried,
                       state_after,
                       s1_match,
                       remaining,
--- a/rtl/qar_slice_update.sv
+++ b/rtl/qar_slice_update.sv
@@ -20,7 +20,8 @@
   output logic [2:0]   result,
   output logic [1:0]   slot,
   output logic [15:0]  remaining,
-  output logic         price_differs
+  output logic         price_differs,
+  output logic         carried
 );
 
   // --------------------------------------------------------------------------
@@ -374,6 +375,13 @@
   // later finds its deficit.
   assign fill_late = fill_cancel & ~any_match & ~newer_than_held & repl_free;
 
+  // Replace rule
+  // A version older than LIVE is never newer than every slot, so the REPL
+  // claim is tested without the flag that fill_late waits for.
+  logic live_carry;
+
+  assign live_carry = op_fill & older_than_live & (repl_match | (~any_match & repl_free));
+
   // Moves into REPL
   logic pend_to_repl;
   logic live_to_repl;
@@ -407,6 +415,7 @@
   logic        live_arithmetic_hit;
   logic        live_kept;
   logic [71:0] live_settled;
+  logic [71:0] live_resolved;
   logic [71:0] live_next;
 
   assign live_arithmetic_hit = live_match & (fill_cancel | (op_register & live_claim));
@@ -417,7 +426,15 @@
                       | ({72{ack_pend}}            & pend)
                       | ({72{ack_swap}}            & repl);
 
-  assign live_next = claim ? op_slot : live_settled;
+  assign live_resolved = claim ? op_slot : live_settled;
+
+  // The carry takes the sizes from LIVE's draw or grow candidate, which a
+  // fill of REPL leaves idle. It settles after the claim flag, so it
+  // selects last.
+  assign live_next = {live_carry ? live_arithmetic[71:56] : live_resolved[71:56],
+                      live_resolved[55:40],
+                      live_carry ? live_arithmetic[39:24] : live_resolved[39:24],
+                      live_resolved[23:0]};
 
   // PEND
   logic        pend_kept;
@@ -602,6 +619,12 @@
                                        | ({16{report_pend}} & pend_size)
                                        | ({16{report_repl}} & repl_size));
 
+  // Carry report
+  logic live_room;
+
+  assign live_room = live_claim ? ~&live_size : |live_size;
+  assign carried   = ~duplicate & live_carry & live_room & (|(bid_operand | ask_operand));
+
   // Result code
   // An ack sees a PEND reject claim as no slot
   logic held_match;
