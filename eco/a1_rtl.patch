# Stepping A1: the fix of STATUS after reset, applied by make to a copy of rtl/.
--- rtl/attn_ahb_regs.sv
+++ rtl/attn_ahb_regs.sv
@@ -34,7 +34,8 @@
 );
 
 
-  localparam logic [31:0] BLOCK_ID = 32'h4154_0100;
+  // Identifier "AT", major revision 1, stepping A1 in the low byte.
+  localparam logic [31:0] BLOCK_ID = 32'h4154_0101;
 
   // CROSSINGS
   logic core_ready;                       // core reset released, as seen on fabric_clk
@@ -59,14 +60,17 @@
     .sync_out(ack_now)
   );
 
-  attn_sync u_init_busy_sync (
+  // The status synchronizers have no reset, so that their bits are true in
+  // the first cycle after the bus reset, whose minimum length with
+  // fabric_clk running covers their two stages.
+  attn_sync #(.RESET(1'b0)) u_init_busy_sync (
     .clk     (fabric_clk),
     .rst_n   (ahb_hresetn),
     .async_in(init_busy),
     .sync_out(init_busy_now)
   );
 
-  attn_sync u_chunk_active_sync (
+  attn_sync #(.RESET(1'b0)) u_chunk_active_sync (
     .clk     (fabric_clk),
     .rst_n   (ahb_hresetn),
     .async_in(chunk_active),
@@ -116,7 +120,9 @@
       fabric_rdata = BLOCK_ID;
     end
     if (is_status) begin
-      fabric_rdata = {29'd0, chunk_active_now, init_busy_now, !core_ready};
+      // INIT_BUSY is qualified by the core's reset as seen here, so that
+      // STATUS never reads 0 before the clear has been seen to run.
+      fabric_rdata = {29'd0, chunk_active_now, init_busy_now & core_ready, !core_ready};
     end
   end
 
--- rtl/attn_sequencer.sv
+++ rtl/attn_sequencer.sv
@@ -53,10 +53,10 @@
   localparam logic [7:0] BIAS_OFFSET = 8'(KEYS - FRAMES);
 
   // BIAS CLEAR AFTER RESET
-  // INIT_BUSY follows the clear a cycle late, so that it reads 0 while the
-  // core is in reset. The register side's request is held in reset with the
-  // core and cannot come in the first cycle, and the late fall only refuses
-  // one more access.
+  // INIT_BUSY is 1 in reset and follows the clear a cycle late, so that it
+  // never reads 0 between the reset's release and the clear's start. The
+  // register side's request is held in reset with the core and cannot come
+  // in the first cycle, and the late fall only refuses one more access.
   logic [7:0] clear_addr;
 
   always_ff @(posedge core_clk) begin
@@ -73,7 +73,7 @@
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
-      init_busy <= 1'b0;
+      init_busy <= 1'b1;
     end else begin
       init_busy <= clearing;
     end
--- rtl/attn_sync.sv
+++ rtl/attn_sync.sv
@@ -1,5 +1,8 @@
-// Two-flop synchronizer for one level or toggle, reset in the destination domain.
-module attn_sync (
+// Two-flop synchronizer for one level or toggle, reset in the destination
+// domain unless RESET is 0.
+module attn_sync #(
+  parameter bit RESET = 1'b1
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic async_in,
@@ -10,7 +13,7 @@
   logic stage2;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (RESET && !rst_n) begin
       stage1 <= 1'b0;
       stage2 <= 1'b0;
     end else begin
