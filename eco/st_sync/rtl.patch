diff --git a/rtl/fde.sv b/rtl/fde.sv
index 725c387..cf095bb 100644
--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -102,6 +102,7 @@ module fde
   logic [REG_W-1:0] cfg_noise;
   logic [REG_W-1:0] st_cfo;
   logic [REG_W-1:0] st_packets;
+  logic [REG_W-1:0] st_sync;
   logic [REG_W-1:0] st_blocks;
   logic [REG_W-1:0] st_noise;
 
@@ -124,6 +125,7 @@ module fde
     .cfg_noise         (cfg_noise),
     .st_cfo            (st_cfo),
     .st_packets        (st_packets),
+    .st_sync           (st_sync),
     .st_blocks         (st_blocks),
     .st_noise          (st_noise)
   );
@@ -159,6 +161,9 @@ module fde
     .st_packets        (st_packets)
   );
 
+  // ring status of the last detection
+  assign st_sync = {14'd0, adc_detect, sync_phase};
+
   fde_frontend u_frontend (
     .clk               (clk_adc),
     .rst_n             (rst_adc_n),
diff --git a/rtl/fde_ring_node.sv b/rtl/fde_ring_node.sv
index a0abb81..efd1b6c 100644
--- a/rtl/fde_ring_node.sv
+++ b/rtl/fde_ring_node.sv
@@ -27,6 +27,7 @@ module fde_ring_node
   output logic [REG_W-1:0]   cfg_noise,
   input  logic [REG_W-1:0]   st_cfo,
   input  logic [REG_W-1:0]   st_packets,
+  input  logic [REG_W-1:0]   st_sync,
   input  logic [REG_W-1:0]   st_blocks,
   input  logic [REG_W-1:0]   st_noise
 );
@@ -144,7 +145,7 @@ module fde_ring_node
   logic [4:0]           adc_write;
   logic [REG_W-1:0]     core_value;
   logic                 core_write;
-  logic [2*REG_W-1:0]   adc_status;
+  logic [3*REG_W-1:0]   adc_status;
   logic [2*REG_W-1:0]   core_status;
   logic                 adc_pending;
   logic                 core_pending;
@@ -177,7 +178,7 @@ module fde_ring_node
 
   fde_cfg_cross #(
     .N_CFG        (5),
-    .ST_W         (2*REG_W),
+    .ST_W         (3*REG_W),
     .RESET_VALUE  (ADC_RESET)
   ) u_adc_cross (
     .clk          (clk),
@@ -189,7 +190,7 @@ module fde_ring_node
     .dest_clk     (adc_clk),
     .dest_rst_n   (adc_rst_n),
     .dest_cfg     (adc_cfg),
-    .dest_status  ({st_packets, st_cfo})
+    .dest_status  ({st_sync, st_packets, st_cfo})
   );
 
   assign cfg_det_threshold = adc_cfg[0*REG_W +: REG_W];
diff --git a/rtl/fde_ring_regs.sv b/rtl/fde_ring_regs.sv
index 7a2f594..897a1d2 100644
--- a/rtl/fde_ring_regs.sv
+++ b/rtl/fde_ring_regs.sv
@@ -23,7 +23,7 @@ module fde_ring_regs
   output logic [4:0]              adc_write,
   output logic [REG_W-1:0]        core_value,
   output logic                    core_write,
-  input  logic [2*REG_W-1:0]      adc_status,
+  input  logic [3*REG_W-1:0]      adc_status,
   input  logic [2*REG_W-1:0]      core_status,
   input  logic                    adc_pending,
   input  logic                    core_pending
@@ -38,6 +38,7 @@ module fde_ring_regs
   localparam logic [6:0]       ADDR_NOISE      = 7'h18;
   localparam logic [6:0]       ADDR_CFO        = 7'h20;
   localparam logic [6:0]       ADDR_PACKETS    = 7'h21;
+  localparam logic [6:0]       ADDR_SYNC       = 7'h22;
   localparam logic [6:0]       ADDR_BLOCKS     = 7'h28;
   localparam logic [6:0]       ADDR_ST_NOISE   = 7'h29;
   localparam logic [REG_W-1:0] BLOCK_ID        = 16'hFDE1;
@@ -88,6 +89,7 @@ module fde_ring_regs
       ADDR_NOISE:             rd_data = core_value;
       ADDR_CFO:               rd_data = adc_status[0*REG_W +: REG_W];
       ADDR_PACKETS:           rd_data = adc_status[1*REG_W +: REG_W];
+      ADDR_SYNC:              rd_data = adc_status[2*REG_W +: REG_W];
       ADDR_BLOCKS:            rd_data = core_status[0*REG_W +: REG_W];
       ADDR_ST_NOISE:          rd_data = core_status[1*REG_W +: REG_W];
       default:                rd_data = '0;
