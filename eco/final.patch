diff -ruN a/rtl/wcmp_hash.sv b/rtl/wcmp_hash.sv
--- a/rtl/wcmp_hash.sv
+++ b/rtl/wcmp_hash.sv
@@ -7,6 +7,7 @@
   input  logic             valid_0,
   input  logic             valid_1,
   input  logic [KEY_W-1:0] key_0,
+  input  logic             symmetric,
   output logic [15:0]      hash_2
 );
 
@@ -42,11 +43,33 @@
     end
   end
 
+  logic [ADDR_W-1:0] address_difference;
+  logic [PORT_W-1:0] port_difference;
+  logic [15:0] swap_sum;
+  logic greater;
+
+  // swapping the endpoints adds the sum of their differences
+  assign address_difference = key_0[ADDR_A_LSB +: ADDR_W] ^ key_0[ADDR_B_LSB +: ADDR_W];
+  assign port_difference = key_0[PORT_A_LSB +: PORT_W] ^ key_0[PORT_B_LSB +: PORT_W];
+
+  always_comb begin
+    for (int b = 0; b < 16; b++) begin
+      swap_sum[b] = ^(address_difference & (MASKS[b][ADDR_A_LSB +: ADDR_W] ^ MASKS[b][ADDR_B_LSB +: ADDR_W]))
+                  ^ ^(port_difference & (MASKS[b][PORT_A_LSB +: PORT_W] ^ MASKS[b][PORT_B_LSB +: PORT_W]));
+    end
+  end
+
+  // endpoint A above endpoint B
+  assign greater = {key_0[ADDR_A_LSB +: ADDR_W], key_0[PORT_A_LSB +: PORT_W]}
+                 > {key_0[ADDR_B_LSB +: ADDR_W], key_0[PORT_B_LSB +: PORT_W]};
+
   logic clk_1;
   logic clk_2;
   logic [15:0] address_a_1;
   logic [15:0] address_b_1;
   logic [15:0] other_1;
+  logic [15:0] swap_1;
+  logic greater_1;
 
   wcmp_clock_gate u_gate_1 (
     .clk       (clk),
@@ -67,11 +90,17 @@
     address_a_1 <= address_a_sum;
     address_b_1 <= address_b_sum;
     other_1 <= other_sum;
+    swap_1 <= swap_sum;
+    greater_1 <= greater;
   end
 
-  // stage 2
+  logic swap;
+
+  // stage 2, the descriptor's symmetric bit arrives late from its macro
+  assign swap = symmetric & greater_1;
+
   always_ff @(posedge clk_2) begin
-    hash_2 <= address_a_1 ^ address_b_1 ^ other_1;
+    hash_2 <= address_a_1 ^ address_b_1 ^ other_1 ^ (swap_1 & {16{swap}});
   end
 
 endmodule
diff -ruN a/rtl/wcmp_lane.sv b/rtl/wcmp_lane.sv
--- a/rtl/wcmp_lane.sv
+++ b/rtl/wcmp_lane.sv
@@ -160,6 +160,7 @@
 
   // stages 1 and 2, hash
   logic [15:0] hash_2;
+  logic [DESC_W-1:0] desc_word;
 
   wcmp_hash u_hash (
     .clk       (clk),
@@ -167,6 +168,7 @@
     .valid_0   (valid_0),
     .valid_1   (valid_1),
     .key_0     (key_0),
+    .symmetric (desc_word[DESC_SYM_BIT]),
     .hash_2    (hash_2)
   );
 
@@ -205,7 +207,6 @@
     tag_1 <= tag_0;
   end
 
-  logic [DESC_W-1:0] desc_word;
   logic [DESC_SYM_BIT-1:0] desc_2;
   logic [TAG_W-1:0] tag_2;
 
