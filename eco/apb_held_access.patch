--- a/jerez_ogf.sv
+++ b/jerez_ogf.sv
@@ -363,6 +363,7 @@
     .pclk           (pclk),
     .rst            (pclk_rst),
     .apb_psel       (apb_psel),
+    .apb_penable    (apb_penable),
     .apb_pwrite     (apb_pwrite),
     .apb_word_address (apb_paddr[11:2]),
     .apb_pwdata     (apb_pwdata),
--- a/ogf_apb_bridge.sv
+++ b/ogf_apb_bridge.sv
@@ -8,6 +8,7 @@
 
   // APB3 slave
   input  logic        apb_psel,
+  input  logic        apb_penable,
   input  logic        apb_pwrite,
   input  logic [9:0]  apb_word_address,
   input  logic [31:0] apb_pwdata,
@@ -78,7 +79,9 @@
     endcase
   end
 
-  // A transfer starts in its setup phase, or in an access phase held over a reset
+  // A transfer starts in its setup phase, in the access phase of a transfer
+  // that followed the last one without an idle cycle, or in an access phase
+  // held over a reset
   assign start = state_q == IDLE && apb_psel;
 
   // Hold the transfer for the crossing. These registers have no reset, so a
@@ -147,8 +150,11 @@
           end
         end
 
+        // Stay done while the master holds the access phase that ended, so
+        // that a held transfer is not taken again
         default: begin
-          state_q <= IDLE;
+          if (!(apb_psel && apb_penable))
+            state_q <= IDLE;
         end
       endcase
     end
