--- a/rtl/vdec_regs.v
+++ b/rtl/vdec_regs.v
@@ -102,7 +102,7 @@
     end else begin
       error_bits <= error_next;
       error_mask <= error_mask_next;
-      status_error <= |(error_next & error_mask_next);
+      status_error <= |(error_next & error_mask);
       status_busy <= busy;
       blocks <= blocks + {7'd0, block_done};
     end
