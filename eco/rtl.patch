diff -ru a/rtl/rss.v b/rtl/rss.v
--- a/rtl/rss.v
+++ b/rtl/rss.v
@@ -74,6 +74,7 @@
   // configuration
   wire       cfg_enable;
   wire [5:0] cfg_rack;
+  wire [7:0] cfg_uplink_off;
   wire [7:0] cfg_deadline;
   wire [4:0] cfg_cap;
 
@@ -90,6 +91,8 @@
   wire [7:0]  connected;
   wire [47:0] neighbor;
   wire [5:0]  slot_rack;
+  wire [7:0]  bank_off;
+  wire [RACKS/8-1:0] row_carry;
 
   rss_slot #(
     .RACKS (RACKS)
@@ -101,6 +104,7 @@
     .slot_id     (slot_id),
     .cfg_enable  (cfg_enable),
     .cfg_rack    (cfg_rack),
+    .cfg_uplink_off (cfg_uplink_off),
     .slot_start  (slot_start),
     .slot_num    (slot_num),
     .slot_prev   (slot_prev),
@@ -111,6 +115,8 @@
     .self_valid  (self_valid),
     .self_uplink (self_uplink),
     .connected   (connected),
+    .bank_off    (bank_off),
+    .row_carry   (row_carry),
     .neighbor    (neighbor),
     .slot_rack   (slot_rack)
   );
@@ -400,6 +406,8 @@
     .slot_prev    (slot_prev),
     .slot_active  (slot_active),
     .connected    (connected),
+    .bank_off     (bank_off),
+    .row_carry    (row_carry),
     .cfg_deadline (cfg_deadline),
     .cfg_cap      (cfg_cap),
     .ofr_present  (ofr_present),
@@ -468,6 +476,7 @@
     .cfg_rack         (cfg_rack),
     .cfg_deadline     (cfg_deadline),
     .cfg_cap          (cfg_cap),
+    .cfg_uplink_off   (cfg_uplink_off),
     .irq_level        (irq_level)
   );
 
diff -ru a/rtl/rss_ahb.v b/rtl/rss_ahb.v
--- a/rtl/rss_ahb.v
+++ b/rtl/rss_ahb.v
@@ -45,7 +45,7 @@
   wire transfer = hsel & hready & htrans[1] & ((state == IDLE) | ((state == ERROR) & hreadyout));
 
   // core register map
-  wire core_hit = (haddr[11:6] == 6'b0001_00) & ((haddr[5:2] <= 4'd5) | (haddr[5:2] >= 4'd8) & (haddr[5:2] <= 4'd13));
+  wire core_hit = (haddr[11:6] == 6'b0001_00) & ((haddr[5:2] <= 4'd6) | (haddr[5:2] >= 4'd8) & (haddr[5:2] <= 4'd13));
 
   wire id_read = transfer & ~hwrite & (haddr[11:2] == 10'h000);
   wire status_read = transfer & ~hwrite & (haddr[11:2] == 10'h001);
diff -ru a/rtl/rss_grant.v b/rtl/rss_grant.v
--- a/rtl/rss_grant.v
+++ b/rtl/rss_grant.v
@@ -10,6 +10,8 @@
   input [2:0] slot_prev,
   input slot_active,
   input [7:0] connected,
+  input [7:0] bank_off,
+  input [RACKS/8-1:0] row_carry,
   input [7:0] cfg_deadline,
   input [4:0] cfg_cap,
 
@@ -317,6 +319,13 @@
     end
   end
 
+  // destinations behind an uplink out of service
+  // Relay space for a rack met only on an uplink out of service reads as
+  // full, so that nothing is granted into a queue that cannot drain.
+  wire [2:0] next_bank = s3_bank + 3'd1;
+  wire off_here = bank_off[s3_bank];
+  wire off_next = bank_off[next_bank];
+
   // stage 4: offers and committed space
   always @(posedge gated_clk) begin
     if (core_reset) begin
@@ -349,6 +358,9 @@
         end else begin
           s4_used[r] <= {1'b0, occupancy[d]} + {4'd0, pend_inc[d]} + {3'd0, reserved0[d]};
         end
+        if (row_carry[r] ? off_next : off_here) begin
+          s4_used[r][4] <= 1'b1;
+        end
       end
     end
   end
diff -ru a/rtl/rss_regs.v b/rtl/rss_regs.v
--- a/rtl/rss_regs.v
+++ b/rtl/rss_regs.v
@@ -26,6 +26,7 @@
   output reg  [5:0] cfg_rack,
   output reg  [7:0] cfg_deadline,
   output reg  [4:0] cfg_cap,
+  output reg  [7:0] cfg_uplink_off,
   output reg        irq_level
 );
 
@@ -35,6 +36,7 @@
   localparam [11:2] IRQ_ENABLE = 10'h043;
   localparam [11:2] IRQ_STATUS = 10'h044;
   localparam [11:2] SLOT = 10'h045;
+  localparam [11:2] UPLINK_OFF = 10'h046;
   localparam [11:2] CNT_RELAY_DROP = 10'h048;
   localparam [11:2] CNT_DEST = 10'h049;
   localparam [11:2] CNT_CONTROL = 10'h04A;
@@ -96,6 +98,15 @@
     end
   end
 
+  // uplinks out of service, on the free clock
+  always @(posedge clk) begin
+    if (core_reset) begin
+      cfg_uplink_off <= 8'd0;
+    end else if (write && (creq_addr == UPLINK_OFF)) begin
+      cfg_uplink_off <= creq_wdata[7:0];
+    end
+  end
+
   // interrupt status, set wins over clear
   wire [3:0] status_clear = (write & (creq_addr == IRQ_STATUS)) ? creq_wdata[3:0] : 4'd0;
 
@@ -157,6 +168,7 @@
         IRQ_ENABLE: creq_rdata <= {28'd0, irq_enable};
         IRQ_STATUS: creq_rdata <= {28'd0, irq_status};
         SLOT: creq_rdata <= {13'd0, self_uplink, 3'd0, self_valid, 3'd0, slot_active, 1'b0, slot_shift, 1'b0, slot_num};
+        UPLINK_OFF: creq_rdata <= {24'd0, cfg_uplink_off};
         CNT_RELAY_DROP: creq_rdata <= {16'd0, count_relay_drop};
         CNT_DEST: creq_rdata <= {16'd0, count_dest};
         CNT_CONTROL: creq_rdata <= {16'd0, count_control};
diff -ru a/rtl/rss_slot.v b/rtl/rss_slot.v
--- a/rtl/rss_slot.v
+++ b/rtl/rss_slot.v
@@ -9,6 +9,7 @@
   input [2:0] slot_id,
   input cfg_enable,
   input [5:0] cfg_rack,
+  input [7:0] cfg_uplink_off,
 
   output reg slot_start,
   output reg [2:0] slot_num,
@@ -20,6 +21,8 @@
   output reg self_valid,
   output reg [2:0] self_uplink,
   output reg [7:0] connected,
+  output reg [7:0] bank_off,
+  output reg [RACKS/8-1:0] row_carry,
   output reg [47:0] neighbor,
   output reg [5:0] slot_rack
 );
@@ -147,6 +150,26 @@
     end
   end
 
+  // banks behind uplinks out of service
+  // This rack meets bank b, row r on uplink b + bank + 1 when r + row reaches
+  // D, and on uplink b + bank otherwise, where bank and row split the rack
+  // number. The grant engine reads both per slot from these registers.
+  wire [2:0] table_bank = divide(rack_table);
+  wire [2:0] table_row_of_rack = modulo(rack_table);
+  reg [2:0] bank_uplink;
+  reg [7:0] bank_off_next;
+  reg [D-1:0] row_carry_next;
+
+  always @* begin
+    for (u = 0; u < 8; u = u + 1) begin
+      bank_uplink = u[2:0] + table_bank;
+      bank_off_next[u] = cfg_uplink_off[bank_uplink];
+    end
+    for (u = 0; u < D; u = u + 1) begin
+      row_carry_next[u] = ({29'd0, table_row_of_rack} + u) >= D;
+    end
+  end
+
   // slot change
   wire begin_slot = pulse_seen && (cfg_enable || slot_active);
   wire [2:0] shift = table_shift[pulse_id];
@@ -191,6 +214,8 @@
       self_valid <= 1'b0;
       self_uplink <= 3'd0;
       connected <= 8'd0;
+      bank_off <= 8'd0;
+      row_carry <= {D{1'b0}};
       neighbor <= 48'd0;
       slot_rack <= 6'd0;
     end else begin
@@ -205,8 +230,10 @@
         self_valid <= self_hit;
         self_uplink <= self_index;
         for (u = 0; u < 8; u = u + 1) begin
-          connected[u] <= cfg_enable && !(self_hit && (self_index == u[2:0]));
+          connected[u] <= cfg_enable && !(self_hit && (self_index == u[2:0])) && !cfg_uplink_off[u];
         end
+        bank_off <= bank_off_next;
+        row_carry <= row_carry_next;
         neighbor <= neighbor_next;
         slot_rack <= rack_table;
       end
