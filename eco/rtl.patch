diff -ru a/rtl/mha.sv b/rtl/mha.sv
--- a/rtl/mha.sv	2026-12-20 21:21:30.080071329 +0000
+++ b/rtl/mha.sv	2026-12-20 23:35:56.881675702 +0000
@@ -155,6 +155,12 @@
   logic         beat_half;
   logic [255:0] beat_data;
   logic         beat_ready;
+  logic         next_first;
+  logic         next_first_half;
+  logic         next_first_held;
+  logic         next_second;
+  logic         next_second_pair;
+  logic [1:0]   line_sure;
   logic         ingress_line_free;
   logic [7:0]   ingress_line_number;
   logic         alloc_valid;
@@ -203,6 +209,12 @@
     .beat_half            (beat_half),
     .beat_data            (beat_data),
     .beat_ready           (beat_ready),
+    .line_sure            (line_sure),
+    .next_first           (next_first),
+    .next_first_half      (next_first_half),
+    .next_first_held      (next_first_held),
+    .next_second          (next_second),
+    .next_second_pair     (next_second_pair),
     .line_free            (ingress_line_free),
     .line_free_number     (ingress_line_number),
     .mask_store           (mask_store),
@@ -259,6 +271,7 @@
     .alloc_half         (line_half),
     .alloc_ready        (line_ready),
     .alloc_line         (line_number),
+    .alloc_sure         (line_sure),
     .write_valid        (beat_write),
     .write_line         (beat_line),
     .write_half         (beat_half),
@@ -422,6 +435,12 @@
     .data_line                (data_line),
     .data_half                (data_half),
     .data_beat                (data_beat),
+    .ingress_first            (next_first),
+    .ingress_first_half       (next_first_half),
+    .ingress_first_held       (next_first_held),
+    .ingress_second           (next_second),
+    .ingress_second_pair      (next_second_pair),
+    .line_sure                (line_sure),
     .mask_read                (mask_read),
     .mask_slot                (mask_read_slot),
     .mask_enables             (mask_read_enables),
diff -ru a/rtl/mha_ingress.sv b/rtl/mha_ingress.sv
--- a/rtl/mha_ingress.sv	2026-12-20 21:21:30.080639265 +0000
+++ b/rtl/mha_ingress.sv	2026-12-20 23:38:01.148064316 +0000
@@ -40,6 +40,12 @@
   output logic         beat_half,
   output logic [255:0] beat_data,
   input  logic         beat_ready,
+  input  logic [1:0]   line_sure,
+  output logic         next_first,
+  output logic         next_first_half,
+  output logic         next_first_held,
+  output logic         next_second,
+  output logic         next_second_pair,
   output logic         line_free,
   output logic [7:0]   line_free_number,
 
@@ -392,6 +398,44 @@
 
   assign need_beat_write = s2_is_write & ~s2_error & (s2_first ? s2_need_line : ((s2_index == 2'd1) & request_has_line));
 
+  // Beat that the write buffer may take next cycle, for the packer's claim.
+  // A first beat that enters the stage has no pair yet, since its line is
+  // chosen against next cycle's claim. A beat held by the claim now is not
+  // held again in the next cycle, and a first beat without a line is waiting
+  // for one, not for the claim. The write behind a held beat has lost a
+  // cycle already, so none of its beats is held. Otherwise a first beat can
+  // meet the claim on entry only when no parity is sure of a free line, and
+  // then only once; line_sure serves that check alone.
+  logic s2_held;
+  logic held_before;
+  logic enter_second;
+  logic next_line_parity;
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
+  assign next_line_parity = (s2_valid & s2_first) ? line_number[0] : request_line[0];
+
+  assign next_first = (s1_advance & s1_is_write & s1_first) | (s2_held & s2_first);
+  assign next_first_half = s2_held ? s2_half : s1_half;
+  assign next_first_held = (s2_held & s2_first) | (s1_advance & s1_is_write & s1_first & held_before);
+  assign next_second = enter_second | (s2_held & ~s2_first);
+  assign next_second_pair = s2_held ? (s2_half ^ request_line[0]) : ~next_line_parity;
+
+  beat_never_held_on_entry : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
+    !($past(s1_advance & (held_before | (s1_first & (line_sure != 2'b00)))) && s2_valid && need_beat_write) || beat_ready);
+  beat_held_at_most_once : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
+    !($past(s2_held) && s2_valid && need_beat_write) || beat_ready);
+
   // Stage release
   assign s2_go = s2_valid
                & (~s2_need_line | line_ready)
diff -ru a/rtl/mha_link_packer.sv b/rtl/mha_link_packer.sv
--- a/rtl/mha_link_packer.sv	2026-12-20 21:21:30.080702002 +0000
+++ b/rtl/mha_link_packer.sv	2026-12-20 23:35:56.882507351 +0000
@@ -29,6 +29,14 @@
   output logic                    data_half,
   input  logic [255:0]            data_beat,
 
+  // next cycle's ingress beat and the parities that will have a free line
+  input  logic                    ingress_first,
+  input  logic                    ingress_first_half,
+  input  logic                    ingress_first_held,
+  input  logic                    ingress_second,
+  input  logic                    ingress_second_pair,
+  input  logic [1:0]              line_sure,
+
   // byte masks of gapped writes
   output logic                    mask_read,
   output logic [1:0]              mask_slot,
@@ -262,11 +270,25 @@
   assign next_read_beat = next_header_done ? beat_after : next_message[15];
   assign next_credit_data = (credit_sum[1] > 10'd255) ? 8'd255 : credit_sum[1][7:0];
 
+  // No claim in a cycle in which the ingress writes the pair we want: a beat
+  // that our claim held last cycle, the second beat of the write behind it,
+  // or a first beat whose other parity may have run out of lines, so that
+  // its line lands in our pair. With no parity sure of a line, a first beat
+  // that enters may have to wait for one, and we claim as usual then.
+  logic next_pair;
+  logic first_parity;
+  logic ingress_wants_pair;
+
+  assign next_pair = next_read_beat ^ next_message[80];
+  assign first_parity = ingress_first_half ^ ~next_pair;
+  assign ingress_wants_pair = (ingress_second & (ingress_second_pair == next_pair))
+                            | (ingress_first & ~line_sure[first_parity] & (line_sure[~first_parity] | ingress_first_held));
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
+++ b/rtl/mha_write_buffer.sv	2026-12-20 23:36:00.671862861 +0000
@@ -2,8 +2,10 @@
 // one 256-bit beat wide. Beat b of line l sits in pair b xor l[0], so the
 // two beats of a line alternate pairs. The packer claims one pair a cycle
 // from a register and reads only inside it; the allocator picks a line whose
-// first beat lands in the other pair, and the ingress stalls a beat when its
-// write falls in the claimed one.
+// first beat lands in the other pair. The packer leaves a pair unclaimed
+// when a first beat could only land in it, and after its claim has held a
+// beat for one cycle, so a beat waits for the claim at most one cycle at a
+// time.
 module mha_write_buffer (
   input  logic         clk,
   input  logic         rst_n,
@@ -15,6 +17,7 @@
   input  logic         alloc_half,
   output logic         alloc_ready,
   output logic [7:0]   alloc_line,
+  output logic [1:0]   alloc_sure,
 
   // beat write from the ingress
   input  logic         write_valid,
@@ -74,6 +77,27 @@
   assign take_odd = want_odd ? odd_found : ~even_found;
 
   assign alloc_ready = even_found | odd_found;
+
+  // Parities that still have a free line next cycle whatever is taken now,
+  // read by the packer before it claims a pair. A second free line is seen
+  // only when a parity has free lines at both even and odd positions of its
+  // list, which errs on the safe side. The allocator takes the lowest line
+  // first, so free lines gather at the top of the list, mixed in position.
+  logic [1:0][1:0][63:0] by_position;
+  logic [1:0]            spread;
+
+  for (genvar i = 0; i < 64; i++) begin : g_position
+    assign by_position[0][0][i] = free_even[2 * i];
+    assign by_position[0][1][i] = free_even[2 * i + 1];
+    assign by_position[1][0][i] = free_odd[2 * i];
+    assign by_position[1][1][i] = free_odd[2 * i + 1];
+  end
+
+  assign spread[0] = (|by_position[0][0]) & (|by_position[0][1]);
+  assign spread[1] = (|by_position[1][0]) & (|by_position[1][1]);
+  assign alloc_sure[0] = even_found & (take_odd | spread[0]);
+  assign alloc_sure[1] = odd_found & (~take_odd | spread[1]);
+
   assign alloc_line = take_odd ? {odd_index, 1'b1} : {even_index, 1'b0};
   assign write_ready = ~(claim_valid & ((write_half ^ write_line[0]) == claim_pair));
 
