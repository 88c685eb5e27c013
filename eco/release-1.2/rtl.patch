--- a/rtl/retire_arbiter.sv
+++ b/rtl/retire_arbiter.sv
@@ -47,6 +47,7 @@
   logic [CHANNELS-1:0]     rotate_mask;
   logic                    refresh_valid;
   logic [CHANNELS-1:0]     refresh_select;
+  logic                    refresh_ready;
 
   logic [CHANNELS-1:0]     eligible;
   logic                    may_grant;
@@ -178,6 +179,12 @@
     end
   end
 
+  // Mask the done bit of the tag just retired
+  // On a ring of one tag the refresh reads the tag that the same grant retired, whose done bit the
+  // scoreboard clears only at the end of the next cycle. Taken as it stands, it would make the head
+  // ready again and retire the tag twice. On every larger ring the two tags differ.
+  assign refresh_ready = refresh_done && (refresh_tag != retire_tag);
+
   // Keep head ready: cleared on a grant, loaded in the next cycle, then set by matches
   // The load needs no match term. The scoreboard marks a tag done one cycle before the match
   // reaches this arbiter, so its read already holds every write matched in the same cycle, and a
@@ -190,7 +197,7 @@
         if (chan_head_init[c] || grant[c]) begin
           head_ready[c] <= 1'b0;
         end else if (refresh_valid && refresh_select[c]) begin
-          head_ready[c] <= refresh_done;
+          head_ready[c] <= refresh_ready;
         end else if (match[c]) begin
           head_ready[c] <= 1'b1;
         end
