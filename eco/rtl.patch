diff -ru a/rtl/mha.sv b/rtl/mha.sv
--- a/rtl/mha.sv	2026-12-20 21:21:30.080071329 +0000
+++ b/rtl/mha.sv	2026-12-20 23:58:55.984326669 +0000
@@ -155,6 +155,8 @@
   logic         beat_half;
   logic [255:0] beat_data;
   logic         beat_ready;
+  logic         next_second;
+  logic         next_second_pair;
   logic         ingress_line_free;
   logic [7:0]   ingress_line_number;
   logic         alloc_valid;
@@ -203,6 +205,8 @@
     .beat_half            (beat_half),
     .beat_data            (beat_data),
     .beat_ready           (beat_ready),
+    .next_second          (next_second),
+    .next_second_pair     (next_second_pair),
     .line_free            (ingress_line_free),
     .line_free_number     (ingress_line_number),
     .mask_store           (mask_store),
@@ -422,6 +426,8 @@
     .data_line                (data_line),
     .data_half                (data_half),
     .data_beat                (data_beat),
+    .ingress_second           (next_second),
+    .ingress_second_pair      (next_second_pair),
     .mask_read                (mask_read),
     .mask_slot                (mask_read_slot),
     .mask_enables             (mask_read_enables),
diff -ru a/rtl/mha_ingress.sv b/rtl/mha_ingress.sv
--- a/rtl/mha_ingress.sv	2026-12-20 21:21:30.080639265 +0000
+++ b/rtl/mha_ingress.sv	2026-12-20 23:58:55.983464291 +0000
@@ -40,6 +40,8 @@
   output logic         beat_half,
   output logic [255:0] beat_data,
   input  logic         beat_ready,
+  output logic         next_second,
+  output logic         next_second_pair,
   output logic         line_free,
   output logic [7:0]   line_free_number,
 
@@ -392,6 +394,38 @@
 
   assign need_beat_write = s2_is_write & ~s2_error & (s2_first ? s2_need_line : ((s2_index == 2'd1) & request_has_line));
 
+  // Second beat that the packer's claim must leave alone next cycle, with
+  // its pair: one that the claim holds now, so that no beat waits for the
+  // claim two cycles running, and the one of the write behind a held beat,
+  // which has lost that cycle in the check stage already. A first beat is
+  // not named: its line is chosen against the claim, so it waits only when
+  // the lines of the parity that avoids the claimed pair have run out, and a
+  // first beat without a line waits for one, not for the claim.
+  logic s2_held;
+  logic held_before;
+  logic enter_second;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      held_before <= 1'b0;
+    end else if (s2_held) begin
+      held_before <= 1'b1;
+    end else if (s1_advance & s1_last) begin
+      held_before <= 1'b0;
+    end
+  end
+
+  assign s2_held = s2_valid & need_beat_write & ~beat_ready & (~s2_need_line | line_ready);
+  assign enter_second = s1_advance & s1_is_write & (s1_index == 2'd1) & held_before;
+  assign next_second = enter_second | (s2_held & ~s2_first);
+  assign next_second_pair = s2_held ? (s2_half ^ request_line[0])
+                                    : ~((s2_valid & s2_first) ? line_number[0] : request_line[0]);
+
+  second_beat_behind_held_never_held : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
+    !($past(enter_second) && s2_valid && need_beat_write) || beat_ready);
+  second_beat_held_at_most_once : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
+    !($past(s2_held & ~s2_first) && s2_valid && need_beat_write) || beat_ready);
+
   // Stage release
   assign s2_go = s2_valid
                & (~s2_need_line | line_ready)
diff -ru a/rtl/mha_link_packer.sv b/rtl/mha_link_packer.sv
--- a/rtl/mha_link_packer.sv	2026-12-20 21:21:30.080702002 +0000
+++ b/rtl/mha_link_packer.sv	2026-12-20 23:58:55.983801624 +0000
@@ -29,6 +29,10 @@
   output logic                    data_half,
   input  logic [255:0]            data_beat,
 
+  // second beat of the ingress that next cycle's claim must leave alone
+  input  logic                    ingress_second,
+  input  logic                    ingress_second_pair,
+
   // byte masks of gapped writes
   output logic                    mask_read,
   output logic [1:0]              mask_slot,
@@ -262,11 +266,18 @@
   assign next_read_beat = next_header_done ? beat_after : next_message[15];
   assign next_credit_data = (credit_sum[1] > 10'd255) ? 8'd255 : credit_sum[1][7:0];
 
+  // No claim in a cycle in which the ingress writes, into the pair we want,
+  // a second beat that our claim held last cycle or one of the write behind
+  // it.
+  logic ingress_wants_pair;
+
+  assign ingress_wants_pair = ingress_second & (ingress_second_pair == (next_read_beat ^ next_message[80]));
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       claim <= 1'b0;
     end else begin
-      claim <= next_valid & next_has_data & (next_header_done | (next_credit_data != 8'd0));
+      claim <= next_valid & next_has_data & (next_header_done | (next_credit_data != 8'd0)) & ~ingress_wants_pair;
     end
   end
 
diff -ru a/rtl/mha_write_buffer.sv b/rtl/mha_write_buffer.sv
--- a/rtl/mha_write_buffer.sv	2026-12-20 21:21:30.081533362 +0000
+++ b/rtl/mha_write_buffer.sv	2026-12-20 23:58:55.984041524 +0000
@@ -3,7 +3,8 @@
 // two beats of a line alternate pairs. The packer claims one pair a cycle
 // from a register and reads only inside it; the allocator picks a line whose
 // first beat lands in the other pair, and the ingress stalls a beat when its
-// write falls in the claimed one.
+// write falls in the claimed one. The packer leaves the pair of a held second
+// beat unclaimed in the next cycle (mha_link_packer).
 module mha_write_buffer (
   input  logic         clk,
   input  logic         rst_n,
