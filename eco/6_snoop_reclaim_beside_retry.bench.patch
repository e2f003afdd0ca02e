Check SNP reclaims in a full tracker beside a retry on REQ

The retry run gains two cases after the full-tracker cases of dpc_tb_run_entries.svh. In both, REQ
replaces an entry by its key in the cycle in which SNP brings a snoop of a new line to a tracker
with no free entry. REQ takes only the entry that it replaces, so SNP must reclaim the highest snoop
entry with no half, even when REQ names that entry's line.

* Snoops without data take entries 19, 18 and 17, and copy-backs that wait for data fill entries 0
  to 16. REQ retries entry 5 on the line of entry 19, and SNP must reclaim entry 19 (RETRIED +1,
  SNOOP_NO_DATA +1). No other entry keeps the retry's line, so entry 5 is not split. The retry's
  data are stored as dirty, and a clean copy of them is compared and matches. The new snoop's data
  are stored too, and a clean copy that differs in one bit raises a mismatch (MISMATCH +1,
  flt_data_err and a log record). A later beat of the reclaimed snoop is an orphan, and the data of
  entry 18's snoop are stored.
* Copy-backs fill the tracker. Entries 16 and 17 complete and two snoops take them, and entry 18 is
  kept for a snoop after its copy-back completes. REQ retries entry 19 on the line of entry 17, and
  SNP must reclaim entry 18, the highest snoop entry. The line that entry 18 stored at its
  completion is lost, so its clean copy counts TAG_MISS. Entry 17 stays live on the retry's line,
  so entries 17 and 19 are both split, both lines are stored as partial writes, and a clean copy
  counts UNKNOWN_SIG. A later beat of the kept snoop is an orphan, and the data of the new snoop
  and of entry 16 are stored.

Every counter, both flags and the log are checked after each case and again after its clean copies.
The cases add about 1,600 cycles to the run.

Before these cases no run of the bench reclaimed for SNP beside a key hit of REQ. A key of REQ never
hits a snoop entry, because the type is part of the key, so no case can retry the entry that SNP
would otherwise reclaim. With snp_reclaim_any tied to 0 under a REQ key hit, the retry run fails in
both cases with 10 errors: SNP is refused (TRACKER_FULL +1), its beats are orphans, and its line
is never stored. With SNP sent to the next highest snoop entry under a REQ key hit, it fails in
both cases with 4 errors: the snoop data of the entry taken in error are orphans, and the split
marks and the lost line follow the wrong entry.

diff -ruN a/tb/dpc_tb_run_entries.svh b/tb/dpc_tb_run_entries.svh
--- a/tb/dpc_tb_run_entries.svh
+++ b/tb/dpc_tb_run_entries.svh
@@ -340,6 +340,159 @@
       check_case($sformatf("%s, clean copy", name));
     endtask
 
+    // SNP needs a reclaim in the cycle in which REQ replaces an entry by its key
+    static task reclaim_beside_retry(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      outcome_t outcome;
+      $display("SNP reclaim in a full tracker while REQ retries an entry");
+
+      // Three snoop entries at the top, and a retry on the line of entry 19
+      begin
+        logic [33:0] snooped_lines [3];
+        logic [11:0] snoop_txnids [3];
+        logic [33:0] new_line;
+        logic [511:0] write_data;
+        logic [511:0] new_data;
+        logic [511:0] snoop_data;
+        logic [11:0] new_snoop_txnid;
+        int retry_at;
+        string name;
+        name = "SNP reclaims entry 19, whose line REQ names, as REQ retries entry 5";
+        $display("  %s", name);
+        rearm_tracker(name);
+        for (int snoop = 0; snoop < 3; snoop++) begin
+          snooped_lines[snoop] = fresh_line();
+          snoop_txnids[snoop] = new_txnid();
+          plan_snoop(snoop, SNP_SHARED, address_of(snooped_lines[snoop]), snoop_txnids[snoop], requester(2));
+        end
+        new_line = fresh_line();
+        write_data = random_line_data();
+        new_data = random_line_data();
+        snoop_data = random_line_data();
+        new_snoop_txnid = new_txnid();
+        retry_at = entries + 2;
+        plan_waiting_writes(3, entries - 3, lines, txnids);
+        plan_request(retry_at, REQ_WRITE_BACK_FULL, 3'd6, address_of(snooped_lines[0]), txnids[5], requester(4));
+        plan_snoop(retry_at, SNP_SHARED, address_of(new_line), new_snoop_txnid, requester(6));
+
+        // Data of the retry, of the new snoop, of the reclaimed snoop and of entry 18
+        plan_half(retry_at + 3, TAP_WBK, write_data, 0, 8'h00, txnids[5], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(retry_at + 4, TAP_WBK, write_data, 1, 8'h00, txnids[5], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(retry_at + 6, TAP_SNP, new_data, 0, 8'h00, new_snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 7, TAP_SNP, new_data, 1, 8'h00, new_snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 9, TAP_SNP, random_line_data(), 0, 8'h00, snoop_txnids[0], requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 11, TAP_SNP, snoop_data, 0, 8'h00, snoop_txnids[1], requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 12, TAP_SNP, snoop_data, 1, 8'h00, snoop_txnids[1], requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        play();
+
+        // REQ takes entry 5 alone and SNP entry 19. Entry 5 is not split, because entry 19 leaves the line.
+        count(CNT_RETRIED);
+        count(CNT_SNOOP_NO_DATA);
+        count(CNT_ORPHAN);
+        lose_line(lines[5]);
+        lose_line(snooped_lines[0]);
+        outcome = model_line(make_line(snooped_lines[0], write_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, txnids[5]), at_cycle(retry_at + 4));
+        outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_SNP, new_snoop_txnid), at_cycle(retry_at + 7));
+        outcome = model_line(make_line(snooped_lines[1], snoop_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_SNP, snoop_txnids[1]), at_cycle(retry_at + 12));
+        check_case(name);
+        clean_copy_now(snooped_lines[0], write_data, 8'h00, TAP_SNP);
+        clean_copy_now(new_line, flip_bit(new_data, 418), 8'h00, TAP_WBK);
+        check_true("bench: clean copy of the new snoop's line predicts a mismatch", expected_data_flag);
+        check_case($sformatf("%s, clean copies", name));
+        clear_flags();
+        lines.delete();
+        txnids.delete();
+      end
+
+      // A retry of entry 19 on the line of entry 17, with entry 18 kept for its snoop
+      begin
+        logic [33:0] snooped_lines [2];
+        logic [11:0] snoop_txnids [2];
+        logic [511:0] freed_data [2];
+        logic [33:0] new_line;
+        logic [511:0] kept_data;
+        logic [511:0] write_data;
+        logic [511:0] new_data;
+        logic [511:0] snoop_data;
+        logic [511:0] other_data;
+        logic [11:0] kept_txnid;
+        logic [11:0] new_snoop_txnid;
+        int kept;
+        int retry_at;
+        string name;
+        name = "SNP reclaims entry 18, kept for its snoop, as REQ retries entry 19 on the line of entry 17";
+        $display("  %s", name);
+        rearm_tracker(name);
+        kept = entries - 2;
+        for (int snoop = 0; snoop < 2; snoop++) begin
+          snooped_lines[snoop] = fresh_line();
+          snoop_txnids[snoop] = new_txnid();
+          freed_data[snoop] = random_line_data();
+        end
+        new_line = fresh_line();
+        kept_data = random_line_data();
+        write_data = random_line_data();
+        new_data = random_line_data();
+        snoop_data = random_line_data();
+        other_data = random_line_data();
+        kept_txnid = new_txnid();
+        new_snoop_txnid = new_txnid();
+        plan_waiting_writes(0, entries, lines, txnids);
+
+        // Complete entries 16 and 17, which two snoops then take from the top
+        for (int write = 0; write < 2; write++) begin
+          plan_half(entries + 1 + 2 * write, TAP_WBK, freed_data[write], 0, 8'h00, txnids[kept - 2 + write], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+          plan_half(entries + 2 + 2 * write, TAP_WBK, freed_data[write], 1, 8'h00, txnids[kept - 2 + write], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+          plan_snoop(entries + 6 + write, SNP_SHARED, address_of(snooped_lines[write]), snoop_txnids[write], requester(2));
+        end
+
+        // Attach a snoop to entry 18, then complete its copy-back so that the entry is kept for the snoop
+        plan_snoop(entries + 8, SNP_SHARED, address_of(lines[kept]), kept_txnid, requester(3));
+        plan_half(entries + 10, TAP_WBK, kept_data, 0, 8'h00, txnids[kept], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(entries + 11, TAP_WBK, kept_data, 1, 8'h00, txnids[kept], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        retry_at = entries + 14;
+        plan_request(retry_at, REQ_WRITE_BACK_FULL, 3'd6, address_of(snooped_lines[0]), txnids[entries - 1], requester(4));
+        plan_snoop(retry_at, SNP_SHARED, address_of(new_line), new_snoop_txnid, requester(6));
+
+        // Data of the retry, of entry 17, of the new snoop, of the reclaimed snoop and of entry 16
+        plan_half(retry_at + 3, TAP_WBK, write_data, 0, 8'h00, txnids[entries - 1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(retry_at + 4, TAP_WBK, write_data, 1, 8'h00, txnids[entries - 1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(retry_at + 6, TAP_SNP, snoop_data, 0, 8'h00, snoop_txnids[0], requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 7, TAP_SNP, snoop_data, 1, 8'h00, snoop_txnids[0], requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 9, TAP_SNP, new_data, 0, 8'h00, new_snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 10, TAP_SNP, new_data, 1, 8'h00, new_snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 12, TAP_SNP, random_line_data(), 0, 8'h00, kept_txnid, requester(3), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 14, TAP_SNP, other_data, 0, 8'h00, snoop_txnids[1], requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(retry_at + 15, TAP_SNP, other_data, 1, 8'h00, snoop_txnids[1], requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        play();
+
+        // SNP takes entry 18, so its stored line is lost. Entry 17 stays live on the retry's line, so both are split.
+        for (int write = 0; write < 2; write++) begin
+          outcome = model_line(make_line(lines[kept - 2 + write], freed_data[write], 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, txnids[kept - 2 + write]), at_cycle(entries + 2 + 2 * write));
+        end
+        outcome = model_line(make_line(lines[kept], kept_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, txnids[kept]), at_cycle(entries + 11));
+        count(CNT_RETRIED);
+        count(CNT_SNOOP_NO_DATA);
+        count(CNT_ORPHAN);
+        lose_line(lines[entries - 1]);
+        lose_line(lines[kept]);
+        outcome = model_line(make_line(snooped_lines[0], write_data, 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_WBK, txnids[entries - 1]), at_cycle(retry_at + 4));
+        outcome = model_line(make_line(snooped_lines[0], snoop_data, 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_SNP, snoop_txnids[0]), at_cycle(retry_at + 7));
+        outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_SNP, new_snoop_txnid), at_cycle(retry_at + 10));
+        outcome = model_line(make_line(snooped_lines[1], other_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_SNP, snoop_txnids[1]), at_cycle(retry_at + 15));
+        check_case(name);
+        clean_copy_now(lines[kept], kept_data, 8'h00, TAP_WBK);
+        clean_copy_now(snooped_lines[0], write_data, 8'h00, TAP_SNP);
+        clean_copy_now(new_line, flip_bit(new_data, 95), 8'h00, TAP_WBK);
+        check_true("bench: clean copy of the new snoop's line predicts a mismatch", expected_data_flag);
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
@@ -351,6 +504,9 @@
 
       // Entry 14 is given two keys in no other case
       line_hit_on_full_entry(14);
+
+      // SNP reclaims beside a retry of REQ
+      reclaim_beside_retry(entries);
       rearm_tracker("full tracker");
       reg_write(REG_CONFIG, CONFIG_RESET);
       check_all("full tracker");
