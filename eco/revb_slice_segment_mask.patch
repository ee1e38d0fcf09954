# ============================================================================
# revb_slice_segment_mask.patch : zero flag for segment sources past vl
# ============================================================================
--- a/rtl/slice/vrf_addr_gen.sv
+++ b/rtl/slice/vrf_addr_gen.sv
@@ -306,8 +306,8 @@
       end
     end
 
-    // segment sources past vl read the tail element
-    assign walk_zero[lane] = 1'b0;
+    // segment sources past vl are masked and written as zero
+    assign walk_zero[lane] = (cur_op == OP_SEGMENT) & (lane_src_q[lane] >= cur_vl);
   end
 
   vrf_clock_gate u_lane_gate (
