Check reclaim loads of a kept snoop entry in its completion cycle

The retry run gains six cases after the SNP attachment beside a REQ attachment on a line that three
entries hold. Each starts from a tracker that REARM has emptied. A copy-back takes entry 0, a snoop
of its line attaches to it, and copy-backs that wait for data fill entries 1 to 19, so entry 0 is
the only entry that can become a snoop entry. The copy-back's half 1 comes beside the snoop's half
1, so entry 0 completes and is kept for the snoop's half 0. That beat comes two cycles later and
completes the kept entry.

The first four cases also start from a line stored clean by a fill. In the first case a
WriteBackFull of the clean line is on the pins in the cycle after that beat, so it reclaims entry 0
in the cycle in which the entry completes. The kept line must retire with nothing counted (no
SNOOP_NO_DATA and no lost update), and the write must take entry 0, so that its new data are stored
dirty. The third case does the same with a SnpUnique of the clean line, answered with dirty data.
The second and fourth cases bring the request one cycle later, when entry 0 is already free, and
serve as controls. In each case the first line of entry 0, the snoop's half 0 and the new data are
stored (LINES +3), and a clean copy of the new data by a snoop matches (LINES +1, no flag).

With no entry free, a request loads the reclaim candidate in the cycle in which it is looked up,
and the registered decision drops that load in the next cycle when the request retries or attaches
elsewhere. The fifth and sixth cases drop such a load of entry 0 in the cycle in which the entry
completes. In the fifth case a WriteBackFull of the line of entry 1, with the key of the copy-back
that waits there, is on the pins in the cycle after the snoop's half 0, so it retries entry 1
(RETRIED +1, and the line of entry 1 is lost). In the sixth case a SnpShared of the line of entry 2
is on the pins in that cycle and attaches to entry 2, whose first key is a copy-back. A ReadNoSnp
of a new line follows in the next cycle with its fill data. Entry 0 must be free by then and hold
neither the kept key nor a half of the retired line, so the fill takes it with nothing counted (no
SNOOP_NO_DATA and no TRACKER_FULL). The kept line retires as in the first four cases, the fill is
stored (LINES +3, FILLS +1), and clean copies of the kept line and of the fill match (LINES +2, no
flag).

Every counter, both flags and the log are checked after each case and again after its clean copies.
The cases add about 4,400 cycles to the run.

Without the repair of patch 9b a request that is kept in the completion cycle is placed nowhere.
LINES comes out one short, the beats of the new data are orphans (ORPHAN +2), and the clean copy is
compared with the signature of the fill, so it raises a mismatch (MISMATCH +1, flt_data_err and a
log record). The WriteBackFull and the SnpUnique fail in the same way. The flag and the record stay
set for the checks that follow, which fail on them too, and the run stops at its 25th error in the
fourth case. The controls and the fifth and sixth cases pass without the repair, because the
completing entry is then cleared whatever was loaded into it.

With the valid bit of patch 9b but without the freeing of an entry whose reclaim load was dropped,
the first four cases pass and the fifth and sixth fail. Entry 0 stays valid after the dropped load
with the kept snoop key and no half, so the fill finds no free entry and reclaims it. SNOOP_NO_DATA
is counted (+1) and the kept line is lost, so its clean copy misses its tag (TAG_MISS +1).

diff -ruN a/tb/dpc_tb_run_entries.svh b/tb/dpc_tb_run_entries.svh
--- a/tb/dpc_tb_run_entries.svh
+++ b/tb/dpc_tb_run_entries.svh
@@ -852,6 +852,148 @@
       check_case($sformatf("%s, clean copy", name));
     endtask
 
+    // Entry 0 kept for its snoop, reclaimed or only loaded by REQ or SNP as the snoop's last beat completes it
+    static task reclaim_at_kept_snoop_completion(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      outcome_t outcome;
+      $display("kept snoop entry of a full tracker loaded for a reclaim in its completion cycle");
+      for (int variant = 0; variant < 4; variant++) begin
+        logic [33:0] kept_line;
+        logic [33:0] new_line;
+        logic [511:0] old_data;
+        logic [511:0] write_data;
+        logic [511:0] snoop_data;
+        logic [511:0] new_data;
+        logic [11:0] write_txnid;
+        logic [11:0] snoop_txnid;
+        logic [11:0] new_key;
+        bit by_snoop;
+        int complete_at;
+        int request_at;
+        string name;
+        by_snoop = variant >= 2;
+        complete_at = entries + 3;
+        request_at = complete_at + 1 + variant % 2;
+        name = $sformatf("%s of a clean line %s the last beat of kept snoop entry 0",
+                         by_snoop ? "SnpUnique" : "copy-back", variant % 2 == 0 ? "in the cycle after" : "two cycles after");
+        $display("  %s", name);
+        rearm_tracker(name);
+        kept_line = fresh_line();
+        new_line = fresh_line();
+        old_data = random_line_data();
+        write_data = random_line_data();
+        snoop_data = random_line_data();
+        new_data = random_line_data();
+        write_txnid = new_txnid();
+        snoop_txnid = new_txnid();
+        new_key = new_txnid();
+        fill_now(new_line, old_data, 8'h00);
+
+        // Copy-back and snoop of one line in entry 0, copy-backs that wait for data above it
+        plan_request(0, REQ_WRITE_BACK_FULL, 3'd6, address_of(kept_line), write_txnid, requester(1));
+        plan_snoop(1, SNP_SHARED, address_of(kept_line), snoop_txnid, requester(0));
+        plan_waiting_writes(1, entries - 1, lines, txnids);
+
+        // Complete the copy-back beside the snoop's half 1, then send the snoop's half 0
+        plan_half(entries, TAP_WBK, write_data, 0, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(entries + 1, TAP_WBK, write_data, 1, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(entries + 1, TAP_SNP, snoop_data, 1, 8'h00, snoop_txnid, requester(0), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(complete_at, TAP_SNP, snoop_data, 0, 8'h00, snoop_txnid, requester(0), DAT_SNP_RESP_DATA, RESP_UD_PD);
+
+        // New dirty data of the clean line
+        if (by_snoop) begin
+          plan_snoop(request_at, SNP_UNIQUE, address_of(new_line), new_key, requester(2));
+          plan_half(request_at + 1, TAP_SNP, new_data, 0, 8'h00, new_key, requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+          plan_half(request_at + 2, TAP_SNP, new_data, 1, 8'h00, new_key, requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        end else begin
+          plan_request(request_at, REQ_WRITE_BACK_FULL, 3'd6, address_of(new_line), new_key, requester(1));
+          plan_half(request_at + 1, TAP_WBK, new_data, 0, 8'h00, new_key, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+          plan_half(request_at + 2, TAP_WBK, new_data, 1, 8'h00, new_key, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        end
+        play();
+        $display("    last beat of entry 0 in cycle %0d, %s in cycle %0d", at_cycle(complete_at), by_snoop ? "SNP" : "REQ", at_cycle(request_at));
+
+        // The snoop's half 1 outranks the copy-back's in the first line, and the kept entry retires half 0 alone.
+        // The request then takes entry 0 with nothing counted, and its line replaces the clean one.
+        outcome = model_line(make_line(kept_line, {snoop_data[511:256], write_data[255:0]}, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, write_txnid), at_cycle(entries + 1));
+        outcome = model_line(make_line(kept_line, snoop_data, 8'h00, HALF_DIRTY, HALF_NONE, TAP_SNP, snoop_txnid), at_cycle(complete_at));
+        outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_DIRTY, HALF_DIRTY, by_snoop ? TAP_SNP : TAP_WBK, new_key), at_cycle(request_at + 2));
+        check_case(name);
+        clean_copy_now(new_line, new_data, 8'h00, TAP_SNP);
+        check_case($sformatf("%s, clean copy", name));
+        lines.delete();
+        txnids.delete();
+      end
+
+      // Entry 0 loaded as the reclaim candidate in its completion cycle by a request that goes elsewhere
+      for (int variant = 0; variant < 2; variant++) begin
+        logic [33:0] kept_line;
+        logic [33:0] new_line;
+        logic [511:0] write_data;
+        logic [511:0] snoop_data;
+        logic [511:0] new_data;
+        logic [11:0] write_txnid;
+        logic [11:0] snoop_txnid;
+        logic [11:0] fill_txnid;
+        bit by_snoop;
+        int complete_at;
+        int request_at;
+        string name;
+        by_snoop = variant == 1;
+        complete_at = entries + 3;
+        request_at = complete_at + 1;
+        name = by_snoop ? "SNP attaches to entry 2 in the cycle after the last beat of kept snoop entry 0, then a fill"
+                        : "REQ retries entry 1 in the cycle after the last beat of kept snoop entry 0, then a fill";
+        $display("  %s", name);
+        rearm_tracker(name);
+        kept_line = fresh_line();
+        new_line = fresh_line();
+        write_data = random_line_data();
+        snoop_data = random_line_data();
+        new_data = random_line_data();
+        write_txnid = new_txnid();
+        snoop_txnid = new_txnid();
+        fill_txnid = new_txnid();
+
+        // Copy-back and snoop of one line in entry 0, copy-backs that wait for data above it
+        plan_request(0, REQ_WRITE_BACK_FULL, 3'd6, address_of(kept_line), write_txnid, requester(1));
+        plan_snoop(1, SNP_SHARED, address_of(kept_line), snoop_txnid, requester(0));
+        plan_waiting_writes(1, entries - 1, lines, txnids);
+
+        // Complete the copy-back beside the snoop's half 1, then send the snoop's half 0
+        plan_half(entries, TAP_WBK, write_data, 0, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(entries + 1, TAP_WBK, write_data, 1, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(entries + 1, TAP_SNP, snoop_data, 1, 8'h00, snoop_txnid, requester(0), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(complete_at, TAP_SNP, snoop_data, 0, 8'h00, snoop_txnid, requester(0), DAT_SNP_RESP_DATA, RESP_UD_PD);
+
+        // Retry or attach elsewhere, then a fill of a new line
+        if (by_snoop) begin
+          plan_snoop(request_at, SNP_SHARED, address_of(lines[1]), new_txnid(), requester(6));
+        end else begin
+          plan_request(request_at, REQ_WRITE_BACK_FULL, 3'd6, address_of(lines[0]), txnids[0], requester(4));
+        end
+        plan_fill(request_at + 1, new_line, new_data, 8'h00, fill_txnid);
+        play();
+        $display("    last beat of entry 0 in cycle %0d, %s in cycle %0d, fill in cycle %0d", at_cycle(complete_at), by_snoop ? "SNP" : "REQ", at_cycle(request_at), at_cycle(request_at + 1));
+
+        // Entry 0 retires half 0 alone and is free for the fill, so neither a reclaim nor a refusal is counted
+        if (!by_snoop) begin
+          count(CNT_RETRIED);
+          lose_line(lines[0]);
+        end
+        outcome = model_line(make_line(kept_line, {snoop_data[511:256], write_data[255:0]}, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, write_txnid), at_cycle(entries + 1));
+        outcome = model_line(make_line(kept_line, snoop_data, 8'h00, HALF_DIRTY, HALF_NONE, TAP_SNP, snoop_txnid), at_cycle(complete_at));
+        outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, fill_txnid), at_cycle(request_at + 2));
+        check_case(name);
+        clean_copy_now(kept_line, snoop_data, 8'h00, TAP_WBK);
+        clean_copy_now(new_line, new_data, 8'h00, TAP_SNP);
+        check_case($sformatf("%s, clean copies", name));
+        lines.delete();
+        txnids.delete();
+      end
+    endtask
+
     // Cases of a full tracker with no timeout, then an empty tracker for the steps that follow
     static task full_tracker_requests();
       int entries;
@@ -874,6 +1016,7 @@
       snoop_beside_request_key_hit_other_line(entries);
       snoop_beside_request_attachment(entries);
       snoop_beside_request_on_shared_lowest(entries);
+      reclaim_at_kept_snoop_completion(entries);
       rearm_tracker("full tracker");
       reg_write(REG_CONFIG, CONFIG_RESET);
       check_all("full tracker");
