Check that the AXI4-Lite slave is closed while the logic behind it is in reset

The reset run gains a closed-slave step at the end of its minimum-length resets. It sweeps a core reset
of the minimum length through each cycle of a counter write and of a counter read, alone and with a cfg
reset, from a random configuration and random counter values in both phases against cfg_clk, and makes
an access in the first cfg_clk cycle after the resets. A monitor numbers the core_clk edges of each
reset. It fails on any handshake, and on any ready or valid output of the slave, from the first cfg_clk
edge at which the core side is in reset (edge 5, or the edge at which the data flag is seen to clear if
that comes first) up to the cfg_clk edge at which the slave reopens (release edge 5 or 6), and from
cfg_clk edge 4 of a cfg reset up to cfg_clk edge 3 after it. Each failure names the channel and the
edge. The step also checks that the data flag clears at edge 5, that the first access is taken at the
cfg_clk edge after the reopening, that a transfer in flight completes after a core reset alone with the
counter and read outcomes of the interface, and that every channel and every state of a transfer
(address waiting or taken, write data, write response or read data waiting) met the closed slave, alone
and with a cfg reset. On the released RTL the step fails at edge 3 of its first core reset, where the
slave takes an AW handshake at the edge at which the core side clears. The step runs in the reset run
because the bench may have at most 12 runs.

Changed steps of the reset run, with their reasons:

* Counter write and read in the first edges of a core reset: a read taken before the slave closes, or
  at the closing edge when that is edge 3, must return the value from before the reset, and one taken
  at closing edge 4 or after the reset the reset value. Before, a read taken at edge 3 or 4 had to
  return the reset value and any other read either value. The core side now takes the reset at edge 5,
  after the slave has closed, and the interface gives these outcomes. A read taken at the closing edge
  must still be answered after the reset, and writes keep their outcome.
* Silent-slave monitor: the condition is unchanged and its comment gives the new reason, the slave
  closing at the first cfg_clk edge at or after edge 3 of a core reset.

diff -ruN a/tb/dpc_tb_closed.svh b/tb/dpc_tb_closed.svh
--- a/tb/dpc_tb_closed.svh
+++ b/tb/dpc_tb_closed.svh
@@ -0,0 +1,228 @@
+// Slave closed in reset
+
+  // Edge 1 of a core reset is the first core_clk edge that samples core_rst_n low, and release edge 1 the
+  // first that samples it high again. Edges after the release go on counting from the fall. A cfg reset
+  // is counted the same way in cfg_clk edges.
+  bit closed_watch = 1'b0;
+  int core_edge = 0;
+  int core_release_edge = 0;
+  int core_reset_length = 0;
+  int core_cleared_edge = 0;
+  int cfg_edge = 0;
+  int cfg_release_edge = 0;
+  int cfg_reset_length = 0;
+  int cfg_cycle_parity = 0;
+  logic data_flag_before = 1'b0;
+
+  // Channels in the order AW, W, B, AR, R: the master's half is the valid or ready it drives, the
+  // slave's half the ready or valid the slave drives
+  localparam int CHANNEL_AW = 0;
+  localparam int CHANNEL_W = 1;
+  localparam int CHANNEL_B = 2;
+  localparam int CHANNEL_AR = 3;
+  localparam int CHANNEL_R = 4;
+  localparam int CHANNELS = 5;
+
+  logic [CHANNELS-1:0] slave_half = '0;
+  logic [CHANNELS-1:0] master_half = '0;
+  bit cfg_edge_next = 1'b0;
+  bit judge_next = 1'b0;
+  int judged_edge = 0;
+  int judged_release = 0;
+  int judged_length = 0;
+  int judged_cfg_edge = 0;
+  int judged_cfg_release = 0;
+  int judged_cfg_length = 0;
+
+  // What the master had waiting on each channel in the closed window, and the transfer state at edge 1
+  localparam int HIT_ADDRESS_WAITING = 0;
+  localparam int HIT_ADDRESS_TAKEN = 1;
+  localparam int HIT_DATA_WAITING = 2;
+  localparam int HIT_RESPONSE_WAITING = 3;
+  localparam int HIT_READ_DATA_WAITING = 4;
+  localparam int HITS = 5;
+
+  int closed_waits [CHANNELS] = '{default: 0};
+  int reopen_passes [3] = '{default: 0};
+  int reopen_wrong [3] = '{default: 0};
+  int reopen_seen [3] = '{default: 0};
+  int reopen_expected [3] = '{default: 0};
+  bit [HITS-1:0] reset_hits = '0;
+  bit [HITS-1:0] hits_seen [2] = '{default: '0};
+  bit write_address_done = 1'b0;
+  bit write_data_done = 1'b0;
+  bit read_address_done = 1'b0;
+  int last_b_cycle = 0;
+  int last_r_cycle = 0;
+
+  function automatic string channel_name(input int channel);
+    case (channel)
+      CHANNEL_AW: return "AW";
+      CHANNEL_W: return "W";
+      CHANNEL_B: return "B";
+      CHANNEL_AR: return "AR";
+      default: return "R";
+    endcase
+  endfunction
+
+  function automatic string slave_signal(input int channel);
+    case (channel)
+      CHANNEL_AW: return "axi_awready";
+      CHANNEL_W: return "axi_wready";
+      CHANNEL_B: return "axi_bvalid";
+      CHANNEL_AR: return "axi_arready";
+      default: return "axi_rvalid";
+    endcase
+  endfunction
+
+  // Judge one cfg_clk edge. The core side counts as in reset from edge 5, or from the edge at which its
+  // data flag was seen to clear if that came first, and the slave stays shut up to the cfg_clk edge at
+  // which it reopens, release edge 5 or 6. The slave's registers are in reset from cfg_clk edge 4, and
+  // the slave stays shut up to cfg_clk edge 3 after the cfg reset.
+  function automatic void judge_cfg_edge();
+    logic [CHANNELS-1:0] handshakes;
+    int closed_from;
+    bit core_closed;
+    bit cfg_closed;
+    string taken;
+    string raised;
+    string cfg_raised;
+    string when;
+    handshakes = master_half & slave_half;
+    closed_from = (core_cleared_edge > 0 && core_cleared_edge < 5) ? core_cleared_edge : 5;
+    core_closed = (judged_release == 0 && judged_edge >= closed_from) || (judged_length >= 4 && judged_release >= 1 && judged_release <= 6);
+    cfg_closed = (judged_cfg_release == 0 && judged_cfg_edge >= 4) || (judged_cfg_length >= 4 && judged_cfg_release >= 1 && judged_cfg_release <= 3);
+    taken = "";
+    raised = "";
+    cfg_raised = "";
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      if (core_closed && master_half[channel]) begin
+        closed_waits[channel]++;
+      end
+      if (core_closed && handshakes[channel] === 1'b1) begin
+        taken = {taken, " ", channel_name(channel)};
+      end else if (core_closed && slave_half[channel] !== 1'b0) begin
+        raised = {raised, " ", slave_signal(channel)};
+      end
+      if (cfg_closed && slave_half[channel] !== 1'b0) begin
+        cfg_raised = {cfg_raised, " ", slave_signal(channel)};
+      end
+    end
+    if (judged_release == 0) begin
+      when = $sformatf("edge %0d, core side in reset from edge %0d", judged_edge, closed_from);
+    end else begin
+      when = $sformatf("release edge %0d (edge %0d), before the slave reopened", judged_release, judged_edge);
+    end
+    if (taken != "") begin
+      fail($sformatf("closed slave, core reset: handshake on%s at %s", taken, when));
+    end
+    if (raised != "") begin
+      fail($sformatf("closed slave, core reset:%s high before %s", raised, when));
+    end
+    if (cfg_raised != "") begin
+      if (judged_cfg_release == 0) begin
+        fail($sformatf("closed slave, cfg reset:%s high before cfg_clk edge %0d of the reset", cfg_raised, judged_cfg_edge));
+      end else begin
+        fail($sformatf("closed slave, cfg reset:%s high before cfg_clk release edge %0d, before the slave reopened", cfg_raised, judged_cfg_release));
+      end
+    end
+    if (judged_release == 0 && judged_edge >= 1 && judged_edge <= 4 && (handshakes[CHANNEL_AW] === 1'b1 || handshakes[CHANNEL_AR] === 1'b1)) begin
+      reset_hits[HIT_ADDRESS_TAKEN] = 1'b1;
+    end
+  endfunction
+
+  // Follow the transfers on the pins, as far as the handshakes show them
+  function automatic void follow_transfers();
+    logic [CHANNELS-1:0] handshakes;
+    handshakes = master_half & slave_half;
+    if (handshakes[CHANNEL_AW] === 1'b1) begin
+      write_address_done = 1'b1;
+    end
+    if (handshakes[CHANNEL_W] === 1'b1) begin
+      write_data_done = 1'b1;
+    end
+    if (handshakes[CHANNEL_B] === 1'b1) begin
+      write_address_done = 1'b0;
+      write_data_done = 1'b0;
+      last_b_cycle = cycle;
+    end
+    if (handshakes[CHANNEL_AR] === 1'b1) begin
+      read_address_done = 1'b1;
+    end
+    if (handshakes[CHANNEL_R] === 1'b1) begin
+      read_address_done = 1'b0;
+      last_r_cycle = cycle;
+    end
+    if (cfg_rst_n === 1'b0) begin
+      write_address_done = 1'b0;
+      write_data_done = 1'b0;
+      read_address_done = 1'b0;
+    end
+  endfunction
+
+  // Count the edges of each reset, and take the master's half of each handshake at the cfg_clk edge
+  always @(posedge core_clk) begin
+    if (core_rst_n === 1'b0) begin
+      if (core_release_edge > 0 || core_edge == 0) begin
+        core_edge = 0;
+        core_reset_length = 0;
+        core_cleared_edge = 0;
+      end
+      core_edge++;
+      core_reset_length++;
+      core_release_edge = 0;
+      if (core_edge == 1 && closed_watch) begin
+        reset_hits = '0;
+        reset_hits[HIT_ADDRESS_WAITING] = (axi_awvalid && !write_address_done) || (axi_arvalid && !read_address_done);
+        reset_hits[HIT_DATA_WAITING] = write_address_done && !write_data_done;
+        reset_hits[HIT_RESPONSE_WAITING] = write_address_done && write_data_done;
+        reset_hits[HIT_READ_DATA_WAITING] = read_address_done;
+      end
+    end else if (core_edge > 0) begin
+      core_edge++;
+      core_release_edge++;
+    end
+    if (cfg_edge_next) begin
+      if (cfg_rst_n === 1'b0) begin
+        if (cfg_release_edge > 0 || cfg_edge == 0) begin
+          cfg_edge = 0;
+          cfg_reset_length = 0;
+        end
+        cfg_edge++;
+        cfg_reset_length++;
+        cfg_release_edge = 0;
+      end else if (cfg_edge > 0) begin
+        cfg_edge++;
+        cfg_release_edge++;
+      end
+      master_half = {axi_rready, axi_arvalid, axi_bready, axi_wvalid, axi_awvalid};
+      judged_edge = core_edge;
+      judged_release = core_release_edge;
+      judged_length = core_reset_length;
+      judged_cfg_edge = cfg_edge;
+      judged_cfg_release = cfg_release_edge;
+      judged_cfg_length = cfg_reset_length;
+      judge_next = 1'b1;
+    end
+  end
+
+  // Note the edge that clears the data flag, judge the last cfg_clk edge, and take the slave's half
+  // just before the next one
+  always @(negedge core_clk) begin
+    if (core_edge > 0 && core_release_edge <= 6 && core_cleared_edge == 0 && data_flag_before === 1'b1 && flt_data_err === 1'b0) begin
+      core_cleared_edge = core_edge;
+    end
+    data_flag_before = flt_data_err;
+    if (judge_next) begin
+      if (closed_watch) begin
+        judge_cfg_edge();
+      end
+      follow_transfers();
+      cfg_cycle_parity = cycle % 2;
+      judge_next = 1'b0;
+    end
+    cfg_edge_next = cfg_clk == 1'b0;
+    if (cfg_edge_next) begin
+      slave_half = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready};
+    end
+  end
diff -ruN a/tb/dpc_tb_run_resets.svh b/tb/dpc_tb_run_resets.svh
--- a/tb/dpc_tb_run_resets.svh
+++ b/tb/dpc_tb_run_resets.svh
@@ -247,6 +247,12 @@
       return accept_cycle - core_fall_cycle >= 3;
     endfunction
 
+    // A counter read taken at a core reset's edge before the slave closes returns the value from before
+    // the reset, and one taken at the closing edge returns it at edge 3 and the reset value at edge 4
+    static function logic [31:0] read_outcome(input int read_edge, input logic [31:0] old_value);
+      return read_edge == 4 ? 32'd0 : old_value;
+    endfunction
+
     // A counter write crossing to core_clk with a core reset asserted in each core_clk cycle around
     // it. A write taken after the reset must act. One taken before it is cleared by the reset, unless
     // it was taken at the second cfg_clk edge after the reset fell, when it acts after the reset.
@@ -354,9 +360,9 @@
     endtask
 
     // A counter write and a counter read whose handshakes fall on each cfg_clk edge of the first cycles of a
-    // core reset, in both phases of the reset against cfg_clk. A write follows acts_after_core_reset. A read
-    // taken at the second cfg_clk edge after the reset fell is answered after the reset with the counter's
-    // reset value.
+    // core reset, in both phases of the reset against cfg_clk. A write follows acts_after_core_reset and a
+    // read follows read_outcome. A read taken at the second cfg_clk edge after the reset fell, where the
+    // slave closes, is answered after the reset.
     static task transfers_in_first_edges_of_core_reset();
       bit reached [7];
       $display("  counter write and read in the first edges of a core reset");
@@ -370,6 +376,7 @@
         bit read_done;
         int write_edge;
         int read_edge;
+        int answer_cycle;
         string name;
         value = 32'h6B00_0300 + 32'(pass);
         loaded = 32'h0000_0E00 + 32'(pass);
@@ -389,6 +396,7 @@
         join
         write_edge = write_accept_cycle - core_fall_cycle;
         read_edge = read_address_cycle - core_fall_cycle;
+        answer_cycle = last_r_cycle;
         name = $sformatf("write at edge %0d and read at edge %0d of a core reset", write_edge, read_edge);
         $display("    %s", name);
         check_true($sformatf("%s: B and R arrived", name), written && read_done);
@@ -396,9 +404,12 @@
           reached[write_edge + 2] = 1'b1;
         end
         if (read_edge >= 3 && read_address_cycle <= core_release_cycle) begin
+          check_true($sformatf("%s: SNOOP_NO_DATA read answered after the reset", name), answer_cycle > core_release_cycle);
+        end
+        if (read_address_cycle > core_release_cycle) begin
           check_value($sformatf("%s: SNOOP_NO_DATA read", name), read_value, 32'd0);
-        end else if (read_value !== 32'd0 && read_value !== loaded) begin
-          fail($sformatf("%s: SNOOP_NO_DATA read 0x%08h, expected 0 or 0x%08h", name, read_value, loaded));
+        end else begin
+          check_value($sformatf("%s: SNOOP_NO_DATA read", name), read_value, read_outcome(read_edge, loaded));
         end
         wait_ready(name);
         reg_read(REG_TIMEOUT, seen);
@@ -412,6 +423,221 @@
       reg_write(REG_CONFIG, CONFIG_RESET);
     endtask
 
+    // Counters that stay still while the taps are idle
+    static function int quiet_counter(input int choice);
+      case (choice % 6)
+        0: return CNT_TIMEOUT;
+        1: return CNT_RETRIED;
+        2: return CNT_SNOOP_NO_DATA;
+        3: return CNT_TAG_MISS;
+        4: return CNT_FILL_CONFLICT;
+        default: return CNT_CANCELLED;
+      endcase
+    endfunction
+
+    // First cfg_clk edge at or after a core_clk cycle
+    static function int cfg_edge_from(input int at);
+      return at % 2 == cfg_cycle_parity ? at : at + 1;
+    endfunction
+
+    static function string hit_name(input int hit);
+      case (hit)
+        HIT_ADDRESS_WAITING: return "address waiting";
+        HIT_ADDRESS_TAKEN: return "address taken in edges 1 to 4";
+        HIT_DATA_WAITING: return "write data waiting";
+        HIT_RESPONSE_WAITING: return "write response waiting";
+        default: return "read data waiting";
+      endcase
+    endfunction
+
+    // One register transfer with a core reset of the minimum length asserted at a chosen point in it,
+    // alone or with a cfg reset (cfg_at >= 0), and an access in the first cfg_clk cycle after the resets.
+    // A write goes AW first, with W after a gap and B after a delay; a read takes R after a delay. A
+    // negative start launches the transfer that many core_clk cycles after the reset's own start point.
+    static task closed_pass(input bit write, input int start, input int cfg_at, input int gap, input int delay);
+      int counter;
+      logic [11:0] address;
+      logic [31:0] old_value;
+      logic [31:0] value;
+      logic [31:0] config_value;
+      logic [31:0] first_value;
+      logic [31:0] data;
+      logic [31:0] seen;
+      bit completed;
+      bit first_done;
+      int first_cycle;
+      int release_edge;
+      int core_take;
+      int cfg_take;
+      int due;
+      int kind;
+      int accept_edge;
+      int accept_cycle;
+      bit together;
+      string name;
+      together = cfg_at >= 0;
+      counter = quiet_counter(random_below(6));
+      address = counter_address(counter);
+      name = $sformatf("%s of %s, start %0d, %s", write ? "write" : "read", counter_name(counter), start,
+                       reset_name(start > 0 ? start : 0, cfg_at));
+      $display("  %s", name);
+
+      // Turn the monitor on in each pass, not once for the step, because the simulator of the sign-off
+      // bench drops a write to a bench variable that the same task writes again later with only waits
+      // between the two
+      closed_watch = 1'b1;
+
+      // Random start: configuration, counters and a raised data flag
+      config_value = 32'h8000_0000 | (random32() & CONFIG_MASK);
+      reg_write(REG_CONFIG, config_value);
+      reg_write(counter_address(quiet_counter(random_below(6))), random32() & 32'h7FFF_FFFF);
+      old_value = 32'h0100_0000 | (random32() & 32'h00FF_FFFF);
+      value = 32'h4000_0000 | (random32() & 32'h00FF_FFFF);
+      reg_write(address, old_value);
+      parity_error_now(random_below(3));
+      idle(4 + random_below(4));
+      check_true($sformatf("%s: bench raised the data flag before the reset", name), flt_data_err === 1'b1);
+
+      // Transfer and resets, then the access in the first cycle after them
+      fork
+        begin
+          if (start < 0) begin
+            wait_cycles(-start);
+          end
+          if (write) begin
+            axi_write(address, value, 4'hF, 1, gap, delay, completed);
+          end else begin
+            axi_read(address, delay, data, completed);
+          end
+        end
+        begin
+          reset_pair(start > 0 ? start : 0, cfg_at);
+          if (write) begin
+            axi_read(REG_CONFIG, 0, first_value, first_done);
+            first_cycle = read_address_cycle;
+          end else begin
+            first_value = 32'h8000_0000 | (random32() & CONFIG_MASK);
+            axi_write(REG_CONFIG, first_value, 4'hF, 0, 0, 0, first_done);
+            first_cycle = write_accept_cycle;
+          end
+        end
+      join
+      hits_seen[together] |= reset_hits;
+      accept_cycle = write ? write_accept_cycle : read_address_cycle;
+
+      // First access: completed and with the right data
+      check_true($sformatf("%s: first access after the resets completed", name), first_done);
+      if (write) begin
+        check_value($sformatf("%s: CONFIG read in the first cycle after the resets", name), first_value, config_shadow);
+      end else if (first_done) begin
+        model_register_write(REG_CONFIG, first_value, 4'hF);
+        expect_reg(REG_CONFIG, config_shadow, $sformatf("%s: CONFIG written in the first cycle after the resets", name));
+      end
+
+      // The slave reopens at the first cfg_clk edge at or after release edge 5 of a core reset, and at
+      // cfg_clk edge 3 after a cfg reset, so the first access is due at the cfg_clk edge after the later
+      // of the two. A wrong reopening is counted for each kind of release and failed once below.
+      core_take = cfg_edge_from(core_release_cycle + 4) + 2;
+      cfg_take = cfg_edge_from(cfg_release_cycle) + 6;
+      due = together && cfg_take > core_take ? cfg_take : core_take;
+      release_edge = first_cycle - core_release_cycle + 1;
+      kind = together ? 2 : (core_take - core_release_cycle) % 2;
+      reopen_passes[kind]++;
+      if (first_cycle != due) begin
+        $display("    first access taken at release edge %0d, expected %0d", release_edge, due - core_release_cycle + 1);
+        reopen_wrong[kind]++;
+        reopen_seen[kind] = release_edge;
+        reopen_expected[kind] = due - core_release_cycle + 1;
+      end
+
+      // Core side registers took the reset at edge 5
+      check_value($sformatf("%s: data flag cleared at edge %0d of the core reset", name, core_cleared_edge), core_cleared_edge, 5);
+
+      // The transfer in flight: kept through a core reset alone, abandoned or kept with a cfg reset
+      wait_ready(name);
+      if (!together) begin
+        check_true($sformatf("%s: transfer in flight completed after the core reset", name), completed);
+      end
+      reg_read(address, seen);
+      accept_edge = accept_cycle - core_fall_cycle;
+      if (write) begin
+        if (together) begin
+          if (seen !== 32'd0 && seen !== value) begin
+            fail($sformatf("%s: %s 0x%08h after a write with its last handshake at edge %0d, expected 0 or 0x%08h", name, counter_name(counter), seen, accept_edge, value));
+          end
+        end else if (accept_cycle > core_release_cycle || acts_after_core_reset(accept_cycle)) begin
+          check_value($sformatf("%s: %s after a write with its last handshake at edge %0d", name, counter_name(counter), accept_edge), seen, value);
+        end else begin
+          check_value($sformatf("%s: %s after a write with its last handshake at edge %0d", name, counter_name(counter), accept_edge), seen, 32'd0);
+        end
+      end else begin
+        check_value($sformatf("%s: %s read after the reset", name, counter_name(counter)), seen, 32'd0);
+        if (completed && accept_cycle > core_release_cycle) begin
+          check_value($sformatf("%s: %s read taken at release edge %0d", name, counter_name(counter), accept_cycle - core_release_cycle + 1), data, 32'd0);
+        end else if (completed) begin
+          check_value($sformatf("%s: %s read taken at edge %0d", name, counter_name(counter), accept_edge), data, read_outcome(accept_edge, old_value));
+        end
+      end
+      set_counter(counter, seen);
+      check_all(name);
+    endtask
+
+    static task closed_slave_in_reset();
+      int passes;
+      $display("closed slave: core reset in each cycle of a register transfer, alone and with a cfg reset");
+      passes = 0;
+      for (int start = -2; start <= 15; start++) begin
+        closed_pass(1'b1, start, -1, 2, 2);
+        closed_pass(1'b0, start, -1, 2, 2);
+        closed_pass(1'b1, start, start > 0 ? start + random_below(3) : random_below(3), 2, 2);
+        closed_pass(1'b0, start, start > 0 ? start + random_below(3) : random_below(3), 2, 2);
+        passes += 4;
+      end
+
+      // Transfers started late in the reset, which wait for the slave to reopen
+      $display("closed slave: transfers started inside the reset");
+      for (int start = -10; start <= -3; start++) begin
+        closed_pass(1'b1, start, -1, 2, 2);
+        closed_pass(1'b0, start, -1, 2, 2);
+        closed_pass(1'b1, start, random_below(3), 2, 2);
+        closed_pass(1'b0, start, random_below(3), 2, 2);
+        passes += 4;
+      end
+
+      // Random transfers, phases and reset pairs
+      $display("closed slave: random transfers and resets");
+      for (int round = 0; round < 24; round++) begin
+        int start;
+        start = random_below(28) - 10;
+        closed_pass(random_percent(50), start, random_percent(50) ? -1 : random_below(16), random_below(4), random_below(4));
+        passes++;
+      end
+      closed_watch = 1'b0;
+
+      // Reopening after a core reset in each phase against cfg_clk, and after both resets
+      for (int kind = 0; kind < 3; kind++) begin
+        string what;
+        what = kind == 2 ? "both resets" : $sformatf("a core reset alone, release edge %0d on cfg_clk", 5 + kind);
+        $display("  first access after %s: %0d passes, %0d not at the edge due", what, reopen_passes[kind], reopen_wrong[kind]);
+        check_true($sformatf("closed slave: no pass with the first access after %s", what), reopen_passes[kind] > 0);
+        if (reopen_wrong[kind] > 0) begin
+          fail($sformatf("closed slave, reopening after %s: first access taken at release edge %0d, expected %0d, in %0d of %0d passes",
+                         what, reopen_seen[kind], reopen_expected[kind], reopen_wrong[kind], reopen_passes[kind]));
+        end
+      end
+
+      // Every channel waited in the closed window, and the resets met every state of a transfer
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        $display("  %s waited at %0d cfg_clk edges of a closed slave", channel_name(channel), closed_waits[channel]);
+        check_true($sformatf("closed slave: %s never waited in the closed window", channel_name(channel)), closed_waits[channel] > 0);
+      end
+      for (int hit = 0; hit < HITS; hit++) begin
+        check_true($sformatf("closed slave: no core reset alone with the %s", hit_name(hit)), hits_seen[0][hit]);
+        check_true($sformatf("closed slave: no core reset with a cfg reset and the %s", hit_name(hit)), hits_seen[1][hit]);
+      end
+      $display("closed slave: %0d passes", passes);
+    endtask
+
     static task minimum_resets();
       $display("resets of the minimum length: first cycle after each reset");
       first_cycle_after_reset(0, -1, 1'b0);
@@ -432,4 +658,5 @@
       counter_write_against_core_reset();
       transfers_in_first_edges_of_core_reset();
       counter_write_against_cfg_reset();
+      closed_slave_in_reset();
     endtask
diff -ruN a/tb/dpc_tb_state.svh b/tb/dpc_tb_state.svh
--- a/tb/dpc_tb_state.svh
+++ b/tb/dpc_tb_state.svh
@@ -167,11 +167,11 @@
     cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
   end
 
-  // Expect a silent slave once a reset has passed its synchronizer and the slave's registers.
-  // The core side first clears at the third core edge that sees core_rst_n low. The slave's
-  // enable is registered on cfg_clk, so it must be silent from the first cfg_clk edge two core
-  // edges after that (core_rst_n low at the second, third and fourth core edges before the coming
-  // cfg_clk edge), which a reset of the minimum length reaches once.
+  // Expect a silent slave once a reset has closed it. A core reset closes the slave at the first
+  // cfg_clk edge at or after the third core edge that sees core_rst_n low, so it must be silent
+  // from edge 5 on (core_rst_n low at the second, third and fourth core edges before the coming
+  // cfg_clk edge), which a reset of the minimum length reaches once. A cfg reset closes it at the
+  // third cfg_clk edge that sees cfg_rst_n low.
   always @(negedge core_clk) begin
     if (cfg_clk == 1'b0 && judging) begin
       if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
diff -ruN a/tb/redstart_dpc_tb.sv b/tb/redstart_dpc_tb.sv
--- a/tb/redstart_dpc_tb.sv
+++ b/tb/redstart_dpc_tb.sv
@@ -123,6 +123,7 @@
 
   `include "dpc_tb_state.svh"
   `include "dpc_tb_pins.svh"
+  `include "dpc_tb_closed.svh"
 
   // Bench procedures live in a class, so that each is compiled once rather than at every call
   class dpc_bench;
