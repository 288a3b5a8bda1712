--- rtl/distributor.sv
+++ rtl/distributor.sv
@@ -167,6 +167,7 @@
   // acknowledgement leaves several cycles after the write.
   logic [6:0] read_binary;
   logic [6:0] write_binary;
+  logic [5:0] level;
   logic [6:0] level_base;
   logic [1:0] level_steps;
   logic [6:0] level_mark_q;
@@ -182,7 +183,10 @@
   // The mark misses the pointer's return to zero in restart phase 0 for one cycle. We leave it,
   // because the FIFO cannot run again until its phase has stepped back up to 3.
   assign write_binary = gray_decode(txf_wr_gray);
-  assign level_base = write_binary - 7'(cfg_idle_level);
+
+  // Below 8 the FIFO would run dry before the reads are seen, so 0 to 7 act as 8 to 15
+  assign level = {cfg_idle_level[5:4], cfg_idle_level[3] | ~|cfg_idle_level[5:4], cfg_idle_level[2:0]};
+  assign level_base = write_binary - 7'(level);
   assign level_steps = 2'(push && !full) + 2'(!rst && enter);
 
   always_ff @(posedge clk) begin
--- rtl/ingress.sv
+++ rtl/ingress.sv
@@ -767,7 +767,7 @@
       4'd12:   read_value = {24'd0, underflow_count};
       4'd13:   read_value = {16'd0, dropped_total};
       4'd14:   read_value = scratch_q;
-      default: read_value = {16'h5053, 8'(DESKEW_DEPTH), 8'h01};
+      default: read_value = {16'h5053, 8'(DESKEW_DEPTH), 8'h03};
     endcase
   end
 
