--- a/rtl/noc_control.sv
+++ b/rtl/noc_control.sv
@@ -53,6 +53,7 @@
   logic        data_write;
   logic [15:2] data_address;
   logic [5:0]  read_select;
+  logic        locked_address;
 
   // Decode the register word of a read
   // Bits are CTRL, STATUS, LOST, EPOCH_PERIOD, LOG_LO and LOG_HI.
@@ -81,6 +82,15 @@
     end
   end
 
+  // Mark a word that the lock guards, in the address phase
+  // Of the words that a write changes, POLICY, POLICY_ALL and EPOCH_PERIOD have bit 13 clear
+  // or bit 2 set, and CTRL and LOST have neither, so two address bits tell them apart. The data
+  // phase then gates a write from registers alone, since the epoch timer's load leaves it
+  // little time. The mark is also set in reset, when no write is taken.
+  always_ff @(posedge clk) begin
+    locked_address <= rst || !ahb_haddr[13] || ahb_haddr[2];
+  end
+
   // AHB data phase
 
   logic        policy_hit;
@@ -89,6 +99,11 @@
   logic        ctrl_sel;
   logic        lost_sel;
   logic        epoch_sel;
+  logic        lock;
+  logic        write_taken;
+
+  // Drop a write to a guarded word while the lock is set
+  assign write_taken = data_write && !(lock && locked_address);
 
   // Decode the word address of a write
   assign policy_hit = data_address[15:12] == 4'h0;
@@ -108,18 +123,18 @@
   // Choose one tile or all
   always_comb begin
     pending_policy = '0;
-    if (data_write && policy_hit) begin
+    if (write_taken && policy_hit) begin
       pending_policy[data_address[11:9]] = 1'b1;
     end
-    if (data_write && policy_all_hit) begin
+    if (write_taken && policy_all_hit) begin
       pending_policy = '1;
     end
   end
 
   assign pending_word = data_address[8:2];
-  assign pending_ctrl = data_write && ctrl_sel;
-  assign pending_lost = data_write && lost_sel;
-  assign pending_epoch = data_write && epoch_sel;
+  assign pending_ctrl = write_taken && ctrl_sel;
+  assign pending_lost = write_taken && lost_sel;
+  assign pending_epoch = write_taken && epoch_sel;
 
   // Policy fan-out
 
@@ -385,11 +400,21 @@
     end
   end
 
+  // Set the policy lock on a CTRL write with bit 1, and clear it only on reset
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lock <= 1'b0;
+    end else if (data_write && ctrl_sel && ahb_hwdata[1]) begin
+      lock <= 1'b1;
+    end
+  end
+
   // Read data
 
   // Drive the selected word in the data phase, and 0 in any other
-  // A write in the previous data phase has already reached its register.
-  assign ahb_hrdata = ({32{read_select[0]}} & {31'b0, irq_enable})
+  // A write in the previous data phase has already reached its register. CTRL holds the
+  // interrupt enable in bit 0 and the lock in bit 1.
+  assign ahb_hrdata = ({32{read_select[0]}} & {30'b0, lock, irq_enable})
                     | ({32{read_select[1]}} & {27'b0, log_count})
                     | ({32{read_select[2]}} & lost)
                     | ({32{read_select[3]}} & epoch_period)
