Check that SNP reclaims the only snoop entry while REQ takes another entry

The retry run gains two cases after the reclaims beside a retry. A snoop without data takes entry
19, the only snoop entry, and copy-backs that wait for data fill entries 0 to 18. SNP then brings a
snoop of a new line while REQ retries entry 5, or while a fill attaches to entry 2. REQ takes no
snoop entry, so SNP must reclaim entry 19 (SNOOP_NO_DATA +1, and RETRIED +1 for the retry). The
snooped line, stored by a fill beforehand, is lost, and a clean copy of it that differs in one bit
counts TAG_MISS and raises no flag. The new snoop's data are stored, and a clean copy of them
matches. Every counter, both flags and the log are checked after each case and after its clean
copies.

On the tracker of patch 3 both cases fail. SNP is refused (TRACKER_FULL +1, SNOOP_NO_DATA +0), its
beats are orphans, entry 19 keeps the snooped line, and the clean copy attaches to it and raises a
mismatch.

diff -ruN a/tb/dpc_tb_run_entries.svh b/tb/dpc_tb_run_entries.svh
--- a/tb/dpc_tb_run_entries.svh
+++ b/tb/dpc_tb_run_entries.svh
@@ -493,6 +493,67 @@
       end
     endtask
 
+    // SNP needs a reclaim while REQ retries or attaches elsewhere, with one snoop entry in the tracker
+    static task reclaim_of_single_snoop_entry(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      outcome_t outcome;
+      $display("SNP reclaim of the only snoop entry while REQ takes another entry");
+      for (int variant = 0; variant < 2; variant++) begin
+        logic [33:0] snooped_line;
+        logic [33:0] new_line;
+        logic [33:0] other_line;
+        logic [511:0] snooped_data;
+        logic [511:0] new_data;
+        logic [11:0] new_snoop_txnid;
+        int request_at;
+        string name;
+        name = variant == 0 ? "SNP reclaims entry 19, the only snoop entry, as REQ retries entry 5"
+                            : "SNP reclaims entry 19, the only snoop entry, as a fill attaches to entry 2";
+        $display("  %s", name);
+        rearm_tracker(name);
+        snooped_line = fresh_line();
+        new_line = fresh_line();
+        other_line = fresh_line();
+        snooped_data = random_line_data();
+        new_data = random_line_data();
+        new_snoop_txnid = new_txnid();
+        fill_now(snooped_line, snooped_data, 8'h00);
+
+        // One snoop entry at the top, copy-backs below it
+        plan_snoop(0, SNP_SHARED, address_of(snooped_line), new_txnid(), requester(2));
+        plan_waiting_writes(1, entries - 1, lines, txnids);
+        request_at = entries + 2;
+        if (variant == 0) begin
+          plan_request(request_at, REQ_WRITE_BACK_FULL, 3'd6, address_of(other_line), txnids[5], requester(4));
+        end else begin
+          plan_request(request_at, REQ_READ_NO_SNP, 3'd6, address_of(lines[2]), new_txnid(), MEMORY_NODE);
+        end
+        plan_snoop(request_at, SNP_SHARED, address_of(new_line), new_snoop_txnid, requester(6));
+        plan_half(request_at + 3, TAP_SNP, new_data, 0, 8'h00, new_snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(request_at + 4, TAP_SNP, new_data, 1, 8'h00, new_snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        play();
+        $display("    REQ and SNP on the pins in cycle %0d", at_cycle(request_at));
+
+        // REQ takes no snoop entry, so SNP reclaims entry 19 and the snooped line is lost.
+        // The clean copy of that line differs in one bit, so that it flags if the line was kept.
+        if (variant == 0) begin
+          count(CNT_RETRIED);
+          lose_line(lines[5]);
+        end
+        count(CNT_SNOOP_NO_DATA);
+        lose_line(snooped_line);
+        outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_SNP, new_snoop_txnid), at_cycle(request_at + 4));
+        check_case(name);
+        clean_copy_now(snooped_line, flip_bit(snooped_data, 200), 8'h00, TAP_WBK);
+        clean_copy_now(new_line, new_data, 8'h00, TAP_WBK);
+        check_case($sformatf("%s, clean copies", name));
+        clear_flags();
+        lines.delete();
+        txnids.delete();
+      end
+    endtask
+
     // Cases of a full tracker with no timeout, then an empty tracker for the steps that follow
     static task full_tracker_requests();
       int entries;
@@ -507,6 +568,7 @@
 
       // SNP reclaims beside a retry of REQ
       reclaim_beside_retry(entries);
+      reclaim_of_single_snoop_entry(entries);
       rearm_tracker("full tracker");
       reg_write(REG_CONFIG, CONFIG_RESET);
       check_all("full tracker");
