diff -ruN a/model/ord_ref_model.sv b/model/ord_ref_model.sv
--- a/model/ord_ref_model.sv	2026-12-25 19:29:23.263625270 +0000
+++ b/model/ord_ref_model.sv	2026-12-25 19:29:23.270200291 +0000
@@ -9,7 +9,11 @@
   localparam int TopNode        = 8;
   localparam int SeqSpace       = 4096;
   localparam int SeqMask        = 4095;
+`ifdef ORD_WINDOW_SLOTS
+  localparam int WindowSlots    = `ORD_WINDOW_SLOTS;
+`else
   localparam int WindowSlots    = 64;
+`endif
   localparam int LapAdvance     = 64;     // most a head moves in one lap
   localparam int AcceptRange    = WindowSlots + LapAdvance;
   localparam int MaxRun         = 8;
@@ -35,6 +39,8 @@
   localparam byte unsigned RegCplDupDrops   = 8'h12;
   localparam byte unsigned RegParityErrors  = 8'h13;
   localparam byte unsigned RegDescQueued    = 8'h14;
+  localparam byte unsigned RegLastDrop      = 8'h15;
+  localparam byte unsigned RegLastDropSequence = 8'h16;
 
   // TOP REGISTERS
   localparam byte unsigned RegBlockId            = 8'h00;
@@ -121,7 +127,9 @@
         RegCplRangeDrops,
         RegCplDupDrops,
         RegParityErrors,
-        RegDescQueued:    return KindCore;
+        RegDescQueued,
+        RegLastDrop,
+        RegLastDropSequence: return KindCore;
         default:          return KindUnknown;
       endcase
     end
@@ -168,6 +176,13 @@
     int unsigned parity_inject;
     int unsigned scratch [Nodes];
 
+    // LAST DROP
+    bit           last_held [Tiles];
+    byte unsigned last_outcome [Tiles];   // OutDup | OutRange where the kind is not knowable
+    int unsigned  last_domain [Tiles];
+    int unsigned  last_sequence [Tiles];
+    bit           last_unseen [Tiles];    // a completion the model does not judge may have replaced it
+
     // PARITY LAP TRACKING
     bit parity_watch [Domains];
     int parity_block_state [Domains];     // 0 none, 1 inside the block, 2 after it
@@ -204,6 +219,7 @@
         either_drops[t] = 0;
         parity_errors[t] = 0;
         desc_queued[t] = 0;
+        clear_last_drop(t);
       end
       origin_parity_errors = 0;
       grants = 0;
@@ -319,9 +335,18 @@
             number_owner[domain][seq] = tile[7:0];
           end
         end
-        OutRange:          range_drops[tile] = saturate(range_drops[tile] + 1);
-        OutDup:            dup_drops[tile] = saturate(dup_drops[tile] + 1);
-        OutDup | OutRange: either_drops[tile] = either_drops[tile] + 1;
+        OutRange: begin
+          range_drops[tile] = saturate(range_drops[tile] + 1);
+          hold_drop(tile, domain, seq, outcome);
+        end
+        OutDup: begin
+          dup_drops[tile] = saturate(dup_drops[tile] + 1);
+          hold_drop(tile, domain, seq, outcome);
+        end
+        OutDup | OutRange: begin
+          either_drops[tile] = either_drops[tile] + 1;
+          hold_drop(tile, domain, seq, outcome);
+        end
         default:
           return $sformatf("completion of domain %0d seq %0d from cluster %0d has no predictable outcome",
                            domain, seq, tile);
@@ -329,6 +354,48 @@
       return "";
     endfunction
 
+    // LAST DROP
+    // Every drop overwrites both registers. A write to either clears both and is answered with
+    // what it leaves, so with 0, unless a drop comes in the write's own cycle: that drop is held and
+    // answered. A caller that sees this takes write_meets_drop in place of write_register.
+    function void hold_drop(int tile, int domain, int unsigned seq, byte unsigned outcome);
+      last_held[tile] = 1;
+      last_outcome[tile] = outcome;
+      last_domain[tile] = domain & 31;
+      last_sequence[tile] = seq & SeqMask;
+      last_unseen[tile] = 0;
+    endfunction
+
+    function void clear_last_drop(int tile);
+      last_held[tile] = 0;
+      last_outcome[tile] = 0;
+      last_domain[tile] = 0;
+      last_sequence[tile] = 0;
+      last_unseen[tile] = 0;
+    endfunction
+
+    function void write_meets_drop(int tile, int domain, int unsigned seq, byte unsigned outcome);
+      clear_last_drop(tile);
+      hold_drop(tile, domain, seq, outcome);
+    endfunction
+
+    function void completion_unseen(int tile);
+      last_unseen[tile] = 1;
+    endfunction
+
+    function int unsigned last_drop_word(int tile, byte unsigned outcome);
+      if (!last_held[tile])
+        return 0;
+      return {1'b1, outcome[2], outcome[1], 8'd0, last_domain[tile][4:0]};
+    endfunction
+
+    // Nothing held, or the held bit with exactly one kind
+    function bit last_drop_form(int unsigned value);
+      if (value == 0)
+        return 1;
+      return value[31:16] == 0 && value[12:5] == 0 && (value[15:13] == 3'b110 || value[15:13] == 3'b101);
+    endfunction
+
     // RELEASE
     function string check_release(int port, logic [31:0] data);
       int domain;
@@ -414,6 +481,8 @@
           RegCplDupDrops:   return dup_drops[node];
           RegParityErrors:  return parity_errors[node];
           RegDescQueued:    return desc_queued[node];
+          RegLastDrop:      return last_drop_word(node, last_outcome[node]);
+          RegLastDropSequence: return last_sequence[node];
           default:          return 0;
         endcase
       end
@@ -443,6 +512,17 @@
         return $sformatf("node %0d register %02h reads %0d, expected %0d to %0d", node, address, value,
                          expected, saturate(expected + slack));
       end
+      if (node < TopNode && last_unseen[node] && (address == RegLastDrop || address == RegLastDropSequence)) begin
+        if (address == RegLastDrop ? !last_drop_form(value) : value[15:12] != 0)
+          return $sformatf("node %0d register %02h reads %04h, which no drop leaves", node, address, value);
+        return "";
+      end
+      if (node < TopNode && address == RegLastDrop && last_outcome[node] == (OutDup | OutRange)) begin
+        if (value != last_drop_word(node, OutRange) && value != last_drop_word(node, OutDup))
+          return $sformatf("node %0d register %02h reads %04h, expected %04h or %04h", node, address, value,
+                           last_drop_word(node, OutRange), last_drop_word(node, OutDup));
+        return "";
+      end
       if (value != expected)
         return $sformatf("node %0d register %02h reads %0d, expected %0d", node, address, value, expected);
       return "";
@@ -468,6 +548,8 @@
           RegCplDupDrops:   begin dup_drops[node] = value; either_drops[node] = 0; end
           RegParityErrors:  parity_errors[node] = value;
           RegDescQueued:    desc_queued[node] = value;
+          RegLastDrop,
+          RegLastDropSequence: clear_last_drop(node);
           default: ;
         endcase
         return;
