--- a/rtl/top/vrf_pass_selector.sv
+++ b/rtl/top/vrf_pass_selector.sv
@@ -29,7 +29,7 @@
 );
 
   // Class order between new and retried slots, given to its tie cell
-  localparam logic RETRY_FIRST = 1'b0;
+  localparam logic RETRY_FIRST = 1'b1;
 
   localparam int SLOTS      = NET_WIDTH;
   localparam int P          = NET_PORTS;
