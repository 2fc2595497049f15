--- a/rtl/shp_rd_inv.sv
+++ b/rtl/shp_rd_inv.sv
@@ -55,21 +55,27 @@
   logic       emit;
   logic       segment_started_q;
   logic       read_error_q;
+  logic       discard_seen_q;
 
   assign take_first = cor_valid_q & cor_first_q;
   assign take_next  = cor_valid_q & ~cor_first_q & segment_open_q;
   assign discard    = cor_valid_q & ~cor_first_q & ~segment_open_q;
   assign emit       = take_first | take_next;
 
+  // Beats discarded while waiting count one error until a segment opens. The
+  // flag clears in the first cycle with the segment open, when no beat can be
+  // discarded.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       segment_open_q    <= 1'b0;
       beat_count_q      <= '0;
       segment_started_q <= 1'b0;
       read_error_q      <= 1'b0;
+      discard_seen_q    <= 1'b0;
     end else begin
       segment_started_q <= take_first;
-      read_error_q      <= (take_first & segment_open_q) | discard;
+      read_error_q      <= (take_first & segment_open_q) | (discard & ~discard_seen_q);
+      discard_seen_q    <= discard | (discard_seen_q & ~segment_open_q);
       if (take_first) begin
         segment_open_q <= 1'b1;
         beat_count_q   <= 8'd1;
