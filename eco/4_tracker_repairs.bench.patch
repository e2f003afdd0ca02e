Check reclaims and allocations in a full tracker, line hits on lone keys and the expiry order

The retry run gains two groups of steps in a new file, dpc_tb_run_entries.svh. The run stays one of
the bench's 12 runs.

After the completion sweep, CONFIG.TIMEOUT_EXP is set to 5 and eight copy-backs in eight cycles each
send half 0 in their request cycle, so that their entries expire at one tick. For each entry in turn
the step finds the last offset of its half 1 that still completes it, with the other seven left to
expire (a binary search for entry 0, then one offset at a time). These offsets must step by 1 from
entry 0 to entry 7, because one expired entry is freed in each cycle. The requests start 6 cycles
after the phase of the sweep's last completing beat, so that no tick falls among them.

At the end of the run, with CONFIG at 0x00001F18 so that no entry expires, eight cases fill the
tracker with copy-backs that wait for data. Each case starts from a tracker that REARM has emptied,
and every counter, both flags and the log are checked after the case and again after clean copies of
its lines. A check lists every counter that differs in one failure.

* Entry 0 is kept for its snoop after its copy-back completes. In the next cycle a retry of entry 1,
  a fill attached to entry 2 or a snoop attached to entry 3 arrives, and a fill follows it. The fill
  must reclaim entry 0 (SNOOP_NO_DATA +1, FILLS +1), and a clean copy of the copy-back's line must
  find it invalid (TAG_MISS +1).
* SNP reclaims entry 19, and REQ must reclaim it again in the next cycle (SNOOP_NO_DATA +2). Clean
  copies of both snooped lines must find them invalid.
* A copy-back of the line of entries 18 and 19 attaches to entry 18 in the cycle in which entry 19
  completes. A fill in the next cycle must take entry 19 with nothing counted.
* SNP takes the last free entry while REQ attaches to entry 0. A later fill of the snooped line
  must attach to that entry and be stored as a fill (FILLS +1), and a clean copy that differs in one
  bit must raise a mismatch (MISMATCH +1, flt_data_err and a log record).
* A fill reclaims entry 19, and a snoop of the fill's line must attach to it. The fill's line
  retires, the entry is kept for the snoop, and the snoop's data are stored over the fill's. A clean
  copy of the snoop's data passes and one of the fill's data raises a mismatch.
* REQ retries entry 1 on the line of entry 0 while SNP snoops that line. The snoop must attach to
  entry 0, and a fill two cycles later must take entry 19 with nothing counted (RETRIED +1 alone).

On the released tracker the retry run fails with 18 errors. The expiry offsets step by 2 (+90, +92 up
to +104). In the five cases of the first three kinds each fill is refused (TRACKER_FULL +1). The
fill on a lone snoop key takes another entry and is stored unknown (FILLS +0), so its clean copy
counts UNKNOWN_SIG and raises no flag. The snoop on the reclaimed entry is refused (TRACKER_FULL +1)
and its beats are orphans. Beside the retry the snoop takes entry 19, which the fill then reclaims
(SNOOP_NO_DATA +1).

diff -ruN a/tb/dpc_tb_run_entries.svh b/tb/dpc_tb_run_entries.svh
--- a/tb/dpc_tb_run_entries.svh
+++ b/tb/dpc_tb_run_entries.svh
@@ -0,0 +1,421 @@
+// Runs: entries taken, attached and expired in turn
+
+    // Copy-back writes that wait for data, one a cycle from node 5, into the lowest free entries
+    static function void plan_waiting_writes(input int at, input int number, output logic [33:0] lines [$], output logic [11:0] txnids [$]);
+      for (int write = 0; write < number; write++) begin
+        lines.push_back(fresh_line());
+        txnids.push_back(new_txnid());
+        plan_request(at + write, REQ_WRITE_BACK_FULL, 3'd6, address_of(lines[$]), txnids[$], requester(4));
+      end
+    endfunction
+
+    // Check as check_all does, with every counter that differs in one failure
+    static task check_case(input string what);
+      string differ;
+      idle(24);
+      check_flags(what);
+      check_status(what);
+      differ = "";
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        logic [31:0] value;
+        reg_read(counter_address(counter), value);
+        if (value < expected_low[counter] || value > expected_high[counter]) begin
+          differ = {differ, $sformatf(" %s %0d (expected %0d)", counter_name(counter), value, expected_low[counter])};
+        end
+        set_counter(counter, value);
+      end
+      if (differ != "") begin
+        fail($sformatf("%s: counters%s", what, differ));
+      end
+      check_log(what);
+    endtask
+
+    // Empty the tracker, so that the next case finds every entry free
+    static task rearm_tracker(input string what);
+      reg_write(REG_CONTROL, CONTROL_REARM);
+      wait_ready(what);
+    endtask
+
+    // A full tracker whose only reclaimable or free entry became so in the cycle before a request
+    static task reclaim_after_another_request(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      outcome_t outcome;
+      $display("entry kept, reclaimed or freed in the cycle before a request of a full tracker");
+
+      // Entry 0 kept for its snoop, with another request in the cycle before the reclaim
+      for (int variant = 0; variant < 3; variant++) begin
+        logic [33:0] kept_line;
+        logic [33:0] new_line;
+        logic [511:0] kept_data;
+        logic [511:0] new_data;
+        logic [11:0] write_txnid;
+        logic [11:0] fill_txnid;
+        int reclaim_at;
+        string name;
+        case (variant)
+          0: name = "kept snoop entry reclaimed after a retry of entry 1";
+          1: name = "kept snoop entry reclaimed after a fill attached to entry 2";
+          default: name = "kept snoop entry reclaimed after a snoop attached to entry 3";
+        endcase
+        $display("  %s", name);
+        rearm_tracker(name);
+        kept_line = fresh_line();
+        new_line = fresh_line();
+        kept_data = random_line_data();
+        new_data = random_line_data();
+        write_txnid = new_txnid();
+        fill_txnid = new_txnid();
+        reclaim_at = entries + 10;
+        plan_request(0, REQ_WRITE_BACK_FULL, 3'd6, address_of(kept_line), write_txnid, requester(1));
+        plan_snoop(1, SNP_SHARED, address_of(kept_line), new_txnid(), requester(0));
+        plan_waiting_writes(1, entries - 1, lines, txnids);
+        plan_half(reclaim_at - 9, TAP_WBK, kept_data, 0, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(reclaim_at - 5, TAP_WBK, kept_data, 1, 8'h00, write_txnid, requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        case (variant)
+          0: plan_request(reclaim_at - 1, REQ_WRITE_BACK_FULL, 3'd6, address_of(lines[0]), txnids[0], requester(4));
+          1: plan_request(reclaim_at - 1, REQ_READ_NO_SNP, 3'd6, address_of(lines[1]), new_txnid(), MEMORY_NODE);
+          default: plan_snoop(reclaim_at - 1, SNP_SHARED, address_of(lines[2]), new_txnid(), requester(6));
+        endcase
+        plan_fill(reclaim_at, new_line, new_data, 8'h00, fill_txnid);
+        play();
+
+        // The copy-back's line is stored, then lost with the reclaimed snoop, and the fill takes entry 0
+        if (variant == 0) begin
+          count(CNT_RETRIED);
+          lose_line(lines[0]);
+        end
+        count(CNT_SNOOP_NO_DATA);
+        outcome = model_line(make_line(kept_line, kept_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, write_txnid), at_cycle(reclaim_at - 5));
+        lose_line(kept_line);
+        outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, fill_txnid), at_cycle(reclaim_at + 1));
+        check_case(name);
+        clean_copy_now(kept_line, kept_data, 8'h00, TAP_WBK);
+        check_case($sformatf("%s, clean copy", name));
+        lines.delete();
+        txnids.delete();
+      end
+
+      // Entry 19 reclaimed by snp_, then by req_ in the next cycle
+      begin
+        logic [33:0] first_line;
+        logic [33:0] second_line;
+        logic [33:0] new_line;
+        logic [511:0] first_data;
+        logic [511:0] second_data;
+        logic [511:0] new_data;
+        logic [11:0] fill_txnid;
+        int reclaim_at;
+        string name;
+        name = "snoop entry reclaimed by SNP, then by REQ in the next cycle";
+        $display("  %s", name);
+        rearm_tracker(name);
+        first_line = fresh_line();
+        second_line = fresh_line();
+        new_line = fresh_line();
+        first_data = random_line_data();
+        second_data = random_line_data();
+        new_data = random_line_data();
+        fill_now(first_line, first_data, 8'h00);
+        fill_now(second_line, second_data, 8'h00);
+        fill_txnid = new_txnid();
+        reclaim_at = entries + 2;
+        plan_snoop(0, SNP_SHARED, address_of(first_line), new_txnid(), requester(2));
+        plan_waiting_writes(1, entries - 1, lines, txnids);
+        plan_snoop(reclaim_at, SNP_SHARED, address_of(second_line), new_txnid(), requester(2));
+        plan_fill(reclaim_at + 1, new_line, new_data, 8'h00, fill_txnid);
+        play();
+
+        // Both snooped lines are lost, so neither clean copy is compared
+        count(CNT_SNOOP_NO_DATA, 2);
+        lose_line(first_line);
+        lose_line(second_line);
+        outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, fill_txnid), at_cycle(reclaim_at + 2));
+        check_case(name);
+        clean_copy_now(first_line, first_data, 8'h00, TAP_WBK);
+        clean_copy_now(second_line, second_data, 8'h00, TAP_WBK);
+        check_case($sformatf("%s, clean copies", name));
+        lines.delete();
+        txnids.delete();
+      end
+
+      // Entry 19 freed in the cycle in which a write passed it over for entry 18
+      begin
+        logic [33:0] snooped_line;
+        logic [33:0] new_line;
+        logic [511:0] snoop_data;
+        logic [511:0] new_data;
+        logic [11:0] snoop_txnid;
+        logic [11:0] fill_txnid;
+        int data_at;
+        string name;
+        name = "entry freed as a write attaches to the entry below it";
+        $display("  %s", name);
+        rearm_tracker(name);
+        snooped_line = fresh_line();
+        new_line = fresh_line();
+        snoop_data = random_line_data();
+        new_data = random_line_data();
+        snoop_txnid = new_txnid();
+        fill_txnid = new_txnid();
+        data_at = entries + 2;
+        plan_snoop(0, SNP_UNIQUE, address_of(snooped_line), snoop_txnid, requester(1));
+        plan_snoop(1, SNP_UNIQUE, address_of(snooped_line), snoop_txnid, requester(2));
+        plan_waiting_writes(2, entries - 2, lines, txnids);
+        plan_half(data_at, TAP_SNP, snoop_data, 0, 8'h00, snoop_txnid, requester(1), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(data_at + 1, TAP_SNP, snoop_data, 1, 8'h00, snoop_txnid, requester(1), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_request(data_at + 2, REQ_WRITE_BACK_FULL, 3'd6, address_of(snooped_line), new_txnid(), requester(5));
+        plan_fill(data_at + 3, new_line, new_data, 8'h00, fill_txnid);
+        play();
+        outcome = model_line(make_line(snooped_line, snoop_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_SNP, snoop_txnid), at_cycle(data_at + 1));
+        outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, fill_txnid), at_cycle(data_at + 4));
+        check_case(name);
+        lines.delete();
+        txnids.delete();
+      end
+    endtask
+
+    // A lone key in an entry that a request took for it, met by a request of its line
+    static task line_hit_on_lone_key(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      outcome_t outcome;
+      $display("line hit on an entry that holds one key, taken by SNP beside REQ or by a reclaim");
+
+      // snp_ takes the last free entry while req_ attaches elsewhere
+      begin
+        logic [33:0] la;
+        logic [511:0] fill_data;
+        logic [511:0] write_data;
+        logic [11:0] snoop_txnid;
+        logic [11:0] fill_txnid;
+        int load_at;
+        string name;
+        name = "fill attached to a snoop entry that SNP took beside REQ";
+        $display("  %s", name);
+        rearm_tracker(name);
+        la = fresh_line();
+        fill_data = random_line_data();
+        write_data = random_line_data();
+        snoop_txnid = new_txnid();
+        fill_txnid = new_txnid();
+        load_at = entries + 1;
+        plan_waiting_writes(0, entries - 1, lines, txnids);
+        plan_request(load_at, REQ_READ_NO_SNP, 3'd6, address_of(lines[0]), new_txnid(), MEMORY_NODE);
+        plan_snoop(load_at, SNP_SHARED, address_of(la), snoop_txnid, requester(5));
+        plan_half(load_at + 2, TAP_WBK, write_data, 0, 8'h00, txnids[1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_half(load_at + 3, TAP_WBK, write_data, 1, 8'h00, txnids[1], requester(4), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+        plan_fill(load_at + 10, la, fill_data, 8'h00, fill_txnid);
+        play();
+
+        // The fill is stored as a fill, so a clean copy that differs in one bit is compared and flags
+        outcome = model_line(make_line(lines[1], write_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, txnids[1]), at_cycle(load_at + 3));
+        outcome = model_line(make_line(la, fill_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, snoop_txnid), at_cycle(load_at + 11));
+        check_case(name);
+        clean_copy_now(la, flip_bit(fill_data, 301), 8'h00, TAP_SNP);
+        check_true("bench: clean copy of the fill predicts a mismatch", expected_data_flag);
+        check_case($sformatf("%s, clean copy", name));
+        clear_flags();
+        lines.delete();
+        txnids.delete();
+      end
+
+      // A fill reclaims a snoop entry, and a snoop of its line attaches to it
+      begin
+        logic [33:0] snooped_line;
+        logic [33:0] la;
+        logic [511:0] fill_data;
+        logic [511:0] snoop_data;
+        logic [11:0] fill_txnid;
+        logic [11:0] snoop_txnid;
+        int reclaim_at;
+        string name;
+        name = "snoop attached to a fill that reclaimed a snoop entry";
+        $display("  %s", name);
+        rearm_tracker(name);
+        snooped_line = fresh_line();
+        la = fresh_line();
+        fill_data = random_line_data();
+        snoop_data = random_line_data();
+        fill_txnid = new_txnid();
+        snoop_txnid = new_txnid();
+        reclaim_at = entries + 2;
+        plan_snoop(0, SNP_SHARED, address_of(snooped_line), new_txnid(), requester(2));
+        plan_waiting_writes(1, entries - 1, lines, txnids);
+        plan_request(reclaim_at, REQ_READ_NO_SNP, 3'd6, address_of(la), fill_txnid, MEMORY_NODE);
+        plan_snoop(reclaim_at + 3, SNP_SHARED, address_of(la), snoop_txnid, requester(2));
+        plan_half(reclaim_at + 5, TAP_FIL, fill_data, 0, 8'h00, fill_txnid, MEMORY_NODE, DAT_COMP_DATA, RESP_UC);
+        plan_half(reclaim_at + 6, TAP_FIL, fill_data, 1, 8'h00, fill_txnid, MEMORY_NODE, DAT_COMP_DATA, RESP_UC);
+        plan_half(reclaim_at + 8, TAP_SNP, snoop_data, 0, 8'h00, snoop_txnid, requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        plan_half(reclaim_at + 9, TAP_SNP, snoop_data, 1, 8'h00, snoop_txnid, requester(2), DAT_SNP_RESP_DATA, RESP_UD_PD);
+        play();
+
+        // The fill's line retires, the entry is kept for the snoop, and the snoop's line is stored over it
+        count(CNT_SNOOP_NO_DATA);
+        lose_line(snooped_line);
+        outcome = model_line(make_line(la, fill_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, fill_txnid), at_cycle(reclaim_at + 6));
+        outcome = model_line(make_line(la, snoop_data, 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_SNP, snoop_txnid), at_cycle(reclaim_at + 9));
+        check_case(name);
+        clean_copy_now(la, snoop_data, 8'h00, TAP_WBK);
+        clean_copy_now(la, fill_data, 8'h00, TAP_SNP);
+        check_true("bench: clean copy of the fill predicts a mismatch", expected_data_flag);
+        check_case($sformatf("%s, clean copies", name));
+        clear_flags();
+        lines.delete();
+        txnids.delete();
+      end
+    endtask
+
+    // REQ replaces an entry by its key while SNP line-hits another entry of the same line
+    static task snoop_beside_request_key_hit(input int entries);
+      logic [33:0] lines [$];
+      logic [11:0] txnids [$];
+      logic [33:0] new_line;
+      logic [511:0] new_data;
+      logic [11:0] fill_txnid;
+      outcome_t outcome;
+      int retry_at;
+      string name;
+      name = "SNP attaches to entry 0 while REQ retries entry 1 on the same line";
+      $display("%s", name);
+      rearm_tracker(name);
+      new_line = fresh_line();
+      new_data = random_line_data();
+      fill_txnid = new_txnid();
+      retry_at = entries + 1;
+      plan_waiting_writes(0, entries - 1, lines, txnids);
+      plan_request(retry_at, REQ_WRITE_BACK_FULL, 3'd6, address_of(lines[0]), txnids[1], requester(4));
+      plan_snoop(retry_at, SNP_SHARED, address_of(lines[0]), new_txnid(), requester(6));
+      plan_fill(retry_at + 2, new_line, new_data, 8'h00, fill_txnid);
+      play();
+
+      // The last free entry is left to the fill, which takes it without a reclaim
+      count(CNT_RETRIED);
+      lose_line(lines[1]);
+      outcome = model_line(make_line(new_line, new_data, 8'h00, HALF_FILL, HALF_FILL, TAP_FIL, fill_txnid), at_cycle(retry_at + 3));
+      check_case(name);
+    endtask
+
+    // Cases of a full tracker with no timeout, then an empty tracker for the steps that follow
+    static task full_tracker_requests();
+      int entries;
+      read_entries(entries);
+      reg_write(REG_CONFIG, 32'h0000_1F18);
+      reclaim_after_another_request(entries);
+      line_hit_on_lone_key(entries);
+      snoop_beside_request_key_hit(entries);
+      rearm_tracker("full tracker");
+      reg_write(REG_CONFIG, CONFIG_RESET);
+      check_all("full tracker");
+    endtask
+
+    // One expiry trial: eight copy-backs with half 0, and half 1 of one of them at an offset from the first request
+    static task expiry_trial(input int phase, input int entry, input int offset, output bit completed);
+      logic [33:0] lines [8];
+      logic [511:0] data [8];
+      logic [11:0] txnids [8];
+      logic [31:0] lines_seen;
+      logic [31:0] timeouts;
+      logic [31:0] orphans;
+      outcome_t outcome;
+      completed = 1'b0;
+      do begin
+        idle(1);
+      end while ((last_drive_cycle + 1) % 32 != phase);
+      for (int write = 0; write < 8; write++) begin
+        lines[write] = fresh_line();
+        data[write] = random_line_data();
+        txnids[write] = new_txnid();
+        plan_request(write, REQ_WRITE_BACK_FULL, 3'd6, address_of(lines[write]), txnids[write], requester(1));
+        plan_half(write, TAP_WBK, data[write], 0, 8'h00, txnids[write], requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      end
+      plan_half(offset, TAP_WBK, data[entry], 1, 8'h00, txnids[entry], requester(1), DAT_COPY_BACK_WR_DATA, RESP_UD_PD);
+      play();
+
+      // Wait out four tick periods from the first request, so that every other entry has expired
+      idle(offset < 128 ? 144 - offset : 16);
+      reg_read(REG_LINES, lines_seen);
+      reg_read(REG_TIMEOUT, timeouts);
+      reg_read(REG_ORPHAN, orphans);
+      for (int write = 0; write < 8; write++) begin
+        lose_line(lines[write]);
+      end
+      if (lines_seen == expected_low[CNT_LINES] + 1 && timeouts == expected_low[CNT_TIMEOUT] + 7 && orphans == expected_low[CNT_ORPHAN]) begin
+        completed = 1'b1;
+        count(CNT_TIMEOUT, 7);
+        outcome = model_line(make_line(lines[entry], data[entry], 8'h00, HALF_DIRTY, HALF_DIRTY, TAP_WBK, txnids[entry]), at_cycle(offset));
+      end else if (lines_seen == expected_low[CNT_LINES] && timeouts == expected_low[CNT_TIMEOUT] + 8 && orphans == expected_low[CNT_ORPHAN] + 1) begin
+        count(CNT_TIMEOUT, 8);
+        count(CNT_ORPHAN);
+      end else begin
+        fail($sformatf("entry %0d with half 1 at +%0d: LINES +%0d, TIMEOUT +%0d, ORPHAN +%0d, expected a line and 7 timeouts or 8 timeouts and an orphan",
+                       entry, offset, lines_seen - expected_low[CNT_LINES], timeouts - expected_low[CNT_TIMEOUT], orphans - expected_low[CNT_ORPHAN]));
+        set_counter(CNT_LINES, lines_seen);
+        set_counter(CNT_TIMEOUT, timeouts);
+        set_counter(CNT_ORPHAN, orphans);
+      end
+    endtask
+
+    // Eight entries expire at one tick and must be freed one a cycle, lowest first. For each entry the last
+    // offset of its half 1 that still completes it is found, with the other seven left to expire, and the
+    // offsets must step by 1. The requests start 6 cycles after the phase of the last beat that completed its
+    // entry in the completion sweep, so that no tick falls among them.
+    static task expiry_one_a_cycle();
+      int last [8];
+      int phase;
+      int low;
+      int high;
+      bit completed;
+      string steps;
+      $display("eight entries expiring at one tick, freed one a cycle");
+      if (expiry_last_completion < 0) begin
+        fail("bench: the expiry order needs the tick phase of the completion sweep");
+        return;
+      end
+      reg_write(REG_CONFIG, 32'h0000_1405);
+      phase = (expiry_last_completion + 6) % 32;
+
+      // Entry 0: an entry lives at least two and at most four tick periods
+      low = 48;
+      high = 128;
+      while (high - low > 1) begin
+        int middle;
+        middle = (low + high) / 2;
+        expiry_trial(phase, 0, middle, completed);
+        if (completed) begin
+          low = middle;
+        end else begin
+          high = middle;
+        end
+      end
+      last[0] = low;
+      $display("  entry 0: half 1 completes it up to +%0d", last[0]);
+
+      // Each entry above: from one cycle after the last offset of the entry below, until it expires
+      steps = "";
+      for (int entry = 1; entry < 8; entry++) begin
+        int offset;
+        offset = last[entry - 1] + 1;
+        last[entry] = -1;
+        do begin
+          expiry_trial(phase, entry, offset, completed);
+          if (completed) begin
+            last[entry] = offset;
+          end
+          offset++;
+        end while (completed && offset <= last[entry - 1] + 8);
+        if (last[entry] < 0) begin
+          fail($sformatf("entry %0d expired with its half 1 at +%0d, one cycle after the last offset of entry %0d", entry, last[entry - 1] + 1, entry - 1));
+          break;
+        end
+        $display("  entry %0d: half 1 completes it up to +%0d", entry, last[entry]);
+        if (last[entry] != last[entry - 1] + 1) begin
+          steps = {steps, $sformatf(" %0d to %0d by %0d,", entry - 1, entry, last[entry] - last[entry - 1])};
+        end
+      end
+      if (steps != "") begin
+        fail($sformatf("expiry order: last completions of entries%s expected a step of 1", steps));
+      end
+      reg_write(REG_CONFIG, CONFIG_RESET);
+      check_case("eight entries expiring at one tick");
+    endtask
diff -ruN a/tb/dpc_tb_run_tracker.svh b/tb/dpc_tb_run_tracker.svh
--- a/tb/dpc_tb_run_tracker.svh
+++ b/tb/dpc_tb_run_tracker.svh
@@ -1251,6 +1251,7 @@
       check_all("twelve entries expiring together");
       completion_against_expiry();
       requests_against_expiry();
+      expiry_one_a_cycle();
       reg_write(REG_CONFIG, 32'h0000_1405);
 
       // A snoop that joined a copy-back and never sends data keeps the entry after the copy-back, then expires
@@ -1322,4 +1323,5 @@
         count_up_to(CNT_UNKNOWN_SIG, clean_lines);
         check_all("snoops without data at a high rate");
       end
+      full_tracker_requests();
     endtask
diff -ruN a/tb/redstart_dpc_tb.sv b/tb/redstart_dpc_tb.sv
--- a/tb/redstart_dpc_tb.sv
+++ b/tb/redstart_dpc_tb.sv
@@ -137,6 +137,7 @@
     `include "dpc_tb_run_registers.svh"
     `include "dpc_tb_run_resets.svh"
     `include "dpc_tb_run_orders.svh"
+    `include "dpc_tb_run_entries.svh"
     `include "dpc_tb_run_traffic.svh"
   endclass
 
