Check SNP beside a REQ attachment on a line that three entries hold

The retry run gains one case after the SNP attachments beside a REQ attachment. It starts from a
tracker that REARM has emptied. Copy-backs that wait for data fill the tracker, and retries move
entries 2, 5 and 7 to one line (RETRIED +3), so the three entries are marked split. In one cycle
REQ brings a fill of the line and SNP a snoop of it, with no key hit. REQ must attach to entry 2,
its lowest candidate. Entry 2 is the lowest candidate of the snoop as well, so the snoop must
attach to entry 5, the next one, and entry 7 must keep its second key free. The copy-back of
entry 2 completes it before the fill's data arrive, and the fill's beats are orphans (ORPHAN +2).
Entry 5 is kept for the snoop after its copy-back, and the snoop's data and then the copy-back of
entry 7 complete their entries. The four lines are stored as partial writes (LINES +4, FILLS +0),
so a clean copy counts UNKNOWN_SIG. Every counter, both flags and the log are checked after the
case and again after the clean copy.

The case adds about 730 cycles to the run.

A second snoop pick that grants entry 7 beside entry 5 fails the case. The snoop's data then
complete both entries in one cycle, LINES comes out one short, and the beats of the copy-back of
entry 7 are orphans (ORPHAN +2). On the tracker of patch 3 and on the released tracker the snoop
is refused (TRACKER_FULL +1), its beats are orphans (ORPHAN +2) and LINES is one short.

diff -ruN a/tb/dpc_tb_run_entries.svh b/tb/dpc_tb_run_entries.svh
--- a/tb/dpc_tb_run_entries.svh
+++ b/tb/dpc_tb_run_entries.svh
@@ -787,6 +787,71 @@
       end
     endtask
 
+    // Entries 2, 5 and 7 moved to one line by retries, then REQ and SNP of that line in one cycle
+    static task snoop_beside_request_on_shared_lowest(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      logic [33:0] la;
+      logic [511:0] write_data [3];
+      logic [511:0] fill_data;
+      logic [511:0] snoop_data;
+      logic [11:0] fill_txnid;
+      logic [11:0] snoop_txnid;
+      int moved [3];
+      int attach_at;
+      outcome_t outcome;
+      string name;
+      name = "SNP attaches to entry 5 as REQ attaches to entry 2, with entry 7 on the same line";
+      $display("%s", name);
+      rearm_tracker(name);
+      la = fresh_line();
+      foreach (write_data[write]) begin
+        write_data[write] = random_line_data();
+      end
+      fill_data = random_line_data();
+      snoop_data = random_line_data();
+      fill_txnid = new_txnid();
+      snoop_txnid = new_txnid();
+      moved = '{2, 5, 7};
+
+      // Fill the tracker, then move entries 2, 5 and 7 to the line
+      plan_waiting_writes(0, entries, lines, txnids);
+      foreach (moved[write]) begin
+        plan_request(entries + 1 + 2 * write, REQ_WRITE_BACK_FULL, 3'd6, address_of(la), txnids[moved[write]], requester(4));
+      end
+      attach_at = entries + 8;
+      plan_request(attach_at, REQ_READ_NO_SNP, 3'd6, address_of(la), fill_txnid, MEMORY_NODE);
+      plan_snoop(attach_at, SNP_SHARED, address_of(la), snoop_txnid, requester(6));
+
+      // Complete entry 2 ahead of the fill's beats, then entry 5 and its snoop, then entry 7
+      plan_half(attach_at + 3, TAP_WBK, write_data[0], 0, 8'h00, txnids[2], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_half(attach_at + 4, TAP_WBK, write_data[0], 1, 8'h00, txnids[2], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_half(attach_at + 6, TAP_FIL, fill_data, 0, 8'h00, fill_txnid, MEMORY_NODE, DAT_COMP_DATA, RESP_UC);
+      plan_half(attach_at + 7, TAP_FIL, fill_data, 1, 8'h00, fill_txnid, MEMORY_NODE, DAT_COMP_DATA, RESP_UC);
+      plan_half(attach_at + 9, TAP_WBK, write_data[1], 0, 8'h00, txnids[5], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_half(attach_at + 10, TAP_WBK, write_data[1], 1, 8'h00, txnids[5], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_half(attach_at + 12, TAP_SNP, snoop_data, 0, 8'h00, snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+      plan_half(attach_at + 13, TAP_SNP, snoop_data, 1, 8'h00, snoop_txnid, requester(6), DAT_SNP_RESP_DATA, RESP_UD_PD);
+      plan_half(attach_at + 15, TAP_WBK, write_data[2], 0, 8'h00, txnids[7], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      plan_half(attach_at + 16, TAP_WBK, write_data[2], 1, 8'h00, txnids[7], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      play();
+      $display("  REQ and SNP on the pins in cycle %0d", at_cycle(attach_at));
+
+      // Entry 2 drops the fill key as it completes, and the fill's beats are orphans. Entry 7 took no snoop, and its copy-back completes it.
+      count(CNT_RETRIED, 3);
+      count(CNT_ORPHAN, 2);
+      foreach (moved[write]) begin
+        lose_line(lines[moved[write]]);
+      end
+      outcome = model_line(make_line(la, write_data[0], 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_WBK, txnids[2]), at_cycle(attach_at + 4));
+      outcome = model_line(make_line(la, write_data[1], 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_WBK, txnids[5]), at_cycle(attach_at + 10));
+      outcome = model_line(make_line(la, snoop_data, 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_SNP, snoop_txnid), at_cycle(attach_at + 13));
+      outcome = model_line(make_line(la, write_data[2], 8'h00, HALF_PARTIAL, HALF_PARTIAL, TAP_WBK, txnids[7]), at_cycle(attach_at + 16));
+      check_case(name);
+      clean_copy_now(la, write_data[2], 8'h00, TAP_SNP);
+      check_case($sformatf("%s, clean copy", name));
+    endtask
+
     // Cases of a full tracker with no timeout, then an empty tracker for the steps that follow
     static task full_tracker_requests();
       int entries;
@@ -808,6 +873,7 @@
       line_hit_on_snoop_beside_two_free(entries);
       snoop_beside_request_key_hit_other_line(entries);
       snoop_beside_request_attachment(entries);
+      snoop_beside_request_on_shared_lowest(entries);
       rearm_tracker("full tracker");
       reg_write(REG_CONFIG, CONFIG_RESET);
       check_all("full tracker");
