--- a/model/rlm_model_pkg.sv
+++ b/model/rlm_model_pkg.sv
@@ -14,7 +14,7 @@
   localparam int  Q88_ONE         = 256;
 
   // Block identifier and the event types of release 1.1
-  localparam logic [31:0] RLM_IDENTIFIER    = 32'h524C_4D02;
+  localparam logic [31:0] RLM_IDENTIFIER    = 32'h524C_4D03;
   localparam logic [3:0]  EVENT_T312_START  = 4'h6;
   localparam logic [3:0]  EVENT_T312_EXPIRY = 4'h7;
 
@@ -119,8 +119,9 @@
     return word;
   endfunction
 
-  function automatic logic [31:0] timer_word(int t310, int t312, bit t312_enable);
-    return {7'd0, t312_enable, 8'(t312), 16'(t310)};
+  function automatic logic [31:0] timer_word(int t310, int t312, bit t312_enable,
+                                             bit hold_enable = 1'b0);
+    return {6'd0, hold_enable, t312_enable, 8'(t312), 16'(t310)};
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -574,6 +575,8 @@
     int timer;
     bit t312_running;
     int t312_timer;
+    bit hold_enable;
+    bit hold;
 
     logic [31:0] events[$];
 
@@ -595,6 +598,8 @@
       timer        = 0;
       t312_running = 1'b0;
       t312_timer   = 0;
+      hold_enable  = 1'b0;
+      hold         = 1'b0;
       overflow     = 1'b0;
       release_stream();
     endfunction
@@ -612,7 +617,21 @@
 
     // Status register fields
     function logic [31:0] status();
-      return {8'd0, 8'(n311_count), 8'(n310_count), 5'd0, t312_running, overflow, t310_running};
+      return {8'd0, 8'(n311_count), 8'(n310_count), 4'd0, hold, t312_running, overflow, t310_running};
+    endfunction
+
+    // ---------------------------------------------------------------------
+    // Hold after radio link failure
+    // ---------------------------------------------------------------------
+    // The hold is cleared while its enable is 0, so the enable is written
+    // here and not as a bare field.
+    function void set_hold_enable(bit enable);
+      hold_enable = enable;
+      if (!enable) hold = 1'b0;
+    endfunction
+
+    function void release_hold();
+      hold = 1'b0;
     endfunction
 
     // ---------------------------------------------------------------------
@@ -688,12 +707,16 @@
         t312_timer   = 0;
         n310_count   = 0;
         n311_count   = 0;
+        if (hold_enable) hold = 1'b1;
         if (t310_expired) issue(event_word(IND_T310_EXPIRY, 0, frame_count));
         if (t312_expired) issue(event_word(EVENT_T312_EXPIRY, 0, frame_count));
       end
 
-      // indication at every period-th strobe
-      if (strobes % length == 0 && held_valid) begin
+      // indication at every period-th strobe, and under a hold the decision
+      // is consumed without one
+      if (strobes % length == 0 && held_valid && hold) begin
+        held_valid = 1'b0;
+      end else if (strobes % length == 0 && held_valid) begin
         if (held_is) begin
           n310_count = 0;
           if (t310_running) begin
