--- a/rtl/lane/pme_lane_slot.sv
+++ b/rtl/lane/pme_lane_slot.sv
@@ -40,6 +40,7 @@
   logic        limit;
   logic        close;
   logic        send;
+  logic        leading_only;
 
   // Confirm or drop the provisional point
   assign confirm    = slot.prov_valid && !is_digit;
@@ -65,13 +66,20 @@
   assign close = kind_end || limit;
   assign send  = close && conf_valid && conf_mask;
 
+  // Find a card that still has only leading digits, none of which it masks
+  assign leading_only = !slot.ident && slot.count <= 5'd6;
+
   always_comb begin
     next = slot;
 
+    // Mark every slot that is open at the packet end, with or without a span
+    if (end_step) begin
+      next.span_open = slot.active;
+    end
+
     if (end_step && slot.active) begin
       next.active       = 1'b0;
-      next.span_pending = 1'b1;
-      next.span_open    = 1'b1;
+      next.span_pending = !leading_only;
       next.prov_end     = slot.first;
       next.conf_end     = last_address;
     end
--- a/rtl/lane/pme_lane_track.sv
+++ b/rtl/lane/pme_lane_track.sv
@@ -161,6 +161,7 @@
   logic        end_pass;
   logic        open_card;
   logic        open_ident;
+  logic        open_is_digit;
   logic [14:0] open_address;
   logic [3:0]  open_digit;
   logic [3:0]  open_doubled;
@@ -169,6 +170,7 @@
     end_pass     <= end_step;
     open_card    <= byte_step && event_is_digit && event_card_part == 2'd2;
     open_ident   <= byte_step && event_is_digit && event_ident_part == 2'd2;
+    open_is_digit <= byte_step && event_is_digit;
     open_address <= event_address;
     open_digit   <= event_digit;
     open_doubled <= event_doubled;
@@ -225,8 +227,8 @@
   assign need_guard  = (open_card && !card_found) || (open_ident && !ident_found);
   assign guard_entry = need_guard && !track_ring[1].guard;
 
-  // Carried state, after the packet-end step has turned each open
-  // candidate into a waiting span. It is exact only for one starting digit.
+  // Carried state, after the packet-end step has marked each open
+  // candidate. It is exact only for one starting digit.
   logic [MATCH_SLOTS-1:0] open_at_end;
   logic                   any_open;
   logic                   guard_at_end;
@@ -238,7 +240,7 @@
 
   always_comb begin
     for (int i = 0; i < MATCH_SLOTS; i++) begin
-      open_at_end[i] = slot_ring[1][i].span_pending && slot_ring[1][i].span_open;
+      open_at_end[i] = slot_ring[1][i].span_open;
     end
   end
 
@@ -273,6 +275,13 @@
     opened_track = track_ring[1];
     opened_slots = slot_ring[1];
 
+    // Start a card's spans at its seventh digit, which leaves the first six in clear
+    for (int i = 0; i < MATCH_SLOTS; i++) begin
+      if (open_is_digit && slot_ring[1][i].active && !slot_ring[1][i].ident && slot_ring[1][i].count == 5'd7) begin
+        opened_slots[i].first = open_address;
+      end
+    end
+
     for (int i = 0; i < MATCH_SLOTS; i++) begin
       if ((open_card && card_select[i]) || (open_ident && ident_select[i])) begin
         opened_slots[i].active     = 1'b1;
