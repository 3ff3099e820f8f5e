# ============================================================================
# pending_fifo.patch    Pending FIFO repair on the frozen RTL
# ============================================================================

--- a/rtl/vtex_pending_fifo.sv
+++ b/rtl/vtex_pending_fifo.sv
@@ -74,9 +74,10 @@
 
   // The line state comes with the pass, or from the lookup of the previous
   // cycle when that was for the same row, so issue depends on flops only.
-  // The lookup counts only when the head was valid. A valid head refers to
-  // its row, so the row cannot be reallocated at that edge, while the row
-  // left in an empty head register may be the victim of the pass being
+  // The lookup counts only for a valid head that makes a cache access. Such
+  // a head refers to its row, so the row cannot be reallocated at that edge.
+  // An empty pass holds no reference, and the row left in an empty head
+  // register, or given to an empty pass, may be the victim of the pass being
   // written, whose sector is not yet in the banks.
   logic       head_known_valid;
   logic       looked_valid;
@@ -87,7 +88,7 @@
     if (!rst_n) begin
       looked_valid <= 1'b0;
     end else begin
-      looked_valid <= head_valid & head_line_valid;
+      looked_valid <= head_valid & !head_pass.info.empty & head_line_valid;
     end
   end
 
@@ -158,7 +159,10 @@
   assign credit_take = issue & head_pass.info.last;
 
   // space is registered from next cycle's occupancy. The late in_valid only
-  // matters with 127 slots taken, so it enters the last gate.
+  // matters with 127 slots taken, so it enters the last gate. Four lanes
+  // issue one pass every two cycles, so space also falls for the cycle after
+  // each write, and the tags then hold their next pass for a cycle. Passes
+  // of several-pass hits would otherwise fill the FIFO.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       head_valid     <= 1'b0;
@@ -169,7 +173,7 @@
       head_valid     <= head_load | (head_valid & !issue);
       prefetch_valid <= ram_read_en | (prefetch_valid & !head_free);
       out_valid      <= issue;
-      space          <= space_next;
+      space          <= space_next & !(ALTERNATE & in_valid);
     end
   end
 
