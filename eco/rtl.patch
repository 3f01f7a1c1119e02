diff -ruN a/rtl/omb_ahb_regs.sv b/rtl/omb_ahb_regs.sv
--- a/rtl/omb_ahb_regs.sv
+++ b/rtl/omb_ahb_regs.sv
@@ -20,9 +20,11 @@
   input  logic             status_core_reset,
   input  logic             status_pwr_ack,
   input  logic             status_draining,
+  input  logic             status_fault,
   input  logic [6:0]       status_entries,
   input  logic [1:0]       errors,
 
+  output logic             fault_write,
   output logic             gate_en,
   output logic [7:0]       rsp_credits,
   output logic [3:0]       region_enable,
@@ -105,6 +107,7 @@
   logic [31:0] scratch_next;
 
   assign gate_en_next = write_select[CTRL] ? ahb_hwdata[0] : gate_en;
+  assign fault_write = write_select[STATUS] & ahb_hwdata[5];
   assign rsp_credits_next = write_select[RSP_CREDITS] ? ahb_hwdata[7:0] : rsp_credits;
   assign scratch_next = write_select[SCRATCH] ? ahb_hwdata : scratch;
 
@@ -160,7 +163,7 @@
   logic [31:0] region_value;
   logic [31:0] read_value;
 
-  assign status_value = {17'd0, status_entries, 3'd0, status_draining, status_pwr_ack,
+  assign status_value = {17'd0, status_entries, 2'd0, status_fault, status_draining, status_pwr_ack,
                          status_core_reset, status_iso, status_idle};
 
   always_comb begin
diff -ruN a/rtl/omb_aon.sv b/rtl/omb_aon.sv
--- a/rtl/omb_aon.sv
+++ b/rtl/omb_aon.sv
@@ -180,9 +180,13 @@
   logic iso_state;
   logic hold_state;
   logic drained_state;
+  logic fault;
   logic iso_on;
   logic hold_on;
   logic drained_sync;
+  logic fault_on;
+  logic fault_req;
+  logic supply_good;
   logic drain_req;
   logic iso_req;
   logic hold_req;
@@ -203,6 +207,14 @@
     .out({iso_on, hold_on, drained_sync})
   );
 
+  omb_sync #(
+    .WIDTH(1)
+  ) u_sync_fault (
+    .clk(clk_aon),
+    .in (fault),
+    .out(fault_on)
+  );
+
   // power-on reset of the clk_aon domain
   // The controller is reset only while aon_rst_n and the synchronized rst_n are both low, because
   // aon_rst_n alone would otherwise release or unclamp a core that is running or powered down.
@@ -219,11 +231,26 @@
 
   assign power_on_rst_n = aon_rst_n | rst_n_sync;
 
+  // A fault that clk_aon sees while the controller is up, kept until the clk side has recorded it.
+  // The controller is up exactly while hold_req is low (RUN, DRAIN, ISOLATE and RELEASE).
+  always_ff @(posedge clk_aon) begin
+    if (!rst_n_sync) begin
+      fault_req <= 1'b0;
+    end else if (!pwr_good_sync && !hold_req) begin
+      fault_req <= 1'b1;
+    end else if (fault_on) begin
+      fault_req <= 1'b0;
+    end
+  end
+
+  // a recorded fault looks like a supply fault to the controller, which then stays in OFF
+  assign supply_good = pwr_good_sync & ~fault_on & ~fault_req;
+
   omb_pwr_ctrl u_ctrl (
     .clk_aon       (clk_aon),
     .power_on_rst_n(power_on_rst_n),
     .pwr_req       (pwr_req_sync),
-    .pwr_good      (pwr_good_sync),
+    .pwr_good      (supply_good),
     .drained       (drained_sync),
     .iso_on        (iso_on),
     .hold_on       (hold_on),
@@ -238,6 +265,8 @@
   logic iso_req_sync;
   logic hold_req_sync;
   logic pwr_ack_sync;
+  logic pwr_good_clk;
+  logic fault_req_sync;
 
   omb_sync #(
     .WIDTH(3)
@@ -255,12 +284,60 @@
     .out(pwr_ack_sync)
   );
 
+  // pwr_good has a synchronizer of its own on clk, so that a fault closes the clamps on a clk edge
+  // within three cycles of its fall, without waiting for the power controller
+  omb_sync #(
+    .WIDTH(1)
+  ) u_sync_good (
+    .clk(clk),
+    .in (pwr_good),
+    .out(pwr_good_clk)
+  );
+
+  omb_sync #(
+    .WIDTH(1)
+  ) u_sync_fault_req (
+    .clk(clk),
+    .in (fault_req),
+    .out(fault_req_sync)
+  );
+
+  // supply fault bit
+  logic fault_now;
+  logic fault_write;
+  logic fault_clear;
+
+  // pwr_good counts while the controller is up (its hold request low), the last cycles of the core
+  // reset in a power-up included, so that the core never leaves reset after the supply has failed
+  assign fault_now = (!pwr_good_clk && !hold_req_sync) || fault_req_sync;
+
+  // A clear takes effect only while the controller holds the block off, so that it can't
+  // overtake a fault that the controller has not seen yet. A new fault wins over a clear.
+  assign fault_clear = fault_write & pwr_ack_sync & iso_req_sync & hold_req_sync;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fault <= 1'b0;
+    end else if (fault_now) begin
+      fault <= 1'b1;
+    end else if (fault_clear) begin
+      fault <= 1'b0;
+    end
+  end
+
+  // a fault isolates and holds the core at once, and until the bit is cleared
+  logic iso_set;
+  logic hold_set;
+
+  assign iso_set = iso_req_sync | fault_now | fault;
+  assign hold_set = hold_req_sync | fault_now | fault;
+
   omb_pwr_seq u_seq (
     .clk          (clk),
     .rst_n        (rst_n),
     .scan_mode    (scan_mode),
-    .iso_req      (iso_req_sync),
-    .hold_req     (hold_req_sync),
+    .iso_req      (iso_set),
+    .hold_req     (hold_set),
     .drain        (drain_sync),
     .drained      (drained),
     .core_rst_n   (core_rst_n),
@@ -297,6 +374,8 @@
     .status_core_reset(hold_state),
     .status_pwr_ack   (pwr_ack_sync),
     .status_draining  (draining),
+    .status_fault     (fault),
+    .fault_write      (fault_write),
     .status_entries   (entries),
     .errors           (errors),
     .gate_en          (core_gate_en),
