diff -ru a/rtl/ord_cpl_in.v b/rtl/ord_cpl_in.v
--- a/rtl/ord_cpl_in.v	2026-12-25 03:12:07.213918990 +0000
+++ b/rtl/ord_cpl_in.v	2026-12-25 03:12:18.387396902 +0000
@@ -29,6 +29,8 @@
     output wire                 accepted,
     output wire                 range_drop,
     output wire                 dup_drop,
+    output wire [4:0]           judged_domain,   // the completion judged in this cycle
+    output wire [11:0]          judged_sequence,
     output wire                 judged,          // one of the three above is high
     output wire                 busy             // the completion region needs its clock
 );
@@ -219,6 +221,7 @@
     reg                       c3_valid;
     reg                       c3_in_range;
     reg  [4:0]                c3_domain;
+    reg  [11:0]               c3_sequence;
     reg  [7:0]                c3_slot_low;
     reg  [WINDOW_SLOTS/8-1:0] c3_slot_high;
     wire                      c3_clk;
@@ -241,11 +244,13 @@
         if (!rst_n) begin
             c3_in_range  <= 1'b0;
             c3_domain    <= 5'd0;
+            c3_sequence  <= 12'd0;
             c3_slot_low  <= 8'd0;
             c3_slot_high <= {(WINDOW_SLOTS/8){1'b0}};
         end else begin
             c3_in_range  <= in_range;
             c3_domain    <= c2_domain;
+            c3_sequence  <= c2_sequence;
             c3_slot_low  <= slot_low;
             c3_slot_high <= slot_high;
         end
@@ -276,6 +281,31 @@
         end
     end
 
+    // The judged completion's domain and sequence, for the last drop registers
+    reg  [4:0]  judge_domain;
+    reg  [11:0] judge_sequence;
+    wire        judge_clk;
+
+    ord_clock_gate u_gate_judge (
+        .clk        (clk),
+        .enable     (c3_valid | ~rst_n),
+        .test_enable(scan_en),
+        .clk_gated  (judge_clk)
+    );
+
+    always @(posedge judge_clk) begin
+        if (!rst_n) begin
+            judge_domain   <= 5'd0;
+            judge_sequence <= 12'd0;
+        end else begin
+            judge_domain   <= c3_domain;
+            judge_sequence <= c3_sequence;
+        end
+    end
+
+    assign judged_domain = judge_domain;
+    assign judged_sequence = judge_sequence;
+
     assign accepted = judged_q & ~(|hit_q);
     assign range_drop = outside_q;
     assign dup_drop = judged_q & (|hit_q);
diff -ru a/rtl/ord_tile.v b/rtl/ord_tile.v
--- a/rtl/ord_tile.v	2026-12-25 03:12:07.214491772 +0000
+++ b/rtl/ord_tile.v	2026-12-25 03:12:18.386479977 +0000
@@ -63,6 +63,8 @@
     wire                  cpl_accepted;
     wire                  cpl_range_drop;
     wire                  cpl_dup_drop;
+    wire [4:0]            cpl_judged_domain;
+    wire [11:0]           cpl_judged_sequence;
     wire                  cpl_judged;
 
     wire [8*WINDOW_SLOTS-1:0] bank_slots [0:3];
@@ -452,6 +454,8 @@
         .accepted    (cpl_accepted),
         .range_drop  (cpl_range_drop),
         .dup_drop    (cpl_dup_drop),
+        .judged_domain  (cpl_judged_domain),
+        .judged_sequence(cpl_judged_sequence),
         .judged      (cpl_judged),
         .busy        (completion_busy)
     );
@@ -490,6 +494,8 @@
         .cpl_accepted  (cpl_accepted),
         .cpl_range_drop(cpl_range_drop),
         .cpl_dup_drop  (cpl_dup_drop),
+        .cpl_domain    (cpl_judged_domain),
+        .cpl_sequence  (cpl_judged_sequence),
         .parity_errors (parity_errors_q),
         .desc_queued   (desc_queued),
         .busy          (registers_busy)
diff -ru a/rtl/ord_tile_regs.v b/rtl/ord_tile_regs.v
--- a/rtl/ord_tile_regs.v	2026-12-25 03:12:07.214583313 +0000
+++ b/rtl/ord_tile_regs.v	2026-12-25 03:12:18.387820695 +0000
@@ -14,6 +14,8 @@
     input  wire        cpl_accepted,
     input  wire        cpl_range_drop,
     input  wire        cpl_dup_drop,
+    input  wire [4:0]  cpl_domain,      // the completion judged in this cycle
+    input  wire [11:0] cpl_sequence,
     input  wire [3:0]  parity_errors,
     input  wire [3:0]  desc_queued,
     output wire        busy
@@ -25,6 +27,8 @@
     localparam [7:0] ADDR_CPL_DUP_DROPS   = 8'h12;
     localparam [7:0] ADDR_PARITY_ERRORS   = 8'h13;
     localparam [7:0] ADDR_DESC_QUEUED     = 8'h14;
+    localparam [7:0] ADDR_LAST_DROP       = 8'h15;
+    localparam [7:0] ADDR_LAST_DROP_SEQ   = 8'h16;
 
     wire request_seen;
     wire ring_running;                  // ring reset released, as seen in clk_core
@@ -137,6 +141,48 @@
         end
     endgenerate
 
+    // LAST DROP
+    // A drop overwrites both registers. A write to either clears both, unless a drop comes in
+    // the same cycle, which is then held. Every other edge keeps them, so the gate only saves power.
+    wire drop = cpl_range_drop | cpl_dup_drop;
+    wire clear = store & ((access_addr == ADDR_LAST_DROP) | (access_addr == ADDR_LAST_DROP_SEQ));
+    wire clk_last_drop;
+
+    reg        last_held;
+    reg        last_range;
+    reg        last_dup;
+    reg  [4:0] last_domain;
+    reg [11:0] last_sequence;
+
+    ord_clock_gate u_gate_last_drop (
+        .clk        (clk_core),
+        .enable     (drop | clear | ~rst_core_n),
+        .test_enable(scan_en),
+        .clk_gated  (clk_last_drop)
+    );
+
+    always @(posedge clk_last_drop) begin
+        if (!rst_core_n) begin
+            last_held <= 1'b0;
+            last_range <= 1'b0;
+            last_dup <= 1'b0;
+            last_domain <= 5'd0;
+            last_sequence <= 12'd0;
+        end else if (drop) begin
+            last_held <= 1'b1;
+            last_range <= cpl_range_drop;
+            last_dup <= cpl_dup_drop;
+            last_domain <= cpl_domain;
+            last_sequence <= cpl_sequence;
+        end else if (clear) begin
+            last_held <= 1'b0;
+            last_range <= 1'b0;
+            last_dup <= 1'b0;
+            last_domain <= 5'd0;
+            last_sequence <= 12'd0;
+        end
+    end
+
     // READ BACK
     reg [15:0] read_value;
     reg        read_known;
@@ -149,6 +195,8 @@
             ADDR_CPL_DUP_DROPS:   read_value = counts[47:32];
             ADDR_PARITY_ERRORS:   read_value = counts[63:48];
             ADDR_DESC_QUEUED:     read_value = counts[79:64];
+            ADDR_LAST_DROP:       read_value = {last_held, last_dup, last_range, 8'd0, last_domain};
+            ADDR_LAST_DROP_SEQ:   read_value = {4'd0, last_sequence};
             default: begin
                 read_value = 16'd0;
                 read_known = 1'b0;
