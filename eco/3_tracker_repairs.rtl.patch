diff -ruN a/rtl/dpc_tracker.sv b/rtl/dpc_tracker.sv
--- a/rtl/dpc_tracker.sv
+++ b/rtl/dpc_tracker.sv
@@ -278,8 +278,6 @@
 
   // Pick among the entries that had expired at the last edge and still are
   logic [ENTRIES-1:0] expired_q;
-  logic [ENTRIES-1:0] expire_pick_q;
-  logic               unused_expire_any;
 
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
@@ -290,14 +288,11 @@
   end
 
   dpc_pick_lowest #(.WIDTH(ENTRIES)) u_expire_pick (
-    .request(expired_q),
-    .grant  (expire_pick_q),
-    .any    (unused_expire_any)
+    .request(expired_q & expired),
+    .grant  (expire_pick),
+    .any    (expire_any)
   );
 
-  assign expire_pick = expire_pick_q & expired;
-  assign expire_any = |expire_pick;
-
   // Highest picks for snp_, through reversed vectors
   logic [ENTRIES-1:0] free_reversed;
   logic [ENTRIES-1:0] free_high_reversed;
@@ -349,22 +344,33 @@
   assign one_free = |(free_low & free_high);
 
   // Attachment candidates; the lowest is picked in the next cycle
+  logic               req_key_hit_any;
   logic               req_attach_any;
   logic               snp_attach_any;
 
+  assign req_key_hit_any = |req_key_hit;
   assign load_attach_req = req_line_hit & ~snp_key_hit_raw;
 
-  // A snoop keeps off every entry that req_ could attach to or replace
-  assign load_attach_snp = snp_line_hit & ~req_line_hit & ~req_key_hit;
+  // A snoop keeps off every entry that req_ could attach to or replace. A
+  // req_ key hit attaches nowhere, so the snoop then keeps off the replaced
+  // entry alone. Both choices are made beside the key hits and selected
+  // after them, to keep the hits off the picks.
+  logic [ENTRIES-1:0] snp_attach_beside;
+
+  assign load_attach_snp = snp_line_hit & ~req_key_hit;
+  assign snp_attach_beside = load_attach_snp & ~req_line_hit;
   assign req_attach_any = |load_attach_req;
-  assign snp_attach_any = |load_attach_snp;
+  assign snp_attach_any = req_key_hit_any ? |load_attach_snp : |snp_attach_beside;
 
   // The lowest candidate is kept when the request has no key hit; the
   // entries register the choice and apply it in the next cycle
   logic [ENTRIES-1:0] attach_lowest_req;
   logic [ENTRIES-1:0] attach_lowest_snp;
+  logic [ENTRIES-1:0] attach_lowest_snp_alone;
+  logic [ENTRIES-1:0] attach_lowest_snp_beside;
   logic               unused_attach_req;
   logic               unused_attach_snp;
+  logic               unused_attach_snp_beside;
 
   dpc_pick_lowest #(.WIDTH(ENTRIES)) u_attach_req_pick (
     .request(load_attach_req),
@@ -374,17 +380,23 @@
 
   dpc_pick_lowest #(.WIDTH(ENTRIES)) u_attach_snp_pick (
     .request(load_attach_snp),
-    .grant  (attach_lowest_snp),
+    .grant  (attach_lowest_snp_alone),
     .any    (unused_attach_snp)
   );
 
+  dpc_pick_lowest #(.WIDTH(ENTRIES)) u_attach_snp_beside_pick (
+    .request(snp_attach_beside),
+    .grant  (attach_lowest_snp_beside),
+    .any    (unused_attach_snp_beside)
+  );
+
+  assign attach_lowest_snp = req_key_hit_any ? attach_lowest_snp_alone : attach_lowest_snp_beside;
+
   // Decide each request (R1)
-  logic req_key_hit_any;
   logic snp_key_hit_any;
   logic snp_hit_raw;
   logic req_takes_high;
   logic snp_reclaim_any;
-  logic [ENTRIES-1:0] snp_reclaim_target;
   logic same_line;
   logic req_new;
   logic req_alloc;
@@ -399,7 +411,6 @@
   logic snp_replace;
   logic snp_refuse;
 
-  assign req_key_hit_any = |req_key_hit;
   assign attach_pick_req = attach_lowest_req & {ENTRIES{~req_key_hit_any}};
   assign attach_pick_snp = attach_lowest_snp & {ENTRIES{~(|snp_key_hit)}};
   assign snp_hit_raw = |(snp_key_hit_raw | snp_line_hit);
@@ -428,9 +439,20 @@
   // next highest. An entry that req_ may take holds req_'s key by then, so
   // snp_ is refused there: a select from the final decisions misses the
   // period. This also covers the single reclaimable entry.
-  assign req_takes_high = |(reclaim_high & (req_key_hit | load_attach_req));
-  assign snp_reclaim_target = req_takes_high ? reclaim_next : reclaim_high;
-  assign snp_reclaim_any = |(snp_reclaim_target & ~load_reclaim_req & ~load_attach_req);
+  logic req_attach_high;
+  logic snp_reclaim_high_any;
+  logic snp_reclaim_next_any;
+  logic snp_reclaim_high_beside;
+  logic snp_reclaim_next_beside;
+
+  assign req_attach_high = |(reclaim_high & load_attach_req);
+  assign req_takes_high = (|(reclaim_high & req_key_hit)) | (req_attach_high & ~req_key_hit_any);
+  assign snp_reclaim_high_any = |(reclaim_high & ~load_reclaim_req);
+  assign snp_reclaim_next_any = |(reclaim_next & ~load_reclaim_req);
+  assign snp_reclaim_high_beside = |(reclaim_high & ~load_reclaim_req & ~load_attach_req);
+  assign snp_reclaim_next_beside = |(reclaim_next & ~load_reclaim_req & ~load_attach_req);
+  assign snp_reclaim_any = req_key_hit_any ? (req_takes_high ? snp_reclaim_next_any : snp_reclaim_high_any)
+                                           : (req_takes_high ? snp_reclaim_next_beside : snp_reclaim_high_beside);
   assign snp_reclaim = snp_new & ~snp_free_left & snp_reclaim_any;
   assign snp_replace = snp_live & snp_key_hit_any;
   assign snp_refuse = snp_new & ~snp_alloc & ~snp_reclaim;
@@ -459,7 +481,7 @@
   // The free key fields of an entry are written wherever they may be loaded
   assign key2_load = load_join | load_single
                    | (reclaimable & {ENTRIES{((req_live | snp_live) & ~free_any) | snp_reclaim_open}});
-  assign key2_select_snp = ~(load_attach_req | load_reclaim_req);
+  assign key2_select_snp = ~((load_attach_req & {ENTRIES{~req_key_hit_any}}) | load_reclaim_req);
 
   // R1 decisions, registered for the entries
 
diff -ruN a/rtl/dpc_tracker_entry.sv b/rtl/dpc_tracker_entry.sv
--- a/rtl/dpc_tracker_entry.sv
+++ b/rtl/dpc_tracker_entry.sv
@@ -163,6 +163,15 @@
   assign second_kept = joined | second_reclaim_kept | attach_kept;
   assign joined = (loaded_join & keep_join) | (loaded_single & keep_single);
 
+  // A snoop kept alone from a single-entry load, and a kept reclaim of a
+  // snoop entry, leave the new first key in the second slot. It moves to
+  // the first slot at the next edge, and meanwhile the entry looks up as one
+  // with its second key free.
+  logic lone_first;
+  logic key_move;
+
+  assign lone_first = (loaded_single & keep_single) | second_reclaim_kept;
+
   // A speculative allocation with neither key kept is dropped
   assign dropped = (loaded_alloc_req | loaded_alloc_snp) & ~first_kept & ~joined;
   assign live = valid & ~dropped & ~(alone & ~attach_kept);
@@ -189,6 +198,7 @@
   logic key1_live;
   logic key2_live;
   logic lone_second;
+  logic lone_kept;
 
   assign key1_live = |key1_kind;
   assign key2_live = |key2_kind;
@@ -335,12 +345,13 @@
 
   assign key1_load = load_replace_req | load_replace_snp | load_alloc_req | load_alloc_snp;
   assign reclaim_load = load_reclaim_req | load_reclaim_snp;
-  assign reclaim_first = reclaim_load & lone_stored;
+  assign reclaim_first = reclaim_load & lone_kept;
   assign key1_write = key1_load | reclaim_first;
   assign key1_select_snp = load_replace_snp | load_alloc_snp | (reclaim_first & reclaim_select_snp);
   assign attach = load_attach_req | load_attach_snp;
   assign second_load = load_join | load_single | (reclaim_load & ~reclaim_first) | attach;
   assign alone_next = attach & ~key1_load & complete;
+  assign key_move = lone_first & ~key1_write & ~complete;
 
   // A snoop or write second key with halves still to come outlives the
   // completed line, and keeps the entry with no half and no age, awaiting
@@ -418,16 +429,20 @@
 
   always_ff @(posedge clk) begin
     present <= present_next;
-    owner <= owner_next;
+    owner <= key_move ? 2'b00 : owner_next;
     if (key1_write) begin
       key1_type <= key1_select_snp ? snoop_type : req_type;
     end else if (complete) begin
       key1_type <= '0;
+    end else if (key_move) begin
+      key1_type <= key2_kind;
     end else begin
       key1_type <= key1_kind;
     end
     if (second_load) begin
       key2_type <= key2_select_snp ? snoop_type : req_type;
+    end else if (key_move) begin
+      key2_type <= '0;
     end else begin
       key2_type <= key2_kind;
     end
@@ -452,9 +467,9 @@
 
   // The second key gate opens on a bank and index match, ahead of the full
   // line compare, wherever the second key is free
-  assign key2_open = (key2_load & ~lone_stored) | (~(live & key2_live) & (pending_req | pending_snp | index_match));
+  assign key2_open = (key2_load & ~lone_kept) | (~(live & key2_live & ~lone_first) & (pending_req | pending_snp | index_match));
 
-  assign key1_open = ((free | reclaimable) & (|request_live)) | txnid_match;
+  assign key1_open = ((free | reclaimable) & (|request_live)) | txnid_match | lone_first;
 
   dpc_clock_gate u_key1_gate (
     .clk        (clk),
@@ -476,6 +491,11 @@
       key1_srcid <= key1_select_snp ? snp.srcid : req.srcid;
       key1_expect <= key1_select_snp ? snp.expect_halves : req.expect_halves;
       key1_write_class <= req_write_class;
+    end else if (lone_first) begin
+      key1_txnid <= key2_txnid;
+      key1_srcid <= key2_srcid;
+      key1_expect <= key2_expect;
+      key1_write_class <= key2_write_class;
     end
   end
 
@@ -502,7 +522,7 @@
   logic line_clk;
 
   assign line_write = pending_req | pending_snp | (alone & attach_kept) | kept_second;
-  assign line_from_snp = pending_snp | (alone & loaded_attach_snp);
+  assign line_from_snp = pending_snp | (alone & loaded_attach_snp & keep_attach_snp);
 
   dpc_clock_gate u_line_gate (
     .clk        (clk),
@@ -617,8 +637,13 @@
   assign index_match = (request_live[0] & (line[11:0] == req.line[11:0]))
                      | (request_live[1] & (line[11:0] == snp.line[11:0]));
 
-  assign line_hit_req = live & ~key2_live & req_line_equal;
-  assign line_hit_snp = live & ~key2_live & ~key1_kind[TAP_SNP] & snp_line_equal;
+  logic second_free;
+  logic first_snoop;
+
+  assign second_free = ~key2_live | lone_first;
+  assign first_snoop = key1_kind[TAP_SNP] | (lone_first & key2_kind[TAP_SNP]);
+  assign line_hit_req = live & second_free & req_line_equal;
+  assign line_hit_snp = live & second_free & ~first_snoop & snp_line_equal;
 
   // Free, reclaim and expiry
   logic snoop_only;
@@ -626,16 +651,14 @@
 
   assign snoop_only = (~key1_live | key1_kind[TAP_SNP]) & (~key2_live | key2_kind[TAP_SNP]);
   assign no_half = present_now == 2'b00;
-  assign free = ~valid | dropped;
-  // A reclaim picks its key slot from the stored types alone. For the one
-  // cycle after a reclaim, while the stored types still show the old slot,
-  // the entry is not taken again, so that no live key is overwritten.
-  logic lone_stored;
+  // An entry that completed while an unpicked attachment loaded it is free
+  assign free = ~valid | dropped | (alone & ~attach_kept);
 
-  assign lone_stored = valid & (key1_type == '0) & (key2_type != '0);
+  // A reclaim loads the first slot of an entry kept for its second key, and
+  // the second slot of any other snoop entry
   assign lone_second = live & ~key1_live & key2_live;
-  assign reclaimable = live & no_half & ((key1_kind[TAP_SNP] & ~key2_live & ~lone_stored)
-                                       | (lone_second & key2_kind[TAP_SNP] & lone_stored));
+  assign lone_kept = lone_second & ~lone_first;
+  assign reclaimable = live & no_half & ((key1_kind[TAP_SNP] & ~key2_live) | (~key1_live & key2_kind[TAP_SNP]));
   assign expired = live & ((age_now == 2'd3) | (snoop_only & no_half & age_now[1]));
   assign expired_snoop = snoop_only & no_half;
 
