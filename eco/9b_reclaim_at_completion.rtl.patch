Keep an entry that a request reclaims in the cycle in which it completes

A reclaim of an entry kept for one more snoop half loads its first key
slot, but the valid bit followed only the first-key loads, attachments and
kept second keys. An entry that completed at that edge was therefore
cleared while the request's key was written into it, and the tracker took
the reclaim for a collision with the retiring line: nothing was counted,
no lost update was sent, and the request was placed nowhere. Its beats were
orphans, and the bank kept the line's old signature.

A reclaim load now keeps the entry valid like any other load. A register
marks that the load met the completion, so that in the next cycle a kept
reclaim holds the new key alone (the old key and the halves are cleared as
for every kept reclaim), and a dropped one frees the entry, whose keys and
halves belong to the retired line. The second-slot reclaim takes the same
path.

diff -ruN a/rtl/dpc_tracker_entry.sv b/rtl/dpc_tracker_entry.sv
--- a/rtl/dpc_tracker_entry.sv
+++ b/rtl/dpc_tracker_entry.sv
@@ -108,6 +108,7 @@
   logic            loaded_reclaim_snp;
   logic            loaded_reclaim_first;
   logic            loaded_reclaim_snp_next;
+  logic            reclaim_at_complete;
   logic            snp_reclaim_kept;
   logic            loaded_attach_req;
   logic            loaded_attach_snp;
@@ -172,8 +173,11 @@
 
   assign lone_first = (loaded_single & keep_single) | second_reclaim_kept;
 
-  // A speculative allocation with neither key kept is dropped
-  assign dropped = (loaded_alloc_req | loaded_alloc_snp) & ~first_kept & ~joined;
+  // A speculative allocation with neither key kept is dropped, and so is an
+  // entry that completed under a reclaim load that was not kept, since its
+  // keys and halves belong to the line that retired
+  assign dropped = ((loaded_alloc_req | loaded_alloc_snp) & ~first_kept & ~joined)
+                 | (reclaim_at_complete & ~reclaim_kept);
   assign live = valid & ~dropped & ~(alone & ~attach_kept);
   assign key1_kind = (first_kept & ~second_reclaim_kept & ~first_reclaim_dropped) ? key1_type : '0;
   // A new first key clears the second key type here, a cycle after the
@@ -394,6 +398,7 @@
       loaded_reclaim_snp <= 1'b0;
       loaded_reclaim_first <= 1'b0;
       loaded_reclaim_snp_next <= 1'b0;
+      reclaim_at_complete <= 1'b0;
       loaded_attach_req <= 1'b0;
       loaded_attach_snp <= 1'b0;
       keep_attach_req <= 1'b0;
@@ -401,7 +406,7 @@
       completed <= '0;
     end else begin
       if (live) begin
-        valid <= key1_load | attach | keep_second | ~(complete | expire);
+        valid <= key1_load | reclaim_load | attach | keep_second | ~(complete | expire);
       end else begin
         valid <= key1_load;
       end
@@ -419,6 +424,7 @@
       loaded_reclaim_snp <= load_reclaim_snp;
       loaded_reclaim_first <= reclaim_first & ~key1_load;
       loaded_reclaim_snp_next <= load_reclaim_snp_next;
+      reclaim_at_complete <= reclaim_load & complete;
       loaded_attach_req <= load_attach_req;
       loaded_attach_snp <= load_attach_snp;
       keep_attach_req <= attach_pick_req;
