--- a/rtl/paonia_ord.v	2026-12-25 19:29:23.262151688 +0000
+++ b/rtl/paonia_ord.v	2026-12-25 19:29:23.269852924 +0000
@@ -135,7 +135,9 @@
     wire [7:0]   link_ready;
 
     // TILE 0
-    ord_tile u_tile0 (
+    ord_tile #(
+        .WINDOW_SLOTS(WINDOW_SLOTS)
+    ) u_tile0 (
         .clk_core      (clk_core),
         .clk_ring      (clk_ring),
         .rst_core_n    (tile_core_rst_n[0]),
@@ -169,7 +171,9 @@
     );
 
     // TILE 1
-    ord_tile u_tile1 (
+    ord_tile #(
+        .WINDOW_SLOTS(WINDOW_SLOTS)
+    ) u_tile1 (
         .clk_core      (clk_core),
         .clk_ring      (clk_ring),
         .rst_core_n    (tile_core_rst_n[1]),
@@ -203,7 +207,9 @@
     );
 
     // TILE 2
-    ord_tile u_tile2 (
+    ord_tile #(
+        .WINDOW_SLOTS(WINDOW_SLOTS)
+    ) u_tile2 (
         .clk_core      (clk_core),
         .clk_ring      (clk_ring),
         .rst_core_n    (tile_core_rst_n[2]),
@@ -237,7 +243,9 @@
     );
 
     // TILE 3
-    ord_tile u_tile3 (
+    ord_tile #(
+        .WINDOW_SLOTS(WINDOW_SLOTS)
+    ) u_tile3 (
         .clk_core      (clk_core),
         .clk_ring      (clk_ring),
         .rst_core_n    (tile_core_rst_n[3]),
@@ -271,7 +279,9 @@
     );
 
     // TILE 4
-    ord_tile u_tile4 (
+    ord_tile #(
+        .WINDOW_SLOTS(WINDOW_SLOTS)
+    ) u_tile4 (
         .clk_core      (clk_core),
         .clk_ring      (clk_ring),
         .rst_core_n    (tile_core_rst_n[4]),
@@ -305,7 +315,9 @@
     );
 
     // TILE 5
-    ord_tile u_tile5 (
+    ord_tile #(
+        .WINDOW_SLOTS(WINDOW_SLOTS)
+    ) u_tile5 (
         .clk_core      (clk_core),
         .clk_ring      (clk_ring),
         .rst_core_n    (tile_core_rst_n[5]),
@@ -339,7 +351,9 @@
     );
 
     // TILE 6
-    ord_tile u_tile6 (
+    ord_tile #(
+        .WINDOW_SLOTS(WINDOW_SLOTS)
+    ) u_tile6 (
         .clk_core      (clk_core),
         .clk_ring      (clk_ring),
         .rst_core_n    (tile_core_rst_n[6]),
@@ -373,7 +387,9 @@
     );
 
     // TILE 7
-    ord_tile u_tile7 (
+    ord_tile #(
+        .WINDOW_SLOTS(WINDOW_SLOTS)
+    ) u_tile7 (
         .clk_core      (clk_core),
         .clk_ring      (clk_ring),
         .rst_core_n    (tile_core_rst_n[7]),
