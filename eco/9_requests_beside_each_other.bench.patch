Check SNP beside a REQ attachment on one line, and controls of the full-tracker cases

The retry run gains eight cases after the SNP reclaims of the only snoop entry. Each starts from a
tracker that REARM has emptied, and every counter, both flags and the log are checked after the
case and again after clean copies of its lines.

* Entry 0 is kept for its snoop after its copy-back completes, and copy-backs that wait for data
  fill the rest of the tracker. Entry 0 must be reclaimed (SNOOP_NO_DATA +1) by a fill that comes
  two cycles after a retry of entry 1, by a snoop of a new line that comes in the cycle after a
  retry of entry 1, and by a fill that comes in the cycle after a write attaches to a second snoop
  entry (entry 19). The snoop has the TxnID and SrcID of the finished copy-back, so it hits no key.
  The copy-back's line is lost, so its clean copy counts TAG_MISS, and a clean copy of the new
  line matches. RETRIED increments for each retry.
* SNP takes entry 19 while REQ attaches to entry 0, with entries 18 and 19 free. A later fill of
  the snooped line must attach to entry 19 and be stored as a fill (FILLS +1), and a clean copy
  that differs in one bit must raise a mismatch (MISMATCH +1, flt_data_err and a log record).
* REQ retries entry 1 on a new line while SNP snoops the line of entry 0. The snoop must attach to
  entry 0, and a fill two cycles later must take entry 19 with nothing counted but the retry
  (RETRIED +1). The fill and the retry's data are stored, and clean copies of both match.
* Entry 1 holds a snoop of a line with its second key free, and a retry moves entry 5 to the same
  line, so both entries are marked split. No entry is free. In one cycle REQ brings a fill of the
  line and SNP a snoop of it. REQ must attach to entry 1, its lowest candidate. The snoop must
  attach to entry 5, because it never attaches to an entry whose first key is a snoop and gives
  way to REQ only where both would attach to one entry. Entry 5 is kept for the snoop after its
  copy-back, and the copy-back, the snoop's data and the fill are stored as partial writes (LINES
  +3, FILLS +0), so a clean copy counts UNKNOWN_SIG. Nothing is counted but the retry. In the
  control REQ attaches to entry 0 on another line, and the first snoop's data complete entry 1.

The cases add about 5,200 cycles to the run.

On the tracker of patch 3 the snoop beside the REQ attachment on one line is refused (TRACKER_FULL
+1), and its beats are orphans (ORPHAN +2), so its data are never stored (LINES one short). Its
control passes.
On the released tracker the reclaims by SNP and after the attached write fail in the same way as
the reclaim after a retry in the cycle before, and the other controls pass.

diff -ruN a/tb/dpc_tb_run_entries.svh b/tb/dpc_tb_run_entries.svh
--- a/tb/dpc_tb_run_entries.svh
+++ b/tb/dpc_tb_run_entries.svh
@@ -554,6 +554,239 @@
       end
     endtask
 
+    // Entry 0 kept for its snoop in a full tracker, reclaimed two cycles after a retry, by SNP, or beside a second snoop entry
+    static task kept_snoop_entry_reclaim_controls(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      outcome_t outcome;
+      $display("kept snoop entry reclaimed after a retry two cycles before, by SNP, or beside another snoop entry");
+      for (int variant = 0; variant < 3; variant++) begin
+        logic [33:0] kept_line;
+        logic [33:0] new_line;
+        logic [33:0] other_line;
+        logic [511:0] kept_data;
+        logic [511:0] new_data;
+        logic [11:0] write_txnid;
+        logic [11:0] new_key;
+        int reclaim_at;
+        string name;
+        case (variant)
+          0: name = "kept snoop entry reclaimed two cycles after a retry of entry 1";
+          1: name = "kept snoop entry reclaimed by SNP with the key of its copy-back, after a retry of entry 1";
+          default: name = "kept snoop entry reclaimed after a write attached to snoop entry 19";
+        endcase
+        $display("  %s", name);
+        rearm_tracker(name);
+        kept_line = fresh_line();
+        new_line = fresh_line();
+        other_line = fresh_line();
+        kept_data = random_line_data();
+        new_data = random_line_data();
+        write_txnid = new_txnid();
+        new_key = new_txnid();
+        reclaim_at = entries + 10;
+
+        // Attach a snoop to entry 0, and in the last variant put a snoop entry at the top
+        plan_request(0, REQ_WRITE_BACK_FULL, 3'd6, address_of(kept_line), write_txnid, requester(1));
+        plan_snoop(1, SNP_SHARED, address_of(kept_line), new_txnid(), requester(0));
+        if (variant == 2) begin
+          plan_snoop(2, SNP_SHARED, address_of(other_line), new_txnid(), requester(3));
+          plan_waiting_writes(1, entries - 2, lines, txnids);
+        end else begin
+          plan_waiting_writes(1, entries - 1, lines, txnids);
+        end
+        plan_half(reclaim_at - 9, TAP_WBK, kept_data, 0, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(reclaim_at - 5, TAP_WBK, kept_data, 1, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        case (variant)
+          0: plan_request(reclaim_at - 2, REQ_WRITE_BACK_FULL, 3'd6, address_of(lines[0]), txnids[0], requester(4));
+          1: plan_request(reclaim_at - 1, REQ_WRITE_BACK_FULL, 3'd6, address_of(lines[0]), txnids[0], requester(4));
+          default: plan_request(reclaim_at - 1, REQ_WRITE_BACK_FULL, 3'd6, address_of(other_line), new_txnid(), requester(5));
+        endcase
+
+        // The snoop reuses the TxnID and SrcID of the finished copy-back, so it hits no key
+        if (variant == 1) begin
+          plan_snoop(reclaim_at, SNP_SHARED, address_of(new_line), write_txnid, requester(1));
+          plan_half(reclaim_at + 2, TAP_SNP, new_data, 0, 8'h00, write_txnid, requester(1), DAT_SNP_RESP_DATA, RESP_UD_PD);
+          plan_half(reclaim_at + 3, TAP_SNP, new_data, 1, 8'h00, write_txnid, requester(1), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        end else begin
+          plan_fill(reclaim_at, new_line, new_data, 8'h00, new_key);
+        end
+        play();
+        $display("    request of the reclaim on the pins in cycle %0d", at_cycle(reclaim_at));
+
+        // The copy-back's line is stored, then lost with the reclaimed snoop, and the new line takes entry 0
+        if (variant < 2) begin
+          count(CNT_RETRIED);
+          lose_line(lines[0]);
+        end
+        count(CNT_SNOOP_NO_DATA);
+        outcome = model_line(make_line(kept_line, kept_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, write_txnid), at_cycle(reclaim_at - 5));
+        lose_line(kept_line);
+        if (variant == 1) begin
+          outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_SNP, write_txnid), at_cycle(reclaim_at + 3));
+        end else begin
+          outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, new_key), at_cycle(reclaim_at + 1));
+        end
+        check_case(name);
+        clean_copy_now(kept_line, kept_data, 8'h00, TAP_WBK);
+        clean_copy_now(new_line, new_data, 8'h00, TAP_SNP);
+        check_case($sformatf("%s, clean copies", name));
+        lines.delete();
+        txnids.delete();
+      end
+    endtask
+
+    // SNP takes entry 19 beside a REQ attachment while entry 18 is free too
+    static task line_hit_on_snoop_beside_two_free(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      logic [33:0] la;
+      logic [511:0] fill_data;
+      logic [511:0] write_data;
+      logic [11:0] snoop_txnid;
+      logic [11:0] fill_txnid;
+      outcome_t outcome;
+      int load_at;
+      string name;
+      name = "fill attached to a snoop entry that SNP took beside REQ, with two entries free";
+      $display("%s", name);
+      rearm_tracker(name);
+      la = fresh_line();
+      fill_data = random_line_data();
+      write_data = random_line_data();
+      snoop_txnid = new_txnid();
+      fill_txnid = new_txnid();
+      load_at = entries + 1;
+      plan_waiting_writes(0, entries - 2, lines, txnids);
+      plan_request(load_at, REQ_READ_NO_SNP, 3'd6, address_of(lines[0]), new_txnid(), MEMORY_NODE);
+      plan_snoop(load_at, SNP_SHARED, address_of(la), snoop_txnid, requester(5));
+      plan_half(load_at + 2, TAP_WBK, write_data, 0, 8'h00, txnids[1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_half(load_at + 3, TAP_WBK, write_data, 1, 8'h00, txnids[1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_fill(load_at + 10, la, fill_data, 8'h00, fill_txnid);
+      play();
+
+      // The fill is stored as a fill, so a clean copy that differs in one bit is compared and flags
+      outcome = model_line(make_line(lines[1], write_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, txnids[1]), at_cycle(load_at + 3));
+      outcome = model_line(make_line(la, fill_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, snoop_txnid), at_cycle(load_at + 11));
+      check_case(name);
+      clean_copy_now(la, flip_bit(fill_data, 77), 8'h00, TAP_SNP);
+      check_true("bench: clean copy of the fill predicts a mismatch", expected_data_flag);
+      clean_copy_now(lines[1], write_data, 8'h00, TAP_SNP);
+      check_case($sformatf("%s, clean copies", name));
+      clear_flags();
+    endtask
+
+    // REQ replaces entry 1 by its key on a new line while SNP line-hits entry 0
+    static task snoop_beside_request_key_hit_other_line(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      logic [33:0] other_line;
+      logic [33:0] new_line;
+      logic [511:0] write_data;
+      logic [511:0] new_data;
+      logic [11:0] fill_txnid;
+      outcome_t outcome;
+      int retry_at;
+      string name;
+      name = "SNP attaches to entry 0 while REQ retries entry 1 on another line";
+      $display("%s", name);
+      rearm_tracker(name);
+      other_line = fresh_line();
+      new_line = fresh_line();
+      write_data = random_line_data();
+      new_data = random_line_data();
+      fill_txnid = new_txnid();
+      retry_at = entries + 1;
+      plan_waiting_writes(0, entries - 1, lines, txnids);
+      plan_request(retry_at, REQ_WRITE_BACK_FULL, 3'd6, address_of(other_line), txnids[1], requester(4));
+      plan_snoop(retry_at, SNP_SHARED, address_of(lines[0]), new_txnid(), requester(6));
+      plan_fill(retry_at + 2, new_line, new_data, 8'h00, fill_txnid);
+      plan_half(retry_at + 5, TAP_WBK, write_data, 0, 8'h00, txnids[1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_half(retry_at + 6, TAP_WBK, write_data, 1, 8'h00, txnids[1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      play();
+
+      // The fill takes entry 19 without a reclaim, and the retry's data are stored
+      count(CNT_RETRIED);
+      lose_line(lines[1]);
+      outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, fill_txnid), at_cycle(retry_at + 3));
+      outcome = model_line(make_line(other_line, write_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, txnids[1]), at_cycle(retry_at + 6));
+      check_case(name);
+      clean_copy_now(new_line, new_data, 8'h00, TAP_WBK);
+      clean_copy_now(other_line, write_data, 8'h00, TAP_SNP);
+      check_case($sformatf("%s, clean copies", name));
+    endtask
+
+    // Entry 1 a snoop entry of a line and entry 5 a copy-back of it, then REQ and SNP of that line in one cycle
+    static task snoop_beside_request_attachment(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      outcome_t outcome;
+      $display("SNP attachment beside a REQ attachment in a full tracker");
+      for (int variant = 0; variant < 2; variant++) begin
+        logic [33:0] la;
+        logic [511:0] freed_data;
+        logic [511:0] write_data;
+        logic [511:0] snoop_data;
+        logic [511:0] last_data;
+        logic [11:0] first_snoop_txnid;
+        logic [11:0] second_snoop_txnid;
+        logic [11:0] fill_txnid;
+        int attach_at;
+        string name;
+        name = variant == 0 ? "SNP attaches to entry 5 as REQ attaches to entry 1 on the same line"
+                            : "SNP attaches to entry 5 as REQ attaches to entry 0 on another line";
+        $display("  %s", name);
+        rearm_tracker(name);
+        la = fresh_line();
+        freed_data = random_line_data();
+        write_data = random_line_data();
+        snoop_data = random_line_data();
+        last_data = random_line_data();
+        first_snoop_txnid = new_txnid();
+        second_snoop_txnid = new_txnid();
+        fill_txnid = new_txnid();
+
+        // Free entry 1 of a full tracker for a snoop of the line, then move entry 5 to that line by a retry
+        plan_waiting_writes(0, entries, lines, txnids);
+        plan_half(entries + 1, TAP_WBK, freed_data, 0, 8'h00, txnids[1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(entries + 2, TAP_WBK, freed_data, 1, 8'h00, txnids[1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_snoop(entries + 5, SNP_SHARED, address_of(la), first_snoop_txnid, requester(2));
+        plan_request(entries + 7, REQ_WRITE_BACK_FULL, 3'd6, address_of(la), txnids[5], requester(4));
+        attach_at = entries + 10;
+        plan_request(attach_at, REQ_READ_NO_SNP, 3'd6, address_of(variant == 0 ? la : lines[0]), fill_txnid, MEMORY_NODE);
+        plan_snoop(attach_at, SNP_SHARED, address_of(la), second_snoop_txnid, requester(6));
+
+        // Data of the retry and of the new snoop, then the fill or the first snoop completes entry 1
+        plan_half(attach_at + 3, TAP_WBK, write_data, 0, 8'h00, txnids[5], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(attach_at + 4, TAP_WBK, write_data, 1, 8'h00, txnids[5], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(attach_at + 6, TAP_SNP, snoop_data, 0, 8'h00, second_snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(attach_at + 7, TAP_SNP, snoop_data, 1, 8'h00, second_snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        if (variant == 0) begin
+          plan_half(attach_at + 9, TAP_FIL, last_data, 0, 8'h00, fill_txnid, MEMORY_NODE, DAT_COMP_DATA, RESP_UC);
+          plan_half(attach_at + 10, TAP_FIL, last_data, 1, 8'h00, fill_txnid, MEMORY_NODE, DAT_COMP_DATA, RESP_UC);
+        end else begin
+          plan_half(attach_at + 9, TAP_SNP, last_data, 0, 8'h00, first_snoop_txnid, requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+          plan_half(attach_at + 10, TAP_SNP, last_data, 1, 8'h00, first_snoop_txnid, requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        end
+        play();
+        $display("    REQ and SNP on the pins in cycle %0d", at_cycle(attach_at));
+
+        // Entry 5 is kept for the new snoop after its copy-back. Entries 1 and 5 hold one line, so every line of it is stored unknown.
+        count(CNT_RETRIED);
+        lose_line(lines[5]);
+        outcome = model_line(make_line(lines[1], freed_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, txnids[1]), at_cycle(entries + 2));
+        outcome = model_line(make_line(la, write_data, 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_WBK, txnids[5]), at_cycle(attach_at + 4));
+        outcome = model_line(make_line(la, snoop_data, 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_SNP, second_snoop_txnid), at_cycle(attach_at + 7));
+        outcome = model_line(make_line(la, last_data, 8'h00, HALF_PARTIAL, HALF_PARTIAL, variant == 0 ? TAP_FIL : TAP_SNP, first_snoop_txnid), at_cycle(attach_at + 10));
+        check_case(name);
+        clean_copy_now(la, last_data, 8'h00, TAP_WBK);
+        clean_copy_now(lines[1], freed_data, 8'h00, TAP_SNP);
+        check_case($sformatf("%s, clean copies", name));
+        lines.delete();
+        txnids.delete();
+      end
+    endtask
+
     // Cases of a full tracker with no timeout, then an empty tracker for the steps that follow
     static task full_tracker_requests();
       int entries;
@@ -569,6 +802,12 @@
       // SNP reclaims beside a retry of REQ
       reclaim_beside_retry(entries);
       reclaim_of_single_snoop_entry(entries);
+
+      // Controls of the cases above, and SNP beside a REQ attachment
+      kept_snoop_entry_reclaim_controls(entries);
+      line_hit_on_snoop_beside_two_free(entries);
+      snoop_beside_request_key_hit_other_line(entries);
+      snoop_beside_request_attachment(entries);
       rearm_tracker("full tracker");
       reg_write(REG_CONFIG, CONFIG_RESET);
       check_all("full tracker");
