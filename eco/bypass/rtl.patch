diff --git a/rtl/bkr_compositor.sv b/rtl/bkr_compositor.sv
index ee67006..9c2db3d 100644
--- a/rtl/bkr_compositor.sv
+++ b/rtl/bkr_compositor.sv
@@ -8,7 +8,7 @@ module bkr_compositor #(
 
   input  logic            sum_valid,
   input  logic [3:0][63:0] sum_data,
-  input  logic [41:0]     sharp_word,
+  input  logic [42:0]     sharp_word,
   input  logic            sharp_emit,
   input  logic            sharp_sos,
   input  logic            sharp_eol,
@@ -127,7 +127,7 @@ module bkr_compositor #(
   logic [LAYERS-1:0][18:0]      divisor_7;
   logic [LAYERS-1:0][2:0][15:0] color;
   logic [13:0]                  total_q;
-  logic [41:0]                  sharp_early;
+  logic [42:0]                  sharp_early;
   logic [2:0]                   flags_early;
 
   always_ff @(posedge gclk_load) begin
@@ -248,7 +248,7 @@ module bkr_compositor #(
   logic [16:0] double_total_5;
   logic [16:0] double_total_7;
   logic [9:0]  low_bits;
-  logic        no_cover;
+  logic        use_sharp;
   logic [41:0] sharp_late;
   logic [2:0]  flags_late;
 
@@ -258,8 +258,8 @@ module bkr_compositor #(
     double_total_5 <= 17'({total_q, 1'b0}) + 17'({total_q, 3'b000});
     double_total_7 <= 17'({total_q, 4'b0000}) - 17'({total_q, 1'b0});
     low_bits <= total_q[9:0];
-    no_cover <= total_q == 14'd0;
-    sharp_late <= sharp_early;
+    use_sharp <= (total_q == 14'd0) | sharp_early[42];
+    sharp_late <= sharp_early[41:0];
     flags_late <= flags_early;
   end
 
@@ -332,7 +332,7 @@ module bkr_compositor #(
     end
   end
 
-  // Stage 12: last quotient bit, clamp, sharp pixel where nothing covers
+  // Stage 12: last quotient bit, clamp, sharp pixel where nothing covers or the stripe is bypassed
   logic [47:0]     result;
   logic [2:0][9:0] blended;
   logic [2:0]      last_digit;
@@ -340,7 +340,7 @@ module bkr_compositor #(
   always_comb begin
     for (int c = 0; c < 3; c++) begin
       last_digit[c] = {out_remainder[c][14:0], low_bits[0]} >= {1'b0, double_total};
-      if (no_cover) begin
+      if (use_sharp) begin
         blended[c] = sharp_late[10 * c +: 10];
       end else if (overflow[c]) begin
         blended[c] = 10'd1023;
diff --git a/rtl/bkr_delay.sv b/rtl/bkr_delay.sv
index 3711414..1cd3bb4 100644
--- a/rtl/bkr_delay.sv
+++ b/rtl/bkr_delay.sv
@@ -9,13 +9,13 @@ module bkr_delay (
   input  logic [$clog2(bkr_pkg::HALF)-1:0] delay_row,
   input  logic                          delay_read,
   input  logic                          delay_write,
-  input  logic [41:0]                   delay_word,
+  input  logic [42:0]                   delay_word,
   input  logic                          emit,
   input  logic                          emit_sos,
   input  logic                          emit_eol,
   input  logic                          emit_eos,
 
-  output logic [41:0]                   sharp_word,
+  output logic [42:0]                   sharp_word,
   output logic                          sharp_emit,
   output logic                          sharp_sos,
   output logic                          sharp_eol,
@@ -51,7 +51,7 @@ module bkr_delay (
   logic [7:0]          address;
   logic [ROW_BITS-1:0] row;
   logic                write;
-  logic [41:0]         word;
+  logic [42:0]         word;
   logic [3:0]          flags;
 
   bkr_clock_gate u_gate_command (
@@ -92,7 +92,7 @@ module bkr_delay (
       .ce        (enable[j]),
       .we        (write_enable),
       .addr      (address),
-      .wdata     ({22'd0, word}),
+      .wdata     ({21'd0, word}),
       .rdata     (rdata[j]),
       .bist_sel  (bist_sel),
       .bist_ce   (bist_ce),
@@ -105,7 +105,7 @@ module bkr_delay (
   // Hold the word read, then hand it on
   logic        gclk_read;
   logic        gclk_hand;
-  logic [41:0] read_word;
+  logic [42:0] read_word;
   logic [3:0]  read_flags;
 
   bkr_clock_gate u_gate_read (
@@ -125,7 +125,7 @@ module bkr_delay (
   );
 
   always_ff @(posedge gclk_read) begin
-    read_word <= rdata[row][41:0];
+    read_word <= rdata[row][42:0];
     read_flags <= flags;
   end
 
diff --git a/rtl/bkr_evaluator.sv b/rtl/bkr_evaluator.sv
index 626ea7a..d00eb48 100644
--- a/rtl/bkr_evaluator.sv
+++ b/rtl/bkr_evaluator.sv
@@ -28,6 +28,7 @@ module bkr_evaluator (
   input  logic [7:0][3:0]       shadow_def_exp,
   input  logic [7:0][3:0][17:0] shadow_ramp_coef,
   input  logic [7:0][3:0][17:0] shadow_def_coef,
+  input  logic                  shadow_bypass,
 
   output logic                  busy,
   output logic                  result_valid,
@@ -44,7 +45,8 @@ module bkr_evaluator (
   output logic [2:0]            result_radius,
   output logic [1:0]            result_bound,
   output logic [15:0]           result_front,
-  output logic [15:0]           result_back
+  output logic [15:0]           result_back,
+  output logic                  result_bypass
 );
 
   localparam int RMAX = bkr_pkg::RMAX;
@@ -60,9 +62,10 @@ module bkr_evaluator (
   localparam int READ_SCALE = 2;
   localparam int READ_RAMP_SEGMENT = 5;
   localparam int READ_RAMP_ROW = 6;
-  localparam int READS = 6;
+  localparam int READ_BYPASS = 7;
+  localparam int READS = 7;
   localparam int READ_OFFSETS [READS] = '{READ_BOUNDS, READ_DEF_SEGMENT, READ_DEF_ROW, READ_SCALE, READ_RAMP_SEGMENT,
-                                          READ_RAMP_ROW};
+                                          READ_RAMP_ROW, READ_BYPASS};
 
   // Schedule of the shared multiplier, in cycles after a pixel enters
   // Pixels enter only in phase 7, so each offset below has a fixed phase and a pixel's
@@ -100,6 +103,7 @@ module bkr_evaluator (
   logic [7:0][3:0]       def_exp;
   logic [7:0][3:0][17:0] ramp_coef;
   logic [7:0][3:0][17:0] def_coef;
+  logic                  bypass;
   logic                  gclk_bounds;
   logic                  gclk_segments;
   logic                  gclk_ramp_coef;
@@ -141,6 +145,7 @@ module bkr_evaluator (
     focus <= shadow_focus;
     bound <= shadow_bound;
     ramp_scale <= shadow_ramp_scale;
+    bypass <= shadow_bypass;
   end
 
   always_ff @(posedge gclk_segments) begin
@@ -304,6 +309,7 @@ module bkr_evaluator (
   logic [15:0] ramp_u;
   logic [1:0]  bound_late;
   logic        below_late;
+  logic        bypass_late;
 
   assign ramp_u_next = local_coordinate(ramp_diff, ramp_shift);
 
@@ -312,6 +318,7 @@ module bkr_evaluator (
     side_late <= side_early;
     bound_late <= bound_index;
     below_late <= bound_below;
+    bypass_late <= bypass;
   end
 
   // Shared multiply-add
@@ -464,6 +471,7 @@ module bkr_evaluator (
     result_bound <= bound_late;
     result_back <= below_late ? complement : share;
     result_front <= below_late ? share : complement;
+    result_bypass <= bypass_late;
   end
 
   // Local coordinate u = min(65535, offset << (16 - e))
diff --git a/rtl/bkr_parser.sv b/rtl/bkr_parser.sv
index f1c27bd..66f2bc0 100644
--- a/rtl/bkr_parser.sv
+++ b/rtl/bkr_parser.sv
@@ -32,6 +32,7 @@ module bkr_parser (
   output logic [7:0][3:0]       shadow_def_exp,
   output logic [7:0][3:0][17:0] shadow_ramp_coef,
   output logic [7:0][3:0][17:0] shadow_def_coef,
+  output logic                  shadow_bypass,
 
   output logic                  word_waiting,
   output logic                  config_waiting,
@@ -46,6 +47,7 @@ module bkr_parser (
   localparam logic [9:0] ADDR_FOCUS = 10'h001;
   localparam logic [9:0] ADDR_BOUND = 10'h002;
   localparam logic [9:0] ADDR_RAMP_SCALE = 10'h005;
+  localparam logic [9:0] ADDR_BYPASS = 10'h007;
   localparam logic [9:0] ADDR_RAMP_SEG = 10'h010;
   localparam logic [9:0] ADDR_DEF_SEG = 10'h018;
   localparam logic [9:0] ADDR_RAMP_COEF = 10'h020;
@@ -210,6 +212,9 @@ module bkr_parser (
     if ((address >= ADDR_RAMP_SEG) && (address < ADDR_DEF_COEF + 10'd32)) begin
       known = 1'b1;
     end
+    if (address == ADDR_BYPASS) begin
+      known = 1'b1;
+    end
   end
 
   // Keep sticky errors
@@ -291,6 +296,17 @@ module bkr_parser (
     end
   end
 
+  // Bypass register
+  // It holds its value through the free clock, because a change made in metal has spare flops
+  // but no spare clock gate.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      shadow_bypass <= 1'b0;
+    end else if (write & (address == ADDR_BYPASS)) begin
+      shadow_bypass <= data[0];
+    end
+  end
+
   for (genvar k = 0; k < 3; k++) begin : g_bound
     logic gclk;
 
diff --git a/rtl/bkr_sequencer.sv b/rtl/bkr_sequencer.sv
index b67d1a8..a2b99ee 100644
--- a/rtl/bkr_sequencer.sv
+++ b/rtl/bkr_sequencer.sv
@@ -21,6 +21,7 @@ module bkr_sequencer #(
   input  logic [1:0]            result_bound,
   input  logic [15:0]           result_front,
   input  logic [15:0]           result_back,
+  input  logic                  result_bypass,
 
   input  logic                  eval_take,
   input  logic                  eval_busy,
@@ -45,7 +46,7 @@ module bkr_sequencer #(
   output logic [$clog2(bkr_pkg::HALF)-1:0] delay_row,
   output logic                  delay_read,
   output logic                  delay_write,
-  output logic [41:0]           delay_word,
+  output logic [42:0]           delay_word,
   output logic                  emit,
   output logic                  emit_sos,
   output logic                  emit_eol,
@@ -67,6 +68,7 @@ module bkr_sequencer #(
   localparam int IDLE_CYCLES = 256;
 
   typedef struct packed {
+    logic        bypass;
     logic        marker;
     logic        first;
     logic        end_row;
@@ -130,7 +132,7 @@ module bkr_sequencer #(
     );
 
     always_ff @(posedge gclk) begin
-      entry <= {result_marker, result_first, result_end_row, result_end_stripe, result_cut, result_row_phase,
+      entry <= {result_bypass, result_marker, result_first, result_end_row, result_end_stripe, result_cut, result_row_phase,
                   result_rows_below, result_rows_above, result_depth, result_color, result_radius, result_bound,
                   result_front, result_back};
     end
@@ -395,7 +397,7 @@ module bkr_sequencer #(
     delay_row <= delay_index;
     delay_read <= retire_emit;
     delay_write <= ~this_flush;
-    delay_word <= pixel ? {head.depth, head.color} : 42'd0;
+    delay_word <= pixel ? {head.bypass, head.depth, head.color} : 43'd0;
     emit <= retire_emit;
     emit_sos <= retire_first & (column == 8'd0);
     emit_eol <= row_end;
diff --git a/rtl/bkr_top.sv b/rtl/bkr_top.sv
index 0f6d2ff..508c712 100644
--- a/rtl/bkr_top.sv
+++ b/rtl/bkr_top.sv
@@ -105,6 +105,7 @@ module bkr_top (
   logic [7:0][3:0]       shadow_def_exp;
   logic [7:0][3:0][17:0] shadow_ramp_coef;
   logic [7:0][3:0][17:0] shadow_def_coef;
+  logic                  shadow_bypass;
   logic                  word_waiting;
   logic                  config_waiting;
   logic [7:0]            errors;
@@ -139,6 +140,7 @@ module bkr_top (
     .shadow_def_exp   (shadow_def_exp),
     .shadow_ramp_coef (shadow_ramp_coef),
     .shadow_def_coef  (shadow_def_coef),
+    .shadow_bypass    (shadow_bypass),
     .word_waiting     (word_waiting),
     .config_waiting   (config_waiting),
     .errors           (errors)
@@ -162,6 +164,7 @@ module bkr_top (
   logic [1:0]  result_bound;
   logic [15:0] result_front;
   logic [15:0] result_back;
+  logic        result_bypass;
 
   bkr_evaluator u_evaluator (
     .clk              (clk),
@@ -190,6 +193,7 @@ module bkr_top (
     .shadow_def_exp   (shadow_def_exp),
     .shadow_ramp_coef (shadow_ramp_coef),
     .shadow_def_coef  (shadow_def_coef),
+    .shadow_bypass    (shadow_bypass),
     .busy             (eval_busy),
     .result_valid     (result_valid),
     .result_marker    (result_marker),
@@ -205,7 +209,8 @@ module bkr_top (
     .result_radius    (result_radius),
     .result_bound     (result_bound),
     .result_front     (result_front),
-    .result_back      (result_back)
+    .result_back      (result_back),
+    .result_bypass    (result_bypass)
   );
 
   // BIST start into the clk domain
@@ -240,7 +245,7 @@ module bkr_top (
   logic [ROW_BITS-1:0]  delay_row;
   logic                 delay_read;
   logic                 delay_write;
-  logic [41:0]          delay_word;
+  logic [42:0]          delay_word;
   logic                 emit;
   logic                 emit_sos;
   logic                 emit_eol;
@@ -267,6 +272,7 @@ module bkr_top (
     .result_bound     (result_bound),
     .result_front     (result_front),
     .result_back      (result_back),
+    .result_bypass    (result_bypass),
     .eval_take        (entry_valid & entry_ready),
     .eval_busy        (eval_busy),
     .room             (room),
@@ -470,7 +476,7 @@ module bkr_top (
   logic [7:0]               delay_bist_addr;
   logic [63:0]              delay_bist_wdata;
   logic [HALF-1:0][63:0]    delay_rdata;
-  logic [41:0]              sharp_word;
+  logic [42:0]              sharp_word;
   logic                     sharp_emit;
   logic                     sharp_sos;
   logic                     sharp_eol;
