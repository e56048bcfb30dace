--- a/rtl/kab_feeder.sv
+++ b/rtl/kab_feeder.sv
@@ -19,6 +19,7 @@
   input  logic [31:0]              config_c,
   input  logic [31:0]              config_scale,
   input  logic                     config_causal,
+  input  logic [14:0]              config_window,
   input  logic [15:0]              config_kv_blocks,
   input  logic [15:0]              config_groups,
   input  logic                     config_clear_error,
@@ -78,6 +79,7 @@
   logic [1:0][31:0]  slot_c;
   logic [1:0][31:0]  slot_scale;
   logic [1:0]        slot_causal;
+  logic [1:0][14:0]  slot_window;
   logic [1:0][15:0]  slot_kv_blocks;
   logic [1:0][15:0]  slot_groups;
   logic [1:0]        slot_clear_error;
@@ -164,6 +166,7 @@
     logic [31:0] c_bits;
     logic [31:0] scale_bits;
     logic        causal_bit;
+    logic [14:0] window_bits;
     logic [15:0] kv_blocks_bits;
     logic [15:0] groups_bits;
     logic [31:0] k_bits;
@@ -179,6 +182,7 @@
       c_bits <= config_c;
       scale_bits <= config_scale;
       causal_bit <= config_causal;
+      window_bits <= config_window;
       kv_blocks_bits <= config_kv_blocks;
       groups_bits <= config_groups;
     end
@@ -197,6 +201,7 @@
     assign slot_c[j] = c_bits;
     assign slot_scale[j] = scale_bits;
     assign slot_causal[j] = causal_bit;
+    assign slot_window[j] = window_bits;
     assign slot_kv_blocks[j] = kv_blocks_bits;
     assign slot_groups[j] = groups_bits;
     assign slot_k[j] = k_bits;
@@ -339,7 +344,7 @@
     end else if (stage2_word == 6'd33) begin
       word_value = {slot_k[load_job], slot_c[load_job]};
     end else begin
-      word_value = {15'd0, slot_causal[load_job], query_position, slot_scale[load_job]};
+      word_value = {slot_window[load_job], slot_causal[load_job], query_position, slot_scale[load_job]};
     end
   end
 
--- a/rtl/kab_row_store.sv
+++ b/rtl/kab_row_store.sv
@@ -26,11 +26,12 @@
   output logic [31:0]              row_k,
   output logic [31:0]              row_scale,
   output logic [15:0]              row_query_pos,
-  output logic                     row_causal
+  output logic                     row_causal,
+  output logic [14:0]              row_window
 );
 
-  // word 34 holds 49 bits: scale, query position and causal flag
-  localparam int LAST_WORD_BITS = 49;
+  // word 34 holds scale, query position, causal flag and window
+  localparam int LAST_WORD_BITS = 64;
 
   // words of a slice, and where the dO row starts
   localparam int SLICE_WORDS = W / 4;
@@ -151,6 +152,7 @@
   assign row_scale = current[34][31:0];
   assign row_query_pos = current[34][47:32];
   assign row_causal = current[34][48];
+  assign row_window = current[34][63:49];
 
   // checks
   // They start after the first reset of eight cycles or more. At the top the
--- a/rtl/kab_softcap.sv
+++ b/rtl/kab_softcap.sv
@@ -21,6 +21,7 @@
   input  logic [15:0] in_query_pos,
   input  logic [15:0] in_key_pos,
   input  logic        in_causal,
+  input  logic [14:0] in_window,
   output logic        out_valid,
   output logic [15:0] out_p,
   output logic [15:0] out_ds
@@ -75,9 +76,39 @@
   // scale and mask
   logic [23:0] significand_scale;
   logic        masked;
+  logic [17:0] window_query;
+  logic [17:0] window_key;
+  logic [17:0] window_span;
+  logic [17:0] window_sum;
+  logic [17:0] window_carry;
+  logic [18:0] window_distance;
+  logic        outside_window;
 
   assign significand_scale = (in_scale[30:23] == 8'd0) ? 24'd0 : {1'b1, in_scale[22:0]};
-  assign masked = in_causal && (in_key_pos > in_query_pos);
+
+  // window test: query − key − window ≥ 0
+  // The test reads the key register in the same cycle as the causal compare,
+  // because the next key overwrites that register before the mask is
+  // applied, and only the mask bit travels on. It is one carry-save row and
+  // one conditional-sum carry chain. The two ones of the complements enter
+  // as a low bit of 1 on both operands and a carry word shifted in over a 1,
+  // so bits 18:1 of the total are the 18-bit difference.
+  assign window_query = {2'b00, in_query_pos};
+  assign window_key = ~{2'b00, in_key_pos};
+  assign window_span = ~{3'b000, in_window};
+  assign window_sum = window_query ^ window_key ^ window_span;
+  assign window_carry = (window_query & window_key) | (window_query & window_span) | (window_key & window_span);
+
+  kab_cond_sum_adder #(
+    .WIDTH(19)
+  ) u_window_adder (
+    .a({window_sum, 1'b1}),
+    .b({window_carry[16:0], 1'b1, 1'b1}),
+    .sum(window_distance)
+  );
+
+  assign outside_window = (in_window != 15'd0) && !window_distance[18];
+  assign masked = (in_causal && (in_key_pos > in_query_pos)) || outside_window;
 
   logic [23:0] scale_significand;
   logic [7:0]  scale_exponent;
--- a/rtl/kab_stager.sv
+++ b/rtl/kab_stager.sv
@@ -32,6 +32,7 @@
   output logic [31:0]           config_c,
   output logic [31:0]           config_scale,
   output logic                  config_causal,
+  output logic [14:0]           config_window,
   output logic [15:0]           config_kv_blocks,
   output logic [15:0]           config_groups,
   output logic                  config_clear_error,
@@ -407,6 +408,7 @@
   assign config_c = held_data[63:32];
   assign config_scale = held_data[95:64];
   assign config_causal = held_data[96];
+  assign config_window = held_data[174:160];
   assign config_kv_blocks = held_data[143:128];
   assign config_groups = held_data[159:144];
   assign config_clear_error = after_abort;
--- a/rtl/kab_tile.sv
+++ b/rtl/kab_tile.sv
@@ -96,6 +96,7 @@
   logic [31:0]     row_scale;
   logic [15:0]     row_query_pos;
   logic            row_causal;
+  logic [14:0]     row_window;
 
   kab_row_store u_row_store (
     .clk(clk),
@@ -115,7 +116,8 @@
     .row_k(row_k),
     .row_scale(row_scale),
     .row_query_pos(row_query_pos),
-    .row_causal(row_causal)
+    .row_causal(row_causal),
+    .row_window(row_window)
   );
 
   // dot engines
@@ -165,6 +167,7 @@
   logic [15:0] key_query_pos;
   logic [15:0] key_pos;
   logic        key_causal;
+  logic [14:0] key_window;
   logic        key_clk;
 
   assign key_capture = slice_valid && slice_last;
@@ -187,6 +190,7 @@
     key_query_pos <= row_query_pos;
     key_pos <= slice_key;
     key_causal <= row_causal;
+    key_window <= row_window;
   end
 
   // soft-cap unit
@@ -209,6 +213,7 @@
     .in_query_pos(key_query_pos),
     .in_key_pos(key_pos),
     .in_causal(key_causal),
+    .in_window(key_window),
     .out_valid(pair_valid),
     .out_p(pair_p),
     .out_ds(pair_ds)
--- a/rtl/kamsack_abe.sv
+++ b/rtl/kamsack_abe.sv
@@ -60,6 +60,7 @@
   logic [31:0]           config_c;
   logic [31:0]           config_scale;
   logic                  config_causal;
+  logic [14:0]           config_window;
   logic [15:0]           config_kv_blocks;
   logic [15:0]           config_groups;
   logic                  config_clear_error;
@@ -100,6 +101,7 @@
     .config_c(config_c),
     .config_scale(config_scale),
     .config_causal(config_causal),
+    .config_window(config_window),
     .config_kv_blocks(config_kv_blocks),
     .config_groups(config_groups),
     .config_clear_error(config_clear_error),
@@ -148,6 +150,7 @@
     .config_c(config_c),
     .config_scale(config_scale),
     .config_causal(config_causal),
+    .config_window(config_window),
     .config_kv_blocks(config_kv_blocks),
     .config_groups(config_groups),
     .config_clear_error(config_clear_error),
