Let snp_ follow req_'s decision where both ports may take one entry

snp_ kept off every entry that req_ loaded for a reclaim and every entry
that req_ line-hit, whatever req_ then decided. With one snoop entry and no
free entry, snp_ was refused that entry while req_ retried or attached
elsewhere; and where req_ attached to one entry of a line, snp_ kept off the
other entries of that line. The snoop now keeps off only the entry that
req_ takes: the entry that req_ replaces by a key hit, attaches to (its
lowest candidate) or reclaims (when it neither hits a key nor attaches).
The key selects of both slots follow the same decision, so that the entry
that snp_ takes is loaded with the snoop's key.

Beside an attachment of req_, the snoop takes its own lowest candidate, or
its second lowest where req_'s lowest candidate is the same entry. One
tree over the candidates finds whether it is and whether the snoop has two
candidates, and a mask from the entries' state tells whether req_
attaches to the highest snoop entry, so that the snoop's decision does not
wait for req_'s pick.

diff -ruN a/rtl/dpc_tracker.sv b/rtl/dpc_tracker.sv
--- a/rtl/dpc_tracker.sv	2026-12-25 18:25:26.924213395 +0000
+++ b/rtl/dpc_tracker.sv	2026-12-25 18:44:26.407666730 +0000
@@ -117,8 +117,6 @@
   logic [ENTRIES-1:0] expired;
   logic [ENTRIES-1:0] expired_snoop;
   logic [ENTRIES-1:0] key2_load;
-  logic [ENTRIES-1:0] key2_select_snp;
-  logic [ENTRIES-1:0] reclaim_select_snp;
   logic [ENTRIES-1:0] load_reclaim_snp_next;
   logic [ENTRIES-1:0] req_key_hit;
   logic [ENTRIES-1:0] snp_key_hit;
@@ -131,6 +129,9 @@
   logic [ENTRIES-1:0] load_attach_req;
   logic [ENTRIES-1:0] load_attach_snp;
   logic [ENTRIES-1:0] attach_pick_req;
+  logic [ENTRIES-1:0] key2_select_snp;
+  logic [ENTRIES-1:0] reclaim_select_snp;
+  logic [ENTRIES-1:0] attach_lowest_req;
   logic [ENTRIES-1:0] attach_pick_snp;
   logic               keep_alloc_req;
   logic               keep_alloc_snp;
@@ -351,26 +352,66 @@
   assign req_key_hit_any = |req_key_hit;
   assign load_attach_req = req_line_hit & ~snp_key_hit_raw;
 
-  // A snoop keeps off every entry that req_ could attach to or replace. A
-  // req_ key hit attaches nowhere, so the snoop then keeps off the replaced
-  // entry alone. Both choices are made beside the key hits and selected
-  // after them, to keep the hits off the picks.
-  logic [ENTRIES-1:0] snp_attach_beside;
+  // A snoop keeps off the entry that req_ attaches to or replaces. A req_
+  // key hit attaches nowhere, so the snoop then keeps off the replaced entry
+  // alone. Both choices are made beside the key hits and selected after
+  // them, to keep the hits off the picks. Beside an attachment of req_, the
+  // snoop takes its lowest candidate, or its second lowest where req_'s
+  // lowest candidate is the same entry. One tree finds whether it is, and
+  // whether the snoop has two candidates or more, so that neither decision
+  // waits for req_'s pick.
+  localparam int TREE_LEVELS = $clog2(ENTRIES);
+  localparam int TREE_WIDTH = 1 << TREE_LEVELS;
+
+  logic [TREE_WIDTH-1:0] tree_req_any [TREE_LEVELS+1];
+  logic [TREE_WIDTH-1:0] tree_first_shared [TREE_LEVELS+1];
+  logic [TREE_WIDTH-1:0] tree_snp_any [TREE_LEVELS+1];
+  logic [TREE_WIDTH-1:0] tree_snp_two [TREE_LEVELS+1];
+  logic                  req_first_shared;
+  logic                  snp_two_attach;
+  logic                  snp_attach_alone_any;
+  logic                  snp_attach_beside_any;
 
   assign load_attach_snp = snp_line_hit & ~req_key_hit;
-  assign snp_attach_beside = load_attach_snp & ~req_line_hit;
-  assign req_attach_any = |load_attach_req;
-  assign snp_attach_any = req_key_hit_any ? |load_attach_snp : |snp_attach_beside;
+
+  always_comb begin
+    for (int level = 0; level <= TREE_LEVELS; level++) begin
+      tree_req_any[level] = '0;
+      tree_first_shared[level] = '0;
+      tree_snp_any[level] = '0;
+      tree_snp_two[level] = '0;
+    end
+    tree_req_any[0][ENTRIES-1:0] = load_attach_req;
+    tree_first_shared[0][ENTRIES-1:0] = load_attach_req & load_attach_snp;
+    tree_snp_any[0][ENTRIES-1:0] = load_attach_snp;
+    for (int level = 0; level < TREE_LEVELS; level++) begin
+      for (int node = 0; node < (TREE_WIDTH >> (level + 1)); node++) begin
+        tree_req_any[level+1][node] = tree_req_any[level][2*node] | tree_req_any[level][2*node+1];
+        tree_first_shared[level+1][node] = tree_req_any[level][2*node] ? tree_first_shared[level][2*node]
+                                                                       : tree_first_shared[level][2*node+1];
+        tree_snp_any[level+1][node] = tree_snp_any[level][2*node] | tree_snp_any[level][2*node+1];
+        tree_snp_two[level+1][node] = tree_snp_two[level][2*node] | tree_snp_two[level][2*node+1]
+                                    | (tree_snp_any[level][2*node] & tree_snp_any[level][2*node+1]);
+      end
+    end
+  end
+
+  assign req_first_shared = tree_first_shared[TREE_LEVELS][0];
+  assign snp_two_attach = tree_snp_two[TREE_LEVELS][0];
+  assign snp_attach_alone_any = tree_snp_any[TREE_LEVELS][0];
+  assign snp_attach_beside_any = snp_two_attach | (snp_attach_alone_any & ~req_first_shared);
+  assign req_attach_any = tree_req_any[TREE_LEVELS][0];
+  assign snp_attach_any = req_key_hit_any ? snp_attach_alone_any : snp_attach_beside_any;
 
   // The lowest candidate is kept when the request has no key hit; the
   // entries register the choice and apply it in the next cycle
-  logic [ENTRIES-1:0] attach_lowest_req;
   logic [ENTRIES-1:0] attach_lowest_snp;
   logic [ENTRIES-1:0] attach_lowest_snp_alone;
+  logic [ENTRIES-1:0] attach_second_snp;
   logic [ENTRIES-1:0] attach_lowest_snp_beside;
   logic               unused_attach_req;
   logic               unused_attach_snp;
-  logic               unused_attach_snp_beside;
+  logic               unused_attach_second_snp;
 
   dpc_pick_lowest #(.WIDTH(ENTRIES)) u_attach_req_pick (
     .request(load_attach_req),
@@ -384,17 +425,20 @@
     .any    (unused_attach_snp)
   );
 
-  dpc_pick_lowest #(.WIDTH(ENTRIES)) u_attach_snp_beside_pick (
-    .request(snp_attach_beside),
-    .grant  (attach_lowest_snp_beside),
-    .any    (unused_attach_snp_beside)
+  dpc_pick_lowest #(.WIDTH(ENTRIES)) u_attach_snp_second_pick (
+    .request(load_attach_snp & ~attach_lowest_snp_alone),
+    .grant  (attach_second_snp),
+    .any    (unused_attach_second_snp)
   );
 
+  assign attach_lowest_snp_beside = req_first_shared ? attach_second_snp : attach_lowest_snp_alone;
+
   assign attach_lowest_snp = req_key_hit_any ? attach_lowest_snp_alone : attach_lowest_snp_beside;
 
   // Decide each request (R1)
   logic snp_key_hit_any;
   logic snp_hit_raw;
+  logic [ENTRIES-1:0] req_reclaim_target;
   logic req_takes_high;
   logic snp_reclaim_any;
   logic same_line;
@@ -435,24 +479,30 @@
   assign snp_free_left = free_any & ~(one_free & req_alloc);
   assign snp_alloc = snp_new & snp_free_left;
 
-  // snp_ reclaims the highest snoop entry that req_ cannot take, else the
-  // next highest. An entry that req_ may take holds req_'s key by then, so
-  // snp_ is refused there: a select from the final decisions misses the
-  // period. This also covers the single reclaimable entry.
+  // snp_ reclaims the highest snoop entry unless req_ takes it, by a key
+  // hit, an attachment or a reclaim, and then the next highest. The key
+  // selects below follow the same decision of req_.
+  // req_ attaches to the highest snoop entry where that entry is its
+  // candidate and no lower entry is, a mask known from the entries' state.
+  logic req_reclaims_low;
+  logic reclaim_next_any;
+  logic [ENTRIES-1:0] below_high;
   logic req_attach_high;
-  logic snp_reclaim_high_any;
-  logic snp_reclaim_next_any;
-  logic snp_reclaim_high_beside;
-  logic snp_reclaim_next_beside;
-
-  assign req_attach_high = |(reclaim_high & load_attach_req);
-  assign req_takes_high = (|(reclaim_high & req_key_hit)) | (req_attach_high & ~req_key_hit_any);
-  assign snp_reclaim_high_any = |(reclaim_high & ~load_reclaim_req);
-  assign snp_reclaim_next_any = |(reclaim_next & ~load_reclaim_req);
-  assign snp_reclaim_high_beside = |(reclaim_high & ~load_reclaim_req & ~load_attach_req);
-  assign snp_reclaim_next_beside = |(reclaim_next & ~load_reclaim_req & ~load_attach_req);
-  assign snp_reclaim_any = req_key_hit_any ? (req_takes_high ? snp_reclaim_next_any : snp_reclaim_high_any)
-                                           : (req_takes_high ? snp_reclaim_next_beside : snp_reclaim_high_beside);
+
+  always_comb begin
+    below_high = '0;
+    for (int i = ENTRIES - 2; i >= 0; i--) begin
+      below_high[i] = below_high[i+1] | reclaim_high[i+1];
+    end
+  end
+
+  assign req_attach_high = (|(reclaim_high & load_attach_req)) & ~(|(below_high & load_attach_req));
+  assign req_reclaims_low = ~req_key_hit_any & ~req_attach_any;
+  assign req_reclaim_target = load_reclaim_req & {ENTRIES{req_reclaims_low}};
+  assign req_takes_high = (|(reclaim_high & req_key_hit)) | (req_attach_high & ~req_key_hit_any)
+                        | (|(reclaim_high & req_reclaim_target));
+  assign reclaim_next_any = |reclaim_next;
+  assign snp_reclaim_any = req_takes_high ? reclaim_next_any : reclaim_any;
   assign snp_reclaim = snp_new & ~snp_free_left & snp_reclaim_any;
   assign snp_replace = snp_live & snp_key_hit_any;
   assign snp_refuse = snp_new & ~snp_alloc & ~snp_reclaim;
@@ -474,14 +524,16 @@
   assign load_reclaim_req = reclaim_low & {ENTRIES{req_live & ~free_any}};
   assign load_reclaim_snp = (reclaim_high | reclaim_next) & {ENTRIES{snp_reclaim_open}};
 
-  // An entry that both ports may take is loaded with req_'s key
+  // An entry that both ports may take is loaded with the key of the port
+  // that takes it: req_'s where req_ replaces it, attaches to it or
+  // reclaims it
   assign load_reclaim_snp_next = reclaim_next & {ENTRIES{snp_reclaim_open}};
-  assign reclaim_select_snp = ~(load_reclaim_req | req_key_hit);
+  assign reclaim_select_snp = ~(req_reclaim_target | req_key_hit);
 
   // The free key fields of an entry are written wherever they may be loaded
   assign key2_load = load_join | load_single
                    | (reclaimable & {ENTRIES{((req_live | snp_live) & ~free_any) | snp_reclaim_open}});
-  assign key2_select_snp = ~((load_attach_req & {ENTRIES{~req_key_hit_any}}) | load_reclaim_req);
+  assign key2_select_snp = ~(attach_pick_req | req_reclaim_target);
 
   // R1 decisions, registered for the entries
 
