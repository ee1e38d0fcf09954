# ============================================================================
# revb_bench_id.patch : the bench expects each revision's ID word
# ============================================================================
# Applied to a copy of the bench; +revision_b selects 0x5652_0002.
--- a/tb/vrf_tb_pkg.sv
+++ b/tb/vrf_tb_pkg.sv
@@ -82,7 +82,9 @@
   localparam logic [11:0] ADDR_ERROR    = 12'h008;
   localparam logic [11:0] ADDR_PASSES   = 12'h00C;
   localparam logic [11:0] ADDR_ELEMENTS = 12'h010;
-  localparam logic [31:0] ID_VALUE      = 32'h5652_0001;
+  // Bits 7:0 of the ID word give the revision.
+  localparam logic [31:0] ID_VALUE_A    = 32'h5652_0001;
+  localparam logic [31:0] ID_VALUE_B    = 32'h5652_0002;
 
   // ==========================================================================
   // Element states and bench records
--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -15,6 +15,7 @@
   string       test_name;
   int          seed;
   bit          revision_b;
+  logic [31:0] id_value;
 
   logic        vclk;
   logic        pclk;
@@ -31,6 +32,7 @@
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
     revision_b = $test$plusargs("revision_b");
+    id_value   = revision_b ? ID_VALUE_B : ID_VALUE_A;
     // pclk is offset from vclk so that no two edges meet
     pclk_phase_ns = 3.1 + 0.1 * (seed % 4);
   end
@@ -1283,7 +1285,7 @@
         fail($sformatf("APB read of unmapped %h without PSLVERR", address));
       end
     end else if (address == ADDR_ID) begin
-      if (slverr !== 1'b0 || rdata !== ID_VALUE) begin
+      if (slverr !== 1'b0 || rdata !== id_value) begin
         fail($sformatf("ID read %h, PSLVERR %b", rdata, slverr));
       end
     end else if (reset_overlap == 2) begin
@@ -1406,7 +1408,7 @@
   // Registers as the model has them, read when no command is outstanding
   task automatic apb_check_quiet();
     logic [31:0] rdata;
-    apb_read_check(ADDR_ID, ID_VALUE, 1'b1, 1'b0, rdata);
+    apb_read_check(ADDR_ID, id_value, 1'b1, 1'b0, rdata);
     apb_read_check(ADDR_STATUS, 32'd0, 1'b1, 1'b0, rdata);
     apb_read_check(ADDR_ERROR, model.error_value(), 1'b1, 1'b0, rdata);
     apb_read_check(ADDR_ELEMENTS, model.elements_value(), 1'b1, 1'b0, rdata);
@@ -2607,7 +2609,7 @@
         join_none
         wait (branch_done[1:0] == 2'b11);
         apb_first_access(ADDR_ERROR, model.error_value());
-        apb_first_access(ADDR_ID, ID_VALUE);
+        apb_first_access(ADDR_ID, id_value);
       end
     end
 
@@ -2664,7 +2666,7 @@
         #(200.0 * vclk_period_ns);
         @(negedge pclk);
         pclk_reset(PRST_MIN_CYCLES);
-        apb_first_access(ADDR_ID, ID_VALUE);
+        apb_first_access(ADDR_ID, id_value);
         branch_done[2] = 1'b1;
       end
     join_none
@@ -2690,7 +2692,7 @@
           #((100.0 + (order == 1 ? 30.0 : 0.0)) * vclk_period_ns);
           @(negedge pclk);
           pclk_reset(PRST_MIN_CYCLES);
-          apb_first_access(ADDR_ID, ID_VALUE);
+          apb_first_access(ADDR_ID, id_value);
           apb_first_access(ADDR_ERROR, 32'd0);
           branch_done[2] = 1'b1;
         end
@@ -2854,7 +2856,7 @@
         #(100.0 * vclk_period_ns);
         for (int n = 0; n < 4; n++) begin
           apb_read_check(ADDR_ERROR, 32'd0, 1'b0, 1'b0, rdata);
-          apb_read_check(ADDR_ID, ID_VALUE, 1'b1, 1'b0, rdata);
+          apb_read_check(ADDR_ID, id_value, 1'b1, 1'b0, rdata);
           apb_write_check(ADDR_ERROR, 32'd1, 1'b0, slverr);
           apb_read_check(ADDR_ELEMENTS, 32'd0, 1'b0, 1'b0, rdata);
         end
