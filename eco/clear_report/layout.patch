--- a/rtl/sic_regs.v
+++ b/rtl/sic_regs.v
@@ -188,31 +188,20 @@
   // A status that crossed hresetn can report a clear that the reset already
   // forgot. The first image after the reset is marked and never carries a
   // clear, and the core drops an unreported clear when it takes that image,
-  // so only a status that the core started before then can carry a stale
-  // report. Every such status is seen here before the marked image's
-  // handshake has ended, so reports are ignored until that end and, if a
-  // status is in flight then, until its handshake has ended too. The next
-  // image, which carries a clear written after the release, starts no
-  // earlier than that end, so the status that reports its clear comes later
-  // and is never ignored.
+  // so reports are ignored until its handshake has ended with no status in
+  // flight. A clear written by then goes with the next image.
   reg image_marked;
-  reg marked_done;
   reg status_stale;
-  wire marked_ended = marked_done | (!image_marked & !cfg_request & !cfg_synced);
 
   always @(posedge hclk) begin
     if (!hresetn) begin
       image_marked <= 1'b1;
-      marked_done <= 1'b0;
       status_stale <= 1'b1;
     end else begin
       if (cfg_start) begin
         image_marked <= 1'b0;
       end
-      if (marked_ended) begin
-        marked_done <= 1'b1;
-      end
-      if (marked_ended & !status_synced & !status_acknowledge) begin
+      if (!image_marked & !cfg_request & !cfg_synced & !status_synced & !status_acknowledge) begin
         status_stale <= 1'b0;
       end
     end
