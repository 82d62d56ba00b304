diff --git a/rtl/lane/pme_lane_slot.sv b/rtl/lane/pme_lane_slot.sv
index 89f97b5..1db96a5 100644
--- a/rtl/lane/pme_lane_slot.sv
+++ b/rtl/lane/pme_lane_slot.sv
@@ -57,7 +57,7 @@ module pme_lane_slot
   assign luhn_b = add_mod10(slot.luhn_a, doubled);
 
   // Find the accepting point and length limit
-  assign card_point  = !slot.ident && count >= 5'd12 && count <= 5'd19 && luhn_a == 4'd0;
+  assign card_point  = !slot.ident && count >= 5'd11 && count <= 5'd19 && luhn_a == 4'd0;
   assign ident_point = slot.ident && count == 5'd9 && ident_part == 2'd3;
   assign point       = is_digit && !kind_end && (card_point || ident_point);
   assign limit       = is_digit && (slot.ident ? count == 5'd10 : count == 5'd20);
