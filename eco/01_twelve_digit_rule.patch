diff --git a/model/patterns.py b/model/patterns.py
index 678e816..fc5fd49 100644
--- a/model/patterns.py
+++ b/model/patterns.py
@@ -11,7 +11,7 @@ CARD = {
     "first_digits": "23456",
     "open_inside_run": False,
     "min_group": 4,
-    "lengths": (13, 19),
+    "lengths": (12, 19),
     "luhn": True,
 }
 
@@ -29,7 +29,7 @@ OVERFLOW_CARD = {
     "first_digits": DIGITS,
     "open_inside_run": True,
     "min_group": 1,
-    "lengths": (13, 19),
+    "lengths": (12, 19),
     "luhn": True,
 }
 
@@ -50,7 +50,7 @@ FILL_CARD = {
     "first_digits": "9",
     "open_inside_run": True,
     "min_group": 4,
-    "lengths": (13, 19),
+    "lengths": (12, 19),
     "luhn": True,
 }
 
diff --git a/model/pme_model.py b/model/pme_model.py
index c6a19e7..c9592b4 100644
--- a/model/pme_model.py
+++ b/model/pme_model.py
@@ -175,7 +175,7 @@ class Context:
             if slot.kind == CARD and slot.count == LEADING_DIGITS + 1:
                 slot.first = address
             if slot.kind == CARD:
-                accepting = 13 <= slot.count <= patterns.CARD_DIGITS_MAX and slot.luhn_a == 0
+                accepting = 12 <= slot.count <= patterns.CARD_DIGITS_MAX and slot.luhn_a == 0
             else:
                 accepting = slot.count == patterns.IDENT_DIGITS and ident_part == 3
             if accepting:
diff --git a/rtl/lane/pme_lane_slot.sv b/rtl/lane/pme_lane_slot.sv
index 5d50c36..89f97b5 100644
--- a/rtl/lane/pme_lane_slot.sv
+++ b/rtl/lane/pme_lane_slot.sv
@@ -57,7 +57,7 @@ module pme_lane_slot
   assign luhn_b = add_mod10(slot.luhn_a, doubled);
 
   // Find the accepting point and length limit
-  assign card_point  = !slot.ident && count >= 5'd13 && count <= 5'd19 && luhn_a == 4'd0;
+  assign card_point  = !slot.ident && count >= 5'd12 && count <= 5'd19 && luhn_a == 4'd0;
   assign ident_point = slot.ident && count == 5'd9 && ident_part == 2'd3;
   assign point       = is_digit && !kind_end && (card_point || ident_point);
   assign limit       = is_digit && (slot.ident ? count == 5'd10 : count == 5'd20);
