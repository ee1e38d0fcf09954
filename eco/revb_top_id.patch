# ============================================================================
# revb_top_id.patch : revision field of the ID word, 0x02 for revision B
# ============================================================================
--- a/rtl/top/vrf_apb_regs.sv
+++ b/rtl/top/vrf_apb_regs.sv
@@ -29,7 +29,8 @@
   input  logic [31:0] read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5652_0001;
+  // Bits 7:0 of the ID word give the revision, 0x02 for revision B.
+  localparam logic [31:0] ID_VALUE = 32'h5652_0002;
 
   // ==========================================================================
   // Address decode
