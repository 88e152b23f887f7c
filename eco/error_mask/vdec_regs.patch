--- a/rtl/vdec_regs.v
+++ b/rtl/vdec_regs.v
@@ -38,6 +38,7 @@
   localparam [31:0] NSLICE_VALUE = N_SLICE;
 
   reg [3:0]  error_bits;
+  reg [3:0]  error_mask;
   reg [7:0]  blocks;
   reg [31:0] scale;
   reg [31:0] bias;
@@ -54,11 +55,13 @@
   wire       is_scale;
   wire       is_bias;
   wire       is_table_write;
+  wire       is_error_mask;
   wire       is_table;
   wire       known;
   wire [3:0] error_set;
   wire [3:0] error_clear;
   wire [3:0] error_next;
+  wire [3:0] error_mask_next;
   wire       table_write_start;
   wire       table_read_start;
   wire       immediate;
@@ -73,8 +76,9 @@
   assign is_scale = (reg_addr == 16'h0004);
   assign is_bias = (reg_addr == 16'h0005);
   assign is_table_write = (reg_addr == 16'h0006);
+  assign is_error_mask = (reg_addr == 16'h0007);
   assign is_table = (reg_addr[15:12] == 4'h1) & ({1'b0, reg_addr[11:8]} < N_SLICE);
-  assign known = is_id | is_nslice | is_error | is_status | is_scale | is_bias | is_table_write | is_table;
+  assign known = is_id | is_nslice | is_error | is_status | is_scale | is_bias | is_table_write | is_error_mask | is_table;
 
   assign table_write_start = reg_request & reg_write & is_table_write;
   assign table_read_start = reg_request & ~reg_write & is_table;
@@ -85,15 +89,20 @@
   assign error_clear = (reg_request & reg_write & is_error) ? reg_wdata[3:0] : 4'd0;
   assign error_next = (error_bits & ~error_clear) | error_set;
 
+  // Error mask, a write counts at its own edge
+  assign error_mask_next = (reg_request & reg_write & is_error_mask) ? reg_wdata[3:0] : error_mask;
+
   always @(posedge clk) begin
     if (!rst_n) begin
       error_bits <= 4'd0;
+      error_mask <= 4'hF;
       status_error <= 1'b0;
       status_busy <= 1'b0;
       blocks <= 8'd0;
     end else begin
       error_bits <= error_next;
-      status_error <= |error_next;
+      error_mask <= error_mask_next;
+      status_error <= |(error_next & error_mask_next);
       status_busy <= busy;
       blocks <= blocks + {7'd0, block_done};
     end
@@ -187,6 +196,9 @@
           if (is_bias) begin
             reg_rdata <= bias;
           end
+          if (is_error_mask) begin
+            reg_rdata <= {28'd0, error_mask};
+          end
         end
       end
       if (table_write_start) begin
