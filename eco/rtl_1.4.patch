diff --git a/rtl/minuet_mmu.sv b/rtl/minuet_mmu.sv
index 74871d5..9c381a6 100644
--- a/rtl/minuet_mmu.sv
+++ b/rtl/minuet_mmu.sv
@@ -256,6 +256,10 @@ module minuet_mmu
   logic [LANES-1:0]        prefetch_valid;
   logic [LANES-1:0][19:0]  prefetch_vpn;
 
+  // CONTROL register bits, from the command unit
+  logic                    stager_prefetch_off;
+  logic                    desc_prefetch_off;
+
   // FAULT INVALIDATIONS
   logic [LANES-1:0]                   fault_inv_valid;
   logic [LANES-1:0][19:0]             fault_inv_vpn;
@@ -417,6 +421,7 @@ module minuet_mmu
     .miss_rsp          (miss_rsp),
     .prefetch_valid    (prefetch_valid),
     .prefetch_vpn      (prefetch_vpn),
+    .prefetch_off      (stager_prefetch_off),
     .utlb_refill_valid (utlb_refill_valid),
     .utlb_refill_entry (utlb_refill_entry),
     .stage_fill_valid  (stage_fill_valid),
@@ -611,6 +616,7 @@ module minuet_mmu
     .sreg               (load_sreg),
     .sel                (load_sel),
     .cpl                (load_cpl),
+    .hint_off           (desc_prefetch_off),
     .done               (load_done),
     .fault              (load_fault),
     .code               (load_code),
@@ -799,7 +805,9 @@ module minuet_mmu
     .inspect_index    (inspect_index),
     .inspect_done     (inspect_done),
     .inspect_tag      (inspect_tag),
-    .inspect_data     (inspect_data)
+    .inspect_data     (inspect_data),
+    .stager_prefetch_off (stager_prefetch_off),
+    .desc_prefetch_off   (desc_prefetch_off)
   );
 
   assign sb_cmd_ready = sb_cmd_ready_q && rst_n;
diff --git a/rtl/mmu_ahb_slave.sv b/rtl/mmu_ahb_slave.sv
index a7132a2..91e593b 100644
--- a/rtl/mmu_ahb_slave.sv
+++ b/rtl/mmu_ahb_slave.sv
@@ -36,12 +36,17 @@ module mmu_ahb_slave (
   localparam logic [9:0] REG_PCOUNT  = 10'd4;
   localparam logic [9:0] REG_PCLEAR  = 10'd5;
   localparam logic [9:0] REG_PINJECT = 10'd6;
+  localparam logic [9:0] REG_CONTROL = 10'd7;
   localparam logic [9:0] REG_INDEX   = 10'd8;
   localparam logic [9:0] REG_TAG     = 10'd9;
   localparam logic [9:0] REG_DATA    = 10'd10;
 
   localparam logic [31:0] ID_VALUE = 32'h4D4D_5501;
 
+  // The crossing carries a word offset in 3:0. CONTROL is the one core register that is both read and
+  // written, so its read crosses as code 15, which no register has.
+  localparam logic [3:0] CROSS_CONTROL_READ = 4'd15;
+
   // ADDRESS PHASE DECODE
   logic       taken;
   logic [9:0] offset;
@@ -56,7 +61,8 @@ module mmu_ahb_slave (
   assign format_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
 
   assign core_reg = (offset == REG_FLUSH) || (offset == REG_INVLPG) || (offset == REG_PCOUNT) ||
-                    (offset == REG_PCLEAR) || (offset == REG_PINJECT) || (offset == REG_TAG);
+                    (offset == REG_PCLEAR) || (offset == REG_PINJECT) || (offset == REG_TAG) ||
+                    (offset == REG_CONTROL);
 
   assign fabric_reg = (offset == REG_ID) || (offset == REG_STATUS) || (offset == REG_INDEX) ||
                       (offset == REG_DATA);
@@ -64,8 +70,8 @@ module mmu_ahb_slave (
   // Reads of write-only and writes of read-only core registers do nothing, so they are
   // answered here without the crossing.
   assign core_effect = ahb_hwrite ? ((offset == REG_FLUSH) || (offset == REG_INVLPG) ||
-                                     (offset == REG_PCLEAR) || (offset == REG_PINJECT))
-                                  : ((offset == REG_PCOUNT) || (offset == REG_TAG));
+                                     (offset == REG_PCLEAR) || (offset == REG_PINJECT) || (offset == REG_CONTROL))
+                                  : ((offset == REG_PCOUNT) || (offset == REG_TAG) || (offset == REG_CONTROL));
 
   assign decode_error = !format_ok || !(core_reg || fabric_reg) || (core_reg && !core_rst_n);
 
@@ -87,7 +93,7 @@ module mmu_ahb_slave (
       cap_core_q  <= core_effect && !decode_error;
       cap_index_q <= ahb_hwrite && (offset == REG_INDEX) && !decode_error;
       cap_read_q  <= !ahb_hwrite;
-      cap_reg_q   <= offset[3:0];
+      cap_reg_q   <= (!ahb_hwrite && (offset == REG_CONTROL)) ? CROSS_CONTROL_READ : offset[3:0];
     end
   end
 
diff --git a/rtl/mmu_cmd_unit.sv b/rtl/mmu_cmd_unit.sv
index 1d16fe3..982edcf 100644
--- a/rtl/mmu_cmd_unit.sv
+++ b/rtl/mmu_cmd_unit.sv
@@ -61,7 +61,11 @@ module mmu_cmd_unit
   output logic [11:0]  inspect_index,
   input  logic         inspect_done,
   input  logic [31:0]  inspect_tag,
-  input  logic [24:0]  inspect_data
+  input  logic [24:0]  inspect_data,
+
+  // CONTROL REGISTER
+  output logic         stager_prefetch_off,  // CONTROL bit 0
+  output logic         desc_prefetch_off     // CONTROL bit 1
 );
 
   // AHB REGISTER OFFSETS IN THE CORE DOMAIN
@@ -70,7 +74,9 @@ module mmu_cmd_unit
   localparam logic [3:0] REG_PCOUNT  = 4'd4;
   localparam logic [3:0] REG_PCLEAR  = 4'd5;
   localparam logic [3:0] REG_PINJECT = 4'd6;
+  localparam logic [3:0] REG_CONTROL = 4'd7;
   localparam logic [3:0] REG_INSPECT = 4'd9;
+  localparam logic [3:0] REG_CONTROL_READ = 4'd15;   // the crossing's code for a read of CONTROL
 
   typedef enum logic [2:0] {
     IDLE,
@@ -291,10 +297,28 @@ module mmu_cmd_unit
 
   assign sb_rsp_code = {1'b0, code_q};
 
+  // CONTROL
+  // Written when its command executes, so the new value holds from the next cycle. Only the core reset
+  // clears it.
+  logic [1:0] control_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      control_q <= '0;
+    end else if (exec && from_ahb_q && (ahb_cmd_reg == REG_CONTROL)) begin
+      control_q <= ahb_cmd_bits[1:0];
+    end
+  end
+
+  assign stager_prefetch_off = control_q[0];
+  assign desc_prefetch_off   = control_q[1];
+
   // AHB RESPONSE
+  // The read of CONTROL adds its bits to a word that is 0 for its code.
   assign ahb_cmd_done    = finish && from_ahb_q;
-  assign ahb_rsp_rdata   = (state_q == WAIT_INSPECT) ? inspect_tag :
-                           (ahb_cmd_reg == REG_PCOUNT) ? {8'd0, parity_count} : 32'd0;
+  assign ahb_rsp_rdata   = ((state_q == WAIT_INSPECT) ? inspect_tag :
+                            (ahb_cmd_reg == REG_PCOUNT) ? {8'd0, parity_count} : 32'd0) |
+                           {30'd0, control_q & {2{ahb_cmd_reg == REG_CONTROL_READ}}};
   assign ahb_rsp_inspect = inspect_data;
 
   // SEQUENCE
diff --git a/rtl/mmu_desc_loader.sv b/rtl/mmu_desc_loader.sv
index b108e37..99eefe1 100644
--- a/rtl/mmu_desc_loader.sv
+++ b/rtl/mmu_desc_loader.sv
@@ -12,6 +12,7 @@ module mmu_desc_loader
   input  logic [2:0]       sreg,
   input  logic [15:0]      sel,
   input  logic [1:0]       cpl,
+  input  logic             hint_off,         // CONTROL bit 1: a hint reads nothing
   output logic             done,             // one cycle, with fault and code
   output logic             fault,
   output logic [3:0]       code,
@@ -392,7 +393,7 @@ module mmu_desc_loader
     state_d = state_q;
     case (state_q)
       IDLE:    if (start) state_d = PREP;
-      PREP:    state_d = prep_read ? READ0 : COMMIT;
+      PREP:    state_d = (prep_read && !(is_hint && hint_off)) ? READ0 : COMMIT;
       READ0:   if (l2c_req_taken) state_d = WAIT0;
       WAIT0: begin
         if (bus_error) begin
diff --git a/rtl/mmu_miss_unit.sv b/rtl/mmu_miss_unit.sv
index 6ebc9a6..1914f5e 100644
--- a/rtl/mmu_miss_unit.sv
+++ b/rtl/mmu_miss_unit.sv
@@ -21,6 +21,7 @@ module mmu_miss_unit
   // NEXT-PAGE PREFETCH HINTS
   input  logic [LANES-1:0]        prefetch_valid,
   input  logic [LANES-1:0][19:0]  prefetch_vpn,
+  input  logic                    prefetch_off,   // CONTROL bit 0: no hint is held
 
   // REFILLS
   output logic                    utlb_refill_valid,
@@ -635,6 +636,9 @@ module mmu_miss_unit
       end else if (start_prefetch) begin
         hint_valid  <= 1'b0;
       end
+      if (prefetch_off) begin
+        hint_valid <= 1'b0;
+      end
       if (inval.valid) begin
         hint_last_valid <= 1'b0;
       end else if (start_prefetch) begin
