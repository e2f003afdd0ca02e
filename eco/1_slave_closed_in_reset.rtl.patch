Close the AXI4-Lite slave before the logic behind it takes a reset (design review IR-3)

The released slave learns of a reset through the synchronizer and closes one cfg_clk edge after the logic
behind it has taken that reset, so a handshake at that edge completed while the core side or the slave's own
registers were being cleared. Each synchronized reset now closes the slave at the first cfg_clk edge that
sees it, and reaches its logic later: the core side two core_clk edges later through two further flops, the
slave's registers one cfg_clk edge later through one. Only the enable of the slave reads the synchronizers'
outputs directly; the core_clk to cfg_clk path stays inside the synchronous pair. The enable takes the cfg
reset from its synchronizer alone, so that the slave reopens as early after a cfg reset as before.

diff -ru a/rtl/dpc_regs.sv b/rtl/dpc_regs.sv
--- a/rtl/dpc_regs.sv
+++ b/rtl/dpc_regs.sv
@@ -5,8 +5,10 @@
 (
   input  logic        cfg_clk,
   input  logic        cfg_rst_n,
+  input  logic        cfg_rst_sync_n,
   input  logic        core_clk,
   input  logic        core_rst_n,
+  input  logic        core_rst_sync_n,
 
   input  logic        axi_awvalid,
   output logic        axi_awready,
@@ -88,8 +90,11 @@
   assign unused_protection = ^{axi_awprot, axi_arprot, axi_awaddr[1:0], axi_araddr[1:0]};
 
   // Accept transfers only while both sides are out of reset
+  // Either synchronized reset closes the slave one edge before it reaches the logic behind the slave. The
+  // held core reset keeps it closed until the core side has left reset, while the held cfg reset would only
+  // delay the first transfer after a cfg reset.
   always_ff @(posedge cfg_clk) begin
-    axi_enable <= cfg_rst_n && core_rst_n;
+    axi_enable <= cfg_rst_sync_n && core_rst_n && core_rst_sync_n;
   end
 
   assign axi_awready = axi_enable && !aw_held && !b_pending;
diff -ru a/rtl/redstart_dpc.sv b/rtl/redstart_dpc.sv
--- a/rtl/redstart_dpc.sv
+++ b/rtl/redstart_dpc.sv
@@ -92,8 +92,11 @@
 
   logic core_root;
   logic cfg_root;
+  logic rst_sync_n;
+  logic rst_hold_n;
   logic rst_n;
   logic cfg_rst_sync_n;
+  logic cfg_rst_hold_n;
 
   logic tap_enable;
   logic ready;
@@ -164,7 +167,7 @@
   dpc_reset_sync u_core_reset_sync (
     .clk       (core_root),
     .rst_n_in  (core_rst_n),
-    .rst_n_out (rst_n)
+    .rst_n_out (rst_sync_n)
   );
 
   dpc_reset_sync u_cfg_reset_sync (
@@ -173,6 +176,19 @@
     .rst_n_out (cfg_rst_sync_n)
   );
 
+  // Hold each synchronized reset back from the logic it clears
+  // The register slave closes at the first cfg_clk edge that sees either synchronized reset. The core side
+  // takes its reset two core_clk edges later, and the slave's own registers one cfg_clk edge later, so that
+  // no transfer completes at an edge where the logic behind the slave is in reset.
+  always_ff @(posedge core_root) begin
+    rst_hold_n <= rst_sync_n;
+    rst_n <= rst_hold_n;
+  end
+
+  always_ff @(posedge cfg_root) begin
+    cfg_rst_hold_n <= cfg_rst_sync_n;
+  end
+
   // Taps are closed from the cycle of a re-arm until the sweep ends
   assign tap_enable = ready && !rearm;
 
@@ -370,9 +386,11 @@
   // Register file
   dpc_regs u_regs (
     .cfg_clk           (cfg_root),
-    .cfg_rst_n         (cfg_rst_sync_n),
+    .cfg_rst_n         (cfg_rst_hold_n),
+    .cfg_rst_sync_n    (cfg_rst_sync_n),
     .core_clk          (core_root),
     .core_rst_n        (rst_n),
+    .core_rst_sync_n   (rst_sync_n),
     .axi_awvalid       (axi_awvalid),
     .axi_awready       (axi_awready),
     .axi_awaddr        (axi_awaddr),
