--- a/tb/flathead_pme_tb.sv
+++ b/tb/flathead_pme_tb.sv
@@ -504,11 +504,41 @@
 
   // Runs
   task automatic run_overflow();
-    logic [31:0] value;
-    run_phases();
-    ring.read(REG_GUARD, value);
-    if (value == 0)
+    bit          present;
+    logic [31:0] guard_dense;
+    logic [31:0] guard_fill;
+
+    // Guard on the dense tables
+    load_phase(0, present);
+    if (!present) begin
+      fail($sformatf("no vectors %s", vector_path(0, "in")));
+      return;
+    end
+    source.start();
+    wait_phase(0);
+    ring.read(REG_GUARD, guard_dense);
+    note($sformatf("GUARD %0d after the dense tables", guard_dense));
+    if (guard_dense == 0)
       fail("GUARD is 0 after the overflow vectors");
+
+    // Cards in slot 8 on the fill tables, whose load-done also clears the flows
+    load_phase(1, present);
+    if (!present) begin
+      fail($sformatf("no vectors %s for the fill tables", vector_path(1, "in")));
+      return;
+    end
+    ring.write(REG_CTRL, 32'd0);
+    wait_status("BUFFER_EMPTY and FLOWS_IDLE", (32'd1 << STATUS_BUFFER_EMPTY) | (32'd1 << STATUS_FLOWS_IDLE));
+    load_tables("fill");
+    set_enable();
+    source.start();
+    wait_phase(1);
+
+    // No candidate may find the slots full on the fill tables
+    ring.read(REG_GUARD, guard_fill);
+    if (guard_fill != guard_dense)
+      fail($sformatf("GUARD went from %0d to %0d on the fill tables", guard_dense, guard_fill));
+    final_checks(32'd0);
   endtask
 
   task automatic run_malformed();
