diff -ru a/rtl/top/ahb_regs.sv b/rtl/top/ahb_regs.sv
--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -19,6 +19,7 @@
     output logic [6:0]  cfg_ifft_scale,
     output logic [11:0] cfg_limit,
     output logic        cfg_clear_toggle,
+    output logic        cfg_count_toggle,
     output logic        cfg_write,
     input  logic        cfg_applied,
     input  logic [15:0] snapshot_frames,
@@ -39,7 +40,7 @@
     localparam logic [9:0] REG_SOF_ERRORS = 10'h00A;
     localparam logic [9:0] REG_DET_DROPS  = 10'h00B;
 
-    localparam logic [31:0] ID_VALUE  = 32'h4746_0100;
+    localparam logic [31:0] ID_VALUE  = 32'h4746_0102;
     localparam logic [11:0] LIMIT_MAX = 12'd3839;
 
     // address phase decode
@@ -125,6 +126,7 @@
     logic [6:0]  ifft_scale_next;
     logic [11:0] limit_store;
     logic        toggle_next;
+    logic        count_toggle_next;
 
     always_comb begin
         lane_mask = {{4{write_strobe[1]}}, {8{write_strobe[0]}}};
@@ -137,9 +139,13 @@
         ifft_scale_next = cfg_ifft_scale;
         limit_store = cfg_limit;
         toggle_next = cfg_clear_toggle;
+        count_toggle_next = cfg_count_toggle;
         if (write_pending) begin
             case (write_index)
-                REG_CTRL: toggle_next = cfg_clear_toggle ^ (write_strobe[0] && hwdata[0]);
+                REG_CTRL: begin
+                    toggle_next = cfg_clear_toggle ^ (write_strobe[0] && hwdata[0]);
+                    count_toggle_next = cfg_count_toggle ^ (write_strobe[0] && hwdata[1]);
+                end
                 REG_CFAR: begin
                     rank_next = write_strobe[0] ? hwdata[4:0] : cfg_rank;
                     scale_next = write_strobe[1] ? hwdata[15:8] : cfg_scale;
@@ -162,6 +168,7 @@
             cfg_ifft_scale <= 7'h7F;
             cfg_limit <= LIMIT_MAX;
             cfg_clear_toggle <= 1'b0;
+            cfg_count_toggle <= 1'b0;
         end else begin
             cfg_rank <= rank_next;
             cfg_scale <= scale_next;
@@ -169,6 +176,7 @@
             cfg_ifft_scale <= ifft_scale_next;
             cfg_limit <= limit_store;
             cfg_clear_toggle <= toggle_next;
+            cfg_count_toggle <= count_toggle_next;
         end
     end
 
diff -ru a/rtl/top/cfg_sync.sv b/rtl/top/cfg_sync.sv
--- a/rtl/top/cfg_sync.sv
+++ b/rtl/top/cfg_sync.sv
@@ -7,6 +7,7 @@
     input  logic [6:0]  cfg_ifft_scale,
     input  logic [11:0] cfg_limit,
     input  logic        cfg_clear_toggle,
+    input  logic        cfg_count_toggle,
     input  logic        cfg_write,
     output logic        cfg_applied,
     output logic [15:0] snapshot_frames,
@@ -27,10 +28,12 @@
     output logic [2:0]  frm_alpha,
     output logic [6:0]  frm_ifft_scale,
     output logic [11:0] frm_limit,
-    output logic        frm_clear
+    output logic        frm_clear,
+    output logic        count_clear
 );
 
     typedef struct packed {
+        logic        count_toggle;
         logic        resync;
         logic        clear_toggle;
         logic [11:0] limit;
@@ -56,7 +59,7 @@
     logic    config_done;
     logic    config_take;
 
-    assign config_word = {resync, cfg_clear_toggle, cfg_limit, cfg_ifft_scale, cfg_alpha, cfg_scale,
+    assign config_word = {cfg_count_toggle, resync, cfg_clear_toggle, cfg_limit, cfg_ifft_scale, cfg_alpha, cfg_scale,
                           cfg_rank};
 
     // the core copy has no reset, so a core reset alone keeps the last configuration
@@ -114,6 +117,8 @@
     logic       taken;
     logic       clear_copy;
     logic       clear_change;
+    logic       count_copy;
+    logic       count_change;
 
     assign frm_cfg_ready = takes[1];
     assign frm_rank = core_config.rank;
@@ -125,18 +130,26 @@
     assign clear_change = core_config.resync ? core_config.clear_toggle
                                              : core_config.clear_toggle != clear_copy;
 
-    // the first word after a core reset sets the toggle reference only, because the reset
-    // already marks every background as unseen
+    assign count_change = core_config.resync ? core_config.count_toggle
+                                             : core_config.count_toggle != count_copy;
+
+    // counters clear in the cycle after the take, as the word shows in the core
+    assign count_clear = taken && takes != 2'd0 && count_change;
+
+    // the first word after a core reset sets the toggle references only, because the reset
+    // already marks every background as unseen and clears the counters
     always_ff @(posedge core_clk) begin
         if (core_rst) begin
             takes <= '0;
             taken <= 1'b0;
             clear_copy <= 1'b0;
+            count_copy <= 1'b0;
             frm_clear <= 1'b0;
         end else begin
             taken <= config_take;
             if (taken) begin
                 clear_copy <= core_config.clear_toggle;
+                count_copy <= core_config.count_toggle;
                 if (!takes[1]) begin
                     takes <= takes + 2'd1;
                 end
diff -ru a/rtl/top/goldfinch.sv b/rtl/top/goldfinch.sv
--- a/rtl/top/goldfinch.sv
+++ b/rtl/top/goldfinch.sv
@@ -61,6 +61,7 @@
     logic [6:0]  cfg_ifft_scale;
     logic [11:0] cfg_limit;
     logic        cfg_clear_toggle;
+    logic        cfg_count_toggle;
     logic        cfg_write;
     logic        cfg_applied;
     logic [15:0] snapshot_frames;
@@ -87,6 +88,7 @@
         .cfg_ifft_scale  (cfg_ifft_scale),
         .cfg_limit       (cfg_limit),
         .cfg_clear_toggle(cfg_clear_toggle),
+        .cfg_count_toggle(cfg_count_toggle),
         .cfg_write       (cfg_write),
         .cfg_applied     (cfg_applied),
         .snapshot_frames     (snapshot_frames),
@@ -102,6 +104,7 @@
     logic [6:0]  config_ifft_scale;
     logic [11:0] config_limit;
     logic        config_clear;
+    logic        count_clear;
     logic [15:0] count_frames;
     logic [15:0] count_in_drops;
     logic [15:0] count_sof_errors;
@@ -119,6 +122,7 @@
         .cfg_ifft_scale  (cfg_ifft_scale),
         .cfg_limit       (cfg_limit),
         .cfg_clear_toggle(cfg_clear_toggle),
+        .cfg_count_toggle(cfg_count_toggle),
         .cfg_write       (cfg_write),
         .cfg_applied     (cfg_applied),
         .snapshot_frames     (snapshot_frames),
@@ -138,7 +142,8 @@
         .frm_alpha       (config_alpha),
         .frm_ifft_scale  (config_ifft_scale),
         .frm_limit       (config_limit),
-        .frm_clear       (config_clear)
+        .frm_clear       (config_clear),
+        .count_clear     (count_clear)
     );
 
     // transform
@@ -496,9 +501,14 @@
         .rpt_data    (rpt_data)
     );
 
+    // a counter clear acts as the counters' own synchronous reset
+    logic counter_rst;
+
+    assign counter_rst = core_rst || count_clear;
+
     core_counters u_core_counters (
         .clk        (core_clk),
-        .rst        (core_rst),
+        .rst        (counter_rst),
         .sof_taken  (sts_sof_taken),
         .sample_drop(sts_drop),
         .sof_error  (sts_sof_err),
