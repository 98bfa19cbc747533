diff --git a/tests/unit/ring/gen_ring.py b/tests/unit/ring/gen_ring.py
index 5f4d8f1..482835a 100755
--- a/tests/unit/ring/gen_ring.py
+++ b/tests/unit/ring/gen_ring.py
@@ -12,7 +12,7 @@ sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
 from fde_model import ring  # noqa: E402
 
 # status held at the destination ports during the replay
-STATUS = {"st_cfo": 0x1234, "st_packets": 0x0042, "st_blocks": 0x0777, "st_noise": 0x00AB}
+STATUS = {"st_cfo": 0x1234, "st_packets": 0x0042, "st_sync": 0x0003, "st_blocks": 0x0777, "st_noise": 0x00AB}
 
 # -----------------------------------------------------------------------------
 # Stimulus
diff --git a/tests/unit/ring/tb_ring.sv b/tests/unit/ring/tb_ring.sv
index ed8ba46..7e25f43 100644
--- a/tests/unit/ring/tb_ring.sv
+++ b/tests/unit/ring/tb_ring.sv
@@ -43,6 +43,7 @@ module tb_ring;
   logic [REG_W-1:0] cfg [6];
   logic [REG_W-1:0] st_cfo     = '0;
   logic [REG_W-1:0] st_packets = '0;
+  logic [REG_W-1:0] st_sync    = '0;
   logic [REG_W-1:0] st_blocks  = '0;
   logic [REG_W-1:0] st_noise   = '0;
 
@@ -65,6 +66,7 @@ module tb_ring;
     .cfg_noise         (cfg[5]),
     .st_cfo            (st_cfo),
     .st_packets        (st_packets),
+    .st_sync           (st_sync),
     .st_blocks         (st_blocks),
     .st_noise          (st_noise)
   );
@@ -123,13 +125,13 @@ module tb_ring;
   // ---------------------------------------------------------------------------
   // Status sources and history
   // ---------------------------------------------------------------------------
-  logic [2*REG_W-1:0] adc_seen  [$];
+  logic [3*REG_W-1:0] adc_seen  [$];
   logic [2*REG_W-1:0] core_seen [$];
   int adc_tick    = 0;
   int core_tick   = 0;
   bit status_hold = 1'b0;
 
-  function automatic bit was_seen(input bit core, input logic [2*REG_W-1:0] value);
+  function automatic bit was_seen(input bit core, input logic [3*REG_W-1:0] value);
     was_seen = 1'b0;
     if (core) begin
       for (int k = 0; k < core_seen.size(); k++) begin
@@ -146,7 +148,7 @@ module tb_ring;
     if (phase_b && !status_hold) begin
       adc_tick++;
       if (adc_tick % 29 == 0) begin
-        {st_packets, st_cfo} <= $urandom();
+        {st_sync, st_packets, st_cfo} <= {16'($urandom()), $urandom()};
       end
     end
   end
@@ -160,7 +162,7 @@ module tb_ring;
     end
   end
 
-  always @({st_packets, st_cfo}) adc_seen.push_back({st_packets, st_cfo});
+  always @({st_sync, st_packets, st_cfo}) adc_seen.push_back({st_sync, st_packets, st_cfo});
   always @({st_noise, st_blocks}) core_seen.push_back({st_noise, st_blocks});
 
   always @(dut.u_adc_cross.status) begin
@@ -306,6 +308,7 @@ module tb_ring;
     $readmemh("ring_expect.hex", expect_mem);
     st_cfo     = 16'h1234;
     st_packets = 16'h0042;
+    st_sync    = 16'h0003;
     st_blocks  = 16'h0777;
     st_noise   = 16'h00AB;
     for (int i = 0; i < REPLAY_CYCLES; i++) begin
@@ -481,6 +484,8 @@ module tb_ring;
     if (value !== st_cfo) fail($sformatf("st_cfo reads %04x, port %04x", value, st_cfo));
     read_addr(7'h21, value);
     if (value !== st_packets) fail($sformatf("st_packets reads %04x, port %04x", value, st_packets));
+    read_addr(7'h22, value);
+    if (value !== st_sync) fail($sformatf("st_sync reads %04x, port %04x", value, st_sync));
     read_addr(7'h28, value);
     if (value !== st_blocks) fail($sformatf("st_blocks reads %04x, port %04x", value, st_blocks));
     read_addr(7'h29, value);
