The RTL change of release 1.1 (no AHB transfer taken during the fabric reset has an effect), as a unified diff of
rtl/ from the 1.0 RTL to the 1.1 RTL, written by git diff at the change. make release-1.0 reverses it on a copy of rtl/
to rebuild the 1.0 layouts; patch skips these lines.

diff --git a/rtl/minuet_mmu.sv b/rtl/minuet_mmu.sv
index a507956..74871d5 100644
--- a/rtl/minuet_mmu.sv
+++ b/rtl/minuet_mmu.sv
@@ -675,6 +675,9 @@ module minuet_mmu
   logic        cross_ack;
   logic [31:0] cross_rdata;
   logic [24:0] cross_inspect;
+  logic        slave_hreadyout;
+  logic [31:0] slave_hrdata;
+  logic        slave_hresp;
 
   mmu_ahb_slave u_ahb_slave (
     .clk           (fab_clk),
@@ -688,9 +691,9 @@ module minuet_mmu
     .ahb_hsize     (ahb_hsize),
     .ahb_hwdata    (ahb_hwdata),
     .ahb_hready    (ahb_hready),
-    .ahb_hreadyout (ahb_hreadyout),
-    .ahb_hrdata    (ahb_hrdata),
-    .ahb_hresp     (ahb_hresp),
+    .ahb_hreadyout (slave_hreadyout),
+    .ahb_hrdata    (slave_hrdata),
+    .ahb_hresp     (slave_hresp),
     .cross_req     (cross_req),
     .cross_reg     (cross_reg),
     .cross_vpn     (cross_vpn),
@@ -701,6 +704,13 @@ module minuet_mmu
     .cross_inspect (cross_inspect)
   );
 
+  // AHB RESPONSE IN RESET
+  // The response registers take no reset, so that the first transfer after the release is served. While the
+  // synchronised fabric reset is low every transfer gets a zero-wait OKAY with read data 0 and has no effect.
+  assign ahb_hreadyout = slave_hreadyout || !fab_sync_rst_n;
+  assign ahb_hresp     = slave_hresp && fab_sync_rst_n;
+  assign ahb_hrdata    = slave_hrdata & {32{fab_sync_rst_n}};
+
   logic        ahb_cmd_valid;
   logic [3:0]  ahb_cmd_reg;
   logic [19:0] ahb_cmd_vpn;
diff --git a/rtl/mmu_ahb_slave.sv b/rtl/mmu_ahb_slave.sv
index 0a6e860..a7132a2 100644
--- a/rtl/mmu_ahb_slave.sv
+++ b/rtl/mmu_ahb_slave.sv
@@ -70,14 +70,13 @@ module mmu_ahb_slave (
   assign decode_error = !format_ok || !(core_reg || fabric_reg) || (core_reg && !core_rst_n);
 
   // ADDRESS PHASE CAPTURE
-  // These flops take no reset: a transfer taken while the synchronised reset is still low,
-  // in the first cycles after fab_rst_n rises, must be served.
+  // These flops take no reset: a transfer taken at the edge that ends the synchronised reset
+  // must be served. One taken at an earlier edge is dropped in its data phase.
   logic       first_q;            // first cycle of a data phase
   logic       cap_core_q;
   logic       cap_index_q;
   logic       cap_read_q;
   logic [3:0] cap_reg_q;
-  logic       cap_window_q;       // taken while the synchronised reset was still low
 
   always_ff @(posedge clk) begin
     first_q <= taken;
@@ -89,18 +88,16 @@ module mmu_ahb_slave (
       cap_index_q <= ahb_hwrite && (offset == REG_INDEX) && !decode_error;
       cap_read_q  <= !ahb_hwrite;
       cap_reg_q   <= offset[3:0];
-      cap_window_q <= !rst_n;
     end
   end
 
   // FABRIC REGISTERS
-  // INSPECT_INDEX keeps the structure in 1:0 and the entry in 11:2. A write taken in the
-  // release window wins over the reset, like the data phase above.
+  // INSPECT_INDEX keeps the structure in 1:0 and the entry in 11:2.
   logic [11:0] index_q;
   logic [11:0] index_d;
   logic        index_write;
 
-  assign index_write = first_q && cap_index_q && (rst_n || cap_window_q);
+  assign index_write = first_q && cap_index_q && rst_n;
   assign index_d     = index_write ? {ahb_hwdata[17:8], ahb_hwdata[1:0]} : index_q;
 
   always_ff @(posedge clk) begin
@@ -112,8 +109,7 @@ module mmu_ahb_slave (
   end
 
   // CORE-DOMAIN DATA PHASE
-  // A phase that starts in the window after the reset pin rises is kept although the
-  // synchronised reset is still low. Any other phase is dropped by the fabric reset.
+  // A phase is dropped while the synchronised fabric reset is low.
   logic core_start;
   logic core_phase;
   logic abort;
@@ -125,8 +121,7 @@ module mmu_ahb_slave (
 
   assign core_start   = first_q && cap_core_q;
   assign core_phase   = core_start || wait_q;
-  // A phase taken before the reset fell is dropped with the rest of the fabric state.
-  assign abort        = !rst_n && !(core_start && cap_window_q);
+  assign abort        = !rst_n;
   assign finish_error = core_phase && !abort && !core_rst_n;
   assign finish_ok    = core_phase && !abort && core_rst_n && answered;
 
@@ -183,7 +178,8 @@ module mmu_ahb_slave (
   end
 
   // RESPONSE REGISTERS
-  // ERROR takes two cycles: hreadyout low then high, hresp high in both.
+  // ERROR takes two cycles: hreadyout low then high, hresp high in both. An ERROR whose first
+  // cycle fell in the reset gets no second one.
   logic error_first_q;
 
   always_ff @(posedge clk) begin
@@ -195,7 +191,7 @@ module mmu_ahb_slave (
       ahb_hreadyout <= !decode_error && !core_effect;
       ahb_hresp     <= decode_error;
       ahb_hrdata    <= (decode_error || core_effect) ? 32'd0 : local_rdata;
-    end else if (error_first_q) begin
+    end else if (error_first_q && rst_n) begin
       ahb_hreadyout <= 1'b1;
       ahb_hresp     <= 1'b1;
       ahb_hrdata    <= 32'd0;
