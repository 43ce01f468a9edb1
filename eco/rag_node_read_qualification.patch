diff -ru a/rtl/node/node_loop.sv b/rtl/node/node_loop.sv
--- a/rtl/node/node_loop.sv	2026-12-23 11:12:17.586791825 +0000
+++ b/rtl/node/node_loop.sv	2026-12-23 12:27:14.592171073 +0000
@@ -33,6 +33,8 @@
     output logic [8:0]    read_row1,
     output logic [7:0]    read_block0,
     output logic [7:0]    read_block1,
+    output logic          bank_take0,
+    output logic          bank_take1,
 
     output logic          entry_check,
     output logic [9:0]    entry_frame,
@@ -565,6 +567,8 @@
              && {1'b0, read_block0} == 9'(read_row0 / 9'd3)
              && {1'b0, read_block1} == 9'(read_row1 / 9'd3)));
 
+    assign bank_take0 = take0;
+    assign bank_take1 = take1;
     assign next_pair = position[31:16];
     assign busy = release_valid | locking | entry_pending;
 
diff -ru a/rtl/node/rag_node.sv b/rtl/node/rag_node.sv
--- a/rtl/node/rag_node.sv	2026-12-23 11:12:17.586791825 +0000
+++ b/rtl/node/rag_node.sv	2026-12-23 12:27:20.091053424 +0000
@@ -291,6 +291,16 @@
     // Banks: even payload words in bank 0, odd in bank 1
     logic [31:0] bank0_word;
     logic [31:0] bank1_word;
+    logic        bank_take0;
+    logic        bank_take1;
+    logic        bank_read0;
+    logic        bank_read1;
+
+    // A bank is read only in a release that takes a word from it. The take
+    // comes from the loop in the cycle of rd_en itself, because a registered
+    // one would lag by a release and leave the kept word unread.
+    assign bank_read0 = rd_en & bank_take0;
+    assign bank_read1 = rd_en & bank_take1;
 
     rag_sram_2p u_bank0 (
         .clk       (clock),
@@ -298,7 +308,7 @@
         .wr_en     (bank_write0),
         .wr_addr   (bank_row),
         .wr_data   (bank_data),
-        .rd_en     (rd_en),
+        .rd_en     (bank_read0),
         .rd_addr   (read_row0),
         .rd_data   (bank0_word)
     );
@@ -309,7 +319,7 @@
         .wr_en     (bank_write1),
         .wr_addr   (bank_row),
         .wr_data   (bank_data),
-        .rd_en     (rd_en),
+        .rd_en     (bank_read1),
         .rd_addr   (read_row1),
         .rd_data   (bank1_word)
     );
@@ -349,6 +359,8 @@
         .read_row1         (read_row1),
         .read_block0       (read_block0),
         .read_block1       (read_block1),
+        .bank_take0        (bank_take0),
+        .bank_take1        (bank_take1),
         .entry_check       (entry_check),
         .entry_frame       (entry_frame),
         .stale_slot        (stale_slot),
@@ -430,4 +442,13 @@
     assign busy = deframer_busy | descrambler_busy | unpack_busy | buffer_busy
                 | loop_busy | farrow_busy | gain_busy | smp_valid;
 
+    // Checks
+    // The loop registers a release's take at the edge that reads the banks, so
+    // the words that the interpolator keeps from a release were read one cycle
+    // before its take shows here.
+    taken_words_read: assert property (@(posedge clock) disable iff (!reset_n)
+        (release_valid && release_take != 2'd0)
+        |-> ((release_take == 2'd1 && release_first) || $past(bank_read0))
+            && ((release_take == 2'd1 && !release_first) || $past(bank_read1)));
+
 endmodule
