Check that entry 14 takes no line hit while it holds two keys

The retry run gains one case after the full-tracker cases of dpc_tb_run_entries.svh. Copy-backs
that wait for data fill entries 0 to 13, a copy-back of a new line takes entry 14, and a snoop of
that line attaches to it as its second key. In the next cycle a fill of the same line arrives with
both of its beats, and the copy-back and the snoop send their data after it. Because an entry whose
second key is taken takes no line hit, the fill must take entry 15, and both entries are marked
split. All three lines are then stored as partial writes (LINES +3, FILLS +0) with nothing else
counted, and a clean copy of the fill's data counts UNKNOWN_SIG and raises no flag. Every counter,
both flags and the log are checked after the case and again after the clean copy. The case adds
about 700 cycles to the run.

No earlier case gives entry 14 two keys, so the sign-off's mutant that ties the entry's second-key
free term to 1 (survivor 19) passed the bench with patches 1 to 4. With that term tied to 1 in entry
14 alone, the retry run fails from this case on, with 10 errors. Only the copy-back's line is stored,
as dirty data (LINES +1), the beats of the fill and the snoop are orphans (ORPHAN +4), and the clean
copy is compared and raises a mismatch with flt_data_err and a log record.

diff -ruN a/tb/dpc_tb_run_entries.svh b/tb/dpc_tb_run_entries.svh
--- a/tb/dpc_tb_run_entries.svh
+++ b/tb/dpc_tb_run_entries.svh
@@ -296,6 +296,50 @@
       check_case(name);
     endtask
 
+    // A fill of a line whose entry already holds a copy-back and a snoop
+    static task line_hit_on_full_entry(input int entry);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      logic [33:0] la;
+      logic [511:0] write_data;
+      logic [511:0] snoop_data;
+      logic [511:0] fill_data;
+      logic [11:0] write_txnid;
+      logic [11:0] snoop_txnid;
+      logic [11:0] fill_txnid;
+      outcome_t outcome;
+      string name;
+      name = $sformatf("fill of a line whose entry %0d holds a copy-back and a snoop", entry);
+      $display("%s", name);
+      rearm_tracker(name);
+      la = fresh_line();
+      write_data = random_line_data();
+      snoop_data = random_line_data();
+      fill_data = random_line_data();
+      write_txnid = new_txnid();
+      snoop_txnid = new_txnid();
+      fill_txnid = new_txnid();
+
+      // Give the line's entry both keys, then send the fill and the data of all three
+      plan_waiting_writes(0, entry, lines, txnids);
+      plan_request(entry, REQ_WRITE_BACK_FULL, 3'd6, address_of(la), write_txnid, requester(1));
+      plan_snoop(entry + 1, SNP_SHARED, address_of(la), snoop_txnid, requester(2));
+      plan_fill(entry + 2, la, fill_data, 8'h00, fill_txnid);
+      plan_half(entry + 5, TAP_WBK, write_data, 0, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_half(entry + 6, TAP_WBK, write_data, 1, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_half(entry + 8, TAP_SNP, snoop_data, 0, 8'h00, snoop_txnid, requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+      plan_half(entry + 9, TAP_SNP, snoop_data, 1, 8'h00, snoop_txnid, requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+      play();
+
+      // The fill takes the next entry and both are split, so all three lines are stored unknown
+      outcome = model_line(make_line(la, fill_data, 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_FIL, fill_txnid), at_cycle(entry + 3));
+      outcome = model_line(make_line(la, write_data, 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_WBK, write_txnid), at_cycle(entry + 6));
+      outcome = model_line(make_line(la, snoop_data, 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_SNP, snoop_txnid), at_cycle(entry + 9));
+      check_case(name);
+      clean_copy_now(la, fill_data, 8'h00, TAP_SNP);
+      check_case($sformatf("%s, clean copy", name));
+    endtask
+
     // Cases of a full tracker with no timeout, then an empty tracker for the steps that follow
     static task full_tracker_requests();
       int entries;
@@ -304,6 +348,9 @@
       reclaim_after_another_request(entries);
       line_hit_on_lone_key(entries);
       snoop_beside_request_key_hit(entries);
+
+      // Entry 14 is given two keys in no other case
+      line_hit_on_full_entry(14);
       rearm_tracker("full tracker");
       reg_write(REG_CONFIG, CONFIG_RESET);
       check_all("full tracker");
